# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(LEVEL)
set step $::env(VIEWS_STEP)
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set run_dir $views_dir/run
puts "views step $step on $database"

# Both levels read the mode constraints of leeboard_tr
set project_sdc_prefix $project_root/constraints/leeboard_tr

# Read corner libraries
# The fast list is the slow one with the process letters swapped, so both follow the flow's list.
proc read_corner_libraries {corner} {
  set file [open $::flow_dir/libraries.tcl]
  set text [read $file]
  close $file
  if {$corner eq "fast"} {
    if {![string match *_SS_* $text]} {
      utl::error FLW 200 "the library list names no SS file"
    }
    set text [string map {_SS_ _FF_} $text]
  } elseif {$corner ne "slow"} {
    utl::error FLW 201 "unknown corner '$corner'"
  }
  uplevel #0 $text
}

# Flatten an SDC
# Only the sign-off helper stays a source line, since it is an installed tool script and not a constraint.
proc flatten_sdc {path {constraints_dir ""}} {
  if {$constraints_dir eq ""} {
    set constraints_dir [file dirname $path]
  }
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  set flat {}
  foreach line $lines {
    if {[regexp {^\s*set\s+constraints_dir\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\$constraints_dir/(\S+)\s*$} $line -> name]} {
      lappend flat "" {*}[flatten_sdc $constraints_dir/$name $constraints_dir] ""
      continue
    }
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      lappend flat $line
      continue
    }
    if {[regexp {^\s*source\s|constraints_dir|\\$} $line]} {
      utl::error FLW 202 "cannot flatten this line of $path:\n$line"
    }
    lappend flat $line
  }
  return $flat
}

# Write a flat mode copy
# The shared constraints derate every fakeram master. The hand-off copy names the level's own macro instead, so that a top with other SRAMs does not derate them as well, and its title names the level.
proc write_flat_sdc {mode path} {
  set output [open $path w]
  puts $output "# $::generated_by"
  set blank 0
  set lines [flatten_sdc ${::project_sdc_prefix}_$mode.sdc]
  lset lines 0 [regsub {^# leeboard_tr } [lindex $lines 0] "# $::design "]
  set wildcards 0
  foreach line $lines {
    if {[string first {*/fakeram*} $line] >= 0} {
      set line [string map [list {*/fakeram*} */$::env(MACRO)] $line]
      incr wildcards
    }
    if {[string match {*fakeram\**} $line]} {
      utl::error FLW 240 "cannot name the macro in this line of the $mode constraints:\n$line"
    }
    if {[string trim $line] eq ""} {
      incr blank
      continue
    }
    if {$blank} {
      puts $output ""
      set blank 0
    }
    puts $output $line
  }
  close $output
  if {$wildcards == 0} {
    utl::error FLW 241 "the $mode constraints derate no fakeram master"
  }
  puts "named $::env(MACRO) in $wildcards macro derate lines of the $mode constraints"
}

# Read an SDC strictly
proc read_checked_sdc {path} {
  if {![file exists $path]} {
    utl::error FLW 203 "missing constraints $path"
  }
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^.*(?:STA-0366|STA-0367|STA-0368|STA-0369|not found|Error|Warning).*$} $messages]
  if {[llength $misses]} {
    utl::error FLW 204 "$path did not read cleanly:\n[join $misses \n]"
  }
  puts "read $path"
}

# Read a SPEF strictly
proc read_checked_spef {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 205 "missing or empty parasitics $path"
  }
  utl::teeStringBegin
  read_spef $path
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(?:Warning|Error).*$} $messages line]} {
    utl::error FLW 206 "$path did not read cleanly:\n$line"
  }
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set lines [split [string trim [utl::redirectStringEnd]] \n]
  if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
    utl::error FLW 207 "unexpected annotation report line: [lindex $lines 0]"
  }
  if {![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines end] -> partial]} {
    utl::error FLW 208 "unexpected annotation report line: [lindex $lines end]"
  }
  if {$partial > 0} {
    utl::error FLW 209 "$partial drivers are partially annotated by $path"
  }
  set names [lrange $lines 1 end-1]
  if {[llength $names] != $unannotated} {
    utl::error FLW 210 "the annotation report lists [llength $names] drivers for $unannotated"
  }

  # Pass only loadless drivers
  set loaded {}
  foreach name $names {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
      set term [sta::sta_to_db_pin $pin]
    } elseif {$port ne ""} {
      set term [sta::sta_to_db_port $port]
    } else {
      utl::error FLW 211 "unannotated driver $name not found"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    utl::error FLW 212 "[llength $loaded] loaded drivers have no parasitics in $path, for example [lindex $loaded 0]"
  }
  puts "read $path, $unannotated drivers unannotated, none of them with a load"
}

# Put the generator line on top
# The committed copies must equal the built ones word for word, so the line names no path or date.
set generated_by "Generated by make views from the final database. Do not edit."
proc add_generated_line {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file [format $comment $::generated_by]
  puts -nonewline $file $text
  close $file
}

