final-9: the fix ECO on final-8's routed database
=================================================

final-9 is final-8's routed database (``5_2_route_pre_eco.odb`` of the build
of commit 0e1daf8, RTL of 01d8b3f) taken through the new ECO stage
``ECO=fix``: ``flow/eco_extract.tcl`` and ``flow/eco_swap.tcl`` as before,
then ``flow/eco_fix.tcl``, and fill, final report, GDS and the sign-off run.
Every stage before the ECO kept its inputs, so ``make signoff
NUM_CORES=14 ECO=fix`` (the default of the working tree then) in a copy of
final-8's build started at the ECO stage. It did not get past the ECO's
detailed route, so final-9 has no final database and no sign-off run.

What the ECO does
-----------------

``flow/eco_fix.tcl`` reads the swap ECO's database with the parasitics of
the routed wires (one SPEF, read for each corner), and:

* hold: each endpoint whose hold slack is under 10 ps at either corner
  gets one ``HB2xp67_ASAP7_75t_L`` in front of its pin where its setup
  slack leaves 60 ps. 18 endpoints, from -14.53 ps (the final-8 scan hop)
  to +9.99 ps; a second round found none under 10 ps;
* slew: a signal net with a load within 3% of the 320 ps limit gets a
  buffer of its driver's size at the centre of the half of its loads
  farthest from the driver. Four nets: ``net15249`` of the plane 1
  reference file (42 of 83 loads moved), ``_08176_`` and ``net13998`` of
  the neighbour store (25 of 49, 57 of 113), ``net17405`` of the transpose
  (53 of 106). The clock net of ``u_line_buf[2]``'s SRAM (442.7 ps) is
  reported and left;
* port buffers: ``scan_in[14]`` gets a ``BUFx2`` in front of the scan flop
  it meets, at that flop;
* only the 23 new cells are legalised (the rest are locked around
  ``detailed_placement``; at most 11 um of displacement); the 46 changed
  nets are routed again, globally in the incremental mode with the flow's
  layers and capacities, and then by the detailed router with the flow's
  arguments; the database is written without extraction.

The refactored swap ECO (its procedures now in ``flow/eco_common.tcl``)
gave final-8's figures exactly: 49 cells on 24 paths and 11 slew drivers
made SLVT, 21,845 SLVT cells, setup +11.03 ps.

Attempts
--------

Each attempt ran the whole ECO stage again (extraction and swaps 4 min,
loading 10 min, edits 3 min, the router's pin access 9 min):

Before these, two dry runs (``ECO_FIX_DRY=1``, in a scratch copy of the
results) and one run in the build stopped on script errors: path ends read
after the design was timed again (a crash in ``get_property``), and a port
given where a net was wanted. The first dry run that reached its edits used
a slew margin of 10% and repeaters on clock nets: it picked 24 nets, put
three repeaters on the SRAM clock net and read -59.8 ps of hold and
-10.4 ps of setup before routing, so the margin became 3% and clock nets
are left.

1. The first port-buffer rule counted the ``HB`` delay cells at the
   ``xbus_in`` ports as logic and put 550 buffers in, each at its port; the
   guard before routing stopped it at -17.7 ps of hold on the path of
   ``scan_in[14]``, whose wire now hung behind the new buffer. Delay cells
   count as buffers now, as they do for sign-off, and the buffer goes in
   front of the bare cells, at their centre.
2. With one buffer, at the flop that ``scan_in[14]`` meets, the guard
   (then -5 ps) stopped it at -17.8 ps on the same path: the port's old
   parasitics no longer reach the moved pin, so its wire counts as nothing
   before routing, although the routed path only grows. The guard's hold
   bound became -30 ps (``ECO_HOLD_GUARD``), with the reason in the script.
3. Edits and guard passed (setup +11.03 ps; hold -17.8 ps on that same
   artefact, every other endpoint at +10.3 ps or more). The detailed
   router's first round reported 0 markers at 20%, 1,008 at 30%, and
   stopped at 40% (18 min 38 s, 46.9 GB)::

     [ERROR DRT-1231] Pin u_residual_path/g_dpcm\[1\].g_column\[2\].sums\[0\]\[6\]$_DFF_P_/SE does not have access point

   The script's retry read the pin from the error's text, but the Tcl error
   carries only ``DRT-1231``, so it stopped. The retry was taken out.
4. With the new cells kept two sites clear of their neighbours
   (``set_placement_padding``), the router reported 1,007 markers at 30%
   and stopped at 40% on the same pin (18 min 35 s). So no new cell took
   that pin's access point; the flop is not one the edits touched.

A look at that pin in final-8's routed database (one OpenROAD session
reading ``5_2_route_pre_eco.odb``): the flop sits at (139.428, 132.300) um,
and its ``SE`` pin, on ``net17794`` (73 pins), spans x = 139.639 to
140.678 um. That crosses x = 139.650 um, the edge between global-route
cells 244 and 245, which is a worker edge of the router's round 0 (every
seventh cell). The pin's only preferred access point lies at x = 139.653
um, 3 nm past the edge. No ECO cell lies within 3 um of the flop. This is
the case that stopped final-1's continuation (``runs/final-1.rst``) and
that ``flow/drt_edges.tcl`` mends by removing the wire of every such net
before the router starts (28,209 nets there), which would make the ECO's
route most of a detailed route. Why the router takes up that net at all is
not known: the 1,007 markers that it reports between 20% and 30% of the
round, on a database that its own last round left with none, were not
read.

``ECO=fix`` is not the flow's default, and final-8's database stays the
last one judged. Not run: the ECO with ``flow/drt_edges.tcl`` before its
router, or with only the nets of that pin's worker removed.

