Runs
====

One row for each run of the flow that decided something. Timing is func at
SS with the flow's parasitics (placement estimates before routing), hold at
FF. A record of each run stands beside this table.

========== ======== =============== ========= ========= ========= ============== ======== ========= ==================
Run        Commit   Stage reached   WNS (ps)  TNS (ns)  Hold      Overflow       DRC      Cells     Core, utilization
========== ======== =============== ========= ========= ========= ============== ======== ========= ==================
synth-1    03c16bd  synthesis       not timed                                             140,268   synthesis only
place-1    03c16bd  detailed place  -1,073    -3,645    not run   not run (GPL   not run  140,701   299.7 x 199.8 um,
                                                                  congestion                        49.6%
                                                                  1.03)
place-2    b339a8a  detailed place  -9.9      -0.12     not run   not run (GPL   not run  122,466   290.0 x 193.3 um,
                                                                  congestion                        49.4%
                                                                  1.08)
place-3    9866cec  detailed place  +4        0         not run   not run (GPL   not run  122,629   290.0 x 193.3 um,
                                                                  congestion                        49.4%
                                                                  1.07)
cts-1      1579fc4  clock tree and  +0.02     0         -103 ps   not run        not run  133,705   290.0 x 193.3 um
                    repair                              (flow),                           (140,160
                                                        -61.6 at                          with
                                                        FF alone                          taps)
route-1    b254297  global route;   -82.4     -8.49     no repair 0              51,645   133,705   290.0 x 193.3 um
                    detailed route                                               after
                    stopped in                                                   round 1
                    round 2
cts-2      3e13324  clock tree,     +19.9     0         -85.9 ps  not run        not run  139,263   290.0 x 193.3 um
                    chains                              (flow),
                    restitched,                         -85.2 at
                    repair with                         FF alone
                    50 ps margin
route-2a   3a99451  global route;   -37.3     not       -44.9 ps  0              not run  not       290.0 x 193.3 um
                    stopped in      (after    read      (-5.87                            counted
                    hold repair     setup               ns) when
                                    repair;             stopped
                                    -69.4
                                    before)
route-2b   468f87b  global route    -37.3     not       +1.6 ps   0              not run  not       290.0 x 193.3 um
                    and repair,     (as       read      at GR                             counted
                    stopped in      route-2a)           after
                    hold repair                         2,351 HB
                                                        buffers
cts-3      711e0a3  clock tree,     -18.5     not read  -68.0 ps  not run        not run  136,903   290.0 x 193.3 um
                    port registers  (flow);   (flow);   (flow),
                    on early taps,  -31.5     -3.04     -59.0
                    hold with HB    alone     alone     alone
                    cells
route-3    711e0a3, global route    -15.0     -0.13     +5.0 ps   0              36,674   137,209   290.0 x 193.3 um
           c0d4136  and repair;     (after    (after    at GR                    after
                    detailed route  repair;   repair)   after                    round 1
                    stopped in      -92.5               235 HB
                    round 2 (twice) before)             buffers
final-1    7bebd3c, detailed route  -20.9     -0.084    -4.0 ps   0              20,820   137,209   290.0 x 193.3 um,
           b84c80c  round 0, GDS,   (sign-off (sign-off at FF                    router;            52.6%
                    full sign-off   at SS)    at SS)    sign-off                 731 DRC,
                    run                                                          1,441
                                                                                 LVS
                                                                                 shorts
cts-4      e5628f4  clock tree,     +40.0     not read  -62.2 ps  not run        not run  not       290.0 x 193.3 um
                    register branch (flow)              (flow),                           counted
                    trimmed, fixed                      10,122
                    restitch                            hold
                                                        buffers
final-2    e5628f4, global route,   -3.4      -0.0056   -7.8 ps   0              20,481   137,605   290.0 x 193.3 um,
           6276bd5  detailed route  (sign-off (sign-off at FF                    router;            52.7%
                    round 0, GDS,   at SS)    at SS)    sign-off                 788 DRC,
                    full sign-off                                                1,420
                    run                                                          LVS
                                                                                 shorts
