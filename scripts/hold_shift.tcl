# ============================================================================
# hold_shift.tcl  Hold slack of every register input at one stage
# ============================================================================

# Run through the level's flow make file with CORNERS=fast, so that only
# the fast corner is loaded. HOLD_SHIFT_STAGE is 4_cts, read with placement
# parasitics as the tree stage's repair saw it, or 6_final, read with the
# extracted HOLD_SHIFT_SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(HOLD_SHIFT_STAGE)
load_design $stage.odb $stage.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

if {$stage eq "6_final"} {
  read_spef $::env(HOLD_SHIFT_SPEF)
} else {
  estimate_parasitics -placement
}

# Register inputs with a hold check
set out [open $::env(HOLD_SHIFT_OUT) w]
set count 0
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  puts $out "[get_full_name $pin],$slack"
  incr count
}
close $out
puts "hold shift: $count register inputs with hold slack at $stage"
