# Target check helpers

if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set target_failures 0
set default_macros "fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64"

# Read a setting that must be given
proc required_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Read a setting that has a default
proc optional_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the cell and macro views of one corner
# The cell files are the ones that the platform's own lists name. The macros have typical views only, and those
# stand in at every corner.
proc read_corner_views {corner} {
  global platform_dir default_macros
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavor {L R SL} {
      set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_${version}.lib*]
      if {[llength $lib] != 1} {
        error "no single $corner Liberty file for $group ${flavor}VT: $lib"
      }
      read_liberty $lib
    }
  }
  foreach macro [optional_setting TARGET_MACROS $default_macros] {
    set lib $platform_dir/lib/NLDM/$macro.lib
    if {![file exists $lib]} {
      error "no Liberty view for macro $macro ($lib)"
    }
    read_liberty $lib
  }
}

# Read the database, or a netlist with the kit's LEF
proc read_design {} {
  global platform_dir default_macros
  set path [required_setting TARGET_ODB]
  if {![file exists $path]} {
    error "database $path does not exist"
  }
  if {[string match *.odb $path]} {
    read_db $path
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
      read_lef $lef
    }
    foreach macro [optional_setting TARGET_MACROS $default_macros] {
      read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $path
    link_design [optional_setting TARGET_TOP hje]
  }
  puts "design: [[ord::get_db_block] getName] from $path"
  return [ord::get_db_block]
}

# Check that every macro in the design has a timing view
proc check_macro_views {block} {
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend missing [$master getName]
    }
  }
  if {[llength $missing] > 0} {
    error "macros without a Liberty view: [lsort -unique $missing] (add them to TARGET_MACROS)"
  }
}

# Read the constraints at one corner
# The grade script picks its derates from FLOW_CORNER. The platform's RC comes first so that the grade's clock
# wire setting wins for estimated parasitics.
proc read_constraints {corner} {
  global platform_dir
  set ::env(FLOW_CORNER) $corner
  source $platform_dir/setRC.tcl
  set sdc [optional_setting TARGET_SDC constraints/hje_func.sdc]
  if {![file exists $sdc]} {
    error "constraints $sdc do not exist"
  }
  read_sdc $sdc
  puts "constraints: $sdc at $corner"
}

# Load parasitics for the design's present state
# A given SPEF wins. A routed design is extracted with the platform's rules, and a placed one is estimated.
proc load_parasitics {block} {
  global platform_dir
  set spef [optional_setting TARGET_SPEF ""]
  if {$spef ne ""} {
    read_spef $spef
    puts "parasitics: read from $spef"
    return
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set work [optional_setting TARGET_WORK build/targets]
    file mkdir $work
    set spef_file $work/extracted_[pid].spef
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    puts "parasitics: extracted from the wires of $routed routed nets"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, no net is routed"
  }
}

# Report one measured figure against its limit
proc report_figure {label measured limit pass} {
  global target_failures
  if {$pass} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr target_failures
  }
  puts [format "%-58s %12s   limit %-16s %s" $label $measured $limit $verdict]
}

# Report a figure that has no limit
proc report_value {label measured} {
  puts [format "%-58s %12s" $label $measured]
}

# End the check with its verdict
proc finish_check {name} {
  global target_failures
  if {$target_failures > 0} {
    puts "$name: FAIL ($target_failures figures out of limit)"
    exit 1
  }
  puts "$name: PASS"
}

# Classify a standard cell by its LEF class
# Fill and decap cells are CORE SPACER and taps are CORE WELLTAP. Neither counts as a standard cell here.
proc is_counted_cell {master} {
  set class [$master getType]
  if {![string match CORE* $class]} {
    return 0
  }
  return [expr {$class ni {CORE_SPACER CORE_WELLTAP}}]
}
