place-1: first placement of the full design
===========================================

Commit 03c16bd (RTL of 02:51), ``make place`` with 8 threads. Synthesis took
15 minutes, the floorplan 6, and placement about 50, of which timing-driven
global placement with its repair was 37.

The placed database holds 140,701 cells on rows, taps included, at 49.6%
utilization of a 299.7 x 199.8 um core. The floorplan check passed every
item (utilization, aspect ratio, keep-outs, pin sides, macro orientation, 16
chains of 1,162 and 1,163 flops, layers M2 to M7), and the early sign-off
run passed lock, placement (taps), exceptions, constrained and sdc.

Timing at SS with placement parasitics and ``scan_en`` held at 0, by unit:

========================== =========== ==================================================
Unit                       WNS (ps)    Worst endpoint
========================== =========== ==================================================
``u_predictor/u_ref_fill``  -1,073     ``line[1589]/D``, from the TU registers
``u_residual_path``        -108        ``stage1_data[0][19]/D`` (DPCM sum)
``u_tu_sequencer``         +32         ``u_line_buf[2]`` address
``u_recon``                +64         ``store_data[74]`` of the sequencer
lanes                      +92         ``g_lane[2].u_pred_lane/sum_ab[14]``
``u_xbus_pipe``            +196        ``xbus_out[21]`` port
========================== =========== ==================================================

Whole design: WNS -1,073 ps, TNS -3,645 ns. The placer's final weighted
congestion was 1.03 (GPL-1005), and global routing was not run.

The fill staged all 129 neighbour samples of each plane in a line of 3,096
flops and shifted it through substitution and filtering, with the stall
decision feeding the enable of the whole line. That path had about 2 ns of
logic. The fill was rewritten to stream the neighbour chunks in
substitution order (commit after 03c16bd, "Reference fill streams chunks"),
which took the unit from -1,125 ps to +213 ps in an unplaced synthesis and
removed 1,556 flops. The residual path's stage 1 is being rebalanced.

.. image:: images/place-1.png
