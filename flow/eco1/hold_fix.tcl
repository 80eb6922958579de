# ============================================================================
# hold_fix.tcl  Last hold misses of new paths on the routed ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco1_routed.odb
set block [ord::get_db_block]

# Cells and nets of release 1.0, from its own database
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(ECO_BASE_ODB)
set released [dict create]
foreach inst [[[$release_db getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
set released_nets [dict create]
foreach net [[[$release_db getChip] getBlock] getNets] {
  dict set released_nets [$net getName] 1
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Timing from the routed wires
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# ----------------------------------------------------------------------------
# New endpoints under the flow's margin
# ----------------------------------------------------------------------------
# The ECO's own session times new clock branches from estimated wires, which
# read a new scan hop 20 ps more hopeful than extraction (E05, E06). Each new
# data pin under the margin at either corner gets the largest hold buffer
# of the kit on its own branch, and released pins are left as they are.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_buffer HB4xp67_ASAP7_75t_L
set touched {}
set serial  0
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    continue
  }
  if {![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $hold_margin} {
      continue
    }
    set net [$iterm getNet]
    set box [$inst getBBox]
    insert_buffer -buffer_cell $hold_buffer -net [get_nets [$net getName]] -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name "eco1_holdfix[incr serial]" -net_name "eco1_holdfix_n$serial"
    lappend touched $net
    puts [format "  hold %s %.1f ps, buffer eco1_holdfix%d" [get_full_name $pin] $slack $serial]
  }
}
puts "ECO hold fixes: $serial"

# ----------------------------------------------------------------------------
# Place, route and fill
# ----------------------------------------------------------------------------
# Every cell but the new hold buffers is locked while they are legalized.
set status [dict create]
foreach inst [$block getInsts] {
  if {![string match eco1_holdfix* [$inst getName]] && [$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $status {
  [$block findInst $name] setPlacementStatus $state
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_hold_fix_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {$serial > 0} {
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
