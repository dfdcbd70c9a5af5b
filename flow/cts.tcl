# Clock tree

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl

read_db $build_dir/5_place.odb
read_flow_constraints
set_layers_and_parasitics
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock wires run on M5 and M6, which have about 40% of the resistance that the platform's default clock wire assumes.
set_wire_rc -clock -layer M5

# Add a buffer that takes some loads of a net
proc split_net {net loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out_net [odb::dbNet_create $block "${name}_out"]
  $out_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# List the loads on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Buffer the clock ports
# Each clock port gets its own buffer at the pin, since every switching port needs one.
foreach port {clk_dsp pclk scan_clk} master {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set net [$bterm getNet]
  split_net $net [net_loads $net] $master clock_port_buffer_$port $x [$core yMin]
}

# Split the clk_dsp root into gates and the always-on branch
set mux [$block findInst u_clock_mux_dsp/u_mux]
set root_net [[$mux findITerm Y] getNet]
set gate_pins {}
set always_on_pins {}
foreach iterm [net_loads $root_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend always_on_pins $iterm
  }
}
puts "clk_dsp root: [llength $gate_pins] gates, [llength $always_on_pins] always-on sinks"

# Find the gate cluster
set gate_x 0
set gate_y 0
foreach iterm $gate_pins {
  set box [[$iterm getInst] getBBox]
  set gate_x [expr {$gate_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $gate_pins]}]
  set gate_y [expr {max($gate_y, [$box yMax])}]
}
set mux_box [$mux getBBox]

# Build the trunk
# The trunk is SLVT from the pin to the gate outputs, since at SS the LVT trunk took about 220 ps against 160. A buffer right behind the mux drives the wire north to a larger one at the cluster, which drives every gate and the always-on branch.
$mux swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
set trunk_root [split_net $root_net [net_loads $root_net] BUFx12f_ASAP7_75t_SL clock_trunk_root [$mux_box xMax] [$mux_box yMin]]
set trunk_net [[$trunk_root findITerm Y] getNet]
set trunk_cluster [split_net $trunk_net [net_loads $trunk_net] BUFx16f_ASAP7_75t_SL clock_trunk_cluster $gate_x [expr {$gate_y + 540}]]
set cluster_net [[$trunk_cluster findITerm Y] getNet]
foreach iterm $gate_pins {
  [$iterm getInst] swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
}

# Match the always-on branch to the gates
# One small buffer stands in for the gate's clock-to-output delay, so the always-on branch ends level with the gate outputs.
set always_on_first [split_net $cluster_net $always_on_pins BUFx2_ASAP7_75t_SL clock_always_on_0 [expr {$gate_x + 4000}] [expr {$gate_y + 540}]]
set always_on_net [[$always_on_first findITerm Y] getNet]

# Drive each leaf from beside its gate
# Each gate drives only its leaf driver a few microns away, so every gate output sees the same load, and delay pads later go between the two where their delay is predictable.
set gate_nets [list $always_on_net]
foreach iterm $gate_pins {
  lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
}
set leaf_nets {}
set leaf_index 0
foreach net $gate_nets {
  set box [[[net_driver $net] getInst] getBBox]
  set driver [split_net $net [net_loads $net] BUFx12f_ASAP7_75t_SL clock_leaf_driver_[incr leaf_index] [$box xMax] [$box yMin]]
  lappend leaf_nets [[$driver findITerm Y] getNet]
}
set dsp_leaf_nets $leaf_nets
set pclk_net [[[$block findInst u_clock_mux_pclk/u_mux] findITerm Y] getNet]
set pclk_root [split_net $pclk_net [net_loads $pclk_net] BUFx4_ASAP7_75t_L clock_pclk_root \
  [[[$block findInst u_clock_mux_pclk/u_mux] getBBox] xMax] [[[$block findInst u_clock_mux_pclk/u_mux] getBBox] yMin]]
lappend leaf_nets [[$pclk_root findITerm Y] getNet]

