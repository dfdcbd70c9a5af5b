# Bad clock wiring for the report's own test

# Find the leaf net of the first leaf driver
read_db $::env(CLOCK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver [$block findInst clock_leaf_driver_1]
if {$driver eq "NULL"} {
  utl::error CHK 92 "no clock_leaf_driver_1 in $::env(CLOCK_SOURCE)"
}
set net [[$driver findITerm Y] getNet]
set wire [$net getWire]
set layer [[[ord::get_db] getTech] findLayer M3]
if {$wire eq "NULL" || $layer eq "NULL"} {
  utl::error CHK 93 "[$net getName] has no wire, or the technology has no M3"
}

# Find the point between the net's pins farthest from all of them
set xs {}
set ys {}
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
set best_x 0
set best_y 0
set best_gap -1
for {set i 1} {$i < 20} {incr i} {
  for {set j 1} {$j < 20} {incr j} {
    set x [expr {$x0 + $i * ($x1 - $x0) / 20}]
    set y [expr {$y0 + $j * ($y1 - $y0) / 20}]
    set gap 1e12
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
      set gap [expr {min($gap, max($dx, $dy))}]
    }
    if {$gap > $best_gap} {
      set best_x $x
      set best_y $y
      set best_gap $gap
    }
  }
}

# Add a 2 um M3 wire there
# It stays at least 3 um from every pin of the net, well beyond a global-route cell.
if {$best_gap < 4 * $dbu} {
  utl::error CHK 94 "[$net getName] has no point 4 um from its pins"
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $best_x [expr {$best_y - $dbu}]
$encoder addPoint $best_x [expr {$best_y + $dbu}]
$encoder end
puts "added 2 um of M3 to [$net getName] at ([expr {$best_x / double($dbu)}], [expr {$best_y / double($dbu)}]) um, [format %.2f [expr {$best_gap / double($dbu)}]] um from its nearest pin"
write_db $::env(CLOCK_TARGET)
