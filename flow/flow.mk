FLOW_DIR = build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(FUNC_SDC)
FLOW_SETTINGS = flow/settings.tcl
FLOW_ENV = FLOW_BUILD=$(abspath $(FLOW_DIR)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  FLOW_SHIFT_SDC=$(abspath constraints/amv_shift.sdc) CTS_ARGS="$(CTS_ARGS)" \
  PRE_GLOBAL_ROUTE_TCL=$(abspath $(PRE_GLOBAL_ROUTE_TCL)) PRE_DETAIL_ROUTE_TCL=$(abspath $(PRE_DETAIL_ROUTE_TCL))
OPENROAD = openroad -threads 6 -exit

# $(call flow_stage,script,log)
flow_stage = mkdir -p $(FLOW_DIR) && $(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }

.PHONY: floorplan macros pins pdn scan place stitch spares detail flow-reports flow-image check-floorplan check-floorplan-bad

floorplan: $(FLOW_DIR)/1_floorplan.odb
macros: $(FLOW_DIR)/2_macros.odb
pins: $(FLOW_DIR)/3_pins.odb
pdn: $(FLOW_DIR)/4_pdn.odb
scan: $(FLOW_DIR)/5_scan.odb
stitch: $(FLOW_DIR)/7_stitch.odb
spares: $(FLOW_DIR)/7_spares.odb
place: $(FLOW_DIR)/8_detail.def $(FLOW_DIR)/figures.rpt
flow-reports: $(FLOW_DIR)/figures.rpt
flow-image: $(FLOW_DIR)/layout.png

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/floorplan.rpt &: flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_NETLIST)
	$(call flow_stage,floorplan)

$(FLOW_DIR)/2_macros.odb: flow/macros.tcl $(FLOW_DIR)/1_floorplan.odb
	$(call flow_stage,macros)

$(FLOW_DIR)/3_pins.odb: flow/pins.tcl $(FLOW_DIR)/2_macros.odb
	$(call flow_stage,pins)

$(FLOW_DIR)/4_pdn.odb: flow/pdn.tcl $(FLOW_DIR)/3_pins.odb
	$(call flow_stage,pdn)

$(FLOW_DIR)/5_scan.odb: flow/scan_swap.tcl $(FLOW_DIR)/4_pdn.odb
	$(call flow_stage,scan_swap)

$(FLOW_DIR)/6_place.odb: flow/place.tcl $(FLOW_DIR)/5_scan.odb $(FLOW_SDC)
	$(call flow_stage,place)

$(FLOW_DIR)/7_stitch.odb: flow/stitch.tcl $(FLOW_DIR)/6_place.odb
	$(call flow_stage,stitch)

# spare cells for metal-only ECOs, fixed before any repair
$(FLOW_DIR)/7_spares.odb $(FLOW_DIR)/spares.rpt &: flow/spares.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/7_stitch.odb
	$(call flow_stage,spares)

$(FLOW_DIR)/8_detail.odb $(FLOW_DIR)/8_detail.def $(FLOW_DIR)/8_detail.v &: flow/detail.tcl $(FLOW_DIR)/7_spares.odb
	$(call flow_stage,detail)

$(FLOW_DIR)/figures.rpt: flow/reports.tcl $(FLOW_DIR)/8_detail.odb
	$(call flow_stage,reports)
	awk '/Final congestion report/ {found = 1} found && /^Total/ {print "overflow_h", $$5; print "overflow_v", $$7; print "overflow", $$9; exit}' \
	  $(FLOW_DIR)/reports.log >> $@
	grep -q '^overflow ' $@ || { echo "no congestion report in $(FLOW_DIR)/reports.log"; rm -f $@; exit 1; }

# pictures by the open tool, which reads the DEF
$(FLOW_DIR)/layout.png $(FLOW_DIR)/congestion.png &: flow/image.tcl $(FLOW_DIR)/8_detail.def
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/image.log; exit 1; }
	test -s $(FLOW_DIR)/layout.png && test -s $(FLOW_DIR)/congestion.png

# floorplan, scan and spare rules on the placed design; its die and macros are
# those of release 1.3, and its pins those of the committed pin orders
CHECK_OUTLINE = python3 scripts/check_outline.py --reference doc/outline.txt

