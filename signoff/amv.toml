include = "signoff/amv.limits.toml"
design = "design.json"
patience = 2

# the hand-off SDCs stand in for these in the comparison of port slacks (make signoff-timer-compare)
[vars]
func_sdc = "constraints/amv_func.sdc"
shift_sdc = "constraints/amv_shift.sdc"

[files]
synth = "build/synth/amv.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# ports that the specification gives no budget in func
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "byp_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer (amv_reset_sync) of its own clock domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "byp_rst_n"]
modes = ["shift"]
reason = "the synchronizers stay outside the scan chains, so shift has no reset bypass"

# supply bumps of the integration notes: 16 um on a 40 um checkerboard, the first VDD
# bump centred at (20, 20) um; the row at y = 140 um overhangs the block and is left out
[power]
# feed points under 11 VDD and 10 VSS bumps, written by scripts/bump_sources.py
sources.VDD = [["M9", 21.060, 13.600], ["M9", 21.060, 16.800], ["M9", 21.060, 20.000], ["M9", 21.060, 23.200], ["M9", 21.060, 26.400], ["M9", 96.660, 13.600], ["M9", 96.660, 16.800], ["M9", 96.660, 20.000], ["M9", 96.660, 23.200], ["M9", 96.660, 26.400], ["M9", 183.060, 13.600], ["M9", 183.060, 16.800], ["M9", 183.060, 20.000], ["M9", 183.060, 23.200], ["M9", 183.060, 26.400], ["M9", 258.660, 13.600], ["M9", 258.660, 16.800], ["M9", 258.660, 20.000], ["M9", 258.660, 23.200], ["M9", 258.660, 26.400], ["M9", 64.260, 53.600], ["M9", 64.260, 56.800], ["M9", 64.260, 60.000], ["M9", 64.260, 63.200], ["M9", 64.260, 66.400], ["M9", 53.460, 53.600], ["M9", 53.460, 56.800], ["M9", 53.460, 60.000], ["M9", 53.460, 63.200], ["M9", 53.460, 66.400], ["M9", 139.860, 53.600], ["M9", 139.860, 56.800], ["M9", 139.860, 60.000], ["M9", 139.860, 63.200], ["M9", 139.860, 66.400], ["M9", 226.260, 53.600], ["M9", 226.260, 56.800], ["M9", 226.260, 60.000], ["M9", 226.260, 63.200], ["M9", 226.260, 66.400], ["M9", 215.460, 53.600], ["M9", 215.460, 56.800], ["M9", 215.460, 60.000], ["M9", 215.460, 63.200], ["M9", 215.460, 66.400], ["M9", 21.060, 93.600], ["M9", 21.060, 96.800], ["M9", 21.060, 100.000], ["M9", 21.060, 103.200], ["M9", 21.060, 106.400], ["M9", 96.660, 93.600], ["M9", 96.660, 96.800], ["M9", 96.660, 100.000], ["M9", 96.660, 103.200], ["M9", 96.660, 106.400], ["M9", 183.060, 93.600], ["M9", 183.060, 96.800], ["M9", 183.060, 100.000], ["M9", 183.060, 103.200], ["M9", 183.060, 106.400], ["M9", 258.660, 93.600], ["M9", 258.660, 96.800], ["M9", 258.660, 100.000], ["M9", 258.660, 103.200], ["M9", 258.660, 106.400]]
sources.VSS = [["M9", 58.860, 13.600], ["M9", 58.860, 16.800], ["M9", 58.860, 20.000], ["M9", 58.860, 23.200], ["M9", 58.860, 26.400], ["M9", 145.260, 13.600], ["M9", 145.260, 16.800], ["M9", 145.260, 20.000], ["M9", 145.260, 23.200], ["M9", 145.260, 26.400], ["M9", 134.460, 13.600], ["M9", 134.460, 16.800], ["M9", 134.460, 20.000], ["M9", 134.460, 23.200], ["M9", 134.460, 26.400], ["M9", 220.860, 13.600], ["M9", 220.860, 16.800], ["M9", 220.860, 20.000], ["M9", 220.860, 23.200], ["M9", 220.860, 26.400], ["M9", 26.460, 53.600], ["M9", 26.460, 56.800], ["M9", 26.460, 60.000], ["M9", 26.460, 63.200], ["M9", 26.460, 66.400], ["M9", 15.660, 53.600], ["M9", 15.660, 56.800], ["M9", 15.660, 60.000], ["M9", 15.660, 63.200], ["M9", 15.660, 66.400], ["M9", 102.060, 53.600], ["M9", 102.060, 56.800], ["M9", 102.060, 60.000], ["M9", 102.060, 63.200], ["M9", 102.060, 66.400], ["M9", 177.660, 53.600], ["M9", 177.660, 56.800], ["M9", 177.660, 60.000], ["M9", 177.660, 63.200], ["M9", 177.660, 66.400], ["M9", 264.060, 53.600], ["M9", 264.060, 56.800], ["M9", 264.060, 60.000], ["M9", 264.060, 63.200], ["M9", 264.060, 66.400], ["M9", 253.260, 53.600], ["M9", 253.260, 56.800], ["M9", 253.260, 60.000], ["M9", 253.260, 63.200], ["M9", 253.260, 66.400], ["M9", 58.860, 93.600], ["M9", 58.860, 96.800], ["M9", 58.860, 100.000], ["M9", 58.860, 103.200], ["M9", 58.860, 106.400], ["M9", 145.260, 93.600], ["M9", 145.260, 96.800], ["M9", 145.260, 100.000], ["M9", 145.260, 103.200], ["M9", 145.260, 106.400], ["M9", 134.460, 93.600], ["M9", 134.460, 96.800], ["M9", 134.460, 100.000], ["M9", 134.460, 103.200], ["M9", 134.460, 106.400], ["M9", 220.860, 93.600], ["M9", 220.860, 96.800], ["M9", 220.860, 100.000], ["M9", 220.860, 103.200], ["M9", 220.860, 106.400]]

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "accesses are aligned 32-bit words, so address bits 1:0 are not decoded, and no register holds write-data bits 15:10 or 31:26"

[[allow]]
what = "unread_input"
names = ["ci_data[34]", "ci_data[35]", "ci_data[36]", "ci_data[37]", "ci_data[38]", "ci_data[39]", "ci_data[40]", "ci_data[41]", "ci_data[42]", "ci_data[43]", "ci_data[44]", "ci_data[45]", "ci_data[46]", "ci_data[47]"]
reason = "bits 47:34 of the CU descriptor header are reserved and written as 0 (Peppermint-AMV interface, CU descriptor)"

# targets of release 2.0, kept by release 2.2; the cell area counts the spare cells, and insertion delay,
# clock slew at every tree pin, SRAM input hold and the area without spares are
# the project checks of make signoff
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "clock_skew_ns"
max = 0.0673

[[goal]]
figure = "clock_slew_ps"
max = 58.8

[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "cell_area_um2"
max = 11031

[[goal]]
figure = "bench_field_pairs_per_1000_cycles"
min = 4000

[[goal]]
figure = "bench_field_pairs_8x8_per_1000_cycles"
min = 3953

[[goal]]
figure = "bench_candidate_latency_cycles"
max = 18
