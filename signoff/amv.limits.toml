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

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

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
