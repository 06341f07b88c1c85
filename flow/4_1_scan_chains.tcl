# Scan chain stitching

source flow/common.tcl
read_slow_views
read_db $flow_dir/3_2_detail_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

# Find the clock port behind a clock pin
# Clock nets pass only through clock gates and buffers before the tree is built.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    switch -glob -- [$master getName] {
      ICG* { set input CLK }
      BUF* - HB* { set input A }
      default { return "" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Sort the scan flip-flops by clock domain
set domains {core_clk ctl_clk ring_clk}
foreach domain $domains {
  set flops($domain) {}
}
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain ni $domains} {
    error "scan: [$inst getName] is clocked from '$domain', which is no functional clock port"
  }
  lappend flops($domain) $inst
  incr total
}
foreach domain $domains {
  puts "scan: $domain [llength $flops($domain)] flip-flops"
}

# Order each domain along a serpentine, one clock gate's registers at a time
# Vertical stripes of 8 um are walked south to north and north to south in turn, so neighbours in a chain
# stand close together. The registers behind one gate follow one another, at the place of their centre,
# because a link between two gates' subtrees shares only the clock path near the root. With the grade's
# derates that leaves a link less hold credit than its clock-to-output covers, and nearly every hold miss
# of run D was such a link. An ungated register is a group of its own.
set stripe [expr {8.0 * $dbu}]
proc serpentine_key {x y stripe} {
  set column [expr {int($x / $stripe)}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}
foreach domain $domains {
  set dom_order($domain) {}
  set groups {}
  foreach inst $flops($domain) {
    set clock_net [[$inst findITerm CLK] getNet]
    set gated 0
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    dict lappend groups [expr {$gated ? [$clock_net getName] : [$inst getName]}] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    set inner {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend inner [concat [serpentine_key $x $y $stripe] [list $inst]]
    }
    set count [llength $members]
    set inner [lsort -integer -index 0 [lsort -real -index 1 $inner]]
    lappend keyed [concat [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $stripe] [list $inner]]
  }
  foreach group [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    foreach entry [lindex $group 2] {
      lappend dom_order($domain) [lindex $entry 2]
    }
  }
}

# Place the control and ring registers inside chains
# Every chain starts and ends on a core_clk register, so that scan_in and scan_out meet only core_clk
# registers and no scan port crosses a clock domain in function. The ring's 1,090 registers outnumber a
# chain's 901, so the ring is cut into its west and east halves along its serpentine: the west half goes
# into the first chain and the east half into the last, which walk the westmost and the eastmost core
# stripes, and the control registers go into the chain that passes nearest to them. Each block enters its
# chain after the core register nearest to its first register, at least 20 registers from either end.
proc inst_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set ring_half [expr {[llength $dom_order(ring_clk)] / 2}]
set blocks [list [lrange $dom_order(ring_clk) 0 [expr {$ring_half - 1}]] [lrange $dom_order(ring_clk) $ring_half end] \
  $dom_order(ctl_clk)]
set core_order $dom_order(core_clk)
set chain_slices {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_slices [list [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count}]]
}
# The control block's chain: the one whose core registers pass nearest to its centre
set sum_x 0
set sum_y 0
foreach inst $dom_order(ctl_clk) {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set ctl_x [expr {$sum_x / [llength $dom_order(ctl_clk)]}]
set ctl_y [expr {$sum_y / [llength $dom_order(ctl_clk)]}]
set best_index 0
set best_distance -1
set index 0
foreach inst $core_order {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $ctl_x) + abs($y - $ctl_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set best_distance $distance
    set best_index $index
  }
  incr index
}
# Chain 0 takes the ring's west half, the last chain its east half, and the control block goes to the chain
# that holds its nearest core register, counted with the west half ahead of it.
set ctl_chain [expr {min($chain_count - 2, max(1, ($best_index + [llength [lindex $blocks 0]]) * $chain_count / $total))}]
set inserts [dict create 0 [lindex $blocks 0] $ctl_chain [lindex $blocks 2] [expr {$chain_count - 1}] [lindex $blocks 1]]
set order {}
set core_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chain_slices $chain] start end
  set inserted [expr {[dict exists $inserts $chain] ? [dict get $inserts $chain] : {}}]
  set core_count [expr {$end - $start - [llength $inserted]}]
  set core_part [lrange $core_order $core_next [expr {$core_next + $core_count - 1}]]
  incr core_next $core_count
  if {[llength $inserted] == 0} {
    lappend order {*}$core_part
    continue
  }
  set margin 20
  if {$core_count < 2 * $margin} {
    error "scan: chain $chain has only $core_count core registers around a block of [llength $inserted]"
  }
  set at $margin
  set best -1
  for {set k $margin} {$k <= $core_count - $margin} {incr k} {
    set distance [inst_distance [lindex $core_part [expr {$k - 1}]] [lindex $inserted 0]]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set at $k
    }
  }
  lappend order {*}[lrange $core_part 0 [expr {$at - 1}]] {*}$inserted {*}[lrange $core_part $at end]
  puts [format "scan: chain %d takes %d %s registers after core register %d, %.1f um from it" $chain [llength $inserted] \
    [clock_source [[[lindex $inserted 0] findITerm CLK] getNet]] $at [expr {$best / double($dbu)}]]
}
if {$core_next != [llength $core_order] || [llength $order] != $total} {
  error "scan: placed $core_next of [llength $core_order] core registers and [llength $order] of $total in all"
}