check-floorplan: $(FLOW_DIR)/8_detail.def $(FLOW_DIR)/floorplan.rpt
	python3 scripts/check_floorplan.py $(FLOW_DIR)/8_detail.def --settings $(FLOW_SETTINGS) --floorplan $(FLOW_DIR)/floorplan.rpt
	$(CHECK_SPARES) $(FLOW_DIR)/8_detail.def
	$(CHECK_OUTLINE) $(FLOW_DIR)/8_detail.def
	python3 scripts/pin_order.py $(FLOW_DIR)/8_detail.def --out $(FLOW_DIR)/pins_placed --committed $(PIN_COMMITTED)

# the same check on a small layout that breaks every rule must fail with each message
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --settings $(FLOW_SETTINGS) \
	  --floorplan tests/cases/floorplan_bad.rpt > $(FLOW_DIR)/check_bad.log; \
	  status=$$?; cat $(FLOW_DIR)/check_bad.log; \
	  if [ $$status -ne 1 ]; then echo "expected the check to fail with 1, got $$status"; exit 1; fi
	while read -r line; do grep -qF -- "$$line" $(FLOW_DIR)/check_bad.log || { echo "missing failure: $$line"; exit 1; }; done \
	  < tests/cases/floorplan_bad.expected
	python3 scripts/check_outline.py tests/cases/outline_bad.def --reference doc/outline.txt > $(FLOW_DIR)/check_bad.log; \
	  status=$$?; cat $(FLOW_DIR)/check_bad.log; \
	  if [ $$status -ne 1 ]; then echo "expected the outline check to fail with 1, got $$status"; exit 1; fi
	while read -r line; do grep -qF -- "$$line" $(FLOW_DIR)/check_bad.log || { echo "missing failure: $$line"; exit 1; }; done \
	  < tests/cases/outline_bad.expected
	@echo "the floorplan check fails on the bad layout as expected"

# clock trees, repair and routing
.PHONY: cts repair groute route eco final gds clock-image

cts: $(FLOW_DIR)/9_cts.odb
repair: $(FLOW_DIR)/10_repair.odb
groute: $(FLOW_DIR)/11_groute.odb
route: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
eco final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/9_cts.odb: flow/cts.tcl tools/tools.mk $(FLOW_DIR)/8_detail.odb $(FLOW_SDC)
	$(call flow_stage,cts)

# scan chains in the order of the clock leaves
$(FLOW_DIR)/9_reorder.odb: flow/reorder.tcl $(FLOW_DIR)/9_cts.odb
	$(call flow_stage,reorder)

$(FLOW_DIR)/10_repair.odb: flow/repair.tcl flow/repair_shift.tcl $(FLOW_DIR)/9_reorder.odb constraints/amv_shift.sdc
	$(call flow_stage,repair)
	$(call flow_stage,repair_shift)

ROUTE_HOOKS = flow/clock_nets.tcl tools/tools.mk $(PRE_GLOBAL_ROUTE_TCL) $(PRE_DETAIL_ROUTE_TCL)

$(FLOW_DIR)/11_groute.odb: flow/groute.tcl $(ROUTE_HOOKS) $(FLOW_DIR)/10_repair.odb
	$(call flow_stage,groute)

$(FLOW_DIR)/12_route.odb: flow/route.tcl $(ROUTE_HOOKS) $(FLOW_DIR)/11_groute.odb
	$(call flow_stage,route)

$(FLOW_DIR)/13_eco.odb $(FLOW_DIR)/13_eco.def &: flow/eco.tcl flow/extract.tcl $(ROUTE_HOOKS) $(FLOW_DIR)/12_route.odb
	$(call flow_stage,eco)

# clock trunk nets that the clock-layer check finds below M6 are routed again on M6 and M7;
# any other failure of the check stops here
$(FLOW_DIR)/trunk_nets.txt: scripts/check_clock_layers.py $(FLOW_DIR)/13_eco.def
	rm -f $@ $@.tmp
	$(CHECK_CLOCK_LAYERS) --list $@.tmp --report $(FLOW_DIR)/trunk_check.txt $(FLOW_DIR)/13_eco.def; \
	  status=$$?; test $$status -le 1 && test -f $@.tmp \
	  && test $$(grep -c '^FAIL' $(FLOW_DIR)/trunk_check.txt) -eq $$(wc -l < $@.tmp) \
	  || { echo "the clock-layer check failed on more than trunk layers"; exit 1; }
	mv $@.tmp $@

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: flow/trunk.tcl $(FLOW_DIR)/13_eco.odb $(FLOW_DIR)/trunk_nets.txt
	$(call flow_stage,trunk)

