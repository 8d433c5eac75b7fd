# Procedures shared by the ECO scripts on the routed database (eco.tcl,
# eco_swap.tcl, eco_fix.tcl)

# Worst slacks, total negative slack and the worst slew and capacitance,
# under a label
proc eco_timing_summary {tag label} {
  puts "$tag: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance
}

# Signature of a net: its pins with their cells' masters and places
proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}

# Pins whose slew comes within margin percent of the limit: the timer's
# violator report with the limit tightened for the search only. Returns the
# report and the pins' names.
proc eco_slew_pins {limit margin} {
  set_max_transition [expr {$limit * (100.0 - $margin) / 100.0}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return [list $report $names]
}

# A pin by its name, with the brackets of bus names escaped where the plain
# name finds nothing; "" for a port
proc eco_find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

# Signatures of every signal net, by name
proc eco_net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set signatures [$net getName] [eco_net_signature $net]
  }
  return $signatures
}

# Masters of every instance, by name
proc eco_inst_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalises only the new and resized cells: the others are locked around
# detailed_placement. The moving cells keep ECO_PADDING sites (2) free on
# each side, so that they take no access point from a routed neighbour's
# pins. (On final-8's database the router stopped on the same scan enable
# pin with and without it, DRT-1231, so that stop has another cause.)
proc eco_place_new {block old_insts} {
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      set cell [get_cells -quiet $name]
      if {$cell eq ""} {
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      }
      lappend moving $cell
    }
  }
  set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 2}]
  if {[llength $moving] > 0 && $padding > 0} {
    set_placement_padding -instances $moving -left $padding -right $padding
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Signal nets whose signature differs from the one recorded, or that are new
proc eco_changed_nets {block before} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}