cts-5      07f87ea  clock tree,     +47.4     not read  -28.6 ps  not run        not run  not       290.0 x 193.3 um
                    leaves, port    (flow)              (flow),                           counted
                    taps after the                      198 hold
                    trim                                buffers
grt-5      07f87ea  global route    +2.5      0         +5.1 ps   0              not run  not       290.0 x 193.3 um
                    and repair on   (after    (after    after 119                         counted
                    cts-5           repair;   repair)   HB
                                    -31.3               buffers
                                    before)
cts-6      db5fd18  clock tree with +49.1     not read  -35.8 ps  not run        not run  not       290.0 x 193.3 um
                    scan chain      (flow)              (flow),                           counted
                    ends on port                        199 hold
                    buffers                             buffers
grt-6      7d53038  global route    +4.8      0         +5.0 ps   0              not run  not       290.0 x 193.3 um
                    and repair with (after    (after    after 212                         counted
                    margins         repair;   repair)   HB
                                    -67.9               buffers
                                    before)
final-3    7d53038, detailed route  -5.8      -0.0058   +4.3 ps   0              20,302   138,189   290.0 x 193.3 um,
           7ce9d66  round 0, GDS,   (sign-off (sign-off (worst                   router;            52.8%
                    full sign-off   at SS)    at SS)    corner,                  763 DRC,
                    run                                 sign-off)                1,420
                                                                                 LVS
                                                                                 shorts
final-4    7ce9d66  final-3 with    passes    0         passes    0              GDS       138,189  290.0 x 193.3 um
                    the SLVT swap   (sign-              (sign-                   misses
                    ECO, sign-off   off)                off)                     24
                    but routing                                                  shapes
final-5    08693d5  every detailed  +2.7      0         +2.2 ps   0              none:     138,189  290.0 x 193.3 um,
                    route round,    (sign-off (sign-off (FF,                     router,            53.1%
                    GDS, full       at SS)    at SS)    sign-off)                DRC and
                    sign-off run                                                 LVS pass
final-7    d8a2ff0  final-5 with    +10.5     0         +2.2 ps   0              none      138,189  290.0 x 193.3 um,
                    the swap ECO,   (sign-              (sign-                                      53.1%
                    full sign-off   off)                off)
synth-2    cab4ee5  synthesis       not timed                                             125,963   synthesis only
synth-3    9eab4d9  floorplan       +79.6     0         not run   not run        not run  128,049   floorplan only
grt-8      a9ba843  global route;   -15.1     -0.036    -23.5 ps  0              not run  136,344   290.0 x 193.3 um
           (tree    hold repair     (after    (after    (after
           stage    moved there;    repair)   repair)   1,431 HB
           hold     detailed route                      buffers)
           repair   stopped
           taken
           out)
grt-9      5bec2d3  global route    +5.3      0         +15.0 ps  0              not run  139,774   290.0 x 193.3 um
           (RTL of  and repair      (after    (after    (after
           9eab4d9)                 repair)   repair)   198 HB
                                                        buffers)
final-8    0e1daf8  every detailed  +3.8 (GR  0 (GR     +9.9 at   0              0 router 141,888   293.2 x 195.5 um,
           (RTL of  route round,    repair);  repair)   GR; -14.5 (1,271,096 um) markers; (after    52.3% (GR
           01d8b3f) swap ECO, GDS,  +11.0               (ECO                     DRC and  GR and    and final)
                    full sign-off   (sign-              session);                LVS pass at the
                    run: fails on   off)                -14.5 at                          end)
                    one hold hop                        SS (sign-
                    and slew                            off)
final-9    (see     fix ECO on      +11.0     0         +10.3     not run        stopped  141,911   293.2 x 195.5 um
           record)  final-8;        (before   (before   (before                  in round
                    detailed route  routing)  routing)  routing,                 0 (DRT-
                    stopped                             but one                  1231)
                                                        artefact)
