# Slack between core_clk and ctl_clk

# Usage: TARGET_ODB=DB TARGET_CORNER=SS|TT|FF [TARGET_SPEF=FILE] openroad -no_init -exit scripts/reports/crossing_slack.tcl
# The worst setup and hold path in each direction between the registers of the two clocks, on the target
# scripts' corner set-up. The delivered timing models carry no path between the two clock pins, so these
# slacks bound the skew that the chip may add between them.
source scripts/targets/common.tcl
set corner [required_setting TARGET_CORNER]
read_corner_views $corner
set block [read_design]
read_constraints $corner
set_propagated_clock [all_clocks]
load_parasitics $block

# Report each direction
set core [all_registers -clock core_clk]
set ctl [all_registers -clock ctl_clk]
set found 0
foreach {label from to} [list core_clk_to_ctl_clk $core $ctl ctl_clk_to_core_clk $ctl $core] {
  foreach delay {max min} {
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
      puts [format "%s %s %s: slack %.1f ps, %s to %s" $corner $label $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr found
    }
  }
}
if {$found == 0} {
  error "crossing_slack: no path between core_clk and ctl_clk registers"
}