# Check an output file
proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    utl::error FLW 213 "$path was not written"
  }
  puts "wrote $path ([file size $path] bytes)"
}

if {![file exists $database]} {
  utl::error FLW 214 "missing database $database"
}
file mkdir $views_dir $run_dir

switch $step {
  layout {
    # Load the database
    read_corner_libraries slow
    read_db $database
    set block [ord::get_db_block]

    # Write the abstract
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

    # Open the M7 reserve in the abstract
    # The bloated abstract covers all of M7, which would keep the DSP's feedthrough buses off the reserved tracks. The M7 obstruction is cut into the columns between the reserve blockages, which hold no wire of the block.
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set stripes {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
    if {[llength $stripes] == 0} {
      utl::error FLW 215 "the database has no M7 reserve blockages"
    }
    set columns {}
    set x [$die xMin]
    foreach stripe [lsort -integer -index 0 $stripes] {
      lassign $stripe x0 x1
      if {$x0 > $x} {
        lappend columns [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double($x0) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend columns [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set file [open $views_dir/$design.lef]
    set text [read $file]
    close $file
    set whole [format "    LAYER M7 ;\n     RECT  0 0 %s %s ;\n" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    if {[string first $whole $text] < 0} {
      utl::error FLW 216 "the abstract has no whole-block M7 obstruction to open"
    }
    set text [string map [list $whole "    LAYER M7 ;\n[join $columns \n]\n"] $text]
    set file [open $views_dir/$design.lef w]
    puts -nonewline $file $text
    close $file
    puts "M7 obstruction opened at [llength $stripes] reserve stripes"
    add_generated_line $views_dir/$design.lef "# %s"
    check_written $views_dir/$design.lef

    # Write the netlist
    # Masters without a signal pin are fillers, taps and decaps, and stay out of the netlist.
    set physical_masters {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        dict incr physical_masters [$master getName]
      }
    }
    dict for {name count} $physical_masters {
      puts "leave out $count $name"
    }
    write_verilog -remove_cells [dict keys $physical_masters] $views_dir/$design.v
    check_written $views_dir/$design.v

    # Extract the parasitics
    # The kit has one extraction rule set, so both corners get the same file.
    switch $::env(VIEWS_PARASITICS) {
      extract {
        if {![design_is_routed]} {
          utl::error FLW 215 "$database is not routed"
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $views_dir/${design}_slow.spef
      }
      placement {
        puts "estimating parasitics from placement, for development only"
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement -spef_file $views_dir/${design}_slow.spef
      }
      default {
        utl::error FLW 216 "VIEWS_PARASITICS must be extract or placement"
      }
    }
    file copy -force $views_dir/${design}_slow.spef $views_dir/${design}_fast.spef
    check_written $views_dir/${design}_slow.spef
    check_written $views_dir/${design}_fast.spef

    # Write flat constraints
    foreach mode {func shift} {
      write_flat_sdc $mode $views_dir/${design}_$mode.sdc
      check_written $views_dir/${design}_$mode.sdc
    }

    # Write the model constraints
    # Leave set_driving_cell and set_load out of the run-time copy. write_timing_model adds a clock port's driving cell to every arc, so the top would read hold from the block too optimistically. It also keeps the SDC load in the clock-to-output arcs and then adds the top's load on top of it, about 10 ps too slow at 4 fF.
    set input [open $views_dir/${design}_func.sdc]
    set output [open $run_dir/${design}_func_model.sdc w]
    set dropped 0
    foreach line [split [read -nonewline $input] \n] {
      if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        incr dropped
        continue
      }
      if {[regexp {set_driving_cell|set_load} $line] && ![regexp {^\s*#} $line]} {
        utl::error FLW 217 "cannot drop this driver or load line:\n$line"
      }
      puts $output $line
    }
    close $input
    close $output
    if {$dropped != 2} {
      utl::error FLW 229 "expected one driving cell and one load line in the functional constraints, found $dropped"
    }
    puts "dropped the driving cell and the load lines for the timing model"
  }

  slews {
    # Load the corner with the sign-off constraints
    set corner $::env(VIEWS_CORNER)
    read_corner_libraries $corner
    read_db $database
    read_checked_spef $views_dir/${design}_$corner.spef
    set ::clock_tree_built 1
    read_checked_sdc $views_dir/${design}_func.sdc

    # Write the input slews
    # The model has no driving cells, so each input, clocks included, gets the slew that its driving cell gives here instead of an ideal edge.
    sta::worst_slack_cmd max
    set output [open $run_dir/${design}_slews_$corner.sdc w]
    set missing {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {min max} {
          set slew [get_property $port slew_${side}_$edge]
          if {![string is double -strict $slew]} {
            lappend missing $name
            continue
          }
          puts $output "set_input_transition -$edge -$side $slew \[get_ports {$name}\]"
        }
      }
    }
    close $output
    if {[llength $missing]} {
      utl::error FLW 232 "no slew at [llength [lsort -unique $missing]] inputs, for example [lindex $missing 0]"
    }
    puts "wrote the slews of [llength [all_inputs]] inputs to $run_dir/${design}_slews_$corner.sdc"
  }

  model {
    # Load the corner
    set corner $::env(VIEWS_CORNER)
    read_corner_libraries $corner
    read_db $database

    # Annotate and constrain
    # With the tree marked as built, the port budgets count from the registers' mean clock arrival at this corner.
    read_checked_spef $views_dir/${design}_$corner.spef
    set ::clock_tree_built 1
    read_checked_sdc $run_dir/${design}_func_model.sdc

    # Check for one corner
    # With both corners loaded the fast model takes the slow corner's clock to output.
    set other [dict get {slow *_FF_* fast *_SS_*} $corner]
    if {[llength [sta::scenes]] != 1 || [llength [get_libs -quiet $other]]} {
      utl::error FLW 230 "the $corner model session has [llength [sta::scenes]] corners and [llength [get_libs -quiet $other]] libraries of the other process"
    }
    puts "one corner loaded"

    # Set the input slews
    read_checked_sdc $run_dir/${design}_slews_$corner.sdc

    # Write the timing model
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
    add_generated_line $views_dir/${design}_$corner.lib "/* %s */"
    check_written $views_dir/${design}_$corner.lib
  }

  check_abstract {
    # Read the abstract
    read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef -library $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef -library $platform_dir/lef/$::env(MACRO).lef
    read_lef -library $views_dir/$design.lef
    read_corner_libraries slow

    # Check its pins and obstructions
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
      utl::error FLW 219 "$views_dir/$design.lef has no block $design"
    }
    set lef_ports {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_ports [$mterm getName]
      }
    }
    set lef_ports [lsort $lef_ports]
    set layers {}
    foreach box [$master getObstructions] {
      dict set layers [[$box getTechLayer] getName] 1
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {![dict exists $layers $layer]} {
        utl::error FLW 220 "the abstract has no obstruction on $layer"
      }
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts "abstract: [format %.3f [expr {double([$master getWidth]) / $dbu}]] x [format %.3f [expr {double([$master getHeight]) / $dbu}]] um, [llength $lef_ports] signal pins, obstructions on [lsort [dict keys $layers]]"

    # Check the netlist
    read_verilog $views_dir/$design.v
    link_design $design
    set block [ord::get_db_block]
    set netlist_ports {}
    foreach bterm [$block getBTerms] {
      lappend netlist_ports [$bterm getName]
    }
    if {[lsort $netlist_ports] ne $lef_ports} {
      utl::error FLW 221 "the netlist and the abstract have different ports"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        utl::error FLW 222 "the netlist still has the physical-only cell [$inst getName]"
      }
    }
    puts "netlist: [llength [$block getInsts]] instances, ports as in the abstract"

    # Check the timing models
    foreach corner {slow fast} {
      set path $views_dir/${design}_$corner.lib
      if {![file exists $path] || [file size $path] == 0} {
        utl::error FLW 223 "missing or empty timing model $path"
      }
      read_liberty $path
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {$cell eq ""} {
        utl::error FLW 224 "$path has no cell $design"
      }
      set lib_ports {}
      foreach port [get_lib_pins -of_objects $cell] {
        if {![$port is_bus]} {
          lappend lib_ports [get_full_name $port]
        }
      }
      if {[lsort $lib_ports] ne $lef_ports} {
        utl::error FLW 225 "the $corner model and the abstract have different ports"
      }

      # Read clock insertion delays
      set file [open $path]
      set text [read $file]
      close $file
      set latencies [regexp -all -inline {timing_type : max_clock_tree_path;[^\}]*?values\("([-0-9.]+)"\)} $text]
      if {[llength $latencies] == 0} {
        utl::error FLW 226 "$path has no clock insertion delay"
      }
      set latency($corner) [lmap {match value} $latencies {set value}]
      puts "$corner model: ports as in the abstract, clock insertion delays $latency($corner) ps"
    }

    # Compare the corners
    # A session with both corners loaded gives the fast model the slow corner's clock to output, so the fast delays must be the shorter.
    foreach slow $latency(slow) fast $latency(fast) {
      if {$fast eq "" || $slow eq "" || $fast >= $slow} {
        utl::error FLW 227 "the fast model's clock insertion delays $latency(fast) are not below the slow model's $latency(slow)"
      }
    }
  }

  check_sdc {
    # Load the database
    set mode $::env(VIEWS_MODE)
    read_corner_libraries slow
    read_db $database

    # Read one copy of the mode
    set ::clock_tree_built 1
    switch $::env(VIEWS_SDC) {
      flat {
        read_checked_sdc $views_dir/${design}_$mode.sdc
      }
      project {
        read_checked_sdc ${project_sdc_prefix}_$mode.sdc
      }
      default {
        utl::error FLW 228 "VIEWS_SDC must be flat or project"
      }
    }

    # Write it back for comparison
    write_sdc -no_timestamp $run_dir/${design}_${mode}_$::env(VIEWS_SDC).sdc
  }

  default {
    utl::error FLW 218 "unknown step '$step'"
  }
}
