# Where the clock wire below M4 lies
# Lists each wire segment of a clock net on M1 to M3 that the clock report counts as lying away from pin access (not wholly within one global-route cell of a pin of its own net), and sorts it by whether it touches a pin of its own net and whether it lies wholly inside the union of its net's own global-route guides on its layer. The guides are sampled every 20 nm along the segment. Vias are left out. It writes one line a segment to LOW_WIRE_FILE and a summary a layer to the log.

foreach name {LOW_WIRE_DB LOW_WIRE_FILE} {
  if {![info exists ::env($name)]} {
    utl::error CHK 80 "$name is not set"
  }
}
read_db $::env(LOW_WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  utl::error CHK 81 "no global-route cell grid in $::env(LOW_WIRE_DB)"
}
set reach [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
puts "pin access reach [format %.3f [expr {$reach / double($dbu)}]] um"

set output [open $::env(LOW_WIRE_FILE) w]
puts $output "net\tlayer\tlength_nm\ttouches_pin\tinside_guides\tpin_distance_nm\txmin\tymin\txmax\tymax"
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set clock_nets 0
set routed_nets 0
set guided_nets 0
foreach layer {M1 M2 M3} {
  foreach key {count length touch_length guide_length} {
    set total($layer,$key) 0
  }
  set longest($layer) 0
  set nets($layer) [dict create]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  incr clock_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $guides]} {
    incr guided_nets
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M1 M2 M3}} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set length [expr {abs([$shape getDX] - [$shape getDY])}]
      set access 0
      set distance -1
      foreach pin $pins {
        lassign $pin a0 b0 a1 b1
        if {$x0 >= $a0 - $reach && $y0 >= $b0 - $reach && $x1 <= $a1 + $reach && $y1 <= $b1 + $reach} {
          set access 1
          break
        }
        set dx [expr {max(0, max($a0 - $x1, $x0 - $a1))}]
        set dy [expr {max(0, max($b0 - $y1, $y0 - $b1))}]
        set d [expr {hypot($dx, $dy)}]
        if {$distance < 0 || $d < $distance} {
          set distance $d
        }
      }
      if {$access} {
        continue
      }
      set steps [expr {max(1, int(max($x1 - $x0, $y1 - $y0) / 20))}]
      set inside 1
      for {set step 0} {$step <= $steps} {incr step} {
        set px [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set py [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set hit 0
        foreach guide $guides {
          lassign $guide guide_layer g0 h0 g1 h1
          if {$guide_layer eq $layer && $px >= $g0 && $py >= $h0 && $px <= $g1 && $py <= $h1} {
            set hit 1
            break
          }
        }
        if {!$hit} {
          set inside 0
          break
        }
      }
      set touches [expr {$distance == 0}]
      puts $output "[$net getName]\t$layer\t$length\t$touches\t$inside\t[format %.0f $distance]\t$x0\t$y0\t$x1\t$y1"
      incr total($layer,count)
      incr total($layer,length) $length
      if {$touches} {
        incr total($layer,touch_length) $length
      }
      if {$inside} {
        incr total($layer,guide_length) $length
      }
      set longest($layer) [expr {max($longest($layer), $length)}]
      dict set nets($layer) [$net getName] 1
    }
  }
}
close $output
if {$routed_nets == 0} {
  utl::error CHK 82 "no clock net of $::env(LOW_WIRE_DB) has a wire"
}
if {$guided_nets == 0} {
  utl::error CHK 83 "no clock net of $::env(LOW_WIRE_DB) has global-route guides"
}
puts "$routed_nets of $clock_nets clock nets routed, $guided_nets with guides"
proc um {length} {
  return [format %.1f [expr {$length / double($::dbu)}]]
}
foreach layer {M1 M2 M3} {
  puts "$layer: $total($layer,count) segments, [um $total($layer,length)] um in [dict size $nets($layer)] nets, [um $total($layer,touch_length)] um touching a pin of their net, [um $total($layer,guide_length)] um wholly inside their net's guides, longest [um $longest($layer)] um"
}
