Cluster top: routing
====================

The route stage takes the top from its clock tree database through port buffers, the
scan output gates, global routing with repair, detailed routing and fill. The ECO
stage repairs hold on extracted wires and routes the new buffers, and the final stage
extracts and reports at three corners. All runs read the partition's routed views in
``build/borax_shard/views`` and the same synthesized netlist.

Four runs of ``make route LEVEL=borax_cluster`` failed before one reached the GDS.
Each taught one thing about the floorplan or the router.

Crosstalk buffers
-----------------

The first run stopped at the incremental global route after repair:

::

    [INFO RSZ-9972] Found 5640 net(s) into or over blocks that need sharper edges.
    Total          2962959        994235           33.56%            14 / 24 / 2490
    [ERROR GRT-0232] Routing congestion too high.

The router's design repair buffers nets into hardened blocks against crosstalk, which
no limit of the sign-off asks for. It put some 1,500 ``load_slew`` buffers into the
repeater islands and the vertical channels, 450 of them around the south island, up
to 748% of the tracks there. With the cures turned off for the top
(``tools/hooks/borax_cluster``), the same repair added 106 buffers and the route
closed.

Mirrored partitions off the track grid
--------------------------------------

The second run stopped in detailed routing:

::

    [ERROR DRT-0073] No access point for u_shard2/newflow_slot[0] (borax_shard).
    562 pins have none (borax_shard/clk_core FS: 2, ...

Every pin of both south copies (281 each) was unreachable. Their pins are on the
partition's own M5 tracks, and the south row stood at x 64.038 um, 6 nm off the M5
grid of 48 nm. ``floorplan.tcl`` now puts every copy on that grid, so the south row
moves 6 nm west (``u_shard2`` at 64.032 um, ``u_shard3`` at 199.632 um).

Rails against the partitions
----------------------------

The third run routed with 2,895 violations, all but five of them on VDD and VSS:
1,929 spacing faults and 962 shorts on M1 and M2, in columns at x 129.6, 135.6 and
193.6 um. The rows of the vertical channels were cut at the partitions' edges and
ended 0 to 12 nm from the partition obstruction, so the rails along them did too.
``macro_halo`` in ``setup.tcl`` now stops the rows 0.1 um short of every partition,
and the next route left five violations.

Global route check
------------------

The route stage now fails when the router's congestion report lists any gcell edge.
At the top, global routing leaves about 120 edges over the capacity that the 10%
cut (30% on M2 and 20% on M3 in the regions) leaves, and the router states that all
have free tracks:

::

    [INFO GRT-9010] 133 gcell edges exceed the adjusted capacity by 141 tracks; all have free tracks.
    flow: global routing left 117 gcell edges over capacity, at most 150 allowed

Most of them lie where gcells straddle the pin edges of the two table SRAMs and keep
1 to 3 tracks. A run with a 5% cut, and none at all between the SRAMs, left 209 such
edges, so the cuts stay. ``route.tcl`` sets ``overflow_edges_allowed`` to 150, which
``run_route.tcl`` and ``run_eco.tcl`` now read (0 when a level does not set it).

Scan outputs and timing margins
-------------------------------

The buffer that ends each of the top's own 41 scan chains becomes an AND gate with
``scan_en``, since the testbench holds the scan outputs low in function mode. In the
first routed layout the flow's extraction read the input paths from the
``pipe*_rsp_ready`` ports 14.9 ps short of setup at SS (two hold buffers sit on each),
and sign-off read one of them 3.8 ps short. A run whose repairs on global routes kept
a setup margin of 20 ps met +20.5 ps there, but its detailed route had not closed its
last four violations after 12 minutes (against 81 s without the margin) and was
stopped. The margin was taken out again. The ECO stage now repairs slews and setup
on the extracted wires instead, ahead of its hold repair (``eco_repair`` in
``route.tcl``, which ``run_eco.tcl`` calls as a level step).

Results
-------

The layout that went to sign-off, by stage. Setup is at SS, hold the worst of the
repaired corners (SS and FF), on estimated wires up to the clock stage, on global
routes in the route stage and extracted from the ECO on. Overflow counts the gcell
edges over the capacity that the cuts leave (none has fewer free tracks than wires),
DRC the router's violations, area the standard-cell area.

==========================  ========  ========  =======  ========  =====  ==========
Stage                       WNS (ps)  TNS (ps)  Hold     Overflow  DRC    Area (um2)
==========================  ========  ========  =======  ========  =====  ==========
place                       +66.6     0         n/a      n/a       n/a    n/a
clock                       +0.1      0         +10.0    n/a       n/a    n/a
global route, before        -113.6    -7,604.2  -24.3    77        n/a    n/a
repair
global route, repaired      -39.1     -58.2     +11.8    58        n/a    n/a
routed, extracted           -9.8      n/a       +4.8     58        5      n/a
ECO                         +16.0     0         +13.7    58        5      n/a
final, three corners        +17.3     0         -14.3    58        5      8,029.0
==========================  ========  ========  =======  ========  =====  ==========

The final hold of -14.3 ps is the flow's reading at the typical corner, which the
repairs do not load. Utilization over the placeable area was 51.93% placed, 56.84%
after the clock tree and 59.98% at the end. Hold repair added 7,802 buffers in the
clock stage, 3,565 on global routes and 1,312 in the ECO (12,577 in the final
netlist, of 52,878 standard cells). SLVT cells are 2.48% of them.

The five router violations are spacing faults that every route left in the same
places: ``rst_core_n`` on M4 against the west edge of ``u_shard2``, two signal wires
against VDD strap ends on M5 just above the channel's south edge (x 124.4 and
140.7 um), a VSS wire on M6 at the south-west corner of ``u_shard1``, and a signal
wire against a VSS strap end on M5 at (189.4, 141.3) um. They were not cleared.

The flow is not repeatable from run to run. Two route stages from one clock tree
database gave -143.3 and -170.2 ps before repair, and one of them failed the global
route check with 160 edges. The layout above comes from the second of two runs from
synthesis on the same inputs.
