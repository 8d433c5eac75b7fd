# ECO on the routed database: delay cells for hold, split loads for slew
#
# Runs after flow/eco_swap.tcl, on the database that it writes
# (5_2_route_swap.odb), with the parasitics of the routed wires from
# flow/eco_extract.tcl's session (the swaps change no wire). Two kinds of
# repair, each bounded and listed in the log:
#
#   - Hold: an endpoint whose hold slack at either corner is under
#     ECO_HOLD_MARGIN ps gets one delay cell in front of its pin, placed at
#     the pin, where its setup slack leaves ECO_HOLD_SETUP_ROOM ps; up to
#     three rounds, each timed again.
#   - Slew: a signal net with a load pin whose slew comes within
#     ECO_SLEW_MARGIN percent of the 320 ps limit gets a buffer of the
#     driver's size, at the centre of the half of its loads farthest from the
#     driver, which then drives that half. A net with one load (the long
#     wire from an SRAM's clock buffer beside the tree to the macro's pin)
#     gets repeaters at even steps of at most ECO_REPEATER_STEP um (clock
#     buffers on a clock net). Clock nets are reported and left: a repeater
#     there moves latency that the tree's repair balanced.
#   - Port buffers: an input port whose net meets a cell other than a buffer
#     or a delay cell gets a buffer of the flow's input-buffer master in
#     front of those cells.
#
# Before routing, the design is timed with the routed parasitics on the old
# nets and pin loads alone on the new ones. A pin that an edit moved to a new
# net is missing from its old net's parasitics, so the wire before it counts
# as nothing: hold reads pessimistic there (scan_in[14] read -17.8 ps with
# its buffer at the flop, on a path that only grows) and setup optimistic. A
# hold slack under ECO_HOLD_GUARD ps (-30) or a setup slack under -10 ps
# stops the stage there; sign-off judges the routed result.
#
# Only the new cells are legalised (the rest are locked around
# detailed_placement). The wires of every net whose pins changed or moved are
# destroyed, routed globally in the incremental mode and then in detail with
# the flow's router arguments. The database is written without extraction
# in this session (flow/eco_extract.tcl says why).
#
# ECO_FIX_DRY=1 stops before routing and writes nothing but the log.
#
# On final-8's routed database (final-9) the edits, the guard and the
# legalisation passed, and the detailed router stopped twice at 40% of its
# first round with DRT-1231 on the scan enable pin of
# u_residual_path/g_dpcm[1].g_column[2].sums[0][6], a flop that no edit
# touched, after reporting 1,007 markers at 30%. That pin crosses a worker
# edge with its net's wire on the side without its access point, so
# flow/drt_edges.tcl now runs before the router. With it (final-10,
# 29,350 nets' wires removed) the router ended every round, the last with
# no marker, and the sign-off run passed every check but the open goals, so
# ECO=fix is the flow's default.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route_swap.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set hold_margin [env_or ECO_HOLD_MARGIN 10]
set hold_setup_room [env_or ECO_HOLD_SETUP_ROOM 60]
set slew_margin [env_or ECO_SLEW_MARGIN 3]
set slew_limit 320.0
set hold_cell [env_or ECO_HOLD_CELL HB2xp67_ASAP7_75t_L]
set clock_buffer [env_or ECO_CLOCK_BUFFER BUFx12f_ASAP7_75t_SL]
set dry [expr {[env_or ECO_FIX_DRY 0] == 1}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Centre of a pin's cell, in um
proc pin_xy {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

eco_timing_summary eco_fix "before repair"

set before [eco_net_signatures $block]
set old_insts [eco_inst_masters $block]

# The platform's *xp* pattern bars the HB delay cells from the rest of the
# flow; the tree stage's hold repair frees them too.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The routing layers and capacities of the flow's global route
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl
global_route -start_incremental

# Clock edits: leaf buffers far from their sinks, early port-register roots
source $::env(FLOW_SCRIPTS)/eco_clock.tcl

# Hold
set added 0
foreach round {1 2 3} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {$hold_margin * 1.0}]]
  # Path ends are read before anything else: an edit, or a pin's setup
  # slack, which times the design again, frees them
  set found {}
  foreach path $paths {
    lappend found [list [get_property $path endpoint] [get_property $path slack]]
  }
  set ends {}
  foreach item $found {
    lassign $item pin slack
    lappend ends [list [get_full_name $pin] $slack [get_property $pin is_port] \
      [get_property $pin slack_max] $pin]
  }
  set mended 0
  set skipped {}
  foreach end $ends {
    lassign $end name slack is_port setup pin
    if {$is_port} {
      lappend skipped "$name (a port)"
      continue
    }
    if {$setup ne "" && $setup ne "INF" && $setup < $hold_setup_room} {
      lappend skipped "$name (setup [format %.1f $setup])"
      continue
    }
    puts "eco_fix: hold round $round: $name slack [format %.2f $slack], setup $setup"
    incr added
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [pin_xy $pin] -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr mended
  }
  puts "eco_fix: hold round $round, [llength $ends] endpoints under $hold_margin ps, $mended given a delay cell, left: $skipped"
  if {$mended == 0} {
    break
  }
}

