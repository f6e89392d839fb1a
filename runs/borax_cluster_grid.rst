Cluster top: power grid, bumps and strap ends
=============================================

The first layout on the RTL with the full reset synchronizer (commit ``9ca92b9``, bump
array moved to (20.238, 12.58) um in ``d961d6e``) was judged without DRC in sign-off run
``borax_cluster_nodrc``. Static drop and router markers failed, and two input ports
drove logic directly:

::

    fail drop/VDD: 3.0677 % (at most 1.9), 21.5 mV at u_insert.u_queue.u_macro (269.38, 162.912)
    fail drop/VSS: 3.8206 % (at most 1.9), 26.7 mV at u_insert.u_queue.u_macro (269.38, 162.912)
    fail rules/Metal_Spacing/M5: 3 ... VDD and _04222_ at 140.700 129.762 um, VDD and _04297_ at 124.440 129.762 um, ...
    fail port_buffers: 2 ports meet logic with no buffer or pad between: pipe1_req_desc[54], pipe3_req_key[12]

Moving the bump array from (25, 25) um had already taken the drop down from 3.58% and
5.79% (run ``borax_cluster_layout``), since the east region under the keep-out was 80 um
from a VSS bump.

Drop
----

The worst pin was the insert queue's register file, which draws 6.1 mW by its Liberty
view. Only the core's M5 straps at 5.4 um crossed it, with 19 VSS vias from its M4 pins
and two via stacks to M8. A grid of its own with M5 straps at 1.08 um gives 152 vias and
32 stacks. The rest of the drop was in the M8 and M9 mesh: M9 is about 0.4 ohm a square,
and the pins of ``u_shard1`` dropped 16.3 mV 22 um from a bump. The mesh straps went
from 1.6 um on an 8 um pitch to 2 um on 6 um, the widest that the deck allows at its
1 um spacing for wide wires. Last, each bump was given a source point every 2 um along
each strap under its pad, in place of two a strap, since the 16 um pad joins the strap
over its whole length.

Straps of their own over the two table SRAMs (M5 at 1.08 um, then at 2.16 um) took the
M5 tracks beside the keep-out that the wires from the channel need, and global routing
overflowed (366 gcell edges over capacity against 150 allowed), so the table SRAMs keep
the core's straps.

Every row of this table was taken at the bench's latency run with the partitions
counting nothing (see Heavy workload), so the rows compare the grids with one another
and not with the limit.

========================================  =========  =========  ===========================
Layout (sign-off run)                     VDD        VSS        worst place
========================================  =========  =========  ===========================
bumps from (25, 25)                       3.58%      5.79%      insert queue
(``borax_cluster_layout``)
bumps aligned (``borax_cluster_nodrc``)   3.07%      3.82%      insert queue
queue grid (trial 3, ``signoff_ir``)      2.33%      2.70%      ``u_shard1`` pins, bank 1
mesh 2 on 6 um (trial 6, ``signoff_ir``)  2.54%      1.92%      rows beside bank 1, SW corner
strap ends cleared (trial 7,              2.45%      1.91%      rows beside bank 1, SW corner
``signoff_ir``)
trial 7, 8 points a strap                 2.20%      under 1.9  rows beside bank 1
(trial 7b, ``signoff_ir``)
========================================  =========  =========  ===========================

On that last trial the VDD drop left was in the rows between the two table SRAMs, right
under the keep-out (x 280 to 320 um, y 200 to 221 um, 931 pins over 13.3 mV). The mesh
stops at the keep-out there, and the nearest VDD bump (320.24, 212.58) feeds those rows
through M8 straps running west over the SRAM. These trials ran at the wrong workload,
as the next section shows.

Heavy workload
--------------

Every figure above was taken with the top's configuration as it was, with no workload
named, so sign-off ran power on the bench's first run (``test=latency``, 27.0 mW), and
the partitions counted nothing until their own run had judged the same GDS. With
``test=heavy`` named and ``borax_shard_full`` passing on the same GDS first, each
partition counts its own 44.03 mW and the top draws 208.4 mW (run
``borax_cluster_ir``):

::

    fail drop/VSS: 4.355 % (at most 1.9), 30.5 mV at clkbuf_3_1__f_clk_core (199.044, 140.4)
    fail drop/VDD: 2.8849 % (at most 1.9), 20.2 mV at load_slew13654 (265.545, 141.75)

The partitions' own pins drop at most 9.8 mV (1.4%). Three places lie over the limit:

- The south repeater island (x 184.6 to 199.6 um), which holds trunk buffers of the
  core clock: its VSS M5 straps got no via stack to the M8 mesh in this grid, where the
  VDD straps did, and 30.5 mV is local to it.
- The west region's south-west corner, 50 um from the nearest VSS bump: 20.8 mV.
- The east region on VDD, 14 to 20 mV over x 250 to 325 um, beside ``u_shard1`` and
  ``u_shard3`` and under the table SRAMs.

Both rails stay open at the top. A trial that also joined the M6 straps to M8 (trial 8)
gave each island two VSS via stacks, but the stacks took M6 and M7 tracks, the router
left 49 violations, shorts among them, and extraction refused the layout, so it was
dropped.

Strap ends
----------

