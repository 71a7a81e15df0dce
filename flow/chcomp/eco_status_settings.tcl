# Settings of the status ECO on release 1.2; times in ps

# Old cells are held as they are. The setup margin lies under the least
# setup slack of release 1.2 (+29.6 at sign-off), and the hold margin is
# that of the ECO stage that follows, under release 1.2's least hold slack
# (+9.4), so that repair buffers only the new paths.
set change_setup_margin 15
set change_hold_margin 5
set change_prefix eco3_
