# Repair on global-route parasitics, bounded
#
# The stock repair at global route (route-1's first attempt) worked 30
# minutes on 428 setup endpoints and held at -18 ps, so the flow skips it and
# repairs here instead: slew and capacitance first (route-1 left 100 slew
# misses without it), then setup on the worst fifth of the failing endpoints
# and hold with GRT_HOLD_MARGIN. The margins allow for the step from
# global-route parasitics to extracted routing, read on final-2: hold at FF
# went from +4.9 ps here to -7.8 ps at sign-off, setup at SS from -3.6 to
# -3.4 ps, and 16 pins at SS (worst 345 ps) and 5 at FF (323 ps) went over
# the 320 ps slew limit that this repair had met. The hold repair's
# -max_iterations 2000 did not bound it (route-2b went past 2,130 iterations
# in a second phase after meeting hold at about 1,600).
# The changed nets are routed again incrementally, and antennas are repaired
# once more on the result.

set margin_hold [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set passes [expr {[info exists ::env(GRT_SETUP_PASSES)] ? $::env(GRT_SETUP_PASSES) : 5}]
set margin_setup [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 0}]
# repair_design_helper reads SLEW_MARGIN and CAP_MARGIN (percent) from the
# environment; they are set here alone, so that the stages before this one
# keep their own settings.
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
  set ::env(CAP_MARGIN) $::env(GRT_SLEW_MARGIN)
}
puts "post_global_route: setup margin $margin_setup ps, hold margin $margin_hold ps, slew margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]%"

estimate_parasitics -global_routing
puts "post_global_route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Hold buffers may come from the HB delay cells here. Without them the
# hold repair of route-2a worked 50 minutes and stood at -44.9 ps and
# -5.87 ns for its last thousand iterations; with them a trial on the cts-2
# database went from -89.2 to +8.6 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $margin_setup -repair_tns 20 -max_passes $passes -verbose
repair_timing -hold -hold_margin $margin_hold -max_iterations 2000 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log

estimate_parasitics -global_routing
puts "post_global_route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
