rtl/chcomp_pkg.sv
rtl/clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/kernel_rom.sv
rtl/pursuit_lane.sv
rtl/pursuit.sv
tb/unit/pursuit_tb.sv
