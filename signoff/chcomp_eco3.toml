# Release 1.3: the status word held through a core reset, as an ECO on the
# routed top of release 1.2. The RTL and bench are the patched copy that make
# builds under build/eco/status_hold, and the engine is release 1.0's.
name = "chcomp-eco3"
include = ["signoff/chcomp.limits.toml", "signoff/chcomp.bumps.toml", "signoff/chcomp_eco3.frozen.toml"]
design = "build/eco/status_hold/design.json"

[files]
synth = "build/eco/status_hold/synth/chcomp.v"
def = "build/eco/status_hold/layout/final/chcomp.def"
gds = "build/eco/status_hold/layout/gds/chcomp.gds"

[[mode]]
name = "func"
sdc = ["constraints/chcomp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chcomp.shift.sdc"]

# The routed engine's views; early checks before the engine is routed take
# the placed engine's with -D engine_lef=... -D engine_lib=...
[vars]
engine_lef = "build/chcomp_engine/views/chcomp_engine_routed.lef"
engine_lib = "build/chcomp_engine/views/chcomp_engine_routed"

[[macro]]
name = "chcomp_engine"
lef = "$engine_lef"
gds = "build/chcomp_engine/gds/chcomp_engine.gds"
lib = { slow = "$engine_lib.slow.lib", typical = "$engine_lib.typical.lib", fast = "$engine_lib.fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/status_hold/tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/status_hold/tb/sram/fakeram7_256x32.sv"]

# Scan ports are idle in the functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Clocks, resets and test controls.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan shift: half the shift period outside the block on every port.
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

# The widest register field is 8 bits (MASK), so the upper write data
# bits reach no register.
[[allow]]
what = "unread_input"
names = ["apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register field lies above bit 7"

# Clock-domain crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.fetch_ack", "u_apb_regs.pending", "u_apb_regs.status_req", "u_config_fetch.fetch_req", "u_status_bridge.status_ack", "u_status_bridge.core_alive"]
reason = "request and acknowledge levels of the four-phase configuration fetch and status read, and the core-alive level, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset port into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "the APB reset port into its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_enable", "u_apb_regs.held_mask", "u_apb_regs.held_shift"]
reason = "configuration held in pclk during a fetch, loaded in clk when the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_index"]
to = ["u_status_bridge.status_data"]
reason = "register index held in pclk during a status read, used in clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_status_bridge.status_data"]
to = ["u_apb_regs.apb_rdata"]
reason = "status word held in clk during a status read, loaded in pclk when the synchronized acknowledge arrives"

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
# and the checkers of the status word and the configuration copy bound into
# apb_regs and config_fetch, which the design rules keep out of the main
# bench.
[[extra_bench]]
top = "chcomp_tb"
files = [
  "build/eco/status_hold/tb/sram/fakeram_256x64.sv",
  "build/eco/status_hold/tb/sram/fakeram7_256x32.sv",
  "build/eco/status_hold/tb/chcomp_tb.sv",
  "build/eco/status_hold/tb/gate_check.sv",
  "build/eco/status_hold/tb/status_hold_check.sv"
]
plusargs = ["+test=workload", "+test=directed", "+test=framing,status_sweep", "+test=mask", "+test=scale", "+test=backpressure,stalls", "+test=core_reset_even", "+test=core_reset_odd,stall_resets", "+test=apb_reset_even,fetch_sweep", "+test=apb_reset_odd", "+test=status,revision", "+test=engines"]

# ECO targets, set from the edits before the first ECO run. The patch
# replaces the input logic of the 35 registers that lose the core reset (the
# word, the acknowledge and the request synchronizer) and of apb_ready:
# about 140 cells in place of about 150, with a few repair buffers at most. Old cells are locked, so none moves
# or is resized. About three nets a new cell are routed again, with the
# neighbours that the router redraws. Setup must stay within 10 ps of
# release 1.2 (eco2-record: setup +29.6 ps, shift setup +200.7 ps) and hold
# within 5 ps (+9.4 ps in both modes), the margins that release 1.2 kept.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

[[goal]]
figure = "setup_slack_ns"
min = 0.0196

[[goal]]
figure = "hold_slack_ns"
min = 0.0044

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.1907

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0044