The router's markers were signal wires ending next to M5 strap ends at the channel's
edges. In the repeater islands the straps ended 0.2 um from a partition pin on the same
track (``install_ready`` and ``lkup_rsp_backend[9]`` of ``u_shard2``,
``install_backend[1]`` of ``u_shard1``). Obstructions 0.6 um deep around each of the
128 partition pins in the islands, held while the grid is built, keep the straps off
them. With the wider mesh, pdngen also left short stubs in the 0.6 um between a
partition's edge and the channel's obstructions, and 18 such markers appeared (trial 6);
those 0.6 um are now covered along each partition's edge as well. The M4 marker came
from ``rst_core_n``, placed at x 63.948 um, 84 nm from ``u_shard2``; the south pins now
stop 0.5 um short of it.

Trial 7 routed with one router marker, an M6 strap end against ``u_shard1`` at (135.55,
141.44), which sign-off does not count, and its routing check passed.

Port buffers
------------

Setup repair takes out buffers, port buffers too, and buffer_ports passes by a port that
already drives a hold buffer. The route and ECO stages now buffer any logic left on an
input port after each repair. On trial 7 there was none to buffer, and the electrical
check passed.

Trial layouts were built in scratch folders from the committed flow at each step and
judged with ``--only ir,routing,electrical``; their figures are not in ``signoff.csv``.

Strap-to-strap grid
-------------------

The whole sign-off of ``34467bc`` (run ``borax_cluster_full``) left static drop and DRC
open. Its DRC markers came from the grid itself, in three rules that stock blocks do not
break:

::

    M6.W.2      368   the M6 of the M5-to-M8 via stacks, 1.9 um tall against 0.64 um
    V7.M7.EN.1  115   V7 in the 32 nm M7 of those stacks, with no enclosure
    M6.AUX.3      2   an M6 strap end at u_shard1's corner

The top's regions now have a strap on every layer from M5 to M9, and each pair of
neighbouring layers is joined only where their straps cross (``flow/borax_cluster/pdn.tcl``).
M7 straps of 0.544 um alternate VDD and VSS every 5.4 um, so every region and both
repeater islands hold both rails on M7 and every V7 lands inside a continuous M7 strap.
The insert queue's grid has M5, M6 and M7 straps of its own at 1.08, 2.16 and 2.16 um.
The M8 and M9 mesh is unchanged and reaches the keep-out's edge, which the specification
closes to M8 and M9.

The sign-off command cannot judge the drop at present, since it refuses the locked SRAM
power (see the specification, Power). The figures below are those of the project's own
heavy-run check, ``scripts/power_ir.sh``, with the locked SRAM remainders, on both
layouts. Its activity is a window of steady traffic in the bench's heavy run, and its
solver is the router's, so its figures are not comparable with the sign-off figures of
the earlier sections.

The corners of each region and island lie at these distances from the nearest bump of
each rail (``build/borax_cluster/floorplan/bump_distances.rpt``, written by the bump
step):

=====================  ====================  ==============  ==============
place                  corner (um)           VDD             VSS
=====================  ====================  ==============  ==============
west region            (0, 0)                26.1            67.8
west region            (64.0, 0)             44.5            16.2
west region            (0, 130.4)            27.2            40.2
west region            (64.0, 130.4)         34.7            18.0
east region            (266.8, 142.3)        22.5            28.5
east region            (330.9, 142.3)        29.5            23.7
east region            (266.8, 222.7)        41.8            9.9
east region            (330.9, 222.7)        12.4            59.2
north island           four corners          16.2 to 34.3    21.9 to 33.8
south island           four corners          25.8 to 36.4    21.2 to 32.9
=====================  ====================  ==============  ==============

The west region's south-west corner and the east region's corner at the keep-out are
the farthest from a VSS bump. The checkerboard cannot bring both rails near a die
corner, and the bump plan is the specification's, so it was kept.

Both levels by the project's heavy-run check, on the layout of ``34467bc`` and on the
release layout (worst pin of each rail):

===========================  ===================  ===================  ============
Level and rail               ``34467bc``          release              limit
===========================  ===================  ===================  ============
``borax_shard`` VDD          0.523%               0.299%               0.5%
``borax_shard`` VSS          0.541%               0.323%               0.5%
``borax_cluster`` VDD        8.514%               1.772%               1.9%
``borax_cluster`` VSS        10.705%              1.814%               1.9%
power, cluster               157.97 mW            155.18 mW
===========================  ===================  ===================  ============

On the old layout the check's solver found the top's worst drops where the sign-off
command had found them (the east region on VDD, the south island's VSS straps with no
stack to M8), but about three times as deep. On the release layout the top's worst pin
on both rails is a clock buffer of the core tree (``clkbuf_2_0__f_clk_core``) in the
north repeater island at (144.7, 132.0) um, 12.4 and 12.7 mV. The shard's worst pins are
at the row ends beside its SRAMs, after its own grid was made denser (see the
specification, Power). Both rails' maps are ``runs/borax_shard_ir_vdd.png``,
``runs/borax_shard_ir_vss.png``, ``runs/borax_cluster_ir_vdd.png`` and
``runs/borax_cluster_ir_vss.png``, drawn by ``make ir-maps`` from the check's pin
voltages.

DRC
---

The whole sign-off of the top on this grid (``borax_cluster_full`` at ``e42fc66``) ran the
deck on 191 of the die's 952 windows and found markers only in the 14 rules that stock
blocks break too. M6.W.2, V7.M7.EN.1 and M6.AUX.3 are gone:

===========  ====================  ====================
Rule         ``34467bc``           ``e42fc66``
===========  ====================  ====================
M6.W.2       368                   0
V7.M7.EN.1   115                   0
M6.AUX.3     2                     0
===========  ====================  ====================
