# clk_dsp tree report

set script_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $script_dir]
set corner $::env(CORNER)
set database $::env(REPORT_DB)
set report_file $::env(REPORT_FILE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {$corner ni {SS FF}} {
  utl::error CHK 20 "CORNER must be SS or FF, not '$corner'"
}
if {![file exists $database]} {
  utl::error CHK 21 "missing database $database"
}
puts "clock report on $database at $corner"

# Clock targets in ps and percent
array set limit {
  insertion 350
  skew 80
  trunk 160
  gate_matching 25
  region_skew 35
  sram_lead 5
  leaf_means 25
  port_registers 15
  gated_share 80
  clock_layers 0
}

# Tighten limits from CLOCK_LIMITS
# A run may only tighten a target, so that a report with a loosened limit cannot pass. The report prints the limit it judged against.
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  set overrides $::env(CLOCK_LIMITS)
  if {[catch {dict size $overrides}]} {
    utl::error CHK 36 "CLOCK_LIMITS must be pairs of a target and a limit, not '$overrides'"
  }
  dict for {label value} $overrides {
    if {![info exists limit($label)] || ![string is double -strict $value]} {
      utl::error CHK 36 "CLOCK_LIMITS names no known target with a number in '$label $value'"
    }
    set tighter [expr {$label eq "gated_share" ? $value >= $limit($label) : $value <= $limit($label)}]
    if {!$tighter} {
      utl::error CHK 36 "CLOCK_LIMITS may only tighten $label, whose limit is $limit($label)"
    }
    puts "limit of $label tightened from $limit($label) to $value by CLOCK_LIMITS"
    set limit($label) $value
  }
}

# Name the commit and the database
# The digest ties the report to one build of the database, since the path alone is reused by every run.
set commit [exec git -C $project_root rev-parse --short HEAD]
set tree_state clean
if {[exec git -C $project_root status --porcelain --untracked-files=no] ne ""} {
  set tree_state "uncommitted changes"
}
set digest [string range [lindex [exec sha256sum $database] 0] 0 15]
set tool "OpenROAD [ord::openroad_version]"

# Read the libraries of the corner
# The macro has one typical view, which both corners read.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/$file
  }
}
read_liberty $platform_dir/lib/NLDM/$::env(MACRO).lib
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_cells [$master getName]
    }
  }
}

# Classify a library cell once
proc cell_kind {cell} {
  global cell_kinds
  set name [get_name $cell]
  if {[info exists cell_kinds($name)]} {
    return $cell_kinds($name)
  }
  set kind logic
  if {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port is_clock]} {
        set kind clocked
      }
    }
  }
  set cell_kinds($name) $kind
  return $kind
}

# Trace the clk_dsp network
# Each queue entry is a net with the driver pins above it and the gate that it hangs under.
puts "tracing the clk_dsp network"
set sinks {}
set gates {}
set tree_buffers 0
set visited {}
set port_net [[$block findBTerm clk_dsp] getNet]
set queue [list [list [get_nets [$port_net getName]] {} always-on]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net drivers region
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set cell [get_lib_cells -of_objects $inst]
    set port [$pin liberty_port]
    if {$cell eq "" || $port eq "NULL"} {
      utl::error CHK 22 "clk_dsp reaches $inst_name, which has no timing view"
    }
    set kind [cell_kind $cell]
    if {[get_property $port is_register_clock]} {
      set type [expr {[get_name $cell] in $macro_cells ? "sram" : "flop"}]
      lappend sinks [list $pin $inst_name $type $region $drivers]
      continue
    }
    if {$kind eq "clocked" && ![get_property $port is_clock]} {
      utl::error CHK 23 "clk_dsp reaches the data pin [get_full_name $pin]"
    }
    if {$inst_name in $visited} {
      continue
    }
    lappend visited $inst_name
    set below $region
    if {$kind eq "clocked"} {
      if {![string match *u_gate_* $inst_name]} {
        utl::error CHK 24 "clock gate $inst_name is not one of the regional gates"
      }
      set below [regsub {/[^/]+$} $inst_name ""]
    } elseif {$kind in {buffer inverter}} {
      incr tree_buffers
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net in {"" NULL}} {
        continue
      }
      if {$kind eq "clocked"} {
        lappend gates [list $below $pin $output $drivers]
      }
      lappend queue [list $output_net [concat $drivers [list $output]] $below]
    }
  }
}
set flops [llength [lsearch -all -index 2 $sinks flop]]
set srams [llength [lsearch -all -index 2 $sinks sram]]
puts "clk_dsp reaches $flops flops, $srams SRAMs and [llength $gates] regional gates through $tree_buffers buffers"
if {[llength $gates] == 0 || $flops == 0} {
  utl::error CHK 25 "clk_dsp reaches no regional gate or no flop"
}

