cts-4: the fixed restitch and the register branch trim in the tree stage
========================================================================

Commit e5628f4 (RTL of e7e2bf5), ``make cts`` with 12 threads on the
placement of place-3 (the stamps of synthesis, floorplan and placement were
unchanged). The tree stage took 2,996 s: the tree 56 s, the hook up to the
repair about 880 s, the setup repair 993 s, the hold repair 649 s.

What changed from cts-3
-----------------------

* ``flow/scan_restitch.tcl`` gives each ``scan_out`` port a BUFx4 of its
  own on the chain's new last flop instead of moving the old path to the
  port (the fault that sign-off's equiv found on final-1).
* ``flow/regs_branch.tcl`` runs in the tree stage, after
  ``flow/port_clock.tcl`` and before the restitch.

Result
------

Figures are from the flow's log of this run (``4_1_cts.log``), except where
a line names another source.

========================================== ==================================
Figure                                     cts-4
========================================== ==================================
Port registers at FF (port_clock)          205.7 to 257.1 ps, mean 224.7 ps,
                                           target 240.4 ps (as cts-3)
Register branch (regs_branch)              7 delay buffers; setup TNS from
                                           -29.70 ns to -2.41 ns with 5 out
                                           (the sixth put back at -2.51 ns)
Chain hops clocked >15 ps later at capture 1,797 before the restitch (worst
                                           110.3 ps), 0 after (worst
                                           10.0 ps)
Scan hop wire (Manhattan)                  75,453 um before, 80,766 um after
Setup skew / hold skew (flow report)       314.4 ps / -255.0 ps
Setup endpoints below the 50 ps margin     1,108 before repair
Hold endpoints below the 15 ps margin      28,110; 10,122 hold buffers
After repair (placement parasitics)        setup +40.0 ps, hold -62.2 ps
Sign-off equiv on 4_cts.odb                pass (6 of 6 items; the same
                                           configuration with the database
                                           pointed at the stage's)
========================================== ==================================

What it decided
---------------

* The restitch fix holds in the flow: equivalence to the synthesized
  netlist passes on the tree stage's database, where cts-3's failed on 15
  ``sum_ab`` registers of plane 1 lane 3.
* regs_branch's hold guard did not act: the hold WNS that it watches
  stood at -394.1 ps at every step, set by the scan hops that the restitch
  mends only after it, so setup TNS alone decided the trim. Not changed.
* The tree was taken on to global routing and detailed routing in route-4.
