# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

source [file join [file dirname [info script]] clock_walk.tcl]

# Collect the scan flops by clock root
set flops(dsp) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    utl::error FLW 150 "scan flop [$inst getName] has no clock root"
  }
  lappend flops($root) $inst
}
set total [expr {[llength $flops(dsp)] + [llength $flops(pclk)]}]
puts "scan flops: clk_dsp [llength $flops(dsp)], pclk [llength $flops(pclk)]"

# Share the chains between the trees
# Each tree gets its own chains, at least one, in proportion to its flops, so that no chain crosses from one tree to the other.
set pclk_chains [expr {max(1, round(double($chain_count) * [llength $flops(pclk)] / $total))}]
set dsp_chains [expr {$chain_count - $pclk_chains}]

# Order flops in vertical strips
# Each chain takes one strip of equal flop count, west to east. Inside a strip the flops of one clock region follow each other, regions in order of their mean height, and each region runs in rows of 5.4 um, alternating direction, so that neighbours in a chain are neighbours on the die.
# A hop between two clock regions sees the skew between their gates, which costs hold margin in shift, so the chain crosses each region boundary of its strip once.
proc serpentine {entries} {
  set ordered {}
  set rows {}
  foreach entry $entries {
    lappend rows [concat $entry [expr {[lindex $entry 2] / 5400}]]
  }
  set current -1
  set band {}
  foreach entry [concat [lsort -integer -index 4 $rows] [list {{} 0 0 {} -1}]] {
    if {[lindex $entry 4] != $current && [llength $band]} {
      if {$current % 2} {
        set band [lsort -integer -decreasing -index 1 $band]
      } else {
        set band [lsort -integer -index 1 $band]
      }
      foreach item $band {
        lappend ordered [lindex $item 0]
      }
      set band {}
    }
    set current [lindex $entry 4]
    if {$current >= 0} {
      lappend band $entry
    }
  }
  return $ordered
}

proc order_strips {flops count} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] [clock_region $flop]}]]
  set per_chain [expr {double([llength $by_x]) / $count}]
  set strips {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {round($k * $per_chain)}]
    set last [expr {round(($k + 1) * $per_chain) - 1}]
    array unset members
    foreach entry [lrange $by_x $first $last] {
      lappend members([lindex $entry 3]) $entry
    }
    set regions {}
    foreach region [array names members] {
      set sum 0
      foreach entry $members($region) {
        incr sum [lindex $entry 2]
      }
      lappend regions [list $region [expr {$sum / [llength $members($region)]}]]
    }
    set ordered {}
    foreach region [lsort -integer -index 1 [lsort -index 0 $regions]] {
      set ordered [concat $ordered [serpentine $members([lindex $region 0])]]
    }
    lappend strips $ordered
  }
  return $strips
}

set chains [concat [order_strips $flops(dsp) $dsp_chains] [order_strips $flops(pclk) $pclk_chains]]
set chain_clocks [concat [lrepeat $dsp_chains clk_dsp] [lrepeat $pclk_chains pclk]]

# Keep synchronizer first stages off the chain ends
# A chain that ends on a synchronizer's first stage would take the asynchronous sample straight to scan_out, so such a flop trades places with its predecessor.
set reordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[string match *sync_stage1* [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
  }
  lappend reordered $chain
}
set chains $reordered

# Find the output-port registers
# A register whose QN reaches an output port through repeaters also drives its scan hop, so a long hop loads the port path.
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set port_registers $driver 1
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
if {[dict size $port_registers] == 0} {
  utl::error FLW 152 "no output port traces back to a scan flop"
}

# Note flop centres and clock regions
foreach chain $chains {
  foreach flop $chain {
    set box [$flop getBBox]
    set centre($flop) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set region_of($flop) [clock_region $flop]
  }
}

