Layout runs
===========

The partition ``borax_shard`` is taken from its synthesized netlist to a routed
database, a GDS and its hand-off views by the flow in ``flow/lib``. This folder keeps
one row for each run of that flow and of its sign-off, and a short record of each run
that decided something.

Running the layout
------------------

You build the routed partition and everything that the top reads from it with one
call. Each target makes the ones it needs first.

=============================  ==============================================================
Target                         Result
=============================  ==============================================================
``route``                      ports buffered, scan outputs gated, global route, repair on
                               global routes, detailed route and fill, in ``route``
``eco``                        hold repair on extracted wires, routed and filled again, in
                               ``eco``
``final``                      final database, DEF and netlist, extracted SPEF, timing at
                               three corners and power, in ``final``
``gds``                        ``final/borax_shard.gds``, the kit's cell layouts merged
                               under the final DEF
``views``                      abstract LEF, and Liberty and SPEF for SS, TT and FF, each
                               written in a session with one corner loaded
``handoff``                    the views, the final netlist, SDC and GDS, copied into
                               ``handoff`` with a ``manifest.sha``
``picture``                    a PNG of a stage's DEF (``PICTURE_STAGE``, by default
                               ``final``)
``signoff``                    the full sign-off into ``build/signoff/LEVEL_full``
=============================  ==============================================================

Set ``LEVEL=borax_shard`` on every call. From the clock tree database, ``make handoff``
takes about a minute and a half, and ``make signoff`` about 17 minutes.

The way SRAMs and the park buffer have no layout in the kit. They stay empty cells in
the GDS, and sign-off takes them as black boxes with their LEF pins.

.. image:: borax_shard_final.png
   :width: 480

Runs
----

WNS, TNS and hold are in ps, at the slow corner for setup and the worst corner for
hold. The flow's own figures come from estimated wires up to global routing and from
extraction after it. Sign-off rows give sign-off's figures. Overflow is that of the
last global route, DRC is the router's violations and sign-off's markers beyond those
of stock blocks, and area is the standard-cell area in um2.

====  ===========  ==================================  =====  ===  =====  ========  =====  =====
Run   RTL          Stage reached                       WNS    TNS  Hold   Overflow  DRC    Area
====  ===========  ==================================  =====  ===  =====  ========  =====  =====
1     ``f3ae9f8``  final, first route                  +12.3  0    +2.6   0         0      3,511
2     ``f3ae9f8``  sign-off ``borax_shard_full``       +12.9  0    +6.4   0         0, 0   3,511
3     ``64e9514``  place                               +32.3  0    n/a    n/a       n/a    3,011
4     ``64e9514``  clock                               +21.0  0    +10.0  n/a       n/a    3,242
5     ``64e9514``  global route, repaired              +2.8   0    +11.7  0         n/a    3,321
6     ``64e9514``  final, before the ECO               +14.3  0    +2.4   0         0      3,321
7     ``64e9514``  sign-off ``borax_shard_full2``      +11.5  0    +3.5   0         0, 0   3,321
8     ``64e9514``  sign-off power, ir, crossings       n/a    n/a  n/a    n/a       n/a    3,321
9     ``64e9514``  ECO and final                       +14.3  0    +11.8  0         0      3,371
10    ``64e9514``  sign-off ``borax_shard_full3``      +11.4  0    +11.9  0         0, 0   3,371
11    ``64e9514``  sign-off ``borax_shard_full4``      +10.8  0    +12.3  0         0, 0   3,372
12    ``64e9514``  clock                               +15.7  0    +10.0  n/a       n/a    3,257
13    ``64e9514``  ECO and final                       +7.3   0    +12.1  0         0      3,390
14    ``64e9514``  sign-off ``borax_shard_full6``      +5.4   0    +12.4  0         0, 0   3,390
15    ``0a169a0``  sign-off ``borax_shard_full8``      +6.4   0    +14.0  0         0, 0   3,447
16    ``34467bc``  whole sign-off, ``make signoff``    +6.4   0    +14.0  0         0, 0   3,447
17    ``85a85f3``  ECO and final, 130.41 um outline    +16.9  0    +10.7  n/a       0      n/a
18    ``e42fc66``  sign-off ``borax_shard_full``       +14.0  0    +11.4  n/a       0, 0   3,318
19    ``3cab7e6``  ECO and final, denser M5 and M7     +14.1  0    +11.7  5         0      3,331
20    ``40c43ed``  whole sign-off, ``make signoff``    +11.6  0    +10.9  5         0, 0   3,331
21    ``43f484c``  sign-off ``borax_shard_full``       +11.6  0    +10.9  5         0, 0   3,331
22    ``a6842e6``  whole sign-off, ``make signoff``    +11.6  0    +10.9  5         0, 0   3,331
23    ``5b158d9``  whole sign-off, clean, judged       +11.6  0    +10.9  5         0, 0   3,331
24    ``4fd6d41``  whole sign-off, clean, judged       +11.6  0    +10.9  5         0, 0   3,331
25    ``d390324``  sign-off, 24-cell spare groups      +16.4  0    +9.2   2         0, 0   3,355
26    ``27c0f66``  sign-off, 26-cell spare groups      +9.5   0    +9.1   2         0, 0   3,373
27    ``78e47ed``  whole sign-off, recorded            +9.5   0    +9.1   2         0, 0   3,373
28    ``4f41186``  whole sign-off, clean, judged       +9.5   0    +9.1   2         0, 0   3,373
29    ``163f75f``  global route, park buffer mid-edge  n/a    n/a  n/a    134       n/a    n/a
30    ``8e4b702``  ECO and final, park buffer at the   +21.8  0    +8.9   1         0      n/a
                   east edge