# Stop on a database without a tree
# Before the tree is built the gates and flops hang straight off the clock mux, and the clocks would stay ideal.
if {$tree_buffers == 0} {
  utl::error CHK 26 "no built clock tree in $database: clk_dsp passes no buffer, so its clocks are ideal"
}

# Find out whether the database is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Collect the clock nets
# Every net from the clk_dsp, pclk and scan_clk ports down to the register clock pins counts: the port nets, and the nets behind the input buffers, the scan clock muxes, the tree buffers and the regional gates. A data pin of a clocked cell ends the trace.
puts "tracing the clock nets of clk_dsp, pclk and scan_clk"
set clock_ports {clk_dsp pclk scan_clk}
set clock_nets [dict create]
set queue {}
foreach port_name $clock_ports {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error CHK 38 "no net on the clock port $port_name"
  }
  lappend queue [get_nets [[$bterm getNet] getName]]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set db_net [sta::sta_to_db_net $net]
  if {[dict exists $clock_nets [$db_net getName]]} {
    continue
  }
  dict set clock_nets [$db_net getName] $db_net
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set port [$pin liberty_port]
    if {$port eq "NULL" || [get_property $port is_register_clock]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[cell_kind [get_lib_cells -of_objects $inst]] eq "clocked" && ![get_property $port is_clock]} {
      continue
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ni {"" NULL}} {
        lappend queue $output_net
      }
    }
  }
}

# Measure the clock wire on each layer
# Clock nets are routed on M4 to M7. The standard cell pins are on M1, so the router must climb through M2 and M3 beside each of them: a shape below M4 that lies within one global-route cell of a pin of its own net is pin access, as the global router, routing a net on M4 to M7, puts its guides below M4 only in the cells of its pins. Any other wire, via or patch below M4 fails. Wire above M7 is left to the sign-off check of the top layer.
# The wires are read before the extraction, which splits their shapes differently.
set routing_layers {}
set low_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
    if {[$layer getRoutingLevel] < 4} {
      lappend low_layers [$layer getName]
    }
    set layer_length([$layer getName]) 0
    set access_length([$layer getName]) 0
    set off_length([$layer getName]) 0
    set off_count([$layer getName]) 0
  }
}
set off_shapes 0
set unrouted 0
set off_nets [dict create]
set reach 0
if {$routed} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    utl::error CHK 39 "no global-route cell grid in $database to size the pin access by"
  }
  set reach [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
}
puts "measuring the wires of [dict size $clock_nets] clock nets"
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      if {$routed} {
        puts "clock net without wire: $name"
      }
    }
    continue
  }
  set windows {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set length 0
      # Take a via by its lower layer, so that one from M3 up to M4 counts below M4
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        # Take a segment's length from its box, which holds the width once across and half of it at each end
        set length [expr {abs([$shape getDX] - [$shape getDY])}]
        set layer [[$shape getTechLayer] getName]
        incr layer_length($layer) $length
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
      if {$inside} {
        incr access_length($layer) $length
      } else {
        incr off_length($layer) $length
        incr off_count($layer)
        dict incr off_nets $name $length
        if {$length == 0} {
          incr off_shapes
        }
      }
    }
  }
}
foreach {name length} [lrange [lsort -integer -decreasing -stride 2 -index 1 $off_nets] 0 39] {
  puts "below M4 away from pins: [format %.3f [expr {$length / double($dbu)}]] um of $name"
}

# Annotate parasitics
source $platform_dir/setRC.tcl
if {$routed} {
  puts "extracting parasitics from the routing"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_channel [file tempfile spef_file clock_report.spef]
  close $spef_channel
  try {
    write_spef $spef_file
    read_spef $spef_file
  } finally {
    file delete $spef_file
  }
  set parasitics "extracted from the routing"
} else {
  puts "estimating parasitics from the placement"
  set parasitics "estimated from the placement"
  # Estimate clock wires on one layer, as the tree stage does, when CLOCK_WIRE_LAYER names it
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set parasitics "estimated from the placement, clock wires on $::env(CLOCK_WIRE_LAYER)"
  }
  estimate_parasitics -placement
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $project_root/constraints/leeboard_tr_func.sdc
if {![get_property [get_clocks clk_dsp] is_propagated]} {
  utl::error CHK 27 "clk_dsp is still an ideal clock after the constraints"
}

