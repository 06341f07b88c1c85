# Clock skew per domain

source [file dirname [info script]]/common.tcl

set corner [required_setting TARGET_CORNER]
if {$corner ni {SS FF}} {
  error "TARGET_CORNER must be SS or FF, not $corner"
}
read_corner_views $corner
set block [read_design]
check_macro_views $block
read_constraints $corner
set_propagated_clock [all_clocks]
load_parasitics $block

# Check that the clocks have a tree
# Before clock tree synthesis the only cells on clock nets are the clock gates, and skew means nothing yet.
set tree_buffers 0
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {[$iterm isOutputSignal] && $cell ne ""
        && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      incr tree_buffers
    }
  }
}
if {$tree_buffers == 0} {
  error "no buffer or inverter drives a clock net, so the database has no clock tree yet"
}
puts "clock tree: $tree_buffers buffers and inverters"

# Time the design
sta::find_timing_cmd 1

# Find the late arrival of the rising clock edge at a pin, in ps
proc arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Collect the arrivals of each domain
# Registers are the rising-edge flip-flops. Macro clock pins are kept apart, because their tap is early by
# design. Clock gates and lockup latches are not sinks of the tree and are left out.
set skew_limit 80.0
set ring_window 40.0
set insertion_match 30.0
set domains [optional_setting TARGET_CLOCKS "core_clk ctl_clk ring_clk"]
puts "arrivals: late, rising edge, with the constraints' derates, at $corner"

foreach clock $domains {
  if {[get_clocks -quiet $clock] eq ""} {
    error "the constraints define no clock $clock"
  }
  set falling [all_registers -clock_pins -fall_clock $clock -edge_triggered]
  if {[llength $falling] > 0} {
    error "$clock has [llength $falling] falling-edge registers, which this check does not measure"
  }
  set registers($clock) {}
  set macros($clock) {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros($clock) [arrival_ps $pin]
      set clocked_macro([$inst getName]) 1
    } else {
      lappend registers($clock) [arrival_ps $pin]
    }
  }
  if {[llength $registers($clock)] == 0} {
    error "$clock reaches no register"
  }
}

# Check that every macro is clocked
set unclocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![info exists clocked_macro([$inst getName])]} {
    puts "  no clock at macro [$inst getName]"
    incr unclocked
  }
}
report_value "$corner macros with a clocked pin" [array size clocked_macro]
report_figure "$corner macros without a clocked pin" $unclocked 0 [expr {$unclocked == 0}]

# Judge skew in each domain, without and with the macro pins
foreach clock $domains {
  set values $registers($clock)
  set count [llength $values]
  set insertion($clock) [mean $values]
  report_value "$corner $clock insertion delay, mean of $count registers" [format "%.1f ps" $insertion($clock)]
  report_figure "$corner $clock skew at $count registers" [format "%.1f ps" [spread $values]] \
    "$skew_limit ps" [expr {[spread $values] <= $skew_limit}]
  if {[llength $macros($clock)] > 0} {
    set leads [lmap value $macros($clock) {expr {$insertion($clock) - $value}}]
    set all [concat $values $macros($clock)]
    report_value "$corner $clock macro lead at [llength $leads] pins, least to most" \
      [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    report_figure "$corner $clock skew with the macro pins" [format "%.1f ps" [spread $all]] \
      "$skew_limit ps" [expr {[spread $all] <= $skew_limit}]
  }
}

# Hold every ring register near the ring mean
if {"ring_clk" in $domains} {
  set deviation [tcl::mathfunc::max {*}[lmap value $registers(ring_clk) {
    expr {abs($value - $insertion(ring_clk))}
  }]]
  report_figure "$corner ring_clk largest distance from the ring mean" [format "%.1f ps" $deviation] \
    "$ring_window ps" [expr {$deviation <= $ring_window}]
}

# Match the control tree to the core tree
if {"ctl_clk" in $domains && "core_clk" in $domains} {
  set difference [expr {$insertion(ctl_clk) - $insertion(core_clk)}]
  report_figure "$corner ctl_clk insertion delay less core_clk's" [format "%+.1f ps" $difference] \
    "+-$insertion_match ps" [expr {abs($difference) <= $insertion_match}]
}

finish_check "clock_skew $corner"
