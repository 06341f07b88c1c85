# Bad inputs for the placed checks

set demo_dir $::env(DEMO_DIR)
set demo_case $::env(DEMO_CASE)
file mkdir $demo_dir
read_db $::env(DEMO_ODB)
set block [ord::get_db_block]

# Write the damaged copy that DEMO_CASE names
# One case a session, because the database cannot be read again once it is destroyed.
proc damage {name script} {
  global demo_dir demo_case
  if {$name ne $demo_case} {
    return
  }
  uplevel #0 $script
  write_db $demo_dir/$name.odb
  puts "demo: wrote $demo_dir/$name.odb"
}

proc first_macro {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "no $master"
}

# Turn a heap bank to R90
damage rotated_macro {
  set inst [first_macro fakeram7_256x256]
  $inst setPlacementStatus PLACED
  $inst setOrient R90
  $inst setPlacementStatus LOCKED
}

# Move a bucket bank onto its neighbour
damage overlapping_macro {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend banks $inst
    }
  }
  lassign [[lindex $banks 1] getLocation] x y
  [lindex $banks 0] setPlacementStatus PLACED
  [lindex $banks 0] setLocation [expr {$x + 1000}] $y
  [lindex $banks 0] setPlacementStatus LOCKED
}

# Disconnect a macro's supply
damage open_supply {
  [[first_macro fakeregfile_64x64] findITerm VDD] disconnect
}

# Move a ring output to the north edge
damage wrong_edge {
  set pin [lindex [[$block findBTerm {ring_out[0]}] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set die [$block getDieArea]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 384}] [expr {$x + 96}] [$die yMax]
}

# Run an M6 strap across the west ring pins
damage strap_in_span {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set swire [lindex [[$block findNet VDD] getSWires] 0]
  set y [expr {[$die yMax] - 20000}]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M6] [$core xMin] $y [expr {[$core xMin] + 20000}] [expr {$y + 288}] STRIPE
}
