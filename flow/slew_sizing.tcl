# Driver sizing for transitions on global route parasitics

# The next larger drive of a master in its own flavor, or an empty string
# Drives are the xN part of the name (x1, x2, x4f, x6f and so on). Cells that the flow does not use are skipped.
proc next_drive {master_name} {
  if {[info exists ::next_drive_cache($master_name)]} {
    return $::next_drive_cache($master_name)
  }
  set ::next_drive_cache($master_name) ""
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master_name -> stem drive fast flavor]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^[string map {\[ \\\[ \] \\\]} $stem]x(\[0-9\]+)(f?)_ASAP7_75t_${flavor}\$" $name -> other other_fast]} {
        continue
      }
      if {$other > $drive && $other < $best_drive} {
        set best $name
        set best_drive $other
      }
    }
  }
  set ::next_drive_cache($master_name) $best
  return $best
}

# Step up the drivers of signal nets whose transition is over limit_ps on the current parasitics
# Clock drivers, held cells, scan flops and clock gates are left alone. The result is the number resized.
proc size_slow_drivers {limit_ps report} {
  set block [ord::get_db_block]
  set_max_transition $limit_ps [current_design]
  report_check_types -max_slew -violators > $report
  set_max_transition 75 [current_design]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set drivers {}
  set pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    incr pins
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_cells -of_objects $driver] 1
    }
  }
  set resized 0
  foreach cell [dict keys $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    set bigger [next_drive $master_name]
    if {$bigger eq "" || [string match *x1p* $bigger] || [string match DFFHQx4* $bigger]} {
      continue
    }
    replace_cell $cell $bigger
    incr resized
  }
  puts "slew sizing: $pins pins over $limit_ps ps, [dict size $drivers] drivers, $resized stepped up"
  return $resized
}

# Step up the clock buffers and inverters that drive clock nets with a pin over limit_ps
# Clock gates, registers and the delay chains' buffers are left alone. A larger buffer loads the net at its input,
# so a driver is stepped up only where that net is driven by a clock buffer or inverter and its own input
# transition is under three quarters of the limit. Each round then reaches one level further up. The result is
# the number resized.
proc size_slow_clock_drivers {limit_ps report} {
  set_max_transition -clock_path $limit_ps [all_clocks]
  report_check_types -max_slew -violators > $report
  set_max_transition -clock_path 45 [all_clocks]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set drivers {}
  set pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      continue
    }
    incr pins
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_cells -of_objects $driver] 1
    }
  }
  set resized 0
  set held 0
  foreach cell [dict keys $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match clock_delay_* [$inst getName]]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      continue
    }
    set bigger [next_drive $master_name]
    if {$bigger eq "" || [string match *x1p* $bigger]} {
      continue
    }
    set input [$inst findITerm A]
    set feed_driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed_driver [[$iterm getInst] getMaster]
      }
    }
    if {$feed_driver eq "" || ![regexp {^(BUF|INV)} [$feed_driver getName]]} {
      incr held
      continue
    }
    set input_pin [get_pins -quiet [get_full_name $cell]/A]
    if {$input_pin eq "" || [get_property $input_pin slew_max] * 1.0 >= 0.75 * $limit_ps} {
      incr held
      continue
    }
    replace_cell $cell $bigger
    incr resized
  }
  puts "clock sizing: $pins clock pins over $limit_ps ps, [dict size $drivers] drivers, $resized stepped up, $held held for their input net"
  return $resized
}