# the routed design with the kit's cell layouts, by the open layout tool
$(FLOW_DIR)/final.gds: flow/stream.py $(FLOW_DIR)/final.def
	python3 flow/stream.py --def $(FLOW_DIR)/final.def --out $@ --platform $(FLOW_HOME)/platforms/asap7 \
	  > $(FLOW_DIR)/stream.log 2>&1 || { tail -30 $(FLOW_DIR)/stream.log; exit 1; }

# the project's own checks of the routed design, beside the sign-off command
CHECK_DIR = $(FLOW_DIR)/checks
FINAL_DEF = $(FLOW_DIR)/final.def
CHECK_LEF = $(foreach lef,$(LEF),--lef $(lef))
CLOCK_CORNERS = slow typical fast
CLOCK_REPORTS = $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock_$(mode)_$(corner).rpt))
CLOCK_PORTS = core_clk cfg_clk byp_clk

# targets of the specification, with the clock and SRAM hold figures of release 2.0
MAX_CLOCK_SLEW_PS = 58.8
MAX_CORE_SKEW_PS = 67.3
MAX_INSERTION = core_clk=307.4 cfg_clk=420
MIN_SRAM_HOLD_PS = 8
MAX_SLVT_SHARE = 0.25
MAX_HOLD_BUFFER_SHARE = 0.10
MAX_UTILIZATION = 0.70
HOLD_BUFFER_NAMES = ^hold[0-9]

CHECK_CLOCK_TREE = python3 scripts/check_clock_tree.py --max-slew $(MAX_CLOCK_SLEW_PS) --max-skew $(MAX_CORE_SKEW_PS) \
  $(foreach entry,$(MAX_INSERTION),--max-insertion $(entry))
CHECK_CELLS = python3 scripts/check_cells.py $(CHECK_LEF) --max-slvt-share $(MAX_SLVT_SHARE) \
  --max-hold-share $(MAX_HOLD_BUFFER_SHARE) --max-utilization $(MAX_UTILIZATION) --hold-pattern '$(HOLD_BUFFER_NAMES)'
CHECK_CLOCK_LAYERS = python3 scripts/check_clock_layers.py $(CHECK_LEF) $(foreach port,$(CLOCK_PORTS),--clock $(port)) \
  --layers $(subst $(space),$(comma),$(CLOCK_TRUNK_LAYERS))
space := $(subst ,, )
comma := ,
CLOCK_TRUNK_LAYERS = M6 M7

.PHONY: layout-picture check-floorplan-final signoff-scripts check-clock-tree check-cells check-clock-layers signoff-scripts-bad

signoff-scripts:
	status=0; \
	$(MAKE) check-clock-tree || status=1; \
	$(MAKE) check-cells || status=1; \
	$(MAKE) check-clock-layers || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) sram-hold || status=1; \
	exit $$status

check-clock-tree: $(CLOCK_REPORTS)
	$(CHECK_CLOCK_TREE) --summary $(CHECK_DIR)/clock_tree.txt $(CLOCK_REPORTS)

check-cells: $(FINAL_DEF)
	mkdir -p $(CHECK_DIR)
	$(CHECK_CELLS) --summary $(CHECK_DIR)/cells.txt $(FINAL_DEF)

check-clock-layers: $(FINAL_DEF)
	mkdir -p $(CHECK_DIR)
	$(CHECK_CLOCK_LAYERS) --report $(CHECK_DIR)/clock_layers.txt $(FINAL_DEF)

# slews, skew and insertion delay on extracted wires, one session a mode and corner
$(CHECK_DIR)/clock_func_%.rpt: scripts/clock_tree.tcl $(FINAL_DEF) $(FUNC_SDC)
	mkdir -p $(CHECK_DIR)
	DESIGN=$(FINAL_DEF) SDC=$(FUNC_SDC) CORNER=$* MODE=func REPORT=$@ $(PNR) scripts/clock_tree.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -30 $(@:.rpt=.log); exit 1; }

