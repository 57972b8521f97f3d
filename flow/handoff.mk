# hand-off views
VIEWS_DIR = build/views
VIEW_CORNERS = slow typical fast
VIEW_SDC = $(VIEWS_DIR)/no_drivers/amv_func.sdc
VIEW_CHECK_DIR = $(VIEWS_DIR)/check
HANDOFF_VIEWS = $(VIEWS_DIR)/amv.gds $(VIEWS_DIR)/amv.lef $(VIEWS_DIR)/amv.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/amv_$(corner).lib $(VIEWS_DIR)/amv_$(corner).spef) \
  $(VIEWS_DIR)/amv_func.sdc $(VIEWS_DIR)/amv_shift.sdc $(VIEWS_DIR)/long_life.tcl

# Under the hand-off SDC an input keeps its slack from the project constraints to within
# 1 ps, and an output may lose at most the spread of its clock's reconvergence credit.
# The view's clock-to-output arcs take the cell derate on their wires and clock buffers
# too, which put them up to 4.7 ps from the routed design of run r3, so the view gets 6 ps.
SDC_TOLERANCE_PS = 1
VIEW_TOLERANCE_PS = 6

.PHONY: views handoff-views handoff-sdc-check view-check handoff-bad

views: $(HANDOFF_VIEWS)

handoff: handoff-views

# every view, then both comparisons, each run whatever the other gives
handoff-views: views
	status=0; \
	for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "hand-off view $$view is missing or empty"; status=1; }; done; \
	$(MAKE) handoff-sdc-check || status=1; \
	$(MAKE) view-check || status=1; \
	exit $$status

$(VIEW_SDC): $(FUNC_SDC) constraints/long_life.tcl
	mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $@
	cp constraints/long_life.tcl $(dir $@)

$(VIEWS_DIR)/amv.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The wires are extracted by the open tool, as in the sign-off. The router's own
# extraction gave about 8% more capacitance on run r8, which moved the mean clock
# arrivals of the hand-off SDC by up to 4.3 ps. The kit has one set of extraction
# rules, so every corner gets the same SPEF.
$(VIEWS_DIR)/extracted.spef: flow/extract.tcl $(FLOW_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	DEF=$(abspath $(FLOW_DIR)/final.def) SPEF=$(abspath $@).tmp $(OPENROAD) flow/extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/extract.log; exit 1; }
	mv $@.tmp $@

$(VIEWS_DIR)/amv_%.spef: $(VIEWS_DIR)/extracted.spef
	cp $< $@

$(VIEWS_DIR)/amv_%.lib: flow/views.tcl $(FLOW_DIR)/final.odb $(VIEWS_DIR)/amv_%.spef $(VIEW_SDC)
	mkdir -p $(VIEWS_DIR)
	FLOW_BUILD=$(abspath $(FLOW_DIR)) VIEWS=$(abspath $(VIEWS_DIR)) CORNER=$* VIEW_SDC=$(abspath $(VIEW_SDC)) \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -30 $(VIEWS_DIR)/views_$*.log; exit 1; }

$(VIEWS_DIR)/amv.lef $(VIEWS_DIR)/amv.v: $(VIEWS_DIR)/amv_slow.lib

# hand-off SDC: the project constraints with the port budgets as numbers
$(VIEWS_DIR)/long_life.tcl: constraints/long_life.tcl
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# $(call view_session,script,log,environment[,program]), one corner a session, in the router unless named
view_session = mkdir -p $(VIEW_CHECK_DIR) && $(3) $(or $(4),$(PNR)) flow/$(1).tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }
# $(call arrival_env,mode,corner,project sdc)
arrival_env = FLOW_BUILD=$(abspath $(FLOW_DIR)) SPEF=$(abspath $(VIEWS_DIR)/amv_$(2).spef) SDC=$(abspath $(3)) MODE=$(1) CORNER=$(2) \
  REFERENCE=$(abspath $(VIEW_CHECK_DIR)/reference_$(1)_$(2).txt) PROJECT_SDC=$(abspath $(VIEW_CHECK_DIR)/project_$(1)_$(2).sdc) \
  ARRIVAL=$(abspath $(VIEW_CHECK_DIR)/arrival_$(1)_$(2).txt) PORTS=$(abspath $(VIEW_CHECK_DIR)/project_$(1)_$(2).rpt)