# Check the trace against the timer
# A flop or SRAM that the timer clocks from clk_dsp but the trace missed would drop out of every figure below.
set traced_pins {}
foreach sink $sinks {
  dict set traced_pins [get_full_name [lindex $sink 0]] 1
}
set timer_pins [all_registers -clock clk_dsp -edge_triggered -clock_pins]
set missed 0
foreach pin $timer_pins {
  if {![dict exists $traced_pins [get_full_name $pin]]} {
    if {$missed < 10} {
      puts "not traced: [get_full_name $pin]"
    }
    incr missed
  }
}
if {$missed || [llength $timer_pins] != [llength $sinks]} {
  utl::error CHK 34 "the timer clocks [llength $timer_pins] registers from clk_dsp and the trace found [llength $sinks], $missed of them missing"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$srams != $macro_count} {
  utl::error CHK 35 "the block holds $macro_count macros and clk_dsp reaches $srams of them"
}
puts "the trace agrees with the timer: $flops flops and $srams SRAMs"

# Take the arrival midway between early and late
# The derates spread the early and late arrivals by 5% either way, and the midpoint is the one that sign-off's mean arrival uses.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    utl::error CHK 28 "no clk_dsp arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# Summarize a list of times
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean [expr {$high - $low}]]
}

# Print and keep the report lines
set lines {}
set failures 0
proc emit {line} {
  global lines
  lappend lines $line
  puts $line
}

# Record a figure against its limit
# A figure with faults beside it fails whatever its value.
proc judge {label value relation unit detail {faults 0}} {
  global failures limit
  if {$relation eq "<="} {
    set ok [expr {$value <= $limit($label) && $faults == 0}]
  } else {
    set ok [expr {$value >= $limit($label) && $faults == 0}]
  }
  if {!$ok} {
    incr failures
  }
  emit [format "%-4s  %-16s %7.1f %-2s  %s %3g %-2s  %s" [expr {$ok ? "PASS" : "FAIL"}] $label $value $unit $relation $limit($label) $unit $detail]
}

emit "clk_dsp clock tree, func mode"
emit "database    $database"
emit "digest      sha256 $digest"
emit "commit      $commit, $tree_state"
emit "tool        $tool"
emit "corner      $corner"
emit "parasitics  $parasitics"
emit "arrivals    rising edge in ps, midway between the early and late arrival"
emit ""

# Measure the gate outputs
set port_arrival [arrival [sta::find_pin clk_dsp]]
set gate_times {}
set trunk_times {}
emit [format "%-28s %-36s %10s %9s %6s" gate output arrival_ps trunk_ps status]
foreach gate [lsort -dictionary -index 0 $gates] {
  lassign $gate region clock_pin output drivers
  set time [arrival $output]
  set trunk [expr {$time - $port_arrival}]
  lappend gate_times $time
  lappend trunk_times $trunk
  emit [format "%-28s %-36s %10.1f %9.1f %6s" $region [get_full_name $output] $time $trunk [expr {$trunk <= $limit(trunk) ? "pass" : "FAIL"}]]
}

# Find the end of the always-on branch
# The clock tree stage names the buffers that match this branch to the gates' delay clock_always_on_N, and the deepest of them on the path to the ungated sinks ends the branch.
set always_on_pattern clock_always_on_*
set always_on_sinks [lsearch -all -inline -index 3 $sinks always-on]
if {![llength $always_on_sinks]} {
  utl::error CHK 29 "clk_dsp reaches no flop outside the regional gates"
}
set branch_end ""
foreach driver [lindex $always_on_sinks 0 4] {
  if {[string match $always_on_pattern [get_full_name [get_cells -of_objects $driver]]]} {
    set branch_end $driver
  }
}
if {$branch_end eq ""} {
  utl::error CHK 30 "no $always_on_pattern buffer on the always-on branch"
}
set bypass 0
foreach sink $always_on_sinks {
  if {$branch_end ni [lindex $sink 4]} {
    incr bypass
  }
}
set time [arrival $branch_end]
lappend gate_times $time
emit [format "%-28s %-36s %10.1f %9.1f %6s" always-on [get_full_name $branch_end] $time [expr {$time - $port_arrival}] -]
if {$bypass} {
  emit "note: $bypass ungated sinks do not pass [get_full_name $branch_end]"
}
emit ""

