# Clock balance after the tree

# Insert a chain of delay buffers ahead of a clock pin
proc insert_delay {iterm count tag} {
  global block delay_master
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pin_name [[$iterm getMTerm] getName]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_${tag}_$index
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  [$inst findITerm $pin_name] connect $net
}

# Find the clock gate that a register's clock pin hangs under
# Tree and delay buffers are passed on the way up. An empty result means the register is ungated.
proc gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Measure the mean latency of each clock gate's registers at the slow corner, in ps
# The result is the clock's mean, a dict of gate name to mean, and the clock pins of the ungated registers.
proc gate_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums {}
  set ungated {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [gate_of [$iterm getNet]]
    if {$gate eq ""} {
      set key ungated
      lappend ungated $iterm
    } else {
      set key [$gate getName]
    }
    dict lappend sums $key [expr {[dict get $corners slow] * 1e12}]
  }
  set result {}
  dict for {key values} $sums {
    dict set result $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list [expr {[dict get $means slow] * 1e12}] $result $ungated]
}

# Measure the latency of the load pin on a macro clock net at the slow corner, in ps
# The net has a plain name, so the timer finds it where an escaped instance name would not match.
proc load_latency {net_name clock} {
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "input"} {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      return [expr {[dict get $times $clock slow] * 1e12}]
    }
  }
  error "no load pin on $net_name"
}

# Insert a chain of delay buffers after a net, ahead of all of its loads
proc insert_delay_after {net count tag} {
  global block delay_master
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  lassign [[lindex [lindex $loads 0] 0] getLocation] x y
  set end $net
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_${tag}_$index
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $end
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set end $output
  }
  foreach load $loads {
    lassign $load inst pin_name
    [$inst findITerm $pin_name] disconnect
    [$inst findITerm $pin_name] connect $end
  }
}
