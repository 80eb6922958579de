# ============================================================================
# clock_slack.tcl  Released register slack for the ECO clock leaves
# ============================================================================

# One corner and one mode a session, on the released database with its own
# parasitics, because the ECO's timer runs on estimated wires and in the
# functional mode only, where scan hops are not timed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(ECO_SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(ECO_BASE_ODB)].spef

# ----------------------------------------------------------------------------
# Slack by register
# ----------------------------------------------------------------------------
# Hold is the worst check at the cell's data and enable pins, and setup the
# worst path launched from its outputs. A later clock at the cell takes from
# both. A clock gate's output is a clock and gives no setup, and a cell
# without constrained pins is written with 1e9.
set block [ord::get_db_block]
set out [open $::env(ECO_SLACK_OUT) w]
puts $out "# Written by flow/eco1/clock_slack.tcl, corner $::env(CORNERS), [file tail $::env(ECO_SLACK_SDC)]"
puts $out "# instance  hold_ps  setup_ps"
set rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [$master getName]]} {
    continue
  }
  set hold  1e9
  set setup 1e9
  set gate  [string match ICG* [$master getName]]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && ![get_property $pin is_clock]} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    } elseif {$direction eq "output" && !$gate} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $setup} {
        set setup $slack
      }
    }
  }
  puts $out [format "%s %s %s" [$inst getName] $hold $setup]
  incr rows
}
close $out
puts "ECO released register slack: $rows cells"
report_worst_slack -min
report_worst_slack -max
