# chcomp_engine, scan shift mode (ps, fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# Every chain shifts in this mode, so the scan multiplexers select scan data and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the reset directly in this mode, past the engine's reset register.
set_case_analysis 1 [get_ports test_mode]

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
# Half the shift period outside the engine, as in the functional mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set budget [expr {10000 / 2}]

set inputs [get_ports {rst_n ing_valid ing_data* cfg_shift* res_ready scan_in*}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {ing_ready res_valid res_data* res_last scan_out*}]
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
