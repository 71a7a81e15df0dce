# chcomp top, functional mode (ps, fF)

# core clock
create_clock -name clk -period 904.2 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test controls
# Scan shifting is off in this mode, so the scan multiplexers and clock-gate test enables are held at their functional value.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in this mode, so every register is reset through its domain's synchronizer.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clk to pclk crossings
# The status handshake crosses through two-stage synchronizers while its data is held, so only the wire delay is bounded, to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 904.2
# clk and pclk are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk crossings
# The configuration handshake crosses through two-stage synchronizers while its data is held, so only the wire delay is bounded, to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 904.2
# clk and pclk are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n is asynchronous and only reaches its two-stage synchronizer in this mode, so its wire delay is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 904.2
# rst_n is asynchronous, so it has no hold check in this mode.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and only reaches its two-stage synchronizer in this mode, so its wire delay is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 904.2
# presetn is asynchronous, so it has no hold check in this mode.
set_false_path -hold -from [get_ports presetn]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ingest stream
set_input_delay {*}$core -max 360 [get_ports {ingest_valid ingest_data* ingest_last}]
set_input_delay {*}$core -min 0 [get_ports {ingest_valid ingest_data* ingest_last}]
set_output_delay {*}$core -max 360 [get_ports ingest_ready]
set_output_delay {*}$core -min 0 [get_ports ingest_ready]

# report stream
set_input_delay {*}$core -max 405 [get_ports report_ready]
set_input_delay {*}$core -min 0 [get_ports report_ready]
set_output_delay {*}$core -max 405 [get_ports {report_valid report_data* report_last}]
set_output_delay {*}$core -min 0 [get_ports {report_valid report_data* report_last}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports
# Chains 0 to 32 run on clk and chain 33 on pclk. They are idle in this mode, so each port gets a small
# budget of 200 ps outside, well inside the half period that the engines leave to the top.
set scan_budget 200
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max $scan_budget [get_ports {scan_in[33]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb -max $scan_budget [get_ports {scan_out[33]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[33]}]
