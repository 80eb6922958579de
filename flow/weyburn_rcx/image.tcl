# ============================================================================
# image.tcl  Layout picture of a level, spare cells marked
# ============================================================================

read_db $::env(IMAGE_ODB)

# The picture covers the die exactly, and flow/common/mark.py draws the
# boxes of the spare cells onto it from this list.
set block [ord::get_db_block]
set die   [$block getDieArea]
set unit  [$block getDbUnitsPerMicron]
set boxes [open $::env(IMAGE_BOXES) w]
puts $boxes "[expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    puts $boxes [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($unit)}] \
      [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
  }
}
close $boxes

# Macros, cells and pins, without the supply grid and the lower metals
set shown {}
foreach {control visible} {
  Nets/Power              false
  Nets/Ground             false
  Nets/Signal             false
  Nets/Clock              false
  Layers/M1               false
  Layers/M2               false
  Layers/M3               false
  Instances/Physical/*    false
  Misc/Instances/Pins     false
  Misc/Instances/Names    true
  {Misc/Scale bar}        true
} {
  lappend shown -display_option [list $control $visible]
}

set resolution 0.12
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -area [list 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]] \
  -resolution $resolution {*}$shown $::env(IMAGE_PNG)