31    ``30fa4ef``  whole sign-off, recorded            +25.8  0    +8.7   1         0, 0   3,365
32    ``924abf4``  whole sign-off, clean, judged       +25.8  0    +8.7   1         0, 0   3,365
====  ===========  ==================================  =====  ===  =====  ========  =====  =====

Run 1 hung the SRAM clock pins straight on register leaves and left the ports without
buffers. Runs 3 to 14 are on the RTL in which the handshake outputs are cleared one
edge before the logic enters reset, with port buffers, gated scan outputs and the
SRAM clock pins on buffers of their own. Run 8 used a copy of the sign-off
configuration with the heavy bench run as power workload and a reset crossing entry
for the shift mode. Run 9 added the hold ECO on extracted wires. Up to run 11 the
buffers at the SRAM clock pins copied the leaf buffer's master. Runs 12 to 14 use
BUFx4 there and a lighter M5 derate in global routing, and are the layout that the
flow now builds. Run 14 checked the groups that the layout touches, and its figures
are in ``signoff.csv``. Run 15 adds the park buffer's own power straps and the setup repair in the ECO, and
is the first whole sign-off that passes (``SIGNOFF PASS borax_shard``); its figures
are in ``signoff.csv``. Trials of the power grid over the park buffer are in
``borax_shard_signoff.rst``.

Top runs
--------

Rows of ``borax_cluster``, in the same units. Hold "n/a" means not repaired at that
stage; overflow counts gcell edges over the router's derated capacity, each with
free tracks left, except where the record says otherwise.

====  ===========  ==================================  =======  ======  =====  ========  =====  =====
Run   Commit       Stage reached                       WNS      TNS     Hold   Overflow  DRC    Area
====  ===========  ==================================  =======  ======  =====  ========  =====  =====
1     ``3aaa7bf``  place, first floorplan              +61.5    0       n/a    n/a       n/a    n/a
2     ``3aaa7bf``  global route of run 1               -90.5    -493    n/a    7,374     n/a    n/a
3     ``64e9514``  place, flow as found                -39.5    -62.7   n/a    n/a       n/a    6,804
4     ``64e9514``  global route of run 3               -109.5   -758    n/a    1,801     n/a    6,804
5     ``2935a84``  place, final channel fixes          +70.5    0       n/a    n/a       n/a    6,740
6     ``2935a84``  global route of run 5               +25.4    0       n/a    0         n/a    6,740
7     ``5a858c2``  clock                               +0.1     0       +10.0  n/a       n/a    n/a
8     ``5a858c2``  global route, repaired              -39.1    -58.2   +11.8  58        n/a    n/a
9     ``5a858c2``  ECO and final                       +17.3    0       +12.8  58        5      8,029
10    ``5a858c2``  sign-off ``borax_cluster_layout``   +14.3    0       +12.8  n/a       4      8,029
11    ``d961d6e``  ECO and final, new reset, bumps     +8.1     0       +12.5  n/a       5      n/a
12    ``d961d6e``  sign-off ``borax_cluster_nodrc``    +8.9     0       +11.0  n/a       4      8,391
13    ``77d99e7``  ECO and final, grid and strap ends  +8.7     0       +12.0  33        1      n/a
14    ``77d99e7``  sign-off ``borax_cluster_ir``       n/a      n/a     n/a    n/a       n/a    n/a
15    ``34467bc``  whole sign-off, ``make signoff``    +12.0    0       +11.4  n/a       485    8,012
16    ``85a85f3``  ECO and final, new grid and hold    +5.7     0       +12.2  141       1      n/a
17    ``a686542``  ECO and final, channel pins clear   +5.2     0       +12.4  188       0      n/a
18    ``6da9a04``  ECO and final, partitions aligned   +10.1    0       +12.4  188       0      7,381
19    ``e42fc66``  sign-off ``borax_cluster_full``     +12.1    0       +11.6  n/a       0, 0   7,381
20    ``3cab7e6``  ECO and final on the denser shard   +34.1    0       +10.9  173       0      7,305
21    ``40c43ed``  whole sign-off, ``make signoff``    +42.3    0       +11.1  173       0, 0   7,305
22    ``a8b5cad``  global route, 63.72 um regions      n/a      n/a     n/a    237       n/a    n/a
23    ``a8b5cad``  global route, strip capped at the   n/a      n/a     n/a    236       n/a    n/a
                   floorplan only
