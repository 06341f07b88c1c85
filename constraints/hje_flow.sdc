# Flow constraints

# Leave scan_en free
# With scan_en held at 1 the timer passes no clock through the clock gates, and the flow would then repair no
# shift hold behind them. Sign-off's shift mode holds it at 1.
set ::flow_scan_free 1
source constraints/hje_func.sdc

# Lockup latches
# A lockup link carries data only in shift, at the tester's 5 ns period, and runs from one domain's leaf to
# another's. The flow leaves out its setup at the functional period. It keeps the hold check of the links
# between core_clk and ctl_clk, which share edges, and leaves out both checks of the links into and out of the
# ring, where the timer would align core_clk with the unrelated ring_clk period as no shift cycle does.
# Sign-off's shift mode times those links on the one tester clock. No functional path joins the ring and the
# engine. The latches exist only once the chains are stitched.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_false_path -setup -through $lockup_outputs
  set ring_scan_data {}
  foreach pin [all_registers -clock ring_clk -data_pins] {
    if {[string match */SI [get_full_name $pin]]} {
      lappend ring_scan_data $pin
    }
  }
  set_false_path -through $lockup_outputs -to $ring_scan_data
  set_false_path -from [all_registers -clock ring_clk] -through $lockup_outputs
}

# Scan links
# A scan flip-flop's SI pin is selected only while scan_en is 1, which happens only in shift, where every
# clock is the tester's 5 ns clock. Into core_clk and ring_clk registers the flow times the links over five
# periods, which sign-off's shift mode matches or exceeds, and keeps their hold check at the launch edge. The
# links into and out of the ring keep the false paths above, which take precedence. The exception names its pins only, because one that also names a clock is carried in the tag of every path that
# the clock launches, and the tree's arrival report then spent over 40 minutes printing its 14,000 pins (run H,
# first start).
set scan_data_pins {}
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match */SI [get_full_name $pin]]} {
      lappend scan_data_pins $pin
    }
  }
}
if {[llength $scan_data_pins] > 0} {
  set_multicycle_path -setup 5 -to $scan_data_pins
  set_multicycle_path -hold 4 -to $scan_data_pins
}
