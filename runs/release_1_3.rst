Release 1.3: the INSERT_PEAK clear in metal
===========================================

Release 1.3 makes a word write clear ``INSERT_PEAK`` and sets the low byte of ``ID``
to 0x02, as a metal-only change on the routed top of release 1.2 (Release 1.3: the
INSERT_PEAK clear in metal). This record gives the patch that was derived, the spares
it took, the nets and masks it changed, and the top's figures against release 1.2.
Every figure below comes from the runs named beside it, on the change built by
``make metal-eco`` at ``b804ea8`` (final DEF SHA-256 ``6e1175e4...``).

Derived patch
-------------

The synthesis of the patched RTL has 34,609 cells, 69 fewer than release 1.2's
synthesis, and every register pairs by name with one of the routed top. Compared
with the routed top (``build/borax_cluster_metal_eco/patch/report.txt``), 27 register
inputs changed, and 319 inputs of the three changed units were proved equal by SAT and
12,459 others equal in 512 random patterns:

.. code-block:: text

   derive_patch: 27 changed sinks; 319 sinks proved equal, 12459 equal in simulation
   derive_patch: 190 candidate patch points within 6 gates of the changed sinks
   derive_patch: 28 valid patch points
   derive_patch: 6 patch points cover the 27 changed sinks
   derive_patch: the patched layout is proved equal to the reference at all 27 sinks of the patch points

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - point
     - new net
     - changed inputs
   * - ``patch_0``
     - ``u_ahb._081_`` OR (``net127`` AND NOT ``net5813`` AND NOT ``u_ahb._015_`` AND NOT ``u_ahb._032_`` AND NOT ``u_ahb._035_``)
     - the 16 capture multiplexers of the fabric side's address, size and write registers
   * - ``patch_1``
     - ``u_status._186_`` OR (``u_ahb_core._0049_`` AND ``u_ahb_core._0066_``)
     - ``INSERT_PEAK`` bits 0 to 5
   * - ``patch_2``
     - ``u_ahb._045_`` AND NOT ``u_ahb._055_``
     - read data bit 0 (the ``ID`` byte)
   * - ``patch_3``
     - ``u_ahb._047_`` OR ``u_ahb._055_``
     - read data bit 1
   * - ``patch_4``
     - ``u_ahb._080_`` AND NOT (the condition of ``patch_0``)
     - the fabric side's state bit 1 and ``hresp``
   * - ``patch_5``
     - ``u_status._200_`` AND NOT (NOT ``_06295_`` AND ``u_ahb_core._0049_`` AND ``u_ahb_core._0066_``)
     - ``INSERT_PEAK`` bit 6

``net127`` is the buffered ``ahb_hwrite``. ``u_ahb_core._0066_`` is the core side's
load enable of its read data (START and address bit 12), and ``u_ahb_core._0049_``
its own ``write_q``, so ``patch_1`` and ``patch_5`` are the clear strobe of the RTL.
Mapped onto the spare kinds, the six points take 12 cells.

Builds
------

====  ===========================================  ==============================================
Run   Build                                        Result
====  ===========================================  ==============================================
M1    any net of the cones may feed a point        12 spares, 36 nets rerouted, 0 router
                                                   violations; the clear read the core side's
                                                   capture multiplexer of ``write_q``, whose
                                                   input is the fabric side's ``write_q`` (R10-2)
M2    feeding nets limited to the clocks of all    the same patch: the fabric side's clock was
      changed inputs together                      allowed through the fabric-side points
M3    limited to the clocks of each point's own    stopped: no point covered read data bit 1,
      inputs                                       ``hresp`` and state bit 1, because the
                                                   condition needs ``ahb_haddr[2]``, which their
                                                   old cones do not read
M4    M3, with each input port in the domain of    12 spares, 36 nets rerouted, 0 router
      the registers that it feeds                  violations; the change signed off below
====  ===========================================  ==============================================

M1 to M3 ran with scripts in the working tree on top of ``22c330a``, and M4 with the
content that ``b804ea8`` commits. M1's function
was right (SAT finds no state in which the core side captures in the cycle of a clear)
but it added a ``clk_fabric`` to ``clk_core`` path that no crossing lists. M4 takes
the core side's own ``write_q`` instead.

