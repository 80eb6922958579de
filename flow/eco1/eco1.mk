# ============================================================================
# eco1.mk  ECO 1 on the routed release 1.0 top
# ============================================================================

ECO_SRC      = $(RCX_ROOT)/build/eco1/src
ECO_VARIANT  = eco1
ECO_RESULTS  = $(TOP_WORK)/results/asap7/weyburn_rcx/$(ECO_VARIANT)
ECO_LOGS     = $(TOP_WORK)/logs/asap7/weyburn_rcx/$(ECO_VARIANT)
ECO_THREADS ?= 8

# The patched copy keeps the frozen file names, so the top's own settings
# read it through VERILOG_FILES and SDC_FILE.
ECO_VERILOG = $(ECO_SRC)/rtl/rcx_tables_pkg.sv \
              $(patsubst $(RCX_ROOT)/rtl/%,$(ECO_SRC)/rtl/%, \
                $(filter-out %_pkg.sv %/rcx_port.sv,$(sort $(wildcard $(RCX_ROOT)/rtl/*.sv))))

ECO_MAKE = $(MAKE) -C $(RCX_ROOT) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(RCX_ROOT)/flow/weyburn_rcx/config.mk \
             WORK_HOME=$(TOP_WORK) \
             FLOW_VARIANT=$(ECO_VARIANT) \
             NUM_CORES=$(ECO_THREADS) \
             DONT_USE_CELLS='$(TOP_DONT_USE)' \
             RCX_PORT_VIEWS=$(RCX_PORT_RESULTS) \
             VERILOG_FILES="$(ECO_VERILOG)" \
             SDC_FILE=$(ECO_SRC)/constraints/weyburn_rcx.func.sdc

.PHONY: eco_src eco_synth eco_slack eco eco_grt eco_route eco_plan

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
eco_src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(RCX_ROOT) && cp -r rtl tb constraints design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(RCX_ROOT)/eco/eco1.patch

# ----------------------------------------------------------------------------
# Resynthesis
# ----------------------------------------------------------------------------
# Results are kept while the patched sources and the top's settings hash the
# same, because a new checkout keeps no file dates.
eco_synth: eco_src
	mkdir -p $(ECO_RESULTS)
	cd $(ECO_SRC) && cat rtl/*.sv constraints/*.sdc $(RCX_ROOT)/flow/weyburn_rcx/config.mk | md5sum > $(ECO_RESULTS)/synth_hash.new
	if ! cmp -s $(ECO_RESULTS)/synth_hash.new $(ECO_RESULTS)/synth_hash; then \
	  rm -rf $(ECO_RESULTS)/* $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) && \
	  $(ECO_MAKE) synth && \
	  cd $(ECO_SRC) && cat rtl/*.sv constraints/*.sdc $(RCX_ROOT)/flow/weyburn_rcx/config.mk | md5sum > $(ECO_RESULTS)/synth_hash; \
	fi

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO starts from release 1.0 as make layout leaves it, and writes the
# routed and filled database as the eco1 variant's 5_route.odb, from which
# the flow's own final stage writes the database, netlist, SPEF and GDS.
ECO_BASE = $(TOP_RESULTS)/6_final.odb

ECO_RUN = $(ECO_MAKE) run ECO_BASE_ODB=$(ECO_BASE) ECO_CONES=$(ECO_RESULTS)/cones.tcl \
            ECO_SYNTH_ODB=$(ECO_RESULTS)/1_synth.odb ECO_SDC=$(ECO_SRC)/constraints/weyburn_rcx.func.sdc \
            ECO_SLACK_FILES="$(ECO_SLACK)"

# Released slack by register at each corner and in each mode, from the
# released database and its own SPEF, which picks the branch of the clock
# tree that the new sinks hang on. The four sessions run side by side.
ECO_SLACK = $(foreach corner,slow fast,$(foreach mode,func shift,$(ECO_RESULTS)/eco1_slack_$(corner)_$(mode).txt))

eco_slack: eco_synth
	rm -f $(ECO_SLACK)
	pids=""; \
	for corner in slow fast; do for mode in func shift; do \
	  $(ECO_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/eco1/clock_slack.tcl RUN_LOG_NAME_STEM=eco1_slack_$${corner}_$$mode \
	    NUM_CORES=1 CORNERS=$$corner ECO_BASE_ODB=$(ECO_BASE) ECO_SLACK_SDC=$(RCX_ROOT)/constraints/weyburn_rcx.$$mode.sdc \
	    ECO_SLACK_OUT=$(ECO_RESULTS)/eco1_slack_$${corner}_$$mode.txt > /dev/null & pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(foreach file,$(ECO_SLACK),test -s $(file) &&) true

# The flow's run target pipes through tee, so each step checks its output.
# The global route is judged before detailed routing starts from it.
eco_grt: eco_slack
	rm -f $(ECO_RESULTS)/cones.tcl $(ECO_RESULTS)/eco1_grt.odb $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	$(ECO_RUN) RUN_SCRIPT=$(RCX_ROOT)/flow/eco1/cones.tcl RUN_LOG_NAME_STEM=eco1_cones
	test -s $(ECO_RESULTS)/cones.tcl
	$(ECO_RUN) RUN_SCRIPT=$(RCX_ROOT)/flow/eco1/eco.tcl RUN_LOG_NAME_STEM=eco1_grt
	test -s $(ECO_RESULTS)/eco1_grt.odb

eco_route:
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*
	$(ECO_RUN) RUN_SCRIPT=$(RCX_ROOT)/flow/eco1/route.tcl RUN_LOG_NAME_STEM=eco1_route
	test -s $(ECO_RESULTS)/5_route.odb
	$(ECO_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_MAKE) do-gds
	test -s $(ECO_RESULTS)/6_final.odb -a -s $(ECO_RESULTS)/6_final.gds

eco: eco_grt
	$(MAKE) eco_route

# What the patch adds, rewires and removes, from the new netlist and the
# released database alone. It writes no database and leaves the results.
eco_plan: eco_slack
	$(ECO_RUN) RUN_SCRIPT=$(RCX_ROOT)/flow/eco1/cones.tcl RUN_LOG_NAME_STEM=eco1_cones
	$(ECO_RUN) RUN_SCRIPT=$(RCX_ROOT)/flow/eco1/eco.tcl RUN_LOG_NAME_STEM=eco1_plan ECO_PLAN_ONLY=1

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------
# As make handoff writes those of release 1.0, from the ECO database, into a
# folder of their own. The views of release 1.1 are committed in views/eco1.
ECO_HANDOFF_DIR = $(RCX_ROOT)/build/handoff_eco1
ECO_VIEWS_DIR   = $(RCX_ROOT)/views/eco1

ECO_HANDOFF_MAKE = $(ECO_MAKE) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
                     LOG_DIR=$(ECO_HANDOFF_DIR)/logs REPORTS_DIR=$(ECO_HANDOFF_DIR)/reports \
                     OBJECTS_DIR=$(ECO_HANDOFF_DIR)/objects

.PHONY: eco_handoff eco_views eco_check_views

eco_handoff:
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)
	$(foreach corner,slow fast,$(ECO_HANDOFF_MAKE) run RUN_SCRIPT=$(RCX_ROOT)/flow/weyburn_rcx/abstract.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(corner) CORNERS=$(corner) &&) true
	test -s $(ECO_HANDOFF_DIR)/weyburn_rcx.lef -a -s $(ECO_HANDOFF_DIR)/weyburn_rcx_slow.lib -a -s $(ECO_HANDOFF_DIR)/weyburn_rcx_fast.lib
	$(call handoff_header,$(ECO_HANDOFF_DIR)/weyburn_rcx.lef,# weyburn_rcx.lef  Abstract of release 1.1 written by make eco_handoff (flow/weyburn_rcx/abstract.tcl))
	$(call handoff_header,$(ECO_HANDOFF_DIR)/weyburn_rcx_slow.lib,/* weyburn_rcx_slow.lib  Timing view of release 1.1 at SS written by make eco_handoff (flow/weyburn_rcx/abstract.tcl) */)
	$(call handoff_header,$(ECO_HANDOFF_DIR)/weyburn_rcx_fast.lib,/* weyburn_rcx_fast.lib  Timing view of release 1.1 at FF written by make eco_handoff (flow/weyburn_rcx/abstract.tcl) */)
	printf '%s\n' "$$HANDOFF_SDC_TCL" > $(ECO_HANDOFF_DIR)/write_sdc.tcl
	$(foreach mode,func shift,$(ECO_HANDOFF_MAKE) run RUN_SCRIPT=$(ECO_HANDOFF_DIR)/write_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_$(mode)_sdc HANDOFF_SDC_SOURCE=$(ECO_SRC)/constraints/weyburn_rcx.$(mode).sdc \
	  HANDOFF_SDC=$(ECO_HANDOFF_DIR)/weyburn_rcx.$(mode).sdc &&) true
	$(foreach mode,func shift,test -s $(ECO_HANDOFF_DIR)/weyburn_rcx.$(mode).sdc && \
	  $(call handoff_header,$(ECO_HANDOFF_DIR)/weyburn_rcx.$(mode).sdc,# weyburn_rcx.$(mode).sdc  Mode $(mode) of release 1.1 written by make eco_handoff (flow/eco1/eco1.mk)) &&) true
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF_DIR)/weyburn_rcx.gds
	cat $(RCX_PORT_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v > $(ECO_HANDOFF_DIR)/weyburn_rcx.v
	$(call handoff_header,$(ECO_HANDOFF_DIR)/weyburn_rcx.v,// weyburn_rcx.v  Netlist of both levels of release 1.1 written by make eco_handoff)
	cp $(ECO_RESULTS)/6_final.spef $(ECO_HANDOFF_DIR)/weyburn_rcx.spef
	cp $(RCX_PORT_RESULTS)/6_final.spef $(ECO_HANDOFF_DIR)/rcx_port.spef
	cd $(ECO_HANDOFF_DIR) && sha256sum $(ECO_RESULTS)/6_final.odb $(RCX_PORT_RESULTS)/6_final.odb \
	  $(HANDOFF_TEXT_VIEWS) weyburn_rcx.gds weyburn_rcx.v weyburn_rcx.spef rcx_port.spef > sources.sha256

eco_views:
	mkdir -p $(ECO_VIEWS_DIR)
	cd $(ECO_HANDOFF_DIR) && cp $(HANDOFF_TEXT_VIEWS) $(ECO_VIEWS_DIR)/

# The LEF view of release 1.1 must equal that of release 1.0 below its
# header line, because the ECO keeps every pin, the outline and the grid.
eco_check_views:
	tail -n +2 $(RCX_ROOT)/views/weyburn_rcx.lef > $(ECO_HANDOFF_DIR)/release_1_0.lef.body
	tail -n +2 $(ECO_HANDOFF_DIR)/weyburn_rcx.lef > $(ECO_HANDOFF_DIR)/release_1_1.lef.body
	cmp $(ECO_HANDOFF_DIR)/release_1_0.lef.body $(ECO_HANDOFF_DIR)/release_1_1.lef.body
	@echo "PASS  LEF of release 1.1 equals release 1.0 below the header"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
.PHONY: eco_image
eco_image:
	cd $(RCX_ROOT) && IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_PNG=$(TOP_WORK)/eco1_plain.png \
	  IMAGE_BOXES=$(TOP_WORK)/eco1_cells.txt IMAGE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/eco1/image.tcl
	$(PYTHON) $(RCX_ROOT)/flow/eco1/mark.py $(TOP_WORK)/eco1_plain.png $(TOP_WORK)/eco1_cells.txt $(TOP_WORK)/eco1_routed.png

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------
# The released cells that the ECO removes are named one by one, from the
# list that the ECO keeps, so that the frozen check sees every other
# released cell in its place.
ECO_FROZEN = $(RCX_ROOT)/signoff/weyburn_rcx_eco1.frozen.toml

.PHONY: eco_frozen
eco_frozen:
	test -s $(ECO_RESULTS)/eco1_removed.txt
	{ echo '# ============================================================================'; \
	  echo '# weyburn_rcx_eco1.frozen.toml  Release 1.0 layout that ECO 1 keeps'; \
	  echo '# ============================================================================'; \
	  echo '# Written by make eco_frozen (flow/eco1/eco1.mk) from the cells that'; \
	  echo '# flow/eco1/eco.tcl removes.'; \
	  echo; \
	  echo '[frozen]'; \
	  echo 'start  = "build/weyburn_rcx/results/asap7/weyburn_rcx/base/6_final.odb"'; \
	  echo 'keep   = ["ports", "pins", "pin_order", "outline", "placement"]'; \
	  echo 'reason = "gates of the release 1.0 read decode of apb_prdata[16:0] and apb_pslverr that drive nothing once the ECO cones feed those registers"'; \
	  echo 'except = ['; \
	  sed 's/.*/  "&",/' $(ECO_RESULTS)/eco1_removed.txt; \
	  echo ']'; } > $(ECO_FROZEN)