# Each clock gate of the kit has a falling arc from CLK to GCLK under the condition
# ENA + !ENA * SE beside its plain arc. Once scan_en holds SE at 1, that condition
# is always true and the timer that the sign-off runs drops the plain arc, so no
# rising edge passes a gate in shift and the gated registers leave the mean. The
# reference step reads the sequential libraries without that condition, as the
# sign-off does.
GATE_LIBERTY_DIR = $(VIEW_CHECK_DIR)/liberty
GATE_LIBERTY_SOURCES = $(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_*_nldm_2*.lib))
GATE_LIBERTIES = $(addprefix $(GATE_LIBERTY_DIR)/,$(notdir $(GATE_LIBERTY_SOURCES)))

$(GATE_LIBERTY_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(GATE_LIBERTY_DIR)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d;}' $< > $@.tmp
	gates=$$(grep -c 'clock_gate_out_pin : true' $<); removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )); \
	  test $$removed -eq $$gates || { echo "$@: $$removed conditions taken off $$gates clock gates"; exit 1; }
	mv $@.tmp $@

# The reference registers and their arrivals come from the timer that the sign-off
# runs, on the routed DEF; the reconvergence credits and the port slacks under the
# project constraints, with those registers named, from the router's timer.
.SECONDARY: $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/reference_$(mode)_$(corner).txt))

$(VIEW_CHECK_DIR)/reference_func_%.txt: flow/handoff_sdc.tcl flow/port_timing.tcl $(GATE_LIBERTIES) \
  $(FLOW_DIR)/final.def $(VIEWS_DIR)/amv_%.spef $(FUNC_SDC) constraints/long_life.tcl
	$(call view_session,handoff_sdc,$(@:.txt=.log),$(call arrival_env,func,$*,$(FUNC_SDC)) STEP=reference \
	  GATE_LIBERTY_DIR=$(abspath $(GATE_LIBERTY_DIR)),$(OPENROAD))

$(VIEW_CHECK_DIR)/reference_shift_%.txt: flow/handoff_sdc.tcl flow/port_timing.tcl $(GATE_LIBERTIES) \
  $(FLOW_DIR)/final.def $(VIEWS_DIR)/amv_%.spef constraints/amv_shift.sdc constraints/long_life.tcl
	$(call view_session,handoff_sdc,$(@:.txt=.log),$(call arrival_env,shift,$*,constraints/amv_shift.sdc) STEP=reference \
	  GATE_LIBERTY_DIR=$(abspath $(GATE_LIBERTY_DIR)),$(OPENROAD))

$(VIEW_CHECK_DIR)/arrival_func_%.txt $(VIEW_CHECK_DIR)/project_func_%.rpt: flow/handoff_sdc.tcl flow/port_timing.tcl \
  $(FLOW_DIR)/final.odb $(VIEWS_DIR)/amv_%.spef $(FUNC_SDC) constraints/long_life.tcl $(VIEW_CHECK_DIR)/reference_func_%.txt
	$(call view_session,handoff_sdc,$(VIEW_CHECK_DIR)/arrival_func_$*.log,$(call arrival_env,func,$*,$(FUNC_SDC)) STEP=arrival)

