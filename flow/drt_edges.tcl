# Wires that reach a pin across a router worker's edge
#
# With routed wires in the database the router's first three rounds are
# incremental, and a worker that holds such a wire but none of the pin's
# access points stops the run (DRT-1231). Those nets lose their wires here
# and are routed again from their guides. Worker edges fall every seven
# global-route cells, at offsets 0, -2 and -5 in the first three rounds.

set block [ord::get_db_block]
set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
set worker_cells 7
set worker_offsets {0 5 2}

proc pin_point {inst point} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  lassign $point x y
  switch [$inst getOrient] {
    R0 { }
    MX { set y [expr {[$master getHeight] - $y}] }
    MY { set x [expr {[$master getWidth] - $x}] }
    R180 {
      set x [expr {[$master getWidth] - $x}]
      set y [expr {[$master getHeight] - $y}]
    }
    default { error "drt_edges: orientation [$inst getOrient] of [$inst getName]" }
  }
  return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
}

# Wire segments of a net as boxes
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    }
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last eq {}} {
        lappend boxes [list $x $y $x $y]
      } else {
        lassign $last lx ly
        lappend boxes [list [expr {min($lx, $x)}] [expr {min($ly, $y)}] [expr {max($lx, $x)}] [expr {max($ly, $y)}]]
      }
      set last [list $x $y]
    }
  }
  return $boxes
}

set cut {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $cut [$net getName]]} {
      continue
    }
    set points {}
    foreach ap [$iterm getPrefAccessPoints] {
      lappend points [pin_point $inst [$ap getPoint]]
    }
    if {$points eq {}} {
      continue
    }
    set pin [$iterm getBBox]
    set edges {}
    foreach axis {0 1} lo [list [$pin xMin] [$pin yMin]] hi [list [$pin xMax] [$pin yMax]] {
      for {set cell [expr {$lo / $gcell + 1}]} {$cell * $gcell < $hi} {incr cell} {
        if {($cell % $worker_cells) in $worker_offsets} {
          lappend edges $axis [expr {$cell * $gcell}]
        }
      }
    }
    if {$edges eq {}} {
      continue
    }
    set boxes [wire_boxes $net]
    foreach {axis edge} $edges {
      set below 0
      set above 0
      foreach point $points {
        if {[lindex $point $axis] <= $edge} { set below 1 }
        if {[lindex $point $axis] >= $edge} { set above 1 }
      }
      if {$below && $above} {
        continue
      }
      # A wire on the pin on the side without the access point
      set other [expr {1 - $axis}]
      set pin_lo [lindex [list [$pin xMin] [$pin yMin]] $axis]
      set pin_hi [lindex [list [$pin xMax] [$pin yMax]] $axis]
      set side_lo [lindex [list [$pin xMin] [$pin yMin]] $other]
      set side_hi [lindex [list [$pin xMax] [$pin yMax]] $other]
      foreach box $boxes {
        set c0 [lindex $box $axis]
        set c1 [lindex $box [expr {$axis + 2}]]
        set o0 [lindex $box $other]
        set o1 [lindex $box [expr {$other + 2}]]
        if {$o1 < $side_lo || $o0 > $side_hi} {
          continue
        }
        if {($below && $c1 > $edge && $c0 <= $pin_hi) || ($above && $c0 < $edge && $c1 >= $pin_lo)} {
          dict set cut [$net getName] $net
          break
        }
      }
      if {[dict exists $cut [$net getName]]} {
        break
      }
    }
  }
}

dict for {name net} $cut {
  odb::dbWire_destroy [$net getWire]
}
puts "drt_edges: wires of [dict size $cut] nets removed"
