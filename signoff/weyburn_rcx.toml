# ============================================================================
# weyburn_rcx.toml  Sign-off configuration of the weyburn_rcx top level
# ============================================================================

include = "signoff/weyburn_rcx.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/weyburn_rcx/results/asap7/weyburn_rcx/base/1_2_yosys.v"
odb   = "build/weyburn_rcx/results/asap7/weyburn_rcx/base/6_final.odb"
gds   = "build/weyburn_rcx/results/asap7/weyburn_rcx/base/6_final.gds"

# ----------------------------------------------------------------------------
# Outline of release 2.0
# ----------------------------------------------------------------------------
# The smallest 2:1 die at 54% of the cells of both levels and the SRAMs in
# the area plan is 237.60 x 118.80 um (28,227 um2), and the bound leaves
# about 120 um2 for the row and site grid, as the specification's 31,800
# um2 bound did for release 1.0.
[[goal]]
figure = "die_area_um2"
max    = 28350

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/weyburn_rcx.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/weyburn_rcx.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit model ORs each write into the old word, so the project's own model
# of the band FIFO SRAM stands in.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "rcx_port"
lef  = "build/rcx_port/results/asap7/rcx_port/base/rcx_port.lef"
gds  = "build/rcx_port/results/asap7/rcx_port/base/6_final.gds"
lib  = { slow = "build/rcx_port/results/asap7/rcx_port/base/rcx_port_slow.lib", typical = "build/rcx_port/results/asap7/rcx_port/base/rcx_port_typ.lib", fast = "build/rcx_port/results/asap7/rcx_port/base/rcx_port_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the limits
# ----------------------------------------------------------------------------
# The figures the SDC gives where the limits leave a port open: the design
# budgets of the plan, every budget in mode shift, and the boundary driver
# and load.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name      = "s_axis_tready"
modes     = ["func", "shift"]
output_ns = [0.0, 0.42]

[[timing.port]]
name     = "s_axis_t*"
modes    = ["shift"]
input_ns = [0.0, 0.42]

[[timing.port]]
name      = "fifo_below_half*"
modes     = ["shift"]
output_ns = [0.0, 0.38]

[[timing.port]]
name      = "dac*"
modes     = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name     = "play_start"
modes    = ["shift"]
input_ns = [0.0, 0.51]

[[timing.port]]
name      = "apb_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Chain 8 runs on pclk in both modes.
[[timing.port]]
name      = "scan_*8*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "rst_dsp_n"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = "presetn"
modes    = ["shift"]
input_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each bump feeds the M9 straps of its net under a 16 um pad, at a 36 um
# pitch for each rail. The points below are written by
# flow/weyburn_rcx/bumps.tcl from the placed database, which also holds the
# pitch derivation.
[power]
sources.VDD = [
  ["M9", 16.580, 15.400], ["M9", 16.580, 19.400], ["M9", 16.580, 23.400], ["M9", 16.580, 27.400], ["M9", 16.580, 31.400], ["M9", 7.580, 15.400], ["M9", 7.580, 19.400], ["M9", 7.580, 23.400], ["M9", 7.580, 27.400], ["M9", 7.580, 31.400],
  ["M9", 52.580, 15.400], ["M9", 52.580, 19.400], ["M9", 52.580, 23.400], ["M9", 52.580, 27.400], ["M9", 52.580, 31.400], ["M9", 43.580, 15.400], ["M9", 43.580, 19.400], ["M9", 43.580, 23.400], ["M9", 43.580, 27.400], ["M9", 43.580, 31.400],
  ["M9", 88.580, 15.400], ["M9", 88.580, 19.400], ["M9", 88.580, 23.400], ["M9", 88.580, 27.400], ["M9", 88.580, 31.400], ["M9", 79.580, 15.400], ["M9", 79.580, 19.400], ["M9", 79.580, 23.400], ["M9", 79.580, 27.400], ["M9", 79.580, 31.400],
  ["M9", 124.580, 15.400], ["M9", 124.580, 19.400], ["M9", 124.580, 23.400], ["M9", 124.580, 27.400], ["M9", 124.580, 31.400], ["M9", 115.580, 15.400], ["M9", 115.580, 19.400], ["M9", 115.580, 23.400], ["M9", 115.580, 27.400], ["M9", 115.580, 31.400],
  ["M9", 160.580, 15.400], ["M9", 160.580, 19.400], ["M9", 160.580, 23.400], ["M9", 160.580, 27.400], ["M9", 160.580, 31.400], ["M9", 151.580, 15.400], ["M9", 151.580, 19.400], ["M9", 151.580, 23.400], ["M9", 151.580, 27.400], ["M9", 151.580, 31.400],
  ["M9", 196.580, 15.400], ["M9", 196.580, 19.400], ["M9", 196.580, 23.400], ["M9", 196.580, 27.400], ["M9", 196.580, 31.400], ["M9", 187.580, 15.400], ["M9", 187.580, 19.400], ["M9", 187.580, 23.400], ["M9", 187.580, 27.400], ["M9", 187.580, 31.400],
  ["M9", 232.580, 15.400], ["M9", 232.580, 19.400], ["M9", 232.580, 23.400], ["M9", 232.580, 27.400], ["M9", 232.580, 31.400], ["M9", 223.580, 15.400], ["M9", 223.580, 19.400], ["M9", 223.580, 23.400], ["M9", 223.580, 27.400], ["M9", 223.580, 31.400],
  ["M9", 16.580, 51.400], ["M9", 16.580, 55.400], ["M9", 16.580, 59.400], ["M9", 16.580, 63.400], ["M9", 16.580, 67.400], ["M9", 7.580, 51.400], ["M9", 7.580, 55.400], ["M9", 7.580, 59.400], ["M9", 7.580, 63.400], ["M9", 7.580, 67.400],
  ["M9", 52.580, 51.400], ["M9", 52.580, 55.400], ["M9", 52.580, 59.400], ["M9", 52.580, 63.400], ["M9", 52.580, 67.400], ["M9", 43.580, 51.400], ["M9", 43.580, 55.400], ["M9", 43.580, 59.400], ["M9", 43.580, 63.400], ["M9", 43.580, 67.400],
  ["M9", 88.580, 51.400], ["M9", 88.580, 55.400], ["M9", 88.580, 59.400], ["M9", 88.580, 63.400], ["M9", 88.580, 67.400], ["M9", 79.580, 51.400], ["M9", 79.580, 55.400], ["M9", 79.580, 59.400], ["M9", 79.580, 63.400], ["M9", 79.580, 67.400],
  ["M9", 124.580, 51.400], ["M9", 124.580, 55.400], ["M9", 124.580, 59.400], ["M9", 124.580, 63.400], ["M9", 124.580, 67.400], ["M9", 115.580, 51.400], ["M9", 115.580, 55.400], ["M9", 115.580, 59.400], ["M9", 115.580, 63.400], ["M9", 115.580, 67.400],
  ["M9", 160.580, 51.400], ["M9", 160.580, 55.400], ["M9", 160.580, 59.400], ["M9", 160.580, 63.400], ["M9", 160.580, 67.400], ["M9", 151.580, 51.400], ["M9", 151.580, 55.400], ["M9", 151.580, 59.400], ["M9", 151.580, 63.400], ["M9", 151.580, 67.400],
  ["M9", 196.580, 51.400], ["M9", 196.580, 55.400], ["M9", 196.580, 59.400], ["M9", 196.580, 63.400], ["M9", 196.580, 67.400], ["M9", 187.580, 51.400], ["M9", 187.580, 55.400], ["M9", 187.580, 59.400], ["M9", 187.580, 63.400], ["M9", 187.580, 67.400],
  ["M9", 232.580, 51.400], ["M9", 232.580, 55.400], ["M9", 232.580, 59.400], ["M9", 232.580, 63.400], ["M9", 232.580, 67.400], ["M9", 223.580, 51.400], ["M9", 223.580, 55.400], ["M9", 223.580, 59.400], ["M9", 223.580, 63.400], ["M9", 223.580, 67.400],
  ["M9", 16.580, 87.400], ["M9", 16.580, 91.400], ["M9", 16.580, 95.400], ["M9", 16.580, 99.400], ["M9", 16.580, 103.400], ["M9", 7.580, 87.400], ["M9", 7.580, 91.400], ["M9", 7.580, 95.400], ["M9", 7.580, 99.400], ["M9", 7.580, 103.400],
  ["M9", 52.580, 87.400], ["M9", 52.580, 91.400], ["M9", 52.580, 95.400], ["M9", 52.580, 99.400], ["M9", 52.580, 103.400], ["M9", 43.580, 87.400], ["M9", 43.580, 91.400], ["M9", 43.580, 95.400], ["M9", 43.580, 99.400], ["M9", 43.580, 103.400],
  ["M9", 88.580, 87.400], ["M9", 88.580, 91.400], ["M9", 88.580, 95.400], ["M9", 88.580, 99.400], ["M9", 88.580, 103.400], ["M9", 79.580, 87.400], ["M9", 79.580, 91.400], ["M9", 79.580, 95.400], ["M9", 79.580, 99.400], ["M9", 79.580, 103.400],
  ["M9", 124.580, 87.400], ["M9", 124.580, 91.400], ["M9", 124.580, 95.400], ["M9", 124.580, 99.400], ["M9", 124.580, 103.400], ["M9", 115.580, 87.400], ["M9", 115.580, 91.400], ["M9", 115.580, 95.400], ["M9", 115.580, 99.400], ["M9", 115.580, 103.400],
  ["M9", 160.580, 87.400], ["M9", 160.580, 91.400], ["M9", 160.580, 95.400], ["M9", 160.580, 99.400], ["M9", 160.580, 103.400], ["M9", 151.580, 87.400], ["M9", 151.580, 91.400], ["M9", 151.580, 95.400], ["M9", 151.580, 99.400], ["M9", 151.580, 103.400],
  ["M9", 196.580, 87.400], ["M9", 196.580, 91.400], ["M9", 196.580, 95.400], ["M9", 196.580, 99.400], ["M9", 196.580, 103.400], ["M9", 187.580, 87.400], ["M9", 187.580, 91.400], ["M9", 187.580, 95.400], ["M9", 187.580, 99.400], ["M9", 187.580, 103.400],
  ["M9", 232.580, 87.400], ["M9", 232.580, 91.400], ["M9", 232.580, 95.400], ["M9", 232.580, 99.400], ["M9", 232.580, 103.400], ["M9", 223.580, 87.400], ["M9", 223.580, 91.400], ["M9", 223.580, 95.400], ["M9", 223.580, 99.400], ["M9", 223.580, 103.400],
]
sources.VSS = [
  ["M9", 30.080, 33.400], ["M9", 30.080, 37.400], ["M9", 30.080, 41.400], ["M9", 30.080, 45.400], ["M9", 30.080, 49.400], ["M9", 21.080, 33.400], ["M9", 21.080, 37.400], ["M9", 21.080, 41.400], ["M9", 21.080, 45.400], ["M9", 21.080, 49.400],
  ["M9", 66.080, 33.400], ["M9", 66.080, 37.400], ["M9", 66.080, 41.400], ["M9", 66.080, 45.400], ["M9", 66.080, 49.400], ["M9", 57.080, 33.400], ["M9", 57.080, 37.400], ["M9", 57.080, 41.400], ["M9", 57.080, 45.400], ["M9", 57.080, 49.400],
  ["M9", 102.080, 33.400], ["M9", 102.080, 37.400], ["M9", 102.080, 41.400], ["M9", 102.080, 45.400], ["M9", 102.080, 49.400], ["M9", 93.080, 33.400], ["M9", 93.080, 37.400], ["M9", 93.080, 41.400], ["M9", 93.080, 45.400], ["M9", 93.080, 49.400],
  ["M9", 138.080, 33.400], ["M9", 138.080, 37.400], ["M9", 138.080, 41.400], ["M9", 138.080, 45.400], ["M9", 138.080, 49.400], ["M9", 129.080, 33.400], ["M9", 129.080, 37.400], ["M9", 129.080, 41.400], ["M9", 129.080, 45.400], ["M9", 129.080, 49.400],
  ["M9", 174.080, 33.400], ["M9", 174.080, 37.400], ["M9", 174.080, 41.400], ["M9", 174.080, 45.400], ["M9", 174.080, 49.400], ["M9", 165.080, 33.400], ["M9", 165.080, 37.400], ["M9", 165.080, 41.400], ["M9", 165.080, 45.400], ["M9", 165.080, 49.400],
  ["M9", 210.080, 33.400], ["M9", 210.080, 37.400], ["M9", 210.080, 41.400], ["M9", 210.080, 45.400], ["M9", 210.080, 49.400], ["M9", 201.080, 33.400], ["M9", 201.080, 37.400], ["M9", 201.080, 41.400], ["M9", 201.080, 45.400], ["M9", 201.080, 49.400],
  ["M9", 30.080, 69.400], ["M9", 30.080, 73.400], ["M9", 30.080, 77.400], ["M9", 30.080, 81.400], ["M9", 30.080, 85.400], ["M9", 21.080, 69.400], ["M9", 21.080, 73.400], ["M9", 21.080, 77.400], ["M9", 21.080, 81.400], ["M9", 21.080, 85.400],
  ["M9", 66.080, 69.400], ["M9", 66.080, 73.400], ["M9", 66.080, 77.400], ["M9", 66.080, 81.400], ["M9", 66.080, 85.400], ["M9", 57.080, 69.400], ["M9", 57.080, 73.400], ["M9", 57.080, 77.400], ["M9", 57.080, 81.400], ["M9", 57.080, 85.400],
  ["M9", 102.080, 69.400], ["M9", 102.080, 73.400], ["M9", 102.080, 77.400], ["M9", 102.080, 81.400], ["M9", 102.080, 85.400], ["M9", 93.080, 69.400], ["M9", 93.080, 73.400], ["M9", 93.080, 77.400], ["M9", 93.080, 81.400], ["M9", 93.080, 85.400],
  ["M9", 138.080, 69.400], ["M9", 138.080, 73.400], ["M9", 138.080, 77.400], ["M9", 138.080, 81.400], ["M9", 138.080, 85.400], ["M9", 129.080, 69.400], ["M9", 129.080, 73.400], ["M9", 129.080, 77.400], ["M9", 129.080, 81.400], ["M9", 129.080, 85.400],
  ["M9", 174.080, 69.400], ["M9", 174.080, 73.400], ["M9", 174.080, 77.400], ["M9", 174.080, 81.400], ["M9", 174.080, 85.400], ["M9", 165.080, 69.400], ["M9", 165.080, 73.400], ["M9", 165.080, 77.400], ["M9", 165.080, 81.400], ["M9", 165.080, 85.400],
  ["M9", 210.080, 69.400], ["M9", 210.080, 73.400], ["M9", 210.080, 77.400], ["M9", 210.080, 81.400], ["M9", 210.080, 85.400], ["M9", 201.080, 69.400], ["M9", 201.080, 73.400], ["M9", 201.080, 77.400], ["M9", 201.080, 81.400], ["M9", 201.080, 85.400],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The scan ports stand in the RTL with scan_out tied low. Flops are swapped
# to SDFH after the floorplan and stitched into chains 6 to 8 after global
# placement, and chains 0 to 5 run inside the partitions.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into the top's three chains after synthesis"

# ----------------------------------------------------------------------------
# Netlist structure and crossings
# ----------------------------------------------------------------------------
# Registers are 32-bit words at byte addresses, so the two low address bits
# are not decoded.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, and apb_paddr[1:0] is ignored"

# Status bits, the commit handshake and the clk_dsp reset state each cross
# through a two-stage synchronizer of their own.
[[crossing]]
scheme = "synchroniser"
from   = ["u_band_fifo_*.align_lost", "u_band_fifo_*.underflow", "u_sequencer.running",
          "u_sequencer.flush_refused", "u_config_sync.active_arm",
          "u_config_sync.commit_acknowledge", "u_regs.commit_request",
          "u_dsp_reset_sync.u_sync_stage2", "u_regs.frame_request",
          "u_sequencer.frame_acknowledge"]
reason = "single status and handshake bits, each into a two-stage synchronizer"

# Both resets assert asynchronously and release through their synchronizers.
[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n"]
to     = ["u_dsp_reset_sync.u_sync_stage1", "u_dsp_reset_sync.u_sync_stage2"]
modes  = ["func"]
reason = "rst_dsp_n asserts asynchronously and is released by rcx_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.u_sync_stage1", "u_apb_reset_sync.u_sync_stage2"]
modes  = ["func"]
reason = "presetn asserts asynchronously and is released by rcx_reset_sync"

# The staged set is held while the commit request is up, and the shadow
# registers capture it through a clock gate opened by the synchronized
# request.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.g_slot[*].freq", "u_regs.g_slot[*].channel", "u_regs.g_slot[*].band",
          "u_regs.g_port[*].gain", "u_regs.staged_*"]
to     = ["u_config_sync.shadow_*"]
reason = "staged configuration held stable while commit_request is up, captured on the synchronized request"

# The frame index hold register is still from the frame acknowledge until the
# pclk copy loads it through a clock gate opened by the synchronized
# acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.frame_hold"]
to     = ["u_regs.frame_value"]
reason = "frame index held stable while frame_acknowledge is up, loaded on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Each carry-save tree takes its shape from its own TERMS constant, so the
# arms that handle other row counts are never entered.
[[coverage.exclude]]
module = "rcx_ifft16"
text   = ["if (remaining - group == 3)", "for (int i = group; i < remaining; i++)"]
reason = "TERMS is 16, so every level of the tree splits into whole groups of four and no row is left over"

[[coverage.exclude]]
module = "rcx_port_gain"
text   = ["if (remaining - group == 3)"]
reason = "TERMS is 10, so the levels hold 10, 6, 4 and 2 rows and never leave three over"

[[coverage.exclude]]
module = "rcx_slot_mixer"
text   = ["for (int i = group; i < remaining; i++)"]
reason = "TERMS is 7, so the levels hold 7, 4 and 2 rows and never leave one or two over to pass through"

[[coverage.exclude]]
module = "rcx_reset_sync"
text   = ["test_mode ? reset_in_n"]
reason = "test_mode is low in mode func and is raised only for scan, where the synchronizer is bypassed"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The text views that chip integration reads, as committed in views/ and as
# make handoff writes them again from the routed databases.
[[rebuilt]]
committed = "views/weyburn_rcx.lef"
built     = "build/handoff/weyburn_rcx.lef"

[[rebuilt]]
committed = "views/weyburn_rcx_slow.lib"
built     = "build/handoff/weyburn_rcx_slow.lib"

[[rebuilt]]
committed = "views/weyburn_rcx_fast.lib"
built     = "build/handoff/weyburn_rcx_fast.lib"

[[rebuilt]]
committed = "views/weyburn_rcx.func.sdc"
built     = "build/handoff/weyburn_rcx.func.sdc"

[[rebuilt]]
committed = "views/weyburn_rcx.shift.sdc"
built     = "build/handoff/weyburn_rcx.shift.sdc"
