# ============================================================================
# config.mk  ORFS settings for the rcx_port partition
# ============================================================================

RCX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
RCX_FLOW := $(RCX_ROOT)/flow

export DESIGN_NAME     = rcx_port
export DESIGN_NICKNAME = rcx_port
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(addprefix $(RCX_ROOT)/rtl/, \
                         rcx_tables_pkg.sv \
                         rcx_clock_gate.sv \
                         rcx_sync.sv \
                         rcx_slot_mixer.sv \
                         rcx_chan_input.sv \
                         rcx_ifft16.sv \
                         rcx_polyphase.sv \
                         rcx_port_gain.sv \
                         rcx_port.sv)
export SDC_FILE           = $(RCX_ROOT)/constraints/rcx_port.func.sdc
export RCX_PORT_SDC       = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT first gives the flops, ties and clock buffers. RVT also carries the
# ICGx1_ASAP7_75t_R that rcx_clock_gate instantiates.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Read only when the typical view of the partition is written
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES)

export LAYER_PARASITICS_FILE = $(RCX_FLOW)/common/asap7_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock FAx1/HAxp5 adder map is slower than ABC's own mapping of the
# multiplier and accumulator trees at 941 ps, so it is left out.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Unit hierarchy kept, so cells carry their module names
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partition is sized from the top. The top die is 2:1 at 54% starting
# utilization, counting the cells of both levels as they enter placement,
# spares included, and the SRAMs: 1,997 + 2 x 3,600 + 5,618 = 14,815 um2 in
# the area plan of release 2.0. The smallest core of whole rows and sites at
# or below 54% is 235.44 x 116.64 um (432 rows), at 53.9%.
#
# Two partitions with a channel of at least 5 um between them leave each a
# die height of (116.64 - 5.0) / 2 = 55.82 um, so the core takes 198 rows
# (53.46 um). West of the partitions lie the input strip (3.24), the SRAM
# field (4 x 16.72 + 2 x 15.012) and the crossbar strip (6.51), and east of
# them the DAC strip (4.32), each at its minimum, which leaves a die width
# of 124.47 um and a core of 2,265 sites (122.31 um).
#
# The plan's 3,600 um2 of cells after scan, spares included, start the
# 6,539 um2 core at 55.1%.
export DIE_AREA  = 0 0 124.47 55.62
export CORE_AREA = 1.08 1.08 123.39 54.54

export RCX_PORT_MAX_UTILIZATION = 0.57
export RCX_PORT_SCAN_GROWTH     = 1.05

# Chains by clock, numbered as the scan ports
export SCAN_CHAINS = clk_dsp:0,1,2

export POST_FLOORPLAN_TCL = $(RCX_FLOW)/rcx_port/floorplan.tcl
export PDN_TCL            = $(RCX_FLOW)/rcx_port/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(RCX_FLOW)/rcx_port/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(RCX_FLOW)/rcx_port/place.tcl
export PRE_RESIZE_TCL        = $(RCX_FLOW)/common/resize.tcl
export POST_GLOBAL_PLACE_TCL = $(RCX_FLOW)/common/scan_place.tcl
# Spare clusters of 2.3 um2 (16 gates, two free flops and a tie high, their
# inputs on a tie low), 36.6 um2 in all, about 1% of the partition. They
# sit along the datapath and beside the gain and output registers, where a
# metal-only fix is most likely.
export SPARE_CLUSTERS        = u_slot_mixer:4 u_chan_input:1 u_ifft16:4 u_polyphase:3 u_port_gain:3 .:1
export POST_DETAIL_PLACE_TCL = $(RCX_FLOW)/common/supply.tcl
export PLACE_DENSITY         = 0.64

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Left to itself the tree builder uses BUFx24 only, which costs 32 ps a
# stage at SS even lightly loaded, where BUFx12f costs about 25. Clusters of
# 25 flops keep the register tree at four stages over the 139 um die. The
# tree is SLVT, about a fifth faster a stage than LVT. The mean register
# arrival behind the pin fell from 150 ps (P04) to 102 ps (P06), and the
# latest register of both levels from 338.7 to 258.2 ps at SS (T10), well
# inside the 350 ps limit. It adds about 200 cells to the SLVT share.
export PRE_CTS_TCL            = $(RCX_FLOW)/rcx_port/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL \
                                -sink_clustering_size 25 -sink_clustering_max_diameter 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RCX_FLOW)/rcx_port/post_cts.tcl
# Each chain's tail buffer stays beside its scan_out pin when the chains
# are reordered, as at the top, so that the output is driven from its pin
# and the view's output delay does not rest on a long wire to the pin.
export RCX_SCAN_TAIL_AT_PORT  = 1
export SETUP_SLACK_MARGIN     = 10

# Measured on P05 at FF, hold slack after extraction lies at most 9.7 ps
# below the tree stage's estimate (1% of endpoints 5.7 ps), and flat timing
# reads the partition's worst hold 4.3 ps below its own run (T08 against
# P05). Repair therefore aims 15 ps above zero. A bare QN to SI hop on one
# leaf has about 19 ps, so it needs no buffer.
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
