rtl/chcomp_pkg.sv
rtl/clock_gate.sv
rtl/kernel_rom.sv
rtl/pursuit_lane.sv
rtl/pursuit.sv
tb/unit/pursuit_tb.sv
