Cluster top: repair buffers and the region bounds
=================================================

The placement stage gained a level step after ``repair_design``, in which the top
joins free cells to its regions before timing-driven placement. The first run with it
(together with the channel fixes in ``borax_cluster_channel.rst``) met the channel
but missed setup badly, and four more runs were needed to settle the joins. All are
``make place LEVEL=borax_cluster`` on the same synthesized netlist and partition
views, and the global route is the plain one used for the channel count.

Cause
-----

In the first two runs the three failing endpoints were the arbiter flops of
``u_request_crossbar2``, reset from ``rst_core_sync_n`` in the east region:

::

    1    0.7   38.4  383.8 1039.8 ^ u_request_crossbar2.u_arbiter._16_/Y (OA331x1_ASAP7_75t_R)
    3   51.1  373.2  229.5  655.9 ^ load_slew1109/Y (BUFx2_ASAP7_75t_R)
                                 -200.9   slack (VIOLATED)

``load_slew1109`` drives those flops from (265.4, 141.5) um, at the corner of the east
region, 210 um from its loads at x 57 um. Repair puts a new buffer into the group of
its driver, so it was a member of the east region. Timing repair moved it to (58.2,
121.6) um, among its loads, and the legalizer then carried it back into the east
region. Leaving out the join after ``repair_design`` (the second run) did not remove
this, since the membership came from repair itself.

The third run let ``join_regions`` move any repeater that no name binds to the region
where it lay, and free it where it lay in none. Global placement had left the output
inverter ``_07456_`` of ``u_egress0`` over the keep-out, so it was freed, then pushed
out of the east region and legalized in the north vertical channel, 140 um from its
flop, and the east-edge outputs missed by 1.6 ns.

The fourth run, with the south island cut back (``borax_cluster_channel.rst``), met
a third case. Timing repair left the response buffer ``rebuffer2730`` of ``u_shard2``
at (210.3, 224.3) um, over ``u_shard1``. It was free and more than 10 um from either
region, so the legalizer took it to the north vertical channel at x 134.5 um, 140 um
from its loads in the east region, and the path missed by 431.9 ps.

Fix
---

``join_regions`` now moves a repeater that no name binds to the other region only
when it lies in or within 10 um of that region, and never frees a grouped cell.
``load_slew1109`` is then legalized in the west region among its loads. A free cell
that lies over a partition or the keep-out joins the nearest region, however far. The
join after ``repair_design`` is kept, with ``place_ties``, so that timing-driven
placement sees the ties and repair buffers in their regions.

=================================================  ===========  ===========  ============
Run                                                WNS (ps)     TNS (ps)     After global
                                                                             route, WNS
=================================================  ===========  ===========  ============
join after repair, repeaters stay in their group   -286.0       -803.2       -186.1
no join after repair                               -200.9       -600.4       not run
repeaters follow their place, may be freed         -1615.1      -5829.3      -1500.3
repeaters move between regions only                +81.2        0.0          +17.8
the same, south island cut back                    -431.9       -3542.9      -161.5
free cells over a partition join a region          +70.5        0.0          +25.4
=================================================  ===========  ===========  ============

Every placement that was routed globally had no overflow. Utilization was 51.59%
over the placeable area, and 51.99% once the south island was cut back. Hold was not
repaired in any of these runs, since the placement stage repairs setup only.

The reset remains the longest reach of the top. ``rst_core_sync_n`` feeds the
synchronous resets of both regions through one tree that crosses the channel, so its
buffers must land on the right side of it. Its paths met in the two runs that met. A
copy of the reset flop for each region would shorten the tree, which is a change to
the RTL.
