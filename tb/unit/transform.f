rtl/chcomp_pkg.sv
rtl/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/twiddle_rom.sv
rtl/complex_multiply.sv
rtl/scale_saturate.sv
rtl/fft_stage.sv
rtl/fft_lane.sv
rtl/transform.sv
tb/unit/transform_tb.sv
