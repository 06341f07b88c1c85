# Buffer account

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(ACCOUNT_STAGE)] ? $::env(ACCOUNT_STAGE) : "4_3_cts_repair"}]
set stages {2_4_pdn 3_1_global_place 3_2_detail_place 4_1_scan_chains 4_2_cts 4_3_cts_repair
  5_1_global_route 5_2_detail_route 5_3_eco}
set stage_index [lsearch -exact $stages $stage]
if {$stage_index < 1} {
  error "buffer_account: stage $stage is not one of [lrange $stages 1 end]"
}
set database $flow_dir/$stage.odb
if {![file exists $database]} {
  error "buffer_account: $database does not exist"
}

# Name prefixes of the cells that each step inserts
# The first matching pattern wins. A buffer or inverter whose name matches none stops the report.
set origins {
  {^_[0-9]+_$}                        synthesis
  {^clkbuf_}                          "clock_tree_synthesis (clkbuf)"
  {^clkload[0-9]+$}                   "clock_tree_synthesis dummy loads (clkload)"
  {^delaybuf_[0-9]+_}                 "clock_tree_synthesis level balancing (delaybuf)"
  {^clock_delay_[0-9]+_[0-9]+$}       "gated branch balancing (clock_delay)"
  {^(core|ctl|ring)_clk_port_buffer$} "clock port buffers (port_buffer)"
  {^gate_clock_driver_[0-9]+$}        "clock gate drivers (gate_clock_driver)"
  {^macro_clock_buffer_[0-9]+$}       "macro clock taps (macro_clock_buffer)"
  {^scan_(in|out)_buffer_[0-9]+$}     "scan port buffers (scan_in/out_buffer)"
  {^input[0-9]+$}                     "buffer_ports (input)"
  {^output[0-9]+$}                    "buffer_ports (output)"
  {^place[0-9]+$}                     "global_placement timing repair (place)"
  {^wire[0-9]+$}                      "repair_design long wire (wire)"
  {^load_slew[0-9]+$}                 "repair_design slew and load (load_slew)"
  {^max_cap[0-9]+$}                   "repair_design capacitance (max_cap)"
  {^fanout[0-9]+$}                    "repair_design fanout (fanout)"
  {^max_length[0-9]*$}                "repair_design max length (max_length)"
  {^rebuffer[0-9]+$}                  "repair_timing rebuffer (rebuffer)"
  {^split[0-9]+$}                     "repair_timing split load (split)"
  {^clone[0-9]+$}                     "repair_timing clone (clone)"
  {^hold[0-9]+$}                      "repair_timing hold (hold)"
}
set clock_origin_pattern {^(clkbuf_|clkload|delaybuf|clock_delay_|gate_clock_driver_|macro_clock_buffer_|[a-z]+_clk_port_buffer$)}

proc origin_of {name} {
  global origins
  foreach {pattern origin} $origins {
    if {[regexp $pattern $name]} {
      return $origin
    }
  }
  if {[unit_of_name $name] ne ""} {
    return synthesis
  }
  error "buffer_account: no step is known for the buffer or inverter named $name"
}

# Find the unit in a hierarchical name
proc unit_of_name {name} {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.} $name -> lane]} {
    return "g_lane\[$lane\].u_lane"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Load the database
puts "buffer_account: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the stage that first holds each cell name
# Each earlier stage's database is read on its own and only its cell names are kept.
array set first_stage {}
foreach earlier [lrange $stages 0 [expr {$stage_index - 1}]] {
  set path $flow_dir/$earlier.odb
  if {![file exists $path]} {
    error "buffer_account: $path does not exist, so cells cannot be given the stage that inserted them"
  }
  puts "buffer_account: reading cell names of $path"
  set side [odb::dbDatabase_create]
  odb::read_db $side $path
  foreach inst [[[$side getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![info exists first_stage($name)]} {
      set first_stage($name) $earlier
    }
  }
  odb::dbDatabase_destroy $side
}

# Sort the cells
set instances [$block getInsts]
set repeaters {}
array set origin {}
foreach inst $instances {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_repeater $master]} {
    continue
  }
  set name [$inst getName]
  set origin($inst) [origin_of $name]
  lappend repeaters $inst
}
puts "buffer_account: [llength $instances] cells, [llength $repeaters] buffers and inverters"