# Take the SRAM clocks off the leaves
# The tree builder would put the macros on a tree of their own, clocked well before the flops, so each macro clock joins its lane's register tree after it is built.
set sram_leaf {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend sram_leaf $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# Find the port registers
# The port budgets count from the mean clock arrival of the registers on port paths (clk_dsp registers that capture from an input or launch to an output), so those registers get leaf segments of their own below and are balanced to the insertion target on purpose, not left to the nearest cluster.
# Names are compared without the escapes that the timer and the database put before some brackets.
proc port_registers {} {
  set names {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    if {[$path_end is_check] && [$path_end check_role] eq "setup" && $clock ne "NULL" && [get_name $clock] eq "clk_dsp"} {
      dict set names [string map {\\ ""} [get_full_name [get_cells -of_objects [$path_end pin]]]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    if {![$path_end is_output_delay] || $clock eq "NULL" || [get_name $clock] ne "clk_dsp"} {
      continue
    }
    foreach pin [lreverse [[$path_end path] pins]] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_register_clock]} {
        dict set names [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
        break
      }
    }
  }
  return $names
}
set port_register_names [port_registers]
puts "[dict size $port_register_names] clk_dsp port registers"

# Cut sinks into runs along the longer side of their box
# Returns the sinks in count groups of equal size, ordered along x or y, whichever the sinks spread further in.
proc sink_box {iterms} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $x0 $y0 $x1 $y1]
}
proc cut_runs {iterms count} {
  lassign [sink_box $iterms] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm}]
  set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 $keyed]] {lindex $entry 2}]
  set runs {}
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    if {$last >= $first} {
      lappend runs [lrange $sorted $first $last]
    }
  }
  return $runs
}

# Give the port registers runs of their own
# Port budgets count from the mean clock arrival of the port registers, so in a leaf that holds some, they are taken off the leaf net in runs of at most 40 registers and about 50 um, each with its own driver and tree, and the rest of the leaf gets one driver and tree of its own beside them. The runs are balanced to their leaf below.
set segment_length [expr {50 * $dbu}]
set segment_port_size 40
set tree_nets {}
set port_runs {}
set segment_count 0
set branch_count 0
foreach net $leaf_nets {
  set ports {}
  set others {}
  foreach iterm [net_loads $net] {
    if {[dict exists $port_register_names [string map {\\ ""} [[$iterm getInst] getName]]]} {
      lappend ports $iterm
    } else {
      lappend others $iterm
    }
  }
  if {![llength $ports]} {
    lappend tree_nets $net
    continue
  }
  lassign [sink_box $ports] x0 y0 x1 y1
  set long [expr {max($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(int(ceil([llength $ports] / double($segment_port_size))), int(ceil(double($long) / $segment_length)))}]
  set runs [cut_runs $ports $count]
  if {[llength $others]} {
    lappend runs $others
  }
  set leaf_port_runs {}
  foreach run $runs {
    set x 0.0
    set y 0.0
    foreach iterm $run {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + double($ix) / [llength $run]}]
      set y [expr {$y + double($iy) / [llength $run]}]
    }
    set driver [split_net $net $run BUFx12f_ASAP7_75t_SL clock_segment_[incr segment_count] $x $y]
    lappend tree_nets [[$driver findITerm Y] getNet]
    if {$run ne $others} {
      lappend port_runs $driver
      lappend leaf_port_runs [$driver findITerm A]
    }
  }

  # Feed the port runs through a branch buffer of their own
  # The ADC port registers sit at the west edge, 100 um from the gates, and with their run drivers on the leaf net the leaf driver drove that wire too, at 125 ps of slew, which made the rest of the window leaf 50 ps later at placement.
  if {[llength $others]} {
    set box [[[net_driver $net] getInst] getBBox]
    split_net $net $leaf_port_runs BUFx12f_ASAP7_75t_SL clock_port_branch_[incr branch_count] [$box xMax] [$box yMin]
  }
  puts [format "leaf %s: %d port registers in %d runs, %d other sinks" [$net getName] [llength $ports] $count [llength $others]]
}

# Legalize the trunk
detailed_placement
foreach inst [list $trunk_root $trunk_cluster $always_on_first $pclk_root] {
  $inst setPlacementStatus FIRM
}
foreach port {clk_dsp pclk scan_clk} {
  [$block findInst clock_port_buffer_$port] setPlacementStatus FIRM
}

