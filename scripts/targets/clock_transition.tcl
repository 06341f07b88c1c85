# Clock net transitions

source [file dirname [info script]]/common.tcl

set corner [required_setting TARGET_CORNER]

# End with a failing verdict when nothing can be measured
# The check must still close on its own verdict line, so that a corner or database that cannot be read is a
# failure of the check and not only a stopped session.
proc stop_check {reason} {
  global corner
  puts "  not measured: $reason"
  report_figure "$corner clock transitions measured" no yes 0
  finish_check "clock_transition $corner"
}

# Read the clock limit from the specification's limits
set limits_path [optional_setting TARGET_LIMITS signoff/hje.limits.toml]
if {![file exists $limits_path]} {
  stop_check "limits file $limits_path does not exist"
}
set channel [open $limits_path]
set section ""
set limit ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*\[([A-Za-z0-9_.]+)\]\s*(#.*)?$} $line -> section]} {
    continue
  }
  if {$section eq "limits" && [regexp {^\s*clock_slew_ps\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> limit]} {
    break
  }
}
close $channel
if {![string is double -strict $limit] || $limit <= 0} {
  stop_check "no clock_slew_ps in the \[limits\] table of $limits_path"
}
puts "limit: $limit ps on clock nets, from $limits_path"

# Load the corner as the skew check does
if {$corner ni {SS TT FF}} {
  stop_check "TARGET_CORNER must be SS, TT or FF, not $corner"
}
if {[catch {
  read_corner_views $corner
  set block [read_design]
  check_macro_views $block
  read_constraints $corner
  set_propagated_clock [all_clocks]
  load_parasitics $block
} message]} {
  stop_check "$corner could not be loaded: $message"
}

# Check that the clocks have a tree
# Before clock tree synthesis one net still carries a clock to thousands of pins, so its transition says nothing.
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
  stop_check "no buffer or inverter drives a clock net, so the database has no clock tree yet"
}
puts "clock tree: $tree_buffers buffers and inverters"

# Collect the pins of every clock net
# The timer's clock network runs from each clock port through buffers, inverters and clock gates, so its nets
# hold the port, the inputs and outputs of the tree's own cells and gates, the load buffers that balance the
# leaves, and the register and macro clock pins.
set domains [optional_setting TARGET_CLOCKS "core_clk ctl_clk ring_clk"]
set drivers {}
foreach clock $domains {
  if {[get_clocks -quiet $clock] eq ""} {
    stop_check "the constraints define no clock $clock"
  }
  set domain_pins($clock) {}
  foreach net [sta::find_clk_nets [get_clocks $clock]] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    dict set drivers [$net getName] ""
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      lappend names $name
      if {[$iterm isOutputSignal]} {
        dict set drivers [$net getName] $name
      }
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
      if {[$bterm getIoType] eq "INPUT"} {
        dict set drivers [$net getName] [$bterm getName]
      }
    }
    foreach name $names {
      set net_of($name) [$net getName]
      lappend domain_pins($clock) $name
    }
  }
  if {[llength $domain_pins($clock)] == 0} {
    stop_check "$clock reaches no pin"
  }
}
puts "clock nets: [dict size $drivers]"

# Check that every clock net has parasitics
# A SPEF that leaves a clock net out, or a route that left it open, would time that net as a bare pin load. The
# timer's own annotation report names the drivers without parasitics, each followed by its bare loads where
# only some are annotated. Names are compared without their escapes, because the report keeps them and the
# timer's other commands drop them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed 0
set expected 0
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr expected $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set unannotated([string map {\\ ""} $name]) 1
    incr listed
  } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
    stop_check "unread line in the parasitic annotation report: $line"
  }
}
if {$listed != $expected} {
  stop_check "the parasitic annotation report lists $listed drivers but counts $expected"
}
set bare_nets 0
foreach net [lsort [dict keys $drivers]] {
  set name [dict get $drivers $net]
  if {$name eq "" || [info exists unannotated([string map {\\ ""} $name])]} {
    if {$bare_nets < 10} {
      puts "  no parasitics: net $net driven by [expr {$name eq "" ? "nothing" : $name}]"
    }
    incr bare_nets
  }
}

# Measure the transition at every clock pin
# The slew is the larger of rise and fall at the late analysis, in ps. Clock pins are held here to the clock
# limit, because the timer holds propagated clock pins to the signal limit.
foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name $pin]) 1
}
set measured {}
set unresolved 0
set register_pins 0
foreach clock $domains {
  set worst($clock) 0.0
  foreach name $domain_pins($clock) {
    if {[info exists slew_of($name)]} {
      set worst($clock) [expr {max($worst($clock), $slew_of($name))}]
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "  no timing pin for $name"
      incr unresolved
      continue
    }
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
    if {$slew <= 0.0} {
      puts "  no transition at $name"
      incr unresolved
      continue
    }
    set slew_of($name) $slew
    set worst($clock) [expr {max($worst($clock), $slew)}]
    set register [info exists register_clock([get_full_name $pin])]
    lappend measured [list $slew [get_full_name $pin] $net_of($name) $register]
    incr register_pins $register
  }
}

# List the worst pins
set measured [lsort -real -decreasing -index 0 $measured]
puts "worst clock pins at $corner:"
foreach entry [lrange $measured 0 9] {
  lassign $entry slew name net
  puts [format "  %-60s %6.1f ps  net %s" $name $slew $net]
}

# Judge the clock pins against the limit
set over 0
set register_over 0
set nets_over {}
foreach entry $measured {
  lassign $entry slew name net register
  if {$slew > $limit} {
    incr over
    incr register_over $register
    dict set nets_over $net 1
  }
}
set checked [llength $measured]
foreach clock $domains {
  report_value "$corner $clock clock pins" [llength [lsort -unique $domain_pins($clock)]]
  report_value "$corner $clock worst clock pin transition" [format "%.1f ps" $worst($clock)]
}
report_value "$corner register and macro clock pins among them" $register_pins
report_value "$corner register and macro clock pins over $limit ps" $register_over
report_value "$corner clock nets with a pin over $limit ps" [dict size $nets_over]
report_figure "$corner clock nets without parasitics" $bare_nets 0 [expr {$bare_nets == 0}]
report_figure "$corner clock pins without a measured transition" $unresolved 0 [expr {$unresolved == 0}]
report_figure "$corner clock pins checked" $checked "at least 1" [expr {$checked > 0}]
if {$checked > 0} {
  set worst_slew [lindex $measured 0 0]
  report_figure "$corner worst clock pin transition" [format "%.1f ps" $worst_slew] "$limit ps" \
    [expr {$worst_slew <= $limit}]
}
report_figure "$corner clock pins over $limit ps" $over 0 [expr {$over == 0}]
finish_check "clock_transition $corner"
