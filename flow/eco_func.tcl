# Functional ECO on the routed database: the restart after reset of the
# command decoder and residual path, from the new synthesis netlist
#
# flow/eco_func_patch.py compares the netlist that the routed database was
# built from with the new one and writes the odb edits (ECO_FUNC_PATCH):
# new cells with their nets, the register, clock-gate and macro pins that
# they drive, and the registers that only the old netlist has. Here the
# edits are made, the removed registers leave their scan chains, the logic
# left without loads is swept, and the new cells are placed at the centre
# of the cells they meet and legalised with the rest locked. Setup and hold
# are then repaired on the routed parasitics (new nets carry their pin
# loads only), and the changed nets are routed again as in flow/eco_fix.tcl.
#
# ECO_FUNC_DB names the routed database to start from (in RESULTS_DIR), and
# the parasitics of its wires are ECO_FUNC_SPEF. ECO_FUNC_DRY=1 stops before
# routing.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_FUNC_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_FUNC_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dry [expr {[info exists ::env(ECO_FUNC_DRY)] && $::env(ECO_FUNC_DRY) == 1}]

eco_timing_summary eco_func "before the patch"

set before [eco_net_signatures $block]
set old_insts [eco_inst_masters $block]

# The routing layers and capacities of the flow's global route
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
global_route -start_incremental

# Patch
# Nets that lose a load are kept, so that the sweep below can start from
# their drivers.
set ::eco_func_orphans {}

proc eco_func_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_func_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_func: no master $master for $name"
  }
  odb::dbInst_create [ord::get_db_block] $cell $name
}

proc eco_func_source {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  switch $kind {
    db - new {
      set net [$block findNet $name]
    }
    pin {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco_func: no net for $source"
  }
  return $net
}

proc eco_func_connect {cell pin source} {
  set inst [[ord::get_db_block] findInst $cell]
  [$inst findITerm $pin] connect [eco_func_source $source]
}

proc eco_func_redrive {name pin source} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_func: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  set net [eco_func_source $source]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  if {$old ne "NULL"} {
    lappend ::eco_func_orphans $old
    $iterm disconnect
  }
  $iterm connect $net
  puts "eco_func: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

source $::env(ECO_FUNC_PATCH)

# Removed registers
# Each leaves its scan chain: the scan input of the register after it takes
# the net of its own scan input.
foreach name $eco_func_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_func: no register $name to remove"
  }
  set scan_in [[$inst findITerm SI] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isInputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || ![$load isInputSignal]} {
        continue
      }
      # The next scan input, straight or through a delay cell that hold repair put in the chain
      set chain 0
      if {[[$load getMTerm] getName] eq "SI"} {
        set chain 1
      } elseif {[regexp {^(BUF|HB\d)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[[$next getMTerm] getName] eq "SI"} {
                set chain 1
              }
            }
          }
        }
      }
      if {$chain} {
        $load disconnect
        $load connect $scan_in
        puts "eco_func: scan chain through [$cell getName] now from [$scan_in getName]"
      }
    }
    lappend ::eco_func_orphans $net
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      lappend ::eco_func_orphans $net
    }
  }
  puts "eco_func: register $name removed"
  odb::dbInst_destroy $inst
}

# Sweep
# A cell whose outputs reach no pin or port is removed, and the nets at its
# inputs are looked at in turn. Registers are kept.
proc eco_func_dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set swept 0
set work $::eco_func_orphans
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[catch {$net getName}]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![eco_func_dead $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend work [$input getNet]
      }
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
    incr swept
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    break
  }
}
puts "eco_func: [llength $eco_func_new_cells] cells added, $swept cells swept, [llength $eco_func_removed] registers removed"

# Every signal net with loads still has a driver
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads > 0 && $drivers != 1} {
    error "eco_func: net [$net getName] has $drivers drivers and $loads loads"
  }
}

# Placement of the new cells
# Each starts at the centre of the old cells on its nets; three passes let
# a chain of new cells settle between its ends.
proc eco_func_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fresh {}
foreach name $eco_func_new_cells {
  lappend fresh [$block findInst $name]
}
set anchored {}
foreach pass {1 2 3} {
  foreach inst $fresh {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        set old [dict exists $old_insts [$cell getName]]
        if {!$old && !($pass > 1 && [dict exists $anchored [$cell getName]])} {
          continue
        }
        lassign [eco_func_centre $cell] x y
        incr sx $x
        incr sy $y
        incr count
      }
    }
    if {$count > 0} {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$sx / $count - $width / 2}] [expr {$sy / $count}]
      $inst setPlacementStatus PLACED
      dict set anchored [$inst getName] 1
    }
  }
}
foreach inst $fresh {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco_func: [$inst getName] meets no placed cell"
  }
}
eco_place_new $block $old_insts

# Timing of the patch
# The new nets have pin loads only, and the old ones their routed
# parasitics.
eco_timing_summary eco_func "after the patch, before repair"
report_checks -path_delay max -through [get_nets eco_func_net_*] -fields {slew cap fanout} -digits 2
report_checks -path_delay min -through [get_nets eco_func_net_*] -fields {slew cap fanout} -digits 2

# Repair
# Only paths through the patch can miss: the rest met sign-off. The HB
# delay cells are freed as in the tree stage's hold repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 5 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 8 -verbose
eco_place_new $block $old_insts

set changed [eco_changed_nets $block $before]
puts "eco_func: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] cells more, [llength $changed] nets to route again"
eco_timing_summary eco_func "after repair, before routing"
report_checks -path_delay max -fields {slew cap fanout} -digits 2
report_checks -path_delay min -fields {slew cap fanout} -digits 2

set worst_hold [sta::worst_slack -min]
set worst_setup [sta::worst_slack -max]
if {$worst_hold < -10.0 || $worst_setup < -10.0} {
  error "eco_func: after repair, hold [format %.2f $worst_hold] ps and setup [format %.2f $worst_setup] ps; not routed"
}

if {$dry} {
  puts "eco_func: ECO_FUNC_DRY=1, stopping before routing"
  exit 0
}

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_func.rpt

# With ECO_FUNC_EDGES=1 the nets that reach a pin across a router worker's
# edge lose their wires first, as in flow/eco_fix.tcl, against DRT-1231.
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
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_func_drc.rpt {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_func_antennas.log
if {![design_is_routed]} {
  error "eco_func: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
