Integration notes
=================

``gandera_ipr`` is a hard macro of about 300 x 200 um (it follows the
synthesized area until RTL freeze), placed twice on the decoder chip, once in
each decoder pipe. These notes are for the chip team that places it.

Placement and pins
------------------

The command link, the residual link, ``clk``, ``rst_n``, ``scan_en`` and
``scan_in`` are on the north edge, so the inverse-transform block belongs to
the north. The reconstruction link and ``scan_out`` are on the south edge,
toward the loop filter, with ``rec_data`` grouped by plane. ``xbus_in`` is on
the west edge and ``xbus_out`` on the east edge, both centred on the logic
band halfway between the south edge of the core and the foot of the macro
row. In final-12's pin order (placed at the floorplan, as in final-11) both buses are centred 56.82 um above the
south edge of the die (55.74 um above the core's), from 36.16 to 77.48 um. The memory interface therefore sits to
the west and the inter-prediction block to the east. Signal pins are on M4 and M5, and the
macro uses M1 to M7 for signals. M8 and M9 over the block are its supply
straps, and the chip's M8 and M9 grid must land on them.

Timing
------

The block is timed with its ports budgeted as the specification gives them,
counted from the mean clock arrival at the port registers.

================================= ================== ===================
Ports                             Outside the block  Mode
================================= ================== ===================
command, residual, ``rec_ready``,
``rst_n``                         376 ps input       func
``cmd_ready``, ``res_ready``,
``rec_*``                         423 ps output      func
``xbus_in``                       470 ps input       func
``xbus_out``                      470 ps output      func
every port                        2.0 ns             shift (5 ns clock)
================================= ================== ===================

Inputs are modelled as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded
with 10 fF. ``rec_ready`` is the one input with logic before its register (it
enables the output register). The pass-through has no reset and no stall,
and ``xbus_out`` follows ``xbus_in`` by exactly two cycles in func.

Reset, clock and test
---------------------

``rst_n`` is synchronous to ``clk`` and needs no synchronizer inside the
block, so the chip must drive it from the ``clk`` domain. The block may be
reset alone in mid-traffic. It then realigns both input links by picture
number and marks the first beat after the reset with ``rec_picture_start``,
which the loop filter must take as the start of a new picture.

``scan_en`` must be 0 in functional operation. In shift it holds every clock
gate open and links the 16 chains from ``scan_in`` to ``scan_out``. Each
chain stage inverts, since the scan flop has only an inverted output.

Views
-----

The hand-off views are the GDS, the LEF abstract, the netlist, the SPEF,
the func and shift constraints, the pin order, and Liberty timing models at
SS and FF. ``make handoff`` puts them in ``build/handoff``. The constraints
are the two mode files as sign-off reads them on the final database, func
with ``scan_en`` held at 0, written out with the port budgets resolved to
their reference pin. The timing models come from the func file without the
driving cell, since the chip drives the ports itself, and each is written
in a session with one corner loaded.

The views on record are final-15's (``runs/final-15.rst``), the layout of
the head RTL, written by ``make handoff`` within ``make eco-func-signoff``
from final-12's routed database after the functional ECO of the restart
rule, its mending stage and its swap stage. Every sign-off check of that
layout passes but the specification's throughput goals, which stay open,
so it is not signed off. Pins, pin order and outline are final-12's. The
port registers arrive within 43.4 ps of the mean register arrival at SS
(47.05 ps allowed), and the chip-level tree takes the block's clock
latency from these views.
