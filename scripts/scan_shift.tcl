# Netlist of a placed level from its DEF, for the scan shift check

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST)
