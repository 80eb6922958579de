# ============================================================================
# weyburn_rcx.func.sdc  Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# clk_dsp
# ----------------------------------------------------------------------------
create_clock -name clk_dsp -period 941 [get_ports clk_dsp]
set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold  8  [get_clocks clk_dsp]

# ----------------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------------
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The fakeram_256x64 Liberty is typical only, so its arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation, so the clock gates pass their
# functional enables.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Boundary drivers and loads
# ----------------------------------------------------------------------------
# The hand-off views are written without the driver, because
# write_timing_model would count it into every arc of the view.
if {![info exists ::weyburn_rcx_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set apb_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Stream interface and FIFO flags (clk_dsp, west)
# ----------------------------------------------------------------------------
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdest* s_axis_tdata*}]
set_input_delay  {*}$dsp_outside -max 420 $stream_inputs
set_input_delay  {*}$dsp_outside -min 0   $stream_inputs
set_output_delay {*}$dsp_outside -max 420 [get_ports s_axis_tready]
set_output_delay {*}$dsp_outside -min 0   [get_ports s_axis_tready]
set_output_delay {*}$dsp_outside -max 380 [get_ports fifo_below_half*]
set_output_delay {*}$dsp_outside -min 0   [get_ports fifo_below_half*]

# ----------------------------------------------------------------------------
# DAC ports (clk_dsp, east)
# ----------------------------------------------------------------------------
set_output_delay {*}$dsp_outside -max 470 [get_ports dac*]
set_output_delay {*}$dsp_outside -min 0   [get_ports dac*]

# ----------------------------------------------------------------------------
# Start strobe (clk_dsp, south)
# ----------------------------------------------------------------------------
set_input_delay {*}$dsp_outside -max 510 [get_ports play_start]
set_input_delay {*}$dsp_outside -min 0   [get_ports play_start]

# ----------------------------------------------------------------------------
# APB (pclk, south)
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 7 are clocked by clk_dsp and chain 8 by pclk. With scan_en low
# the SI pins are still timed, and 200 ps leaves the wire from a south pin
# to a partition pin within the partition's half-period budget.
set dsp_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$dsp_outside -max 200  $dsp_scan_in
set_input_delay  {*}$dsp_outside -min 0    $dsp_scan_in
set_output_delay {*}$dsp_outside -max 200  $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0    $dsp_scan_out
set_input_delay  {*}$apb_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_dsp_n and presetn assert asynchronously into rcx_reset_sync and into the
# ready gating behind it. Each path is bounded to one clk_dsp period, the
# shorter of the two clocks, and has no hold check because release is
# synchronized inside.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_dsp_n presetn}]
# Asynchronous assertion, no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_dsp_n presetn}]

# ----------------------------------------------------------------------------
# pclk and clk_dsp crossings
# ----------------------------------------------------------------------------
proc first_stages {clock} {
  set stages {}
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] {
    lappend clocked [get_full_name $cell]
  }
  foreach cell [get_cells -hierarchical *sync_stage1*] {
    if {[get_full_name $cell] in $clocked} {
      lappend stages $cell
    }
  }
  return $stages
}

set dsp_first_stages [first_stages clk_dsp]
set apb_first_stages [first_stages pclk]

# The staged set is found by tracing, because its registers keep their field
# names (g_slot[3].freq, g_port[1].gain) and only some begin with staged.
# Every u_regs register in the fan-in of a shadow register of u_config_sync
# belongs to it. Registers are taken by name, not by clock, because a gate
# held open through SE passes no clock in mode shift.
proc registers_named {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}

set shadow_registers [registers_named *u_config_sync*shadow*]
set shadow_inputs    [get_pins -of_objects $shadow_registers -filter "direction == input"]
set staged_registers {}
foreach cell [get_fanin -to $shadow_inputs -flat -startpoints_only -only_cells] {
  if {[string match *u_regs* [get_full_name $cell]]} {
    lappend staged_registers $cell
  }
}

# Every crossing is bounded to one clk_dsp period, the shorter destination
# period, so a request, an acknowledge or a status bit settles within one
# cycle of the faster clock. The synchronizers resolve metastability, so the
# paths have no hold check.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock pclk -cells] -to $dsp_first_stages
# Commit request into its clk_dsp synchronizer, no hold relation.
set_false_path -hold -from [all_registers -clock pclk -cells] -to $dsp_first_stages

# Acknowledge and status bits into their pclk synchronizers, one clk_dsp
# period as above.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock clk_dsp -cells] -to $apb_first_stages
# Acknowledge and status bits, no hold relation.
set_false_path -hold -from [all_registers -clock clk_dsp -cells] -to $apb_first_stages

# The staged set is held while the request is high and captured two or more
# clk_dsp edges after the request reaches its first stage, so a bound of one
# clk_dsp period keeps every bit settled before the capture.
set_max_delay 941 -ignore_clock_latency -from $staged_registers -to $shadow_registers
# Staged configuration bus, no hold relation.
set_false_path -hold -from $staged_registers -to $shadow_registers

# The frame index hold register is still from the frame acknowledge until
# after the pclk side loads it, which comes two or more pclk edges after the
# acknowledge rises, so one clk_dsp period keeps every bit settled.
set frame_hold_registers  [registers_named *u_sequencer*frame_hold*]
set frame_value_registers [registers_named *u_regs*frame_value*]
set_max_delay 941 -ignore_clock_latency -from $frame_hold_registers -to $frame_value_registers
# Frame index bus, no hold relation.
set_false_path -hold -from $frame_hold_registers -to $frame_value_registers
