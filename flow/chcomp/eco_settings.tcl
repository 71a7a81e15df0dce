# Functional ECO settings; times in ps

# Old cells are held as they are, and the margins lie just under the least
# slack of release 1.0 in this stage's own timing (setup 17.4, hold 13.9), so
# that repair buffers only the new paths and leaves the old ones alone.
set change_setup_margin 15
set change_hold_margin 10
set change_prefix eco1_
