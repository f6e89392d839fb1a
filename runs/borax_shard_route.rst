Routing the shard
=================

The route stage takes the clock tree database of the shard to a routed and filled
database. Signals are routed on M2 to M6 and clocks on M4 to M6, below the M7 supply
pins, so that the top's M8 straps and its own wires can pass over the partition.

Congestion
----------

Global routing was judged before any detailed route. With the layer adjustments of
``flow/borax_shard/route.tcl`` (M2 0.45, M3 0.35, M4 0.25, M5 0.25, M6 0.30), the
first routes of run 13 overflowed by 6,980 tracks on 2,712 gcell edges, mostly at the
mouths of the gaps between the way SRAMs. The router's congestion rounds cleared that.

=======  ================  ==================
Layer    Usage, run 13     Direction
=======  ================  ==================
M2       13.6 %            horizontal
M3       29.9 %            vertical
M4       21.1 %            horizontal
M5       16.0 %            vertical
M6       17.6 %            horizontal
=======  ================  ==================

The tightest gcell is at (83.2, 73.0) um, beside the pin edge of the fourth way SRAM,
at 93% of what detailed routing can fill. Detailed routing ended with no violation in
every run, and sign-off's own router check and its DRC deck found none either.

With M5 derated by 0.30, like M6, the incremental global route after repair left one
gcell edge over capacity in the gap of the first SRAM pair (18 tracks used of 17),
though the router reported success. The stage now reads the router's congestion
report after the last global route, routes again from scratch where an edge is over,
and stops if one still is. With M5 derated by 0.25 no edge is over. The report is
written only where congestion is left, so it is deleted before each route.

Changes to the stage
--------------------

Three findings of the first sign-off changed the stage.

- Every switching port must meet a buffer before any logic. ``buffer_ports`` now runs
  on inputs and outputs before global routing (87 input and 120 output buffers in run
  13). The clock port already drives the root buffer of the tree alone.
- The testbench holds ``scan_out`` low in function mode, as the RTL ties it, while the
  stitched chains drove it from the last flop of each chain. The buffer that ends each
  chain is replaced by an AND gate with ``scan_en``, so shift is unchanged. The flow
  times the path from ``scan_en`` to ``scan_out`` for hold only, since the functional
  constraints hold ``scan_en`` at 0 and the shift mode times it under its 2 ns budgets.
- Filler cells of every threshold flavour are needed, since a row with LVT or SLVT
  cells takes no RVT filler. Only plain fillers are placed after routing, because the
  decap cells carry M1 obstructions that would sit on pin access wires.

Timing through the stage
------------------------

===============================  ============  ============  ========================
Point in run 13                  WNS at SS     Hold          Note
===============================  ============  ============  ========================
After the tree                   +15.7 ps      +10.0 ps      estimated wires
Global route, before repair      -54.3 ps      +6.8 ps       scan output gates load
                                                             the ``scan_en`` tree
Global route, after repair       +3.9 ps       +12.1 ps      686 hold buffers added
Extracted, before the ECO        +8.5 ps       +6.4 ps       flow's own extraction
Extracted, after the ECO         +8.5 ps       +12.1 ps      679 hold buffers added
Final                            +7.3 ps       +12.1 ps      three corners loaded
===============================  ============  ============  ========================

Hold repair at global routing reaches its 10 ps margin, and extraction takes 4 to
10 ps of it back. Flat timing at the top reads hold inside a partition a few ps worse
than the partition alone, so the ``eco`` stage repairs hold again on the extracted
wires with a margin of 8 ps (``eco_hold_margin``), and routes and fills the new
buffers. Its detailed route starts from about 30 violations around the new buffers
and ends with none. The ECO raised sign-off's hold from +3.5 ps (run 7) to +11.9 ps
(run 10). The shard now holds 3,001 hold buffers, 1,636 of them from the clock stage.

The kit's technology LEF has no antenna rules, so the antenna check after detailed
routing reports nothing, and no diode could be inserted. This was not checked by any
other means.
