HANDOFF_DEF = $(FLOW_DIR)/final.def
HANDOFF_ODB = $(FLOW_DIR)/final.odb
RUN ?=

# pin orders
PIN_DIR = $(VIEWS_DIR)/pins
PIN_COMMITTED = doc/pins
PIN_DOC = doc/integration.rst
PIN_SIDES = north south west east
PIN_FILES = $(foreach side,$(PIN_SIDES),$(PIN_DIR)/$(TOP)_$(side).txt)
PIN_TABLE = $(PIN_DIR)/$(TOP)_pin_groups.rst
PIN_ORDER = python3 scripts/pin_order.py $(HANDOFF_DEF) --out $(PIN_DIR) --table $(PIN_TABLE)

.PHONY: pin-orders pin-orders-check pin-orders-update handoff-reports handoff-excerpts handoff-reports-bad

pin-orders: $(PIN_FILES) $(PIN_TABLE)

$(PIN_FILES) $(PIN_TABLE) &: scripts/pin_order.py $(HANDOFF_DEF)
	$(PIN_ORDER) $(if $(RUN),--run $(RUN))

# the committed pin orders and the table of the integration notes against the routed design
pin-orders-check: $(HANDOFF_DEF)
	$(PIN_ORDER) $(if $(RUN),--run $(RUN)) --committed $(PIN_COMMITTED) --doc $(PIN_DOC)

pin-orders-update: $(HANDOFF_DEF)
	@test -n "$(RUN)" || { echo "name the run that routed the design: make pin-orders-update RUN=name"; exit 1; }
	$(PIN_ORDER) --run $(RUN) --committed $(PIN_COMMITTED) --doc $(PIN_DOC) --update

# reports of the routed design
REPORT_DIR = $(VIEWS_DIR)/reports
REPORT_MODES = func shift
REPORT_CORNERS = slow typical fast
TIMING_REPORTS = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/timing_$(mode)_$(corner).rpt))
TRANSITION_REPORTS = $(foreach mode,$(REPORT_MODES),$(REPORT_DIR)/transition_$(mode).rpt)
IR_DIR ?= build/signoff/$(TOP)/ir
IR_RAILS = VDD VSS
# the sign-off run solves the drop at the kit's typical corner, 0.70 V
IR_SUPPLY = 0.70
IR_NOMINAL_VDD = $(IR_SUPPLY)
IR_NOMINAL_VSS = 0
IR_REPORTS = $(foreach rail,$(IR_RAILS),$(REPORT_DIR)/ir_$(rail).txt $(REPORT_DIR)/ir_$(rail).png)
CLOCK_LAYER_REPORT = $(REPORT_DIR)/clock_layers.txt

SPARE_REPORT_RULE ?= spare-report
handoff-reports: $(TIMING_REPORTS) $(TRANSITION_REPORTS) $(IR_REPORTS) $(CLOCK_LAYER_REPORT) $(SPARE_REPORT_RULE)

# one session a mode and corner: $(call report_session,mode,corner,timing report,transition report)
report_session = mkdir -p $(REPORT_DIR) && \
  DESIGN=$(HANDOFF_ODB) SPEF=$(VIEWS_DIR)/amv_$(2).spef SDC=constraints/amv_$(1).sdc MODE=$(1) CORNER=$(2) TIMING=$(3) \
  $(if $(4),TRANSITION=$(4)) THREADS=$(THREADS) \
  $(PNR) scripts/handoff_reports.tcl > $(3:.rpt=.log) 2>&1 || { tail -30 $(3:.rpt=.log); exit 1; }

# The slow session also writes the transition report. Make takes this rule for the
# slow corner because its stem is the shorter.
$(REPORT_DIR)/timing_%_slow.rpt $(REPORT_DIR)/transition_%.rpt: scripts/handoff_reports.tcl $(HANDOFF_ODB) $(VIEWS_DIR)/amv_slow.spef $(SDC_FILES)
	$(call report_session,$*,slow,$(REPORT_DIR)/timing_$*_slow.rpt,$(REPORT_DIR)/transition_$*.rpt)

