include = "signoff/amv.limits.toml"
design = "design.json"

[files]
synth = "build/synth/amv.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amv_shift.sdc"]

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
