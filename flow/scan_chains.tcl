# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Find the clock root of a flop
# Clock paths run from a root mux through clock gates and buffers, so the walk follows each driver's clock or data input back to one of the two muxes.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[regexp {^u_clock_mux_(dsp|pclk)/} $name -> root]} {
      return $root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the clock gate of a flop
# The name of the first clock gate up the clock path marks the flop's clock region, and flops without one share the region "free".
proc clock_region {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match u_clock_mux_* [$driver getName]]} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return free
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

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
