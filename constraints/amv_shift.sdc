# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, driven in step with core_clk while the chains shift
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# The two clock ports may differ by up to 20 ps at each placement of the block,
# so paths between core_clk and cfg_clk carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 55 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 55 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# byp_clk
create_clock -name byp_clk -period 10000 [get_ports byp_clk]
set_clock_uncertainty -setup 38 [get_clocks byp_clk]
set_clock_uncertainty -hold 8 [get_clocks byp_clk]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] long_life.tcl]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc budget {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set byp [at_mean_arrival byp_clk]

# The tester drives the three clock ports from one scan clock, so the scan
# ports are timed against core_clk whatever clock their chain is on.
budget $core 4000 {ci_valid ci_data[*] fo_ready scan_en scan_in[*]} {ci_ready fo_valid fo_data[*] scan_out[*]}
budget $byp 4000 {byp_in_valid byp_in_data[*]} {byp_out_valid byp_out_data[*]}
budget $cfg 4000 \
  {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready} \
  {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}

# resets
foreach {port bound} {core_rst_n 1176 cfg_rst_n 2352 byp_rst_n 1250} {
  # asynchronous input into a two-flop synchronizer (amv_reset_sync), held to one functional period of its clock
  set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
  # an asynchronous input has no hold check
  set_false_path -hold -from [get_ports $port]
}
