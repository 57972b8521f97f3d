SHELL = /bin/bash
.DEFAULT_GOAL := test
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP = amv
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/amv_func.sdc
SDC_FILES = $(FUNC_SDC) constraints/amv_shift.sdc constraints/long_life.tcl
SIGNOFF_CONFIG = signoff/amv.toml
THREADS = 4

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/amv.v
SYNTH_STAGES = $(SYNTH_DIR)/stages

include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
include scripts/checks.mk
include scripts/handoff.mk

# placed design, as the flow leaves it
PLACED_DEF ?= build/flow/8_detail.def
PLACED_NETLIST ?= build/flow/8_detail.v

# place and check-floorplan come from the flow's make include
.PHONY: test bench synth equiv equiv-synth early signoff handoff clean

test:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-x-sites
	$(MAKE) check-floorplan-bad check-spares-bad signoff-scripts-bad sim-checks-bad handoff-reports-bad

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# synthesis
synth: $(SYNTH_NETLIST)

# A source saved while synthesis runs would leave a netlist that make takes for current,
# so the run fails if the sources changed under it.
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) design.json tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_STAGES)
	mkdir -p $(SYNTH_DIR)
	sha256sum $(RTL_FILES) > $(SYNTH_DIR)/sources.sha256
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log
	sha256sum --quiet -c $(SYNTH_DIR)/sources.sha256 || { echo "RTL changed during synthesis, run it again"; rm -rf $@ $(SYNTH_STAGES); exit 1; }

# equivalence with the RTL
equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	mkdir -p build/equiv
	$(call EQUIV,build/equiv/placed,$(PLACED_NETLIST)) 2>&1 | tee build/equiv/placed.log

equiv-synth: $(SYNTH_NETLIST)
	mkdir -p build/equiv
	$(call EQUIV,build/equiv/synth,$(SYNTH_NETLIST)) 2>&1 | tee build/equiv/synth.log

# constraints and taps before routing
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# whole sign-off from a clean build, then the project's own checks of what the command does not measure;
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff: clean
	$(MAKE) -B synth
	$(MAKE) route views
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; $(MAKE) signoff-scripts || status=1; $(MAKE) sim-checks || status=1; \
	exit $$status

# hand-off views (GDS, LEF, Liberty and SPEF a corner, netlist, SDC), pin orders and reports
handoff: views pin-orders-check handoff-reports

clean:
	rm -rf build/synth build/equiv build/signoff
