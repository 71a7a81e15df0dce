# chcomp_engine, functional mode (ps, fF)

# core clock
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# Scan shifting is off in this mode, so the scan multiplexers and clock-gate test enables are held at their functional value.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in this mode, so the engine is reset through its registered rst_n.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# Both shapes have only a typical view, so they carry twice the standard derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# port budgets
# Every engine port is registered inside the engine, and the top gets the other half of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set budget [expr {904.2 / 2}]

set inputs [get_ports {rst_n ing_valid ing_data* cfg_shift* res_ready scan_in*}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {ing_ready res_valid res_data* res_last scan_out*}]
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