# Build a tree under each leaf net
# Clusters of 20 sinks within 35 um keep the leaf slew under the 60 ps clock-pin limit: clusters of 30 over 50 um reached 65 ps at TT with flops alone.
# The clusters are driven by BUFx6f rather than the builder's own pick of BUFx8, and no dummy loads are added, since the pads balance the leaves afterwards. This took 14% from the tree's power at placement parasitics and left the worst leaf slew at 54.5 ps at SS.
set leaf_names [lmap net $tree_nets {$net getName}]
puts "tree nets: [llength $leaf_names], of [llength $leaf_nets] leaves"
set leaf_drivers {}
foreach net $tree_nets {
  set inst [[net_driver $net] getInst]
  lappend leaf_drivers $inst [$inst getLocation]
}
clock_tree_synthesis -clk_nets [join $leaf_names " "] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_SL \
  -dont_use_dummy_load \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 35 \
  -repair_clock_nets

# Put each leaf driver back beside its gate, and each segment driver at its run's centre
# The tree builder moves the driver of each listed net to the net's new root buffer, which left the gate's last small pad driving up to 95 um of wire at 67 ps of slew. Back at the gate, the large leaf driver drives that wire.
foreach {inst location} $leaf_drivers {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach {inst location} $leaf_drivers {
  $inst setPlacementStatus FIRM
}

# Walk a clock tree to its sink pins
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set sram_buffer_count 0
# Hang each SRAM clock on the nearest register leaf of its lane
# The leaf buffer nearest the macro's clock pin drives the lane's own flops, so the macro clock arrives with them.
foreach {sram lane_net} $sram_leaf {
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance 1e12
  set nets [list $lane_net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      set drives_flop 0
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          set drives_flop 1
        }
      }
      set driver [net_driver $current]
      if {$drives_flop && $driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $current
        }
      }
    }
    set nets $next
  }
  if {$best eq ""} {
    set best $lane_net
  }
  # The macro's clock pin loads 25 fF, as much as a whole cluster of flops, so it gets a buffer of its own beside the leaf buffer that it matches, fed from the same net.
  set leaf_buffer [[net_driver $best] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set sram_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_sram_[incr ::sram_buffer_count]]
  set sram_net [odb::dbNet_create $block "[$sram_buffer getName]_out"]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect $parent_net
  [$sram_buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  set macro_box [$sram getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {max([$core xMin], [$macro_box xMin] - 3 * $dbu)}]
  } else {
    set buffer_x [expr {min([$core xMax] - 3 * $dbu, [$macro_box xMax] + $dbu)}]
  }
  $sram_buffer setLocation $buffer_x $pin_y
  $sram_buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked by %s beside %s at %.1f um" [$sram getName] [$sram_buffer getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Size the tree's buffers for slew
# The clock-pin slew limit is 60 ps at TT, and the tree is built to meet it at SS. Any buffer of the tree whose loads see more than 50 ps at SS on placement parasitics goes up one size; the pads later restore each leaf's mean arrival.
set ::clock_tree_built 1
read_flow_constraints
set size_steps {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set resized 0
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(clkbuf_|clock_leaf_driver_|clock_port_branch_|clock_segment_|clock_sram_)} [$inst getName]]} {
      continue
    }
    set slew 0.0
    foreach iterm [net_loads $net] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set value [get_property $pin slew_max]
      if {$value ne ""} {
        set slew [expr {max($slew, $value)}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    set step [lsearch -exact $size_steps [[$inst getMaster] getName]]
    if {$slew > 50.0 && $step >= 0 && $step < [llength $size_steps] - 1} {
      $inst swapMaster [$db findMaster [lindex $size_steps [expr {$step + 1}]]]
      incr resized
    }
  }
  puts [format "slew sizing round %d: worst clock load slew %.1f ps at SS, %d buffers up one size" $round $worst $resized]
  if {$resized == 0} {
    break
  }
}
detailed_placement

# Measure the mean clk_dsp arrival of each leaf
# Case analysis keeps scan_clk out of the arrivals while the leaves are compared.
set ::clock_tree_built 1
read_flow_constraints
set_case_analysis 0 [get_ports scan_mode]
proc leaf_arrivals {leaf_nets} {
  estimate_parasitics -placement
  set result {}
  foreach net $leaf_nets {
    set sum 0.0
    set count 0
    foreach iterm [tree_sinks $net] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e6} {
        continue
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    lappend result [$net getName] [expr {$count ? $sum / $count : 0.0}] $count
  }
  return $result
}

