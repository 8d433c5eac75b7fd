# Clock edits on the routed database, sourced by flow/eco_fix.tcl before its
# hold repair, so that hold is repaired on the edited tree
#
# Two kinds, each bounded and listed in the log:
#
#   - Leaf buffers far from their sinks: a clock net driven by a buffer, with
#     a register or clock-gate clock pin whose slew at the slow corner is over
#     ECO_CLOCK_SLEW ps (75; sign-off holds clock pins to 60 ps at TT) and
#     whose sinks' centre lies more than ECO_LEAF_REACH um (25) from the
#     buffer, has the buffer moved to that centre, with the tree builder's
#     dummy loads (clkload*) on the net. On final-11 the leaf buffer of 12
#     u_predictor/fill_tu registers stood 80 um from them (89.3 ps at TT).
#     The wire then moves to the buffer's input, which its parent drives.
#   - Gated port registers clocked early: sign-off holds the clock arrival of
#     every register on a port path to 5% of the period from the mean
#     register arrival. Where the earliest port register is more than
#     ECO_PORT_WINDOW ps (47) before the mean at the slow corner (this
#     session's arrivals read 7% above sign-off's, so 47 ps here is about
#     44 ps there), each leaf buffer
#     of a clock gate's branch that clocks such a register gets a delay
#     buffer in front of its input (ECO_PORT_DELAY_CELL, by default the
#     leaf buffer's own master, so that the parent net keeps its load), up to
#     three rounds (about 8.5 ps each on a trial), and a fourth measurement. On final-11 the residual port registers behind
#     u_residual_path's port gate were 51.8 ps early at SS (limit 47.05).
#     A buffer in front of the gate's whole branch (25 ps on all of its
#     197 registers) cost a port_data-to-DPCM path 25 ps of setup in a trial
#     (-6.82 ps), so only the early leaves are delayed; with a window of 45 ps
#     here two leaves more were delayed and that path read -0.87 ps. A BUFx4
#     in front of a leaf took load off the parent net, so that its other
#     leaves came 1 ps earlier and a third round still found one early.
#
# Needs: eco_common.tcl, the proc pin_xy and env_or of eco_fix.tcl, and the
# dict old_insts (a moved buffer is taken out of it, so that the legaliser
# may move it and its nets are routed again).

set clock_slew_limit [env_or ECO_CLOCK_SLEW 75.0]
set leaf_reach [env_or ECO_LEAF_REACH 25.0]
set port_window [env_or ECO_PORT_WINDOW 47.0]
set port_delay_cell [env_or ECO_PORT_DELAY_CELL ""]

# Register clock pins (flops and clock gates)
proc eco_clock_sink_pins {} {
  return [get_pins -of_objects [get_cells -hier -filter "ref_name=~*DF* || ref_name=~ICG*"] \
    -filter "lib_pin_name==CLK"]
}

# Driver pin of a net, or ""
proc eco_clock_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc eco_clock_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# 1. Leaf buffers
set slow_nets {}
foreach pin [eco_clock_sink_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $clock_slew_limit} {
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
set moved 0
set left {}
dict for {name net} $slow_nets {
  set driver [eco_clock_driver $net]
  if {$driver eq ""} {
    lappend left "$name (no driver)"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![string match BUF* $master]} {
    lappend left "$name (driven by $master)"
    continue
  }
  set sinks {}
  set dummies {}
  foreach pin [get_pins -of_objects $net] {
    if {$pin eq $driver} {
      continue
    }
    if {[string match clkload* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend dummies $pin
    } else {
      lappend sinks $pin
    }
  }
  set sx 0.0
  set sy 0.0
  foreach pin $sinks {
    lassign [pin_xy $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  lassign [pin_xy $driver] dx dy
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set worst [eco_clock_worst_slew $sinks]
  if {$distance <= $leaf_reach} {
    lappend left "$name ([format %.1f $worst] ps, buffer [format %.1f $distance] um from its sinks)"
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach item [concat [list $driver] $dummies] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $item]]
    set box [$inst getBBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    $inst setLocation [expr {int($cx * $dbu - $w / 2)}] [expr {int($cy * $dbu - $h / 2)}]
    $inst setPlacementStatus PLACED
    dict unset old_insts [$inst getName]
  }
  incr moved
  puts [format "eco_clock: leaf %s: %s moved %.1f um to %.2f %.2f (%d sinks, %d dummy loads, worst sink slew %.1f ps)" \
    $name [get_full_name [get_cells -of_objects $driver]] $distance $cx $cy [llength $sinks] [llength $dummies] $worst]
}
puts "eco_clock: [dict size $slow_nets] clock nets with a sink over $clock_slew_limit ps, $moved leaf buffers moved, left: $left"

# 2. Gated port registers
# Port registers as the clock report and flow/port_clock.tcl find them
proc eco_port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|scan_en|scan_in\[\d+\])$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_out\[\d+\]$} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [$pin instance]
    if {[string match *DF* [get_property $inst ref_name]]} {
      dict set registers [get_full_name $inst] $inst
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$pin instance] eq "NULL"} {
      continue
    }
    set inst [$pin instance]
    if {[string match *DF* [get_property $inst ref_name]]} {
      dict set registers [get_full_name $inst] $inst
    }
  }
  return [dict values $registers]
}

proc eco_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The clock root net above a register's clock pin: up through buffers
proc eco_clock_root {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    set driver [eco_clock_driver $net]
    if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
  }
}

set flop_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name=~*DF*"] -filter "lib_pin_name==CLK"]
set port_clock_pins {}
foreach inst [eco_port_registers] {
  lappend port_clock_pins [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
}
set delayed 0
foreach round {1 2 3 4} {
  set mean [eco_mean_arrival $flop_clock_pins]
  set early {}
  set first 1e30
  set last -1e30
  foreach pin $port_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set first [expr {min($first, $arrival)}]
    set last [expr {max($last, $arrival)}]
    if {$arrival < $mean - $port_window} {
      set leaf [get_nets -of_objects $pin]
      dict set early [get_full_name $leaf] $leaf
    }
  }
  puts [format "eco_clock: port registers round %d: %d at %.1f to %.1f ps, mean register arrival %.1f ps at the slow corner, %d leaf nets early by over %.1f ps" \
    $round [llength $port_clock_pins] $first $last $mean [dict size $early] $port_window]
  if {[dict size $early] == 0 || $round == 4} {
    break
  }
  dict for {name leaf} $early {
    set driver [eco_clock_driver $leaf]
    set root [eco_clock_root $driver]
    set gate [eco_clock_driver $root]
    if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]] || \
      $gate eq "" || ![string match ICG* [get_property [get_cells -of_objects $gate] ref_name]]} {
      # Only a leaf of a clock gate's branch is delayed: the ungated port
      # registers have their own buffers (flow/port_clock.tcl)
      puts "eco_clock: leaf $name is not a buffer's net behind a clock gate, left"
      continue
    }
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set cell [expr {$port_delay_cell ne "" ? $port_delay_cell : [get_property [get_cells -of_objects $driver] ref_name]}]
    incr delayed
    insert_buffer -buffer_cell $cell -load_pins [list $input] -location [pin_xy $driver] \
      -buffer_name eco_port_delay_$delayed -net_name eco_port_delay_net_$delayed
    puts "eco_clock: leaf $name (behind [get_full_name $gate]): $cell in front of [get_full_name $input]"
  }
}
puts "eco_clock: $delayed delay buffers in front of early port-register leaves"
