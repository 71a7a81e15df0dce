# chcomp top, scan shift mode (ps, fF)

# shift clocks, 100 MHz on both domains
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test controls
# Every chain shifts in this mode, so the scan multiplexers select scan data and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly in this mode, past both synchronizers.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clk to pclk crossings
# The tester clocks are still two sources, and the handshake data crosses through synchronizers, so only the wire delay is bounded, as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 904.2
# clk and pclk are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk crossings
# The tester clocks are still two sources, and the handshake data crosses through synchronizers, so only the wire delay is bounded, as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 904.2
# clk and pclk are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# port budgets, from the mean clock arrival at the registers
# Every port gets half the shift period outside the block.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set budget [expr {10000 / 2}]

# resets, driven by the tester in this mode
set_input_delay {*}$core -max $budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max $budget [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# ingest stream
set_input_delay {*}$core -max $budget [get_ports {ingest_valid ingest_data* ingest_last}]
set_input_delay {*}$core -min 0 [get_ports {ingest_valid ingest_data* ingest_last}]
set_output_delay {*}$core -max $budget [get_ports ingest_ready]
set_output_delay {*}$core -min 0 [get_ports ingest_ready]

# report stream
set_input_delay {*}$core -max $budget [get_ports report_ready]
set_input_delay {*}$core -min 0 [get_ports report_ready]
set_output_delay {*}$core -max $budget [get_ports {report_valid report_data* report_last}]
set_output_delay {*}$core -min 0 [get_ports {report_valid report_data* report_last}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max $budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chains, 0 to 32 on clk and 33 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max $budget [get_ports {scan_in[33]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$apb -max $budget [get_ports {scan_out[33]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[33]}]
