# Functional ECO, second step: buffers in front of the new cells on long nets
#
# Not in the flow: make eco-func ran it at 4cb5823 (final-13, stopped
# unrouted). flow/eco_func.tcl now moves a new read of a buffer tree's
# root to the tree's nearest net before the only route.
#
# The patch connects its new cells to the nets that the old netlist names,
# which for the unit resets is the root of a buffered tree. On final-12's
# database 30 new cells joined rst_decoder_n there, and its routed wire grew
# to 54 pins over 210 um: 569 ps of slew at its far loads and -160.7 ps of
# setup in the final report. Here the new cells' pins on a net that spans
# more than ECO_FUNC_SPLIT_SPAN um (90), and that three new pins or more
# read, move behind a buffer of their own, one for each group of two or more
# within 30 um, placed at the group's centre, and the changed nets are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {[info exists ::env(ECO_FUNC_SPLIT_SPAN)] ? $::env(ECO_FUNC_SPLIT_SPAN) : 90.0}]
set buffer_cell BUFx4_ASAP7_75t_SL

set before [eco_net_signatures $block]
set old_insts [eco_inst_masters $block]

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
global_route -start_incremental

# Centre of an instance, in um
proc eco_split_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nets that new cells read, with their span
set nets {}
foreach inst [$block getInsts] {
  if {![string match eco_func_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_func_* [$net getName]]} {
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
}

set added 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [eco_split_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $span_limit || [llength [dict get $nets $name]] < 3} {
    continue
  }
  # Groups of new pins within 30 um of a group's first pin
  set groups {}
  foreach iterm [dict get $nets $name] {
    lassign [eco_split_centre [$iterm getInst]] x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= 30.0} {
        lappend members $iterm
        lset groups $g [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group gx gy members
    if {[llength $members] < 2} {
      continue
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach iterm $members {
      lassign [eco_split_centre [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    incr added
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $cx $cy] \
      -buffer_name eco_func_split_$added -net_name eco_func_split_net_$added
    puts "eco_func_split: $name (span [format %.1f $span] um): [llength $members] new pins behind eco_func_split_$added at [format %.1f $cx] [format %.1f $cy]"
  }
}
puts "eco_func_split: $added buffers"

eco_place_new $block $old_insts
set changed [eco_changed_nets $block $before]
# Nets named in ECO_FUNC_REROUTE_NETS lose their wires too: the router stopped
# twice 19 min into its first round with DRT-1231 at one scan enable pin that
# no edit touched, u_residual_path/g_dpcm[2].g_column[5].sums[2][2]/SE
foreach name [expr {[info exists ::env(ECO_FUNC_REROUTE_NETS)] ? $::env(ECO_FUNC_REROUTE_NETS) : ""}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco_func_split: ECO_FUNC_REROUTE_NETS names $name, which is not a net of this database"
    continue
  }
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}
puts "eco_func_split: [llength $changed] nets to route again"
foreach net $changed {
  puts "  [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_func_split.rpt

if {[info exists ::env(ECO_FUNC_EDGES)] && $::env(ECO_FUNC_EDGES) == 1} {
  source $::env(FLOW_SCRIPTS)/drt_edges.tcl
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append route_args " -droute_end_iter 16 -verbose 1"
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_func_split_drc.rpt {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_func_split_antennas.log
if {![design_is_routed]} {
  error "eco_func_split: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
