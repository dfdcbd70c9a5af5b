# Power grid straps

set database $::env(GRID_MAP_DB)
set output_file $::env(GRID_MAP_REPORT)
if {![file exists $database]} {
  utl::error INT 30 "missing database $database"
}
puts "supply straps of $database"

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the straps of each net and layer
# Only shapes longer than 10 um count as straps, which leaves out via landings and macro pin stubs.
set straps {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    utl::error INT 31 "no net $net"
  }
  foreach swire [$db_net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M5 M6 M7 M8 M9}} {
        continue
      }
      set width [expr {double([$wire getDX]) / $dbu}]
      set height [expr {double([$wire getDY]) / $dbu}]
      if {max($width, $height) < 10.0} {
        continue
      }
      if {$height > $width} {
        set direction vertical
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        set size $width
      } else {
        set direction horizontal
        set centre [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        set size $height
      }
      dict lappend straps "$net $layer $direction [format %.3f $size]" [format %.3f $centre]
    }
  }
}
if {[dict size $straps] == 0} {
  utl::error INT 32 "$database has no supply straps on M5 to M9"
}

# Summarize each group
set report [open $output_file w]
puts $report "supply straps of $database, centres in um from the die's lower left corner"
puts $report [format "%-4s %-6s %-10s %8s %6s %10s %10s %9s" net layer direction width_um count first_um last_um pitch_um]
foreach key [lsort [dict keys $straps]] {
  lassign $key net layer direction width
  set centres [lsort -real -unique [dict get $straps $key]]
  set steps {}
  for {set i 1} {$i < [llength $centres]} {incr i} {
    lappend steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
  }
  set pitch -
  if {[llength $steps]} {
    set pitch [format %.3f [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]]
  }
  puts $report [format "%-4s %-6s %-10s %8s %6d %10s %10s %9s" $net $layer $direction $width \
    [llength $centres] [lindex $centres 0] [lindex $centres end] $pitch]
}
close $report
puts [exec cat $output_file]
puts "wrote $output_file"
