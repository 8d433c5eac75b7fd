# Delay on the register branch of the tree, trimmed by setup
#
# The tree builder puts the ungated flops on a branch of their own
# (clkbuf_regs_0_clk) and delays it with a chain of delay buffers to match
# the gated branches, whose latency it estimates before they are built. On
# the tree of route-3 the chain had seven BUFx8 (about 190 ps at SS), and
# ungated registers that fan out into the gated DPCM sums were clocked up to
# 160 ps after them at SS. A trial on that database took setup from -31.5 ps
# (TNS -3.04 ns, 220 endpoints) to -15.6 ps (TNS -0.04 ns, 11 endpoints)
# by taking out the two delay buffers nearest the branch, with hold
# violators at FF 219 to 207; four or six buffers out made both worse again.
#
# Here the chain's buffers nearest the branch are taken out one at a time
# while setup TNS improves and hold WNS (both over the two corners) does not fall by more
# than 1 ps; the last step that fails is undone by putting a buffer of the
# same master back on the same net. Sourced before port_clock.tcl, which
# taps the trimmed tree, and before scan_restitch.tcl, so that the chains
# are stitched by the final arrivals.

set block [ord::get_db_block]
set branch [$block findInst clkbuf_regs_0_clk]
if {$branch eq "NULL"} {
  error "regs_branch: no register branch (clkbuf_regs_0_clk) in the tree"
}

proc regs_branch_chain {block branch} {
  set chain {}
  set net [[$branch findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match delaybuf* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# With placement parasitics each step estimates them again; on an extracted
# database (the ECO stage sets ::regs_branch_estimate 0) the surviving net
# keeps its extracted parasitics.
if {![info exists ::regs_branch_estimate]} {
  set ::regs_branch_estimate 1
}

proc regs_branch_figures {} {
  if {$::regs_branch_estimate} {
    estimate_parasitics -placement
  }
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  return [list [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

set chain [regs_branch_chain $block $branch]
puts "regs_branch: [llength $chain] delay buffers ahead of the register branch"
lassign [regs_branch_figures] best_tns best_hold
puts [format "regs_branch: 0 out, setup TNS %.1f ps, hold WNS %.1f ps" $best_tns $best_hold]
set removed 0
foreach inst $chain {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set out_net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]]
  set loads [get_pins -of_objects $out_net -filter "direction==input"]
  remove_buffers $name
  lassign [regs_branch_figures] tns hold
  puts [format "regs_branch: %d out, setup TNS %.1f ps, hold WNS %.1f ps" [expr {$removed + 1}] $tns $hold]
  if {$tns > $best_tns && $hold >= $best_hold - 1.0} {
    set best_tns $tns
    set best_hold $hold
    incr removed
    continue
  }
  # Undo: a buffer of the same master in front of the same loads
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name
  lassign [regs_branch_figures] tns hold
  puts [format "regs_branch: put back %s, setup TNS %.1f ps, hold WNS %.1f ps" $name $tns $hold]
  break
}
puts "regs_branch: $removed delay buffers taken out"
