# Detailed route of the clock nets on M4 to M7
# Specification, Clocks and modes: clock nets are routed on M4 to M7. The global router keeps them there, but the detailed router has one layer range for every net, and with the signal range it ran clock wire up to 3.9 um long on M2 and M3 beside the clock pins, even with no signal net to compete (make clock-alone-route). So the clock nets are detail-routed in runs of their own with the router's range set to M4 to M7, where M2 and M3 carry only the vias that climb from each pin.
# A standard cell pin's access point lies on an M2 track, and no M2 track of the platform lies on an M4 track: M2 runs at 45, 81, 117, 153, 189 and 225 nm in each 270 nm row (the seventh, on the row's edge, is under the M2 rail), M4 at 12 nm and every 48 nm from there. The climb from M3 to M4 would then need a short M3 jog, which the range forbids. For these runs M4 gets track patterns at the heights of the M2 tracks, so that each pin can be reached by a stack of vias, and loses them again before the database is written, so that every later route sees the platform's tracks.
# The router reads its layer range and the tracks once a session, so each run is a session of its own.
#
# CLOCK_ROUTE_MODE first: reads the global-route database, takes the guides off every net that is not a clock net for the run and puts them back afterwards, and routes every clock net.
# CLOCK_ROUTE_MODE again: reads a routed database and reroutes, beside the other nets' wires, each clock net with a wire, via or patch below M4 away from pin access, as the clock report counts it. The router may reroute other nets near a violation too, and those then also keep to M4 to M7 apart from their pins' vias.
# CLOCK_ROUTE_IN and CLOCK_ROUTE_OUT name the databases and CLOCK_ROUTE_DRC the router's violation report. The run stops if the route leaves a violation, or a clock net below M4 away from pin access.

set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl
source $flow_dir/common.tcl

foreach name {CLOCK_ROUTE_MODE CLOCK_ROUTE_IN CLOCK_ROUTE_OUT CLOCK_ROUTE_DRC} {
  if {![info exists ::env($name)]} {
    utl::error FLW 260 "$name is not set"
  }
}
set mode $::env(CLOCK_ROUTE_MODE)
if {$mode ni {first again}} {
  utl::error FLW 261 "unknown CLOCK_ROUTE_MODE '$mode'"
}
read_db $::env(CLOCK_ROUTE_IN)
set ::clock_tree_built 1
read_flow_constraints
set_layers_and_parasitics
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Clock nets below M4 away from pin access
# The clock report's rule: a shape on M1 to M3, or a via whose lower layer is one of them, counts as pin access when it lies wholly within one global-route cell of a pin of its own net. Returns each clock net with any other such shape, and its length of wire there in nm.
proc clock_nets_below_m4 {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    utl::error FLW 262 "no global-route cell grid to size the pin access by"
  }
  set reach [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set low_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < 4} {
      lappend low_layers [$layer getName]
    }
  }
  set found [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set windows {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set length 0
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set length [expr {abs([$shape getDX] - [$shape getDY])}]
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $low_layers} {
          continue
        }
        set inside 0
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          dict incr found [$net getName] $length
        }
      }
    }
  }
  return $found
}

# M4 tracks at the heights of the M2 tracks, for these runs only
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
  utl::error FLW 263 "no M2 track pattern to copy onto M4"
}
puts "M4: $added track patterns added at the M2 tracks' heights for the clock route"

# Choose what the router sees
set saved_guides {}
if {$mode eq "first"} {
  set clock_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      if {[$net getWire] ne "NULL"} {
        utl::error FLW 264 "clock net [$net getName] already has a wire in $::env(CLOCK_ROUTE_IN)"
      }
      incr clock_count
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      lappend saved_guides $net $guides
      $net clearGuides
    }
  }
  puts "routing $clock_count clock nets alone: the guides of [expr {[llength $saved_guides] / 2}] other nets are taken off for the run"
} else {
  set below [clock_nets_below_m4]
  if {[dict size $below] == 0} {
    puts "no clock net below M4 away from pin access: nothing to reroute"
  }
  dict for {name length} $below {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 265 "clock net $name has no global-route guides to reroute it by"
    }
    odb::dbWire_destroy [$net getWire]
    puts "rerouting $name: [format %.3f [expr {$length / double($dbu)}]] um below M4 away from pin access"
  }
  puts "rerouting [dict size $below] clock nets on M4 to M7"
}

# Route
set violations 0
if {$mode eq "first" || [dict size $below] > 0} {
  detailed_route -output_drc $::env(CLOCK_ROUTE_DRC) -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer M4 -top_routing_layer M7
  set violations [detailed_route_num_drvs]
}
puts "clock route violations: $violations"

# Put the platform's M4 tracks and the other nets' guides back
odb::dbTrackGrid_destroy $m4_grid
set m4_grid [odb::dbTrackGrid_create $block $m4_layer]
foreach pattern $m4_x {
  $m4_grid addGridPatternX {*}$pattern
}
foreach pattern $m4_y {
  $m4_grid addGridPatternY {*}$pattern
}
foreach {net guides} $saved_guides {
  foreach guide $guides {
    lassign $guide layer via_layer box congested to_term jumper
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsConnectedToTerm $to_term
    $new setIsJumper $jumper
  }
}

# Check
set left [clock_nets_below_m4]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "clock net without wire: [$net getName]"
  }
}
set total 0
dict for {name length} $left {
  incr total $length
  puts "still below M4 away from pin access: [format %.3f [expr {$length / double($dbu)}]] um of $name"
}
puts "clock route: [dict size $left] clock nets with [format %.3f [expr {$total / double($dbu)}]] um below M4 away from pin access, $unrouted without wire"
write_db $::env(CLOCK_ROUTE_OUT)
if {$violations > 0} {
  utl::error FLW 266 "the clock route left $violations violations"
}
if {$unrouted > 0} {
  utl::error FLW 267 "the clock route left $unrouted clock nets without wire"
}
if {[dict size $left] > 0} {
  utl::error FLW 268 "the clock route left [dict size $left] clock nets below M4 away from pin access"
}
