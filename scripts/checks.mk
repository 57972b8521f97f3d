SIM_CHECKS_DIR = build/checks
MACRO_MODELS = $(foreach macro,$(MACROS),model/$(macro).sv)
CLOCK_GATE_MODEL = model/ICGx4_ASAP7_75t_L.sv

.PHONY: sim-checks sim-checks-bad check-scan check-scan-final check-scan-bad check-reset-x check-reset-x-bad check-x-sites x-checks-bad

# the routed netlist's chains and the RTL's ports after reset, each run whatever the other gives
sim-checks:
	status=0; \
	$(MAKE) check-scan-final || status=1; \
	$(MAKE) check-reset-x || status=1; \
	$(MAKE) check-x-sites || status=1; \
	exit $$status

sim-checks-bad: check-scan-bad check-reset-x-bad x-checks-bad

# scan shift through every chain of a stitched netlist
SCAN_NETLIST ?= $(FLOW_DIR)/8_detail.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.rpt
CELL_LIBERTY = $(filter $(ASAP7)/lib/NLDM/asap7sc7p5t_%,$(SS_LIBERTY))
CELL_MODELS = $(SIM_CHECKS_DIR)/cells.v

# cell models from the kit's Liberty, which gives no clock gate
$(CELL_MODELS): tools/tools.mk
	mkdir -p $(SIM_CHECKS_DIR)
	TMPDIR=/tmp yosys -q -l $(SIM_CHECKS_DIR)/cells.log -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@"

# All clocks run together, then each alone, so that a chain that mixes domains also
# fails. A run shifts for twice the longest reported chain, so that a chain up to
# that long is still measured.
SCAN_CLOCKS = all core_clk cfg_clk byp_clk
SCAN_RUN = $(SIM_CHECKS_DIR)/scan_$(basename $(notdir $(SCAN_NETLIST)))

check-scan: $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_RUN)
	python3 scripts/netlist_models.py $(SCAN_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --clock-gate $(CLOCK_GATE_MODEL) --out $(SCAN_RUN)/added_cells.v
	printf '%s\n' $(CELL_MODELS) $(SCAN_RUN)/added_cells.v $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(SCAN_NETLIST) \
	  tb/amv_scan_tb.sv > $(SCAN_RUN)/files.f
	status=0; \
	cycles=$$(awk '$$1 == "chain" && $$4 > longest {longest = $$4} END {print 2 * longest + 64}' $(SCAN_CHAINS)); \
	for clock in $(SCAN_CLOCKS); do \
	  rm -f $(SCAN_RUN)/trace_$$clock.txt; \
	  $(call SIM_NETLIST,amv_scan_tb,$(SCAN_RUN)/files.f,+cycles=$$cycles +clock=$$clock +trace=$(SCAN_RUN)/trace_$$clock.txt) \
	    > $(SCAN_RUN)/sim_$$clock.log 2>&1 \
	    || { tail -20 $(SCAN_RUN)/sim_$$clock.log; echo "scan shift simulation of $(SCAN_NETLIST) failed"; exit 1; }; \
	  python3 scripts/check_scan_shift.py $(SCAN_RUN)/trace_$$clock.txt --chains $(SCAN_CHAINS) --clock $$clock \
	    --netlist $(SCAN_NETLIST) --summary $(SCAN_RUN)/summary_$$clock.txt || status=1; \
	done; \
	exit $$status

check-scan-final:
	$(MAKE) check-scan SCAN_NETLIST=$(FLOW_DIR)/final.v

# a stand-in netlist with a broken chain of each kind
check-scan-bad:
	mkdir -p $(SIM_CHECKS_DIR)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=tests/cases/scan_bad.v SCAN_CHAINS=tests/cases/scan_bad.rpt \
	  > $(SIM_CHECKS_DIR)/scan_bad.log 2>&1; \
	  status=$$?; cat $(SIM_CHECKS_DIR)/scan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "expected the scan shift check to fail"; exit 1; fi
	while read -r line; do grep -qF -- "$$line" $(SIM_CHECKS_DIR)/scan_bad.log || { echo "missing failure: $$line"; exit 1; }; done \
	  < tests/cases/scan_bad.expected
	@echo "the scan shift check fails on the bad netlist as expected"

# control ports of the RTL known in every cycle after each reset, from x at power-up
RESET_X_DIR = $(SIM_CHECKS_DIR)/reset_x
RESET_X_DESIGN ?= $(RTL_FILES) $(CLOCK_GATE_MODEL) $(MACRO_MODELS)

check-reset-x: $(RESET_X_DESIGN) tb/amv_reset_x_tb.sv
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RESET_X_DESIGN) tb/amv_reset_x_tb.sv > $(RESET_X_DIR)/files.f
	$(call SIM_RTL,amv_reset_x_tb,$(RESET_X_DIR)/files.f) > $(RESET_X_DIR)/sim.log 2>&1; \
	  status=$$?; grep -E '^traffic|unknown|RESET X CHECK| is [01xz]+ in ' $(RESET_X_DIR)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET X CHECK PASS' $(RESET_X_DIR)/sim.log; then \
	    tail -5 $(RESET_X_DIR)/sim.log; echo "reset x check failed, see $(RESET_X_DIR)/sim.log"; exit 1; fi