$(REPORT_DIR)/timing_%.rpt: scripts/handoff_reports.tcl $(HANDOFF_ODB) $(foreach corner,$(REPORT_CORNERS),$(VIEWS_DIR)/amv_$(corner).spef) $(SDC_FILES)
	$(call report_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

# static drop from the sign-off run, whose CSVs make must not delete as intermediate files
IR_CSVS = $(foreach rail,$(IR_RAILS),$(IR_DIR)/$(rail).voltage.csv)
.PRECIOUS: $(IR_CSVS)

$(IR_CSVS):
	@echo "no $@: the sign-off run writes it (signoff run $(SIGNOFF_CONFIG) --only ir)"; exit 1

$(REPORT_DIR)/ir_%.txt $(REPORT_DIR)/ir_%.png: scripts/ir_map.py $(IR_DIR)/%.voltage.csv $(HANDOFF_DEF)
	@test $(IR_DIR)/$*.voltage.csv -nt $(HANDOFF_DEF) || { echo "$(IR_DIR)/$*.voltage.csv is older than $(HANDOFF_DEF)"; exit 1; }
	mkdir -p $(REPORT_DIR)
	python3 scripts/ir_map.py $(IR_DIR)/$*.voltage.csv --def $(HANDOFF_DEF) $(CHECK_LEF) \
	  --nominal $(IR_NOMINAL_$*) --supply $(IR_SUPPLY) --png $(REPORT_DIR)/ir_$*.png > $(REPORT_DIR)/ir_$*.txt

# The clock layer check exits 1 on a miss too, so its report is taken whenever the
# check ends with a verdict, and the miss stands in the report.
$(CLOCK_LAYER_REPORT): scripts/check_clock_layers.py $(HANDOFF_DEF)
	mkdir -p $(CHECK_DIR) $(REPORT_DIR)
	rm -f $(CHECK_DIR)/clock_layers.txt
	$(CHECK_CLOCK_LAYERS) --report $(CHECK_DIR)/clock_layers.txt $(HANDOFF_DEF) > $(REPORT_DIR)/clock_layers.log 2>&1; \
	  verdict=$$(grep '^clock layer check: ' $(REPORT_DIR)/clock_layers.log); \
	  if [ -z "$$verdict" ] || [ ! -s $(CHECK_DIR)/clock_layers.txt ]; then \
	    tail -30 $(REPORT_DIR)/clock_layers.log; echo "the clock layer check ended without a report"; exit 1; fi; \
	  { cat $(CHECK_DIR)/clock_layers.txt; echo "$$verdict"; } > $@; \
	  echo "$$verdict"

# short excerpts for a run record
EXCERPT_DIR ?= runs
EXCERPT_MAX_PNG_BYTES = 102400

handoff-excerpts: $(TIMING_REPORTS) $(TRANSITION_REPORTS) $(IR_REPORTS) $(CLOCK_LAYER_REPORT)
	@test -n "$(RUN)" || { echo "name the run: make handoff-excerpts RUN=name"; exit 1; }
	mkdir -p $(EXCERPT_DIR)
	for report in $(TIMING_REPORTS); do \
	  grep -E '^(mode |worst slack |tns |violating endpoints |worst (setup|hold) path )' $$report || exit 1; echo; \
	done > $(EXCERPT_DIR)/$(RUN)_timing.txt
	for report in $(TRANSITION_REPORTS); do \
	  awk '/^mode |^violators / {print} /^worst slews/ {worst = 1; next} worst && / \((MET|VIOLATED)\)$$/ && shown < 5 {print; shown++} \
	    /^max fanout/ {print}' $$report; echo; \
	done > $(EXCERPT_DIR)/$(RUN)_transition.txt
	for rail in $(IR_RAILS); do \
	  awk '/^worst point/ {points++} points <= 3' $(REPORT_DIR)/ir_$$rail.txt; echo; \
	done > $(EXCERPT_DIR)/$(RUN)_ir.txt
	cp $(CLOCK_LAYER_REPORT) $(EXCERPT_DIR)/$(RUN)_clock_layers.txt
	for rail in $(IR_RAILS); do \
	  test $$(stat -c %s $(REPORT_DIR)/ir_$$rail.png) -le $(EXCERPT_MAX_PNG_BYTES) \
	    || { echo "$(REPORT_DIR)/ir_$$rail.png is over $(EXCERPT_MAX_PNG_BYTES) bytes"; exit 1; }; \
	  cp $(REPORT_DIR)/ir_$$rail.png $(EXCERPT_DIR)/$(RUN)_ir_$$rail.png; \
	done
	wc -c $(EXCERPT_DIR)/$(RUN)_*

# each script on an input that breaks it must fail with each message
IR_BAD_OPTIONS = --def tests/cases/pin_order_stale.def --nominal $(IR_SUPPLY) --supply $(IR_SUPPLY) --png $(CHECK_DIR)/ir_bad.png

handoff-reports-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,python3 scripts/pin_order.py tests/cases/pin_order_bad.def --out $(CHECK_DIR)/pins_bad,tests/cases/pin_order_bad.expected)
	$(call expect_failure,python3 scripts/pin_order.py tests/cases/pin_order_stale.def --out $(CHECK_DIR)/pins_stale \
	  --table $(CHECK_DIR)/pins_stale/table.rst --committed tests/cases/pin_order_stale --doc tests/cases/pin_order_stale.rst,tests/cases/pin_order_stale.expected)
	$(call expect_failure,python3 scripts/ir_map.py $(CHECK_DIR)/ir_missing/VDD.voltage.csv $(IR_BAD_OPTIONS),tests/cases/ir_missing.expected)
	$(call expect_failure,python3 scripts/ir_map.py tests/cases/ir_bad.csv $(IR_BAD_OPTIONS),tests/cases/ir_bad.expected)
	$(call expect_failure,DESIGN=tests/cases/pin_order_stale.def SDC=tests/cases/handoff_bad.sdc MODE=func CORNER=slow \
	  TIMING=$(CHECK_DIR)/handoff_bad.rpt THREADS=$(THREADS) $(PNR) scripts/handoff_reports.tcl,tests/cases/handoff_bad.expected)
	$(call expect_failure,python3 scripts/compare_signoff_ports.py --project tests/cases/signoff_ports/project \
	  --handoff tests/cases/signoff_ports/handoff_bad --summary $(CHECK_DIR)/signoff_ports_bad.txt,tests/cases/signoff_ports_bad.expected)
	@echo "each hand-off script fails on its bad input as expected"

