Shard outline for 54% utilization
=================================

The shard signed off at ``34467bc`` was laid out on a core sized from its synthesized
area, 127.44 um on a side inside a 1.08 um margin (129.60 um die). Placement filled
54.57% of the placeable area, over the specification's 54%.

Cause and fix
-------------

The core was sized before placement, from the synthesized cells and the SRAMs, and
placement repair added cell area on top. The outline is now frozen in
``flow/borax_shard/setup.tcl`` (``core_size``) at 128.25 um on a side, 475 rows and
2,375 sites, which with the margin gives a die of 130.41 um and 17,006.8 um2. That is
the outline that the shard's own record gave for 54%, and the locked goal on
``die_area_um2`` (at most 17,007 um2). Nothing else of the floorplan changed: the way
SRAMs stand on the north edge in mirrored pairs, the park buffer near the port edge,
and every port on the south edge.

The top's region width stays 64 um. With the larger partitions the top's die is
330.858 x 272.7 um (90,225.0 um2, goal at most 90,226), and placement fills 51.77% of
its placeable area, where 63.72 um regions would give 52.0%. The locked outline names
64 um regions, so they were kept.

========================================  ===================  ===================
Figure, ``scripts/utilization.tcl``       129.60 um, 34467bc   130.41 um, this run
at placement
========================================  ===================  ===================
core area                                 16,241.0 um2         16,448.1 um2
standard cells                            3,010.5 um2          3,016.3 um2
SRAM macros                               5,852.0 um2          5,852.0 um2
utilization                               54.57%               53.92%
========================================  ===================  ===================

The new column is the placement of ``make handoff LEVEL=borax_shard`` on the commit
that freezes the outline. The routed shard fills 55.75% after the clock tree, repair
and hold cells.
