# Mending ECO on the functional ECO's routed database: far reads of an
# inverted reset, long clock leaves and the scan chains' balance
#
# Runs on the routed result of flow/eco_func.tcl (ECO_MEND_DB, with the
# parasitics of its wires in ECO_MEND_SPEF) and writes 5_2_route.odb for the
# swap stage. Three edits, each by a rule and listed in the log:
#
#   - Inverted reset: for each net in ECO_MEND_INVERTED, driven by a
#     register's QN and read through an inverter at the root of a buffer tree
#     (the reset tree), the loads farther than ECO_MEND_REACH um (30) from the
#     driver, other than scan inputs, move to a new inverter beside them that
#     the tree's nearest net feeds. The tree carries the inverse of the net,
#     so the inverter gives the net's value back with a sharp edge.
#   - Long clock leaves: a clock net driven by a buffer whose register clock
#     pins lie, at their centre, more than ECO_MEND_CLOCK_REACH um (80) from
#     the driver gets a repeater of the driver's master halfway along, which
#     drives those registers. The wire is split in two, so the registers' clock
#     edge is sharper and their latency moves by the repeater's delay less
#     the wire delay that the split saves. Other loads (the tree's dummy
#     loads) stay on the driver.
#   - Scan balance: chains longer than the shortest by more than one flop give
#     one flop each to the shortest until the lengths differ by one at most.
#     A flop moves from between two neighbours that its own QN and SI join
#     directly into a hop of the short chain that is joined directly, where
#     both hop flops and the flop share one clock net (so that the hops see
#     no skew), at the least added wire; each chain gives at most one flop.
#
# Before routing the design is timed with the routed parasitics on the old
# nets and pin loads alone on the new ones (as in flow/eco_fix.tcl); a hold
# or setup slack under -10 ps stops the stage. Only the new cells are
# legalised, the wires of every net whose pins changed are destroyed and
# routed again, and flow/drt_edges.tcl runs before the detailed router.
#
# ECO_MEND_DRY=1 stops after the incremental global route and writes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design $::env(ECO_MEND_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_MEND_SPEF)
}