# a stand-in block with four reset faults
check-reset-x-bad:
	mkdir -p $(SIM_CHECKS_DIR)
	$(MAKE) --no-print-directory check-reset-x RESET_X_DESIGN=tests/cases/reset_x_bad.sv \
	  RESET_X_DIR=$(SIM_CHECKS_DIR)/reset_x_bad > $(SIM_CHECKS_DIR)/reset_x_bad.log 2>&1; \
	  status=$$?; cat $(SIM_CHECKS_DIR)/reset_x_bad.log; \
	  if [ $$status -eq 0 ]; then echo "expected the reset x check to fail"; exit 1; fi
	while read -r line; do grep -qF -- "$$line" $(SIM_CHECKS_DIR)/reset_x_bad.log || { echo "missing failure: $$line"; exit 1; }; done \
	  < tests/cases/reset_x_bad.expected
	@echo "the reset x check fails on the bad block as expected"

# The bench with checkers bound to the RTL's x sites, in every run of design.json. The
# sign-off bench may not reach inside the design, so the checkers stay out of its file list.
# A run fails on a violation, and the target also fails if a site is used in no run.
X_SITES_DIR ?= $(SIM_CHECKS_DIR)/x_sites
X_SITES_DESIGN ?= $(RTL_FILES)
X_SITES_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
X_SITES_EXTRA ?=
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

check-x-sites: $(X_SITES_DESIGN) $(BENCH_FILES) tb/amv_x_checks.sv
	mkdir -p $(X_SITES_DIR)
	rm -f $(X_SITES_DIR)/*.log
	printf '%s\n' $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(X_SITES_DESIGN) $(BENCH_FILES) tb/amv_x_checks.sv \
	  > $(X_SITES_DIR)/files.f
	status=0; \
	for run in $(X_SITES_RUNS); do \
	  name=$$(echo $$run | tr -d '+'); log=$(X_SITES_DIR)/$$name.log; \
	  $(call SIM_RTL,amv_tb,$(X_SITES_DIR)/files.f,$$(echo $$run | tr ',' ' ') $(X_SITES_EXTRA)) > $$log 2>&1 \
	    || { echo "$$name: the simulator failed"; status=1; }; \
	  grep -qx 'BENCH PASS' $$log || { echo "$$name: no BENCH PASS"; status=1; }; \
	  grep 'x site' $$log; \
	  grep '^X SITE' $$log | sed "s/^/$$name: /"; \
	  [ $$(grep -c '^X SITE .*: [0-9]* uses, 0 violations' $$log) -eq 6 ] \
	    || { echo "$$name: a site has violations or no summary"; status=1; }; \
	done; \
	cat $(X_SITES_DIR)/*.log | sed -n 's/^X SITE \(.*\): \([0-9]*\) uses, .*/\1|\2/p' \
	  | awk -F'|' '!($$1 in uses) {sites++} {uses[$$1] += $$2} \
	               END {for (site in uses) if (uses[site] == 0) {print "never used: " site; bad = 1} \
	                    if (sites != 6) {print "expected 6 sites, found " sites + 0; bad = 1} exit bad}' || status=1; \
	exit $$status

