Cluster top: sign-off
=====================

The routed top was judged with ``signoff run signoff/borax_cluster.toml``. The GDS
holds the top's cells and wires with the partition's own GDS merged four times. The
top's own cells number about 53,000 after routing, of which some 12,700 are hold
buffers.

Shift mode
----------

The first full run (``borax_cluster_full``, on the first routed layout) failed setup
in the shift mode on 11,389 scan enable pins and 113 scan outputs:

::

    fail setup/shift/SS: -2.9925 ns (at least 0), scan_en to u_response3.g_queue[2].u_queue.g_entry[0].data_q[66]$_DFF_P_/SE; 11389 of 34883 endpoints miss
    fail output_setup/shift/SS: -4.8102 ns (at least 0), scan_en to scan_out[112]; 113 of 475 endpoints miss

``scan_en`` has an input delay on each clock, so that the flops of each domain are
timed against their own clock. The bounds of the AHB crossing were given from clock to
clock, so the fabric clock's launch of ``scan_en`` took the 909 ps crossing bound to
every core-clock scan flop and scan output. In ``constraints/borax_cluster_shift.sdc``
the two bounds now start at the registers of each domain. The path from ``scan_en``
through the scan output gates to ``scan_out`` then still missed by 0.52 ns on the core
clock's launch. It takes 1.5 ns through the scan enable tree and the partitions'
gates, and the 2 ns port budgets leave 1 ns of the 5 ns period. The shift SDC gives it
two shift periods, on the ground that the tester raises ``scan_en`` a shift cycle
before its first strobe of the scan outputs. That is a statement about the tester
which the test specification must confirm. On the same layout, a timing session of
the shift mode at SS read +414 ps of setup and +35.6 ps of hold with the new SDC.

Electrical and setup
--------------------

The second run (on a layout placed again on the partition views of 09:02) met shift
but found seven clock-to-output slews of the egress registers over the 320 ps limit
and four setup ends 0.6 ps short, all from the ``pipe*_rsp_ready`` ports:

::

    fail slew/func/SS: 7 pins over; worst u_egress2.data_q[35]$_DFF_P_/SI 0.3472 ns (at most 0.32)
    fail setup/func/SS: -0.00064 ns (at least 0), pipe3_rsp_ready to u_response0.g_queue[3].u_queue.room_q$_DFF_P_/D; 4 of 23494 endpoints miss

The route stage routes globally once more from scratch when its incremental route
leaves congestion, and some wires come out longer than its repair saw. The ECO stage
now runs ``repair_design`` and a setup repair on the extracted wires ahead of its
hold repair (``eco_repair`` in ``flow/borax_cluster/route.tcl``).

Layout checks of the final layout
---------------------------------

The final layout was judged with every group but ``drc``, ``bench``, ``coverage``,
``mutants``, ``rtl`` and ``equiv`` (``--only``, into ``borax_cluster_layout``). The
RTL and bench groups passed in the first full run on the same synthesized netlist.
The full run's ``drc`` cuts the merged GDS into 185 windows, and the first run
finished 16 of them in about 20 minutes, so no DRC result stands for the final
layout.

==================  =========  ==============================================================
Group               Verdict    Figure or first failure
==================  =========  ==============================================================
slack               pass       setup +14.3 ps at SS, hold +12.8 ps at FF (function mode)
electrical          pass       19 of 19
lvs                 pass       7 of 7
power               pass       4 of 4
placement, grid,    pass
macros, corners,
parasitics
routing             fail       4 spacing faults of the router on M4 and M5
ir                  fail       VDD 3.58%, VSS 5.79% (at most 1.9%) at ``u_insert.u_queue``
crossings           fail       ``core_reset_first_stage`` feeds 17 flops, not one
gatesim             fail       every test, on the synthesized netlist too
==================  =========  ==============================================================

The drop peaks at the insert queue's register file, which stands under the keep-out,
where the M8 and M9 mesh and the bumps stop. ``borax_cluster_ir_vdd.png`` and
``borax_cluster_ir_vss.png`` show the worst drop of the cell pins in each 1 um square
(blue none, red the worst). The east region beside the keep-out is the only part far
from a bump.

The reset crossing fails on the RTL, which takes the second stage and its 16 copies
(``ingress_reset_n``, ``egress_reset_n``, ``request_reset_n``, ``shard_east_reset_n``)
from the first stage. Gate-level simulation fails from the first run on, with the same
message on the synthesized and the final netlist (``pipe 1 response valid fell before
its transfer``), so it is not a matter of the layout.

Whole run from a clean checkout
-------------------------------

``make signoff`` at commit ``34467bc`` built both levels from a fresh clone, gave
``SIGNOFF PASS borax_shard`` and then judged the top with every check, DRC included
(``borax_cluster_full``, 47 minutes at 8 threads; the deck's 185 windows ended between
14:20 and 14:54 UTC):

::

    OPEN  ir           0 of 2 items passed, 1167 s
            fail drop/VDD: 2.8849 % (at most 1.9), 20.2 mV at load_slew13654 (265.545, 141.75)
            fail drop/VSS: 4.355 % (at most 1.9), 30.5 mV at clkbuf_3_1__f_clk_core (199.044, 140.4)
    OPEN  drc          3 of 6 items passed, 2837 s
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (135.44, 141.15) in borax_cluster, ...
            fail rule/M6.W.2: 368 of 'Max. vertical width of M6 : 640nm' at (32.70, 20.00) in borax_cluster, ...
            fail rule/V7.M7.EN.1: 115 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN borax_cluster (not signed off): 27 passed; open: ir, drc, record

Setup is +12.0 ps and hold +11.4 ps, the bench gives 11 edges of latency and 3.156
lookups per cycle, and 27 of 30 mutants are caught (18 of 20 in control logic).
The crossing check passes now that the top's reset copies sit behind a full two-flop
synchronizer, and levels passes on the partition's own run of the same GDS.

The DRC markers come from the grid. pdngen's M5-to-M8 via stacks take the height of
the 2 um M8 strap, so their M6 is a vertical bar 1.9 um tall, where M6 allows 0.64 um
across its direction, and their M7 is 32 nm wide around a 32 nm V7. A trial floorplan
with ``add_pdn_connect -max_rows 6`` on the M5-to-M8 connects gave stacks whose M6 is
0.42 to 0.44 um tall, within M6.W.2, but whose M7 still ends flush with the outer V7
cuts (0.032 x 0.422 um around six cuts on a 0.078 um pitch), so V7.M7.EN.1 would stay.
That was read from the trial's via definitions only; the trial was not routed or run
through DRC, and the stacks need a V7 enclosure of their own before the grid is
changed. The two
M6.AUX.3 markers are the end of the M6 strap at the north vertical channel against
``u_shard1``'s corner, which the router also reports. The drop is analysed in
``borax_cluster_grid.rst``.
