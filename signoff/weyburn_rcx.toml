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
  ["M9", 25.580, 1.045], ["M9", 25.580, 5.045], ["M9", 25.580, 9.045], ["M9", 25.580, 13.045], ["M9", 25.580, 17.045], ["M9", 16.580, 1.045], ["M9", 16.580, 5.045], ["M9", 16.580, 9.045], ["M9", 16.580, 13.045], ["M9", 16.580, 17.045],
  ["M9", 61.580, 1.045], ["M9", 61.580, 5.045], ["M9", 61.580, 9.045], ["M9", 61.580, 13.045], ["M9", 61.580, 17.045], ["M9", 52.580, 1.045], ["M9", 52.580, 5.045], ["M9", 52.580, 9.045], ["M9", 52.580, 13.045], ["M9", 52.580, 17.045],
  ["M9", 97.580, 1.045], ["M9", 97.580, 5.045], ["M9", 97.580, 9.045], ["M9", 97.580, 13.045], ["M9", 97.580, 17.045], ["M9", 88.580, 1.045], ["M9", 88.580, 5.045], ["M9", 88.580, 9.045], ["M9", 88.580, 13.045], ["M9", 88.580, 17.045],
  ["M9", 133.580, 1.045], ["M9", 133.580, 5.045], ["M9", 133.580, 9.045], ["M9", 133.580, 13.045], ["M9", 133.580, 17.045], ["M9", 124.580, 1.045], ["M9", 124.580, 5.045], ["M9", 124.580, 9.045], ["M9", 124.580, 13.045], ["M9", 124.580, 17.045],
  ["M9", 169.580, 1.045], ["M9", 169.580, 5.045], ["M9", 169.580, 9.045], ["M9", 169.580, 13.045], ["M9", 169.580, 17.045], ["M9", 160.580, 1.045], ["M9", 160.580, 5.045], ["M9", 160.580, 9.045], ["M9", 160.580, 13.045], ["M9", 160.580, 17.045],
  ["M9", 205.580, 1.045], ["M9", 205.580, 5.045], ["M9", 205.580, 9.045], ["M9", 205.580, 13.045], ["M9", 205.580, 17.045], ["M9", 196.580, 1.045], ["M9", 196.580, 5.045], ["M9", 196.580, 9.045], ["M9", 196.580, 13.045], ["M9", 196.580, 17.045],
  ["M9", 241.580, 1.045], ["M9", 241.580, 5.045], ["M9", 241.580, 9.045], ["M9", 241.580, 13.045], ["M9", 241.580, 17.045], ["M9", 232.580, 1.045], ["M9", 232.580, 5.045], ["M9", 232.580, 9.045], ["M9", 232.580, 13.045], ["M9", 232.580, 17.045],
  ["M9", 25.580, 37.045], ["M9", 25.580, 41.045], ["M9", 25.580, 45.045], ["M9", 25.580, 49.045], ["M9", 25.580, 53.045], ["M9", 16.580, 37.045], ["M9", 16.580, 41.045], ["M9", 16.580, 45.045], ["M9", 16.580, 49.045], ["M9", 16.580, 53.045],
  ["M9", 61.580, 37.045], ["M9", 61.580, 41.045], ["M9", 61.580, 45.045], ["M9", 61.580, 49.045], ["M9", 61.580, 53.045], ["M9", 52.580, 37.045], ["M9", 52.580, 41.045], ["M9", 52.580, 45.045], ["M9", 52.580, 49.045], ["M9", 52.580, 53.045],
  ["M9", 97.580, 37.045], ["M9", 97.580, 41.045], ["M9", 97.580, 45.045], ["M9", 97.580, 49.045], ["M9", 97.580, 53.045], ["M9", 88.580, 37.045], ["M9", 88.580, 41.045], ["M9", 88.580, 45.045], ["M9", 88.580, 49.045], ["M9", 88.580, 53.045],
  ["M9", 133.580, 37.045], ["M9", 133.580, 41.045], ["M9", 133.580, 45.045], ["M9", 133.580, 49.045], ["M9", 133.580, 53.045], ["M9", 124.580, 37.045], ["M9", 124.580, 41.045], ["M9", 124.580, 45.045], ["M9", 124.580, 49.045], ["M9", 124.580, 53.045],
  ["M9", 169.580, 37.045], ["M9", 169.580, 41.045], ["M9", 169.580, 45.045], ["M9", 169.580, 49.045], ["M9", 169.580, 53.045], ["M9", 160.580, 37.045], ["M9", 160.580, 41.045], ["M9", 160.580, 45.045], ["M9", 160.580, 49.045], ["M9", 160.580, 53.045],
  ["M9", 205.580, 37.045], ["M9", 205.580, 41.045], ["M9", 205.580, 45.045], ["M9", 205.580, 49.045], ["M9", 205.580, 53.045], ["M9", 196.580, 37.045], ["M9", 196.580, 41.045], ["M9", 196.580, 45.045], ["M9", 196.580, 49.045], ["M9", 196.580, 53.045],
  ["M9", 241.580, 37.045], ["M9", 241.580, 41.045], ["M9", 241.580, 45.045], ["M9", 241.580, 49.045], ["M9", 241.580, 53.045], ["M9", 232.580, 37.045], ["M9", 232.580, 41.045], ["M9", 232.580, 45.045], ["M9", 232.580, 49.045], ["M9", 232.580, 53.045],
  ["M9", 25.580, 73.045], ["M9", 25.580, 77.045], ["M9", 25.580, 81.045], ["M9", 25.580, 85.045], ["M9", 25.580, 89.045], ["M9", 16.580, 73.045], ["M9", 16.580, 77.045], ["M9", 16.580, 81.045], ["M9", 16.580, 85.045], ["M9", 16.580, 89.045],
  ["M9", 61.580, 73.045], ["M9", 61.580, 77.045], ["M9", 61.580, 81.045], ["M9", 61.580, 85.045], ["M9", 61.580, 89.045], ["M9", 52.580, 73.045], ["M9", 52.580, 77.045], ["M9", 52.580, 81.045], ["M9", 52.580, 85.045], ["M9", 52.580, 89.045],
  ["M9", 97.580, 73.045], ["M9", 97.580, 77.045], ["M9", 97.580, 81.045], ["M9", 97.580, 85.045], ["M9", 97.580, 89.045], ["M9", 88.580, 73.045], ["M9", 88.580, 77.045], ["M9", 88.580, 81.045], ["M9", 88.580, 85.045], ["M9", 88.580, 89.045],
  ["M9", 133.580, 73.045], ["M9", 133.580, 77.045], ["M9", 133.580, 81.045], ["M9", 133.580, 85.045], ["M9", 133.580, 89.045], ["M9", 124.580, 73.045], ["M9", 124.580, 77.045], ["M9", 124.580, 81.045], ["M9", 124.580, 85.045], ["M9", 124.580, 89.045],
  ["M9", 169.580, 73.045], ["M9", 169.580, 77.045], ["M9", 169.580, 81.045], ["M9", 169.580, 85.045], ["M9", 169.580, 89.045], ["M9", 160.580, 73.045], ["M9", 160.580, 77.045], ["M9", 160.580, 81.045], ["M9", 160.580, 85.045], ["M9", 160.580, 89.045],
  ["M9", 205.580, 73.045], ["M9", 205.580, 77.045], ["M9", 205.580, 81.045], ["M9", 205.580, 85.045], ["M9", 205.580, 89.045], ["M9", 196.580, 73.045], ["M9", 196.580, 77.045], ["M9", 196.580, 81.045], ["M9", 196.580, 85.045], ["M9", 196.580, 89.045],
  ["M9", 241.580, 73.045], ["M9", 241.580, 77.045], ["M9", 241.580, 81.045], ["M9", 241.580, 85.045], ["M9", 241.580, 89.045], ["M9", 232.580, 73.045], ["M9", 232.580, 77.045], ["M9", 232.580, 81.045], ["M9", 232.580, 85.045], ["M9", 232.580, 89.045],
  ["M9", 25.580, 109.045], ["M9", 25.580, 113.045], ["M9", 25.580, 117.045], ["M9", 25.580, 121.045], ["M9", 25.580, 125.045], ["M9", 16.580, 109.045], ["M9", 16.580, 113.045], ["M9", 16.580, 117.045], ["M9", 16.580, 121.045], ["M9", 16.580, 125.045],
  ["M9", 61.580, 109.045], ["M9", 61.580, 113.045], ["M9", 61.580, 117.045], ["M9", 61.580, 121.045], ["M9", 61.580, 125.045], ["M9", 52.580, 109.045], ["M9", 52.580, 113.045], ["M9", 52.580, 117.045], ["M9", 52.580, 121.045], ["M9", 52.580, 125.045],
  ["M9", 97.580, 109.045], ["M9", 97.580, 113.045], ["M9", 97.580, 117.045], ["M9", 97.580, 121.045], ["M9", 97.580, 125.045], ["M9", 88.580, 109.045], ["M9", 88.580, 113.045], ["M9", 88.580, 117.045], ["M9", 88.580, 121.045], ["M9", 88.580, 125.045],
  ["M9", 133.580, 109.045], ["M9", 133.580, 113.045], ["M9", 133.580, 117.045], ["M9", 133.580, 121.045], ["M9", 133.580, 125.045], ["M9", 124.580, 109.045], ["M9", 124.580, 113.045], ["M9", 124.580, 117.045], ["M9", 124.580, 121.045], ["M9", 124.580, 125.045],
  ["M9", 169.580, 109.045], ["M9", 169.580, 113.045], ["M9", 169.580, 117.045], ["M9", 169.580, 121.045], ["M9", 169.580, 125.045], ["M9", 160.580, 109.045], ["M9", 160.580, 113.045], ["M9", 160.580, 117.045], ["M9", 160.580, 121.045], ["M9", 160.580, 125.045],
  ["M9", 205.580, 109.045], ["M9", 205.580, 113.045], ["M9", 205.580, 117.045], ["M9", 205.580, 121.045], ["M9", 205.580, 125.045], ["M9", 196.580, 109.045], ["M9", 196.580, 113.045], ["M9", 196.580, 117.045], ["M9", 196.580, 121.045], ["M9", 196.580, 125.045],
  ["M9", 241.580, 109.045], ["M9", 241.580, 113.045], ["M9", 241.580, 117.045], ["M9", 241.580, 121.045], ["M9", 241.580, 125.045], ["M9", 232.580, 109.045], ["M9", 232.580, 113.045], ["M9", 232.580, 117.045], ["M9", 232.580, 121.045], ["M9", 232.580, 125.045],
]
sources.VSS = [
  ["M9", 39.080, 19.045], ["M9", 39.080, 23.045], ["M9", 39.080, 27.045], ["M9", 39.080, 31.045], ["M9", 39.080, 35.045], ["M9", 30.080, 19.045], ["M9", 30.080, 23.045], ["M9", 30.080, 27.045], ["M9", 30.080, 31.045], ["M9", 30.080, 35.045],
  ["M9", 75.080, 19.045], ["M9", 75.080, 23.045], ["M9", 75.080, 27.045], ["M9", 75.080, 31.045], ["M9", 75.080, 35.045], ["M9", 66.080, 19.045], ["M9", 66.080, 23.045], ["M9", 66.080, 27.045], ["M9", 66.080, 31.045], ["M9", 66.080, 35.045],
  ["M9", 111.080, 19.045], ["M9", 111.080, 23.045], ["M9", 111.080, 27.045], ["M9", 111.080, 31.045], ["M9", 111.080, 35.045], ["M9", 102.080, 19.045], ["M9", 102.080, 23.045], ["M9", 102.080, 27.045], ["M9", 102.080, 31.045], ["M9", 102.080, 35.045],
  ["M9", 147.080, 19.045], ["M9", 147.080, 23.045], ["M9", 147.080, 27.045], ["M9", 147.080, 31.045], ["M9", 147.080, 35.045], ["M9", 138.080, 19.045], ["M9", 138.080, 23.045], ["M9", 138.080, 27.045], ["M9", 138.080, 31.045], ["M9", 138.080, 35.045],
  ["M9", 183.080, 19.045], ["M9", 183.080, 23.045], ["M9", 183.080, 27.045], ["M9", 183.080, 31.045], ["M9", 183.080, 35.045], ["M9", 174.080, 19.045], ["M9", 174.080, 23.045], ["M9", 174.080, 27.045], ["M9", 174.080, 31.045], ["M9", 174.080, 35.045],
  ["M9", 219.080, 19.045], ["M9", 219.080, 23.045], ["M9", 219.080, 27.045], ["M9", 219.080, 31.045], ["M9", 219.080, 35.045], ["M9", 210.080, 19.045], ["M9", 210.080, 23.045], ["M9", 210.080, 27.045], ["M9", 210.080, 31.045], ["M9", 210.080, 35.045],
  ["M9", 39.080, 55.045], ["M9", 39.080, 59.045], ["M9", 39.080, 63.045], ["M9", 39.080, 67.045], ["M9", 39.080, 71.045], ["M9", 30.080, 55.045], ["M9", 30.080, 59.045], ["M9", 30.080, 63.045], ["M9", 30.080, 67.045], ["M9", 30.080, 71.045],
  ["M9", 75.080, 55.045], ["M9", 75.080, 59.045], ["M9", 75.080, 63.045], ["M9", 75.080, 67.045], ["M9", 75.080, 71.045], ["M9", 66.080, 55.045], ["M9", 66.080, 59.045], ["M9", 66.080, 63.045], ["M9", 66.080, 67.045], ["M9", 66.080, 71.045],
  ["M9", 111.080, 55.045], ["M9", 111.080, 59.045], ["M9", 111.080, 63.045], ["M9", 111.080, 67.045], ["M9", 111.080, 71.045], ["M9", 102.080, 55.045], ["M9", 102.080, 59.045], ["M9", 102.080, 63.045], ["M9", 102.080, 67.045], ["M9", 102.080, 71.045],
  ["M9", 147.080, 55.045], ["M9", 147.080, 59.045], ["M9", 147.080, 63.045], ["M9", 147.080, 67.045], ["M9", 147.080, 71.045], ["M9", 138.080, 55.045], ["M9", 138.080, 59.045], ["M9", 138.080, 63.045], ["M9", 138.080, 67.045], ["M9", 138.080, 71.045],
  ["M9", 183.080, 55.045], ["M9", 183.080, 59.045], ["M9", 183.080, 63.045], ["M9", 183.080, 67.045], ["M9", 183.080, 71.045], ["M9", 174.080, 55.045], ["M9", 174.080, 59.045], ["M9", 174.080, 63.045], ["M9", 174.080, 67.045], ["M9", 174.080, 71.045],
  ["M9", 219.080, 55.045], ["M9", 219.080, 59.045], ["M9", 219.080, 63.045], ["M9", 219.080, 67.045], ["M9", 219.080, 71.045], ["M9", 210.080, 55.045], ["M9", 210.080, 59.045], ["M9", 210.080, 63.045], ["M9", 210.080, 67.045], ["M9", 210.080, 71.045],
  ["M9", 39.080, 91.045], ["M9", 39.080, 95.045], ["M9", 39.080, 99.045], ["M9", 39.080, 103.045], ["M9", 39.080, 107.045], ["M9", 30.080, 91.045], ["M9", 30.080, 95.045], ["M9", 30.080, 99.045], ["M9", 30.080, 103.045], ["M9", 30.080, 107.045],
  ["M9", 75.080, 91.045], ["M9", 75.080, 95.045], ["M9", 75.080, 99.045], ["M9", 75.080, 103.045], ["M9", 75.080, 107.045], ["M9", 66.080, 91.045], ["M9", 66.080, 95.045], ["M9", 66.080, 99.045], ["M9", 66.080, 103.045], ["M9", 66.080, 107.045],
  ["M9", 111.080, 91.045], ["M9", 111.080, 95.045], ["M9", 111.080, 99.045], ["M9", 111.080, 103.045], ["M9", 111.080, 107.045], ["M9", 102.080, 91.045], ["M9", 102.080, 95.045], ["M9", 102.080, 99.045], ["M9", 102.080, 103.045], ["M9", 102.080, 107.045],
  ["M9", 147.080, 91.045], ["M9", 147.080, 95.045], ["M9", 147.080, 99.045], ["M9", 147.080, 103.045], ["M9", 147.080, 107.045], ["M9", 138.080, 91.045], ["M9", 138.080, 95.045], ["M9", 138.080, 99.045], ["M9", 138.080, 103.045], ["M9", 138.080, 107.045],
  ["M9", 183.080, 91.045], ["M9", 183.080, 95.045], ["M9", 183.080, 99.045], ["M9", 183.080, 103.045], ["M9", 183.080, 107.045], ["M9", 174.080, 91.045], ["M9", 174.080, 95.045], ["M9", 174.080, 99.045], ["M9", 174.080, 103.045], ["M9", 174.080, 107.045],
  ["M9", 219.080, 91.045], ["M9", 219.080, 95.045], ["M9", 219.080, 99.045], ["M9", 219.080, 103.045], ["M9", 219.080, 107.045], ["M9", 210.080, 91.045], ["M9", 210.080, 95.045], ["M9", 210.080, 99.045], ["M9", 210.080, 103.045], ["M9", 210.080, 107.045],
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
