# Detailed route of the clock nets first, on M3 to M7
# A study of a route stage that the flow does not use (runs/tr_clock_route.rst). Reads the global-route database, takes the guides off every net that is not a clock net, narrows the router's range (it reads the signal range of set_routing_layers) to M3 to M7 and routes the clock nets alone; make clock-low-wire then measures what they leave below M4. No flow stage reads its database.
# The range is M3 to M7: with M4 to M7 the router stopped in its first iteration on 39 clock nets (DRT-0255), each at a worker pin on M3 that the range forbade reaching, whatever guides the clock nets had below M4. M2 then carries only the vias that climb from each pin.
# A standard cell pin's access point lies on an M2 track, and no M2 track of the platform lies on an M4 track: M2 runs at 45, 81, 117, 153, 189 and 225 nm in each 270 nm row (the seventh, on the row's edge, lies under the M2 rail), M4 at 12 nm and every 48 nm from there. For this run M4 gets track patterns at the heights of the M2 tracks, so that a pin can be reached by a stack of vias, and loses them again before the database is written.
# The route stage cannot start from this database: routing every other net beside these clock wires stopped in its fourth iteration (DRT-0255) on a clock net that it had ripped up, since the wire left on M4 at the M2 tracks' heights lies off the platform's tracks, where the router has no grid.
# The router reads its layer range and the tracks once a session, so this run is a session of its own. It stops if the route leaves a violation or a clock net without wire.

set build_dir $::env(BUILD_DIR)
set out_dir $::env(CLOCK_FIRST_DIR)
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $build_dir/7_1_global_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# M4 tracks at the heights of the M2 tracks, for this run only
set m2_grid [$block findTrackGrid [$tech findLayer M2]]
set m4_layer [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4_layer]
set m4_x {}
set m4_y {}
for {set i 0} {$i < [$m4_grid getNumGridPatternsX]} {incr i} {
  lappend m4_x [$m4_grid getGridPatternX $i]
}
for {set i 0} {$i < [$m4_grid getNumGridPatternsY]} {incr i} {
  lappend m4_y [$m4_grid getGridPatternY $i]
}
set added 0
for {set i 0} {$i < [$m2_grid getNumGridPatternsY]} {incr i} {
  lassign [$m2_grid getGridPatternY $i] origin count step
  # The pattern on the row's edge lies under the M2 rail, where no access point is.
  if {$origin % $step == 0} {
    continue
  }
  $m4_grid addGridPatternY $origin $count $step
  incr added
}
if {$added == 0} {
  utl::error CHK 95 "no M2 track pattern to copy onto M4"
}
puts "M4: $added track patterns added at the M2 tracks' heights for the clock route"

# A net's guides, and a net's guides set from such a list
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}
proc set_net_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box congested to_term jumper
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsConnectedToTerm $to_term
    $new setIsJumper $jumper
  }
}

