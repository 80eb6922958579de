# ============================================================================
# Makefile  Weyburn-RCX build, test and sign-off targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/rcx_port/rcx_port.mk
include flow/weyburn_rcx/weyburn_rcx.mk

PYTHON ?= python3

.PHONY: all tables cases model-test bench place layout handoff ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Generated sources and test cases
# ----------------------------------------------------------------------------
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/rcx_port.toml --only lock,design,bench
	signoff run signoff/weyburn_rcx.toml --only lock,design,bench

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
place: rcx_port_place weyburn_rcx_place

# Both levels to GDS in order, because the top reads the partition's views
# written from its finished database.
layout:
	$(MAKE) rcx_port_place
	$(MAKE) rcx_port_cts
	$(MAKE) rcx_port_route
	$(MAKE) rcx_port_route_eco
	$(MAKE) rcx_port_final
	$(MAKE) rcx_port_abstract
	$(MAKE) weyburn_rcx_place
	$(MAKE) weyburn_rcx_cts
	$(MAKE) weyburn_rcx_route
	$(MAKE) weyburn_rcx_route_eco
	$(MAKE) weyburn_rcx_final

handoff: weyburn_rcx_handoff

# ----------------------------------------------------------------------------
# Hand-off checks and power
# ----------------------------------------------------------------------------
.PHONY: views check_views power_report

# The text views of build/handoff into views/, for commit
views: weyburn_rcx_views

check_views: weyburn_rcx_check_views

# TOP_RUN and PORT_RUN name the runs of the two routed databases, for
# example T08 and P05, because the report names the run of every figure.
power_report:
	bash scripts/power_report.sh $(TOP_RUN) $(PORT_RUN)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole signoff run of each level, then the project's own checks on the
# routed databases.
signoff: layout
	bash scripts/signoff_all.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf build/rcx_port build/weyburn_rcx build/signoff