# Balance the clusters of each leaf
# The tree builder balances each leaf tree only coarsely: in the first full pass of leeboard_tr6 the window Q region, 200 um long and 25 um across, spread from 266.3 to 307.5 ps at SS (41.1 ps against the 35 ps share within a leaf), the always-on region 39.6 ps, and its upper levels drove clusters up to 100 um away. Each cluster buffer that ends more than 20 ps before its leaf's latest cluster gets pads between its parent net and its input, beside it, aimed at 12 ps before the latest cluster, and each port run more than 4 ps before the middle of that window is aimed at the middle: one pad first, to measure that cluster's own stage delay, then as many as its lead calls for, and last the first pad's size is trimmed to land nearest the aim. The leaves are then padded to one target as before, which takes their clusters and port runs with them.
proc add_unit_pads {driver count} {
  set box [$driver getBBox]
  for {set stage 0} {$stage < $count} {incr stage} {
    set input [$driver findITerm A]
    split_net [$input getNet] [list $input] BUFx4_ASAP7_75t_SL "clock_pad_[incr ::pad_count]" [$box xMin] [$box yMin]
  }
}
proc first_unit_pad {driver} {
  set pad [[net_driver [[$driver findITerm A] getNet]] getInst]
  return [expr {[string match clock_pad_* [$pad getName]] ? $pad : ""}]
}

# Find the balancing units of a leaf
# A unit is a port run's driver, or a buffer that drives sinks. SRAM buffers are sized on their own below.
proc leaf_units {net port_runs} {
  set units {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [net_loads $current] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [string match clock_sram_* [$inst getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        if {$inst in $port_runs} {
          lappend units $inst port
          continue
        }
        set drives_sink 0
        foreach load [net_loads $out] {
          if {![regexp {^(BUF|INV|CKINV|HB)} [[[$load getInst] getMaster] getName]]} {
            set drives_sink 1
          }
        }
        if {$drives_sink} {
          lappend units $inst cluster
        } else {
          lappend next $out
        }
      }
    }
    set nets $next
  }
  return $units
}

