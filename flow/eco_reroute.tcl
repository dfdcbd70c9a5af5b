# Shared steps of an ECO on a routed database: open it for edits, legalize the edited cells, and take the wires off the nets that the edits changed

# Open the database for edits
# Each cell's master and place go into the caller's array before_name. Fillers go first so that new and resized cells find room, and every placed cell is locked, so that only the cells that an edit adds or resizes move in legalisation.
proc eco_begin {before_name} {
  upvar $before_name before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Legalize the new and resized cells, then unlock every cell
proc eco_legalize {before_name} {
  upvar $before_name before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Take the wires off the nets that an ECO changed, for an incremental route
# before_name names the caller's array of each cell's master and location before the ECO; extra_nets are nets whose pins changed without a cell of theirs changing, such as the input net of a removed buffer.
# A new or moved cell also changes the pin access of the cells beside it in its row and the rows above and below, and the router then stops with DRT-1231 on a pin whose net it was not asked to route. The signal nets of those neighbours are rerouted too; their clock nets keep the wires that the tree was timed on.
# Prints the number of changed cells and rerouted nets, and returns the number of changed cells.

proc eco_mark_nets {inst with_clock} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ($with_clock || [$net getSigType] ne "CLOCK")} {
      dict set ::eco_reroute_nets [$net getName] $net
    }
  }
}

proc eco_reroute {before_name extra_nets} {
  upvar $before_name before
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [$block getDbUnitsPerMicron]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set ::eco_reroute_nets [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed_cells
    eco_mark_nets $inst 1
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - $row_height}]} {$y < [$box yMax] + $row_height} {incr y $row_height} {
      if {![dict exists $by_row $y]} {
        continue
      }
      foreach entry [dict get $by_row $y] {
        lassign $entry x0 x1 other
        if {$x1 >= [$box xMin] - $margin && $x0 <= [$box xMax] + $margin} {
          eco_mark_nets $other 0
        }
      }
    }
  }
  foreach net $extra_nets {
    dict set ::eco_reroute_nets [$net getName] $net
  }
  set touched 0
  foreach net [dict values $::eco_reroute_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "ECO: $changed_cells cells new, resized or moved; $touched nets to reroute, their neighbours' included"
  return $changed_cells
}
