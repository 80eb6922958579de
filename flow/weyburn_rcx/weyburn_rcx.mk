# ============================================================================
# weyburn_rcx.mk  Top-level build, checks and pictures
# ============================================================================

RCX_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_WORK        ?= $(RCX_ROOT)/build/weyburn_rcx
TOP_VARIANT     ?= base
TOP_THREADS     ?= 8

$(if $(FLOW_HOME),,$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN for the later swap.
# Drive strengths and Vt in synthesis as in the partition (rcx_port.mk).
TOP_DONT_USE       = SDF* ICG* DFFHQx4_ASAP7* HB*_ASAP7*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_MAKE = $(MAKE) -C $(RCX_ROOT) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(RCX_ROOT)/flow/weyburn_rcx/config.mk \
             WORK_HOME=$(TOP_WORK) \
             FLOW_VARIANT=$(TOP_VARIANT) \
             NUM_CORES=$(TOP_THREADS) \
             DONT_USE_CELLS='$(TOP_DONT_USE)' \
             RCX_PORT_VIEWS=$(RCX_PORT_RESULTS)

include $(RCX_ROOT)/flow/route_eco/weyburn_rcx.mk

TOP_RESULTS = $(TOP_WORK)/results/asap7/weyburn_rcx/$(TOP_VARIANT)

# Newest top database with macros and pins, found when the recipe runs
TOP_PLACED = $$(ls -t $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_3_place_gp.odb 2>/dev/null | head -n 1)

# Partition views, written by the partition's own make file
RCX_PORT_RESULTS ?= $(RCX_ROOT)/build/rcx_port/results/asap7/rcx_port/base
PORT_VIEWS        = $(RCX_PORT_RESULTS)/rcx_port.lef $(RCX_PORT_RESULTS)/rcx_port_slow.lib \
                    $(RCX_PORT_RESULTS)/rcx_port_fast.lib

.PHONY: weyburn_rcx_synth weyburn_rcx_floorplan weyburn_rcx_gpl weyburn_rcx_place \
        weyburn_rcx_cts weyburn_rcx_route weyburn_rcx_route_eco weyburn_rcx_final weyburn_rcx_handoff \
        weyburn_rcx_views weyburn_rcx_check_views \
        weyburn_rcx_gplcheck weyburn_rcx_check weyburn_rcx_early weyburn_rcx_image \
        weyburn_rcx_bumps weyburn_rcx_congestion floorplan_check_selftest

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
weyburn_rcx_synth: $(PORT_VIEWS)
	bash $(RCX_ROOT)/scripts/stage_guard.sh weyburn_rcx $(TOP_WORK) $(TOP_VARIANT) $(PORT_VIEWS)
	$(TOP_MAKE) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' synth

weyburn_rcx_floorplan: weyburn_rcx_synth
	$(TOP_MAKE) floorplan

# Through global placement, where the top chains are stitched
weyburn_rcx_gpl: weyburn_rcx_synth
	$(TOP_MAKE) 3_3_place_gp

weyburn_rcx_place: weyburn_rcx_synth
	$(TOP_MAKE) 3_3_place_gp
	$(weyburn_rcx_placed_checks)
	$(TOP_MAKE) place

weyburn_rcx_cts:
	$(TOP_MAKE) cts

weyburn_rcx_route:
	$(TOP_MAKE) route

# With no list and no port buffers the routed database stays as it is.
TOP_ROUTE_ECO_LISTS = $(strip $(TOP_ROUTE_ECO_CELLS) $(TOP_ROUTE_ECO_RESIZE) $(TOP_ROUTE_ECO_CLOCK_LEAVES) \
                        $(TOP_ROUTE_ECO_PORT_BUFFERS))

weyburn_rcx_route_eco:
	test -f $(TOP_RESULTS)/5_route_pre_eco.odb || \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	$(if $(TOP_ROUTE_ECO_LISTS),,cp $(TOP_RESULTS)/5_route_pre_eco.odb $(TOP_RESULTS)/5_route.odb)
	$(if $(TOP_ROUTE_ECO_LISTS),$(TOP_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
	  ROUTE_ECO_IN=$(TOP_RESULTS)/5_route_pre_eco.odb ROUTE_ECO_OUT=$(TOP_RESULTS)/5_route.odb \
	  ROUTE_ECO_CELLS='$(TOP_ROUTE_ECO_CELLS)' ROUTE_ECO_RESIZE='$(TOP_ROUTE_ECO_RESIZE)' \
	  ROUTE_ECO_CLOCK_LEAVES='$(TOP_ROUTE_ECO_CLOCK_LEAVES)' ROUTE_ECO_PORT_BUFFERS='$(TOP_ROUTE_ECO_PORT_BUFFERS)')

weyburn_rcx_final:
	$(TOP_MAKE) finish

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF_DIR     ?= $(RCX_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
VIEWS_DIR       ?= $(RCX_ROOT)/views

# The sessions keep their logs in the hand-off folder, so the routed top's
# own folders are only read.
HANDOFF_MAKE = $(TOP_MAKE) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) \
                 LOG_DIR=$(HANDOFF_DIR)/logs REPORTS_DIR=$(HANDOFF_DIR)/reports \
                 OBJECTS_DIR=$(HANDOFF_DIR)/objects

# Each mode's constraints as the routed database resolves them at SS, so the
# copy needs neither the sign-off helpers nor the search for the mean arrival.
define HANDOFF_SDC_TCL
foreach file $$::env(SLOW_LIB_FILES) {
  read_liberty $$file
}
read_db $$::env(RESULTS_DIR)/6_final.odb
read_spef $$::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $$::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $$::env(HANDOFF_SDC)
endef
export HANDOFF_SDC_TCL

# handoff_header FILE,LINE puts LINE first in FILE. LINE holds no comma,
# which would end the argument.
handoff_header = sed -i '1i $(2)' $(1)

HANDOFF_TEXT_VIEWS = weyburn_rcx.lef weyburn_rcx_slow.lib weyburn_rcx_fast.lib \
                     weyburn_rcx.func.sdc weyburn_rcx.shift.sdc

weyburn_rcx_handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(foreach corner,slow fast,$(HANDOFF_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/weyburn_rcx/abstract.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(corner) CORNERS=$(corner) &&) true
	$(call handoff_header,$(HANDOFF_DIR)/weyburn_rcx.lef,# weyburn_rcx.lef  Abstract written by make handoff (flow/weyburn_rcx/abstract.tcl))
	$(call handoff_header,$(HANDOFF_DIR)/weyburn_rcx_slow.lib,/* weyburn_rcx_slow.lib  Timing view at SS written by make handoff (flow/weyburn_rcx/abstract.tcl) */)
	$(call handoff_header,$(HANDOFF_DIR)/weyburn_rcx_fast.lib,/* weyburn_rcx_fast.lib  Timing view at FF written by make handoff (flow/weyburn_rcx/abstract.tcl) */)
	printf '%s\n' "$$HANDOFF_SDC_TCL" > $(HANDOFF_DIR)/write_sdc.tcl
	$(foreach mode,func shift,$(HANDOFF_MAKE) run RUN_SCRIPT=$(HANDOFF_DIR)/write_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(mode)_sdc HANDOFF_SDC_SOURCE=$(RCX_ROOT)/constraints/weyburn_rcx.$(mode).sdc \
	  HANDOFF_SDC=$(HANDOFF_DIR)/weyburn_rcx.$(mode).sdc &&) true
	$(foreach mode,func shift,$(call handoff_header,$(HANDOFF_DIR)/weyburn_rcx.$(mode).sdc,# weyburn_rcx.$(mode).sdc  Mode $(mode) on the routed block written by make handoff (flow/weyburn_rcx/weyburn_rcx.mk)) &&) true
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/weyburn_rcx.gds
	cat $(RCX_PORT_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v > $(HANDOFF_DIR)/weyburn_rcx.v
	$(call handoff_header,$(HANDOFF_DIR)/weyburn_rcx.v,// weyburn_rcx.v  Netlist of both levels written by make handoff)
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/weyburn_rcx.spef
	cp $(RCX_PORT_RESULTS)/6_final.spef $(HANDOFF_DIR)/rcx_port.spef
	cd $(HANDOFF_DIR) && sha256sum $(TOP_RESULTS)/6_final.odb $(RCX_PORT_RESULTS)/6_final.odb \
	  $(HANDOFF_TEXT_VIEWS) weyburn_rcx.gds weyburn_rcx.v weyburn_rcx.spef rcx_port.spef > sources.sha256
	ls -l $(HANDOFF_DIR)

# The text views that chip integration reads, copied for commit
weyburn_rcx_views:
	mkdir -p $(VIEWS_DIR)
	cd $(HANDOFF_DIR) && cp $(HANDOFF_TEXT_VIEWS) $(VIEWS_DIR)/

# Each Liberty view against flat timing of both routed levels at the ports
weyburn_rcx_check_views:
	cd $(RCX_ROOT) && bash scripts/check_views.sh $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# As in the partition, mode shift is read but not traced, because OpenSTA
# passes no clock edge through a gate whose SE pin is held high.
define weyburn_rcx_placed_checks
	$(TOP_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed_func CHECK_MODE=func \
	  CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(RCX_ROOT)/constraints/weyburn_rcx.func.sdc
	$(TOP_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed_shift CHECK_MODE=shift CHECK_ITEMS=constraints \
	  CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(RCX_ROOT)/constraints/weyburn_rcx.shift.sdc
endef

weyburn_rcx_gplcheck:
	$(weyburn_rcx_placed_checks)

# Floorplan and scan targets on the newest top database
weyburn_rcx_check:
	cd $(RCX_ROOT) && TOP_RESULTS=$(TOP_RESULTS) PORT_RESULTS=$(RCX_PORT_RESULTS) PLACED_ODB=$(TOP_PLACED) \
	  openroad -exit -no_init -threads $(TOP_THREADS) scripts/check_floorplan.tcl

# Constraints and taps before routing, on the newest top database
weyburn_rcx_early:
	cd $(RCX_ROOT) && signoff run signoff/weyburn_rcx.toml -j $(TOP_THREADS) --early \
	  $$(ls -t $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_2_place_iop.odb $(TOP_RESULTS)/1_2_yosys.v 2>/dev/null | head -n 1)

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------
# Each bad input must fail its own item. The partition faults use its
# globally placed database and the top faults the newest top database, so
# this runs from the project's Makefile, which also reads rcx_port.mk.
SELFTEST     = $(TOP_WORK)/selftest
PORT_GPL     = $(RCX_PORT_RESULTS)/3_3_place_gp.odb
CHECK_PLACED = openroad -exit -no_init -threads $(TOP_THREADS) flow/common/check_placed.tcl
PORT_CHECK   = $(RCX_PORT_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/common/check_placed.tcl

floorplan_check_selftest:
	mkdir -p $(SELFTEST)
	@echo "== area bound below the cells entering placement, floorplan check"
	cd $(RCX_ROOT) && ! TOP_RESULTS=$(TOP_RESULTS) PORT_RESULTS=$(RCX_PORT_RESULTS) PLACED_ODB=$(TOP_PLACED) \
	  CELL_AREA_LIMIT_UM2=9000 openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/cell_area.log
	grep "^FAIL  cell_area" $(SELFTEST)/cell_area.log
	@echo "== SRAM turned R90, floorplan check"
	cd $(RCX_ROOT) && PLACED_ODB=$(TOP_PLACED) FAULT_ODB=$(SELFTEST)/sram_r90.odb \
	  openroad -exit -no_init tests/cases/floorplan_sram_r90.tcl
	cd $(RCX_ROOT) && ! TOP_RESULTS=$(TOP_RESULTS) PORT_RESULTS=$(RCX_PORT_RESULTS) PLACED_ODB=$(SELFTEST)/sram_r90.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/sram_r90.log
	grep "^FAIL  sram_orientation" $(SELFTEST)/sram_r90.log
	@echo "== outline of the first full pass, floorplan check"
	cd $(RCX_ROOT) && PLACED_ODB=$(TOP_PLACED) FAULT_ODB=$(SELFTEST)/wrong_outline.odb \
	  openroad -exit -no_init tests/cases/floorplan_wrong_outline.tcl
	cd $(RCX_ROOT) && ! TOP_RESULTS=$(TOP_RESULTS) PORT_RESULTS=$(RCX_PORT_RESULTS) PLACED_ODB=$(SELFTEST)/wrong_outline.odb \
	  PENDING_FILE=/dev/null openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/wrong_outline.log
	grep "^FAIL  utilization" $(SELFTEST)/wrong_outline.log
	@echo "== tap cell inside an SRAM keep-out, floorplan check"
	cd $(RCX_ROOT) && PLACED_ODB=$(TOP_PLACED) FAULT_ODB=$(SELFTEST)/cell_in_keepout.odb \
	  openroad -exit -no_init tests/cases/floorplan_cell_in_keepout.tcl
	cd $(RCX_ROOT) && ! TOP_RESULTS=$(TOP_RESULTS) PORT_RESULTS=$(RCX_PORT_RESULTS) PLACED_ODB=$(SELFTEST)/cell_in_keepout.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/cell_in_keepout.log
	grep "^FAIL  halos" $(SELFTEST)/cell_in_keepout.log
	@echo "== chain 7 cut at one flop, floorplan check"
	cd $(RCX_ROOT) && PLACED_ODB=$(TOP_PLACED) FAULT_ODB=$(SELFTEST)/broken_chain.odb \
	  openroad -exit -no_init tests/cases/floorplan_broken_chain.tcl
	cd $(RCX_ROOT) && ! TOP_RESULTS=$(TOP_RESULTS) PORT_RESULTS=$(RCX_PORT_RESULTS) PLACED_ODB=$(SELFTEST)/broken_chain.odb \
	  PENDING_FILE=/dev/null openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/broken_chain.log
	grep "^FAIL  scan_chains" $(SELFTEST)/broken_chain.log
	@echo "== shift run cut in its middle, floorplan check"
	cd $(RCX_ROOT) && PLACED_ODB=$(PORT_GPL) FAULT_ODB=$(SELFTEST)/broken_run.odb \
	  openroad -exit -no_init tests/cases/floorplan_broken_run.tcl
	cd $(RCX_ROOT) && ! CHECK_LEVEL=partition PLACED_ODB=$(SELFTEST)/broken_run.odb \
	  PENDING_FILE=/dev/null openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/broken_run.log
	grep "^FAIL  scan_chains" $(SELFTEST)/broken_run.log
	@echo "== partition clock pin on the north edge, floorplan check"
	cd $(RCX_ROOT) && PLACED_ODB=$(PORT_GPL) FAULT_ODB=$(SELFTEST)/port_clock_north.odb \
	  openroad -exit -no_init tests/cases/floorplan_port_clock_north.tcl
	cd $(RCX_ROOT) && ! CHECK_LEVEL=partition PLACED_ODB=$(SELFTEST)/port_clock_north.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(SELFTEST)/port_clock_north.log
	grep "^FAIL  pin_sides" $(SELFTEST)/port_clock_north.log
	@echo "== constraint that matches nothing"
	! $(PORT_CHECK) RUN_LOG_NAME_STEM=selftest_stale_name CHECK_ITEMS=constraints CHECK_ODB=$(PORT_GPL) \
	  CHECK_SDC=tests/cases/placed_stale_name.sdc > $(SELFTEST)/stale_name.log 2>&1
	grep "^FAIL  constraints" $(SELFTEST)/stale_name.log
	@echo "== unconstrained endpoint"
	cd $(RCX_ROOT) && PLACED_ODB=$(PORT_GPL) FAULT_ODB=$(SELFTEST)/unconstrained_port.odb \
	  openroad -exit -no_init tests/cases/placed_unconstrained_port.tcl
	! $(PORT_CHECK) RUN_LOG_NAME_STEM=selftest_unconstrained CHECK_ITEMS=endpoints CHECK_ODB=$(SELFTEST)/unconstrained_port.odb \
	  CHECK_SDC=constraints/rcx_port.func.sdc > $(SELFTEST)/unconstrained_port.log 2>&1
	grep "^FAIL  endpoints" $(SELFTEST)/unconstrained_port.log
	@echo "== unconnected supply"
	cd $(RCX_ROOT) && PLACED_ODB=$(PORT_GPL) FAULT_ODB=$(SELFTEST)/loose_supply.odb \
	  openroad -exit -no_init tests/cases/placed_loose_supply.tcl
	cd $(RCX_ROOT) && ! CHECK_ITEMS=supplies CHECK_ODB=$(SELFTEST)/loose_supply.odb \
	  $(CHECK_PLACED) > $(SELFTEST)/loose_supply.log
	grep "^FAIL  supplies" $(SELFTEST)/loose_supply.log
	@echo "== illegal macros"
	cd $(RCX_ROOT) && CHECK_ITEMS=macros CHECK_ODB=$(TOP_PLACED) $(CHECK_PLACED) > $(SELFTEST)/macros_good.log
	cd $(RCX_ROOT) && PLACED_ODB=$(TOP_PLACED) FAULT_ODB=$(SELFTEST)/bad_macros.odb \
	  openroad -exit -no_init tests/cases/placed_bad_macros.tcl
	cd $(RCX_ROOT) && ! CHECK_ITEMS=macros CHECK_ODB=$(SELFTEST)/bad_macros.odb \
	  $(CHECK_PLACED) > $(SELFTEST)/bad_macros.log
	grep "^FAIL  macros" $(SELFTEST)/bad_macros.log
	@echo "floorplan and placed checks failed on every bad input"

# ----------------------------------------------------------------------------
# Pictures and bumps
# ----------------------------------------------------------------------------
# Both levels routed, with the spare cells drawn in red
weyburn_rcx_image:
	mkdir -p $(TOP_WORK)/images
	cd $(RCX_ROOT) && IMAGE_ODB=$(RCX_PORT_RESULTS)/6_final.odb IMAGE_PNG=$(TOP_WORK)/images/rcx_port.png \
	  IMAGE_BOXES=$(TOP_WORK)/images/rcx_port.boxes IMAGE_RESOLUTION=0.08 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/weyburn_rcx/image.tcl
	$(PYTHON) $(RCX_ROOT)/flow/common/mark.py $(TOP_WORK)/images/rcx_port.png $(TOP_WORK)/images/rcx_port.boxes \
	  $(TOP_WORK)/images/rcx_port_routed.png
	cd $(RCX_ROOT) && IMAGE_ODB=$(TOP_RESULTS)/6_final.odb IMAGE_PNG=$(TOP_WORK)/images/weyburn_rcx.png \
	  IMAGE_BOXES=$(TOP_WORK)/images/weyburn_rcx.boxes IMAGE_RESOLUTION=0.16 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/weyburn_rcx/image.tcl
	$(PYTHON) $(RCX_ROOT)/flow/common/mark.py $(TOP_WORK)/images/weyburn_rcx.png $(TOP_WORK)/images/weyburn_rcx.boxes \
	  $(TOP_WORK)/images/weyburn_rcx_routed.png

# Global-route usage of the crossbar strip, the port channel and the SRAM
# field, from the database after the tree
weyburn_rcx_congestion:
	cd $(RCX_ROOT) && CONGESTION_ODB=$(TOP_RESULTS)/4_cts.odb CONGESTION_OUT=$(TOP_WORK)/congestion \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(TOP_THREADS) flow/weyburn_rcx/congestion.tcl

# Feed points for signoff/weyburn_rcx.toml, pasted under its [power] table
weyburn_rcx_bumps:
	cd $(RCX_ROOT) && BUMP_ODB=$(TOP_RESULTS)/3_place.odb BUMP_TOML=$(TOP_WORK)/bumps.toml \
	  openroad -exit -no_init flow/weyburn_rcx/bumps.tcl

# Short names when this file is run on its own
ifeq ($(firstword $(MAKEFILE_LIST)),$(lastword $(MAKEFILE_LIST)))
.PHONY: synth floorplan place cts route final handoff check image bumps
synth:     weyburn_rcx_synth
floorplan: weyburn_rcx_floorplan
place:     weyburn_rcx_place
cts:       weyburn_rcx_cts
route:     weyburn_rcx_route
final:     weyburn_rcx_final
handoff:   weyburn_rcx_handoff
check:     weyburn_rcx_check
image:     weyburn_rcx_image
bumps:     weyburn_rcx_bumps
endif