# port slacks in the sign-off timer under the project constraints and under the hand-off SDCs,
# on the routed design; slack only, so that each run takes minutes. A verdict other than
# pass is printed, not taken as a failure: the comparison fails on any missing report.
SIGNOFF_COMPARE_DIR = build/signoff_compare

.PHONY: signoff-timer-compare
signoff-timer-compare: $(VIEWS_DIR)/amv_func.sdc $(VIEWS_DIR)/amv_shift.sdc $(VIEWS_DIR)/long_life.tcl
	mkdir -p $(SIGNOFF_COMPARE_DIR)
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(SIGNOFF_COMPARE_DIR)/project > $(SIGNOFF_COMPARE_DIR)/project.log 2>&1; \
	  echo "project constraints: exit $$?"; tail -3 $(SIGNOFF_COMPARE_DIR)/project.log
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(SIGNOFF_COMPARE_DIR)/handoff \
	  -D func_sdc=$(VIEWS_DIR)/amv_func.sdc -D shift_sdc=$(VIEWS_DIR)/amv_shift.sdc > $(SIGNOFF_COMPARE_DIR)/handoff.log 2>&1; \
	  echo "hand-off SDC: exit $$?"; tail -3 $(SIGNOFF_COMPARE_DIR)/handoff.log
	python3 scripts/compare_signoff_ports.py --project $(SIGNOFF_COMPARE_DIR)/project/timing \
	  --handoff $(SIGNOFF_COMPARE_DIR)/handoff/timing --summary $(SIGNOFF_COMPARE_DIR)/ports.txt