$(CHECK_DIR)/clock_shift_%.rpt: scripts/clock_tree.tcl $(FINAL_DEF) constraints/amv_shift.sdc
	mkdir -p $(CHECK_DIR)
	DESIGN=$(FINAL_DEF) SDC=constraints/amv_shift.sdc CORNER=$* MODE=shift REPORT=$@ $(PNR) scripts/clock_tree.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -30 $(@:.rpt=.log); exit 1; }

# each check on a small input that breaks its rules must fail with each message
# $(call expect_failure,command,expected messages)
expect_failure = $(1) > $(CHECK_DIR)/bad.log 2>&1; status=$$?; cat $(CHECK_DIR)/bad.log; \
  if [ $$status -ne 1 ]; then echo "expected the check to fail with 1, got $$status"; exit 1; fi; \
  while read -r line; do grep -qF -- "$$line" $(CHECK_DIR)/bad.log || { echo "missing failure: $$line"; exit 1; }; done < $(2)

signoff-scripts-bad:
	mkdir -p $(CHECK_DIR)
	$(call expect_failure,$(CHECK_CLOCK_TREE) tests/cases/clock_tree_bad.rpt,tests/cases/clock_tree_bad.expected)
	$(call expect_failure,$(CHECK_CELLS) tests/cases/cells_bad.def,tests/cases/cells_bad.expected)
	$(call expect_failure,$(CHECK_CLOCK_LAYERS) tests/cases/clock_layers_bad.def,tests/cases/clock_layers_bad.expected)
	$(call expect_failure,python3 scripts/check_sram_hold.py tests/cases/sram_hold_bad.rpt --min-slack $(MIN_SRAM_HOLD_PS),tests/cases/sram_hold_bad.expected)
	@echo "each check fails on its bad input as expected"

# small picture of the routed block: SRAMs, placed logic, clock trunks and the spare cells
layout-picture: $(FLOW_DIR)/picture.png

$(FLOW_DIR)/picture.png: scripts/layout_picture.py $(FLOW_DIR)/final.def
	python3 scripts/layout_picture.py $(CHECK_LEF) --mark-prefix spare_ --png $@ $(FLOW_DIR)/final.def

# picture of the routed block
route-image: $(FLOW_DIR)/routed.png

$(FLOW_DIR)/routed.png: flow/image_routed.tcl $(FLOW_DIR)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(FLOW_DIR)) $(OPENROAD) -no_splash flow/image_routed.tcl > $(FLOW_DIR)/image_routed.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/image_routed.log; exit 1; }

# floorplan and scan rules on the routed design
check-floorplan-final: $(FLOW_DIR)/final.def $(FLOW_DIR)/floorplan.rpt
	python3 scripts/check_floorplan.py $(FLOW_DIR)/final.def --settings $(FLOW_SETTINGS) --floorplan $(FLOW_DIR)/floorplan.rpt
	$(CHECK_OUTLINE) $(FLOW_DIR)/final.def

# cell area by kind and by the step that put each repeater in, at every saved stage
AREA_STAGES = 5_scan 6_place 7_stitch 8_detail 9_cts 9_reorder 10_repair 11_groute 13_eco final
AREA_DIR = $(FLOW_DIR)/area

.PHONY: area-breakdown
area-breakdown: $(AREA_DIR)/breakdown.rst

$(AREA_DIR)/%.txt: scripts/area_breakdown.tcl | $(FLOW_DIR)/%.odb
	mkdir -p $(AREA_DIR)
	DESIGN=$(FLOW_DIR)/$*.odb REPORT=$@ $(PNR) scripts/area_breakdown.tcl > $(AREA_DIR)/$*.log 2>&1 \
	  || { tail -20 $(AREA_DIR)/$*.log; exit 1; }

$(AREA_DIR)/breakdown.rst: scripts/area_table.py $(foreach stage,$(AREA_STAGES),$(AREA_DIR)/$(stage).txt)
	python3 scripts/area_table.py $(foreach stage,$(AREA_STAGES),$(stage)=$(AREA_DIR)/$(stage).txt) --out $@
