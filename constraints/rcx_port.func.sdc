# ============================================================================
# rcx_port.func.sdc  Port partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# clk_dsp
# ----------------------------------------------------------------------------
create_clock -name clk_dsp -period 941 [get_ports clk_dsp]
set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold  8  [get_clocks clk_dsp]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan shift and test bypasses are off in functional operation, so both
# controls are held low and the clock gates pass their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Boundary drivers and loads
# ----------------------------------------------------------------------------
# The partition's views are written without the driver, because
# write_timing_model would count it into every arc of the view.
if {![info exists ::rcx_port_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsp]

# ----------------------------------------------------------------------------
# Slot data, frame and configuration inputs
# ----------------------------------------------------------------------------
# Every input is launched by a top register beside the west pins, clocked at
# this partition's mean arrival. Its clock-to-output, buffer and wire stay
# under 200 ps at SS, so half the period goes outside and half to the first
# stage inside. The -min of 0 covers a launch with no delay at all.
set slot_inputs [get_ports {frame_strobe frame_valid frame_restart slot_enable* slot_restart* slot_sample* slot_channel* gain*}]
set_input_delay {*}$outside -max 470 $slot_inputs
set_input_delay {*}$outside -min 0   $slot_inputs

# The mixers add the frequency straight into the phase, so those pins get
# 250 ps outside, which the edge registers beside them meet, and the 16-bit
# adds inside get the rest.
set frequency_inputs [get_ports slot_freq*]
set_input_delay {*}$outside -max 250 $frequency_inputs
set_input_delay {*}$outside -min 0   $frequency_inputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max 470 [get_ports rst_dsp_n]
set_input_delay {*}$outside -min 0   [get_ports rst_dsp_n]

# ----------------------------------------------------------------------------
# Sample and status outputs
# ----------------------------------------------------------------------------
# The DAC port registers stand in a strip east of the partition and the port
# gate logic beside its clock pin. Both get the same half-period split.
set sample_outputs [get_ports {out_i* out_q* out_valid busy}]
set_output_delay {*}$outside -max 470 $sample_outputs
set_output_delay {*}$outside -min 0   $sample_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 470 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
