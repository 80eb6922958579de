# ============================================================================
# route.tcl  Detailed routing and fill of the ECO database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/eco1_grt.odb

# Only the nets that the ECO left without wires are routed anew, along the
# guides of its incremental global route.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
exec cp $::env(RESULTS_DIR)/eco1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