# Slew
lassign [eco_slew_pins $slew_limit $slew_margin] report names
set nets {}
set net_objects {}
foreach name $names {
  set pin [eco_find_pin $name]
  if {$pin eq ""} {
    puts "eco_fix: slew at $name, a port, left"
    continue
  }
  set net [get_nets -of_objects $pin]
  dict lappend nets [get_full_name $net] $pin
  dict set net_objects [get_full_name $net] $net
}

# Driver of a net, or "" for a port
proc net_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

set split 0
set repeaters 0
foreach name [dict keys $nets] {
  set net [dict get $net_objects $name]
  set slow [dict get $nets $name]
  set driver [net_driver $net]
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {$pin ne $driver} {
      lappend loads $pin
    }
  }
  if {$driver eq ""} {
    puts "eco_fix: slew on $name, driven by a port, left"
    continue
  }
  set clock [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
  lassign [pin_xy $driver] dx dy
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set slow_names {}
  foreach pin $slow {
    lappend slow_names [get_full_name $pin]
  }
  puts "eco_fix: slew on $name ([llength $loads] loads, driver $master at $dx $dy, clock $clock): $slow_names"
  if {$clock} {
    # A repeater on a clock net moves its sinks' latency, which the tree's
    # repair balanced; such nets are reported and left.
    puts "eco_fix: slew on $name, a clock net, left"
    continue
  }
  if {[llength $slow] == 1 && [lindex $slow 0] eq $driver} {
    puts "eco_fix: slew on $name at its driver's output only, left"
    continue
  }
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -through $driver -fields {slew cap fanout} -digits 2
  }
  if {[llength $loads] == 1} {
    # A long wire to one pin (a macro's clock pin from its buffer beside the
    # tree): repeaters at even steps of at most ECO_REPEATER_STEP um
    set load [lindex $loads 0]
    lassign [pin_xy $load] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    # At least one: a net under one step long still has a slow pin
    set count [expr {max(1, int(ceil($distance / [env_or ECO_REPEATER_STEP 40.0])) - 1)}]
    set cell [expr {$clock ? $clock_buffer : $master}]
    for {set i $count} {$i >= 1} {incr i -1} {
      set f [expr {$i / ($count + 1.0)}]
      set x [expr {$dx + $f * ($lx - $dx)}]
      set y [expr {$dy + $f * ($ly - $dy)}]
      incr repeaters
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location [list $x $y] \
        -buffer_name eco_rep_$repeaters -net_name eco_rep_net_$repeaters
      set new_driver [net_driver [get_nets -of_objects $load]]
      set load [get_pins -of_objects [get_cells -of_objects $new_driver] -filter "direction == input"]
    }
    puts "eco_fix: slew on $name: $count repeaters ($cell) over [format %.1f $distance] um"
    if {$count > 0} {
      incr split
    }
    continue
  }
  set ranked {}
  foreach pin $loads {
    lassign [pin_xy $pin] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $pin]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach item $far {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
    lappend pins [lindex $item 3]
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set cell [expr {$clock ? $clock_buffer : ([string match BUF* $master] ? $master : "BUFx10_ASAP7_75t_SL")}]
  incr split
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
    -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  puts "eco_fix: slew on $name: $cell at [format %.2f $cx] [format %.2f $cy] takes [llength $pins] of [llength $loads] loads"
}
# Input ports whose net meets a cell other than a buffer or a delay cell
# (sign-off's port_buffers item): a buffer of the flow's input-buffer master
# in front of those cells, at their centre, so that the port keeps driving
# the wire it drives now and the path only grows (a buffer at the port put
# the wire behind it and took 17.7 ps of hold from a scan input at FF).
set input_master ""
foreach inst [$block getInsts] {
  if {[regexp {^input[0-9]+$} [$inst getName]]} {
    set input_master [[$inst getMaster] getName]
    break
  }
}
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set dbnet [$bterm getNet]
  if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK"} {
    continue
  }
  set net [get_nets -quiet [$dbnet getName]]
  if {$net eq ""} {
    set net [get_nets [string map {[ \\[ ] \\]} [$dbnet getName]]]
  }
  set bare {}
  set bare_names {}
  set sx 0.0
  set sy 0.0
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set ref [[$inst getMaster] getName]
    if {[string match BUF* $ref] || [string match HB* $ref]} {
      continue
    }
    lassign [pin_xy $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend bare $pin
    lappend bare_names "[$inst getName] ($ref)"
  }
  if {[llength $bare] == 0} {
    continue
  }
  if {$input_master eq ""} {
    error "eco_fix: no input buffer found to copy for [get_full_name $port]"
  }
  set cx [expr {$sx / [llength $bare]}]
  set cy [expr {$sy / [llength $bare]}]
  incr port_buffers
  insert_buffer -buffer_cell $input_master -load_pins $bare -location [list $cx $cy] \
    -buffer_name eco_input_$port_buffers -net_name eco_input_net_$port_buffers
  puts "eco_fix: input [get_full_name $port] met $bare_names unbuffered: $input_master put at [format %.2f $cx] [format %.2f $cy]"
}

