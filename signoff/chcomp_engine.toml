include = "signoff/chcomp_engine.limits.toml"
design = "designs/chcomp_engine.json"

[files]
synth = "build/chcomp_engine/synth/chcomp_engine.v"
def = "build/chcomp_engine/route/chcomp_engine.def"
gds = "build/chcomp_engine/gds/chcomp_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/chcomp_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chcomp_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# Engine port budgets: every port is registered inside, and the top gets
# the other half of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4521]
output_ns = [0.0, 0.4521]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
