# Hand-off views of the final database, one corner a session
#
# With both corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, which would hide hold misses at the chip level,
# so the Makefile runs this once with CORNERS=slow and once with
# CORNERS=fast. The views come from the func constraints that
# flow/handoff_sdc.tcl wrote, without set_driving_cell, since the chip drives
# our inputs itself and write_timing_model would count the driving cell into
# every input arc.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables generate_abstract

set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
set out $::env(RESULTS_DIR)/handoff
file mkdir $out

# func SDC without the driving cell
set source [open $out/${name}_func.sdc r]
set sdc [open $::env(RESULTS_DIR)/6_final_handoff.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc

load_design 6_final.odb 6_final_handoff.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the tree's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $out/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef

  # Pin order: side, layer and centre of each port
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins [open $out/${name}_pins.csv w]
  puts $pins "pin,direction,side,layer,x_um,y_um"
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list \
          north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
          east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
        set side north
        set nearest [dict get $distances north]
        dict for {edge distance} $distances {
          if {$distance < $nearest} {
            set side $edge
            set nearest $distance
          }
        }
        puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] \
          [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  close $pins
}
