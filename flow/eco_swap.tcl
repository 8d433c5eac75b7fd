# ECO on the routed database by threshold-voltage swaps
#
# An LVT cell and its SLVT twin share the layout but for the implant, so a
# swap needs no new routing. Cells on the paths that miss setup
# and the drivers of nets whose slew comes within ECO_SLEW_MARGIN
# percent of the limit become SLVT. Cells are neither added nor moved.

# The database is read without the flow's load_design: in a flow session
# the swap crashed in the global router's callback (grt::addDirtyNet from
# dbInst::swapMaster), and in a plain session it does not.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/upper_layer_rc.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$::env(RESULTS_DIR)/5_2_route.odb"}]
set slew_limit 320.0

# Parasitics from eco_extract.tcl's session, so that this database is
# written without extraction
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc vt_counts {} {
  set slvt 0
  set lvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    } elseif {[string match *_ASAP7_75t_L $name]} {
      incr lvt
    }
  }
  return "$slvt SLVT, $lvt LVT"
}

eco_timing_summary eco_swap "before the swaps"
puts "eco_swap: [vt_counts]"

# Swaps go through odb: repair_timing's vt_swap and replace_cell crashed
# in the global router's callback (grt::addDirtyNet from
# dbInst::swapMaster), which the resizer sets up and a routed database
# without guides cannot serve.
proc swap_to_slvt {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    return 0
  }
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# Setup
# Every LVT cell on each path within the margin becomes SLVT, up to three
# rounds.
foreach round {1 2 3} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin * 1.0}]]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      incr count [swap_to_slvt [get_cells -of_objects $pin]]
    }
  }
  puts "eco_swap: setup round $round, [llength $paths] paths within $setup_margin ps, $count cells made SLVT"
  if {$count == 0} {
    break
  }
}

# Slew
# The SDC limit is tightened for the search only, so that pins within the
# margin are reported as well.
lassign [eco_slew_pins $slew_limit $slew_margin] report names
puts "eco_swap: slew report, first lines:\n[join [lrange [split $report "\n"] 0 12] "\n"]"
set swapped 0
set kept {}
foreach name $names {
  set pin [eco_find_pin $name]
  if {$pin eq ""} {
    lappend kept "$name (a port)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver $candidate
  }
  if {$driver eq ""} {
    lappend kept "$name (driven by a port)"
    continue
  }
  set inst [get_cells -of_objects $driver]
  if {![swap_to_slvt $inst]} {
    lappend kept "$name ([get_property $inst ref_name])"
    continue
  }
  incr swapped
}
puts "eco_swap: $swapped slew drivers made SLVT, [llength [lsort -unique $kept]] pins left: [lrange [lsort -unique $kept] 0 9]"

eco_timing_summary eco_swap "after the swaps"
puts "eco_swap: [vt_counts]"
write_db $output
