# Weak clock leaf driver

source scripts/targets/common.tcl

read_corner_views SS
set block [read_design]
check_macro_views $block
read_constraints SS
set_propagated_clock [all_clocks]
load_parasitics $block

# Find the leaf nets with their worst transition
# A leaf net here is driven by a buffer and feeds at least eight register clock pins.
foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name $pin]) 1
}
set leaves {}
foreach net [sta::find_all_clk_nets] {
  set driver NULL
  set registers 0
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set slew [expr {max($slew, [sta::time_ui_sta [get_property $pin slew_max]] * 1e12)}]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[info exists register_clock([get_full_name $pin])]} {
      incr registers
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && $registers >= 8} {
    lappend leaves [list $net $driver $registers $slew]
  }
}
if {[llength $leaves] == 0} {
  error "no buffer drives eight register clock pins"
}

# Pick the largest leaf among the faster half
# Its pins are then not among the worst of the good database, and with a weak driver they lead the bad one.
set leaves [lsort -real -index 3 $leaves]
set faster [lrange $leaves 0 [expr {[llength $leaves] / 2}]]
set chosen [lindex [lsort -integer -decreasing -index 2 $faster] 0]
set chosen_slew [lindex $chosen 3]
lassign $chosen net driver registers

# Swap its driver for the weakest buffer of the kit
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$weak eq "NULL"} {
  error "the database holds no HB1xp67_ASAP7_75t_R"
}
set strong [[$driver getMaster] getName]
if {![$driver swapMaster $weak]} {
  error "[$driver getName] cannot take [$weak getName]"
}
puts [format "weak_clock: net %s with %d register clock pins, worst %.1f ps at SS, driver %s from %s to %s" \
  [$net getName] $registers $chosen_slew [$driver getName] $strong [$weak getName]]
write_db [required_setting TARGET_BAD]