proc hop_length {from to} {
  lassign $::centre($from) x0 y0
  lassign $::centre($to) x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc long_hops {chain} {
  set found {}
  foreach flop [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    if {[dict exists $::port_registers $flop] && [hop_length $flop $next] > $::hop_limit} {
      lappend found $flop
    }
  }
  return $found
}

# Walk a group of flops along its spanning tree, ending on the root
# A flop at even depth comes before its subtree and one at odd depth after it, so neighbours in the walk are at most three tree edges apart.
proc walk_subtree {tree flop odd} {
  set order {}
  if {!$odd} {
    lappend order $flop
  }
  if {[dict exists $tree $flop]} {
    foreach child [dict get $tree $flop] {
      lappend order {*}[walk_subtree $tree $child [expr {!$odd}]]
    }
  }
  if {$odd} {
    lappend order $flop
  }
  return $order
}

proc tree_walk {members root} {
  set tree [dict create]
  set outside [lsearch -all -inline -exact -not $members $root]
  foreach flop $outside {
    set gap($flop) [hop_length $root $flop]
    set link($flop) $root
  }
  while {[llength $outside]} {
    set nearest [lindex $outside 0]
    foreach flop $outside {
      if {$gap($flop) < $gap($nearest)} {
        set nearest $flop
      }
    }
    set outside [lsearch -all -inline -exact -not $outside $nearest]
    dict lappend tree $link($nearest) $nearest
    foreach flop $outside {
      if {[hop_length $nearest $flop] < $gap($flop)} {
        set gap($flop) [hop_length $nearest $flop]
        set link($flop) $nearest
      }
    }
  }
  return [walk_subtree $tree $root 1]
}

# Count the long port-register hops of the row order
# 8 um between cell centres, since detailed placement still moves cells by about 1 um and the sign-off hop check allows 10 um.
set hop_limit 8.0
set row_order $chains
set long {}
foreach chain $chains {
  lappend long {*}[long_hops $chain]
}
puts "output-port registers: [dict size $port_registers], [llength $long] with a scan hop over $hop_limit um in the row order"

# Rebuild the runs made of port registers only
# Every hop of such a run loads a port, its exit included, and inside the run there is no flop that could take a long hop over. Such a run is split into groups whose flops reach each other within the limit. Each group is walked to its flop nearest to a flop of the chain that drives no port, and that flop is then brought in after the walk.
set rebuilt 0
set brought 0
set reordered {}
foreach chain $chains {
  set others {}
  foreach flop $chain {
    if {![dict exists $port_registers $flop]} {
      lappend others $flop
    }
  }
  set runs {}
  set run {}
  foreach flop $chain {
    if {[llength $run] && $region_of($flop) ne $region_of([lindex $run end])} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
  }
  lappend runs $run

  set result {}
  set exits {}
  foreach run $runs next [lrange $runs 1 end] {
    set mixed 0
    foreach flop $run {
      incr mixed [expr {![dict exists $port_registers $flop]}]
    }
    if {$mixed || [llength [long_hops [concat $run [lindex $next 0]]]] == 0} {
      lappend result {*}$run
      continue
    }
    incr rebuilt

    # Split the run into groups
    set left $run
    while {[llength $left]} {
      set group [list [lindex $left 0]]
      set left [lrange $left 1 end]
      for {set k 0} {$k < [llength $group]} {incr k} {
        set far {}
        foreach flop $left {
          if {[hop_length [lindex $group $k] $flop] <= $hop_limit} {
            lappend group $flop
          } else {
            lappend far $flop
          }
        }
        set left $far
      }

      # Walk each group to its exit
      set root [lindex $group 0]
      set root_gap 1e9
      foreach flop $group {
        foreach other $others {
          if {[hop_length $flop $other] < $root_gap} {
            set root $flop
            set root_gap [hop_length $flop $other]
          }
        }
      }
      lappend result {*}[tree_walk $group $root]
      lappend exits $root
    }
  }

  # Bring a flop that drives no port in after each walk
  # The chain's last flop keeps its place, and each flop serves one walk.
  set taken {}
  foreach root $exits {
    set position [lsearch -exact $result $root]
    if {$position == [llength $result] - 1 || [hop_length $root [lindex $result [expr {$position + 1}]]] <= $hop_limit} {
      continue
    }
    set guest ""
    foreach other [lrange $result 0 end-1] {
      if {![dict exists $port_registers $other] && $other ni $taken && [hop_length $root $other] <= $hop_limit
          && ($guest eq "" || [hop_length $root $other] < [hop_length $root $guest])} {
        set guest $other
      }
    }
    if {$guest ne ""} {
      set result [lsearch -all -inline -exact -not $result $guest]
      set result [linsert $result [expr {[lsearch -exact $result $root] + 1}] $guest]
      lappend taken $guest
      incr brought
    }
  }
  lappend reordered $result
}
set chains $reordered
set long {}
foreach chain $chains {
  lappend long {*}[long_hops $chain]
}
puts "rebuilt $rebuilt runs of port registers, brought $brought flops in after their walks, [llength $long] long hops left"

# Move port registers off the long hops left
# A register is first put right before the nearest flop of its chain and clock region within the limit, alone or with up to 7 flops of its region before it, in their order or turned round. Failing that, the nearest flop of its chain within the limit that drives no port is brought in after it, and only then does it go to the end of its chain, if no port register holds that end. The end comes last because the last flop drives the wire to the scan_out buffer at the south edge, which the hop check does not count.
# A move is taken only if the chain is left with fewer long port-register hops. Otherwise a register at the end of a run of port registers would just hand its hop to the one before it.
set ends 0
set borrowed 0
set turned 0
while {[llength $long]} {
  set progress 0
  foreach flop $long {
    for {set index 0} {[lsearch -exact [lindex $chains $index] $flop] < 0} {incr index} {}
    set chain [lindex $chains $index]
    set position [lsearch -exact $chain $flop]
    if {$position == [llength $chain] - 1} {
      continue
    }
    set old_hop [hop_length $flop [lindex $chain [expr {$position + 1}]]]
    if {$old_hop <= $hop_limit} {
      continue
    }
    set count [llength [long_hops $chain]]
    set result ""

    # Try the register and the flops of its region before it
    for {set size 1} {$size <= 8 && $result eq ""} {incr size} {
      set first [expr {$position - $size + 1}]
      if {$first < 0 || $region_of([lindex $chain $first]) ne $region_of($flop)} {
        break
      }
      set stretch [lrange $chain $first $position]
      set rest [lreplace $chain $first $position]
      set orders [list $stretch]
      if {$size > 1} {
        lappend orders [lreverse $stretch]
      }
      foreach order $orders {
        set targets {}
        foreach other $rest {
          if {$region_of($other) eq $region_of($flop) && [hop_length [lindex $order end] $other] <= $hop_limit} {
            lappend targets [list $other [hop_length [lindex $order end] $other]]
          }
        }
        foreach target [lsort -real -index 1 $targets] {
          set other [lindex $target 0]
          set trial [linsert $rest [lsearch -exact $rest $other] {*}$order]
          if {[llength [long_hops $trial]] < $count} {
            set result $trial
            set what [$flop getName]
            if {$size == 2} {
              append what " and the flop before it"
            } elseif {$size > 2} {
              append what " and the [expr {$size - 1}] flops before it"
            }
            puts "moved $what off a [format %.1f $old_hop] um hop, to before [$other getName]"
            break
          }
        }
        if {$result ne ""} {
          break
        }
      }
    }

    # Try turning round the stretch after the register
    # Reversing the flops from its successor up to a flop within the limit gives the register that flop as its successor, and the old successor the flop after the stretch.
    if {$result eq ""} {
      set targets {}
      for {set last [expr {$position + 2}]} {$last < [llength $chain] && $last <= $position + 40} {incr last} {
        set distance [hop_length $flop [lindex $chain $last]]
        if {$distance <= $hop_limit} {
          lappend targets [list $last $distance]
        }
      }
      foreach target [lsort -real -index 1 $targets] {
        set last [lindex $target 0]
        set trial [concat [lrange $chain 0 $position] [lreverse [lrange $chain [expr {$position + 1}] $last]] [lrange $chain [expr {$last + 1}] end]]
        if {[llength [long_hops $trial]] < $count} {
          set result $trial
          incr turned
          puts "turned round [expr {$last - $position}] flops after [$flop getName], off a [format %.1f $old_hop] um hop"
          break
        }
      }
    }

    # Try a flop that drives no port
    if {$result eq ""} {
      set candidates {}
      foreach other [lrange $chain 0 end-1] {
        if {![dict exists $port_registers $other] && [hop_length $flop $other] <= $hop_limit} {
          lappend candidates [list $other [hop_length $flop $other]]
        }
      }
      foreach candidate [lsort -real -index 1 $candidates] {
        set other [lindex $candidate 0]
        set trial [lsearch -all -inline -exact -not $chain $other]
        set trial [linsert $trial [expr {[lsearch -exact $trial $flop] + 1}] $other]
        if {[llength [long_hops $trial]] < $count} {
          set result $trial
          incr brought
          puts "brought [$other getName] ($region_of($other)) in after [$flop getName], off a [format %.1f $old_hop] um hop"
          break
        }
      }
    }

    # Try a flop of another chain of the same tree that drives no port
    # Where every nearby flop of the register's own chain drives a port too, a flop is borrowed from the chain beside it, so the two chains differ in length by one more flop.
    if {$result eq ""} {
      set candidates {}
      for {set other_index 0} {$other_index < [llength $chains]} {incr other_index} {
        if {$other_index == $index || [lindex $chain_clocks $other_index] ne [lindex $chain_clocks $index]} {
          continue
        }
        foreach other [lrange [lindex $chains $other_index] 0 end-1] {
          if {![dict exists $port_registers $other] && [hop_length $flop $other] <= $hop_limit} {
            lappend candidates [list $other [hop_length $flop $other] $other_index]
          }
        }
      }
      foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate other distance other_index
        set donor [lindex $chains $other_index]
        set shorter [lsearch -all -inline -exact -not $donor $other]
        if {[llength [long_hops $shorter]] > [llength [long_hops $donor]]} {
          continue
        }
        set trial [linsert $chain [expr {$position + 1}] $other]
        if {[llength [long_hops $trial]] < $count} {
          set result $trial
          set chains [lreplace $chains $other_index $other_index $shorter]
          incr borrowed
          puts "borrowed [$other getName] ($region_of($other)) from chain $other_index after [$flop getName], off a [format %.1f $old_hop] um hop"
          break
        }
      }
    }

    # Try the chain end
    if {$result eq ""} {
      set rest [lreplace $chain $position $position]
      set trial [concat $rest [list $flop]]
      if {![dict exists $port_registers [lindex $rest end]] && ![string match *sync_stage1* [$flop getName]] && [llength [long_hops $trial]] < $count} {
        set result $trial
        incr ends
        set pin [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
        lassign $centre($flop) x y
        set wire [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu) + abs($y - ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu)}]
        puts "moved [$flop getName] off a [format %.1f $old_hop] um hop to the end of chain $index, [format %.1f $wire] um from its scan_out pin"
      }
    }

    # Try the end of another chain of the same tree
    # A register far from every flop that drives no port, inside a run of port registers whose own chain ends on a port register, goes to the end of the nearest chain of its tree that ends on a flop driving no port, together with the run before it, so that the run's exit hop is the chain's scan_out wire.
    if {$result eq ""} {
      set first $position
      while {$first > 0 && [dict exists $port_registers [lindex $chain [expr {$first - 1}]]]
          && [hop_length [lindex $chain [expr {$first - 1}]] [lindex $chain $first]] <= $hop_limit} {
        incr first -1
      }
      set stretch [lrange $chain $first $position]
      set rest [lreplace $chain $first $position]
      set candidates {}
      for {set other_index 0} {$other_index < [llength $chains]} {incr other_index} {
        set other_chain [lindex $chains $other_index]
        if {$other_index == $index || [lindex $chain_clocks $other_index] ne [lindex $chain_clocks $index]
            || [dict exists $port_registers [lindex $other_chain end]] || [llength [lsearch -all -glob [lmap item $stretch {$item getName}] *sync_stage1*]]} {
          continue
        }
        lappend candidates [list $other_index [hop_length [lindex $other_chain end] [lindex $stretch 0]]]
      }
      foreach candidate [lsort -real -index 1 $candidates] {
        set other_index [lindex $candidate 0]
        set longer [concat [lindex $chains $other_index] $stretch]
        if {[llength [long_hops $rest]] < $count && [llength [long_hops $longer]] == [llength [long_hops [lindex $chains $other_index]]]} {
          set result $rest
          set chains [lreplace $chains $other_index $other_index $longer]
          incr ends
          puts "moved [$flop getName] and the [expr {[llength $stretch] - 1}] port registers before it off a [format %.1f $old_hop] um hop to the end of chain $other_index"
          break
        }
      }
    }

    if {$result ne ""} {
      set chains [lreplace $chains $index $index $result]
      set progress 1
    }
  }
  set long {}
  foreach chain $chains {
    lappend long {*}[long_hops $chain]
  }
  # Widen the search once before giving up
  # The hop check allows 10 um after routing, so a register that no move helps within 8 um may still keep a hop of up to 9.5 um, leaving 0.5 um for detailed placement.
  if {[llength $long] && !$progress && $hop_limit < 9.5} {
    puts "no move within $hop_limit um shortens the hops of [join [lmap flop $long {$flop getName}] {, }], so the limit rises to 9.5 um"
    set hop_limit 9.5
    set long {}
    foreach chain $chains {
      lappend long {*}[long_hops $chain]
    }
  } elseif {[llength $long] && !$progress} {
    utl::error FLW 153 "no move within $hop_limit um shortens the scan hop of output-port registers [join [lmap flop $long {$flop getName}] {, }]"
  }
}

