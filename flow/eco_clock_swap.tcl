# Clock leaf drivers made SLVT on the routed database after the fix ECO
#
# The fix ECO's route moves wires, so a register clock pin can come out a
# little over sign-off's 60 ps clock-slew limit at TT: on final-12 five
# u_predictor/fill_tu registers read 60.655 ps behind one BUFx12f leaf
# buffer that no edit touched. Here the driver of every register clock pin
# whose slew at the slow corner is over ECO_CLOCK_SWAP_SLEW ps (57) becomes
# its SLVT twin, which shares the layout, so that no wire changes. Slacks and
# the pins' slews are reported before and after; the parasitics are the
# routed wires' (flow/eco_extract.tcl with ECO_EXTRACT_DB=5_2_route.odb).
#
# The database is read as eco_swap.tcl reads it, outside the flow's
# load_design (a swap there crashed in the global router's callback).
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_spef $::env(RESULTS_DIR)/5_2_route_fix.spef

set limit [expr {[info exists ::env(ECO_CLOCK_SWAP_SLEW)] ? $::env(ECO_CLOCK_SWAP_SLEW) : 57.0}]

proc clock_pin_slews {} {
  set slews {}
  foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name=~*DF*"] -filter "lib_pin_name==CLK"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      lappend slews [list $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}

eco_timing_summary eco_clock_swap "before the swaps"
set slews [clock_pin_slews]
puts "eco_clock_swap: slowest register clock pins at the slow corner:"
foreach item [lrange $slews 0 9] {
  lassign $item slew pin
  puts [format "  %.1f ps %s" $slew [get_full_name $pin]]
}

set drivers {}
set over {}
foreach item $slews {
  lassign $item slew pin
  if {$slew <= $limit} {
    break
  }
  lappend over $pin
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $candidate]] [get_cells -of_objects $candidate]
  }
}
set swapped 0
dict for {name cell} $drivers {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]]
  if {![string match *_ASAP7_75t_L $master] || $twin eq "NULL"} {
    puts "eco_clock_swap: $name ($master) left"
    continue
  }
  $inst swapMaster $twin
  incr swapped
  puts "eco_clock_swap: $name $master made SLVT"
}
puts "eco_clock_swap: [llength $over] register clock pins over $limit ps at the slow corner, $swapped drivers made SLVT"
foreach pin $over {
  puts [format "  after: %.1f ps %s" [get_property $pin slew_max] [get_full_name $pin]]
}
eco_timing_summary eco_clock_swap "after the swaps"
write_db $::env(RESULTS_DIR)/5_2_route.odb