# Decide which cells a net passes through
# Every buffer is passed, and so is every inverter that the flow inserted. Inverters from synthesis are logic.
proc transparent {inst} {
  global origin
  if {![info exists origin($inst)]} {
    return 0
  }
  if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
    return 1
  }
  expr {$origin($inst) ne "synthesis"}
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    if {($direction eq "out" && $output) || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc repeater_input {inst} {
  set pins [signal_pins $inst in]
  if {[llength $pins] != 1} {
    error "buffer_account: [$inst getName] ([[$inst getMaster] getName]) has [llength $pins] inputs"
  }
  set net [[lindex $pins 0] getNet]
  if {$net eq "NULL"} {
    error "buffer_account: the input of [$inst getName] is not connected"
  }
  return [lindex $pins 0]
}

proc repeater_output {inst} {
  set pins [signal_pins $inst out]
  if {[llength $pins] != 1} {
    error "buffer_account: [$inst getName] ([[$inst getMaster] getName]) has [llength $pins] outputs"
  }
  return [[lindex $pins 0] getNet]
}

# Return the driver of a net as {inst ITERM} or {port NAME}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName]]
    }
  }
  return [list none [$net getName]]
}

# Give every cell a unit
# Named cells (registers, gates, macros) carry their unit. Every other logic cell takes the unit of the nearest
# named cell in logic levels, and at equal distance that of a cell that feeds it. Buffer chains count as one
# wire, so that a long chain does not hand its loads to another unit.
proc logic_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[transparent $inst]} {
      set below [repeater_output $inst]
      if {$below ne "NULL"} {
        lappend loads {*}[logic_loads $below]
      }
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

proc logic_driver {net} {
  lassign [net_driver $net] kind driver
  while {$kind eq "inst" && [transparent [$driver getInst]]} {
    lassign [net_driver [[repeater_input [$driver getInst]] getNet]] kind driver
  }
  expr {$kind eq "inst" ? [$driver getInst] : ""}
}

array set unit {}
set frontier {}
foreach inst $instances {
  set name_unit [unit_of_name [$inst getName]]
  if {$name_unit ne ""} {
    set unit($inst) $name_unit
    lappend frontier $inst
  }
}
set named [llength $frontier]
set labelled 0
while {[llength $frontier] > 0} {
  set next_frontier {}
  foreach inst $frontier {
    foreach iterm [signal_pins $inst out] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [logic_loads $net] {
        if {![info exists unit($load)]} {
          set unit($load) $unit($inst)
          lappend next_frontier $load
        }
      }
    }
  }
  foreach inst $frontier {
    foreach iterm [signal_pins $inst in] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [logic_driver $net]
      if {$driver ne "" && ![info exists unit($driver)]} {
        set unit($driver) $unit($inst)
        lappend next_frontier $driver
      }
    }
  }
  incr labelled [llength $next_frontier]
  set frontier $next_frontier
}
puts "buffer_account: $named named cells, $labelled more given the unit of the nearest named cell"

# Find the driver at the head of a buffer chain
# The result is {kind driver net pin}, where kind is inst or port.
array set root_memo {}
proc chain_root {inst} {
  global root_memo
  if {[info exists root_memo($inst)]} {
    return $root_memo($inst)
  }
  set net [[repeater_input $inst] getNet]
  lassign [net_driver $net] kind driver
  if {$kind eq "inst" && [transparent [$driver getInst]]} {
    set root [chain_root [$driver getInst]]
  } elseif {$kind eq "inst"} {
    set root [list inst [$driver getInst] $net [[$driver getMTerm] getName]]
  } elseif {$kind eq "port"} {
    set root [list $kind $driver $net $driver]
  } else {
    error "buffer_account: the chain through [$inst getName] has no driver on net [$net getName]"
  }
  set root_memo($inst) $root
  return $root
}