$(VIEW_CHECK_DIR)/arrival_shift_%.txt $(VIEW_CHECK_DIR)/project_shift_%.rpt: flow/handoff_sdc.tcl flow/port_timing.tcl \
  $(FLOW_DIR)/final.odb $(VIEWS_DIR)/amv_%.spef constraints/amv_shift.sdc constraints/long_life.tcl $(VIEW_CHECK_DIR)/reference_shift_%.txt
	$(call view_session,handoff_sdc,$(VIEW_CHECK_DIR)/arrival_shift_$*.log,$(call arrival_env,shift,$*,constraints/amv_shift.sdc) STEP=arrival)

$(VIEW_CHECK_DIR)/final.odb.sha256: $(FLOW_DIR)/final.odb
	mkdir -p $(VIEW_CHECK_DIR)
	sha256sum < $< | cut -d ' ' -f 1 > $@

$(VIEWS_DIR)/amv_func.sdc: flow/handoff_write.tcl $(FUNC_SDC) $(VIEW_CHECK_DIR)/final.odb.sha256 \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/arrival_func_$(corner).txt)
	tclsh flow/handoff_write.tcl $(FUNC_SDC) $@ $(FLOW_DIR)/final.odb $$(cat $(VIEW_CHECK_DIR)/final.odb.sha256) $(filter %.txt,$^)

$(VIEWS_DIR)/amv_shift.sdc: flow/handoff_write.tcl constraints/amv_shift.sdc $(VIEW_CHECK_DIR)/final.odb.sha256 \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/arrival_shift_$(corner).txt)
	tclsh flow/handoff_write.tcl constraints/amv_shift.sdc $@ $(FLOW_DIR)/final.odb $$(cat $(VIEW_CHECK_DIR)/final.odb.sha256) $(filter %.txt,$^)

# port slacks under the hand-off SDC, on the routed design and on the Liberty view
# $(call check_env,mode,corner)
check_env = SDC=$(abspath $(VIEWS_DIR)/amv_$(1).sdc) MODE=$(1) CORNER=$(2)

$(VIEW_CHECK_DIR)/handoff_func_%.rpt: flow/handoff_check.tcl flow/port_timing.tcl $(FLOW_DIR)/final.odb $(VIEWS_DIR)/amv_%.spef \
  $(VIEWS_DIR)/amv_func.sdc $(VIEWS_DIR)/long_life.tcl
	$(call view_session,handoff_check,$(@:.rpt=.log),$(call check_env,func,$*) DESIGN=routed \
	  FLOW_BUILD=$(abspath $(FLOW_DIR)) SPEF=$(abspath $(VIEWS_DIR)/amv_$*.spef) PORTS=$(abspath $@))

$(VIEW_CHECK_DIR)/handoff_shift_%.rpt: flow/handoff_check.tcl flow/port_timing.tcl $(FLOW_DIR)/final.odb $(VIEWS_DIR)/amv_%.spef \
  $(VIEWS_DIR)/amv_shift.sdc $(VIEWS_DIR)/long_life.tcl
	$(call view_session,handoff_check,$(@:.rpt=.log),$(call check_env,shift,$*) DESIGN=routed \
	  FLOW_BUILD=$(abspath $(FLOW_DIR)) SPEF=$(abspath $(VIEWS_DIR)/amv_$*.spef) PORTS=$(abspath $@))

# The view is written in the functional mode only, so it is read back in that mode.
$(VIEW_CHECK_DIR)/view_func_%.rpt: flow/handoff_check.tcl flow/port_timing.tcl $(VIEWS_DIR)/amv_%.lib \
  $(VIEWS_DIR)/amv_func.sdc $(VIEWS_DIR)/long_life.tcl
	$(call view_session,handoff_check,$(@:.rpt=.log),$(call check_env,func,$*) DESIGN=view \
	  LIBERTY=$(abspath $(VIEWS_DIR)/amv_$*.lib) WRAPPER=$(abspath $(VIEW_CHECK_DIR)/wrapper_$*.v) PORTS=$(abspath $@))

