# Hold buffers and other core cells in a box of the die

# Usage: DB=FILE.odb BOX="x0 y0 x1 y1" openroad -no_init -exit scripts/reports/cell_box.tcl
# Counts the instances whose origin lies in the box (um): HB* hold buffers, and every other core cell.
# Macros, taps and end caps are not core cells and are left out. Reads the database alone, with no timing.
foreach name {DB BOX} {
  if {![info exists ::env($name)]} {
    error "cell_box: set $name"
  }
}
if {[llength $::env(BOX)] != 4} {
  error "cell_box: BOX must be four numbers, x0 y0 x1 y1 in um"
}
read_db $::env(DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
lassign $::env(BOX) x0 y0 x1 y1
set hold 0
set other 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set x [expr {$x / double($unit)}]
  set y [expr {$y / double($unit)}]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    continue
  }
  set master [$inst getMaster]
  if {[string match HB* [$master getName]]} {
    incr hold
  } elseif {[$master getType] eq "CORE"} {
    incr other
  }
}
puts "cell_box: box $x0 $y0 $x1 $y1 um: $hold hold buffers, $other other core cells"