# Measure the sinks by region
set times {}
foreach sink $sinks {
  lappend times [arrival [lindex $sink 0]]
}
set regions [lsort -dictionary [lmap gate $gates {lindex $gate 0}]]
lappend regions always-on
set region_skews {}
emit [format "%-28s %6s %6s %8s %8s %8s %8s %6s" region flops srams min_ps max_ps mean_ps skew_ps status]
foreach region $regions {
  set values {}
  set flop_values {}
  set sram_count 0
  foreach sink $sinks time $times {
    if {[lindex $sink 3] ne $region} {
      continue
    }
    lappend values $time
    if {[lindex $sink 2] eq "flop"} {
      lappend flop_values $time
    } else {
      incr sram_count
    }
  }
  if {![llength $flop_values]} {
    utl::error CHK 33 "$region clocks no flop"
  }
  lassign [spread $values] low high mean skew
  set flop_mean($region) [lindex [spread $flop_values] 2]
  lappend region_skews $skew
  emit [format "%-28s %6d %6d %8.1f %8.1f %8.1f %8.1f %6s" $region [llength $flop_values] $sram_count $low $high $mean $skew [expr {$skew <= $limit(region_skew) ? "pass" : "FAIL"}]]
}
lassign [spread $times] low high mean skew
emit [format "%-28s %6d %6d %8.1f %8.1f %8.1f %8.1f %6s" all $flops $srams $low $high $mean $skew -]
set insertion $high
set overall_skew $skew
set leaf_means [lindex [spread [lmap region $regions {set flop_mean($region)}]] 3]
emit ""

# Measure the SRAM clock lead
# A positive lead is an SRAM clock that arrives before the mean of its own lane's flops.
emit [format "%-52s %-24s %10s %9s %8s" sram region arrival_ps flops_ps lead_ps]
set leads {}
set rows {}
foreach sink $sinks time $times {
  lassign $sink pin name type region
  if {$type eq "sram"} {
    lappend rows [list $name $region $time]
  }
}
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row name region time
  set lead [expr {$flop_mean($region) - $time}]
  lappend leads $lead
  emit [format "%-52s %-24s %10.1f %9.1f %8.1f" $name $region $time $flop_mean($region) $lead]
}
emit ""
# Find the port registers
# Paths from the ports that clk_dsp captures end at the input registers. On the output side the path pins run from the clock source, so the first register clock pin on it names the launching register.
puts "finding the port registers"
foreach sink $sinks time $times {
  if {[lindex $sink 2] eq "flop"} {
    set flop_time([lindex $sink 1]) $time
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [$path_end target_clk]
  if {![$path_end is_check] || [$path_end check_role] ne "setup" || $clock eq "NULL" || [get_name $clock] ne "clk_dsp"} {
    continue
  }
  set name [get_full_name [get_cells -of_objects [$path_end pin]]]
  if {[info exists flop_time($name)]} {
    dict set port_registers $name in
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
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[info exists flop_time($name)]} {
        dict set port_registers $name [expr {[dict exists $port_registers $name] ? "in, out" : "out"}]
      }
      break
    }
  }
}
if {![dict size $port_registers]} {
  utl::error CHK 31 "no clk_dsp register on a port path"
}
set port_times [lmap name [dict keys $port_registers] {set flop_time($name)}]
set port_mean [lindex [spread $port_times] 2]
set port_offset 0.0
emit [format "%-60s %-8s %10s %9s" "port register" side arrival_ps offset_ps]
foreach name [lsort -dictionary [dict keys $port_registers]] {
  set offset [expr {$flop_time($name) - $port_mean}]
  set port_offset [expr {max($port_offset, abs($offset))}]
  emit [format "%-60s %-8s %10.1f %9.1f" $name [dict get $port_registers $name] $flop_time($name) $offset]
}
lassign [spread $port_times] port_low port_high
emit [format "%d port registers, mean arrival %.1f ps, spread %.1f ps" [dict size $port_registers] $port_mean [expr {$port_high - $port_low}]]
emit ""

