# Detailed routing continued on the database of the first rounds
#
# Loads 5_2_route_drt1.odb, which the flow's own detailed-route step wrote
# after DRT_FIRST_ITERATIONS rounds (flow/drt.mk), and runs the router on it
# with the same arguments up to DETAILED_ROUTE_END_ITERATION. The router
# keeps the wires it finds and works on the places where markers stand.
# Writes 5_2_route.odb as the flow's own step would.
#
# Finding wires on every net, the router runs its first three rounds in
# incremental mode, which leaves routed nets alone, and repairs markers from
# its fourth (seen on the flow's asap7 gcd design: 49 markers through rounds
# 0 to 2, none after round 3). Its round 17 rips up and reroutes every net,
# which on this design costs as much as the first round (75 minutes in
# drt1), so the continuation ends at round 16 at the latest.
#
# The router writes its database after each round (the DRT "snapshot"
# debug switch) as drt_iterN.odb in the results folder, so that a stopped
# run leaves the last round's routing behind.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt1.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/drt_edges.tcl

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set end_iteration 16
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  set end_iteration [expr {min($::env(DETAILED_ROUTE_END_ITERATION), 16)}]
}
append additional_args " -droute_end_iter $end_iteration"
append additional_args " -verbose 1 -drc_report_iter_step 5"

# The access points of the first rounds are kept in the database. Computed
# again with the routed wires in place, some pins got none and the router
# stopped (DRT-1231 on an SDFHx1 D pin of a reference register file), so
# the routed wires keep the access points that they were made for.
append additional_args " -no_pin_access"

set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $additional_args]
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/drt_iter*.odb]
set_debug_level DRT snapshot 1
set here [pwd]
cd $::env(RESULTS_DIR)
log_cmd detailed_route {*}$all_args
cd $here

# ASAP7's LEF has no antenna rules; the check is kept so that a kit with
# them would report here.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "drt_continue: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
