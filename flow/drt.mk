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
# On 12 threads the whole route does not fit in this machine's 47 GB: a
# run of every round (cts-6) finished round 0 in 25 minutes with 35,765
# markers and a peak of 45.9 GB, and was killed for memory 10 minutes into
# round 1 at 49.0 GB. So the flow's step stops after round 0 again.
DRT_FIRST_ITERATIONS = 0
