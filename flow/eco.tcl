# ECO on the routed database: slew, setup and hold with extracted parasitics
#
# Reads the detailed-routed database (5_2_route_pre_eco.odb), extracts it
# with the platform's rules, repairs, places only the new and resized cells,
# destroys the wires of every net whose pins changed or moved, routes those
# nets globally and then in detail, and writes 5_2_route.odb for the fill
# step. Unchanged cells are locked around legalisation.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  read_spef $::env(RESULTS_DIR)/5_2_eco.spef
}

extract
eco_timing_summary eco "before repair"

set before [eco_net_signatures $block]
set old_insts [eco_inst_masters $block]

# Hold buffers may come from the HB delay cells here; the platform's *xp*
# pattern bars them from the rest of the flow.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells

# Hold misses that repair_timing leaves (RSZ-0064) get delay cells in front
# of the pin, one for each step of delay short, where setup has room for them.
proc mend_hold {margin step setup_room} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max [expr {$margin * 1.0}]]
  set mended 0
  set skipped 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set short [expr {$margin - [get_property $path slack]}]
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil($short / $step))}]
    if {$setup ne "" && $setup < $setup_room + $count * $step} {
      incr skipped
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list [get_full_name $pin]]
    }
    incr mended
  }
  puts "eco: delay cells put in front of $mended hold endpoints, $skipped left for want of setup room"
}

global_route -start_incremental

# The register branch's delay chain, trimmed by setup on the extracted
# parasitics (regs_branch.tcl); its changed clock nets are routed again below.
set ::regs_branch_estimate 0
source $::env(FLOW_SCRIPTS)/regs_branch.tcl
eco_timing_summary eco "after the register branch"

repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
foreach round {1 2} {
  mend_hold $hold_margin 15.0 40.0
}

# Only new and resized cells move
eco_place_new $block $old_insts

set nets [eco_changed_nets $block $before]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed [llength $nets]
puts "eco: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] cells more, $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With nothing changed there is nothing to route again
if {$changed > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  # As in drt_continue.tcl: the router's round 17 rips up every net, so the
  # repair's routing ends at round 16 at the latest.
  set end_iteration 16
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    set end_iteration [expr {min($::env(DETAILED_ROUTE_END_ITERATION), 16)}]
  }
  lappend route_args -droute_end_iter $end_iteration
  detailed_route {*}$route_args
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

extract
eco_timing_summary eco "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
