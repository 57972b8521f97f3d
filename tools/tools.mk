# kit views, slow corner; LVT first, since the first library sets the units and its Vt gives flops and clock buffers
ASAP7 ?= $(FLOW_HOME)/platforms/asap7
SS_LIBERTY = $(foreach vt,L SL,$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
               AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
               SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)) \
             $(foreach macro,$(MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
      $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
      $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)

# synthesis
SYNTH = gatesyn tools/synth.tcl top $(TOP) sdc $(FUNC_SDC) netlist $(SYNTH_NETLIST) stages $(SYNTH_STAGES) \
          threads $(THREADS) liberty "$(SS_LIBERTY)" lef "$(LEF)" files "$(RTL_FILES)"

# equivalence of a netlist to the RTL: $(call EQUIV,folder,netlist)
EQUIV = tclsh tools/eqcheck.tcl folder $(1) netlist $(2) stages $(SYNTH_STAGES) top $(TOP) \
          threads $(THREADS) liberty "$(SS_LIBERTY)" files "$(RTL_FILES)"

# simulation
SIM = poppy sim

# four-state runs of the project's own checks: $(call SIM_RTL,top,file list,plusargs)
# and $(call SIM_NETLIST,top,file list,plusargs), a netlist without its timing paths
SIM_RTL = $(SIM) --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1 --top $(1) -f $(2) $(3)
SIM_NETLIST = $(SIM) --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1 -nospecify --top $(1) -f $(2) $(3)

# place and route
PNR = laypnr -threads 6 -exit

# Tree options of the router's own, read by the clock tree stage. Copies of a clock
# gate may drive its register clusters, so that a gate takes the place of a leaf
# buffer and the gated branches are no deeper than the rest of the tree.
CTS_ARGS = -clone_clock_gates

# The router gives its clock layers only to clock nets that reach no register clock
# pin, and a clock gate's clock pin counts as one. This hook, sourced ahead of global
# and detailed routing, names the clock nets above the leaf buffers to it.
PRE_GLOBAL_ROUTE_TCL = tools/clock_net_layers.tcl
PRE_DETAIL_ROUTE_TCL = tools/clock_net_layers.tcl
