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

# Split a clock gate whose registers spread wide
# The registers are sorted west to east and cut into groups of at most size. The first group stays on the
# gate, which moves to the group's centre, and each other group gets a copy of the gate at its own centre,
# with the same clock, enable and test enable. Detailed placement legalizes them afterwards.
proc split_gate {gate size} {
  global block
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  set count [llength $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups < 2} {
    return 0
  }
  set sinks [lsort -integer -index 0 $sinks]
  set master [$gate getMaster]
  set first [lrange $sinks 0 [expr {$count / $groups - 1}]]
  set sum_x 0
  set sum_y 0
  foreach member $first {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  $gate setLocation [expr {$sum_x / [llength $first]}] [expr {$sum_y / [llength $first]}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set name [$gate getName]_split_$group
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y inst pin_name
      [$inst findITerm $pin_name] disconnect
      [$inst findITerm $pin_name] connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
  return [expr {$groups - 1}]
}
