include = "signoff/chcomp_engine.limits.toml"
design = "designs/chcomp_engine.json"

[files]
synth = "build/chcomp_engine/synth/chcomp_engine.v"
def = "build/chcomp_engine/final/chcomp_engine.def"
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

# Entries that no index reaches. The FFT stages ask for W(4i) and W(8i), and
# the transform lanes for W(s * r) with subband s up to 31 and rotation r up
# to 3: every index below 32, the even ones below 64 and the multiples of 3.
[[coverage.exclude]]
module = "twiddle_rom"
text = [
  "7'd35: begin", "7'd37: begin", "7'd41: begin", "7'd43: begin", "7'd47: begin", "7'd49: begin", "7'd53: begin", "7'd55: begin",
  "7'd59: begin", "7'd61: begin", "7'd64: begin", "7'd65: begin", "7'd67: begin", "7'd68: begin", "7'd70: begin", "7'd71: begin",
  "7'd73: begin", "7'd74: begin", "7'd76: begin", "7'd77: begin", "7'd79: begin", "7'd80: begin", "7'd82: begin", "7'd83: begin",
  "7'd85: begin", "7'd86: begin", "7'd88: begin", "7'd89: begin", "7'd91: begin", "7'd92: begin", "7'd94: begin", "7'd95: begin",
  "7'd96: begin", "7'd97: begin", "7'd98: begin", "7'd99: begin", "7'd100: begin", "7'd101: begin", "7'd102: begin", "7'd103: begin",
  "7'd104: begin", "7'd105: begin", "7'd106: begin", "7'd107: begin", "7'd108: begin", "7'd109: begin", "7'd110: begin", "7'd111: begin",
  "7'd112: begin", "7'd113: begin", "7'd114: begin", "7'd115: begin", "7'd116: begin", "7'd117: begin", "7'd118: begin", "7'd119: begin",
  "7'd120: begin", "7'd121: begin", "7'd122: begin", "7'd123: begin", "7'd124: begin", "7'd125: begin", "7'd126: begin", "7'd127: begin"
]
reason = "no index formed by the FFT stages or the transform's pre-rotation selects these entries"

[[coverage.exclude]]
module = "pursuit"
text = ["(gap_count == 8'd255)"]
reason = "the pursuit has no stall inside a layer, so every pass-to-pass gap is 8 cycles and the gap counter never reaches its limit of 255"

[[coverage.exclude]]
module = "pursuit"
text = ["if (layer_count != 16'hffff) begin"]
reason = "with no stall inside a layer the layer counter stops at 4,137 cycles and never reaches its limit of 65,535"

# The top bench once more with a checker bound into every clock gate cell,
# which the design rules keep out of the main bench.
[[extra_bench]]
top = "chcomp_tb"
files = [
  "rtl/synchronizer.sv",
  "rtl/reset_sync.sv",
  "rtl/skid_buffer.sv",
  "rtl/ingest_stage.sv",
  "rtl/ingest_dispatch.sv",
  "rtl/order_fifo.sv",
  "rtl/result_merge.sv",
  "rtl/quantizer.sv",
  "rtl/report_format.sv",
  "rtl/apb_regs.sv",
  "rtl/config_fetch.sv",
  "rtl/status_bridge.sv",
  "rtl/chcomp.sv",
  "tb/sram/fakeram_256x64.sv",
  "tb/sram/fakeram7_256x32.sv",
  "tb/chcomp_tb.sv",
  "tb/gate_check.sv"
]
plusargs = ["+test=workload", "+test=directed", "+test=framing", "+test=mask", "+test=scale", "+test=backpressure", "+test=core_reset_even", "+test=core_reset_odd", "+test=apb_reset_even", "+test=apb_reset_odd", "+test=status", "+test=engines"]