# Name the kind of a sink pin
proc pin_kind {inst pin} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "macro input"
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    return "clock gate $pin"
  }
  if {[string match scan_lockup_* [$inst getName]]} {
    return "scan input (SI)"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
    switch -- $pin {
      SI { return "scan input (SI)" }
      SE { return "scan enable (SE)" }
      D { return "data input (D)" }
      CLK { return "clock pin" }
      default { return "register $pin" }
    }
  }
  return "logic input"
}

# Summarize the sinks below a net
# A summary is {sinks scan_sinks port_sinks units pins}, where units and pins count sinks by unit and pin.
array set sink_memo {}
proc net_sinks {net} {
  global sink_memo unit
  if {[info exists sink_memo($net)]} {
    return $sink_memo($net)
  }
  set sinks 0
  set scan 0
  set ports 0
  set units {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[transparent $inst]} {
      set below [repeater_output $inst]
      if {$below eq "NULL"} {
        continue
      }
      lassign [net_sinks $below] below_sinks below_scan below_ports below_units below_pins
      incr sinks $below_sinks
      incr scan $below_scan
      incr ports $below_ports
      dict for {key count} $below_units {
        dict incr units $key $count
      }
      dict for {key count} $below_pins {
        dict incr pins $key $count
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    incr sinks
    if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} {
      incr scan
    }
    dict incr units [expr {[info exists unit($inst)] ? $unit($inst) : "none"}]
    dict incr pins [pin_kind $inst $pin]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
      incr ports
      set port [$bterm getName]
      if {[string match scan_out* $port]} {
        incr scan
      }
      dict incr units [expr {[string match ring_out* $port] ? "u_ring" : "port"}]
      dict incr pins "output port"
    }
  }
  set summary [list $sinks $scan $ports $units $pins]
  set sink_memo($net) $summary
  return $summary
}

# Sort a buffer into a net class
set fanout_limit 32
proc net_class {inst} {
  global origin unit clock_origin_pattern fanout_limit
  set name [$inst getName]
  if {[regexp $clock_origin_pattern $name]} {
    return "clock tree"
  }
  lassign [chain_root $inst] kind root root_net root_pin
  if {[$root_net getSigType] eq "CLOCK" || $root_pin eq "GCLK" || $root_pin in {core_clk ctl_clk ring_clk}} {
    return "clock tree"
  }
  if {$origin($inst) eq "repair_timing hold (hold)"} {
    return "hold"
  }
  lassign [net_sinks [repeater_output $inst]] sinks scan ports units
  if {$sinks > 0 && $scan == $sinks} {
    return "scan links"
  }
  if {$kind eq "port" && [string match scan_in* $root]} {
    return "scan links"
  }
  if {$kind eq "port" && $root eq "scan_en"} {
    return "scan enable"
  }
  lassign [net_sinks $root_net] tree_sinks
  if {$tree_sinks >= $fanout_limit} {
    return "fanout trees"
  }
  set root_unit [root_unit $inst]
  if {$root_unit eq "u_ring" || [dict exists $units u_ring] || ($kind eq "port" && [string match ring_in* $root])} {
    return "ring corridor"
  }
  if {$root_unit eq "u_xbar" || [dict exists $units u_xbar]} {
    return "crossbar buses"
  }
  set crossing 0
  set lane 0
  dict for {sink_unit count} $units {
    if {$sink_unit ne $root_unit} {
      set crossing 1
      if {[string match g_lane* $sink_unit] || [string match g_lane* $root_unit]} {
        set lane 1
      }
    }
  }
  if {$lane} {
    return "lane buses"
  }
  if {$kind eq "port" || $ports > 0} {
    return "port connections"
  }
  if {$crossing} {
    return "other, between units"
  }
  return "other, within a unit"
}