# The same on a copy of the RTL with a mutant at each site. The mutated last pool slot stops
# the pool once used, and only the random run reaches it, so two runs are needed.
X_SITES_BAD_DIR = $(SIM_CHECKS_DIR)/x_sites_bad
X_SITES_PATCH ?= tests/cases/x_sites_bad.patch

x-checks-bad:
	rm -rf $(X_SITES_BAD_DIR)
	mkdir -p $(X_SITES_BAD_DIR)
	cp -r rtl $(X_SITES_BAD_DIR)/rtl
	patch -d $(X_SITES_BAD_DIR) -p1 --quiet < $(X_SITES_PATCH)
	$(MAKE) --no-print-directory check-x-sites X_SITES_DIR=$(X_SITES_BAD_DIR)/runs \
	  X_SITES_DESIGN="$(addprefix $(X_SITES_BAD_DIR)/,$(RTL_FILES))" X_SITES_RUNS="+test=directed +test=random,+seed=1" \
	  X_SITES_EXTRA=+failure_limit=100000 > $(X_SITES_BAD_DIR)/check.log 2>&1; \
	  status=$$?; grep -E 'x site|X SITE|never used' $(X_SITES_BAD_DIR)/check.log; \
	  if [ $$status -eq 0 ]; then echo "expected the x-site check to fail"; exit 1; fi
	while read -r line; do grep -qF -- "$$line" $(X_SITES_BAD_DIR)/check.log || { echo "missing failure: $$line"; exit 1; }; done \
	  < tests/cases/x_sites_bad.expected
	@echo "the x-site check fails on the mutated RTL as expected"

# spare cells for metal-only ECOs, against their plan in the settings
SPARE_PLACED_DEF = $(FLOW_DIR)/8_detail.def
# cell area without spares, a limit of release 2.0
MAX_CELL_AREA_UM2 = 10868
CHECK_SPARES = python3 scripts/check_spares.py $(CHECK_LEF) --settings $(FLOW_SETTINGS) --max-cell-area $(MAX_CELL_AREA_UM2) \
  $(foreach port,$(CLOCK_PORTS),--clock $(port))

.PHONY: check-spares check-spares-placed check-spares-bad spare-report

# the routed design, with the spares of placement unchanged
check-spares: $(FINAL_DEF) $(SPARE_PLACED_DEF)
	$(CHECK_SPARES) $(FINAL_DEF) --placed $(SPARE_PLACED_DEF)

check-spares-placed: $(SPARE_PLACED_DEF)
	$(CHECK_SPARES) $(SPARE_PLACED_DEF)

# The bad layout breaks each rule once. Its few cells are far below the block's
# area limit, so it takes a bound of its own, under which the area rule fails too.
check-spares-bad: MAX_CELL_AREA_UM2 = 0.4
check-spares-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,$(CHECK_SPARES) tests/cases/spares_bad.def --placed tests/cases/spares_bad_placed.def,tests/cases/spares_bad.expected)
	@echo "the spare check fails on the bad layout as expected"

# spare list of the hand-off, written only when the check passes
spare-report: $(FINAL_DEF) $(SPARE_PLACED_DEF)
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/spares.txt
	$(CHECK_SPARES) $(FINAL_DEF) --placed $(SPARE_PLACED_DEF) --report $(REPORT_DIR)/spares.txt.tmp \
	  || { rm -f $(REPORT_DIR)/spares.txt.tmp; exit 1; }
	mv $(REPORT_DIR)/spares.txt.tmp $(REPORT_DIR)/spares.txt