final-10   46605a1  fix ECO on      +10.06    0         +7.5 at   0              0 router 141,911   293.2 x 195.5 um,
           (final-8 final-8's       (sign-    (sign-    FF (sign-                markers; (end)     52.4% (end)
           build)   routed          off)      off)      off)                     DRC and
                    database,                                                    LVS pass
                    GDS, full
                    sign-off run:
                    SIGNOFF OPEN
                    (goals only)
grt-10     f5d3b71  global route    -0.49     -0.85     -14.7 ps  0              not run  143,298   293.2 x 195.5 um
           (RTL of  and repair,     (after    (after    (after    (1,306,204 um)          (after
           95aa625) mended RTL      repair)   repair)   784 hold                          GR)
                                                        buffers)
final-11   70297ce  grt-10's        +12.0     0         +1.6 at   0              0 router 143,298   293.2 x 195.5 um,
           (RTL of  routed          (sign-    (sign-    SS, +4.2                 markers; (end)     52.7% (end)
           95aa625) database, swap  off)      off)      at FF                    1 M4
                    ECO, GDS,                           (sign-                   corner
                    sign-off run:                       off)                     spacing
                    fails on                                                     at sign-
                    clocks,                                                      off; DRC
                    electrical,                                                  and LVS
                    routing                                                      pass
final-12   c5bce34, grt-10's        +10.6     0         +7.1 at   0              0 router 143,334   293.2 x 195.5 um,
           fa2b8f7  routed          (sign-    (sign-    FF, +15.8                markers; (end)     52.7% (end)
           (RTL of  database, fix   off)      off)      at SS                    none at
           95aa625) ECO with clock                      (sign-                   sign-
                    edits, clock                        off)                     off; DRC
                    swap, GDS,                                                   and LVS
                    sign-off OPEN                                                pass
                    (only the
                    goals open)
final-13   ec60898, final-12's      -160.7    -1.085    +9.06     0              0 router 143,322   293.2 x 195.5 um
           d892d6d  routed          (final    (final    (ECO      (incremental)  markers  (patch)
           (head    database, the   report)   report)   session,                          
           RTL)     functional ECO                      before                            
                    of the restart                      routing)                          
                    rule, GDS; its                                                        
                    split step not
                    routed; equiv
                    fails on 3
                    registers
final-14   c1a606f, final-12's      +13.3     0         +9.5 at   0              0 router 143,226   293.2 x 195.5 um,
           and the  routed          (sign-    (sign-    FF, +15.4 (incremental)  markers; (end)     52.7% (end)
           commit   database, the   off)      off)      at SS                    none at
           of its   proven                              (sign-                   sign-
           record   functional ECO                      off)                     off; DRC
           (head    of the restart                                               and LVS
           RTL)     rule, swap                                                   pass
                    stage, GDS,
                    sign-off FAIL:
                    slew (4 pins),
                    clock slew (5)
final-15   2607838  final-14's      +11.1     0         +9.8 at   0              0 router 143,228   293.2 x 195.5 um,
           (head    routed          (sign-    (sign-    FF, +15.4 (incremental)  markers; (end)     52.7% (end)
           RTL)     database        off)      off)      at SS                    none at
                    mended: reset                       (sign-                   sign-
                    inverter, clock                     off)                     off; DRC
                    repeater, scan                                               and LVS
                    balance; swap                                                pass
                    stage, GDS,
                    sign-off OPEN
                    (goals only)
========== ======== =============== ========= ========= ========= ============== ======== ========= ==================

Records:

* ``trial_synthesis.rst``: cell count by unit against the estimate, and the
  lane decision
* ``place-1.rst``: first placement, the fill's 2 ns path
* ``place-2.rst``: the streaming fill, func WNS -9.9 ps at placement
* ``place-3.rst``: the carry-save residual path, setup met at placement
* ``cts-1.rst``: the first clock tree, SRAM clocks on the register tree,
  hold on the scan inputs
* ``route-1.rst``: global route without overflow, and a first detailed
  route that packs M2
* ``cts-2.rst``: chains stitched again by clock arrival, setup repaired
  with margin, the port registers' late clock
