# Flow constraints

# Leave scan_en free
# With scan_en held at 1 the timer passes no clock through the clock gates, and the flow would then repair no
# shift hold behind them. Sign-off's shift mode holds it at 1.
set ::flow_scan_free 1
source constraints/hje_func.sdc

# Scan links between the ring and the engine
# With scan_en free, the chains' lockup links from ctl_clk into ring_clk are timed as paths between two clocks
# of unrelated periods, which no functional path has. They run on one tester clock in shift, where the
# project's shift timing script times them, so the flow leaves them out.
set_false_path -from [get_clocks {core_clk ctl_clk}] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks {core_clk ctl_clk}]

# Lockup latches
# A lockup link carries data only in shift, at the tester's 5 ns period, and runs from one domain's leaf to
# another's. The flow keeps its hold check, for shift, and leaves out its setup at the functional period.
# The latches exist only once the chains are stitched.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_false_path -setup -through $lockup_outputs
}

# Scan links
# A scan flip-flop's SI pin is selected only while scan_en is 1, which happens only in shift, where every
# clock is the tester's 5 ns clock. Into core_clk and ring_clk registers the flow times the links over five
# periods, which sign-off's shift mode matches or exceeds, and keeps their hold check at the launch edge. The
# link out of the ctl_clk lockup latch into the ring keeps the false paths above, which take precedence. The
# exception names its pins only, because one that also names a clock is carried in the tag of every path that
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
