# ============================================================================
# image.tcl  Layout picture of release 1.1 with the ECO cells marked
# ============================================================================

read_db $::env(IMAGE_ODB)

# New cells carry eco1 in their names, and new registers the FRAME names.
foreach pattern {*eco1_* *frame_hold* *frame_value* *frame_valid* *frame_request* *frame_acknowledge* *u_frame_*} {
  select -type Inst -name $pattern -highlight 0
}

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
save_image -resolution $resolution {*}$shown $::env(IMAGE_PNG)
