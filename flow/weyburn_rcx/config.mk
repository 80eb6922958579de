# ============================================================================
# config.mk  ORFS settings for the weyburn_rcx top level
# ============================================================================

RCX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
RCX_FLOW := $(RCX_ROOT)/flow

export DESIGN_NAME     = weyburn_rcx
export DESIGN_NICKNAME = weyburn_rcx
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# rcx_port is hardened on its own, so its module is left out and the
# partition's Liberty view stands in as a black box. Read with its RTL, the
# black box kept the module's localparams and failed the hierarchy check.
export VERILOG_FILES      ?= $(RCX_ROOT)/rtl/rcx_tables_pkg.sv \
                             $(filter-out %_pkg.sv %/rcx_port.sv,$(sort $(wildcard $(RCX_ROOT)/rtl/*.sv)))
export SDC_FILE           ?= $(RCX_ROOT)/constraints/weyburn_rcx.func.sdc
export TOP_SDC             = $(SDC_FILE)
export SYNTH_HDL_FRONTEND  = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition views come from its own build. The first top placements use
# an abstract of the placed partition, so their timing is an estimate.
RCX_PORT_VIEWS ?= $(RCX_ROOT)/build/rcx_port/results/asap7/rcx_port/base
SRAM_LEF        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(RCX_PORT_VIEWS)/rcx_port.lef
export ADDITIONAL_GDS  = $(RCX_PORT_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(SRAM_LIB) $(RCX_PORT_VIEWS)/rcx_port_slow.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# Same Vt list and corners as the partition. The SRAM has a typical view
# only, so it stands in both corners.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(RCX_PORT_VIEWS)/rcx_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(RCX_PORT_VIEWS)/rcx_port_fast.lib

export LAYER_PARASITICS_FILE = $(RCX_FLOW)/common/asap7_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Both are set here because CORE_UTILIZATION would count the partitions as
# macros at full area. The die is 2:1 with a 1.08 um core margin, so the core
# width is twice its height plus 2.16 um, and the core is a whole number of
# rows (0.27 um) and sites (0.054 um).
#
# The cells of both levels as they enter placement, synthesized, with the
# scan flops swapped in and the spare cells placed, are 1,997 um2 at the top
# and 2 x 3,600 um2 in the partitions in the area plan of release 2.0, and
# the eight SRAMs add 5,618 um2, 14,815 um2 in all. At 54% that needs a core
# of 27,435 um2. The smallest 2:1 die whose core is whole rows and sites and
# holds that is 432 rows: a core of 235.44 x 116.64 um and a die of
# 237.60 x 118.80 um (28,227 um2), at 53.9%. The partition is sized from
# this core (flow/rcx_port/config.mk).
export DIE_AREA  ?= 0 0 237.60 118.80
export CORE_AREA ?= 1.08 1.08 236.52 117.72

# Chains by clock, numbered as the scan ports
export SCAN_CHAINS = clk_dsp:6,7 pclk:8

export POST_FLOORPLAN_TCL  = $(RCX_FLOW)/weyburn_rcx/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RCX_FLOW)/weyburn_rcx/macros.tcl

# The platform's tap script needs these. Each macro also carries its own
# halo from macros.tcl, which the row cutting takes first.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL = $(RCX_FLOW)/weyburn_rcx/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(RCX_FLOW)/weyburn_rcx/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(RCX_FLOW)/weyburn_rcx/place.tcl
export PRE_RESIZE_TCL        = $(RCX_FLOW)/common/resize.tcl
export POST_GLOBAL_PLACE_TCL = $(RCX_FLOW)/common/scan_place.tcl
# Spare clusters as in the partition, 20.6 um2 in all, about 1% of the top,
# most of them beside the register file and the sequencer.
export SPARE_CLUSTERS        = u_regs:3 u_sequencer:2 u_config_sync:1 u_xbar:1 u_band_fifo_2:1 u_band_fifo_5:1
export PRE_DETAIL_PLACE_TCL  = $(RCX_FLOW)/weyburn_rcx/clock_gates.tcl
export POST_DETAIL_PLACE_TCL = $(RCX_FLOW)/common/supply.tcl
export PLACE_DENSITY         = 0.60
# Repair works to 80% of each slew limit, so that the 40 ps limit of the
# partition's data pins still holds after extraction.
export SLEW_MARGIN           = 20
# The virtual repair inside timing-driven global placement stopped on an
# input port buffer (RSZ-2008, wire step options empty) when the partition
# views came from its global placement. The top has about 200 ps of setup
# margin, so its global placement is driven by routability alone, and
# repair follows in the resize step as usual.
export GPL_TIMING_DRIVEN     = 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The same SLVT BUFx12f tree as in the partition. The port branches and the
# balance against the partition's insertion are built in post_cts.tcl.
# RCX_PORT_INSERTION_PS is the partition's mean register arrival at SS
# behind its clock pin, which its view step measures on the routed database.
export PRE_CTS_TCL            = $(RCX_FLOW)/weyburn_rcx/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL \
                                -sink_clustering_size 25 -sink_clustering_max_diameter 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RCX_FLOW)/weyburn_rcx/post_cts.tcl
# The top chains' tail buffers stay beside their scan_out pins when the
# chains are reordered, so that each output is driven from its pin.
export RCX_SCAN_TAIL_AT_PORT  = 1
export RCX_PORT_INSERTION_PS  = $(shell cat $(RCX_PORT_VIEWS)/rcx_port_insertion_slow.txt 2>/dev/null)

# The top's registers spread about 25 ps above their mean and a partition's
# about 11 ps, so the top's mean leads by 12 ps at the tree stage. After
# extraction the lead read 24.5 ps at SS (T10), and skew 55.8 ps.
export RCX_TOP_LEAD_PS        = 12
export SETUP_SLACK_MARGIN     = 10

# As in the partition: extraction reads hold up to 9.7 ps below the tree
# stage's estimate, and flat timing 4.3 ps below a level's own run.
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(RCX_FLOW)/weyburn_rcx/global_route.tcl

# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(RCX_FLOW)/weyburn_rcx/power_rc.tcl