24    ``778be46``  ECO and final, strip capped         +14.6    0       +8.9   51        0      7,252
25    ``43f484c``  sign-off ``borax_cluster_full``     +24.8    0       +11.9  n/a       0, 0   7,252
26    ``a6842e6``  whole sign-off, ``make signoff``    +24.8    0       +11.9  51        0, 0   7,252
27    ``5b158d9``  whole sign-off, clean, judged       +24.8    0       +11.9  51        0, 0   7,252
28    ``4fd6d41``  whole sign-off, clean, judged       +24.8    0       +11.9  51        0, 0   7,252
29    ``d390324``  place, 24-cell spare groups         n/a      n/a     n/a    n/a       n/a    n/a
30    ``d390324``  ECO and final, spare ties free      +10.0    0       +12.1  49        0      n/a
31    ``27c0f66``  sign-off ``borax_cluster_full``     +9.2     0       +12.3  49        0, 0   7,473
32    ``27c0f66``  ECO and final, no top spares        +44.8    0       +7.2   n/a       0      n/a
33    ``71b6e0a``  ECO and final, setup margin 16      +16.0    0       +13.1  49        0      n/a
34    ``e8aef4e``  ECO and final, no hold padding      +15.4    0       -8.3   38        0      n/a
35    ``e8aef4e``  ECO and final, no hold padding on   +15.8    0       +8.8   41        0      n/a
                   global routes
36    ``e8aef4e``  whole sign-off, recorded            n/a      n/a     n/a    41        n/a    n/a
37    ``78e47ed``  whole sign-off, recorded            +13.3    0       +11.4  41        0, 0   7,413
38    ``ef32eb6``  whole sign-off, recorded            +19.3    0       +7.4   38        0, 0   7,426
39    ``4f41186``  whole sign-off, clean, judged       +19.3    0       +7.4   38        0, 0   7,426
40    ``8e4b702``  ECO and final on the 1.4 shard      +17.9    0       +9.3   31        0      n/a
41    ``0255c0d``  whole sign-off, recorded            +22.7    0       +8.9   31        0, 0   7,387
42    ``924abf4``  whole sign-off, clean, judged       +22.7    0       +8.9   31        0, 0   7,387
====  ===========  ==================================  =======  ======  =====  ========  =====  =====

Runs 3 to 6 are recorded in ``borax_cluster_channel.rst`` and
``borax_cluster_region_joins.rst``, runs 7 to 10 in ``borax_cluster_clock.rst``,
``borax_cluster_route.rst`` and ``borax_cluster_signoff.rst``. Run 10 was stopped
before DRC and several timing checks had reported. Runs 11 to 14 and the grid trials
between them are in ``borax_cluster_grid.rst``; run 12 left out DRC and run 14 judged
only power, drop and levels. Run 15 is the whole sign-off of ``make signoff`` from a
clean checkout, whose DRC count is of the rules that stock blocks do not break, on 185
of the 924 windows; its open items are in ``signoff/pending`` and
``borax_cluster_signoff.rst``.