# A clock net's guides for this run
# The run gives the router no guide below M4 to follow: a clock net keeps its guides on M4 and above, and gains M4 and M5 guides over the cell of each of its pins and the span from there to the nearest of those guides. Its own guides are put back afterwards.
set gcell_grid [$block getGCellGrid]
set gcell_x [$gcell_grid getGridX]
set gcell_y [$gcell_grid getGridY]
set m5_layer [$tech findLayer M5]
proc gcell_of {x y} {
  set i [expr {max(0, [lsearch -integer -sorted -bisect $::gcell_x $x])}]
  set j [expr {max(0, [lsearch -integer -sorted -bisect $::gcell_y $y])}]
  set x1 [lindex $::gcell_x [expr {$i + 1}]]
  set y1 [lindex $::gcell_y [expr {$j + 1}]]
  if {$x1 eq ""} {
    set x1 [[[ord::get_db_block] getDieArea] xMax]
  }
  if {$y1 eq ""} {
    set y1 [[[ord::get_db_block] getDieArea] yMax]
  }
  return [list [lindex $::gcell_x $i] [lindex $::gcell_y $j] $x1 $y1]
}
proc lift_guides {net} {
  set kept {}
  set boxes {}
  foreach guide [net_guides $net] {
    lassign $guide layer via_layer box congested to_term jumper
    if {[$layer getRoutingLevel] < 4} {
      continue
    }
    # A guide names the layer that it joins by a via: one that names a layer below M4 names M4 for this run.
    if {$via_layer ne "NULL" && [$via_layer getType] eq "ROUTING" && [$via_layer getRoutingLevel] < 4} {
      set via_layer $::m4_layer
    }
    lappend kept [list $layer $via_layer $box $congested $to_term $jumper]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # A net whose guides all lie below M4 (its pins in one cell, or in cells side by side) gets M4 and M5 guides over the cells of its pins.
  if {[llength $boxes] == 0} {
    set span {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set pin [$term getBBox]
      lassign [gcell_of [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]] cx0 cy0 cx1 cy1
      if {$span eq ""} {
        set span [list $cx0 $cy0 $cx1 $cy1]
      } else {
        lassign $span sx0 sy0 sx1 sy1
        set span [list [expr {min($sx0, $cx0)}] [expr {min($sy0, $cy0)}] [expr {max($sx1, $cx1)}] [expr {max($sy1, $cy1)}]]
      }
    }
    if {$span eq ""} {
      utl::error CHK 96 "clock net [$net getName] has no pin and no guide on M4 or above"
    }
    lappend boxes $span
    lappend kept [list $::m4_layer $::m4_layer [odb::new_Rect {*}$span] 0 0 0]
    lappend kept [list $::m5_layer $::m4_layer [odb::new_Rect {*}$span] 0 0 0]
  }
  set added [dict create]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    lassign [gcell_of [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]] cx0 cy0 cx1 cy1
    # The nearest guide on M4 or M5, by the gap between the boxes
    set best ""
    set best_gap ""
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set gap [expr {max(0, $bx0 - $cx1, $cx0 - $bx1) + max(0, $by0 - $cy1, $cy0 - $by1)}]
      if {$best_gap eq "" || $gap < $best_gap} {
        set best_gap $gap
        set best $box
      }
    }
    lassign $best bx0 by0 bx1 by1
    # The span joins the pin's cell to the nearest point of that guide
    set nx [expr {min(max($cx0, $bx0), $bx1 - 1)}]
    set ny [expr {min(max($cy0, $by0), $by1 - 1)}]
    lassign [gcell_of $nx $ny] nx0 ny0 nx1 ny1
    set key [list [expr {min($cx0, $nx0)}] [expr {min($cy0, $ny0)}] [expr {max($cx1, $nx1)}] [expr {max($cy1, $ny1)}]]
    dict set added $key 1
  }
  foreach key [dict keys $added] {
    lappend kept [list $::m4_layer $::m4_layer [odb::new_Rect {*}$key] 0 0 0]
    lappend kept [list $::m5_layer $::m4_layer [odb::new_Rect {*}$key] 0 0 0]
  }
  set_net_guides $net $kept
}

# Take the other nets' guides off for the run
set saved_guides {}
set clock_count 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides [net_guides $net]
  if {[$net getSigType] eq "CLOCK"} {
    if {[$net getWire] ne "NULL"} {
      utl::error CHK 86 "clock net [$net getName] already has a wire in $build_dir/7_1_global_route.odb"
    }
    incr clock_count
    lappend saved_guides $net $guides
    lift_guides $net
    continue
  }
  if {[llength $guides]} {
    lappend saved_guides $net $guides
    $net clearGuides
    incr cleared
  }
}
puts "routing $clock_count clock nets alone: the guides of $cleared other nets are taken off for the run"

# Route
set_routing_layers -signal M3-M7 -clock $::clock_layers
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
puts "clock route violations: $violations"

# Put the platform's M4 tracks and the nets' own guides back
odb::dbTrackGrid_destroy $m4_grid
set m4_grid [odb::dbTrackGrid_create $block $m4_layer]
foreach pattern $m4_x {
  $m4_grid addGridPatternX {*}$pattern
}
foreach pattern $m4_y {
  $m4_grid addGridPatternY {*}$pattern
}
foreach {net guides} $saved_guides {
  set_net_guides $net $guides
}

# Check
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "clock net without wire: [$net getName]"
  }
}
puts "clock route: $violations violations, $unrouted clock nets without wire"
write_db $out_dir/clock_first.odb
if {$violations > 0} {
  utl::error CHK 87 "the clock route left $violations violations"
}
if {$unrouted > 0} {
  utl::error CHK 88 "the clock route left $unrouted clock nets without wire"
}
