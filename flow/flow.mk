FLOW_DIR = build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(FUNC_SDC)
FLOW_SETTINGS = flow/settings.tcl
FLOW_ENV = FLOW_BUILD=$(abspath $(FLOW_DIR)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC))
OPENROAD = openroad -threads 6 -exit

# $(call flow_stage,script,log)
flow_stage = mkdir -p $(FLOW_DIR) && $(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }

.PHONY: floorplan macros pins pdn scan place stitch detail flow-reports flow-image check-floorplan check-floorplan-bad

floorplan: $(FLOW_DIR)/1_floorplan.odb
macros: $(FLOW_DIR)/2_macros.odb
pins: $(FLOW_DIR)/3_pins.odb
pdn: $(FLOW_DIR)/4_pdn.odb
scan: $(FLOW_DIR)/5_scan.odb
stitch: $(FLOW_DIR)/7_stitch.odb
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

$(FLOW_DIR)/8_detail.odb $(FLOW_DIR)/8_detail.def $(FLOW_DIR)/8_detail.v &: flow/detail.tcl $(FLOW_DIR)/7_stitch.odb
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

# floorplan and scan rules on the placed design
check-floorplan: $(FLOW_DIR)/8_detail.def $(FLOW_DIR)/floorplan.rpt
	python3 scripts/check_floorplan.py $(FLOW_DIR)/8_detail.def --settings $(FLOW_SETTINGS) --floorplan $(FLOW_DIR)/floorplan.rpt

# the same check on a small layout that breaks every rule must fail with each message
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --settings $(FLOW_SETTINGS) \
	  --floorplan tests/cases/floorplan_bad.rpt > $(FLOW_DIR)/check_bad.log; \
	  status=$$?; cat $(FLOW_DIR)/check_bad.log; \
	  if [ $$status -ne 1 ]; then echo "expected the check to fail with 1, got $$status"; exit 1; fi
	while read -r line; do grep -qF -- "$$line" $(FLOW_DIR)/check_bad.log || { echo "missing failure: $$line"; exit 1; }; done \
	  < tests/cases/floorplan_bad.expected
	@echo "the floorplan check fails on the bad layout as expected"
