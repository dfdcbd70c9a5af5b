# Clock ECO on the routed, Vt-recovered database
# The Makefile names the input database (CLOCK_ECO_IN), the clock report's dumps of its clk_dsp sinks and tree buffers at SS and FF on that database's extracted wires (CLOCK_ECO_SS, CLOCK_ECO_FF), the placed database to write for the route (CLOCK_ECO_PLACED) and the report of the edits (CLOCK_ECO_REPORT).
#
# The tree is built and balanced on placement parasitics, and the routed wires moved it: in the closure pass of leeboard_tr6 the always-on region spread 36.8 ps at SS against the 35 ps share of the skew budget (23.5 ps estimated at the tree), the port registers lay up to 18.8 ps at FF from their mean against 15 ps, and one clock pin, 50 um from the rest of its cluster, reached 60.2 ps of slew at TT against the 60 ps limit. Here the routed arrivals decide four kinds of edit, each small and local:
#   - a clock pin whose slew at SS is over the slew aim moves to the nearest other cluster of its region;
#   - port runs move towards the port registers' mean: a delay pad ahead of an early run's driver, or one of a late run's own pads taken out;
#   - in a region that spreads over the region aim, delay pads go ahead of its earliest clusters;
#   - where the regions' mean arrivals spread over the leaf aim, delay pads go ahead of an early region's leaf driver.
# Each edit's effect is predicted from the stage delays of the tree's own pads on the routed wires, at both corners, and the report gives each figure before and after. No pad is resized: the tree's port-run pads sit at the end of long wires from their branch, so a resized pad's delay follows its input slew and its load on that wire, and such resizes routed 5 to 26 ps away from the median stage delays. The route and extraction that follow, and the clock report on the final database, give the real figures.

