# Unbounded proof of the stall counter's count and wrap, for the ingest
# counter (two stages) and the report counter (one), and a cover of the wrap.
# make writes the counter's path in place of @COUNTER@.
[tasks]
ingest prove
report prove
wrap cover

[options]
prove: mode prove
prove: depth 8
wrap: mode cover
wrap: depth 4

[engines]
smtbmc yices

[script]
ingest: read_slang --top stall_wrap -G STAGES=2 stall_counter.sv stall_wrap.sv
report: read_slang --top stall_wrap -G STAGES=1 stall_counter.sv stall_wrap.sv
wrap: read_slang --top stall_wrap -G STAGES=1 stall_counter.sv stall_wrap.sv
prep -top stall_wrap

[files]
@COUNTER@
@CHECK@