# Report the moved registers and the longest hop
foreach chain $row_order {
  foreach flop $chain next [lrange $chain 1 end] {
    set row_next($flop) $next
  }
}
set moved 0
set longest 0.0
set longest_name none
foreach chain $chains {
  foreach flop $chain next [lrange $chain 1 end] {
    if {![dict exists $port_registers $flop]} {
      continue
    }
    if {$next ne $row_next($flop)} {
      incr moved
    }
    if {$next ne "" && [hop_length $flop $next] > $longest} {
      set longest [hop_length $flop $next]
      set longest_name [$flop getName]
    }
  }
}
puts "$moved output-port registers have a new successor, $brought flops were brought in after port registers, $turned stretches turned round, $borrowed flops borrowed from other chains, $ends port registers went to chain ends"
puts "longest output-port register scan hop [format %.1f $longest] um ($longest_name)"

# Buffer a scan port next to its pin
# The synthesized scan_out ports are tied low, so their ties go and every scan port gets a buffer beside its pin.
proc port_buffer {port_name direction} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port_name]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set suffix [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_port_buffer_$suffix"]
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_port_$suffix"]
  } else {
    [$buffer findITerm Y] connect $port_net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 2000, $x))}] [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitch each chain
# Each SDFH stage inverts (QN only), so a chain of odd length returns its pattern inverted, which the shift simulation allows for.
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
set index 0
set all_crossings 0
foreach chain $chains clock $chain_clocks {
  set crossings 0
  set previous ""
  set net [[[port_buffer "scan_in\[$index\]" in] findITerm Y] getNet]
  foreach flop $chain {
    set si [$flop findITerm SI]
    set tie_net [$si getNet]
    $si disconnect
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    $si connect $net
    set region [clock_region $flop]
    if {$previous ne "" && $region ne $previous} {
      incr crossings
    }
    set previous $region
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $net
    }
  }
  [[port_buffer "scan_out\[$index\]" out] findITerm A] connect $net
  puts $report "chain $index clock $clock length [llength $chain]"
  foreach flop $chain {
    puts $report [$flop getName]
  }
  puts "chain $index: $clock, [llength $chain] flops, $crossings clock region crossings"
  incr all_crossings $crossings
  incr index
}
close $report
puts "clock region crossings on all chains: $all_crossings"

# Check that every scan flop has its SI on a chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} {
      incr loose
      continue
    }
    foreach iterm [$si_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        incr loose
      }
    }
  }
}
if {$loose} {
  utl::error FLW 151 "$loose scan flops are left off the chains"
}
global_connect