* ``route-2.rst``: global route with the new layer adjustments, and the
  bounded repair after it
* ``cts-3.rst``: port registers on early taps, the fast-corner restitch,
  HB cells at the tree's hold repair, and the trial that trims the
  register branch
* ``route-3.rst``: global route and its repair on cts-3, and the detailed
  route
* ``final-1.rst``: the first GDS and the whole sign-off run, the router's
  stop on a pin across a worker edge, and the restitch fault that equiv
  found
* ``cts-4.rst``: the tree stage with the fixed restitch and the register
  branch trimmed
* ``final-2.rst``: the routed database with the fixed restitch and the
  whole sign-off run; equivalence, the gate-level bench, power and IR
  drop pass
* ``cts-5-trial.rst``: scratch trees for the clock slew at the leaves and
  the port registers' taps, and the scan chain ends
* ``cts-5.rst``: the tree stage with the leaves fixed and the port taps
  after the register branch trim
* ``cts-6.rst``: the tree stage with the scan chain ends on port buffers,
  and global routing with repair margins
* ``final-3.rst``: the routed database on cts-6 and its whole sign-off run
  (hold passes), and final-4 with the SLVT swap ECO
* ``final-5.rst``: the same database through every round of the detailed
  router; routing, DRC, LVS, setup and hold pass at sign-off
* ``synth-2.rst``: register arrays mapped before synthesis and constant
  flops tied off in the RTL, so that the rtl check can pair the flops
* ``cts-7-trial.rst``: scratch trees with the chain ends taken off the
  gates and the leaf drivers moved onto their sinks, judged at the tree
  stage
* ``synth-3.rst``: the throughput changes at synthesis and floorplan, the
  array placement and the next start moved onto registers
* ``grt-8.rst``: synth-2 and the cts-7 tree stage taken to global routing,
  with the hold repair left to global routing
* ``grt-9.rst``: the throughput RTL taken to global routing, both repair
  margins met
* ``final-8.rst``: make signoff from an empty build at the head, through
  every detailed-route round and the swap ECO; the rtl check on its tree
  stage, and the whole sign-off run (hold on one scan hop, slew on three
  nets, one bare scan input)
* ``final-9.rst``: the fix ECO (delay cells, split loads, a port buffer)
  on final-8's routed database; its detailed route stops on a pin without
  an access point in its first round
* ``final-10.rst``: the fix ECO on final-8's routed database with the
  wires across router worker edges removed first; every round of its route
  ends, and the sign-off run passes every check but the open goals
* ``pairs-1.rst``: the TU-pair sweep over every pair of modes, and the
  worst throughput figures it gives
* ``pairs-2.rst``: the width-32 pair with strong smoothing on (385 cycles),
  and the sweep over configuration bits and TU flags
* ``grt-10.rst``: the RTL with the four mends of this round from an empty
  build to global routing and its repairs
* ``final-11.rst``: grt-10's routed database through the swap ECO, the GDS
  and a sign-off run (setup and hold pass; clocks, electrical and one
  routing marker fail)

* ``final-12.rst``: grt-10's routed database through the fix ECO with the
  clock edits and the clock swap: the dry runs that set the edits, the
  route, both sign-off runs (the second OPEN, only the goals open)
* ``final-13.rst``: the head RTL's restart rule as a functional ECO on
  final-12's routed database: the patch by function, its route, the reset
  tree that the patch slowed (-160.7 ps), and the split step whose route
  was stopped
* ``final-14.rst``: the same ECO with every kept register and reused net
  proven by ABC and new reads of the reset tree moved to its nearest net:
  the patch, the route, the swap stage and the sign-off run (equiv and
  setup pass; data slew at four pins and clock slew at five fail)
* ``final-15.rst``: final-14's route mended by ``flow/eco_mend.tcl``: an
  inverter from the reset tree for the far reads of the inverted reset, a
  repeater on the long ``fill_tu`` clock leaf and four scan flops moved into
  the short chain, routed again, then the swap stage and the sign-off runs
  (every check passes but the goals)