# metal-only ECO 2 (release 2.1) on the routed database of release 2.0
ECO_DIR = build/eco2
ECO_SRC = $(ECO_DIR)/src
ECO_CONFIG = eco/amv_eco2.toml
ECO_EDITS = eco/edits.txt

.PHONY: eco-src eco-bench eco-synth eco eco-links eco-views eco-checks eco-sim-checks eco-handoff eco-mask-changes \
  eco-mask-changes-bad eco-signoff-timer-compare eco-picture

# patched copies of the RTL, and of the model and testbench
eco-src: $(ECO_SRC)/rtl.applied $(ECO_SRC)/bench.applied

$(ECO_SRC)/rtl.applied: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO_SRC)/bench.applied: $(wildcard eco/tb.patch eco/model.patch) $(wildcard tb/*.sv model/*.sv)
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r tb model $(ECO_SRC)/
	for patch in $(wildcard eco/tb.patch eco/model.patch); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench

# the patched RTL through the release's synthesis script, the reference of the equivalence check
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/amv.v

ifndef ECO_NESTED
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/rtl.applied $(SDC_FILES) tools/synth.tcl tools/tools.mk
	$(MAKE) --no-print-directory $@ SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$@ RTL_FILES="$(ECO_RTL_FILES)" ECO_NESTED=1
endif
eco-synth: $(ECO_SYNTH_NETLIST)

# the edit list on the routed database of release 2.0
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_BASE = $(FLOW_DIR)/final
ECO_LAYOUT = $(addprefix $(ECO_FLOW_DIR)/,final.odb final.def final.v final.gds)

ifndef ECO_NESTED
ECO_ENV = ECO_BUILD=$(abspath $(ECO_FLOW_DIR)) ECO_BASE=$(abspath $(ECO_BASE)) ECO_EDITS=$(abspath $(ECO_EDITS)) \
  BASE_CHAINS=$(abspath $(FLOW_DIR)/scan_chains.rpt)
eco_step = $(ECO_ENV) $(PNR) eco/$(1).tcl > $(ECO_FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(ECO_FLOW_DIR)/$(1).log; exit 1; }

# the pin edits, checked against the spares that the query finds on this database
$(ECO_FLOW_DIR)/eco2_patched.def $(ECO_FLOW_DIR)/eco2_nets.txt &: eco/eco2.tcl eco/choose_spares.tcl $(ECO_EDITS) \
    $(FLOW_SETTINGS) $(ECO_BASE).odb
	mkdir -p $(ECO_FLOW_DIR)
	$(call eco_step,eco2)

# the changed nets routed alone, every other wire held
$(ECO_FLOW_DIR)/eco2_routed_nets.def: eco/eco2_route.tcl $(ECO_FLOW_DIR)/eco2_patched.def $(ECO_FLOW_DIR)/eco2_nets.txt
	$(call eco_step,eco2_route)

$(ECO_FLOW_DIR)/eco2_spliced.def: eco/splice_nets.py $(ECO_FLOW_DIR)/eco2_patched.def $(ECO_FLOW_DIR)/eco2_routed_nets.def
	python3 eco/splice_nets.py $(ECO_FLOW_DIR)/eco2_patched.def $(ECO_FLOW_DIR)/eco2_routed_nets.def \
	  $(ECO_FLOW_DIR)/eco2_nets.txt --out $@

$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/scan_chains.rpt &: \
    eco/eco2_final.tcl $(ECO_FLOW_DIR)/eco2_spliced.def $(FLOW_DIR)/scan_chains.rpt
	$(call eco_step,eco2_final)

$(ECO_FLOW_DIR)/final.gds: flow/stream.py $(ECO_FLOW_DIR)/final.def
	python3 flow/stream.py --def $(ECO_FLOW_DIR)/final.def --out $@ --platform $(FLOW_HOME)/platforms/asap7 \
	  > $(ECO_FLOW_DIR)/stream.log 2>&1 || { tail -30 $(ECO_FLOW_DIR)/stream.log; exit 1; }
endif
eco: $(ECO_LAYOUT)

# views, checks and reports of the ECO layout by the release's own rules; the layout
# files are taken as they stand, so that no rule of the release flow rebuilds them
ECO_AS_FLOW = FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_DIR)/views CHECK_DIR=$(ECO_DIR)/checks ECO_NESTED=1 \
  SIM_CHECKS_DIR=$(ECO_DIR)/checks SPARE_PLACED_DEF=$(FLOW_DIR)/8_detail.def SPARE_REPORT_RULE=eco-spare-report \
  $(foreach file,$(ECO_LAYOUT),-o $(file))

# The rules of the release call make again, which does not pass on the files taken
# as they stand, so the release's other stage files are linked into the ECO's folder:
# the ECO layout is then newer than everything that the release flow would build it from.
eco-links: $(ECO_LAYOUT)
	for file in $(FLOW_DIR)/*; do \
	  name=$$(basename $$file); \
	  case $$name in *.png) continue;; esac; \
	  if [ -f $$file ] && [ ! -e $(ECO_FLOW_DIR)/$$name ]; then ln -s $(abspath $$file) $(ECO_FLOW_DIR)/$$name; fi; \
	done

eco-views: eco-links
	$(MAKE) --no-print-directory views $(ECO_AS_FLOW)

# the release's project checks on the ECO layout, each run whatever the others give
eco-checks: eco-views
	mkdir -p $(ECO_DIR)/checks
	status=0; \
	$(MAKE) --no-print-directory check-clock-tree check-cells check-clock-layers sram-hold $(ECO_AS_FLOW) || status=1; \
	python3 scripts/check_floorplan.py $(ECO_FLOW_DIR)/final.def --settings $(FLOW_SETTINGS) --floorplan $(FLOW_DIR)/floorplan.rpt \
	  --used-spares $(ECO_EDITS) || status=1; \
	$(CHECK_OUTLINE) $(ECO_FLOW_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory eco-spares || status=1; \
	exit $$status

eco-sim-checks: $(ECO_LAYOUT)
	status=0; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v SCAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.rpt \
	  SIM_CHECKS_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-reset-x RESET_X_DESIGN="$(ECO_RTL_FILES) $(CLOCK_GATE_MODEL) $(MACRO_MODELS)" \
	  RESET_X_DIR=$(ECO_DIR)/checks/reset_x || status=1; \
	exit $$status

# hand-off of the ECO revision: the views, reports and pin orders of the release's rules,
# the spare report with used and unused spares, the scan chain order and the mask change list
ECO_REPORT_DIR = $(ECO_DIR)/views/reports
eco-handoff: eco-views
	$(MAKE) --no-print-directory handoff $(ECO_AS_FLOW) IR_DIR=build/signoff/amv_eco2/ir
	mkdir -p $(ECO_REPORT_DIR)
	cp $(ECO_FLOW_DIR)/scan_chains.rpt $(ECO_REPORT_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory eco-mask-changes

# mask layers whose shapes differ from release 2.0; the metal and via layers of the
# router are the ones that a metal-only change may touch
ECO_MASK_LAYERS = M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6
eco-mask-changes: $(ECO_FLOW_DIR)/final.gds $(FLOW_DIR)/final.gds
	mkdir -p $(ECO_REPORT_DIR)
	python3 scripts/mask_changes.py $(FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.gds \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --allow $(ECO_MASK_LAYERS) \
	  --report $(ECO_REPORT_DIR)/mask_changes.txt > $(ECO_DIR)/mask_changes.log

# a cell moved and a base layer changed must each fail
eco-mask-changes-bad:
	mkdir -p $(ECO_DIR) $(CHECK_DIR)
	python3 tests/cases/mask_changes_bad.py --out $(ECO_DIR)/mask_bad
	$(call expect_failure,python3 scripts/mask_changes.py $(ECO_DIR)/mask_bad/before.gds $(ECO_DIR)/mask_bad/after.gds \
	  --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --allow $(ECO_MASK_LAYERS) \
	  --report $(ECO_DIR)/mask_bad/report.txt,tests/cases/mask_changes_bad.expected)
	@echo "the mask change list fails on the bad pair as expected"

eco-signoff-timer-compare: eco-views
	$(MAKE) --no-print-directory signoff-timer-compare $(ECO_AS_FLOW) SIGNOFF_CONFIG=$(ECO_CONFIG) \
	  SIGNOFF_COMPARE_DIR=$(ECO_DIR)/signoff_compare

# small picture of the ECO layout with the spares that the edit list uses
eco-picture: $(ECO_DIR)/picture.png
$(ECO_DIR)/picture.png: scripts/layout_picture.py $(ECO_FLOW_DIR)/final.def $(ECO_EDITS)
	python3 scripts/layout_picture.py $(CHECK_LEF) --png $@ --mark $(ECO_EDITS) --mark-size 3 $(ECO_FLOW_DIR)/final.def

# Spare rules of the ECO layout: the spares of release 2.0 in place, the used ones
# exactly those of the edit list, and the others tied as in release 2.0. The layouts
# are read as they stand and are no prerequisites, because eco-checks calls this rule
# in a make without the -o flags, which would rebuild the release flow. The nested
# hand-off points FLOW_DIR at the ECO layout, so the start layout is named by path.
ECO_START_DEF = build/flow/final.def
ECO_SPARE_REPORT = $(ECO_DIR)/views/reports/spares.txt
ECO_CHECK_SPARES = $(CHECK_SPARES) $(ECO_FLOW_DIR)/final.def --start $(ECO_START_DEF) --edits $(ECO_EDITS)

.PHONY: eco-spares eco-spare-report eco-spares-bad

eco-spares:
	$(ECO_CHECK_SPARES)

# spare list of the ECO hand-off, written only when the check passes
eco-spare-report:
	mkdir -p $(dir $(ECO_SPARE_REPORT))
	rm -f $(ECO_SPARE_REPORT)
	$(ECO_CHECK_SPARES) --report $(ECO_SPARE_REPORT).tmp || { rm -f $(ECO_SPARE_REPORT).tmp; exit 1; }
	mv $(ECO_SPARE_REPORT).tmp $(ECO_SPARE_REPORT)

# The bad pair uses a spare that its edit list does not name, in place of its twin
# that the list does name, and swaps two register pins. Its clusters hold a mix of
# their own, so it takes settings and an area bound of its own.
eco-spares-bad: FLOW_SETTINGS = tests/cases/eco_spares_bad.tcl
eco-spares-bad: MAX_CELL_AREA_UM2 = 1
eco-spares-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,$(CHECK_SPARES) tests/cases/eco_spares_bad.def --start tests/cases/eco_spares_bad_start.def \
	  --edits tests/cases/eco_spares_bad.edits,tests/cases/eco_spares_bad.expected)
	@echo "the ECO spare check fails on the bad pair as expected"