proc mend_env {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dry [expr {[mend_env ECO_MEND_DRY 0] == 1}]
set reach [expr {[mend_env ECO_MEND_REACH 30] * $dbu}]
set clock_reach [expr {[mend_env ECO_MEND_CLOCK_REACH 80] * $dbu}]

eco_timing_summary eco_mend "before the edits"
set before [eco_net_signatures $block]
set old_insts [eco_inst_masters $block]

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
global_route -start_incremental

proc mend_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mend_um {value} {
  format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc mend_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc mend_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mend_new_cell {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_mend: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Inverted reset
set inverters 0
foreach name [mend_env ECO_MEND_INVERTED ""] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_mend: ECO_MEND_INVERTED names $name, which is not a net of this database"
  }
  set driver [mend_driver $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"} {
    error "eco_mend: $name is not driven by a register's QN"
  }
  set origin [mend_centre [$driver getInst]]
  # The inverter at the root of the tree, and the tree's nets through buffers
  set root ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ($root eq "" || [llength [$out getITerms]] > [llength [$root getITerms]])} {
        set root $out
      }
    }
  }
  if {$root eq ""} {
    error "eco_mend: $name feeds no inverter"
  }
  set tree [list $root]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $tree $out] < 0} {
          lappend tree $out
        }
      }
    }
  }
  # Far loads
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set y [$inst findITerm Y]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"
        || ($y ne "NULL" && [$y getNet] eq $root)} {
      continue
    }
    if {[mend_distance [mend_centre $inst] $origin] > $reach} {
      lappend far $iterm
    }
  }
  if {$far eq {}} {
    puts "eco_mend: $name has no load beyond [mend_um $reach] um"
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $far {
    lassign [mend_centre [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  set centre [list [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
  # The tree's net with a pin nearest to the loads' centre
  set best ""
  foreach tree_net $tree {
    foreach iterm [$tree_net getITerms] {
      set d [mend_distance [mend_centre [$iterm getInst]] $centre]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $tree_net]
      }
    }
  }
  incr inverters
  set inv [mend_new_cell INVx3_ASAP7_75t_SL eco_mend_inv_$inverters {*}$centre]
  set out [odb::dbNet_create $block eco_mend_inv_net_$inverters]
  [$inv findITerm A] connect [lindex $best 1]
  [$inv findITerm Y] connect $out
  foreach iterm $far {
    puts "eco_mend: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $name to eco_mend_inv_$inverters"
    $iterm disconnect
    $iterm connect $out
  }
  puts "eco_mend: eco_mend_inv_$inverters at [mend_um [lindex $centre 0]] [mend_um [lindex $centre 1]] from [[lindex $best 1] getName] ([llength $tree] nets in the tree of [$root getName]), [llength $far] loads of $name"
}

# Long clock leaves
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [mend_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
      lassign [mend_centre [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
  }
  if {$registers eq {}} {
    continue
  }
  set centre [list [expr {$sx / [llength $registers]}] [expr {$sy / [llength $registers]}]]
  set origin [mend_centre [$driver getInst]]
  set d [mend_distance $centre $origin]
  if {$d <= $clock_reach} {
    continue
  }
  incr repeaters
  set master [[[$driver getInst] getMaster] getName]
  set mid [list [expr {([lindex $centre 0] + [lindex $origin 0]) / 2}] [expr {([lindex $centre 1] + [lindex $origin 1]) / 2}]]
  set buffer [mend_new_cell $master eco_mend_clkbuf_$repeaters {*}$mid]
  set out [odb::dbNet_create $block eco_mend_clknet_$repeaters]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $out
  }
  puts "eco_mend: [$net getName] reaches [llength $registers] registers [mend_um $d] um from its driver [[$driver getInst] getName]; eco_mend_clkbuf_$repeaters ($master) at [mend_um [lindex $mid 0]] [mend_um [lindex $mid 1]] drives them"
}

# Scan balance
# A chain as a list of {flop direct}, direct when its SI is on the QN net of
# the flop before it (or on scan_in) with no cell between
proc mend_scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found [list $inst 1]
    } elseif {[regexp {^(BUF|HB\d)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        foreach next [mend_scan_next $out] {
          lappend found [list [lindex $next 0] 0]
        }
      }
    }
  }
  return $found
}

proc mend_scan_chain {chain} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "eco_mend: no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set flops {}
  while 1 {
    set next [mend_scan_next $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "eco_mend: chain $chain forks after [llength $flops] flops at [$net getName]"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0 0] findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "eco_mend: chain $chain does not end"
    }
  }
  return $flops
}

proc mend_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