# Write the arrivals for the clock ECO
# With CLOCK_DUMP set, every sink is written with its region, arrival, clock-pin slew, port-register flag, the tree buffers above it and the worst setup and hold slacks of the paths that it launches and captures, and every tree buffer with the arrival at its output. The file is complete only with its closing line, which gives the counts.
if {[info exists ::env(CLOCK_DUMP)] && $::env(CLOCK_DUMP) ne ""} {
  set dump [open $::env(CLOCK_DUMP) w]
  puts $dump "# clk_dsp sinks and tree buffers at $corner, written by scripts/clock_report.tcl from $database (sha256 $digest)"
  set dumped_drivers {}
  foreach sink $sinks time $times {
    lassign $sink pin name type region drivers
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      utl::error CHK 37 "no slew at [get_full_name $pin]"
    }
    set chain {}
    foreach output $drivers {
      set driver_name [get_full_name [get_cells -of_objects $output]]
      lappend chain $driver_name
      if {![dict exists $dumped_drivers $driver_name]} {
        dict set dumped_drivers $driver_name [arrival $output]
      }
    }
    set is_port [expr {$type eq "flop" && [dict exists $port_registers $name]}]
    # Worst setup and hold slack of the paths that the sink launches and of those that it captures, at this corner; 1e9 where it has none
    set slacks [dict create launch_max 1e9 launch_min 1e9 capture_max 1e9 capture_min 1e9]
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      set port [$other liberty_port]
      if {$port eq "NULL" || [get_property $port is_register_clock]} {
        continue
      }
      set side [expr {[get_property $other direction] eq "output" ? "launch" : "capture"}]
      foreach kind {max min} {
        set value [get_property $other slack_$kind]
        if {$value ne "" && abs($value) < 1e6} {
          dict set slacks ${side}_$kind [expr {min([dict get $slacks ${side}_$kind], $value)}]
        }
      }
    }
    puts $dump [join [list sink $name $type $region [format %.3f $time] [format %.3f $slew] $is_port [join $chain ,] \
      {*}[lmap key {launch_max launch_min capture_max capture_min} {format %.3f [dict get $slacks $key]}]] \t]
  }
  dict for {driver_name time} $dumped_drivers {
    puts $dump [join [list driver $driver_name [format %.3f $time]] \t]
  }
  puts $dump [join [list end [llength $sinks] [dict size $dumped_drivers] [dict size $port_registers]] \t]
  close $dump
  puts "wrote [llength $sinks] sinks and [dict size $dumped_drivers] tree buffers to $::env(CLOCK_DUMP)"
}

# Count the gated flops
set gated 0
foreach sink $sinks {
  if {[lindex $sink 2] eq "flop" && [lindex $sink 3] ne "always-on"} {
    incr gated
  }
}
set gated_share [expr {100.0 * $gated / $flops}]

# Tabulate the clock wire by layer
emit [format "%-6s %10s %14s %13s %6s" layer clock_um pin_access_um off_layer_um status]
set off_total 0
foreach layer $routing_layers {
  set total [expr {$layer_length($layer) / double($dbu)}]
  if {$layer ni $low_layers} {
    emit [format "%-6s %10.1f %14s %13s %6s" $layer $total - - -]
    continue
  }
  set off_total [expr {$off_total + $off_length($layer)}]
  emit [format "%-6s %10.1f %14.1f %13.1f %6s" $layer $total [expr {$access_length($layer) / double($dbu)}] \
    [expr {$off_length($layer) / double($dbu)}] [expr {$off_count($layer) == 0 ? "pass" : "FAIL"}]]
}
set off_total [expr {$off_total / double($dbu)}]
emit [format "%d clock nets, %d with shapes below M4 away from pins, %d vias or patches there, %d without wires, pin access reach %.3f um" \
  [dict size $clock_nets] [dict size $off_nets] $off_shapes $unrouted [expr {$reach / double($dbu)}]]
emit ""

# Judge the targets
emit "targets at $corner"
judge insertion $insertion <= ps "latest of $flops flops and $srams SRAMs"
judge skew $overall_skew <= ps "over $flops flops and $srams SRAMs"
judge trunk [tcl::mathfunc::max {*}$trunk_times] <= ps "latest of [llength $gates] gate outputs"
judge gate_matching [lindex [spread $gate_times] 3] <= ps "over [llength $gates] gate outputs and the always-on end"
judge region_skew [tcl::mathfunc::max {*}$region_skews] <= ps "worst of [llength $regions] regions"
judge leaf_means $leaf_means <= ps "between the mean flop arrivals of [llength $regions] regions"
judge sram_lead [tcl::mathfunc::max {*}$leads] <= ps "largest over [llength $leads] SRAMs"
judge port_registers $port_offset <= ps "farthest of [dict size $port_registers] from their mean"
judge gated_share $gated_share >= % "$gated of $flops flops"
if {!$routed} {
  judge clock_layers 0.0 <= um "not measured, since the database has no routing" 1
} else {
  judge clock_layers $off_total <= um "[format %.3f $off_total] um below M4 beside pin access, on [dict size $off_nets] of [dict size $clock_nets] clock nets" \
    [expr {$off_shapes + $unrouted}]
}

# Write the report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "report written to $report_file"
if {$failures} {
  utl::error CHK 32 "$failures clock targets failed at $corner"
}
puts "all clock targets met at $corner"