Runs 16 to 21 (and the shard's 17 to 20) are the closure of the first full pass: the
shard at its frozen 130.41 um outline, hold repair cut at its causes
(``hold_repair.rst``), the strap-to-strap grid at the top (``borax_cluster_grid.rst``),
the partitions aligned with the top's registers (``borax_cluster_alignment.rst``) and
the shard's denser M5 and M7 straps. In runs 18 to 21 the sign-off command could not
run its power and ir checks (the locked SRAM power was refused), and the project's
heavy-run check stood in; DRC counts are markers beyond a stock block's rules. The hold figures of
runs 16 to 18 and 20 are the flow's own on extracted wires.

The repeated code of the flow (the overflow check of the route and ECO stages, the SRAM
clock-pin handling of both levels' trees, the top's copy of the message hook) was merged
in ``85a85f3`` together with the hold changes, so no run shows the merge alone. One
merge changed behaviour: the shard now picks the leaf beside which an SRAM is clocked
among leaves that drive registers, not clock gates, as the top already did. Every layout
after it was built with the merged code.

Runs 22 to 26 (and the shard's 21 and 22) are release 1.0.1: the top on 63.72 um
regions for 52% (``borax_cluster_outline.rst``), and the sign-off command's own power
and drop at both levels (``signoff_power_ir.rst``). Runs 22 and 23 stopped at the route
stage's overflow check, with their settings in the working tree on top of ``a8b5cad``;
the record gives them. The shard's layout is the same as in release 1.0 (the final DEF
has the same SHA-256), since only the stage stamps and the GDS writer changed
(``timing_scripts.rst``). Run 25 failed only levels and record, because the partition's
run beside it had not recorded its new power figure; the release run records its
figures and passes both.

Run 27 (and the shard's 23) is the judging run of release 1.0.1: ``make signoff`` from a
clean checkout of ``5b158d9`` as committed, without recording, whose record check
compares with the figures that runs 26 and 22 recorded. Every verdict passed, and both
final DEFs have the same SHA-256 as before.

Runs 29 to 38 (and the shard's 25 to 27) are release 1.2: the folded ``INSERT_PEAK``
and the spare groups (``release_1_2.rst``). Run 29 stopped at placement on a spare's
tie cell that the top's tie mover tried to move. Run 31 passed every timing check but
missed flat timing by 2.4 ps, and its levels and record checks failed because the
shard's run was rebuilt beside it and its figures were not recorded. Run 32 built the
top with no spares to find what the spares cost in hold cells. Run 34 left -8.3 ps of
hold after its last route and was not taken. Run 36 was stopped when its top failed
the slew of two hold cells at the table SRAMs' address pins, which the repair after
the hold ECO now mends. Run 37 (T8 in ``release_1_2.rst``) passed every check; run 38
(T9) is T8 on release 1.0.1's pins, the layout of release 1.2, and its figures and the
shard's run 27 are those recorded in ``signoff.csv``. Run 39 (and the shard's 28) is the
judging run of release 1.2: ``make signoff`` from a clean checkout of ``4f41186`` as
committed, without recording. Every verdict passed, the record checks among them, and
both final DEFs have the same SHA-256 as in runs 38 and 27. The shard's run 27 was made
again at ``ef32eb6`` from an empty build folder before run 38, with the same layout and
figures as at ``78e47ed``. Hold of runs 30 and 32 to 35 is
the flow's own on extracted wires.

Runs 40 and 41 (and the shard's 29 to 31) are release 1.4: release 1.3's function in the
sources, the round-robin newflow pick and the park buffer against the shard's east edge
(``release_1_4.rst``). Run 29 stopped at the route stage's overflow check with 134 gcell
edges over; the trials that found the cause ran from synthesis to that check and are
listed in the record, not here. Runs 31 and 41 are the sign-off runs whose figures
``signoff.csv`` holds. Runs 32 and 42 are the judging run of release 1.4, ``make signoff``
from a clean checkout of ``924abf4`` without recording, with the same final DEFs. The hold of runs 30 and 40 is the flow's own on extracted wires.

Rows of the metal change of release 1.3 on the top (``borax_cluster_metal_eco``), in the
same units. Each build starts from the routed top of run 38 and changes no cell;
overflow is that of the change's incremental global route beyond the 38 edges of run
38, DRC is the router's violations and sign-off's markers beyond those of stock blocks,
and the last column gives the spare cells taken and the nets routed again.

====  ===========  ==================================  =======  ======  =====  ========  =====  ==========
Run   Commit       Stage reached                       WNS      TNS     Hold   Overflow  DRC    Spares
====  ===========  ==================================  =======  ======  =====  ========  =====  ==========
1     ``22c330a``  metal change, any feeding net       n/a      n/a     n/a    0         0      12, 36
2     ``22c330a``  metal change, one domain in all     n/a      n/a     n/a    n/a       n/a    12, 36
3     ``22c330a``  derivation, each point's domain     n/a      n/a     n/a    n/a       n/a    none
4     ``b804ea8``  metal change and final              +17.3    0       +9.8   0         0      12, 36
5     ``b804ea8``  whole sign-off, recorded            +19.1    0       +7.4   n/a       0, 0   12, 39
6     ``a3ad3af``  whole sign-off, clean, judged       +19.1    0       +7.4   0         0, 0   12, 39
====  ===========  ==================================  =======  ======  =====  ========  =====  ==========

Runs 1 to 3 ran with scripts in the working tree on top of ``22c330a`` (M1 to M3 in
``release_1_3.rst``). Run 2 was stopped after its derivation gave run 1's patch again,
and run 3's derivation found no point for three inputs. Run 4 ran before its scripts were
committed, with the content that ``b804ea8`` commits. Run 4's WNS and hold are the
flow's own at the final stage (hold at FF). Run 5 is the sign-off of run 4's layout in
two parts, ``borax_cluster_metal_eco_full`` (every group but function) and
``borax_cluster_metal_eco_function``, both with ``--record``; its figures are in
``signoff.csv`` and its record is ``release_1_3.rst``. Run 6 is ``make signoff`` from a
clean checkout of ``a3ad3af``: every sign-off verdict passed and its DEF is run 4's, but
two project checks of the change failed from a make call without ``LEVEL``
(``release_1_3.rst``, Judging).

Rows of the ECO of release 1.1 on the top (``borax_cluster_eco``), in the same units.
Each build starts from the routed top of run 26 and adds the same gate-level patch;
overflow is that of the ECO's incremental global route, and area is the sign-off
command's cells added and removed.

====  ===========  ==================================  =======  ======  =====  ========  =====  ==========
Run   Commit       Stage reached                       WNS      TNS     Hold   Overflow  DRC    Cells
====  ===========  ==================================  =======  ======  =====  ========  =====  ==========
1     ``a015270``  ECO and final, cells at pin centre  +13.6    0       +10.0  3         0      over 300
2     ``a015270``  ECO and final, cells at their sink  n/a      n/a     n/a    51        0      158, 50
3     ``a015270``  ECO and final, repair under margin  +14.9    0       +8.9   51        0      104, 50
4     ``9cb2f97``  ECO and final, clock leaf headroom  +14.8    0       +8.9   51        0      104, 50
5     ``debbb49``  ECO and final, one-input mends      +14.9    0       +8.9   51        0      103, 17
6     ``debbb49``  whole ECO sign-off, recorded        +24.6    0       +11.9  n/a       0, 0   103, 17
7     ``4fd6d41``  whole sign-off, clean, judged       +24.6    0       +11.9  51        0, 0   103, 17
====  ===========  ==================================  =======  ======  =====  ========  =====  ==========

Runs 1 to 3 ran with scripts in the working tree on top of ``a015270``; their WNS and
hold are the flow's own at the final stage. Runs 1 to 4 removed 50 cells, over the ECO's
target of 40, and run 5 mends each changed sink at one input of its old gate. Run 6 is
the ECO's full sign-off (``build/signoff/borax_cluster_eco_full``), whose only failure
was the pending row of that target, left over once the target was met; its figures are
recorded in ``runs/signoff.csv``. The record is ``borax_cluster_eco.rst``.

A first judging run of release 1.1, ``make signoff`` from a clean checkout of
``b61a226``, passed every verdict of the shard and the top, and the top's hand-off built
and handed off the ECO'd top (final DEF SHA-256 ``935f7b4b…``, the same as run 5's). It
then failed at the ECO level's own build: its make target was named ``eco``, which is
also each level's hold ECO stage, so make built that stage's chain for the ECO level
and stopped at synthesis for want of ``flow/borax_cluster_eco/setup.tcl``. The target
is now ``eco-top`` (``4fd6d41``). Run 7 (and the top's 28 and the shard's 24) is the
judging run of release 1.1 at ``4fd6d41``, in which every verdict passed and every final
DEF has the same SHA-256 as before.

Records
-------

=====================================  ============================================
Record                                 Subject
=====================================  ============================================
``borax_shard_place.rst``              placement that the route starts from
``borax_shard_clock.rst``              SRAM clock pins on siblings of leaf buffers
``borax_shard_route.rst``              congestion, port buffers, scan output gates
``borax_shard_signoff.rst``            full sign-off, remaining failures
``borax_cluster_grid.rst``             the top's grid, bumps, strap ends, drop and DRC
``borax_shard_outline.rst``            the shard's frozen outline for 54%
``hold_repair.rst``                    hold repair volume at both levels
``borax_cluster_alignment.rst``        partitions aligned with the top's registers
``borax_cluster_outline.rst``          the top's 63.72 um regions and the strip cap
``signoff_power_ir.rst``               the sign-off command's power and drop
``timing_scripts.rst``                 merged timing scripts and content stamps
``borax_cluster_eco.rst``              the INSERT_PEAK ECO's builds
``release_1_3.rst``                    the metal change of release 1.3
``release_1_4.rst``                    the newflow order, the park buffer and the
                                       windowed drop of release 1.4
=====================================  ============================================
