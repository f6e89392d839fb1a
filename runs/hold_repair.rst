Hold repair volume
==================

The layouts signed off at ``34467bc`` held 12,233 hold cells among the top's 52,339
placed cells and 3,700 among the shard's 21,481. The hold cells were counted in the
final databases by ``repair_timing``'s names (``hold*``), each chain followed to the pin
that it feeds.

Causes
------

- **Scan hops between clock gates.** The chains were cut from a serpentine over the
  region, so most hops joined flops of two clock gates. The clock paths that two such
  flops do not share start near the root, and the 5% derates on them took more than the
  hop's clock-to-output. 6,284 of the top's chains ended on a scan input, 4,010 of them
  in the ingress queues.
- **Long trees.** RVT buffers from BUFx4 up, aiming at a 37.5 ps edge, gave the shard
  seven levels and 272 to 283 ps of insertion at SS, and the top, balanced to it, 538 ps
  at its registers. The derates act on all of that which two registers do not share.
- **The flow's margin.** The clock and route stages repaired hold to 10 ps and the ECO
  to 8 ps (shard) and 5 ps (top), over the 8 ps hold uncertainty. The gap between the
  flow's own hold on extracted wires and sign-off's was 0.4 ps at the shard (+14.4 against
  +14.0 ps) and 0.6 ps at the top (+12.0 against +11.4 ps).
- **Buffer chains.** 2,622 of the top's chains were two to ten BUFx2 or BUFx4 cells long.

Fixes
-----

- ``flow/lib/scan.tcl`` gathers each clock gate's flops in the chain order, gates
  ordered by the median place of their flops in the serpentine. The top's chains now
  cross between gates 92 times (56 in the west region, 36 in the east).
- Both trees use LVT BUFx8, BUFx12f and BUFx16f and aim at a 50 ps edge: five levels
  and 202 to 219 ps of insertion in the shard at SS on estimated wires.
- Every repair keeps 1 ps of hold, the measured gap rounded up.
- The kit's delay cells HB1xp67 to HB4xp67 are freed for hold repair only. Freed for
  every repair, they also became port and slew buffers.

Results
-------

Both columns are final databases of ``make handoff``: ``34467bc`` before, and the layout
of the release commit after (the shard at 130.41 um with its denser M5 and M7 straps,
the top with the partitions aligned, see ``borax_cluster_alignment.rst``).

=============================================  ============  ============  ============  ============
Figure                                         shard before  shard after   top before    top after
=============================================  ============  ============  ============  ============
hold cells                                     3,700         2,665         12,233        2,743
placed cells (``final/cells.rpt``)             21,481        20,085        52,339        43,792
chains ending on a scan input                  2,185         29            6,284         91
chains ending on a flop's D or on logic        387           760           2,464         1,893
chains ending on a scan enable                 14            92            0             0
chains ending on an SRAM or partition pin      83            583           39            72
chains of two or more cells                    633           748           2,622         633
mean register clock arrival at SS, routed      264.4 ps      197.3 ps      538.4 ps      453.2 ps
power at the heavy run, level's own cells      29.98 mW      29.36 mW      38.04 mW      37.74 mW
power at the heavy run, with the partitions    n/a           n/a           157.97 mW     155.18 mW
=============================================  ============  ============  ============  ============

The power figures are those of ``scripts/power_ir.sh`` on both layouts, with the locked
SRAM remainders in both columns; the sign-off command's own figures of the earlier
layout (44.0 and 208.4 mW) added the full SRAM estimates. The mean arrivals are those
of ``scripts/integration_tables.py`` (the shard from its own
clock port, with the port's driving cell) and of the clock record. The cluster now
places 124,132 cells, against 138,236. The shard's SRAM inputs take more hold cells than
before, because the new tree clocks the way SRAMs later against the flops that feed
them.

The hold cells went down in steps. The layout with the new scan order, trees, margin and
delay cells, before the partitions were aligned, had 3,697 at the top; aligning them
raised that to 4,213, and the release layout, whose partition views and tree differ
again, has 2,743. Most of what is left (1,893 chains) ends on the D pins of the ingress
units' head and skid registers or on the logic in front of them, behind the pipe request
inputs. Those inputs have a minimum delay of 0 against the mean clock arrival, so each
needs the skew of its register over that mean, the 8 ps uncertainty and the hold time
inside the block.
