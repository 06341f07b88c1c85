# Clock outlier repair

# Name the family of a gate
# The copies of a split gate share its enable, so a register may hang under any of them.
proc gate_family {group} {
  regsub {_split_\d+$} $group "" family
  return $family
}

# Move registers that arrive far from their gate's mean onto a nearby leaf net of the same gate
# The tree builder leaves a few registers on a leaf that is far away, behind chains of wire buffers (run F:
# four ring_out registers 100 ps after the ring mean, and up to 21 of the 64 registers of a beat gate copy).
# Each such register takes the nearest leaf net under the same gate or one of its copies whose registers
# arrive within a few picoseconds of that gate's mean.
proc rehang_outliers {clock limit_ps good_ps reach_um} {
  global block
  lassign [::clock_arrival::measure $clock] name pins means
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $units}]

  # Group the registers by gate and by leaf net
  set group_values {}
  set net_values {}
  set register_group {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    # Lockup latches are timed on their falling edge, about 50 ps after the rising one at SS (run K3), and
    # are no sinks that skew is measured on: they neither move nor count in a gate's mean.
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set gate [gate_of $net]
    set group [expr {$gate eq "" ? "ungated" : [$gate getName]}]
    set arrival [expr {[dict get $corners slow] * 1e12}]
    dict lappend group_values $group $arrival
    dict lappend net_values [$net getName] $arrival
    dict set register_group [$iterm getId] [list $iterm $group $arrival]
  }
  set group_mean {}
  dict for {group values} $group_values {
    dict set group_mean $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  # Find the leaf nets that arrive close to their gate's mean
  set good_nets {}
  dict for {net_name values} $net_values {
    set net [$block findNet $net_name]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set gate [gate_of $net]
    set group [expr {$gate eq "" ? "ungated" : [$gate getName]}]
    if {abs($mean - [dict get $group_mean $group]) > $good_ps} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend good_nets [gate_family $group] [list $net $x $y [dict get $group_mean $group]]
      }
    }
  }

  # Move each outlier to the nearest good net
  set moved 0
  set kept 0
  dict for {id entry} $register_group {
    lassign $entry iterm group arrival
    if {abs($arrival - [dict get $group_mean $group]) <= $limit_ps} {
      continue
    }
    lassign [[$iterm getInst] getLocation] rx ry
    set best ""
    set best_distance $reach
    set family [gate_family $group]
    if {[dict exists $good_nets $family]} {
      foreach candidate [dict get $good_nets $family] {
        lassign $candidate net x y mean
        set distance [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$distance < $best_distance && $net ne [$iterm getNet]
            && abs($mean - [dict get $group_mean $group]) <= $good_ps} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      incr kept
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    $iterm disconnect
    [$inst findITerm $pin_name] connect $best
    incr moved
  }
  puts [format "cts: %s, %d registers more than %.0f ps from their gate's mean moved to a nearer leaf, %d left" \
    $clock $moved $limit_ps $kept]
  return $moved
}

# Remove the clock buffers that drive nothing
# Moving an outlier off a leaf behind wire buffers leaves those buffers with no load, and each still loads the
# tree above it. A buffer or inverter on a clock net whose output net has no load is removed with that net,
# and the buffer ahead of it in turn if it then drives nothing. Dummy loads, whose outputs the tree builder
# leaves unconnected, are kept: they balance their leaf's load.
proc remove_idle_clock_buffers {} {
  global block
  set removed 0
  while 1 {
    set idle {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$driver eq "" || $loads > 0} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} {
        continue
      }
      lappend idle [list $driver $net]
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach entry $idle {
      lassign $entry inst net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "cts: removed $removed clock buffers that drove nothing"
  return $removed
}
