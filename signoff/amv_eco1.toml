include = "signoff/amv.limits.toml"
design = "eco/design.json"
patience = 2

# the hand-off SDCs stand in for these in the comparison of port slacks (make signoff-timer-compare)
[vars]
func_sdc = "constraints/amv_func.sdc"
shift_sdc = "constraints/amv_shift.sdc"

[files]
synth = "build/eco/synth/amv.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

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


# targets of the ECO revision, the figures of release 1.2 (run r10); the area bound
# replaces the area aim of release 1.1, which stays with signoff/amv.toml
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "cell_area_um2"
max = 10868

[[goal]]
figure = "bench_field_pairs_per_1000_cycles"
min = 4000

[[goal]]
figure = "bench_field_pairs_8x8_per_1000_cycles"
min = 3953

[[goal]]
figure = "bench_candidate_latency_cycles"
max = 18

# bounds of the layout edit, derived from the patch alone by scripts/eco_patch.py
# (runs/e1.rst): two cells for each new gate or register, the routed cells that
# only the changed cones use, no cell moved, and every net that a new or freed pin,
# a repair cell or a changed clock-gate enable can touch
[[goal]]
figure = "cells_added"
max = 1144

[[goal]]
figure = "cells_removed"
max = 719

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6978

# written by scripts/eco_frozen.py from the ECO stage's cell list: the cells that the
# patch removed (383) and its new registers (9), which join the clock tree
[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "_077710_",
  "_077711_",
  "_082340_",
  "_082341_",
  "_082342_",
  "_082343_",
  "_082344_",
  "_082345_",
  "_082346_",
  "_082347_",
  "_082349_",
  "_082350_",
  "_082418_",
  "_082419_",
  "_082421_",
  "_082422_",
  "_082526_",
  "_082527_",
  "_082528_",
  "_082534_",
  "_082537_",
  "_082541_",
  "_082549_",
  "_082556_",
  "_082557_",
  "_082558_",
  "_082560_",
  "_082572_",
  "_082576_",
  "_082577_",
  "_082579_",
  "_082581_",
  "_082583_",
  "_082589_",
  "_082590_",
  "_082591_",
  "_082593_",
  "_082595_",
  "_082597_",
  "_082599_",
  "_082609_",
  "_082610_",
  "_082612_",
  "_082614_",
  "_082616_",
  "_082618_",
  "_082630_",
  "_082631_",
  "_082633_",
  "_082635_",
  "_082637_",
  "_082639_",
  "_082643_",
  "_082644_",
  "_082646_",
  "_082648_",
  "_082650_",
  "_082652_",
  "_082659_",
  "_082660_",
  "_082662_",
  "_082664_",
  "_082666_",
  "_082668_",
  "_082671_",
  "_082672_",
  "_082674_",
  "_082676_",
  "_082678_",
  "_082680_",
  "_082690_",
  "_082691_",
  "_082693_",
  "_082695_",
  "_082697_",
  "_082699_",
  "_082703_",
  "_082704_",
  "_082705_",
  "_082707_",
  "_082709_",
  "_082711_",
  "_082713_",
  "_082718_",
  "_082719_",
  "_082721_",
  "_082723_",
  "_082725_",
  "_082727_",
  "_082731_",
  "_082732_",
  "_082733_",
  "_082735_",
  "_082737_",
  "_082739_",
  "_082741_",
  "_082746_",
  "_082747_",
  "_082748_",
  "_082750_",
  "_082752_",
  "_082754_",
  "_082756_",
  "_082759_",
  "_082760_",
  "_082761_",
  "_082763_",
  "_082765_",
  "_082767_",
  "_082769_",
  "_082772_",
  "_082773_",
  "_082775_",
  "_082777_",
  "_082779_",
  "_082781_",
  "_082785_",
  "_082786_",
  "_082787_",
  "_082789_",
  "_082791_",
  "_082793_",
  "_082795_",
  "_082951_",
  "_083028_",
  "_083041_",
  "_083043_",
  "_083119_",
  "_083152_",
  "_083153_",
  "_083154_",
  "_083155_",
  "_083156_",
  "_083163_",
  "_083218_",
  "_083220_",
  "_083222_",
  "_083223_",
  "_083224_",
  "_083227_",
  "_083228_",
  "_083231_",
  "_083232_",
  "_083233_",
  "_083234_",
  "_083235_",
  "_083236_",
  "_083237_",
  "_083238_",
  "_083239_",
  "_085659_",
  "_085660_",
  "_085661_",
  "_085662_",
  "_085663_",
  "_085710_",
  "_085711_",
  "_085712_",
  "_085713_",
  "_085714_",
  "_085715_",
  "_085716_",
  "_085717_",
  "_085718_",
  "_085719_",
  "_085725_",
  "_085726_",
  "_085729_",
  "_085730_",
  "_085735_",
  "_085736_",
  "_085743_",
  "_085747_",
  "_085748_",
  "_085749_",
  "_085753_",
  "_085754_",
  "_085755_",
  "_085756_",
  "_085757_",
  "_085758_",
  "_085759_",
  "_085760_",
  "_085761_",
  "_085762_",
  "_085763_",
  "_085764_",
  "_085765_",
  "_085766_",
  "_085767_",
  "_085768_",
  "_085769_",
  "_085770_",
  "_085771_",
  "_085772_",
  "_085773_",
  "_085774_",
  "_085775_",
  "_085776_",
  "_085777_",
  "_085778_",
  "_085779_",
  "_085780_",
  "_085781_",
  "_085782_",
  "_085783_",
  "_085784_",
  "_085785_",
  "_085786_",
  "_085787_",
  "_085788_",
  "_085789_",
  "_085790_",
  "_085791_",
  "_085792_",
  "_085793_",
  "_085796_",
  "_085798_",
  "_085799_",
  "_085800_",
  "_085801_",
  "_085802_",
  "_085803_",
  "_085804_",
  "_085805_",
  "_085806_",
  "_085808_",
  "_085809_",
  "_085810_",
  "_085811_",
  "_085812_",
  "_085813_",
  "_085814_",
  "_085815_",
  "_085816_",
  "_085817_",
  "_085818_",
  "_085819_",
  "_085820_",
  "_085821_",
  "_085822_",
  "_085823_",
  "_085824_",
  "_085825_",
  "_085826_",
  "_085827_",
  "_085828_",
  "_085829_",
  "_085830_",
  "_085831_",
  "_085832_",
  "_085833_",
  "_085834_",
  "_085835_",
  "_085836_",
  "_085837_",
  "_085838_",
  "_085839_",
  "_085840_",
  "_085841_",
  "_085842_",
  "_085843_",
  "_085844_",
  "_085845_",
  "_085848_",
  "_085849_",
  "_085850_",
  "_085851_",
  "_085852_",
  "_085853_",
  "_085856_",
  "_085860_",
  "_085861_",
  "_085862_",
  "_085908_",
  "_085909_",
  "_086034_",
  "_086035_",
  "_086036_",
  "_086037_",
  "_086038_",
  "_086039_",
  "_086040_",
  "_086041_",
  "_086042_",
  "_086043_",
  "hold46648",
  "hold46649",
  "hold46664",
  "hold46665",
  "hold46666",
  "hold46667",
  "hold46690",
  "hold46691",
  "hold46692",
  "hold46693",
  "hold46694",
  "hold46695",
  "hold46696",
  "hold46697",
  "hold46698",
  "hold46699",
  "hold46700",
  "hold46701",
  "hold46702",
  "hold46703",
  "hold46704",
  "hold46705",
  "hold46706",
  "hold46707",
  "hold46708",
  "hold46709",
  "hold46710",
  "hold46711",
  "hold46712",
  "hold46713",
  "hold46714",
  "hold46715",
  "hold46716",
  "hold46717",
  "hold46718",
  "hold46719",
  "hold46720",
  "hold46721",
  "hold46722",
  "hold46723",
  "hold46724",
  "hold46725",
  "hold46726",
  "hold46727",
  "hold46728",
  "hold46729",
  "hold46730",
  "hold46733",
  "hold46734",
  "hold46739",
  "hold46740",
  "hold46741",
  "hold46742",
  "hold46745",
  "hold46746",
  "hold46747",
  "hold46748",
  "hold46749",
  "hold46750",
  "hold49430",
  "rebuffer10010",
  "rebuffer1432",
  "rebuffer1433",
  "rebuffer1436",
  "rebuffer16132",
  "rebuffer16715",
  "rebuffer17224",
  "rebuffer17225",
  "rebuffer17226",
  "rebuffer17227",
  "rebuffer17228",
  "rebuffer17229",
  "rebuffer17628",
  "rebuffer30096",
  "rebuffer30338",
  "rebuffer30339",
  "rebuffer32249",
  "rebuffer43850",
  "rebuffer43851",
  "rebuffer43852",
  "rebuffer43853",
  "rebuffer43854",
  "rebuffer43855",
  "rebuffer43856",
  "rebuffer43857",
  "rebuffer43858",
  "rebuffer44379",
  "rebuffer5236",
  "rebuffer5279",
  "rebuffer9193",
  "remap38636",
  "remap38975",
  "remap38976",
  "remap39053",
  "remap39535",
  "remap39536",
  "remap39632",
  "u_axi_regs.error_clear\\[2\\]$_DFF_P_",
  "u_core_status.error_clear_seen\\[2\\]$_DFF_P_",
  "u_core_status.error_flags\\[2\\]$_DFF_P_",
  "u_intake.last_ctu_taken$_DFFE_PP_",
  "u_intake.outside$_DFF_P_",
  "u_intake.outside_taken$_DFF_P_",
  "u_intake.settle_wait\\[0\\]$_DFF_P_",
  "u_intake.settle_wait\\[1\\]$_DFF_P_",
  "u_intake.start_carried$_DFFE_PP_",
]
reason = "the gates and repeaters of the changed cones that the patch leaves without loads are removed, and the new registers of the patch join the clock tree at existing leaf nets"