set chain_count [mend_env SCAN_CHAINS 16]
set chains {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [mend_scan_chain $chain]
  lappend lengths [llength [lindex $chains end]]
}
puts "eco_mend: scan chains of $lengths flops"
set moved 0
set givers {}
while 1 {
  set short [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  set long_length [tcl::mathfunc::max {*}$lengths]
  if {$long_length - [lindex $lengths $short] <= 1} {
    break
  }
  # Hops of the short chain by clock net
  set hops {}
  set flops [lindex $chains $short]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    lassign [lindex $flops [expr {$i - 1}]] a
    lassign [lindex $flops $i] b direct
    set clock [mend_clock_net $a]
    if {$direct && $clock ne "" && $clock eq [mend_clock_net $b]} {
      dict lappend hops $clock $i
    }
  }
  set best ""
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $lengths $chain] != $long_length || $chain in $givers} {
      continue
    }
    set flops_x [lindex $chains $chain]
    for {set j 1} {$j < [llength $flops_x] - 1} {incr j} {
      lassign [lindex $flops_x [expr {$j - 1}]] p
      lassign [lindex $flops_x $j] f direct_f
      lassign [lindex $flops_x [expr {$j + 1}]] s direct_s
      set clock [mend_clock_net $f]
      if {!$direct_f || !$direct_s || ![dict exists $hops $clock]} {
        continue
      }
      set cf [mend_centre $f]
      set cp [mend_centre $p]
      set cs [mend_centre $s]
      foreach i [dict get $hops $clock] {
        set ca [mend_centre [lindex $flops [expr {$i - 1}] 0]]
        set cb [mend_centre [lindex $flops $i 0]]
        set cost [expr {[mend_distance $ca $cf] + [mend_distance $cf $cb] - [mend_distance $ca $cb]
                        + [mend_distance $cp $cs] - [mend_distance $cp $cf] - [mend_distance $cf $cs]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $j $i]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco_mend: no flop of a chain of $long_length flops can join chain $short (lengths $lengths)"
  }
  lassign $best cost chain j i
  set flops_x [lindex $chains $chain]
  set p [lindex $flops_x [expr {$j - 1}] 0]
  set f [lindex $flops_x $j 0]
  set s [lindex $flops_x [expr {$j + 1}] 0]
  set a [lindex $flops [expr {$i - 1}] 0]
  set b [lindex $flops $i 0]
  # Chain X: p -> s; short chain: a -> f -> b
  set p_net [[$p findITerm QN] getNet]
  set f_net [[$f findITerm QN] getNet]
  set a_net [[$a findITerm QN] getNet]
  foreach {pin net} [list [$s findITerm SI] $p_net [$b findITerm SI] $f_net [$f findITerm SI] $a_net] {
    $pin disconnect
    $pin connect $net
  }
  lset chains $chain [lreplace $flops_x $j $j]
  lset chains $short [linsert $flops $i [list $f 1]]
  lset lengths $chain [expr {[lindex $lengths $chain] - 1}]
  lset lengths $short [expr {[lindex $lengths $short] + 1}]
  lappend givers $chain
  incr moved
  puts "eco_mend: [$f getName] from chain $chain (between [$p getName] and [$s getName]) to chain $short (between [$a getName] and [$b getName]), clock [mend_clock_net $f], [mend_um $cost] um more hop wire"
}
# The chains as the nets now join them
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [llength [mend_scan_chain $chain]]
}
puts "eco_mend: $moved flops moved; scan chains of $lengths flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco_mend: scan chains still of $lengths flops"
}

eco_place_new $block $old_insts

set changed [eco_changed_nets $block $before]
puts "eco_mend: $inverters inverters, $repeaters clock repeaters, $moved scan flops moved; [expr {[llength [$block getInsts]] - [dict size $old_insts]}] cells more, [llength $changed] nets to route again: [lmap net $changed {$net getName}]"
eco_timing_summary eco_mend "after the edits, before routing"
foreach name {eco_mend_inv_net_* eco_mend_clknet_*} {
  set nets [get_nets -quiet $name]
  if {$nets ne ""} {
    report_checks -path_delay max -through $nets -fields {slew cap fanout} -digits 2
    report_checks -path_delay min -through $nets -fields {slew cap fanout} -digits 2
  }
}
report_checks -path_delay max -fields {slew cap fanout} -digits 2
report_checks -path_delay min -fields {slew cap fanout} -digits 2
set worst_hold [sta::worst_slack -min]
set worst_setup [sta::worst_slack -max]
if {$worst_hold < -10.0 || $worst_setup < -10.0} {
  error "eco_mend: hold [format %.2f $worst_hold] ps and setup [format %.2f $worst_setup] ps after the edits; not routed"
}

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_mend.rpt

if {$dry} {
  puts "eco_mend: ECO_MEND_DRY=1, stopping before detailed routing"
  exit 0
}

source $::env(FLOW_SCRIPTS)/drt_edges.tcl

source $::env(FLOW_SCRIPTS)/eco_route.tcl
eco_detailed_route eco_mend
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
