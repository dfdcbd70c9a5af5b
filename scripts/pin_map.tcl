# Pin map

set database $::env(PIN_MAP_DB)
set output_dir $::env(PIN_MAP_DIR)
if {![file exists $database]} {
  utl::error INT 1 "missing database $database"
}
file mkdir $output_dir
puts "pin map of $database"

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Find each pin's edge, layer and position
# The position is the pin centre along its edge, in um from the die's lower left corner.
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    utl::error INT 2 "$name has [llength $bpins] pin shapes, expected one"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    utl::error INT 3 "$name has [llength $boxes] boxes, expected one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] == $die_y0} {
    set edge south
    set position $x
  } elseif {[$box yMax] == $die_y1} {
    set edge north
    set position $x
  } elseif {[$box xMin] == $die_x0} {
    set edge west
    set position $y
  } elseif {[$box xMax] == $die_x1} {
    set edge east
    set position $y
  } else {
    utl::error INT 4 "$name does not touch the die edge"
  }
  set direction [string tolower [$bterm getIoType]]
  lappend pins [list $name $direction $edge $layer $x $y $position]
}
if {[llength $pins] == 0} {
  utl::error INT 5 "$database has no signal pins"
}

# Write every pin
set table [open $output_dir/pin_map.tsv w]
puts $table "pin\tdirection\tedge\tlayer\tx_um\ty_um"
foreach pin [lsort -dictionary -index 0 $pins] {
  lassign $pin name direction edge layer x y
  puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $direction $edge $layer $x $y]
}
close $table
puts "wrote $output_dir/pin_map.tsv ([llength $pins] pins)"

# Group the pins by bus
foreach pin $pins {
  lassign $pin name direction edge layer x y position
  regsub {\[\d+\]$} $name "" bus
  dict lappend buses $bus $pin
}

# Summarize each bus along its edge
# The first and last positions belong to bit 0 and the highest bit, so the order of a bus can be read off the table.
set summary {}
dict for {bus members} $buses {
  set members [lsort -dictionary -index 0 $members]
  set edges [lsort -unique [lmap member $members {lindex $member 2}]]
  set layers [lsort -unique [lmap member $members {lindex $member 3}]]
  set directions [lsort -unique [lmap member $members {lindex $member 1}]]
  set positions [lsort -real [lmap member $members {lindex $member 6}]]
  set first [lindex $members 0 6]
  set last [lindex $members end 6]
  set pitch ""
  if {[llength $positions] > 1} {
    set steps {}
    for {set i 1} {$i < [llength $positions]} {incr i} {
      lappend steps [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
    }
    set steps [lsort -real $steps]
    set pitch [format %.3f [lindex $steps [expr {[llength $steps] / 2}]]]
  }
  lappend summary [list $bus [join $directions /] [join $edges /] [join $layers /] [llength $members] \
    [format %.3f $first] [format %.3f $last] \
    [format %.3f [lindex $positions 0]] [format %.3f [lindex $positions end]] $pitch]
}

# Order the buses by edge and position
set summary [lsort -command {apply {{a b} {
  set order {north 0 east 1 south 2 west 3}
  set edge_a [dict get $order [lindex [split [lindex $a 2] /] 0]]
  set edge_b [dict get $order [lindex [split [lindex $b 2] /] 0]]
  if {$edge_a != $edge_b} {
    return [expr {$edge_a - $edge_b}]
  }
  return [expr {[lindex $a 7] < [lindex $b 7] ? -1 : ([lindex $a 7] > [lindex $b 7] ? 1 : 0)}]
}}} $summary]

# Write the bus table
set header [list bus direction edge layer pins bit0_um top_bit_um low_um high_um pitch_um]
set report [open $output_dir/pin_map.rpt w]
puts $report "pins of $database by bus, positions along the edge from the die's lower left corner"
puts $report [format "die %.3f x %.3f um" [expr {double($die_x1 - $die_x0) / $dbu}] [expr {double($die_y1 - $die_y0) / $dbu}]]
puts $report ""
puts $report [format "%-20s %-9s %-6s %-6s %5s %9s %11s %9s %9s %9s" {*}$header]
foreach row $summary {
  puts $report [format "%-20s %-9s %-6s %-6s %5s %9s %11s %9s %9s %9s" {*}$row]
}

# Measure the partner jogs of two facing instances
# The second instance is placed north of the first, turned MX or R180, so that the north edges face each other. Each partner_out bit then has to reach the partner_in bit of the other instance across the gap.
foreach pin $pins {
  lassign $pin name direction edge layer x
  set pin_x($name) $x
}
set die_width [expr {double($die_x1 - $die_x0) / $dbu}]
set pairs {}
foreach name [array names pin_x partner_out_*] {
  set partner [string map {partner_out_ partner_in_} $name]
  if {![info exists pin_x($partner)]} {
    utl::error INT 6 "$name has no partner pin $partner"
  }
  lappend pairs [list $pin_x($name) $pin_x($partner)]
}
if {[llength $pairs] != 17} {
  utl::error INT 7 "found [llength $pairs] partner pin pairs, expected 17"
}
puts $report ""
puts $report "partner pairs    largest jog_um  smallest jog_um"
foreach orientation {MX R180} {
  set jogs {}
  foreach pair $pairs {
    lassign $pair out_x in_x
    if {$orientation eq "R180"} {
      set in_x [expr {$die_width - $in_x}]
    }
    lappend jogs [expr {abs($out_x - $in_x)}]
  }
  puts $report [format "%-16s %14.3f %16.3f" "second in $orientation" [tcl::mathfunc::max {*}$jogs] [tcl::mathfunc::min {*}$jogs]]
}
close $report
puts [exec cat $output_dir/pin_map.rpt]
puts "wrote $output_dir/pin_map.rpt"
