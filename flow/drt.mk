# Detailed routing in two stages
#
# route-3's first round took 71 minutes on 12 threads and its second was on
# course for about 110, so the whole detailed route does not fit in a
# session after the stages before it. The flow's own step runs the rounds
# up to DRT_FIRST_ITERATIONS and its database is kept
# (5_2_route_drt1.odb); flow/drt_continue.tcl then routes on that database
# up to DETAILED_ROUTE_END_ITERATION (flow/route.mk). Read by the top
# Makefile only.
# The router's -droute_end_iter counts from zero and includes itself: with 1,
# route-3's drt1 went on into a second round. With 0 the ORFS asap7 gcd
# design ran round 0 alone and wrote its database (63 markers), and
# drt_continue.tcl then took that database to 0 markers.
# On the present machine round 0 reached 60% in 11 minutes on 12 threads,
# against 64 to 81 minutes for the whole round before, so the flow's own
# step now runs every round up to 20 (route.mk's end iteration) in one
# session, and the continuation (DRT_CONTINUE=1) is needed only where a
# run is cut short.
DRT_FIRST_ITERATIONS = 20
