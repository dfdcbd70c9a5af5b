# Upsize the drivers of slew violations that repair_design leaves
#
# Synthesis keeps the module boundaries, so a constant that one module drives into another is not folded: inside the receiving module, an inverter of the constant can drive forty pins. The timer treats such a net as constant and repair_design leaves it alone, yet its slew still counts against Liberty's limit. This procedure reads the slew violations that remain, and gives each violating net's driver a stronger cell of the same function and threshold voltage, a few rounds at most.

proc upsize_slew_drivers {rounds} {
  set db [ord::get_db]
  for {set round 1} {$round <= $rounds} {incr round} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 200 "slew violation on a pin that the timer cannot find: $pin_name"
      }
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set iterator [$net pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver] && ![$other is_top_level_port]} {
          dict set drivers [get_full_name [$other instance]] 1
        }
      }
      $iterator finish
    }
    if {[dict size $drivers] == 0} {
      puts "slew upsizing round $round: no violations left"
      return
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*x)([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> stem drive suffix vt]} {
        puts "slew upsizing: no larger size for $name ($master)"
        continue
      }
      # The smallest size with at least four times the drive, else the largest there is
      set best ""
      set best_drive 0
      set largest ""
      set largest_drive 0
      foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
          if {![regexp "^[string map {( \\( ) \\)} $stem](\[0-9\]+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> size]} {
            continue
          }
          if {$size <= $drive} {
            continue
          }
          if {$size > $largest_drive} {
            set largest $candidate
            set largest_drive $size
          }
          if {$size >= 4 * $drive && ($best eq "" || $size < $best_drive)} {
            set best $candidate
            set best_drive $size
          }
        }
      }
      if {$best eq ""} {
        set best $largest
      }
      if {$best eq ""} {
        puts "slew upsizing: no larger size for $name ($master)"
        continue
      }
      puts "slew upsizing round $round: $name $master -> [$best getName]"
      $inst swapMaster $best
      incr changed
    }
    if {$changed == 0} {
      return
    }
  }
}
