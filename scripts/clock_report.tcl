# Clock gating share and clock insertion delay at the port registers

set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

proc limit {variable default} {
  if {![info exists ::env($variable)]} {
    return $default
  }
  if {![string is double -strict $::env($variable)]} {
    give_up "inputs $variable is not a number: $::env($variable)"
  }
  return $::env($variable)
}

if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
  give_up "inputs CLOCK_DB does not name a readable file"
}
set gated_min [limit GATED_MIN_PCT 90.0]
set insertion_max [limit INSERTION_MAX_PS 600.0]

# Libraries, SS corner
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libs [concat \
  [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib*] \
  [glob $lib_dir/asap7sc7p5t_*_SLVT_SS_*.lib*] \
  [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_*.lib.gz] \
  $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

# Flops and their clock pins
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  dict set flops [get_full_name [$pin instance]] [list $pin $iterm]
}
if {[dict size $flops] == 0} {
  give_up "flops none found in $::env(CLOCK_DB)"
}

# Walk back to clk
proc cell_kind {master} {
  global kinds
  if {![info exists kinds($master)]} {
    set cell [sta::find_liberty_cell $master]
    if {[string match ICG* $master]} {
      set kinds($master) gate
    } elseif {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      set kinds($master) repeater
    } else {
      set kinds($master) other
    }
  }
  return $kinds($master)
}

# The number of clock gates between clk and the net, or -1 when the net
# leads anywhere else. A net is marked -1 before its driver is followed, so a
# loop in the netlist ends the walk instead of recursing.
proc gating_depth {net} {
  global depths
  set id [$net getId]
  if {[info exists depths($id)]} {
    return $depths($id)
  }
  set depths($id) -1

  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk" && [$bterm getIoType] eq "INPUT"} {
      set depths($id) 0
      return 0
    }
  }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return -1
  }

  set input ""
  switch [cell_kind [[$driver getMaster] getName]] {
    gate {
      set input [$driver findITerm CLK]
    }
    repeater {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    }
  }
  if {$input eq "" || $input eq "NULL" || [$input getNet] eq "NULL"} {
    return -1
  }
  set depth [gating_depth [$input getNet]]
  if {$depth >= 0 && [cell_kind [[$driver getMaster] getName]] eq "gate"} {
    incr depth
  }
  set depths($id) $depth
  return $depth
}

# Gating share
set by_depth {}
set ungated_by_module {}
set unresolved {}
dict for {name entry} $flops {
  set net [[lindex $entry 1] getNet]
  set depth [expr {$net eq "NULL" ? -1 : [gating_depth $net]}]
  if {$depth < 0} {
    lappend unresolved $name
    continue
  }
  dict incr by_depth $depth
  if {$depth == 0} {
    dict incr ungated_by_module [lindex [split $name /] 0]
  }
}

set flop_count [dict size $flops]
set ungated [expr {[dict exists $by_depth 0] ? [dict get $by_depth 0] : 0}]
set gated [expr {$flop_count - $ungated - [llength $unresolved]}]
set gated_pct [expr {100.0 * $gated / $flop_count}]
puts [format "flops %d" $flop_count]
puts [format "gated_flops %d (%.1f%%), ungated %d, not traced to clk %d" \
  $gated $gated_pct $ungated [llength $unresolved]]
foreach depth [lsort -integer [dict keys $by_depth]] {
  puts [format "gating_depth %d: %d flops" $depth [dict get $by_depth $depth]]
}
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_module] {
  puts [format "ungated_in %s: %d flops" $module $count]
}
foreach name [lrange $unresolved 0 9] {
  puts "not_traced $name"
}
check clock_trace [expr {[llength $unresolved] == 0}] \
  "[llength $unresolved] flops have a clock that does not lead to clk through buffers, inverters and ICGs"
check gated_share [expr {$gated_pct >= $gated_min}] \
  [format "%.1f%% below %s%%" $gated_pct $gated_min]

# Timing setup
# Parasitics come from placement even on a routed database, because the
# .odb keeps no global routing guides. The arrivals are estimates.
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/gandera_ipr_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|rst_n|scan_en|scan_in\[\d+\])$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out\[\d+\]$} [get_full_name $port]]} {
    lappend outputs $port
  }
}

set input_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $flops $name] && [get_property $pin lib_pin_name] eq "D"} {
    dict set input_registers $name 1
  }
}
set output_registers {}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[$pin instance] eq "NULL"} {
    continue
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $flops $name]} {
    dict set output_registers $name 1
  }
}

# Insertion delay
set worst_name ""
set worst 0.0
set missing {}
foreach side {input output} {
  set registers [dict keys [set ${side}_registers]]
  if {[llength $registers] == 0} {
    give_up "${side}_registers none found"
  }
  set arrivals {}
  foreach name $registers {
    set pin [lindex [dict get $flops $name] 0]
    set arrival [get_property $pin arrival_max_rise]
    # An unclocked pin still reports an arrival of 0, so the clock itself
    # must be found on the pin.
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {"clk" ni $clocks || ![string is double -strict $arrival]} {
      lappend missing $name
      continue
    }
    lappend arrivals $arrival
    if {$arrival > $worst} {
      set worst $arrival
      set worst_name $name
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s_registers %d: clock arrival min %.1f mean %.1f max %.1f ps" $side \
    [llength $registers] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
foreach name [lrange $missing 0 9] {
  puts "no_arrival $name"
}
check clock_arrival [expr {[llength $missing] == 0}] \
  "[llength $missing] port registers have no arrival of clk"
check insertion_delay [expr {$worst <= $insertion_max}] \
  [format "%.1f ps at %s, above %s ps" $worst $worst_name $insertion_max]

if {$failures > 0} {
  exit 1
}
