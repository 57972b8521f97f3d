# functional ECO 1 on the routed database of release 1.2
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_CONFIG = signoff/amv_eco1.toml

.PHONY: eco-src eco-bench

# patched copies of the RTL, and of the model and testbench
eco-src: $(ECO_SRC)/rtl.applied $(ECO_SRC)/bench.applied

$(ECO_SRC)/rtl.applied: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	if [ -s eco/rtl.patch ]; then patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < eco/rtl.patch; fi
	touch $@

$(ECO_SRC)/bench.applied: eco/tb.patch eco/model.patch $(wildcard tb/*.sv model/*.sv)
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r tb model $(ECO_SRC)/
	for patch in eco/tb.patch eco/model.patch; do \
	  if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	touch $@

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench

# the patched RTL through the release's synthesis script
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/amv.v

ifndef ECO_NESTED
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/rtl.applied $(SDC_FILES) tools/synth.tcl tools/tools.mk
	$(MAKE) --no-print-directory $@ SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$@ RTL_FILES="$(ECO_RTL_FILES)" ECO_NESTED=1
endif

# registers whose fan-in changed, and the gates that the routed design lacks
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_BASE_DB = $(FLOW_DIR)/final.odb
ECO_LIBERTY = $(foreach lib,$(SS_LIBERTY),--liberty $(lib))

$(ECO_DIR)/patch.json $(ECO_DIR)/patch.txt &: scripts/eco_patch.py $(FLOW_DIR)/final.v $(ECO_SYNTH_NETLIST)
	python3 scripts/eco_patch.py $(FLOW_DIR)/final.v $(ECO_SYNTH_NETLIST) $(ECO_LIBERTY) --hold scan_en=0 \
	  --inserted 'scan_out*' --out $(ECO_DIR)/patch.json --edits $(ECO_DIR)/patch.txt | tee $(ECO_DIR)/patch.log

# the patch on the routed database of release 1.2
ifndef ECO_NESTED
ECO_ENV = $(FLOW_ENV) ECO_BUILD=$(abspath $(ECO_FLOW_DIR)) ECO_BASE=$(abspath $(ECO_BASE_DB)) ECO_EDITS=$(abspath $(ECO_DIR)/patch.txt)

$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/scan_chains.rpt &: \
    eco/eco1.tcl flow/extract.tcl $(ROUTE_HOOKS) $(ECO_BASE_DB) $(ECO_DIR)/patch.txt
	mkdir -p $(ECO_FLOW_DIR)
	$(ECO_ENV) $(PNR) eco/eco1.tcl > $(ECO_FLOW_DIR)/eco1.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/eco1.log; exit 1; }

$(ECO_FLOW_DIR)/final.gds: flow/stream.py $(ECO_FLOW_DIR)/final.def
	python3 flow/stream.py --def $(ECO_FLOW_DIR)/final.def --out $@ --platform $(FLOW_HOME)/platforms/asap7 \
	  > $(ECO_FLOW_DIR)/stream.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/stream.log; exit 1; }

endif

.PHONY: eco-synth eco-patch eco eco-views eco-checks
eco-synth: $(ECO_SYNTH_NETLIST)
eco-patch: $(ECO_DIR)/patch.txt
eco: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds

# the clock figures of release 1.2 (run r10) bound the ECO revision
ECO_MAX_CLOCK_SLEW_PS = 58.8
ECO_MAX_CORE_SKEW_PS = 67.3
ECO_MAX_INSERTION = core_clk=307.4 cfg_clk=420

# views, checks and reports of the ECO layout by the release's own rules; the
# layout files are taken as they stand, so that no rule of the release flow rebuilds them
ECO_LAYOUT = $(addprefix $(ECO_FLOW_DIR)/,final.odb final.def final.v final.gds)
ECO_AS_FLOW = FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_DIR)/views CHECK_DIR=$(ECO_DIR)/checks ECO_NESTED=1 \
  $(foreach file,$(ECO_LAYOUT),-o $(file))

eco-views: $(ECO_LAYOUT)
	rm -rf $(ECO_DIR)/views
	$(MAKE) --no-print-directory views $(ECO_AS_FLOW)

eco-checks: $(ECO_LAYOUT)
	mkdir -p $(ECO_DIR)/checks
	status=0; \
	$(MAKE) --no-print-directory eco-frozen-check || status=1; \
	$(MAKE) --no-print-directory check-clock-tree check-cells check-clock-layers FINAL_DEF=$(ECO_FLOW_DIR)/final.def CHECK_DIR=$(ECO_DIR)/checks \
	  MAX_CLOCK_SLEW_PS=$(ECO_MAX_CLOCK_SLEW_PS) MAX_CORE_SKEW_PS=$(ECO_MAX_CORE_SKEW_PS) MAX_INSERTION="$(ECO_MAX_INSERTION)" || status=1; \
	python3 scripts/check_floorplan.py $(ECO_FLOW_DIR)/final.def --settings $(FLOW_SETTINGS) --floorplan $(FLOW_DIR)/floorplan.rpt || status=1; \
	$(MAKE) --no-print-directory sram-hold $(ECO_AS_FLOW) || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v SCAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.rpt \
	  SIM_CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-reset-x RESET_X_DESIGN="$(ECO_RTL_FILES) $(CLOCK_GATE_MODEL) $(MACRO_MODELS)" \
	  RESET_X_DIR=$(ECO_DIR)/checks/reset_x || status=1; \
	exit $$status

# hand-off views and reports of the ECO revision, and its port comparison in the sign-off timer
.PHONY: eco-handoff eco-signoff-timer-compare
# The hand-off rules call make again, which does not pass on the files taken as
# they stand, so the release's stage files are linked into the ECO's folder: the
# ECO layout is then newer than everything that the release flow would build it from.
eco-handoff: eco-views
	for file in $(FLOW_DIR)/*; do \
	  name=$$(basename $$file); \
	  if [ -f $$file ] && [ ! -e $(ECO_FLOW_DIR)/$$name ]; then ln -s ../../flow/$$name $(ECO_FLOW_DIR)/$$name; fi; \
	done
	$(MAKE) --no-print-directory handoff $(ECO_AS_FLOW) IR_DIR=build/signoff/amv_eco1/ir

eco-signoff-timer-compare: $(ECO_LAYOUT)
	$(MAKE) --no-print-directory signoff-timer-compare $(ECO_AS_FLOW) SIGNOFF_CONFIG=$(ECO_CONFIG) \
	  SIGNOFF_COMPARE_DIR=$(ECO_DIR)/signoff_compare

# the [frozen] table of the ECO's configuration against the cells that the ECO stage added and removed
$(ECO_DIR)/patch_registers.txt: $(ECO_DIR)/patch.json
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["added_registers"]))' $< > $@

.PHONY: eco-frozen-check eco-frozen-check-bad
eco-frozen-check: $(ECO_FLOW_DIR)/final.def $(ECO_DIR)/patch_registers.txt
	python3 scripts/eco_frozen.py $(ECO_FLOW_DIR)/eco1_cells.txt --patch-registers $(ECO_DIR)/patch_registers.txt \
	  --start $(ECO_BASE_DB:.odb=.def) --check $(ECO_CONFIG)

# a cell list that the committed table does not match must fail
eco-frozen-check-bad:
	python3 scripts/eco_frozen.py tests/cases/eco_cells_bad.txt --patch-registers tests/cases/eco_registers.txt \
	  --start build/flow/final.def --check $(ECO_CONFIG); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "expected the frozen-table check to fail with 1, got $$status"; exit 1; fi
	@echo "the frozen-table check fails on the bad cell list as expected"

# the released testbench, unpatched, on the ECO revision's RTL
.PHONY: eco-released-bench eco-picture
eco-released-bench: eco-src
	signoff run signoff/amv_eco1_released_bench.toml --only lock,design,bench

# small picture of the ECO layout with the cells that the ECO added in red
eco-picture: $(ECO_FLOW_DIR)/picture.png
$(ECO_FLOW_DIR)/picture.png: scripts/layout_picture.py $(ECO_FLOW_DIR)/final.def
	python3 scripts/layout_picture.py $(CHECK_LEF) --png $@ --mark $(ECO_FLOW_DIR)/eco1_cells.txt $(ECO_FLOW_DIR)/final.def
