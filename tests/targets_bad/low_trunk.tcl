# Clock trunk on M3

source scripts/targets/common.tcl

read_corner_views SS
set block [read_design]
check_macro_views $block
read_constraints SS

# Tell whether a wire already runs more than 1 um below M6
proc runs_low {wire} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set tech [[ord::get_db] getTech]
  set limit [$tech getDbUnitsPerMicron]
  set trunk_level [[$tech findLayer M6] getRoutingLevel]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set geometry [$shape cget -shape]
      if {![$geometry isVia] && [[$geometry getTechLayer] getRoutingLevel] < $trunk_level
          && max([$geometry getDX], [$geometry getDY]) > $limit} {
        return 1
      }
    }
  }
  return 0
}

# Pick the routed trunk net with the longest reach from its driver to a buffer
# A net that already runs low would show nothing new, so only nets that keep to M6 and M7 are taken.
set best 0
set chosen NULL
foreach net [sta::find_all_clk_nets] {
  if {[$net getWire] eq "NULL" || [runs_low [$net getWire]]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set from [$driver getBBox]
    set to [$iterm getBBox]
    set reach [expr {abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])}]
    if {$reach > $best} {
      set best $reach
      set chosen [list $net $from $to]
    }
  }
}
if {$chosen eq "NULL"} {
  error "no routed clock net drives a buffer"
}
lassign $chosen net from to

# Replace its wire by an L on M3 from the driver to that buffer
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint [$from xCenter] [$from yCenter]
$encoder addPoint [$to xCenter] [$from yCenter]
$encoder addPoint [$to xCenter] [$to yCenter]
$encoder end
puts "low_trunk: rerouted [$net getName] on M3 over [expr {$best / double([$block getDbUnitsPerMicron])}] um"
write_db [required_setting TARGET_BAD]
