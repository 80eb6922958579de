# ============================================================================
# rcx_port.toml  Sign-off configuration of the rcx_port partition
# ============================================================================

include = "signoff/rcx_port.limits.toml"
design  = "designs/rcx_port.json"

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------
[files]
synth = "build/rcx_port/results/asap7/rcx_port/base/1_2_yosys.v"
odb   = "build/rcx_port/results/asap7/rcx_port/base/6_final.odb"
gds   = "build/rcx_port/results/asap7/rcx_port/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rcx_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcx_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input comes from a top register at the west edge and every output is
# registered, so each side of the boundary gets half the period. The slot
# frequencies feed the phase adds directly, so they get 250 ps outside.
[[timing.port]]
name     = "slot_freq*"
modes    = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The scan ports stand in the RTL with scan_out tied low, and the chains are
# stitched after placement.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into three chains after synthesis"

# The partition carries the whole scan interface of the plan, but it holds
# no reset synchronizer, so nothing inside reads test_mode.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is part of the partition's scan interface and only reset synchronizers use it, of which the partition has none"

# ----------------------------------------------------------------------------
# Macros of the bench
# ----------------------------------------------------------------------------
# The partition is tested where it stands, inside the top's bench, whose
# band FIFOs need the project's own model of the SRAM.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
