# Threshold voltage swaps on a routed database
# The platform's three cell flavors (R, L and SL) have the same size, pins and obstructions in their abstracts
# and differ only in the threshold implant layers, so a cell swapped to another flavor keeps every wire of its
# nets. check_flavor_abstracts proves that for every triplet before a swap is made. The other procedures
# swap the cells on failing paths: setup paths one flavor faster, hold paths one flavor slower, each swap
# kept only if the other check at that cell stays met or does not get worse.

# Flavor steps
proc vt_faster {flavor} {
  return [dict get {R L L SL SL {}} $flavor]
}
proc vt_slower {flavor} {
  return [dict get {SL L L R R {}} $flavor]
}

# Stem and flavor of a standard cell master, or an empty list
proc vt_split {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

# Every flavor triplet has the same abstract apart from its name
# Compares size, site, pins with their layers and shapes, and obstructions other than the implant layers. An
# error stops the stage.
proc vt_master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight] [$master getSite]]
  foreach mterm [$master getMTerms] {
    set pin [list [$mterm getName] [$mterm getSigType] [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    lappend shape $pin
  }
  # The implant shapes are the one difference, by design: RVTN, LVTN or SLVTN and the P ones.
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
    regsub {^S?[LR]VT([NP])$} $layer_name {VT\1} layer_name
    lappend shape obs $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shape
}
proc check_flavor_abstracts {} {
  set db [ord::get_db]
  set stems {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set split [vt_split [$master getName]]
      if {$split ne ""} {
        dict lappend stems [lindex $split 0] $master
      }
    }
  }
  set triplets 0
  set differ {}
  dict for {stem masters} $stems {
    if {[llength $masters] != 3} {
      lappend differ "$stem ([llength $masters] flavors)"
      continue
    }
    set first [vt_master_shape [lindex $masters 0]]
    foreach master [lrange $masters 1 end] {
      if {[vt_master_shape $master] ne $first} {
        lappend differ $stem
        break
      }
    }
    incr triplets
  }
  if {[llength $differ] > 0} {
    error "vt_swap: flavor abstracts differ for [llength $differ] cells, e.g. [lrange $differ 0 4]"
  }
  puts "vt_swap: $triplets flavor triplets have the same size, pins and obstructions"
}

# Every instance's master, place and orientation, by name
proc vt_record_instances {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# Check that the instances are those recorded, in their places, with at most a flavor changed
# Returns the number of instances whose flavor changed; anything else is an error.
proc vt_check_only_flavors {record} {
  set block [ord::get_db_block]
  set count [llength [$block getInsts]]
  if {[dict size $record] != $count} {
    error "vt_swap: the instance count changed from [dict size $record] to $count"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $record $name]} {
      error "vt_swap: $name is new"
    }
    lassign [dict get $record $name] master x y orient
    set now [[$inst getMaster] getName]
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      error "vt_swap: $name moved"
    }
    if {$now ne $master} {
      set split [vt_split $now]
      if {$split eq "" || [lindex $split 0] ne [lindex [vt_split $master] 0]} {
        error "vt_swap: $name changed from $master to $now, not a flavor swap"
      }
      incr swapped
    }
  }
  return $swapped
}

# The number of codes in every net's wire
# A wire's codes are its segments, vias and patch rectangles, so a rewrite of the wires shows in their sum.
proc vt_wire_codes {} {
  set codes 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr codes [$wire count]
    }
  }
  return $codes
}
proc vt_check_wire_codes {before} {
  set now [vt_wire_codes]
  if {$now != $before} {
    error "vt_swap: the wires hold $now codes against $before as routed"
  }
  puts "vt_swap: the wires hold their $now codes as routed"
}

# The cells that a swap may touch
# A standard cell instance whose master has a flavor, that drives no clock net and is not held.
proc vt_swappable {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  if {[vt_split [[$inst getMaster] getName]] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 0
      }
    }
  }
  return 1
}

# The output pins of the cells on a path end's data path
proc vt_path_outputs {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# The worst slack of an instance's output pins, max or min
# The instance is the timer's object: names with brackets differ between the timer and the database.
proc vt_inst_slack {cell kind} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Count of SLVT cells among standard cells (macros, taps and end caps left out)
proc vt_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# One pass of swaps on the failing paths of one kind
# kind max: cells on setup paths go one flavor faster; a swap is undone if the cell's hold slack ends below
# both 0 and its value before. kind min: cells on hold paths go one flavor slower, only where the cell has
# more than guard ps of setup slack, and a swap is undone if that slack ends below margin ps. The SLVT cells
# stay under slvt_cap of the standard cells. Returns the number of swaps kept.
proc vt_swap_pass {kind paths guard margin slvt_cap} {
  set block [ord::get_db_block]
  set other [expr {$kind eq "max" ? "min" : "max"}]
  set path_ends [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count $paths -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return 0
  }
  lassign [vt_slvt_share] slvt standard_cells
  set room [expr {int($slvt_cap * $standard_cells) - $slvt}]
  # The instances are collected before any slack is asked for, since a slack query may search again and free
  # the path ends (a crash in PathExpanded otherwise).
  set candidates {}
  foreach path_end $path_ends {
    foreach pin [vt_path_outputs $path_end] {
      dict set candidates [get_cells -of_objects $pin] 1
    }
  }
  set plan {}
  foreach cell [dict keys $candidates] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![vt_swappable $inst]} {
      continue
    }
    lassign [vt_split [[$inst getMaster] getName]] stem flavor
    set to [expr {$kind eq "max" ? [vt_faster $flavor] : [vt_slower $flavor]}]
    if {$to eq ""} {
      continue
    }
    if {$to eq "SL" && $room <= 0} {
      continue
    }
    set before [vt_inst_slack $cell $other]
    if {$kind eq "min" && $before <= $guard} {
      continue
    }
    if {$to eq "SL"} {
      incr room -1
    }
    dict set plan $cell [list $stem$flavor $stem$to $before]
  }
  dict for {cell swap} $plan {
    replace_cell $cell [lindex $swap 1]
  }
  # The timer is made to time the whole design again: after replace_cell its kept worst slack went stale
  # (report_worst_slack gave -1861 ps on run J where every path was within -16 ps).
  sta::delays_invalid
  set undone 0
  set undo {}
  dict for {cell swap} $plan {
    lassign $swap from to before
    set after [vt_inst_slack $cell $other]
    if {$kind eq "max" && $after < 0 && $after < $before} {
      lappend undo $cell $from
    } elseif {$kind eq "min" && $after < $margin} {
      lappend undo $cell $from
    }
  }
  foreach {cell from} $undo {
    replace_cell $cell $from
    incr undone
  }
  set kept [expr {[dict size $plan] - $undone}]
  puts "vt_swap: $kind pass on [llength $path_ends] paths: [dict size $plan] swaps, $undone undone, $kept kept"
  return $kept
}

