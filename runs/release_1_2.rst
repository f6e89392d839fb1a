Release 1.2: spare cells and INSERT_PEAK in the RTL
===================================================

Release 1.2 is a new base of both levels. It carries ``INSERT_PEAK`` in the RTL and
bench, and spare groups in the shard and at the top (Borax-FC specification, Spare
cells). This record follows the builds that decided the release, from the fold-in to
the layout that is signed off.

Fold-in
-------

Commit ``9fa825b`` applies release 1.1's RTL and bench patches to ``rtl/`` and ``tb/``.
The folded files equal the patched copy that release 1.1 builds, file for file:

.. code-block:: text

   $ git worktree add r11 4fd6d41 && make -C r11 eco-src
   make: patched copy of the sources in build/borax_cluster_eco/src
   $ git archive 9fa825b rtl tb | tar -x -C fold
   $ diff -r r11/build/borax_cluster_eco/src/rtl fold/rtl && echo "rtl: no difference"
   rtl: no difference
   $ diff -r r11/build/borax_cluster_eco/src/tb fold/tb && echo "tb: no difference"
   tb: no difference

The sign-off command's design, bench, coverage and mutant checks passed at both levels
on the folded sources (runs ``fold_shard`` and ``fold_top``). The top's two survivors
(20 and 96 of that draw) are the mutations of the release's 19 and 96. The bench then
gained a case that fills the insert queue to 56 to 60 entries and a case in which a
peak read's acknowledge meets the fall of ``core_ready`` (design review, R9-6 and
R9-7). A copy of ``status_registers`` with peak bit 4 stuck at 0, which every run had
passed, now fails ``ahb_table`` ("INSERT_PEAK read 41, expected 58 to 64").

Builds
------

====  =========  ===========================================  ==========================================
Run   Level      Build                                        Result
====  =========  ===========================================  ==========================================
S1    shard      24-cell groups, two ties a group             SIGNOFF PASS (29), setup +16.4 ps, hold
                                                              +9.2 ps, spare share 1.92%
S2    shard      26-cell groups, a clock tie and three data   SIGNOFF PASS (29), setup +9.5 ps, hold
                 ties                                         +9.1 ps, 29.57 mW, drop 0.322%
T1    top        24-cell groups                               stopped at placement: the tie mover moved
                                                              a spare's FIRM tie cell (ODB-0359)
T2    top        24-cell groups, spare ties left in place     routed, flow setup +10.0 ps, hold
                                                              +12.1 ps; its sign-off was stopped when
                                                              the group changed
T3    top        26-cell groups                               sign-off timing passes (setup +9.2 ps,
                                                              hold +12.3 ps); flat setup -2.4 ps;
                                                              3,592 hold cells
T4    top        T3 with no spares at the top (trial only)    2,187 hold cells, hold TNS on the first
                                                              global routes -5.3 ps against -533.5
T5    top        T3 with a setup margin of 16 ps on the       flat setup +3.9 ps, hold +9.9 ps; 3,593
                 extracted wires                              hold cells
T6    top        T5, hold repair pads no near miss anywhere   1,477 hold cells, but flow hold -8.3 ps
                                                              after the last detailed route; rejected
T7    top        T5, no padding of near misses on the global  2,391 hold cells, flow setup +15.8 ps,
                 routes only                                  hold +8.8 ps; flat +3.1 ps and +9.9 ps
T8    top        T7, slews repaired after the hold repair on  sign-off passes every check (setup +13.3
                 extracted wires                              ps, hold +11.4 ps); 2,405 hold cells
T9    top        T8 on release 1.0.1's pins                   SIGNOFF PASS (29), setup +19.3 ps, hold
                                                              +7.4 ps; 2,453 hold cells; flat +2.2 ps
                                                              and +9.6 ps
====  =========  ===========================================  ==========================================

S1 and S2 differ in the group only. The review of the rule (R9-2, R9-4) added an
``XOR2x2`` and an ``XNOR2x2`` to each group and moved the clock pins to a tie cell of
their own, which made the shard's groups 26 cells and 4 ties. The shard's worst setup
path is an input port budget in both: ``lkup_req_valid`` to ``room_if_ready`` at
+9.5 ps, against ``lkup_rsp_ready[1]`` to the same register at +11.6 ps in release
1.0.1. The spare groups of the lowest lattice row stand in the logic band beside the
port edge, so the admission logic sits a little further from its ports.

T1 stopped in the top's own step that moves each tie cell onto the pin that it ties,
which took the spares' tie cells too. The step now passes by the spares.

T3 met every timing check of the sign-off command but missed flat timing by 2.4 ps at
SS on ``pipe1_req_valid`` into ``u_ingress1.head_key_q[90]``:

.. code-block:: text

   flat_timing: func   SS          -2.4      -28.4      26      33.8 ...  FAIL
         30.4 1244.6 v hold6798/Y (HB1xp67_ASAP7_75t_R)
         31.5 1276.1 v hold9667/Y (HB1xp67_ASAP7_75t_R)

Two delay cells on that path cost 62 ps at SS. The hold repair on the first global
routes had found hold TNS of -533.5 ps, all of it on the pipe request inputs into the
skid and head registers of the ingress, against -43.5 ps in release 1.0.1. At the
clock stage these registers were clocked about 10 ps later at FF than in release 1.0.1
(311.7 ps against 301.3 ps at ``u_ingress0.skid_key_q[7]``) while the input delay's
reference stayed at 265 ps. T4, the same build with no spares at the top, clocked
them 7 ps earlier through a branch one buffer shorter and ended with 2,187 hold cells,
so the spares cause the change through the placement that the tree builder sees. The
repair on the global routes then added 1,529 buffers and resized 658 cells for 7
failing ends, because it also pads the ends that meet the 1 ps margin narrowly.

Two changes followed. The top's setup margin on the extracted wires went from 10 to
16 ps, the measured gap between view-based and flat timing at the ports (Borax-FC
integration notes, Flat and view-based timing at the ports), which gave T5. The repair
on the global routes stopped padding ends that meet the margin, which gave T7. T6
stopped the padding at every stage and left -8.3 ps of hold after the last detailed
route, since the repair on the extracted wires then keeps nothing in hand for the
rerouting after it. T7 keeps that padding on the extracted wires (300 hold buffers
there). Its sign-off then failed the slew of two delay cells that the hold repair on
the extracted wires had put on address nets of the table SRAMs:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst hold10041/Y 0.3565 ns (at most 0.32),
        hold10035/Y 0.334 ns (at most 0.32)

Each drove the address pin of both table SRAMs, 47 um apart. The top now repairs slews
after that hold repair and hold once more after that (T8), and the final stage counts
the pins over their electrical limits in its log. T9, on the pins of release 1.0.1
(below), is the layout of the release.

Pins
----

The layouts up to T8 kept every outline, partition place and bump of release 1.0.1, and
the shard's pins, but not the top's: the pin placer runs at the top's floorplan and
chose again from the new netlist, and 1,102 of the 1,336 signal pins moved
(``pipe0_req_desc[0]`` from M6 at (0.034, 105.488) to M4 at (0.042, 100.908)). The
generated integration tables showed it. The floorplan now places the top's pins from
``flow/borax_cluster/pins.tcl``, which ``scripts/pins_from_def.py`` writes from the
routed DEF of release 1.0.1 (commit ``5b158d9``), and stops if a port has no kept pin.
The pin placer runs only for a top with no kept pins. T9 is T8 on the kept pins, and
its DEF has the same pins, box for box, as release 1.0.1's.

Release 1.2 against release 1.0.1
---------------------------------

Release 1.0.1's figures are those of its judging run at ``5b158d9`` (shard run 23 and
top run 27 in ``README.rst``), release 1.2's those of run 38 and the shard's run 27:
the sign-off command's runs on S2 and T9 with ``--record``, and the project's checks
on the same layouts. The final DEFs of S2 and T9 have the SHA-256 ``c290f32d...`` and
``f435d4b8...``, and the build at ``ef32eb6`` from an empty build folder gave both
again.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - shard 1.0.1
     - shard 1.2
     - top 1.0.1
     - top 1.2
   * - placed cells, functional
     - 20,085
     - 19,918
     - 43,475
     - 43,259
   * - spare cells and ties
     - none
     - 416 and 64
     - none
     - 1,092 and 168
   * - utilization at placement, functional (with spares)
     - 53.9%
     - 53.85% (54.19%)
     - 51.95%
     - 51.94% (52.84%)
   * - setup at SS, sign-off
     - +11.6 ps
     - +9.5 ps
     - +24.8 ps
     - +19.3 ps
   * - hold, worst corner, sign-off
     - +10.9 ps
     - +9.1 ps
     - +11.9 ps
     - +7.4 ps
   * - hold cells
     - 2,665
     - 2,446
     - 2,709
     - 2,453
   * - flat timing, setup (SS) and hold (FF)
     - n/a
     - n/a
     - +5.2 and +11.7 ps
     - +2.2 and +9.6 ps
   * - power at the heavy run
     - 29.62 mW
     - 29.56 mW
     - 142.78 mW
     - 143.11 mW
   * - static drop at the heavy run, VDD and VSS
     - 0.322%, 0.313%
     - 0.322%, 0.313%
     - 0.933%, 1.069%
     - 1.326%, 1.699%
   * - drop of both levels at 1.25 times the load, VDD and VSS
     - n/a
     - n/a
     - 1.569%, 1.728%
     - 2.059%, 2.515%
   * - DRC markers beyond stock blocks
     - 0
     - 0
     - 0 (191 windows)
     - 0 (191 windows)

Every limit holds at both levels. The figures that got worse, and why:

- **Shard setup** (+11.6 to +9.5 ps) is an input port budget in both: the spare groups
  of the lowest lattice row stand in the logic band beside the port edge (S1 and S2,
  above).
- **Top setup** (+24.8 to +19.3 ps) is ``pipe2_rsp_ready`` into the egress arbiter of
  pipe 2 in both. The input delay is launched at the late clock arrival of the
  register nearest the mean arrival of ``clk_core`` (Borax-FC integration notes, Flat
  and view-based timing at the ports). In sign-off's report of T9 that launch is at
  503.0 ps, and the capture clock of ``u_egress2.u_arbiter.above_q[1]`` at 428.9 ps. In
  the hand-off timing the launch is at 492.5 ps against 472.2 ps in release 1.0.1, so
  the mean clock arrival of the top's registers is about 20 ps later, while the
  capture of the worst path (``above_q[1]`` of pipe 3) is at 418.6 ps against 406.1 ps
  at ``above_q[3]`` of pipe 2 in release 1.0.1, 12.5 ps later. Sign-off's reports of the
  two releases give the same picture: launch at 503.0 ps against 486.5 ps (+16.5 ps),
  capture at 428.9 ps against 419.5 ps (+9.4 ps), and a path from the port 5.6 ps
  shorter (release 1.0.1's report from the rebuild of ``4fd6d41`` described in the
  README, Release 1.1). The path from the
  port also holds a hold repair's buffer, ``hold9806`` (21.7 ps at SS):

  .. code-block:: text

        0.4100    0.9130 v input external delay
        0.0231    0.9385 v input8937/Y (BUFx3_ASAP7_75t_SL)
        0.0218    0.9602 v hold9806/Y (BUFx3_ASAP7_75t_SL)
        ...
                  1.2548   data arrival time
                  1.2741   data required time
                  0.0193   slack (MET)

- **Hold** at the top (+11.9 to +7.4 ps) is now the scan input ``scan_in[40]`` into the
  first stage of the core-ready synchronizer at FF, in both modes. Its input delay is
  launched at the fabric clock's reference register, ``u_ahb.write_data_q[3]`` at
  95.1 ps, and the capturing flop is clocked at 110.3 ps, on another leaf. The flow's
  own timing takes ``u_ahb.hrdata_q[10]`` (90.4 ps) as that reference and reads
  +9.6 ps; its hold repair stops at a margin of 1 ps. In release 1.0.1 the same path
  had +17.5 ps in sign-off, with 49.3 ps from the port to ``SI`` against 31.5 ps in
  T9, and the worst hold end was inside the ingress at +11.9 ps. The shard's hold (+10.9 to
  +9.1 ps) is also within what that repair leaves.
- **Flat timing** follows the top's setup and hold on the same two paths
  (``pipe3_rsp_ready`` into the egress arbiter of pipe 3 at +2.2 ps, 15.3 ps below the
  view-based +17.5 ps, by the launch of the input delay as the integration notes
  derive it for release 1.0.1).
- **Top drop** (VDD 0.933% to 1.326%, VSS 1.069% to 1.699%) has its worst pin at the
  clock buffer ``clkbuf_10_2__f_clk_core`` (``BUFx8``, driving six leaf buffers), which
  the tree builder placed at the west end of row 662 at (276.6, 178.7) um, beside the
  selection table's SRAM. The row's rails run 4.6 um from the row's end at 276.2 um to
  the first via column down from the straps at 281.2 um, so the buffer's current
  flows along the M1 and M2 rails alone. The VSS drop along that row falls from
  11.9 mV at the buffer to 6.4 mV at 280.4 um and 4.9 mV at 282.0 um, and under 3.5 mV
  beyond 289 um (``ir/VSS.voltage.csv`` of run 38). In T8 the worst pin was the clock
  buffer of the north repeater island, at 1.116% VDD. No other region comes near, and
  the sum of both levels keeps 0.485% of margin to 3% on the worse rail. A via column at
  the SRAM's edge, or keeping the tree's large buffers off the ends of rows, would
  remove it; neither was tried in this release, since either places the top again.

Trial change on the spares
--------------------------

``make spare-trial`` makes a change in metal only on the routed top with the spare
group nearest to the status registers: one flop on a clock leaf, the clock gate on the
same leaf driving the other flop, and the group's ``XOR2x2`` into that flop's data,
all fed from status register outputs. It ran on T9, the release layout
(``build/borax_cluster_trial/final/run.log`` and ``build/signoff/trial.log``):

.. code-block:: text

   trial: group 33, 30 cells centred at 295.6 185.9 um, 6.1 um from the status registers
   trial: 10 connections made, every cell kept in place
   trial: 0 router violations after the change
   trial: leaf clknet_leaf_41_clk_core loads 25 -> 27, SS slew 28.1 -> 32.3 ps
   PASS  frozen       5 of 5 items passed   cells_added=0 cells_removed=0 cells_moved=0
                                            cells_resized=0 nets_rerouted=10
   PASS  slack 36/36, clocks 16/16, electrical 19/19, equiv 6/6, routing 5/5,
         structure 7/7, placement 4/4, parasitics 3/3
   SIGNOFF PARTIAL borax_cluster_trial (not signed off): 9 passed

The spare clock gate added 27.7 ps of insertion at SS on its one flop (early arrival
536.7 ps at ``spare_g33_SDFHx1_24/CLK`` against 509.0 ps at the flop on the leaf
itself), and the new paths have at least 33.6 ps of hold and 662.1 ps of setup. An
earlier run of the trial, on T3, also passed all nine checks, and there a copy of the
change with one spare inverter moved by a site failed the frozen check, as it must.


Judging
-------

Commit ``4f41186`` records the figures of runs 38 and 27 (``signoff.csv``). A clean
checkout of it, with ``build/`` a link to an empty folder, ran ``make signoff`` as
committed and without recording (``build/signoff/verdicts.txt``):

.. code-block:: text

   # Verdicts of make signoff at commit 4f41186
   # 2026-12-21 13:51 UTC
   borax_shard     build                  PASS
   borax_shard     signoff                SIGNOFF PASS borax_shard: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   borax_shard     scan-shift             PASS
   borax_shard     four-state             PASS
   borax_shard     slvt-share             PASS
   borax_shard     utilization            PASS
   borax_shard     floorplan              PASS
   borax_shard     spares                 PASS
   borax_cluster   build                  PASS
   borax_cluster   bump-sources           PASS
   borax_cluster   signoff                SIGNOFF PASS borax_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   borax_cluster   scan-shift             PASS
   borax_cluster   four-state             PASS
   borax_cluster   slvt-share             PASS
   borax_cluster   utilization            PASS
   borax_cluster   floorplan              PASS
   borax_cluster   spares                 PASS
   borax_cluster   flat-timing            PASS
   borax_cluster   bad-inputs             PASS
   borax_cluster   handoff                PASS
   all             ir-budget              PASS

The record check of each level passed against the committed figures, and both final
DEFs came out with the SHA-256 of runs 38 and 27. The checkout had no lock folder
beside it, so its lock check was not applicable. ``signoff run --release`` at
``4f41186``, on the same layouts in a checkout with the locked limits beside it:

.. code-block:: text

   SIGNOFF PASS borax_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS borax_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