Spares used
-----------

``eco/assign_spares.py`` took the nearest free spare of each kind among the groups
within 50 um (``patch/spares.rpt``). No kind ran out, so the first mapping stood.
Distances are along x and y from the cell's anchor, the mean place of the loads it
drives and the nets it reads.

.. list-table::
   :header-rows: 1
   :widths: 26 16 10 22 12 14

   * - spare
     - kind
     - group
     - place (um)
     - distance
     - point
   * - ``spare_g29_INVx1_1``
     - ``INVx1``
     - 29
     - 277.48, 160.25
     - 2.4 um
     - 0, 4
   * - ``spare_g29_NOR2x1_10``
     - ``NOR2x1``
     - 29
     - 278.48, 161.32
     - 2.4 um
     - 0, 4
   * - ``spare_g29_NAND2x1_8``
     - ``NAND2x1``
     - 29
     - 277.24, 160.25
     - 10.2 um
     - 0, 4
   * - ``spare_g29_OR2x2_12``
     - ``OR2x2``
     - 29
     - 276.91, 160.25
     - 3.1 um
     - 0, 4
   * - ``spare_g29_OAI21x1_18``
     - ``OAI21x1``
     - 29
     - 276.75, 160.51
     - 3.1 um
     - 0
   * - ``spare_g29_OA21x2_22``
     - ``OA21x2``
     - 29
     - 277.75, 160.51
     - 2.7 um
     - 4
   * - ``spare_g29_INVx1_2``
     - ``INVx1``
     - 29
     - 278.02, 160.51
     - 6.4 um
     - 2
   * - ``spare_g29_AND2x2_11``
     - ``AND2x2``
     - 29
     - 278.05, 161.59
     - 1.3 um
     - 2
   * - ``spare_g30_OR2x2_12``
     - ``OR2x2``
     - 30
     - 295.22, 161.86
     - 23.9 um
     - 3
   * - ``spare_g33_AO21x1_21``
     - ``AO21x1``
     - 33
     - 294.41, 186.16
     - 18.4 um
     - 1
   * - ``spare_g29_NAND2x1_7``
     - ``NAND2x1``
     - 29
     - 277.72, 161.59
     - 20.1 um
     - 5
   * - ``spare_g30_OA21x2_22``
     - ``OA21x2``
     - 30
     - 296.70, 161.05
     - 16.8 um
     - 5

Groups 29, 30 and 33 keep 17, 24 and 25 unused cells, among them both flops, the
clock gate and both ``XOR2x2`` and ``XNOR2x2`` of each (``make metal-eco-spares``).
The spare check passes on the change: 12 spares in use with every input driven and
every connection as the change made it, and the 1,080 unused ones tied with open
outputs, a share of 2.52% and the farthest cell 18.4 um from a group.

Nets and masks
--------------

The layout stage freed 26 inputs from the tie nets of groups 29, 30 and 33, moved the
loads of the six point nets (13 pins), and routed 36 nets again (``eco/changes.rpt``):
the 12 new nets, the 9 tie nets, the 6 point nets and 9 nets that feed the patch. The
incremental global route added no overflow, and the detailed route left no violation.
The sign-off command's frozen check counts 39 nets rerouted, against the goal of 80.

``make metal-eco-masks`` compares the GDS of release 1.2 and of the change
(``final/masks.rpt``, 206 s):

.. code-block:: text

   20/0 M2 drawing  differs  XOR 1.55585 um2     21/0 V1 drawing  differs  XOR 0.04698 um2
   30/0 M3 drawing  differs  XOR 2.28632 um2     25/0 V2 drawing  differs  XOR 0.09396 um2
   40/0 M4 drawing  differs  XOR 4.37198 um2     35/0 V3 drawing  differs
   compare_masks: differing layers: 20/0 (M2 drawing), 21/0 (V1 drawing), 25/0 (V2 drawing),
   30/0 (M3 drawing), 35/0 (V3 drawing), 40/0 (M4 drawing), 45/0 (V4 drawing), 50/0 (M5 drawing),
   55/0 (V5 drawing), 60/0 (M6 drawing), 65/0 (V6 drawing), 70/0 (M7 drawing)

