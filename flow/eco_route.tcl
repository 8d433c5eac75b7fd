# The detailed router on an ECO's database, with the flow's router
# arguments, then the antenna check and the check that every net is routed
proc eco_detailed_route {tag} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append route_args " -droute_end_iter 16 -verbose 1"
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_${tag}_drc.rpt {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
  if {![design_is_routed]} {
    error "$tag: the design has unrouted nets"
  }
}
