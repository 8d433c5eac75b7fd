# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl

# The stock repair at global route worked 30 minutes on 428 setup endpoints
# and held at -18 ps on the DPCM sums. It is skipped, and a bounded repair
# runs after global routing instead (post_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export GRT_SETUP_PASSES = 5
# route-2b's hold repair (cts-2 tree) met hold after about 70 minutes and
# went on towards the tree's 15 ps margin, so the margin here was 5 ps. On
# final-2 that left hold at FF 7.8 ps short at sign-off (+4.9 ps here), and
# the ECO stage is off by default, so the margin is now 15 ps. grt-5's
# repair (cts-5 tree) needed 119 hold buffers for 5 ps. The setup margin of
# 5 ps and the slew and capacitance margin of 10% answer final-2's setup
# miss (-3.4 ps) and its 16 slew misses (at most 8% over the limit).
export GRT_HOLD_MARGIN = 15
export GRT_SETUP_MARGIN = 5
export GRT_SLEW_MARGIN = 10

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The router's later rounds clear a few dozen markers each on a design of
# this size, so they stop at 20.
export DETAILED_ROUTE_END_ITERATION = 20

# Final report settings
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl
