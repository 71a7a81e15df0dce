# Picture of the area that an ECO changed: cells only, the new ones highlighted

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(EXTRA_LEF)
read_def $::env(DEF)

# new cells: those named by the ECO's change report as added
set channel [open $::env(CHANGES)]
set text [read $channel]
close $channel
regexp {cells added: \d+\n((?:  [^\n]*\n)*)} $text -> added
foreach line [split [string trim $added] \n] {
  select -type Inst -name [lindex $line 0] -highlight 0
}

# Wires are hidden, so that the cells and the highlight show.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(AREA) -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
