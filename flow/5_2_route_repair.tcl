# Repair of the violations that the detailed route left
# The detailed route stops at its bound of passes, and on run O it stopped with one M6 short between two
# signal nets over the east edge of staging macro 3. This stage reads the route's last report, takes the wires
# off every signal net that a short names, and runs the router again on the routed database, one pass at a
# time: the router keeps the wires of every other net as its initial routing, routes the bare nets in its first
# pass and then repairs what is left around the violations. Shorts are the violations that also break LVS; a
# route that left no short is passed on as it is. The stage does not fail on what is left: the violations are
# written to the stage's report and printed, and sign-off judges them.

source flow/common.tcl
load_stage 5_2_detail_route
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# Read the route's last report
# Each violation is a block of lines that starts with "violation type:", names its sources on a "srcs:" line
# and gives its box on a "bbox" line. A block that lacks either line stops the stage, since an unread line must
# not pass for a clean route.
proc read_violations {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set violations {}
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set lines [split [string trim $block] \n]
    set type [string trim [lindex $lines 0]]
    set sources {}
    set box {}
    foreach line [lrange $lines 1 end] {
      set line [string trim $line]
      if {[string match "srcs:*" $line]} {
        # Each source is KIND:NAME, with the name's brackets escaped by backslashes.
        foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
          if {![regexp {^(net|inst|iterm|bterm|obs):(.+)$} $source -> kind name]} {
            error "route_repair: unknown source $source in $path"
          }
          lappend sources [list $kind [string map {\\ {}} $name]]
        }
      } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
                   $line -> x1 y1 x2 y2 layer]} {
        set box [list $x1 $y1 $x2 $y2 $layer]
      }
    }
    if {$box eq "" || $sources eq ""} {
      error "route_repair: a violation in $path has no box or no sources:\n$block"
    }
    lappend violations [list $type $sources $box]
  }
  if {[llength $violations] != [regexp -all {violation type:} $text]} {
    error "route_repair: read [llength $violations] of [regexp -all {violation type:} $text] violations in $path"
  }
  return $violations
}

set violations [read_violations $flow_dir/5_2_route_drc.rpt]
puts "route_repair: [llength $violations] violations left by the detailed route"

# Take the wires off the shorted signal nets
# A source that is no net of the block (an instance or an obstruction) stays as it is; a short whose sources
# hold no signal net is left to sign-off.
set bare {}
foreach violation $violations {
  lassign $violation type sources box
  puts "route_repair: $type among {$sources} at $box"
  if {$type ne "Short"} {
    continue
  }
  foreach source $sources {
    lassign $source kind name
    if {$kind ne "net"} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      error "route_repair: the report names net $name, which the block does not have"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $bare $name] < 0} {
      lappend bare $name
    }
  }
}

if {[llength $bare] == 0} {
  puts "route_repair: no shorted signal net, the route is passed on as it is"
} else {
  foreach name $bare {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      error "route_repair: $name has no global route guides, so the router cannot route it again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    puts "route_repair: wires of $name taken off ([llength [$net getGuides]] guides kept)"
  }

  # Route the bare nets among the others
  # The router runs one pass at a time. A whole detailed_route on the routed database spends its first three
  # passes on every tile of the die in its incremental mode, which routes only the bare nets and repairs
  # nothing (a trial on the platform's example design: three passes of 6 to 7 s each against 10 s for the
  # example's whole first pass). Here one such pass routes the bare nets, and the passes after it work only on
  # the tiles that have violations, with the router's own pass settings: 7 by 7 global route cells, shifted
  # by a different offset each pass, and the route shape and marker costs raised in steps. The last steps
  # rip up every net near a violation and may leave the guides. The seed and the thread count are those of the
  # detailed route, so that the stage repeats exactly.
  set_thread_count 8
  detailed_route -single_step_dr \
    -output_drc $flow_dir/5_2_route_repair_drc.rpt \
    -or_seed 42 \
    -verbose 1
  # Arguments: tile size, offset, maze passes, route shape cost, marker cost, fixed shape cost, marker decay,
  # rip-up mode (0 violations, 1 all, 2 near violations, 3 incremental) and whether to follow the guides.
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  puts "route_repair: [drt::detailed_route_num_drvs] violations after the pass that routes the bare nets"
  set steps {
    {7 0 8 8 32 8 0.95 0 1}
    {7 -2 8 8 32 8 0.95 0 1}
    {7 -5 8 8 32 8 0.95 0 1}
    {7 -1 8 16 64 8 0.95 0 1}
    {7 -3 8 16 64 8 0.95 0 1}
    {9 0 8 16 64 8 0.95 0 1}
    {9 -4 8 32 128 8 0.95 0 1}
    {11 -2 8 32 128 8 0.95 2 1}
    {11 -6 8 32 128 8 0.95 2 1}
    {13 0 8 32 256 8 0.95 2 0}
    {13 -6 8 32 256 8 0.95 2 0}
    {15 -3 8 64 512 8 0.95 2 0}
  }
  set pass 1
  foreach step $steps {
    if {[drt::detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr {*}$step
    puts "route_repair: [drt::detailed_route_num_drvs] violations after pass $pass ($step)"
    incr pass
  }
  drt::step_end

  # Repair antennas on the new wires, as after the detailed route
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $flow_dir/5_2_route_repair_drc.rpt -or_seed 42 -verbose 1
  }
  check_antennas -report_file $flow_dir/5_2_route_repair_antennas.log
}

# Save, then count
save_stage 5_2_route_repair
if {[llength $bare] == 0} {
  file copy -force $flow_dir/5_2_route_drc.rpt $flow_dir/5_2_route_repair_drc.rpt
}
set left [read_violations $flow_dir/5_2_route_repair_drc.rpt]
puts "route_repair: [llength $left] violations left in $flow_dir/5_2_route_repair_drc.rpt"
foreach violation $left {
  puts "route_repair: left: $violation"
}
if {![design_is_routed]} {
  error "route_repair: some nets are not routed"
}
