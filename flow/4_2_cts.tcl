# Clock trees

source flow/common.tcl
load_stage 4_1_scan_chains both
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Detach the macro clock pins
# The tree builder would put all 21 macros on one macro tree of its own, clocked far from the registers. They
# are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk rclk wclk} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin_name has no clock"
    }
    lappend macro_clocks [list $inst $pin_name [$net getName]]
    $pin disconnect
  }
}
puts "cts: detached [llength $macro_clocks] macro clock pins"

source flow/clock_balance.tcl

# Build the trees
# LVT buffers keep the tree in the flip-flops' flavor. Clusters of 20 sinks within 30 um keep leaf slew under
# the grade's 45 ps at SS.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# Drive each clock port's net from a buffer at its pin
# The tree's root and its first delay buffers sit near the centre of their sinks, so the port drove up to
# 25 fF of wire through the input's BUFx2 model, with 195 ps of transition at SS (run E). A BUFx12 at the pin
# now drives that wire.
set port_buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
foreach port {core_clk ctl_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  set buffer [odb::dbInst_create $block $port_buffer_master ${port}_port_buffer]
  set buffered [odb::dbNet_create $block ${port}_port_net]
  $buffered setSigType CLOCK
  foreach load $loads {
    lassign $load inst pin_name
    [$inst findITerm $pin_name] disconnect
    [$inst findITerm $pin_name] connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$port_buffer_master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s drives %d loads through %s at %.1f, %.1f um" $port [llength $loads] [$buffer getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Hang each macro on the tree beside the clock gates
# Nearly every register sits behind a clock gate, so the latest ungated point of the core tree is a gate's
# clock input. Each macro takes its clock from the nearest core clock gate's input net through a buffer of
# its own next to the macro pin. That puts the macro about a gate and a leaf level ahead of the registers,
# which gives the SRAM read path time, and keeps the macro's wire off the tree.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    lappend gates [list $inst $clock_net [clock_port $clock_net]]
  }
}
puts "cts: [llength $gates] clock gates"

set macro_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set tapped 0
foreach entry $macro_clocks {
  lassign $entry inst pin_name old_net
  set pin [$inst findITerm $pin_name]
  set port [clock_port [$block findNet $old_net]]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach gate $gates {
    lassign $gate gate_inst gate_net gate_port
    if {$gate_port ne $port} {
      continue
    }
    lassign [$gate_inst getLocation] gx gy
    set distance [expr {abs($gx - $px) + abs($gy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $gate_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no clock gate on $port for [$inst getName]/$pin_name"
  }
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$tapped]
  set buffered [odb::dbNet_create $block macro_clock_net_$tapped]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffered
  $pin connect $buffered
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  incr tapped
  puts [format "cts: %s/%s on %s through %s, gate %.1f um away" [$inst getName] $pin_name [$best getName] \
    [$buffer getName] [expr {$best_distance / 1000.0}]]
}

# Drive each clock gate from a buffer beside it
# The global router puts a clock net on the clock layers, M6 and M7, only when it feeds no clock pin, and a
# gate's clock input is a clock pin. So the nets from the tree into the gates, and the last nets of the delay
# chains ahead of them, were routed on signal layers (run B: 333 trunk nets with wire below M6). A buffer in
# the row beside each gate's clock pin now takes the tree's net, which then feeds buffers only, and drives the
# gate over a net of pin-access length. Delay chains go ahead of this buffer.
set gate_driver_master [$db findMaster BUFx4_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_drivers {}
set gate_list {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_list $inst
  }
}
foreach inst $gate_list {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName]/CLK has no clock"
  }
  set name gate_clock_driver_[dict size $gate_drivers]
  set driver [odb::dbInst_create $block $gate_driver_master $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $net
  $clock_pin disconnect
  [$driver findITerm Y] connect $driven
  $clock_pin connect $driven
  lassign [$clock_pin getAvgXY] found px py
  lassign [$inst getLocation] gx gy
  set y [expr {$gy + $row_height}]
  if {$y + $row_height > [$core yMax]} {
    set y [expr {$gy - $row_height}]
  }
  $driver setLocation [expr {max([$core xMin], $px - [$gate_driver_master getWidth] / 2)}] $y
  $driver setPlacementStatus PLACED
  dict set gate_drivers [$inst getName] $driver
}
puts "cts: [dict size $gate_drivers] clock gates driven by a buffer beside them"
detailed_placement
set far 0
dict for {gate driver} $gate_drivers {
  lassign [[[$block findInst $gate] findITerm CLK] getAvgXY] found gx gy
  lassign [[$driver findITerm Y] getAvgXY] found dx dy
  if {abs($gx - $dx) + abs($gy - $dy) > 2000} {
    incr far
  }
}
puts "cts: $far gate drivers more than 2 um from their gate's clock pin after legalization"

# Split the leaves that reach far-apart registers
source flow/clock_leaves.tcl
split_far_leaves 50.0
centre_leaf_drivers 15.0
detailed_placement

# Propagate the clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the gated branches
# The tree builder balances the branches behind the clock gates only coarsely, and left about 240 ps between
# the registers' mean arrivals under different gates. Delay buffers ahead of each early gate, and ahead of
# each ungated register, bring every gate's registers to the latest gate's mean. Each macro is set 20 ps
# ahead of that at SS (about 12 ps at FF), and hold repair takes up the rest of the macros' input hold: skew
# counts the macro clock pins, and with the 50 ps of run K9 they sat 48.5 to 68.0 ps ahead of the register mean
# at global route, which alone took 122.1 ps of skew against 76.3 ps at the registers. The control tree is brought to the core mean, since paths
# between the two clocks are timed. The ring tree keeps its own insertion. Delayed to the core mean (run F,
# 614 ps at SS), its derated part called for six hold buffers on each ring input, and in shift the lockup
# latches between the domains take the difference. Three passes take up the rounding of the first.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_step 18.0
set macro_lead 20.0
set delay_count 0
set ctl_net [[$block findBTerm ctl_clk] getNet]
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [gate_latencies core_clk] core_mean gates ungated
  set target [tcl::mathfunc::max {*}[dict values $gates]]
  puts [format "cts: pass %d, core mean %.1f ps, gate means %.1f to %.1f ps over %d gates" $pass $core_mean \
    [tcl::mathfunc::min {*}[dict values $gates]] $target [dict size $gates]]
  set added 0
  dict for {gate mean} $gates {
    set count [expr {int(($target - $mean) / $delay_step + 0.3)}]
    if {$count <= 0} {
      continue
    }
    if {$gate eq "ungated"} {
      foreach iterm $ungated {
        insert_delay $iterm $count [incr delay_count]
        incr added $count
      }
    } else {
      insert_delay [[dict get $gate_drivers $gate] findITerm A] $count [incr delay_count]
      incr added $count
    }
  }
  for {set index 0} {$index < $tapped} {incr index} {
    set buffer [$block findInst macro_clock_buffer_$index]
    set latency [load_latency macro_clock_net_$index core_clk]
    set count [expr {int(($target - $macro_lead - $latency) / $delay_step + 0.3)}]
    if {$count > 0} {
      insert_delay [$buffer findITerm A] $count [incr delay_count]
      incr added $count
    }
  }
  set ctl_mean [mean_clock_arrival ctl_clk slow]
  set count [expr {int(($target - $ctl_mean) / $delay_step + 0.3)}]
  if {$count > 0} {
    insert_delay_after $ctl_net $count [incr delay_count]
    incr added $count
  }
  puts [format "cts: pass %d, ctl mean %.1f ps, %d delay buffers added" $pass $ctl_mean $added]
  detailed_placement
  estimate_parasitics -placement
}

