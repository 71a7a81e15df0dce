# Scan ECO settings

# The registers that the functional ECO added are all in the clk domain, so
# they join the top's clk chain.
set scan_eco_clock clk
set scan_eco_chain 32

# Repair of the twins' paths brings their setup to just under the least
# slack of release 1.1 in this stage's own timing (13.7 ps), and their hold
# to the margin of the ECO stage that follows (5 ps). A hold margin of 13 ps
# took 406 buffers on the new links against 55.
set scan_eco_setup_margin 13
set scan_eco_hold_margin 5

# A clock leaf whose sinks are at least this share twins is split, so that
# its slew stays within the limit.
set scan_eco_clone_share 0.25
