place-2: placement with the streaming fill
==========================================

Commit b339a8a, ``make place`` with 8 threads (synthesis 14 minutes,
floorplan 6, placement 48). The only change from place-1 that matters is the
reference fill, which now streams the neighbour chunks in substitution order
instead of staging a line of 3,096 flops. The residual path is still the one
of place-1.

The core shrank with the synthesized area, from 299.7 x 199.8 um to
290.0 x 193.3 um. The placed design holds 122,466 cells without taps and
fill (6,455 taps), 17,331 scan flops in 16 chains of 1,083 and 1,084, and
13.8% SLVT cells. Utilization is 49.4%. The floorplan check passed every
item, and the early sign-off run passed lock, placement, exceptions,
constrained and sdc. The placer's final weighted congestion was 1.08
(GPL-1005), and global routing was not run.

Timing at SS with placement parasitics and ``scan_en`` held at 0:

========================== =========== =========== ==================================================
Unit                       place-1     place-2     Worst endpoint in place-2
========================== =========== =========== ==================================================
``u_predictor/u_ref_fill``  -1,073     +66         ``previous[7]/D``
``u_residual_path``        -108        -10         ``g_dpcm[2].g_column[6].sums[1][18]/D``
``u_tu_sequencer``         +32         +57         ``u_line_buf[2]`` address
``u_recon``                +64         +60         ``hold_data`` of the residual path
lanes                      +92         +86         ``g_lane[0].u_pred_lane/sum_cd[14]``
``u_xbus_pipe``            +196        +227        ``xbus_out`` port
Whole design, WNS / TNS    -1,073 ps   -9.9 ps     TNS -0.12 ns
========================== =========== =========== ==================================================

Func WNS is within 1.1% of the period, inside the 5% that the trial
placement was to reach. The flow's own report, which leaves ``scan_en`` free
at the functional budget, reads -39 ps because the enable's buffer tree to
17,331 SE pins is timed there; sign-off holds ``scan_en`` at 0 in func.

The ten failing endpoints are vertical-DPCM column sums, fed by the
residual path's head select. The residual path has since been rewritten to
keep stage 1 in carry-save form (commit f66e525), and place-3 measures it.

.. image:: images/place-2.png

The picture shows placement density, with the macro row at the top, the open
channel of logic in its middle and the three transpose banks below it.

After this run the floorplan check gained two items, macro legality and
supply connections. On this database the second one failed: 13,468 supply
pins of cells that placement repair added were on no net, since the flow
connects supplies again only at its final report. A hook after detailed
placement now runs ``global_connect``, and the same database with it
applied passes every item.