# Move the outliers
# A register more than 25 ps from its gate's mean moves to the nearest leaf within 80 um whose registers
# arrive within 8 ps of that mean. The reach is wide because an outlier sits behind wire buffers worth 60 ps
# or more, against about 15 ps for 80 um of leaf wire. Two rounds take up the first round's changes of load.
# The moves come before any timing repair, because hold repaired for a register's old clock breaks when it
# moves (run F, -106.5 ps).
source flow/clock_outliers.tcl
for {set round 0} {$round < 2} {incr round} {
  foreach clock {core_clk ctl_clk ring_clk} {
    rehang_outliers $clock 25.0 8.0 80.0
  }
  estimate_parasitics -placement
}
# Outliers with no good leaf within 80 um
# Run K3 kept 6 core_clk registers out after both rounds, and they set its skew: two beat registers 74.4 ps
# after their gate's mean behind two wire buffers (wire96191, wire96190) that carry the clock about 95 um from
# their gate copy's subtree, and an ungated register 47.0 ps late behind a delay chain. A last round reaches
# across the die; the leaf split below then gives a far register a buffer of its own beside it, fed from the
# leaf driver's input. The clock buffers that drive nothing afterwards are removed: in run K6 the rounds had
# emptied three of the first split's far buffers (clock_leaf_split_14, 30 and 33), which still hung 162 to
# 164 um from their source on its net, and 224.6 ps of transition at global route was at one of their inputs.
foreach clock {core_clk ctl_clk ring_clk} {
  rehang_outliers $clock 25.0 8.0 250.0
}
remove_idle_clock_buffers
estimate_parasitics -placement
# A moved register can widen the leaf that it joins
split_far_leaves 50.0
estimate_parasitics -placement

# Report the spread of register arrivals
foreach clock {core_clk ctl_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $pins {
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
    set values [lsort -real $values]
    set count [llength $values]
    puts [format "cts: %s at %s, %d registers, min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f ps" $clock $corner \
      $count [lindex $values 0] [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
  }
}
foreach clock {core_clk ctl_clk ring_clk} {
  foreach corner {slow fast} {
    puts [format "cts: %s mean arrival at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Time with the tree built
# The constraints are read again so that the port budgets count from the built tree's mean arrival.
read_sdc constraints/hje_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
foreach clock {core_clk ctl_clk ring_clk} {
  foreach corner {slow fast} {
    puts [format "cts: %s mean arrival at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# Connect the new cells' supplies
global_connect

save_stage 4_2_cts
