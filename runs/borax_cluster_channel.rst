Cluster top: congestion in the horizontal channel
==================================================

The placed top was global-routed in a session of its own (``global_route
-allow_congestion``, no layer adjustments, the same settings as the first global
route of the top), and the router's guides were counted column by column through the
horizontal channel. Three runs are compared: the flow as it stood, the run with the
tie and scan fixes, and the run with the south island cut back. All read the
partition views in ``build/borax_shard/views`` as they stood (written from the partition's final database, 129.60 um square), so the
outline is 329.238 x 271.08 um and the channel 11.88 um high, with 762 horizontal
tracks on M2, M4 and M6. Figures rest on those views and on the typical-only SRAM
models, and are estimates.

Cause
-----

The partition abstract blocks M1 to M7 over its whole area, so every wire between
the west and the east half of the top runs through the channel. From x 199.6 to
265.2 um, where ``u_shard1`` stands above ``u_shard3``, the channel is also the only
way into the east region. The first run overflowed there:

::

    M2   581235  153716  26.45%  2 / 0 /  470
    M4   630438  216797  34.39%  2 / 0 /  831
    M6   460067  134586  29.25%  3 / 0 /  498
    Total                        7 / 2 / 1801
    Tightest area (232.6, 141.4) (234.8, 143.6) um: 181% of what detailed routing can fill

The nets through the column at x = 215 um, by bus, in the first run, after the tie
and scan fixes, and after the south island was cut back:

=======================================  ==========  ==========  ==========
Bus                                      First       Ties, scan  Island
=======================================  ==========  ==========  ==========
requests to ``u_shard3``                 86          86          86
responses from ``u_shard0``, ``1``,      197         195         211
``2``
newflow and install of ``u_shard0``      137         130         126
to ``2``
AHB, table and registers                 94          95          94
insert queue, constant inputs            109         0           0
scan chains                              107         13          1
reset, scan enable, clock, others        22          22          13
total                                    752         541         531
=======================================  ==========  ==========  ==========

Three loads were not in the floorplan's estimate:

- Repair gave each of the 110 tied inputs of the insert queue (its unused write data
  and mask bits) a tie cell of its own, made where the shared tie cell stood, in the
  south repeater island. 109 wires ran from x 207 um to the queue's pins at x 273 um.
- The scan ports of ``u_shard1`` and ``u_shard3`` (72) and of the top's chains in the
  east region sat on the south edge below the west region, so each of those chains
  crossed the whole channel twice.
- Two wires of chain 6 ran straight across ``u_shard2`` at y 4 and 36 um, between
  the chain's end in the west region and a repair buffer that the legalizer had put
  into the south vertical channel, on the way to ``scan_out[6]`` below the west
  region. They gave the 454 units of overflow reported over a partition. Those wires
  are real, over a full obstruction, and they are gone in the later run. The other
  139 units at the partitions' edges are an artefact of the gcell rows at y 129.39
  and 141.36 um, which lie mostly inside a partition, keep only the few tracks of
  their sliver of channel, and hold the access to the partition pins.

Fix
---

- ``place_ties`` in ``flow/borax_cluster/hooks.tcl`` moves every tie cell onto the pin
  it ties after ``repair_design``, and the cell then joins that pin's region.
- The chains of each clock are stitched region by region (``scan_chain_regions``: 27
  west and 13 east chains on ``clk_core``, the fabric chain east), so no chain crosses
  the channel or a partition.
- The scan ports of the east region's chains, the fabric chain, ``u_shard1`` and
  ``u_shard3`` (100 ports) are placed on the east edge, in the 16 um above the channel.
- With those fixes, the global route with 10% of the tracks held back still
  overflowed at two gcell columns of the south island, x 199.5 and 205.2 um, which
  had 15 to 28 horizontal tracks a gcell left instead of about 33. The island's
  rails and the via stacks under its M5 straps (near x 200 and 205.5 um) take them.
  The south island now ends at the east side of its vertical channel (x 184.6 to
  199.6 um, 15 um wide), so it no longer reaches the stretch where the channel is
  the only way east. The north island keeps its 24 um.

The AHB port stays on the south edge, as the requirements place it, and its slave
stays in the east region with the table, so its 94 wires still cross. The channel
height and the keep-out are unchanged.

The partition's pins were left as they are. Its request pins span x 3 to 53 um of
the lookup edge and its response pins x 73 to 111 um, so in the stretch the requests
of ``u_shard3`` thin out while the responses of ``u_shard1`` gather. Packing each
group toward its end of the edge would take 100 to 160 nets out of the middle of the
stretch (x 215 to 245 um), but not out of its two ends (x 200 and 262 to 266 um), which
are the busiest columns. That estimate comes from the counts above, and was not run.

=====================================  ==============  ==============  ==============
Figure                                 First           Ties, scan      Island
=====================================  ==============  ==============  ==============
WNS at placement (ps)                  -39.5           +81.2           +70.5
TNS at placement (ps)                  -62.7           0.0             0.0
hold at placement, not repaired (ps)   -9.1            -10.9           -11.2
overflow, no adjustment                1,801           0               0
overflow, ``route.tcl`` adjustments    not run         141             24
WNS after global route (ps)            -109.5          +17.8           +25.4
TNS after global route (ps)            -758.0          0.0             0.0
worst channel column, track use        105% (x 215)    81% (x 205)     75% (x 200)
utilization over the placeable area    52.04%          51.59%          51.99%
=====================================  ==============  ==============  ==============

The track use counts a net once on each layer that it uses in the column, against the
762 tracks. The first run's synthesis read the constraints from before the fabric
reset and scan enable changes, and has 7 more cells.

``borax_cluster_congestion_before.png`` and ``borax_cluster_congestion_after.png``
show the share of the horizontal tracks that the router's guides use in each gcell
(green under 50%, yellow to red from 50 to 100%, magenta over 100%, partitions in
grey).

``flow/borax_cluster/route.tcl`` keeps 10% of every layer from the global router and
cuts M2 and M3 further in the regions (0.30 and 0.20), for their pin access. With it,
the last placement has 24 units of overflow: 17 at the table SRAM's pin edge beside the
keep-out (x 279 um), and 2 in the channel. An earlier version that also cut M4 to M6
in the regions overflowed the west region along its pin edge (465 of 733 units), and
was dropped. Nothing was routed in detail, so whether the channel at 68 to 75% of its
tracks routes clean is not known yet.
