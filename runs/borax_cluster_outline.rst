Top outline for 52% utilization
===============================

Release 1.0 placed the top at 51.77% of its placeable area on 64 um regions, against
the specification's 52%. Its placed content, 6,763.6 um2 of cells and 1,638.6 um2 of
SRAMs, needs 16,158.1 um2 of placeable area at 52%, which is 72.5 um2 less than the
16,230.6 um2 of that outline. Each micron of region width moves 260.8 um2, so the
region width in ``flow/borax_cluster/setup.tcl`` became 63.72 um. Rounded up to whole
sites the outline is 330.588 x 272.70 um (90,151.3 um2, under the locked goal of
90,226 um2).

First attempt: the narrower outline alone
-----------------------------------------

The first run on the new outline stopped in the route stage::

    flow: 309 gcell edges over capacity, routing globally again
    ERROR: global routing left 237 gcell edges over capacity

The release layout had left 173 (the route stage allows 200). Binned by place, the
extra edges were vertical ones over the top 8 um of the first table SRAM
(``u_table.g_bank[0]``, x 266.8 to 283.5, y 180.6 to 222.6):

=========================================  ===========  ================
Vertical edges over capacity               64 um        63.72 um
=========================================  ===========  ================
x 260 to 280, y 200 to 220                 35           86
x 260 to 280, y 220 to 240                 114          114
=========================================  ===========  ================

The strip of the east region between the keep-out and ``u_shard1`` narrowed from 14.032
to 13.762 um. It held 1,630 to 1,775 cells (egress and response queue logic, 335 um2,
49% of the strip), and every net of those cells reaches the rest of the east region
over that SRAM on M5 and M7, since the keep-out blocks every layer. The overflowed
edges carry 10 to 18 tracks and 1 to 3 wires too many.

Second attempt: a partial blockage at the floorplan
---------------------------------------------------

A partial placement blockage of 30% over the strip, made in the floorplan, held the
strip to 426 cells after global placement, but the place stage's timing-driven
global placement ran after the flow had removed it and filled the strip again (1,627
cells). Global routing left 236 edges over capacity, one fewer than before.

Third attempt: the cap through both global placements
-----------------------------------------------------

``cap_strip_density`` in ``flow/borax_cluster/hooks.tcl`` now puts the blockage back
after repair, before the timing-driven pass, and ``before_legalize`` removes it, so
legalization, the tree and the repairs are not bound by it. The route stage then left
51 gcell edges over capacity without a second route from scratch, and the router no
marker. The route and ECO stages now allow 100 edges.

===========================================  ==================  ==================
Figure                                       64 um, release 1.0  63.72 um, capped
===========================================  ==================  ==================
outline (um)                                 330.858 x 272.70    330.588 x 272.70
placeable area (um2)                         16,230.6            16,160.2
standard cells at placement (um2)            6,763.6             6,756.5
utilization at placement                     51.77%              51.95%
cells in the strip, placed / final           1,635 / 1,775       533 / 580
strip density at the final stage             51%                 18%
gcell edges over capacity, last global       173                 51
route
router markers                               0                   0
hold cells                                   2,743               2,709
flow's worst setup / hold, final stage       +34.1 / +4.3 ps     +14.6 / +8.9 ps
===========================================  ==================  ==================

The first column is the release build of ``40c43ed``. The second is ``make gds
LEVEL=borax_cluster`` on ``778be46``. The flow's worst setup path of the new layout is
the core-ready crossing to the AHB slave's synchronizer, under its maximum delay of one
core period. The bump sources came out the same, since each bump still lies over the
same M9 straps. The sign-off figures of this layout are in the run table.

Sign-off
--------

The release run (``make signoff`` at ``a6842e6``) signs this layout off: setup +24.8 ps
and hold +11.9 ps, 2,709 hold cells, flat timing +5.2 ps setup at SS and +11.7 ps hold
at FF, and a drop of 0.933% on VDD and 1.069% on VSS with the four partitions
(``signoff_power_ir.rst``). Its DRC, like every run of the sign-off command on this
die, checked 191 of the 952 windows of 10 um. A second draw of the same layout
(``signoff run signoff/borax_cluster.toml --only drc --seed 1``) passed too, with
218,476 markers in the 14 rules that stock blocks break and none in any other. The two
draws overlap: by the place of each window's shapes they cover about 230 distinct
windows. The rest of the die was not checked.
