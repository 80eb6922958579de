# ============================================================================
# rcx_port.mk  Partition build, checks and views
# ============================================================================

RCX_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RCX_PORT_WORK    ?= $(RCX_ROOT)/build/rcx_port
RCX_PORT_VARIANT ?= base
RCX_PORT_THREADS ?= 8

$(if $(FLOW_HOME),,$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN for the later swap.
# The drive strengths below x1 stay allowed, because they are a third
# smaller and ABC picks them only where the load is light. Synthesis also
# leaves SLVT out, since with all three Vt ABC took SLVT for 48% of the
# cells. Repair and the tree still use it. The HB delay cells stay barred,
# because repair_design took them as wire buffers once the xp names were
# allowed and chained eight of them on one net (158 ps short at the top).
RCX_PORT_DONT_USE       = SDF* ICG* DFFHQx4_ASAP7* HB*_ASAP7*
RCX_PORT_SYNTH_DONT_USE = $(RCX_PORT_DONT_USE) *_ASAP7_75t_SL

RCX_PORT_MAKE = $(MAKE) -C $(RCX_ROOT) -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(RCX_ROOT)/flow/rcx_port/config.mk \
                  WORK_HOME=$(RCX_PORT_WORK) \
                  FLOW_VARIANT=$(RCX_PORT_VARIANT) \
                  NUM_CORES=$(RCX_PORT_THREADS) \
                  DONT_USE_CELLS='$(RCX_PORT_DONT_USE)'

include $(RCX_ROOT)/flow/route_eco/rcx_port.mk

RCX_PORT_RESULTS = $(RCX_PORT_WORK)/results/asap7/rcx_port/$(RCX_PORT_VARIANT)
RCX_PORT_LOGS    = $(RCX_PORT_WORK)/logs/asap7/rcx_port/$(RCX_PORT_VARIANT)
RCX_PORT_MODES   = func shift

# Newest placed database, found when the recipe runs
RCX_PORT_PLACED = $$(ls -t $(RCX_PORT_RESULTS)/3_place.odb $(RCX_PORT_RESULTS)/3_3_place_gp.odb 2>/dev/null | head -n 1)

.PHONY: rcx_port_synth rcx_port_floorplan rcx_port_gpl rcx_port_gplcheck rcx_port_place \
        rcx_port_cts rcx_port_route rcx_port_route_eco rcx_port_final rcx_port_abstract rcx_port_early rcx_port_check

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
rcx_port_synth:
	bash $(RCX_ROOT)/scripts/stage_guard.sh rcx_port $(RCX_PORT_WORK) $(RCX_PORT_VARIANT)
	$(RCX_PORT_MAKE) DONT_USE_CELLS='$(RCX_PORT_SYNTH_DONT_USE)' synth

rcx_port_floorplan: rcx_port_synth
	$(RCX_PORT_MAKE) floorplan

# CI runs rcx_port_gplcheck after this, as the full flow below does.
rcx_port_gpl: rcx_port_synth
	$(RCX_PORT_MAKE) 3_3_place_gp

rcx_port_place: rcx_port_synth
	$(RCX_PORT_MAKE) 3_3_place_gp
	$(rcx_port_placed_checks)
	$(RCX_PORT_MAKE) place

rcx_port_cts:
	$(RCX_PORT_MAKE) cts

rcx_port_route:
	$(RCX_PORT_MAKE) route

# The routed database is kept as 5_route_pre_eco.odb, so the ECO always
# starts from the router's result and can run again.
rcx_port_route_eco:
	test -f $(RCX_PORT_RESULTS)/5_route_pre_eco.odb || \
	  cp $(RCX_PORT_RESULTS)/5_route.odb $(RCX_PORT_RESULTS)/5_route_pre_eco.odb
	$(RCX_PORT_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
	  ROUTE_ECO_IN=$(RCX_PORT_RESULTS)/5_route_pre_eco.odb ROUTE_ECO_OUT=$(RCX_PORT_RESULTS)/5_route.odb \
	  ROUTE_ECO_CELLS='$(RCX_PORT_ROUTE_ECO_CELLS)' ROUTE_ECO_RESIZE='$(RCX_PORT_ROUTE_ECO_RESIZE)' \
	  ROUTE_ECO_CLOCK_LEAVES='$(RCX_PORT_ROUTE_ECO_CLOCK_LEAVES)'

rcx_port_final:
	$(RCX_PORT_MAKE) finish

# ----------------------------------------------------------------------------
# Checks after global placement
# ----------------------------------------------------------------------------
# In mode shift scan_en holds every clock gate open through SE, and OpenSTA
# passes no clock edge through some gates held so (132 registers here read
# as unconstrained). That mode's SDC is therefore only read, not traced.
define rcx_port_placed_checks
	$(RCX_PORT_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed_func CHECK_MODE=func \
	  CHECK_ODB=$(RCX_PORT_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(RCX_ROOT)/constraints/rcx_port.func.sdc
	$(RCX_PORT_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed_shift CHECK_MODE=shift CHECK_ITEMS=constraints \
	  CHECK_ODB=$(RCX_PORT_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(RCX_ROOT)/constraints/rcx_port.shift.sdc
endef

rcx_port_gplcheck:
	$(rcx_port_placed_checks)

# Pin sides, routing layers and utilization after scan
rcx_port_check:
	cd $(RCX_ROOT) && CHECK_LEVEL=partition PLACED_ODB=$(RCX_PORT_PLACED) \
	  openroad -exit -no_init -threads $(RCX_PORT_THREADS) scripts/check_floorplan.tcl

# Constraints and taps on the newest placement
rcx_port_early:
	cd $(RCX_ROOT) && signoff run signoff/rcx_port.toml -j $(RCX_PORT_THREADS) --early $(RCX_PORT_PLACED)

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------
rcx_port_abstract:
	$(foreach corner,slow typ fast,$(RCX_PORT_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/rcx_port/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) &&) true

# Written again whenever a newer partition database exists
RCX_PORT_VIEWS = $(addprefix $(RCX_PORT_RESULTS)/,rcx_port.lef rcx_port_slow.lib rcx_port_typ.lib rcx_port_fast.lib)

$(RCX_PORT_VIEWS) &: $(wildcard $(addprefix $(RCX_PORT_RESULTS)/,3_3_place_gp.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
	$(MAKE) -C $(RCX_ROOT) -f flow/rcx_port/rcx_port.mk rcx_port_abstract

# Short names when this file is run on its own
ifeq ($(firstword $(MAKEFILE_LIST)),$(lastword $(MAKEFILE_LIST)))
.PHONY: synth floorplan gpl place cts route final abstract
synth:     rcx_port_synth
floorplan: rcx_port_floorplan
gpl:       rcx_port_gpl
place:     rcx_port_place
cts:       rcx_port_cts
route:     rcx_port_route
final:     rcx_port_final
abstract:  rcx_port_abstract
endif