set pad_count 0
set cluster_window 20.0
set cluster_aim 12.0
set unit_drivers {}
set unit_nets {}
set unit_leaf {}
set unit_kind {}
foreach net $dsp_leaf_nets {
  foreach {inst kind} [leaf_units $net $port_runs] {
    lappend unit_drivers $inst
    lappend unit_nets [[$inst findITerm Y] getNet]
    lappend unit_leaf [$net getName]
    lappend unit_kind $kind
  }
}
puts "[llength $unit_drivers] balancing units in [llength $dsp_leaf_nets] leaves"
# Feed late clusters from one level up
# A cluster that ends more than 12 ps after its leaf's median cluster would set the aim for the whole leaf. Its buffer is fed from the net above its parent instead, which takes it one buffer stage earlier, and it keeps that feed only where it lands nearer the median.
foreach {name mean count} [leaf_arrivals $unit_nets] leaf $unit_leaf kind $unit_kind {
  if {$kind eq "cluster"} {
    lappend leaf_cluster_means($leaf) $mean
  }
  set first_mean($name) $mean
}
set refed {}
foreach driver $unit_drivers net $unit_nets leaf $unit_leaf kind $unit_kind {
  if {$kind ne "cluster"} {
    continue
  }
  set sorted [lsort -real $leaf_cluster_means($leaf)]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set leaf_median($leaf) $median
  set parent [[$driver findITerm A] getNet]
  set parent_driver [[net_driver $parent] getInst]
  if {$first_mean([$net getName]) > $median + 12.0 && [string match clkbuf_* [$parent_driver getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect [[$parent_driver findITerm A] getNet]
    lappend refed $driver $net $parent $leaf
  }
}
if {[llength $refed]} {
  detailed_placement
  set refed_nets {}
  foreach {driver net parent leaf} $refed {
    lappend refed_nets $net
  }
  foreach {name mean count} [leaf_arrivals $refed_nets] {driver net parent leaf} $refed {
    set median $leaf_median($leaf)
    if {abs($mean - $median) < abs($first_mean($name) - $median)} {
      puts [format "  %-36s fed from one level up, %6.1f ps to %6.1f ps, leaf median %6.1f ps" [$driver getName] $first_mean($name) $mean $median]
    } else {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $parent
    }
  }
  detailed_placement
}

# A leaf of port runs alone (the output leaf) aims them all at its latest run.
foreach {name mean count} [leaf_arrivals $unit_nets] leaf $unit_leaf kind $unit_kind {
  set unit_mean($name) $mean
  if {![info exists leaf_latest($kind,$leaf)] || $mean > $leaf_latest($kind,$leaf)} {
    set leaf_latest($kind,$leaf) $mean
  }
}
set padded {}
set padded_drivers {}
foreach driver $unit_drivers net $unit_nets leaf $unit_leaf kind $unit_kind {
  set name [$net getName]
  if {[info exists leaf_latest(cluster,$leaf)]} {
    set latest $leaf_latest(cluster,$leaf)
    set unit_aim($name) [expr {$latest - ($kind eq "port" ? $cluster_window / 2 : $cluster_aim)}]
  } else {
    set latest $leaf_latest(port,$leaf)
    set unit_aim($name) $latest
  }
  set limit [expr {$kind eq "port" ? $unit_aim($name) - 4.0 : $latest - $cluster_window}]
  if {$unit_mean($name) < $limit} {
    add_unit_pads $driver 1
    lappend padded $net
    lappend padded_drivers $driver
  }
}
puts "[llength $padded] units padded"
detailed_placement
if {[llength $padded]} {
  foreach {name mean count} [leaf_arrivals $padded] driver $padded_drivers {
    set stage [expr {max(5.0, $mean - $unit_mean($name))}]
    set count [expr {max(1, round(($unit_aim($name) - $unit_mean($name)) / $stage))}]
    add_unit_pads $driver [expr {$count - 1}]
  }
  detailed_placement
  set trim_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
  foreach size $trim_sizes {
    foreach driver $padded_drivers {
      [first_unit_pad $driver] swapMaster [$db findMaster $size]
    }
    foreach {name mean count} [leaf_arrivals $padded] {
      set unit_trial($name,$size) $mean
    }
  }
  foreach driver $padded_drivers net $padded {
    set name [$net getName]
    set best_size ""
    set best_off 1e9
    foreach size $trim_sizes {
      set off [expr {$unit_trial($name,$size) - $unit_aim($name)}]
      if {abs($off) < abs($best_off)} {
        set best_off $off
        set best_size $size
      }
    }
    [first_unit_pad $driver] swapMaster [$db findMaster $best_size]
    puts [format "  %-36s from %6.1f ps to %6.1f ps, aim %6.1f ps" [$driver getName] $unit_mean($name) $unit_trial($name,$best_size) $unit_aim($name)]
  }
  detailed_placement
}

# Size each SRAM's clock buffer to its lane
# The SRAM buffer copies the leaf buffer beside it, but the macro's clock pin loads 25 fF, so in the first full pass the macros were clocked 14 to 24 ps after their lanes' flops, which took lane 1's region to 31.6 ps of skew, and the largest size still left them about 10 ps late. Each SRAM buffer tries four sizes and keeps the one that lands nearest the mean of its lane's flops without running more than 3 ps ahead of it, since the SRAM lead is held to 5 ps. Fed from one level higher, the SRAMs balanced on the late arrival alone read 13 to 16 ps ahead of their lanes on the mid-point arrival that the clock report judges, so that feed is not used. This comes before the leaves are padded, since moving an SRAM buffer changes the load on its lane's tree.
estimate_parasitics -placement
foreach net $gate_nets {
  set sum 0.0
  set count 0
  set lane_srams {}
  foreach iterm [tree_sinks $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend lane_srams [[$iterm getInst] getName]
      continue
    }
    set arrival [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  foreach sram $lane_srams {
    set sram_lane_mean($sram) [expr {$count ? $sum / $count : 0.0}]
  }
}
set sram_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_sram_* [$inst getName]]} {
    lappend sram_buffers $inst
    set sram_target([$inst getName]) $sram_lane_mean([[[lindex [net_loads [[$inst findITerm Y] getNet]] 0] getInst] getName])
  }
}
foreach size $sram_sizes {
  foreach inst $sram_buffers {
    $inst swapMaster [$db findMaster $size]
  }
  estimate_parasitics -placement
  foreach inst $sram_buffers {
    set sram_pin ""
    foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
      set sram_pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set sram_trial([$inst getName],$size) [get_property $sram_pin arrival_max_rise]
  }
}
foreach inst $sram_buffers {
  set name [$inst getName]
  set best_size [lindex $sram_sizes 0]
  set best_off [expr {$sram_trial($name,$best_size) - $sram_target($name)}]
  foreach size $sram_sizes {
    set off [expr {$sram_trial($name,$size) - $sram_target($name)}]
    if {$off >= -3.0 && ($best_off < -3.0 || abs($off) < abs($best_off))} {
      set best_off $off
      set best_size $size
    }
  }
  $inst swapMaster [$db findMaster $best_size]
  puts [format "  %-20s %s, off its lane by %5.1f ps" $name $best_size $best_off]
}
detailed_placement

