# Functional ECO on the routed database: the restart after reset of the
# command decoder and residual path, from the new synthesis netlist
#
# flow/eco_func_patch.py compares the netlist that the routed database was
# built from with the new one and writes the odb edits (ECO_FUNC_PATCH):
# new cells with their nets, the register, clock-gate and macro pins that
# they drive, and the registers that only the old netlist has. Here the
# edits are made, the removed registers leave their scan chains, the logic
# left without loads is swept, the new cells are placed at the centre of the
# cells they meet, a new read of a buffer tree's root moves to the tree's
# nearest net, and the new cells are legalised with the rest locked. Setup and hold
# are then repaired on the routed parasitics (new nets carry their pin
# loads only), and the changed nets are routed again as in flow/eco_fix.tcl.
#
# ECO_FUNC_DB names the routed database to start from (in RESULTS_DIR), and
# the parasitics of its wires are ECO_FUNC_SPEF. ECO_FUNC_DRY=1 stops before
# detailed routing.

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
    # Nets of more than 12 pins (resets, selects) anchor a cell only if no other does
    set wide {}
    set narrow {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] > 12} {
        lappend wide $net
      } else {
        lappend narrow $net
      }
    }
    set nets $narrow
    if {[llength $narrow] == 0} {
      set nets $wide
    } else {
      set anchors 0
      foreach net $narrow {
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell ne $inst && ([dict exists $old_insts [$cell getName]] || ($pass > 1 && [dict exists $anchored [$cell getName]]))} {
            incr anchors
          }
        }
      }
      if {$anchors == 0} {
        set nets [concat $narrow $wide]
      }
    }
    foreach net $nets {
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

# Reads of a buffer tree
# The patch connects a new cell to the net that the old netlist names, which
# for the unit resets that synchronous-reset registers read is the root of a
# tree of buffers: on final-12's database 30 new cells joined rst_decoder_n
# there, its wire grew to 54 pins over 210 um, and setup missed by 160.7 ps
# at SS. A new cell's input on a net that drives BUFx cells reads instead the
# net of that tree (the same function) that has an old pin nearest to it.
proc eco_func_tree {net} {
  set tree [list $net]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUFx} [[$cell getMaster] getName]]
          || [string match eco_func_* [$cell getName]]} {
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [$output getNet]
        }
      }
    }
  }
  return $tree
}

set moved 0
set tree_reads {}
foreach inst $fresh {
  lassign [eco_func_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [string match eco_func_* [$net getName]]} {
      continue
    }
    set tree [eco_func_tree $net]
    if {[llength $tree] < 2} {
      continue
    }
    set best $net
    set best_distance -1
    foreach candidate $tree {
      foreach other [$candidate getITerms] {
        set cell [$other getInst]
        if {![dict exists $old_insts [$cell getName]]} {
          continue
        }
        lassign [eco_func_centre $cell] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts "eco_func: [$inst getName]/[[$iterm getMTerm] getName] reads [$best getName] of the tree of [$net getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
    }
    dict lappend tree_reads [$best getName] $iterm
  }
}
puts "eco_func: $moved new pins moved to a nearer net of their buffer tree"

# A tree net whose loads grow by more than a fifth gets a buffer of the same
# flavour as much stronger as its loads grew, where a BUFx cell of the tree
# drives it: on final-12's database 22 new pins chose net16720, which a
# BUFx3 drove to 34 loads, and the reset paths through the tree were the
# block's worst. Where another cell drives it and more than four new pins
# read it, they move behind a BUFx4 of their own at their centre.
set tree_buffers 0
foreach name [dict keys $tree_reads] {
  set iterms [dict get $tree_reads $name]
  set net [$block findNet $name]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  set old_loads [expr {$loads - [llength $iterms]}]
  if {$driver ne "" && ![string match eco_func_* [$driver getName]]
      && [regexp {^BUFx(\d+)f?_ASAP7_75t_(L|SL)$} [[$driver getMaster] getName] -> drive flavour]} {
    if {[llength $iterms] < 3 || ($old_loads > 0 && $loads <= 1.2 * $old_loads)} {
      continue
    }
    set target [expr {$old_loads > 0 ? double($drive) * $loads / $old_loads : 24}]
    set size 24
    foreach candidate {2 3 4 5 6f 8 10 12 16f 24} {
      if {[string trimright $candidate f] >= $target} {
        set size $candidate
        break
      }
    }
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    if {$master ne "NULL" && [$master getName] ne [[$driver getMaster] getName]} {
      puts "eco_func: [$driver getName] from [[$driver getMaster] getName] to [$master getName], $old_loads loads and [llength $iterms] new on $name"
      $driver swapMaster $master
    }
    continue
  }
  if {[llength $iterms] <= 4} {
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [eco_func_centre [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  incr tree_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eco_func_tree_$tree_buffers]
  set out [odb::dbNet_create $block eco_func_tree_net_$tree_buffers]
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $out
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$sx / [llength $iterms] - $width / 2}] [expr {$sy / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  puts "eco_func: [llength $iterms] new pins on $name behind eco_func_tree_$tree_buffers at [format %.1f [expr {double($sx) / [llength $iterms] / $dbu}]] [format %.1f [expr {double($sy) / [llength $iterms] / $dbu}]]"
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


# Nets named in ECO_FUNC_REROUTE_NETS lose their wires too: the router
# stopped twice on u_residual_path/g_dpcm[2].g_column[5].sums[2][2]/SE
# (DRT-1231), a scan enable pin that no edit touched
foreach name [expr {[info exists ::env(ECO_FUNC_REROUTE_NETS)] ? $::env(ECO_FUNC_REROUTE_NETS) : ""}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_func: ECO_FUNC_REROUTE_NETS names $name, which is not a net of this database"
  }
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_func.rpt

# A dry run stops here and writes nothing. Timing on global-route
# parasitics is no guide at this point: estimate_parasitics after the
# incremental route read setup +64.91 ps and hold -45.92 ps on final-12's
# database, where the extracted parasitics read +10.58 and +9.06 ps.
if {$dry} {
  puts "eco_func: ECO_FUNC_DRY=1, stopping before detailed routing"
  exit 0
}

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