COMPARE_PORT_SLACKS = python3 scripts/compare_port_slacks.py
SDC_PAIRS = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS), \
  --pair $(VIEW_CHECK_DIR)/project_$(mode)_$(corner).rpt $(VIEW_CHECK_DIR)/handoff_$(mode)_$(corner).rpt))
VIEW_PAIRS = $(foreach corner,$(VIEW_CORNERS),--pair $(VIEW_CHECK_DIR)/handoff_func_$(corner).rpt $(VIEW_CHECK_DIR)/view_func_$(corner).rpt)

handoff-sdc-check: $(filter %.rpt,$(SDC_PAIRS))
	$(COMPARE_PORT_SLACKS) --rule sdc --tolerance $(SDC_TOLERANCE_PS) $(SDC_PAIRS) --summary $(VIEW_CHECK_DIR)/sdc_compare.txt

view-check: $(filter %.rpt,$(VIEW_PAIRS))
	$(COMPARE_PORT_SLACKS) --rule view --tolerance $(VIEW_TOLERANCE_PS) $(VIEW_PAIRS) --summary $(VIEW_CHECK_DIR)/view_compare.txt

# Each comparison must fail on a bad input: hand-off slacks that break each rule, and a
# slow view whose fo_ready setup arc is scaled by 1.5.
BAD_VIEW_DIR = $(VIEW_CHECK_DIR)/bad

handoff-bad: $(VIEWS_DIR)/amv_slow.lib $(VIEWS_DIR)/amv_func.sdc $(VIEWS_DIR)/long_life.tcl $(VIEW_CHECK_DIR)/handoff_func_slow.rpt
	mkdir -p $(CHECK_DIR) $(BAD_VIEW_DIR)
	$(call expect_failure,$(COMPARE_PORT_SLACKS) --rule sdc --tolerance $(SDC_TOLERANCE_PS) \
	  --pair tests/cases/port_slacks_project.rpt tests/cases/port_slacks_handoff_bad.rpt,tests/cases/port_slacks_bad.expected)
	python3 scripts/scale_liberty_arc.py $(VIEWS_DIR)/amv_slow.lib $(BAD_VIEW_DIR)/amv_slow.lib \
	  --pin fo_ready --timing-type setup_rising --factor 1.5
	$(call view_session,handoff_check,$(BAD_VIEW_DIR)/view_func_slow.log,$(call check_env,func,slow) DESIGN=view \
	  LIBERTY=$(abspath $(BAD_VIEW_DIR)/amv_slow.lib) WRAPPER=$(abspath $(BAD_VIEW_DIR)/wrapper_slow.v) \
	  PORTS=$(abspath $(BAD_VIEW_DIR)/view_func_slow.rpt))
	$(call expect_failure,$(COMPARE_PORT_SLACKS) --rule view --tolerance $(VIEW_TOLERANCE_PS) \
	  --pair $(VIEW_CHECK_DIR)/handoff_func_slow.rpt $(BAD_VIEW_DIR)/view_func_slow.rpt,tests/cases/view_bad.expected)
	@echo "each hand-off comparison fails on its bad input as expected"

# worst hold slack at the SRAM inputs, fast corner, on the extraction of the views
.PHONY: sram-hold
sram-hold: $(CHECK_DIR)/sram_hold.rpt

$(CHECK_DIR)/sram_hold.rpt: scripts/sram_hold.tcl $(FLOW_DIR)/final.odb $(VIEWS_DIR)/amv_fast.spef $(FUNC_SDC)
	mkdir -p $(CHECK_DIR)
	DESIGN=$(FLOW_DIR)/final.odb SPEF=$(VIEWS_DIR)/amv_fast.spef SDC=$(FUNC_SDC) REPORT=$@ $(PNR) scripts/sram_hold.tcl \
	  > $(CHECK_DIR)/sram_hold.log 2>&1 || { tail -30 $(CHECK_DIR)/sram_hold.log; exit 1; }
	python3 scripts/check_sram_hold.py $@ --min-slack $(MIN_SRAM_HOLD_PS)