.. image:: borax_cluster_metal_eco_change.png
   :width: 400

The window from x 272 to 300 um and y 150 to 190 um of the top (``make
metal-eco-picture``, from both GDS): the wires that the change added in full colour
and those it removed in light colour (M2 blue, M3 green, M4 orange, M5 red, M6
violet, M7 cyan), new vias in black and the 12 spares in grey. Group 29 is at the lower
left, group 30 at the lower right and group 33 at the upper right.

The revision needs 12 masks: M2 to M7 and V1 to V6. M1, V7, M8, M9 and every base layer
are unchanged, and no pin or label moved. The spares lie within 30 um of the logic
that they join, so M2 to M4 would carry the new connections. The upper layers changed
because the router took the wires off each changed net whole and routed it again, and
nets such as ``net127`` (the ``ahb_hwrite`` buffer's, about 80 um) ran on M5 to M7.
Keeping the untouched wires would need every other net held as special wiring while
the new connections are routed, and the flow has no such step.

Goals
-----

The goals were set in the sign-off configuration before the first layout run, from the
plan in doc/metal_eco.rst.

========================  ==========  ========
Figure                    Goal        Measured
========================  ==========  ========
cells added               0           0
cells removed             0           0
cells resized             0           0
cells moved               0           0
nets rerouted             at most 80  39
========================  ==========  ========

Timing of the changed logic
---------------------------

``make metal-eco-timing`` reports the slack into each changed input on release 1.2 and
on the change, with extracted wires and the flow's constraints (setup at SS, hold at
SS and FF, in ps):

==============================  ==================  ==================
Setup at SS into                release 1.2         change
==============================  ==================  ==================
address, size and write (16)    +361.2 to +365.9    +323.9 to +328.6
``hresp``, state bit 1          +390.8, +428.8      +346.0, +384.0
read data bits 0 and 1          +637.6, +711.6      +604.9, +612.2
``INSERT_PEAK`` bits 0 to 5     +348.1 to +350.2    +31.2 to +33.4
``INSERT_PEAK`` bit 6           +499.0              +111.3
==============================  ==================  ==================

Hold into every changed input is at least +44.2 ps at FF and +106.5 ps at SS on
release 1.2, and at least +46.7 ps and +106.5 ps on the change.

The peak bits lost the most. Their select now leaves the status registers for
``spare_g33_AO21x1_21``, 18 um away in group 33, and comes back over a net of seven
loads, whose slew at SS is 96.5 ps. They keep +31 ps, above the top's worst path, and
the sign-off command's timing of the change passes at every corner. The other new nets
have 13.9 to 75.5 ps of slew at SS. Nothing was repaired.

The top against release 1.2
---------------------------

Release 1.2's figures are those of its recorded runs (top run 38, shard run 27), the
change's those of its sign-off runs ``borax_cluster_metal_eco_full`` and
``borax_cluster_metal_eco_function`` and the project's checks on the change.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS with 5% OCV and the uncertainties
     - +19.3 ps
     - +19.1 ps
   * - hold at SS, and at FF
     - +29.8 ps, +7.4 ps
     - +29.8 ps, +7.4 ps
   * - flat timing, setup (SS) and hold (FF)
     - +2.2 and +9.6 ps
     - +2.6 and +9.6 ps
   * - static drop at the heavy run, VDD and VSS
     - 1.326%, 1.699%
     - 1.325%, 1.698%
   * - both levels at 1.25 times the load, VDD and VSS
     - 2.059%, 2.515%
     - 2.059%, 2.514%
   * - power at the heavy run
     - 143.11 mW
     - 143.11 mW
   * - SLVT share of the functional cells
     - 3.87%
     - 3.87%
   * - scan chains, longest, and scan shift
     - 113, 286 flops, pass
     - 113, 286 flops, pass
   * - DRC markers beyond stock blocks
     - 0 (191 windows)
     - 0 (191 windows)