# The failing endpoints of each kind and the worst path, from a search of the paths
proc vt_report {} {
  foreach kind {max min} {
    set path_ends [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $path_ends] == 0} {
      puts "vt_swap: $kind, no failing endpoint"
      continue
    }
    set worst [lindex $path_ends 0]
    puts [format "vt_swap: %s, %d failing endpoints, worst %.2f ps, %s to %s" $kind [llength $path_ends] \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
}

# Passes of one kind until nothing is kept or the passes run out
proc vt_swap_repair {kind passes paths guard margin slvt_cap} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set kept [vt_swap_pass $kind $paths $guard $margin $slvt_cap]
    vt_report
    if {$kept == 0} {
      break
    }
  }
}

# The drivers of the signal nets with a pin over its transition limit
# Read from the timer's violator report, so that every corner's limit counts.
proc vt_slew_drivers {} {
  set report [file join [pwd] $::flow_dir vt_slew_violators.rpt]
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set pins 0
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "vt_swap: violator $name is neither a pin nor a port"
    }
    incr pins
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_cells -of_objects $driver] 1
    }
  }
  return [list $pins [dict keys $drivers]]
}

# One pass of swaps on the drivers of nets over the transition limit
# Each driver goes one flavor faster, and the swap is undone if the cell's hold slack ends below both 0 and its
# value before. The SLVT cells stay under slvt_cap of the standard cells. Returns the number of swaps kept.
proc vt_swap_slew_pass {slvt_cap} {
  lassign [vt_slew_drivers] pins drivers
  lassign [vt_slvt_share] slvt standard_cells
  set room [expr {int($slvt_cap * $standard_cells) - $slvt}]
  set plan {}
  foreach cell $drivers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![vt_swappable $inst]} {
      continue
    }
    lassign [vt_split [[$inst getMaster] getName]] stem flavor
    set to [vt_faster $flavor]
    if {$to eq "" || ($to eq "SL" && $room <= 0)} {
      continue
    }
    if {$to eq "SL"} {
      incr room -1
    }
    dict set plan $cell [list $stem$flavor $stem$to [vt_inst_slack $cell min]]
  }
  dict for {cell swap} $plan {
    replace_cell $cell [lindex $swap 1]
  }
  sta::delays_invalid
  set undo {}
  dict for {cell swap} $plan {
    lassign $swap from to before
    set after [vt_inst_slack $cell min]
    if {$after < 0 && $after < $before} {
      lappend undo $cell $from
    }
  }
  foreach {cell from} $undo {
    replace_cell $cell $from
  }
  set kept [expr {[dict size $plan] - [llength $undo] / 2}]
  puts "vt_swap: slew pass on $pins pins over the limit, [llength $drivers] drivers: [dict size $plan] swaps,\
    [expr {[llength $undo] / 2}] undone, $kept kept"
  return $kept
}

# One flavor faster for the clock gates whose enable misses setup
# An ICGx1 has less setup time at its enable in a faster flavor (at SS 57 ps in RVT, 41 ps in LVT and 34 ps in
# SLVT), and its gated clock also comes a few ps earlier, which moves every register below it. So the gates are
# swapped one at a time, and a swap is kept only if the setup TNS improves and the worst setup slack does not get
# worse. Hold is left to the hold swaps that follow. Returns the number of swaps kept.
proc vt_swap_gates {paths slvt_cap} {
  set path_ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count $paths -endpoint_path_count 1]
  set gates {}
  foreach path_end $path_ends {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin lib_pin_name] ne "ENA"} {
      continue
    }
    dict set gates [get_cells -of_objects $pin] 1
  }
  lassign [vt_slvt_share] slvt standard_cells
  set room [expr {int($slvt_cap * $standard_cells) - $slvt}]
  set kept 0
  set tried 0
  foreach cell [dict keys $gates] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [vt_split [[$inst getMaster] getName]] stem flavor
    set to [vt_faster $flavor]
    if {$to eq "" || ($to eq "SL" && $room <= 0)} {
      continue
    }
    set tns [sta::total_negative_slack -max]
    set wns [sta::worst_slack -max]
    replace_cell $cell $stem$to
    sta::delays_invalid
    incr tried
    if {[sta::total_negative_slack -max] > $tns && [sta::worst_slack -max] >= $wns} {
      incr kept
      if {$to eq "SL"} {
        incr room -1
      }
    } else {
      replace_cell $cell $stem$flavor
      sta::delays_invalid
    }
  }
  puts "vt_swap: gate pass on [dict size $gates] clock gates with a failing enable: $tried swaps, $kept kept"
  return $kept
}
