--timescale 1ns/1ps
rtl/chcomp_pkg.sv
rtl/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
tb/sram/fakeram7_256x32.sv
tb/sram/fakeram_256x64.sv
rtl/twiddle_rom.sv
rtl/complex_multiply.sv
rtl/scale_saturate.sv
rtl/fft_stage.sv
rtl/fft_lane.sv
rtl/transform.sv
rtl/kernel_rom.sv
rtl/pursuit_lane.sv
rtl/pursuit.sv
rtl/ingest.sv
rtl/engine_control.sv
rtl/result.sv
rtl/matrix_buffer.sv
rtl/residual_bank.sv
rtl/chcomp_engine.sv
tb/unit/engine_tb.sv