# Give a buffer the unit of its chain's driver
# A chain driven from a port, or from a cell without a unit, takes the unit that most of the buffer's own sinks
# belong to. A dummy load of the clock tree, which has no sinks, takes that of the sinks beside it.
proc root_unit {inst} {
  global unit
  lassign [chain_root $inst] kind root
  if {$kind eq "inst" && [info exists unit($root)]} {
    return $unit($root)
  }
  foreach net [list [repeater_output $inst] [[repeater_input $inst] getNet]] {
    if {$net eq "NULL"} {
      continue
    }
    set best ""
    set best_count 0
    dict for {sink_unit number} [lindex [net_sinks $net] 3] {
      if {$sink_unit ni {none port} && $number > $best_count} {
        set best $sink_unit
        set best_count $number
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  # A repeater between a clock port and the root of its tree drives only tree buffers, which have no unit.
  if {$kind eq "port" && $root in {core_clk ctl_clk ring_clk}} {
    return "clock ports"
  }
  error "buffer_account: no unit can be found for [$inst getName] (chain from $kind [expr {$kind eq "inst" ? [$root getName] : $root}])"
}

# Measure the wire from the previous buffer of a chain
proc link_length {inst} {
  global dbu
  set input [repeater_input $inst]
  lassign [net_driver [$input getNet]] kind driver
  if {$kind ne "inst" || ![transparent [$driver getInst]]} {
    return ""
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$input getAvgXY] found ix iy
  expr {(abs($dx - $ix) + abs($dy - $iy)) / double($dbu)}
}

# Account every inserted buffer and inverter
set classes {"clock tree" hold "scan links" "scan enable" "fanout trees" "ring corridor" "crossbar buses" "lane buses"
  "port connections" "other, between units" "other, within a unit"}
set class_labels {clock hold scan scan_en fanout ring xbar lane port between within}
array set count {}
array set area {}
array set links {}
array set small {}
set hold_pins {}
set tree_count {}
set tree_steps {}
set tree_unit {}
set tree_small {}
set total_count 0
set total_area 0.0
set synthesis_count 0
set synthesis_area 0.0
set done 0
foreach inst $repeaters {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$origin($inst) eq "synthesis"} {
    incr synthesis_count
    set synthesis_area [expr {$synthesis_area + $cell_area}]
    continue
  }
  set name [$inst getName]
  set inserted [expr {[info exists first_stage($name)] ? $first_stage($name) : $stage}]
  set step "$inserted $origin($inst)"
  set class [net_class $inst]
  if {$class ni $classes} {
    error "buffer_account: [$inst getName] fell into the unknown class $class"
  }
  set owner [root_unit $inst]
  foreach key [list "step,$step" "unit,$owner" "class,$class" "cross,$owner,$class"] {
    if {![info exists count($key)]} {
      set count($key) 0
      set area($key) 0.0
      set small($key) 0
    }
    incr count($key)
    set area($key) [expr {$area($key) + $cell_area}]
    if {[string match BUFx2_* [$master getName]]} {
      incr small($key)
    }
  }
  set tree [list [lindex [chain_root $inst] 2] $class]
  dict incr tree_count $tree
  dict set tree_unit $tree [expr {[lindex [chain_root $inst] 0] eq "port" ? "(port)" : $owner}]
  dict incr tree_small $tree [string match BUFx2_* [$master getName]]
  if {![regexp {^[a-z_]+?(?=_?[0-9])} $name prefix]} {
    set prefix $name
  }
  dict set tree_steps $tree $prefix \
    [expr {[dict exists $tree_steps $tree $prefix] ? [dict get $tree_steps $tree $prefix] + 1 : 1}]
  set length [link_length $inst]
  if {$length ne ""} {
    lappend links(step,$step) $length
    lappend links(class,$class) $length
    lappend links(unit,$owner) $length
  }
  if {$class eq "hold"} {
    set pins [lindex [net_sinks [repeater_output $inst]] 4]
    set kinds [dict keys $pins]
    dict incr hold_pins [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  }
  incr total_count
  set total_area [expr {$total_area + $cell_area}]
  if {[incr done] % 5000 == 0} {
    puts "buffer_account: $done buffers sorted"
  }
}

# Check the sums
foreach group {step unit class} {
  set sum 0
  foreach key [array names count $group,*] {
    incr sum $count($key)
  }
  if {$sum != $total_count} {
    error "buffer_account: the $group table holds $sum buffers, not $total_count"
  }
}

# Write the tables
set lines {}
proc median {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  set sorted [lsort -real $values]
  format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc table {title group order} {
  global count area small links lines total_count
  lappend lines "" $title
  lappend lines [format "  %-58s %7s %9s %6s %7s %9s" "" cells "area um2" share BUFx2 "link um"]
  foreach key $order {
    if {![info exists count($group,$key)]} {
      continue
    }
    set values [expr {[info exists links($group,$key)] ? $links($group,$key) : {}}]
    lappend lines [format "  %-58s %7d %9.1f %5.1f%% %7d %9s" $key $count($group,$key) $area($group,$key) \
      [expr {100.0 * $count($group,$key) / $total_count}] $small($group,$key) [median $values]]
  }
}
set step_order {}
foreach key [lsort [array names count step,*]] {
  lappend step_order [string range $key 5 end]
}
set unit_order {}
foreach key [lsort [array names count unit,*]] {
  lappend unit_order [string range $key 5 end]
}
lappend lines "buffer account of $database"
lappend lines [format "  %d cells, %d buffers and inverters inserted by the flow (%.1f um2), %d from synthesis (%.1f um2)" \
  [llength $instances] $total_count $total_area $synthesis_count $synthesis_area]
lappend lines "  link um is the median wire from the previous buffer of the same chain"
table "by step (stage where the name first appears, and prefix)" step $step_order
table "by unit (unit of the driver at the head of the chain)" unit $unit_order
table "by net class" class $classes
lappend lines "" "by unit and net class (cells)"
set header [format "  %-20s" unit]
foreach label $class_labels {
  append header [format " %8s" $label]
}
lappend lines $header
foreach owner $unit_order {
  set row [format "  %-20s" $owner]
  foreach class $classes {
    append row [format " %8s" [expr {[info exists count(cross,$owner,$class)] ? $count(cross,$owner,$class) : "-"}]]
  }
  lappend lines $row
}
lappend lines "" "hold buffers by the kind of pin that their sinks are"
dict for {kind number} $hold_pins {
  lappend lines [format "  %-24s %7d" $kind $number]
}
set tree_rows [expr {[info exists ::env(ACCOUNT_TREES)] ? $::env(ACCOUNT_TREES) : 6}]
lappend lines "" "largest buffer trees of each net class (buffers of that class only, sinks of the whole tree)"
lappend lines [format "  %-22s %-30s %-18s %7s %6s %6s  %s" class "driver net" unit buffers BUFx2 sinks prefixes]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $tree_count]
foreach class $classes {
  set shown 0
  foreach {tree number} $ranked {
    lassign $tree root tree_class
    if {$tree_class ne $class} {
      continue
    }
    set mix {}
    dict for {prefix number_of} [dict get $tree_steps $tree] {
      lappend mix "$prefix $number_of"
    }
    lappend lines [format "  %-22s %-30s %-18s %7d %6d %6d  %s" $class [$root getName] [dict get $tree_unit $tree] \
      $number [dict get $tree_small $tree] [lindex [net_sinks $root] 0] [join $mix ", "]]
    if {[incr shown] == $tree_rows} {
      break
    }
  }
}
foreach line $lines {
  puts $line
}
if {[info exists ::env(ACCOUNT_REPORT)]} {
  set file [open $::env(ACCOUNT_REPORT) w]
  puts $file [join $lines \n]
  close $file
  puts "buffer_account: wrote $::env(ACCOUNT_REPORT)"
}
puts "buffer_account: done"
