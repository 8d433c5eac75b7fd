cts-5: leaves, port taps after the trim, and the delay stage
============================================================

Commit 07f87ea (RTL of e7e2bf5), ``make cts NUM_CORES=6`` on the placement
of place-3 (stamps of synthesis, floorplan and placement unchanged), with
the tail of the sign-off run of final-2 and a 2-thread scratch trial beside
it. The tree stage took 3,075 s: the tree 139 s, the hook up to the repair
about 830 s, the setup repair 745 s, the hold repair 772 s.
``flow/chain_ends.tcl`` is not in this run; it came into the tree stage
afterwards (``runs/cts-5-trial.rst``, trial E).

What changed from cts-4
-----------------------

* ``flow/regs_branch.tcl`` runs before ``flow/port_clock.tcl``.
* ``flow/port_clock.tcl``: a BUFx4 delay stage and a BUFx12f for each
  port register group, a second pass that corrects each group's tap by its
  measured arrival, and taps aimed 10 ps after the mean.
* ``flow/clock_leaves.tcl``: registers far from their leaf driver move to
  a nearer leaf of the same tree, and weak leaf drivers become BUFx12f.

Result
------

Figures from the flow's log of this run (``4_1_cts.log``), except the two
rows from our own timing of ``4_cts.odb`` (placement parasitics, one
corner at a time, as in ``runs/cts-5-trial.rst``).

========================================== ==================================
Figure                                     cts-5
========================================== ==================================
Register branch (regs_branch)              5 of 7 delay buffers taken out
Port registers at FF (port_clock)          221.6 to 257.1 ps, mean 239.3 ps,
                                           target 247.5 ps; the second pass
                                           moved 77 of 77 buffers
Leaves (clock_leaves)                      53 registers moved to a nearer
                                           leaf, 119 leaf drivers BUFx12f
Chain hops clocked >15 ps later at capture 1,818 before the restitch (worst
                                           105.8 ps), 0 after (worst
                                           10.0 ps)
Setup skew / hold skew (flow report)       318.6 ps / -243.8 ps
Setup endpoints below the 50 ps margin     1,051 before repair
Hold endpoints below the 15 ps margin      27,989; 198 hold buffers, then
                                           RSZ-0064 on one scan hop
                                           (``u_tu_sequencer/g_entry[5]``
                                           ``.x[8]`` SI, -28.6 ps)
After repair (placement parasitics)        setup +47.4 ps; hold -28.6 ps,
                                           TNS -151.6 ps
Ungated port registers against the mean    SS -46.9 to +28.8 ps, FF -19.8 to
(own timing)                               +15.0 ps; none over 47.1 ps
                                           (cts-4: 336 over at SS)
Clock pins over 60 ps (own timing, SS)     9 (cts-4: 391)
========================================== ==================================

What it decided
---------------

* At placement the ungated port registers meet sign-off's port skew limit
  at both corners; the scan chain ends, which sign-off counts as port
  registers too, are not moved in this run.
* The hold repair inserted 198 buffers against cts-4's 10,122 and
  stopped on one scan hop it could not mend; what the global-route
  repair leaves is in the next run.
* Global routing on this tree (``make grt NUM_CORES=12`` at 07f87ea,
  2,235 s): no overflow (M2 50.3%, M3 37.6%, M4 43.7% of capacity),
  1,236,311 um of global-route wire. Before the bounded repair setup read
  -31.3 ps (TNS -0.54 ns) and hold -36.9 ps (cts-4's global route: -94.0
  ps, -4.37 ns, -85.4 ps); after it setup +2.5 ps, TNS 0, hold +5.1 ps,
  with 52 buffers for slew and 119 hold buffers (flow log). Detailed
  routing has not run on it.
* With ``flow/chain_ends.tcl`` committed after this run, the tree stage's
  stamp no longer matches and a later ``make`` runs the tree again. The
  tree stage with it, up to the repair, gave the same port taps and leaves
  as this run and moved 12 of the 32 chain ends (scratch run of the
  committed scripts).