Setup at SS is the one figure that got worse, by 0.2 ps. Its path is the same in both
(``pipe2_rsp_ready`` into ``u_egress2.u_arbiter.above_q[1]``), and that register lies
at (296.9, 153.1) um, 8 um below group 30, whose rerouted tie nets and the new nets of
groups 29 and 30 now run beside the path's wires. Flat setup moved the other way, by
+0.4 ps, on the same input. Hold at SS and FF, the drop, the SLVT share and the chains
are unchanged, since no cell and no clock net changed. Power rose by 0.4 uW.

Sign-off
--------

The change was signed off in two runs of ``signoff/borax_cluster_metal_eco.toml`` with
``--record``, on the layout above: ``borax_cluster_metal_eco_full`` with every group
but the function checks, and ``borax_cluster_metal_eco_function`` with the design,
bench, coverage, gate simulation and mutant checks on the patched copy. Every check
passed in one of them. Each run's goals check failed only on the figures that the other
run measures (the frozen counts and the bench figures), so it is judged whole by the
judging run below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  frozen       6 of 6 items passed, 384 s
         base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 39
   PASS  crossings    12 of 12 items passed, 506 s
   PASS  routing      5 of 5 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1188 s
   PASS  ir           2 of 2 items passed, 1594 s
         drop/VDD 1.3254 % (at most 1.9), drop/VSS 1.6984 % (at most 1.9)
   PASS  drc          3 of 3 items passed, 4530 s
   PASS  levels       1 of 1 items passed
   PASS  bench        16 of 16 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 505 s
         survivor 20 (all): rtl/common/rf_64x64.sv:14, survivor 96 (control): rtl/shard/borax_shard.sv:539

The DRC deck ran on the command's first draw of 191 of the top's 952 windows, as for
release 1.2. The M2 shapes of eight of those windows lie in the changed area (x 270 to
300 um, y 150 to 190 um), and no window has a marker outside the 14 rules that stock blocks break too. The two surviving mutants are
the same mutations as release 1.2's 20 and 96 (Borax-FC design review, Surviving
mutants). The project's checks on the change all passed: scan shift through 113 chains
(longest 286), four-state on the patched RTL and the change's netlist, SLVT share
3.87%, utilization at the final stage 59.48% (60.39% with the spares, release 1.2's
figures), floorplan targets, the spare check, flat timing, the hand-off and the drop of
both levels at 1.25 times the load.

Unchecked
---------

- The DRC windows outside the first draw, here as in every release.
- Which masks the change could have kept: no route that holds the other nets' wires
  was tried.
- The bench's exact read of 60 in ``ahb_table`` depends on the random path of that run
  (seeds 2 to 4 of a probe reached only 59), so a change elsewhere can make it fail with
  no fault in the register. The bench's fabric-reset case does not reach the state in
  which a clear waits for an access captured before the reset, and its clear in the
  first cycle after ``core_ready`` rises cannot show that the clear was done, since the
  peak is already 0 there.
- Releases 1.0.1, 1.1 and 1.2 were rebuilt from clean checkouts of their own commits
  (``4fd6d41`` and ``4f41186``), to their hand-off views, with every final DEF at its
  recorded SHA-256. Their sign-off was not run again.

Judging
-------

A clean checkout of ``a3ad3af``, with ``build/`` a link to an empty folder and the
locked limits beside it, ran ``make signoff`` as committed and without recording. The
sign-off command passed on all three configurations (shard 29 passed, top 30, change
31, lock and record among them), every final DEF came out with its recorded SHA-256,
and every project check passed except the change's spare check and mask comparison.
Those two failed before they ran, because ``make signoff`` called their targets
without ``LEVEL`` and they looked for ``borax_shard.def`` and ``borax_shard.gds`` in the
change's folder. Called with ``LEVEL=borax_cluster`` in that checkout, both passed on
the judged layout. ``d201885`` mends the call. The mended commit has not been judged.
``signoff run --release`` on the same layouts, in the working checkout, passed on all
three (29, 30 and 31 passed).

