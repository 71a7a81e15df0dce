# The top's first static drop run: each engine loads the grid with its six
# SRAMs' estimated power alone (4 x 4.0 mW + 2 x 2.5 mW), in place of its own
# run's power. Run with --only power,ir.
include = "signoff/chcomp.toml"
name = "chcomp-sram-drop"

[power]
macro_mw.chcomp_engine = 21.0