set flow_dir [file dirname [info script]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/corners.tcl
source $flow_dir/common.tcl
source $flow_dir/eco_reroute.tcl

foreach name {CLOCK_ECO_IN CLOCK_ECO_SS CLOCK_ECO_FF CLOCK_ECO_PLACED CLOCK_ECO_REPORT} {
  if {![info exists ::env($name)]} {
    utl::error FLW 240 "$name is not set"
  }
}

# Aims in ps
# The slew aim at SS: the worst clock pin read 65.4 ps at SS where sign-off read 60.2 ps at TT, and the next worst 57.7 ps, so 60 ps at SS stands for about 55 ps at TT.
# The port aim and region aim leave 9 ps and 8 ps under the 15 ps and 35 ps shares for the wires of the ECO's own route and the timing repair after it.
set slew_aim 60.0
set port_aim 6.0
set region_aim 27.0
# The leaf aim leaves 8 ps under the 25 ps limit on the spread of the regions' mean flop arrivals: on the closure database the edits of a 20 ps aim predicted 19.8 ps, their route read 21.9 ps, and the timing ECO's routes then moved lane 9's mean 4.4 ps earlier, to 25.9 ps.
set leaf_aim 17.0
# Timing floors in ps
# A pad makes its sinks launch later and capture later: it takes setup from the paths that they launch (at SS) and hold from those that they capture (at FF), and taking a pad out does the reverse. No edit takes a sink's setup slack below the setup floor or its hold slack below the hold floor, or lower than it was where it was already below. The timing ECO after this stage repairs setup to 10 ps and hold to 8 ps.
set setup_floor 5.0
set hold_floor -10.0
# A moved clock pin goes to a cluster within this distance, in um
set move_reach 25.0
# Pads that one unit may get
set max_cluster_pads 3
set pad_masters {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set corners {SS FF}

read_db $::env(CLOCK_ECO_IN)
set_layers_and_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set digest [string range [lindex [exec sha256sum $::env(CLOCK_ECO_IN)] 0] 0 15]

set report_lines {}
proc note {line} {
  lappend ::report_lines $line
  puts $line
}

# Read the dumps
# Both must come from this database, be complete and list the same sinks under the same buffers.
proc read_dump {path corner} {
  global sink_time sink_slew sink_slack sink_type sink_region sink_port sink_chain driver_time sink_names digest
  if {![file exists $path]} {
    utl::error FLW 241 "missing clock dump $path"
  }
  set input [open $path]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  if {![regexp "^# clk_dsp sinks and tree buffers at $corner, .* \\(sha256 (\[0-9a-f\]+)\\)\$" [lindex $lines 0] -> dump_digest]} {
    utl::error FLW 242 "$path is not a clock dump at $corner"
  }
  if {$dump_digest ne $digest} {
    utl::error FLW 243 "$path was written from another database (sha256 $dump_digest, this one $digest)"
  }
  set sinks 0
  set drivers 0
  set ports 0
  set ended 0
  set names {}
  foreach line [lrange $lines 1 end] {
    set fields [split [string map {\\ {}} $line] \t]
    switch -- [lindex $fields 0] {
      sink {
        if {[llength $fields] != 12} {
          utl::error FLW 244 "unparsed line in $path: $line"
        }
        lassign $fields - name type region time slew port chain launch_max launch_min capture_max capture_min
        set sink_time($corner,$name) $time
        set sink_slew($corner,$name) $slew
        foreach key {launch_max launch_min capture_max capture_min} {
          set sink_slack($corner,$name,$key) [set $key]
        }
        set chain [split $chain ,]
        if {[info exists sink_chain($name)] && ($sink_chain($name) ne $chain || $sink_region($name) ne $region || $sink_port($name) != $port)} {
          utl::error FLW 245 "the dumps differ on $name"
        }
        set sink_type($name) $type
        set sink_region($name) $region
        set sink_port($name) $port
        set sink_chain($name) $chain
        lappend names $name
        incr sinks
        incr ports $port
      }
      driver {
        if {[llength $fields] != 3} {
          utl::error FLW 244 "unparsed line in $path: $line"
        }
        set driver_time($corner,[lindex $fields 1]) [lindex $fields 2]
        incr drivers
      }
      end {
        if {[lrange $fields 1 end] ne [list $sinks $drivers $ports]} {
          utl::error FLW 246 "$path ends with counts [lrange $fields 1 end], but holds $sinks sinks, $drivers buffers and $ports port registers"
        }
        set ended 1
      }
      default {
        utl::error FLW 244 "unparsed line in $path: $line"
      }
    }
  }
  if {!$ended} {
    utl::error FLW 247 "$path has no closing line"
  }
  if {[info exists sink_names] && [lsort $sink_names] ne [lsort $names]} {
    utl::error FLW 245 "the dumps list different sinks"
  }
  set sink_names $names
}
read_dump $::env(CLOCK_ECO_SS) SS
read_dump $::env(CLOCK_ECO_FF) FF
note "clock ECO on $::env(CLOCK_ECO_IN) (sha256 $digest): [llength $sink_names] sinks"

# Database helpers
proc input_iterm {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    utl::error FLW 248 "the tree buffer [$inst getName] has no input A"
  }
  return $iterm
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
# The timer's names carry no escapes, the database's may have them before brackets, so names are compared with the escapes taken out.
foreach inst [$block getInsts] {
  set inst_by_name([string map {\\ {}} [$inst getName]]) $inst
}
proc find_inst {name} {
  global inst_by_name
  if {![info exists inst_by_name($name)]} {
    utl::error FLW 249 "no instance $name in the database"
  }
  return $inst_by_name($name)
}
proc sink_iterm {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  utl::error FLW 250 "no clock pin on $name"
}
proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  return [expr {$n % 2 ? [lindex $sorted [expr {$n / 2}]] : ([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

# Stage delay of a pad
# Each tree pad that drives one buffer beside it adds its own delay and that of its short wire; the median over the tree's pads of each size, at each corner, is the delay that a new pad of that size adds.
foreach name $sink_names {
  set chain $sink_chain($name)
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set pad [lindex $chain $i]
    if {![string match clock_pad_* $pad] || [info exists pad_seen($pad)]} {
      continue
    }
    set pad_seen($pad) 1
    set parent_of($pad) [lindex $chain [expr {$i - 1}]]
    set inst [find_inst $pad]
    if {[llength [net_loads [[$inst findITerm Y] getNet]]] != 1} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach corner $corners {
      lappend pad_samples($master,$corner) [expr {$driver_time($corner,$pad) - $driver_time($corner,[lindex $chain [expr {$i - 1}]])}]
    }
  }
}
foreach master $pad_masters {
  foreach corner $corners {
    if {![info exists pad_samples($master,$corner)] || [llength $pad_samples($master,$corner)] < 3} {
      utl::error FLW 251 "fewer than three $master pads in the tree to measure a stage delay by"
    }
    set pad_delay($master,$corner) [median $pad_samples($master,$corner)]
  }
  note [format "pad stage %-20s %5.1f ps at SS, %5.1f ps at FF, median of %d pads" $master $pad_delay($master,SS) $pad_delay($master,FF) [llength $pad_samples($master,SS)]]
}

# Times of the sinks
# base is each sink's routed time, cur its time with the edits chosen so far; a trial edit of one unit adds its shift to that unit's sinks alone (trial_in).
foreach corner $corners {
  foreach name $sink_names {
    set cur($corner,$name) $sink_time($corner,$name)
  }
}
array set trial_in {}
set trial_shift(SS) 0.0
set trial_shift(FF) 0.0
proc sink_at {name corner} {
  global cur trial_in trial_shift
  if {[info exists trial_in($name)]} {
    return [expr {$cur($corner,$name) + $trial_shift($corner)}]
  }
  return $cur($corner,$name)
}

# Figures of the port registers, regions and leaves
set port_names {}
foreach name $sink_names {
  if {$sink_port($name)} {
    lappend port_names $name
  }
}
foreach name $sink_names {
  dict lappend region_sinks $sink_region($name) $name
}
set regions [lsort -dictionary [dict keys $region_sinks]]
proc port_offset {corner} {
  global port_names
  set sum 0.0
  foreach name $port_names {
    set sum [expr {$sum + [sink_at $name $corner]}]
  }
  set mean [expr {$sum / [llength $port_names]}]
  set worst 0.0
  foreach name $port_names {
    set worst [expr {max($worst, abs([sink_at $name $corner] - $mean))}]
  }
  return $worst
}
proc region_skew {region corner} {
  global region_sinks
  set times [lmap name [dict get $region_sinks $region] {sink_at $name $corner}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
proc region_flop_mean {region corner} {
  global region_sinks sink_type
  set sum 0.0
  set count 0
  foreach name [dict get $region_sinks $region] {
    if {$sink_type($name) eq "flop"} {
      set sum [expr {$sum + [sink_at $name $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
proc region_summary {} {
  global region_sinks sink_type regions corners
  set lines {}
  foreach corner $corners {
    set means($corner) {}
    set lead_worst($corner) -1e9
  }
  foreach region $regions {
    set line [format "  %-24s" $region]
    foreach corner $corners {
      set mean [region_flop_mean $region $corner]
      lappend means($corner) $mean
      foreach name [dict get $region_sinks $region] {
        if {$sink_type($name) ne "flop"} {
          set lead_worst($corner) [expr {max($lead_worst($corner), $mean - [sink_at $name $corner])}]
        }
      }
      append line [format "  %s skew %5.1f flop mean %6.1f" $corner [region_skew $region $corner] $mean]
    }
    lappend lines $line
  }
  foreach corner $corners {
    set values $means($corner)
    lappend lines [format "  leaf means %s %.1f ps, SRAM lead %s %.1f ps" $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $corner $lead_worst($corner)]
  }
  return $lines
}
# Port runs by their offsets from the port mean at each corner
proc run_summary {} {
  global port_names sink_chain corners
  foreach corner $corners {
    set sum 0.0
    foreach name $port_names {
      set sum [expr {$sum + [sink_at $name $corner]}]
    }
    set mean($corner) [expr {$sum / [llength $port_names]}]
  }
  set groups [dict create]
  foreach name $port_names {
    set run "(no run)"
    foreach driver $sink_chain($name) {
      if {[regexp {^clock_segment_[0-9]+$} $driver]} {
        set run $driver
      }
    }
    dict lappend groups $run $name
  }
  set lines {}
  foreach run [lsort -dictionary [dict keys $groups]] {
    set names [dict get $groups $run]
    set line [format "  %-20s %3d registers" $run [llength $names]]
    foreach corner $corners {
      set offsets [lmap name $names {expr {[sink_at $name $corner] - $mean($corner)}}]
      append line [format "  %s %+6.1f to %+6.1f ps" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    lappend lines $line
  }
  return $lines
}
proc summary {when} {
  note "$when: port registers [format %.1f [port_offset SS]] ps at SS and [format %.1f [port_offset FF]] ps at FF from their mean"
  foreach line [run_summary] {
    note $line
  }
  foreach line [region_summary] {
    note $line
  }
}
summary "before the ECO"

# Edits, applied after every decision is made
set edits {}

# Move clock pins of too high slew
# A sink whose slew at SS is over the aim lies far from the rest of its cluster. It moves to the nearest other cluster of its region within reach that drives flops alone, none of them a port register, and has fewer than 20 sinks; its time is taken as that cluster's mean, and its tree as that cluster's.
foreach name $sink_names {
  dict lappend cluster_sinks [lindex $sink_chain($name) end] $name
}
set flop_clusters {}
dict for {cluster names} $cluster_sinks {
  set ok 1
  foreach name $names {
    if {$sink_port($name) || $sink_type($name) ne "flop"} {
      set ok 0
    }
  }
  if {$ok} {
    lappend flop_clusters $cluster
  }
}
foreach name $sink_names {
  if {$sink_slew(SS,$name) <= $slew_aim} {
    continue
  }
  lassign [[find_inst $name] getLocation] x y
  set from [lindex $sink_chain($name) end]
  set best ""
  set best_distance 1e9
  foreach cluster $flop_clusters {
    set others [dict get $cluster_sinks $cluster]
    if {$cluster eq $from || $sink_region([lindex $others 0]) ne $sink_region($name) || [llength $others] >= 20} {
      continue
    }
    lassign [[find_inst $cluster] getLocation] cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    if {$distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $move_reach} {
    utl::error FLW 252 [format "no cluster within %.0f um for %s, whose clock slew is %.1f ps at SS" $move_reach $name $sink_slew(SS,$name)]
  }
  set others [dict get $cluster_sinks $best]
  foreach corner $corners {
    set sum 0.0
    foreach other $others {
      set sum [expr {$sum + $sink_time($corner,$other)}]
    }
    set old($corner) $sink_time($corner,$name)
    set sink_time($corner,$name) [expr {$sum / [llength $others]}]
    set cur($corner,$name) $sink_time($corner,$name)
  }
  set sink_chain($name) $sink_chain([lindex $others 0])
  dict set cluster_sinks $from [lsearch -all -inline -not -exact [dict get $cluster_sinks $from] $name]
  dict lappend cluster_sinks $best $name
  lappend edits [list move $name $best]
  note [format "move %s (slew %.1f ps at SS) from %s to %s, %.1f um away: %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $name $sink_slew(SS,$name) $from $best $best_distance $old(SS) $sink_time(SS,$name) $old(FF) $sink_time(FF,$name)]
}

# Units
# Three kinds of tree buffer take edits: a port run's driver (clock_segment), a cluster buffer that drives flops alone, none of them a port register, and a leaf driver (clock_leaf_driver) whose tree lies in one region. A unit's members are the sinks below it.
foreach name $sink_names {
  foreach driver $sink_chain($name) {
    lappend members_of($driver) $name
  }
}
set runs {}
set leaf_units {}
foreach driver [lsort -dictionary [array names members_of]] {
  if {[regexp {^clock_segment_[0-9]+$} $driver]} {
    set port_members 0
    foreach name $members_of($driver) {
      incr port_members $sink_port($name)
    }
    if {$port_members} {
      lappend runs $driver
    }
  } elseif {[regexp {^clock_leaf_driver_[0-9]+$} $driver]} {
    set unit_region_set [lsort -unique [lmap name $members_of($driver) {set sink_region($name)}]]
    if {[llength $unit_region_set] == 1} {
      lappend leaf_units $driver
    }
  }
}
set units [concat $runs $flop_clusters $leaf_units]
foreach unit $units {
  set unit_members($unit) $members_of($unit)
  set unit_regions($unit) [lsort -unique [lmap name $unit_members($unit) {set sink_region($name)}]]
  set unit_has_port($unit) 0
  foreach name $unit_members($unit) {
    if {$sink_port($name)} {
      set unit_has_port($unit) 1
    }
  }
  set unit_pads($unit) 0
}

# Whether the sinks of the trial unit keep their slack floors
# A pad makes its sinks launch later and capture later: it takes setup from the paths that they launch (at SS) and hold from those that they capture (at FF), and taking a pad out does the reverse.
proc trial_timing_ok {unit} {
  global unit_members sink_time sink_slack setup_floor hold_floor
  foreach name $unit_members($unit) {
    set late [expr {[sink_at $name SS] - $sink_time(SS,$name)}]
    set early [expr {[sink_at $name FF] - $sink_time(FF,$name)}]
    foreach {corner key sign floor} [list SS launch_max -1 $setup_floor SS capture_max 1 $setup_floor FF launch_min 1 $hold_floor FF capture_min -1 $hold_floor] {
      set old $sink_slack($corner,$name,$key)
      if {$old > 1e6} {
        continue
      }
      set shift [expr {$corner eq "SS" ? $late : $early}]
      set new [expr {$old + $sign * $shift}]
      if {$new < min($floor, $old) - 1e-6} {
        return 0
      }
    }
  }
  return 1
}

# The pads of a unit's own, between it and the first net that it shares
proc own_pads {unit} {
  set pads {}
  set inst [find_inst $unit]
  while {1} {
    set net [[input_iterm $inst] getNet]
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match clock_pad_* [$driver getName]] || [llength [net_loads $net]] != 1} {
      break
    }
    lappend pads [string map {\\ {}} [$driver getName]]
    set inst $driver
  }
  return $pads
}
proc pad_stage {pad corner} {
  global driver_time parent_of
  return [expr {$driver_time($corner,$pad) - $driver_time($corner,$parent_of($pad))}]
}
foreach run $runs {
  set removable($run) [own_pads $run]
}

# Cost terms
# The sum, over both corners, of each port register's squared excess over the port aim from the port mean, of each region sink's squared lag behind its region's latest sink less the region aim, and of the squared excess of the spread of the regions' flop means over the leaf aim, weighed as much as 100 sinks. A sum, unlike the worst figure alone, still falls when several units share the worst time.
proc port_cost_sum {} {
  global port_names port_aim corners
  set total 0.0
  foreach corner $corners {
    set times [lmap name $port_names {sink_at $name $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach time $times {
      set excess [expr {abs($time - $mean) - $port_aim}]
      if {$excess > 0} {
        set total [expr {$total + $excess * $excess}]
      }
    }
  }
  return $total
}
proc region_cost_sum {region} {
  global region_sinks region_aim corners
  set total 0.0
  foreach corner $corners {
    set times [lmap name [dict get $region_sinks $region] {sink_at $name $corner}]
    set floor [expr {[tcl::mathfunc::max {*}$times] - $region_aim}]
    foreach time $times {
      if {$time < $floor} {
        set total [expr {$total + ($floor - $time) * ($floor - $time)}]
      }
    }
  }
  return $total
}
# The flop means of the regions are kept as sums, and a trial moves a region's sum by its shift times the unit's flops there.
foreach region $regions {
  set region_flops($region) 0
  foreach corner $corners {
    set region_sum($corner,$region) 0.0
  }
  foreach name [dict get $region_sinks $region] {
    if {$sink_type($name) eq "flop"} {
      incr region_flops($region)
      foreach corner $corners {
        set region_sum($corner,$region) [expr {$region_sum($corner,$region) + $cur($corner,$name)}]
      }
    }
  }
}
foreach unit $units {
  set unit_region_flops($unit) [dict create]
  foreach name $unit_members($unit) {
    if {$sink_type($name) eq "flop"} {
      dict incr unit_region_flops($unit) $sink_region($name)
    }
  }
}
proc leaf_cost {unit} {
  global regions region_sum region_flops unit_region_flops trial_shift corners leaf_aim
  set total 0.0
  foreach corner $corners {
    set means {}
    foreach region $regions {
      set sum $region_sum($corner,$region)
      if {$unit ne "" && [dict exists $unit_region_flops($unit) $region]} {
        set sum [expr {$sum + $trial_shift($corner) * [dict get $unit_region_flops($unit) $region]}]
      }
      lappend means [expr {$sum / $region_flops($region)}]
    }
    set excess [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] - $leaf_aim}]
    if {$excess > 0} {
      set total [expr {$total + 100.0 * $excess * $excess}]
    }
  }
  return $total
}

# Choose the edits
# One greedy search over every edit at once, since a port run's pad also moves its region and a leaf's pad moves its port runs: a pad of either measured size ahead of a unit, or, for a port run, its nearest own pad out. Each step takes the edit that most lowers the cost and keeps the slack floors; the search stops when no edit lowers it by 0.5 ps2, or at 80 edits. A unit takes at most a few pads.
proc set_trial {unit ss ff} {
  global trial_in trial_shift unit_members
  array unset trial_in
  foreach name $unit_members($unit) {
    set trial_in($name) 1
  }
  set trial_shift(SS) $ss
  set trial_shift(FF) $ff
}
proc clear_trial {} {
  global trial_in trial_shift
  array unset trial_in
  set trial_shift(SS) 0.0
  set trial_shift(FF) 0.0
}
set port_cost_now [port_cost_sum]
foreach region $regions {
  set region_cost_now($region) [region_cost_sum $region]
}
set leaf_cost_now [leaf_cost ""]
for {set step 1} {$step <= 80} {incr step} {
  set best ""
  set best_gain -0.5
  foreach unit $units {
    set moves {}
    if {$unit_pads($unit) < $max_cluster_pads} {
      foreach master $pad_masters {
        lappend moves [list add $master $pad_delay($master,SS) $pad_delay($master,FF)]
      }
    }
    if {$unit in $runs && [llength $removable($unit)]} {
      set pad [lindex $removable($unit) 0]
      lappend moves [list remove $pad [expr {-[pad_stage $pad SS]}] [expr {-[pad_stage $pad FF]}]]
    }
    foreach move $moves {
      lassign $move kind what ss ff
      set_trial $unit $ss $ff
      if {![trial_timing_ok $unit]} {
        continue
      }
      set trial_port $port_cost_now
      if {$unit_has_port($unit)} {
        set trial_port [port_cost_sum]
      }
      set gain [expr {$trial_port - $port_cost_now}]
      set trial_regions {}
      foreach region $unit_regions($unit) {
        set value [region_cost_sum $region]
        dict set trial_regions $region $value
        set gain [expr {$gain + $value - $region_cost_now($region)}]
      }
      set trial_leaf [leaf_cost $unit]
      set gain [expr {$gain + $trial_leaf - $leaf_cost_now}]
      if {$gain < $best_gain} {
        set best [list $unit {*}$move]
        set best_gain $gain
        set best_port $trial_port
        set best_regions $trial_regions
        set best_leaf $trial_leaf
      }
    }
  }
  clear_trial
  if {$best eq ""} {
    break
  }
  lassign $best unit kind what ss ff
  foreach name $unit_members($unit) {
    foreach corner $corners value [list $ss $ff] {
      set cur($corner,$name) [expr {$cur($corner,$name) + $value}]
    }
  }
  foreach {region count} $unit_region_flops($unit) {
    foreach corner $corners value [list $ss $ff] {
      set region_sum($corner,$region) [expr {$region_sum($corner,$region) + $value * $count}]
    }
  }
  switch -- $kind {
    remove {
      set removable($unit) [lrange $removable($unit) 1 end]
    }
    add {
      incr unit_pads($unit)
    }
  }
  set port_cost_now $best_port
  dict for {region value} $best_regions {
    set region_cost_now($region) $value
  }
  set leaf_cost_now $best_leaf
  lappend edits [list $kind $unit $what]
  note [format "step %d: %s %s at %s (%+.1f ps at SS, %+.1f ps at FF), cost %.1f ps2 lower; port registers %.1f ps from their mean, %s spread %.1f ps" \
    $step $kind [join $what " to "] $unit $ss $ff [expr {-$best_gain}] [expr {max([port_offset SS], [port_offset FF])}] [join $unit_regions($unit) ,] \
    [expr {max([region_skew [lindex $unit_regions($unit) 0] SS], [region_skew [lindex $unit_regions($unit) 0] FF])}]]
}

summary "predicted after the ECO"

# Apply the edits
# Every cell that an edit leaves alone stays where it is.
eco_begin before
set extra_nets {}
set pad_count 0
foreach edit $edits {
  lassign $edit kind unit what
  switch -- $kind {
    move {
      set iterm [sink_iterm $unit]
      set old_net [$iterm getNet]
      set new_net [[[find_inst $what] findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $new_net
      lappend extra_nets $old_net $new_net
    }
    add {
      set inst [find_inst $unit]
      set input [input_iterm $inst]
      set net [$input getNet]
      incr pad_count
      set pad_net [odb::dbNet_create $block "clock_eco_net_$pad_count"]
      $pad_net setSigType CLOCK
      set pad [odb::dbInst_create $block [$db findMaster $what] "clock_eco_pad_$pad_count"]
      lassign [$inst getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      $input disconnect
      $input connect $pad_net
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      lappend extra_nets $net
    }
    remove {
      set pad [find_inst $what]
      set in_net [[$pad findITerm A] getNet]
      set out_net [[$pad findITerm Y] getNet]
      foreach load [net_loads $out_net] {
        $load disconnect
        $load connect $in_net
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $out_net
      lappend extra_nets $in_net
    }
  }
}
eco_legalize before
set changed [eco_reroute before $extra_nets]
# An overflow of the incremental global route among dense wires is reported and left to the detailed router, as in the timing ECO rounds (flow/eco.tcl); the ECO route must still end with no violation.
global_route -end_incremental -allow_congestion
route_clock_nets_on_clock_layers
write_db $::env(CLOCK_ECO_PLACED)
note "[llength $edits] edits, $pad_count pads added"

set output [open $::env(CLOCK_ECO_REPORT) w]
puts $output [join $report_lines \n]
close $output
