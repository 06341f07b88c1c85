# Placed design check

source flow/common.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/3_2_detail_place.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/hje_func.sdc"}]
puts "check: $odb_file with $sdc_file"
read_slow_views
read_db $odb_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Refuse empty object queries
# A constraint whose pattern matches nothing would otherwise only warn, and the constraint would be lost.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::check_$command
  proc ::$command {args} [format {
    set found [uplevel 1 [list ::check_%1$s {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      fail "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

# Read the constraints
if {[catch {read_sdc $sdc_file} message]} {
  fail "constraints did not load: $message"
}

# Check constraints
# check_setup must print nothing: no unconstrained endpoint, unclocked register, loop or missing port delay.
# In shift, OpenSTA passes no clock through a clock gate whose test enable is held at 1 and the scan
# multiplexers deselect every D pin, so unclocked registers and unconstrained endpoints are expected there
# and only the other checks apply.
set check_legal [expr {[info exists ::env(CHECK_LEGAL)] ? $::env(CHECK_LEGAL) : 1}]
sta::redirect_string_begin
if {[string match *shift* [file tail $sdc_file]]} {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
} else {
  check_setup -verbose
}
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup reports problems"
}
estimate_parasitics -placement
set unconstrained [sta::endpoint_violation_count max]
puts "check: $unconstrained setup violations at this stage (reported, not judged here)"

# Check macros
# Each macro must be placed, locked, inside the core, in R0 or MY, with its pins on the M4 tracks, and apart
# from every other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    fail "macro $name is off the M4 track grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 21} {
  fail "found [llength $macros] macros, not 21"
}
# Check cell legality once cells are legalized
# Global placement leaves cells off the rows, so only detailed placement is held to the rows and sites.
if {$check_legal && [catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Check supply pins
# Every supply pin of every instance must be on VDD or VSS, and every shape of both nets must reach the grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      if {$open_pins < 20} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are unconnected"
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
# Check that every shape reaches the grid, once cells sit on the follow-pins
foreach net [expr {$check_legal ? {VDD VSS} : {}}] {
  if {[catch {check_power_grid -net $net -error_file $flow_dir/check_$net.rpt} message]} {
    fail "$net grid: $message"
  }
}

# Verdict
if {$failures} {
  puts "check: FAILED with $failures problems"
  exit 1
}
puts "check: PASSED"
