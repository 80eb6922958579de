# ============================================================================
# abstract.tcl  rcx_port LEF and timing view of one corner
# ============================================================================

# Each view is written in a session that holds its own corner only, because
# with several corners loaded every view gets the slow clock-to-output.
set corner  $::env(CORNERS)
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Latest partition database
# ----------------------------------------------------------------------------
set stem ""
set newest 0
foreach candidate {3_3_place_gp 3_place 4_cts 5_route 6_final} {
  set path $results/$candidate.odb
  if {[file exists $path] && [file mtime $path] >= $newest} {
    set stem $candidate
    set newest [file mtime $path]
  }
}
if {$stem eq ""} {
  utl::error FLW 930 "no placed rcx_port database in $results"
}
set clock_tree [expr {[lsearch {6_final 5_route 4_cts} $stem] >= 0}]

foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $results/$stem.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional SDC without its boundary driver, because
# write_timing_model would count the driver into every arc.
set ::rcx_port_views 1
set ::clock_tree_built $clock_tree
read_sdc $::env(RCX_PORT_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Pin slews
# The view's checks and the clock tree path are scalars, read at one input
# slew. The top keeps every pin of the partition within the view's limits
# below, so the arcs are written at half the data limit, where the first
# cell's delay is within about 4 ps of its value at any slew the top allows.
set data_slew_limit  40.0
set clock_slew_limit 30.0
set output_cap_limit 10.0
set_input_transition [expr {$data_slew_limit / 2}] [all_inputs]

if {$stem eq "6_final" && [file exists $results/6_final.spef]} {
  read_spef $results/6_final.spef
} else {
  estimate_parasitics -placement
}

# Before the tree exists the clock is ideal, so the partition's insertion
# budget of 180 ps stands in for it. Arcs from such a view are estimates.
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  set note "from $stem.odb with the built clock tree"
} else {
  set_clock_latency 180 [get_clocks clk_dsp]
  set note "estimate from $stem.odb, ideal clock with 180 ps insertion"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_file {path} {
  set input [open $path r]
  set text [read $input]
  close $input
  return $text
}

proc write_file {path text} {
  set output [open $path w]
  puts -nonewline $output $text
  close $output
}

# Without a tree, write_timing_model takes the clock tree path and the clock
# pin load from the bare clock net (about 700 ps and 1.5 pF at SS). Both are
# set to the planned tree, 180 ps behind a root buffer, because the top
# subtracts that path from every check while its own clocks are ideal.
proc planned_clock_pin {text latency load} {
  set lines {}
  set in_clock 0
  set in_tree  0
  foreach line [split $text "\n"] {
    if {[string match {*pin("clk_dsp")*} $line]} {
      set in_clock 1
    } elseif {$in_clock && [regexp {^\s*pin\(} $line]} {
      set in_clock 0
    }
    if {$in_clock && [regexp {^(\s*capacitance : )} $line -> head]} {
      set line [format "%s%.4f;" $head $load]
    }
    if {$in_clock && [regexp {timing_type : (min|max)_clock_tree_path} $line]} {
      set in_tree 1
    } elseif {$in_tree && [regexp {^(\s*values\(")} $line -> head]} {
      set line [format {%s%.5f");} $head $latency]
    } elseif {[regexp {timing_type :} $line]} {
      set in_tree 0
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

set library $results/rcx_port_$corner.lib
write_timing_model -library_name rcx_port_$corner $library
set text [read_file $library]

# Mean register clock arrival behind the clock pin, which the top's tree is
# balanced against
if {$corner eq "slow" && $clock_tree} {
  set insertion [format %.1f [mean_clock_arrival clk_dsp]]
  write_file $results/rcx_port_insertion_slow.txt "$insertion\n"
  puts "rcx_port mean register clock arrival at SS: $insertion ps"
}

# Early clock-to-output arcs, and the pin limits that the top repairs to.
# scan_en and test_mode are held constant in every mode of both levels, so
# their slew times nothing and they get no limit. An output's own
# capacitance is its net inside the partition, and the top may add 10 fF.
source [file join [file dirname [file normalize [info script]]] .. common view_arcs.tcl]
lassign [add_early_arcs $text [early_output_offsets]] text added
set text [add_pin_limit $text input max_transition $data_slew_limit * {clk_dsp scan_en test_mode}]
set text [add_pin_limit $text input max_transition $clock_slew_limit clk_dsp]
set text [add_output_load_limit $text $output_cap_limit]
puts "rcx_port $corner view: $added early output arcs"
if {!$clock_tree} {
  set root_load [get_property [lindex [get_lib_pins */BUFx12f_ASAP7_75t_L/A] 0] capacitance]
  set text [planned_clock_pin $text 180 $root_load]
}
write_file $library "/* rcx_port $corner view, $note */\n$text"

if {$corner eq "slow"} {
  set lef $results/rcx_port.lef
  write_abstract_lef -bloat_occupied_layers $lef
  write_file $lef "# rcx_port abstract, $note\n[read_file $lef]"
}
puts "rcx_port $corner view written, $note"
