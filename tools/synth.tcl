# Synthesis of one level by gatesyn; the words are name and value pairs, as tools/synth.mk gives them.

set options [dict create threads 1 blackbox "" view "" view_lef "" effort medium derate 0]
foreach {name value} $argv {
    dict set options $name $value
}
foreach name {top files sdc kit out} {
    if {![dict exists $options $name]} { error "synth.tcl: $name is not given" }
}
set top [dict get $options top]
set out [dict get $options out]
source [dict get $options kit]
set_thread_count [dict get $options threads]

# libraries
# The first file sets the time unit, so the cells (ps) come before the SRAM views (ns).
read_liberty {*}$KIT_LIB_SS_LVT
read_liberty {*}$KIT_LIB_SS_RVT
read_liberty {*}$KIT_LIB_SS_SLVT
read_liberty $KIT_MACRO_LIB_fakeram_256x64 $KIT_MACRO_LIB_fakeram7_256x32
if {[dict get $options view] ne ""} {
    read_liberty [dict get $options view]
}
read_lef -tech $KIT_TECH_LEF
read_lef -library $KIT_LEF_LVT $KIT_LEF_RVT $KIT_LEF_SLVT
if {[dict get $options view_lef] ne ""} {
    read_lef -library [dict get $options view_lef]
}
flow_source $KIT_PLATFORM_DIR/setRC.tcl

# cells
# The weak x1p and xp sizes stay barred as in the platform. Scan flops come in after synthesis,
# and DFFHQx4 has no scan twin, so flops map to DFFHQN. Sequential cells and clock gates are
# LVT only, because gatesyn mixes every Vt it reads.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL}
set_dont_use {DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their RTL names and polarity, and constant or equal ones stay, so the
# register-level checks against the RTL can pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set files {}
set listing [open [dict get $options files] r]
foreach line [split [read $listing] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend files $line }
}
close $listing
if {[dict get $options blackbox] ne ""} {
    read_rtl -top $top -blackbox [dict get $options blackbox] {*}$files
} else {
    read_rtl -top $top {*}$files
}
link_design $top
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# A derate here lengthens paths between registers in synthesis only, as margin for the layout.
if {[dict get $options derate] != 0} {
    set_layout_estimate -figures [list derate [dict get $options derate]]
}

# build
file mkdir $out
synthesize -effort [dict get $options effort] -stages $out/stages
report_results
report_estimate -path_count 4
report_checks -path_count 5 -format end
report_cell_usage -flat

# results
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
write_cell_counts -netlist $out/$top.v -top $top $out/$top.counts.txt
