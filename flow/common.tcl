# Stage setup

if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set_thread_count 8

# Place the flow at the slow corner
# The grade script reads FLOW_CORNER and then also applies the clock layer rule.
set ::env(FLOW_CORNER) SS

# Read the slow-corner views
# Standard cells come first so that the session's units are ps and fF, as the constraints are written.
proc read_slow_views {} {
  global platform_dir
  suppress_message STA 1212
  suppress_message PPL 70
  set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]]
  set libs [lsearch -all -inline -not -glob $libs *FAKE*]
  if {[llength $libs] != 15} {
    error "expected 15 slow-corner cell libraries, found [llength $libs]"
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Read the slow and fast views as two corners
# From the clock tree on, hold is repaired at the fast corner while setup is repaired at the slow one. The
# grade's derates are the slow set at both, which for hold equals the fast set (early data, late clock).
proc read_corner_views {} {
  global platform_dir
  suppress_message STA 1212
  suppress_message PPL 70
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    # The platform's own lists name these versions. The fast corner also ships a newer SIMPLE file.
    set libs {}
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_{L,R,SL}VT_${tag}_nldm_${version}.lib*]
    }
    if {[llength $libs] != 15} {
      error "expected 15 $corner cell libraries, found [llength $libs]"
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
    foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# Load a stage's database with timing
# With corners set to both, the slow and the fast views are read. A stage after the clock tree reads the
# constraints with the tree built, so that port budgets count from its mean arrival.
proc load_stage {name {corners slow} {tree 0}} {
  global flow_dir platform_dir
  if {$corners eq "both"} {
    read_corner_views
  } else {
    read_slow_views
  }
  read_db $flow_dir/$name.odb
  source $platform_dir/setRC.tcl
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/hje_flow.sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
}

# Save a stage's database
proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  puts "saved $flow_dir/$name.odb"
}

# Count cells by threshold voltage
# Macros, taps and end caps are left out. The SLVT share must stay under the specification's 28%.
proc report_flavors {stage} {
  set block [ord::get_db_block]
  set cells 0
  array set count {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      incr count($flavor)
    }
  }
  foreach flavor {L R SL} {
    puts [format "%s: %-2s %6d of %d cells, %5.1f%%" $stage $flavor $count($flavor) $cells \
      [expr {100.0 * $count($flavor) / max($cells, 1)}]]
  }
  return [expr {100.0 * $count(SL) / max($cells, 1)}]
}

# Hold the clock tree's cells during setup repair
# Setup repair after global routing swapped the whole clock path from the port to one lane gate's driver to
# SLVT (run J: 15 cells), which clocked that branch about 60 ps early and shortened the gate's own enable
# check. Every cell that drives a clock net is held (dont_touch) while setup is repaired.
proc hold_clock_cells {hold} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch $hold
      }
    }
  }
}
