# Scan chain structure

source [file dirname [info script]]/common.tcl

read_corner_views SS
set block [read_design]
set chain_count [optional_setting TARGET_CHAINS 16]
set balance_pct 10.0
set reset_ports [optional_setting TARGET_RESET_PORTS "core_rst_n ctl_rst_n ring_rst_n"]
set ring_clock [optional_setting TARGET_RING_CLOCK ring_clk]

# Sort masters into flip-flops, lockup latches, buffers and inverters
proc master_kind {master} {
  global kind_of
  set name [$master getName]
  if {[info exists kind_of($name)]} {
    return $kind_of($name)
  }
  set kind other
  if {[regexp {^(DFF|SDF)} $name]} {
    set kind flop
  } elseif {[regexp {^DLLx[0-9]+_ASAP7_75t_} $name]} {
    # The stitching places DLLx1, and timing repair may size it up (DLLx3 in run Hr).
    set kind lockup
  } elseif {[regexp {^ICG} $name]} {
    set kind gate
  } else {
    set cell [get_lib_cells -quiet */$name]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
  }
  set kind_of($name) $kind
  return $kind
}

# Find the one signal input and output of a buffer or inverter
proc single_pins {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Trace a clock pin back to its port
# The walk passes buffers, inverters and clock gates, and the port it reaches names the domain.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    switch [master_kind [$inst getMaster]] {
      buffer - inverter {
        set net [[lindex [single_pins $inst] 0] getNet]
      }
      gate {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return "logic at [$inst getName]"
      }
    }
  }
  return "unknown"
}

# Find where a scan path leads from a net
# Buffers and inverters are passed, and each inverter flips the parity. A step ends at a scan input, a lockup
# latch or a scan output port. Functional loads are left alone.
proc next_stops {net} {
  set stops {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item current inversions
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend stops [list port $index $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [master_kind [$inst getMaster]]
      if {$kind eq "flop" && $pin eq "SI"} {
        lappend stops [list flop $inst $inversions]
      } elseif {$kind eq "lockup" && $pin eq "D"} {
        lappend stops [list lockup $inst $inversions]
      } elseif {$kind in {buffer inverter}} {
        set output [lindex [single_pins $inst] 1]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $stops
}

# Find a flip-flop's output net and whether it inverts
proc flop_output {inst} {
  set q [$inst findITerm Q]
  if {$q ne "NULL"} {
    return [list [$q getNet] 0]
  }
  return [list [[$inst findITerm QN] getNet] 1]
}

# Tell whether a flip-flop samples a reset port, which makes it a synchronizer's first stage
proc samples_reset_port {inst} {
  global reset_ports
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $reset_ports} {
        return 1
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || [master_kind [[$driver getInst] getMaster]] ni {buffer inverter}} {
      return 0
    }
    set net [[lindex [single_pins [$driver getInst]] 0] getNet]
  }
  return 0
}

# Walk every chain from scan_in to scan_out
set faults {}
set lengths {}
set missing_lockups 0
set wrong_lockups 0
set idle_lockups 0
set sync_ends 0
foreach inst [$block getInsts] {
  if {[master_kind [$inst getMaster]] eq "flop"} {
    set unchained([$inst getName]) [clock_domain [$inst findITerm CLK]]
  }
}
set flop_total [array size unchained]
set ring_total 0
foreach {name domain} [array get unchained] {
  if {$domain eq $ring_clock} {
    incr ring_total
  }
}
set ring_chained 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops {}
  set previous_domain ""
  set latches {}
  set parity 0
  set ended 0
  while {!$ended} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set where [lmap stop $stops {expr {[lindex $stop 0] eq "port" ? "scan_out\[[lindex $stop 1]\]" : [[lindex $stop 1] getName]}}]
      lappend faults "chain $chain: [llength $stops] successors after [llength $flops] flip-flops at net [$net getName] ($where)"
      break
    }
    lassign [lindex $stops 0] kind target inversions
    set parity [expr {($parity + $inversions) % 2}]
    switch $kind {
      port {
        if {$target != $chain} {
          lappend faults "chain $chain ends at scan_out\[$target\]"
        }
        set ended 1
      }
      lockup {
        lappend latches [clock_domain [$target findITerm CLK]]
        set net [[$target findITerm Q] getNet]
      }
      flop {
        set name [$target getName]
        if {![info exists unchained($name)]} {
          lappend faults "chain $chain: $name is reached twice"
          break
        }
        set domain $unchained($name)
        unset unchained($name)
        if {$domain eq $ring_clock} {
          incr ring_chained
        }

        # Check the lockup latches since the last flip-flop
        if {$previous_domain ne ""} {
          if {$domain ne $previous_domain} {
            if {[llength $latches] != 1} {
              incr missing_lockups
              lappend faults "chain $chain: $previous_domain to $domain at $name with [llength $latches] lockup latches"
            } elseif {[lindex $latches 0] ne $previous_domain} {
              incr wrong_lockups
              lappend faults "chain $chain: lockup latch before $name clocked by [lindex $latches 0], not $previous_domain"
            }
          } elseif {[llength $latches] > 0} {
            incr idle_lockups
            lappend faults "chain $chain: lockup latch before $name within $domain"
          }
        }
        set latches {}
        set previous_domain $domain
        lappend flops $target
        lassign [flop_output $target] net inverting
        set parity [expr {($parity + $inverting) % 2}]
        if {$net eq "NULL"} {
          lappend faults "chain $chain: $name has no output net"
          break
        }
      }
    }
  }
  if {[llength $flops] > 0 && [samples_reset_port [lindex $flops end]]} {
    incr sync_ends
    lappend faults "chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
  }
  lappend lengths [llength $flops]
  puts [format "chain %2d: %6d flip-flops, %s, %s" $chain [llength $flops] \
    [expr {$ended ? "reaches scan_out" : "broken"}] [expr {$parity ? "inverting" : "true"}]]
}

# List the faults
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] > 20} {
  puts "  and [expr {[llength $faults] - 20}] more"
}
set left [array names unchained]
foreach name [lrange [lsort $left] 0 9] {
  puts "  not in a chain: $name ($unchained($name))"
}

# Judge the chains
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set broken [llength [lsearch -all -regexp $faults {successors|ends at|reached twice|no output}]]
report_value "flip-flops in the design" $flop_total
report_value "$ring_clock flip-flops chained, of all" "$ring_chained of $ring_total"
report_figure "chains from scan_in to their own scan_out" "[expr {$chain_count - $broken}] of $chain_count" \
  "$chain_count" [expr {$broken == 0}]
report_figure "flip-flops in no chain" [llength $left] 0 [expr {[llength $left] == 0}]
report_figure "longest chain over shortest" "$longest / $shortest" "+$balance_pct %" \
  [expr {$shortest > 0 && $longest <= $shortest * (1.0 + $balance_pct / 100.0)}]
report_figure "domain changes without one lockup latch" $missing_lockups 0 [expr {$missing_lockups == 0}]
report_figure "lockup latches not on the launching clock" $wrong_lockups 0 [expr {$wrong_lockups == 0}]
report_figure "lockup latches within one domain" $idle_lockups 0 [expr {$idle_lockups == 0}]
report_figure "chains ending on a synchronizer first stage" $sync_ends 0 [expr {$sync_ends == 0}]
finish_check scan_chains
