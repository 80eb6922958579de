# Weyburn-RCX top level: the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling on the top level's own synthesized cells (partitions excluded)
cells = 16000

# clk_dsp: 1.0625 GHz in mode func, 100 MHz in mode shift
[[timing.clock]]
name           = "clk_dsp"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_dsp"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# pclk: 100 MHz APB clock, asynchronous to clk_dsp
[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Stream input from the adjacent replay DMA
[[timing.port]]
name     = "s_axis_t*"
modes    = ["func"]
input_ns = [0.0, 0.42]

# Start strobe from the timing block across the die
[[timing.port]]
name     = "play_start"
modes    = ["func"]
input_ns = [0.0, 0.51]

# APB
[[timing.port]]
name     = "apb_*"
modes    = ["func"]
input_ns = [0.0, 4.0]

# DAC ports
[[timing.port]]
name      = "dac*"
modes     = ["func"]
output_ns = [0.0, 0.47]

# FIFO flags to the DMA
[[timing.port]]
name      = "fifo_below_half*"
modes     = ["func"]
output_ns = [0.0, 0.38]

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"

# 2.5% per rail in all, of which the top level takes 2.0%
[limits]
ir_drop_pct = 2.0

# Each SRAM counts as 0.8 mW spread over the macro
[power]
macro_mw = { fakeram_256x64 = 0.8 }

# One sample per port per clock in the sustained workload
[[goal]]
figure = "bench_samples_per_port_cycle"
min    = 1.0

# Start strobe to first sample
[[goal]]
figure = "bench_start_latency_cycles"
max    = 72

# Outline: a 2:1 rectangle at 54% starting utilization. The starting cells
# are those of both levels as they enter placement (synthesized, with the
# scan flops swapped in; no taps, fillers or buffers added by placement, the
# tree or repair) plus the eight SRAMs: 2,132 + 2 x 4,460 + 5,618 = 16,669 um2
# with the RTL frozen. At 54% that is a core of 30,869 um2, which in a 2:1
# die with a 1.08 um core margin is 251.7 x 125.9 um, 31,680 um2. The bound
# leaves 120 um2 for the row and site grid.
[[goal]]
figure = "die_area_um2"
max    = 31800
