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
