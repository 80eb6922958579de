# ============================================================================
# abstract.tcl  weyburn_rcx hand-off LEF and timing view
# ============================================================================

# Each view is written in a session that holds its own corner only, because
# with several corners loaded every view gets the slow clock-to-output.
set corner  $::env(CORNERS)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)

foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The functional SDC without its boundary driver
set ::weyburn_rcx_views 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set library $handoff/weyburn_rcx_$corner.lib
write_timing_model -library_name weyburn_rcx_$corner $library

# Early clock-to-output arcs
source [file join [file dirname [file normalize [info script]]] .. common view_arcs.tcl]
set offsets [early_output_offsets]
set input [open $library r]
lassign [add_early_arcs [read $input] $offsets] text added
close $input
set output [open $library w]
puts -nonewline $output $text
close $output
puts "weyburn_rcx $corner view: $added early output arcs"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/weyburn_rcx.lef
}
puts "weyburn_rcx $corner view written to $handoff"
