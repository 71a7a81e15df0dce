# Netlist of a placed or routed level from its DEF, for the scan shift check.
# Fill cells (class CORE SPACER) have no pins and no model, so they are left
# out; a placed DEF has none.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "scan-shift: $fill fill cells left out"
write_verilog $::env(NETLIST)
