# Layout picture

# Usage: PICTURE_ODB=DB PICTURE_PNG=FILE openroad -no_init -exit scripts/picture.tcl
# The picture is drawn inside the GUI's event loop, which runs offscreen (QT_QPA_PLATFORM=offscreen).
foreach name {PICTURE_ODB PICTURE_PNG} {
  if {![info exists ::env($name)]} {
    error "picture.tcl: $name is not set"
  }
}
read_db $::env(PICTURE_ODB)

set picture_script [file join [file dirname [info script]] picture_draw.tcl]
gui::show "source $picture_script" false

if {![file exists $::env(PICTURE_PNG)]} {
  error "picture.tcl: no picture was written to $::env(PICTURE_PNG)"
}
puts "picture: wrote $::env(PICTURE_PNG)"