puts "eco_fix: $port_buffers input buffers"
puts "eco_fix: $added delay cells for hold, $split nets mended for slew ($repeaters repeaters)"

# Only the new cells move
eco_place_new $block $old_insts

set changed [eco_changed_nets $block $before]
# Nets named in ECO_REROUTE_NETS (a sign-off routing marker the router's own
# check did not report) lose their wires too and are routed again
foreach name [env_or ECO_REROUTE_NETS ""] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # The names belong to one routed database; another has other net names
    puts "eco_fix: ECO_REROUTE_NETS names $name, which is not a net of this database; nothing routed again for it"
    continue
  }
  puts "eco_fix: $name routed again (ECO_REROUTE_NETS)"
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}
puts "eco_fix: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] cells more, [llength $changed] nets to route again:"
foreach net $changed {
  puts "  [$net getName]"
}

# The new nets have no parasitics here but their pins' loads, and the split
# nets keep their old ones; sign-off times the routed result.
eco_timing_summary eco_fix "after the edits, before routing"
report_checks -path_delay min -fields {slew cap fanout} -digits 2
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 2

set worst_hold [sta::worst_slack -min]
set worst_setup [sta::worst_slack -max]
if {$worst_hold < [env_or ECO_HOLD_GUARD -30.0] || $worst_setup < -10.0} {
  error "eco_fix: after the edits, hold [format %.2f $worst_hold] ps and setup [format %.2f $worst_setup] ps; not routed"
}

if {$dry} {
  puts "eco_fix: ECO_FIX_DRY=1, stopping before routing"
  exit 0
}

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_fix.rpt

# With routed wires in the database the router's first three rounds are
# incremental, and a worker that holds a net's wire on a pin but none of the
# pin's access points stops it (DRT-1231), as on final-9's first two tries
# on a flop that no edit touched. Those nets lose their wires here and are
# routed again from their guides, as in flow/drt_continue.tcl.
source $::env(FLOW_SCRIPTS)/drt_edges.tcl

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# As in drt_continue.tcl: the router's round 17 rips up every net
append route_args " -droute_end_iter 16 -verbose 1"
# A pin without an access point inside a worker stops the router
# (DRT-1231); its error names the pin in the log only, and the stage stops.
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_fix_drc.rpt {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_fix_antennas.log
if {![design_is_routed]} {
  error "eco_fix: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