# Pad the early leaves to one insertion target
# Each leaf tree is built alone, so a leaf that arrives early gets delay buffers between its gate and its leaf driver. The target is one pad stage after the latest leaf's mean arrival, so that every gate drives a pad and sees the same load. Later rounds correct each leaf by the stage delay measured on the padded leaves.
proc add_pads {net count} {
  set box [[[net_driver $net] getInst] getBBox]
  for {set stage 0} {$stage < $count} {incr stage} {
    split_net $net [net_loads $net] BUFx4_ASAP7_75t_SL "clock_pad_[incr ::pad_count]" [$box xMax] [$box yMin]
  }
}
set arrivals [leaf_arrivals $gate_nets]
set target 0.0
foreach {name mean count} $arrivals {
  set target [expr {max($target, $mean)}]
}
set guess 16.0
set target [expr {$target + $guess}]
puts [format "insertion target %.1f ps" $target]
foreach net $gate_nets {name mean count} $arrivals {
  set stages($name) [expr {max(1, round(($target - $mean) / $guess))}]
  set start($name) $mean
  puts [format "  %-32s %4d sinks  mean %6.1f ps  %d pads" $name $count $mean $stages($name)]
  add_pads $net $stages($name)
}
detailed_placement

# Correct each leaf in rounds
# The first pad also unloads the gate, so a leaf's change is not a whole number of stages; a few rounds of measure and correct settle every leaf within a quarter of a stage.
set arrivals [leaf_arrivals $gate_nets]
set measured {}
foreach {name mean count} $arrivals {
  if {$stages($name) > 1} {
    lappend measured [expr {($mean - $start($name)) / $stages($name)}]
  }
}
set stage_delay [expr {[llength $measured] ? max(8.0, [tcl::mathop::+ {*}$measured] / [llength $measured]) : $guess}]
puts [format "measured pad stage %.1f ps" $stage_delay]
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach net $gate_nets {name mean count} $arrivals {
    set off [expr {$mean - $target}]
    set change [expr {abs($off) <= $stage_delay / 2 ? 0 : -round($off / $stage_delay)}]
    puts [format "  round %d %-32s mean %6.1f ps  off target by %5.1f ps  change %d" $round $name $mean $off $change]
    if {$change > 0} {
      add_pads $net $change
      incr changed
    }
    for {set stage 0} {$stage > $change} {incr stage -1} {
      set pad [[lindex [net_loads $net] 0] getInst]
      if {![string match clock_pad_* [$pad getName]]} {
        break
      }
      set pad_out [[$pad findITerm Y] getNet]
      foreach iterm [net_loads $pad_out] {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_out
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  set arrivals [leaf_arrivals $gate_nets]
}
# Trim each padded leaf by the size of its first pad
# One stage is still coarse, so every padded leaf tries each pad size at its gate and keeps the one that lands nearest the target.
set trim_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set trim_pads {}
foreach net $gate_nets {
  set first [[lindex [net_loads $net] 0] getInst]
  lappend trim_pads [expr {[string match clock_pad_* [$first getName]] ? $first : ""}]
}
foreach size $trim_sizes {
  foreach pad $trim_pads {
    if {$pad ne ""} {
      $pad swapMaster [$db findMaster $size]
    }
  }
  set trial($size) [leaf_arrivals $gate_nets]
}
foreach pad $trim_pads {name mean count} $trial([lindex $trim_sizes 0]) {
  if {$pad eq ""} {
    continue
  }
  set best_size ""
  set best_off 1e9
  foreach size $trim_sizes {
    set off [expr {[lindex $trial($size) [expr {[lsearch -exact $trial($size) $name] + 1}]] - $target}]
    if {abs($off) < abs($best_off)} {
      set best_off $off
      set best_size $size
    }
  }
  $pad swapMaster [$db findMaster $best_size]
  puts [format "  %-32s first pad %s, off target by %5.1f ps" $name $best_size $best_off]
}
detailed_placement
set arrivals [leaf_arrivals $gate_nets]
foreach {name mean count} $arrivals {
  puts [format "  %-32s final mean %6.1f ps  off target by %5.1f ps" $name $mean [expr {$mean - $target}]]
}

# Pad the pclk tree to the clk_dsp target
# In scan capture both trees run on scan_clk, and the short pclk tree clocked the request bus 127 ps before the clk_dsp registers that read it at FF, so hold repair put its delay on the request bus, where the pclk to clk_dsp bound runs too (the first ECO round of the first full pass lost 54 ps of setup there). With the pclk tree padded to the same insertion, those paths need no such delay. pclk runs at 100 MHz and its port budgets count from its registers' mean arrival, so the longer tree costs no setup.
set pclk_root_net [[$pclk_root findITerm Y] getNet]
set pclk_mean [lindex [leaf_arrivals [list $pclk_root_net]] 1]
set pclk_stages [expr {max(0, round(($target - $pclk_mean) / $stage_delay))}]
add_pads $pclk_net $pclk_stages
detailed_placement
set pclk_after [lindex [leaf_arrivals [list $pclk_root_net]] 1]
if {$pclk_stages > 0} {
  set pclk_stage [expr {max(5.0, ($pclk_after - $pclk_mean) / $pclk_stages)}]
  set pclk_change [expr {round(($target - $pclk_after) / $pclk_stage)}]
  if {$pclk_change > 0} {
    add_pads $pclk_net $pclk_change
    detailed_placement
  }
  for {set stage 0} {$stage > $pclk_change} {incr stage -1} {
    set pad [[lindex [net_loads $pclk_net] 0] getInst]
    if {![string match clock_pad_* [$pad getName]]} {
      break
    }
    set pad_out [[$pad findITerm Y] getNet]
    foreach iterm [net_loads $pad_out] {
      $iterm disconnect
      $iterm connect $pclk_net
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_out
  }
  detailed_placement
}
puts [format "pclk tree mean %.1f ps before its pads, %.1f ps after, target %.1f ps" $pclk_mean [lindex [leaf_arrivals [list $pclk_root_net]] 1] $target]

unset_case_analysis [get_ports scan_mode]
write_db $build_dir/6_1_tree.odb

# Repair timing on the built tree
# The constraints are read again with the tree in place, so that port budgets count from the propagated clock arrivals.
read_flow_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_last_gasp

# Give the data inputs 20 ps more hold margin than the rest
# Their hold delay then goes in here, at the port registers, where it is small and placed. In release 1.1 the route took the margin away and the timing ECO put a 160 ps buffer on the partner_in_error[9] wire, which left the input 24.1 ps of setup slack. The constraints are read again afterwards.
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -min -20 [get_ports {adc_data_i[*] adc_data_q[*] partner_in_error[*] partner_in_valid sched_sleep_req sched_wake_req}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -min -20 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
repair_timing -hold -hold_margin 8
read_flow_constraints
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_messages [utl::teeStringEnd]
if {[regexp {ERROR|violat} $placement_messages]} {
  utl::error FLW 160 "detailed placement after the tree left illegal cells"
}
global_connect
check_supply_pins

write_db $build_dir/6_cts.odb

# Report timing at both corners
estimate_parasitics -placement
report_setup $build_dir/reports/cts_paths.rpt
puts "hold WNS [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/cts_hold_paths.rpt
check_constraints
