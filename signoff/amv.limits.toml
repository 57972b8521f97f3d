kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "byp_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ci_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "fo_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "byp_in_*"
modes = ["func"]
input_ns = [0.0, 0.690]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "byp_out_*"
modes = ["func"]
output_ns = [0.0, 0.690]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# The specification gives each SRAM 5 mW (256x128, 64x256) or 3 mW (256x64, 256x32)
# every cycle. The sign-off command adds macro_mw to the power of the SRAM's Liberty
# model, whose clock pin alone draws 1.345 pJ an edge, 2.29 mW at 850 MHz, so
# macro_mw is the remainder. The models' data-pin power comes on top of the total.
[power]
macro_mw.fakeram_256x128 = 2.7
macro_mw.fakeram7_64x256 = 2.7
macro_mw.fakeram_256x64 = 0.7
macro_mw.fakeram7_256x32 = 0.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_field_pairs_per_1000_cycles"
min = 3800

[[goal]]
figure = "bench_candidate_latency_cycles"
max = 18

[[goal]]
figure = "macro_area_um2"
min = 12940

[[goal]]
figure = "bench_field_pairs_8x8_per_1000_cycles"
min = 3800

# outline fixed at RTL freeze: 286.74 x 145.53 um die, 2:1 core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41730

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
