# Bad floorplan for the check's own test

# Turn lane 3's I macro so that its pins face east
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*g_lane?\[3?\].u_lane/u_filter_i/*} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to [$inst getOrient]"
    incr turned
  }
}
if {$turned != 1} {
  utl::error CHK 90 "expected one macro to turn, found $turned"
}
write_db $::env(CHECK_TARGET)
