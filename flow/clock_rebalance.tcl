# Clock balance on the global routes

# Remove up to count delay buffers from the chain that ends at a clock pin
# Only a chain buffer whose output feeds this pin alone is taken out. The result is the number removed.
proc remove_delay {iterm count} {
  global block
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set input [[$driver findITerm A] getNet]
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set iterm [$inst findITerm $pin_name]
    $iterm connect $input
    incr removed
  }
  return $removed
}

# Move a branch's clock by whole delay steps
# A branch offset from its target by more than 0.7 of a step gets delay buffers ahead of the pin if early, and
# loses buffers of its balance chain if late. The result is the change in buffers.
proc shift_branch {iterm offset tag} {
  global delay_step
  set count [expr {int(abs($offset) / $delay_step + 0.3)}]
  if {$count == 0} {
    return 0
  }
  if {$offset < 0} {
    insert_delay $iterm $count $tag
    return $count
  }
  return [expr {-[remove_delay $iterm $count]}]
}

# Balance core_clk's branches again on the current parasitics
# Each gate's driver, each ungated register and each macro clock buffer is brought towards the register mean
# (the macros to 20 ps ahead of it, as the tree stage sets them).
proc rebalance_branches {tag} {
  global block macro_lead
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set sums {}
  set ungated {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set latency [expr {[dict get $corners slow] * 1e12}]
    set gate [gate_of [$iterm getNet]]
    if {$gate eq ""} {
      lappend ungated [list $iterm $latency]
    } else {
      dict lappend sums [$gate getName] $latency
    }
  }
  set added 0
  set removed 0
  set index 0
  dict for {gate values} $sums {
    set latency [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set clock_net [[[$block findInst $gate] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match gate_clock_driver_* [$driver getName]]} {
      error "rebalance: $gate has no gate driver"
    }
    set change [shift_branch [$driver findITerm A] [expr {$latency - $mean}] ${tag}_[incr index]]
    incr [expr {$change > 0 ? "added" : "removed"}] [expr {abs($change)}]
  }
  foreach item $ungated {
    lassign $item iterm latency
    set change [shift_branch $iterm [expr {$latency - $mean}] ${tag}_[incr index]]
    incr [expr {$change > 0 ? "added" : "removed"}] [expr {abs($change)}]
  }
  for {set macro 0} {[$block findInst macro_clock_buffer_$macro] ne "NULL"} {incr macro} {
    set latency [load_latency macro_clock_net_$macro core_clk]
    set buffer [$block findInst macro_clock_buffer_$macro]
    set change [shift_branch [$buffer findITerm A] [expr {$latency - ($mean - $macro_lead)}] ${tag}_[incr index]]
    incr [expr {$change > 0 ? "added" : "removed"}] [expr {abs($change)}]
  }
  puts [format "rebalance: core mean %.1f ps, %d gates, %d ungated registers, %d macros, %d delay buffers added, %d removed" \
    $mean [dict size $sums] [llength $ungated] $macro $added $removed]

  # Bring ctl_clk's tree to the core mean
  # The tree stage sets ctl_clk's delay chain on placement parasitics, and on run L's routes its registers
  # arrived 42 ps ahead of the core mean at SS, against the 30 ps allowed. Delay buffers go ahead of its port
  # buffer, as at the tree stage.
  set ctl_mean [mean_clock_arrival ctl_clk slow]
  set count [expr {int(($mean - $ctl_mean) / $::delay_step + 0.3)}]
  if {$count > 0} {
    insert_delay_after [[$block findBTerm ctl_clk] getNet] $count ${tag}_ctl
  }
  puts [format "rebalance: ctl mean %.1f ps, %d delay buffers added" $ctl_mean [expr {max($count, 0)}]]
}