# Keep synchronizer first stages away from chain ends
# Sign-off's crossing check fails a chain that ends on a synchronizer's first stage.
proc is_first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {^u_(core|ctl|ring)_sync[./]stage\[0\]} $name]
}
set first_stages 0
foreach inst $order {
  if {[is_first_stage $inst]} {
    incr first_stages
  }
}
if {$first_stages != 3} {
  error "scan: found $first_stages synchronizer first stages, expected 3"
}

# Link each first stage straight into its own second stage
# Sign-off's crossing check also fails a first stage whose QN feeds anything but its second stage: on run J
# the chain crossed into another domain after u_ring_sync.stage[0], so its QN fed scan_lockup_1 too. Each
# first stage now sits just before its second stage in the order, whose SI it then drives, and a cut between
# them below moves by one.
proc second_stage_of {inst order} {
  set name [string map {\\ {}} [$inst getName]]
  regexp {^(u_(core|ctl|ring)_sync[./]stage)\[0\]} $name -> stem
  foreach other $order {
    if {[string first "$stem\[1\]" [string map {\\ {}} [$other getName]]] == 0} {
      return $other
    }
  }
  error "scan: no second stage for [$inst getName]"
}
foreach inst $order {
  if {![is_first_stage $inst]} {
    continue
  }
  set second [second_stage_of $inst $order]
  set order [lsearch -all -inline -not -exact $order $inst]
  set order [linsert $order [lsearch -exact $order $second] $inst]
}

# Cut the order into chains of equal length
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  if {$end < $total && [is_first_stage [lindex $order [expr {$end - 1}]]]} {
    incr end
  }
  set members [lrange $order $start [expr {$end - 1}]]
  foreach end_inst [list [lindex $members 0] [lindex $members end]] {
    set end_domain [clock_source [[$end_inst findITerm CLK] getNet]]
    if {$end_domain ne "core_clk"} {
      error "scan: chain $chain starts or ends on [$end_inst getName], clocked from $end_domain"
    }
  }
  lappend chains $members
  set start $end
}

# Find a pin's net, making one if the pin is open
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Place a new cell beside an existing one
# Detailed placement legalizes it afterwards.
proc place_beside {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Place a new cell at the nearest core point to a port
proc place_at_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  place_beside $inst [list $x $y]
}

# Remove a port's old driver cone
# The RTL ties scan_out low, so each port starts with a tie cell and possibly a port buffer.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      error "scan: a $master drives the old scan_out net [$net getName]"
    }
    set upstream "NULL"
    if {[string match BUF* $master]} {
      set upstream [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set latch [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set report [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # Buffer scan_in into the chain
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no port for chain $chain"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_net_$chain]
  [$in_buffer findITerm Y] connect $previous
  place_at_port $in_buffer $in_port
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"

  # Link each flip-flop's SI to the previous QN
  # A lockup latch, clocked by the previous flip-flop's clock, holds data for half a cycle where the chain
  # crosses into another domain.
  set previous_clock ""
  set previous_inst ""
  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_source $clock_net]
    if {$previous_clock ne "" && $domain ne $previous_clock} {
      set lockup [odb::dbInst_create $block $latch scan_lockup_$lockups]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_net_$lockups]
      [$lockup findITerm Q] connect $previous
      place_beside $lockup [$previous_inst getLocation]
      puts $report "lockup [$lockup getName] $previous_clock $domain"
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net [$inst findITerm QN] [$inst getName]_qn]
    set previous_clock $domain
    set previous_inst $inst
    puts $report "flop [$inst getName] $domain"
  }

  # Buffer the chain out to scan_out
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_drivers $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_at_port $out_buffer $out_port
}
close $report

# Report chain lengths
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan: $chain_count chains, lengths $lengths, $lockups lockup latches"

# Legalize the new cells
global_connect
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
detailed_placement
check_placement -verbose

save_stage 4_1_scan_chains
