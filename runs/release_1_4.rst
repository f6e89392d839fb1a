Release 1.4: fair newflow order and the drop at the heaviest load
=================================================================

Release 1.4 is a new base of both levels. It takes release 1.3's function into the
sources, offers the tracker's pending entries to the insert engine round robin, moves
the shard's park buffer to the east core edge, and signs off the top's drop on the
steady traffic of the heavy run. This record gives the reason for the RTL change, the
layout runs that decided the release and its figures against release 1.3.

Fold-in of release 1.3
----------------------

Commit ``d465538`` applies release 1.3's RTL and bench patches (``eco/rtl.patch``,
``eco/bench.patch``) to ``rtl/`` and ``tb/``. The folded files equal the patched copy
that release 1.3 builds at ``01d16e2``, file for file:

.. code-block:: text

   $ git worktree add base 01d16e2 && make -C base metal-eco-src
   make: patched copy of the sources in build/borax_cluster_metal_eco/src
   $ git archive d465538 rtl tb | tar -x -C fold
   $ diff -r base/build/borax_cluster_metal_eco/src/rtl fold/rtl && echo "rtl: no difference"
   rtl: no difference
   $ diff -r base/build/borax_cluster_metal_eco/src/tb fold/tb && echo "tb: no difference"
   tb: no difference

The change's make rules moved unchanged to ``eco/metal_eco.mk``, and the change tools'
bad-input cases to ``tests/cases/run_bad_eco.sh``. Neither is part of ``make``, ``make
signoff`` or CI, since the layouts built from the sources carry the change already.

Newflow starvation
------------------

The shard's newflow picker took the lowest-numbered pending entry, and allocation takes
the entry kept ready in a register, which is loaded with the lowest free entry at each
allocation. Under a flood of new flows each install freed a low entry, a miss soon took
it, and it was pending again before the next insert credit came back, so it won over
every higher pending entry for as long as misses kept coming. The lookups parked on the
higher entries waited for the flood to end, without bound. The RTL change after the
freeze has its reason in the failing test below (Borax-FC specification, Tracker).

Commit ``163f75f`` makes the pick round robin, as the drain's already was. A register
marks the entries above the one offered last, the lowest pending entry among them goes
first, or else the lowest pending entry, and a core reset clears the register.

The benches gained a flood case at each level (``1055da5``, ``414fbec``), written from
the documents and run first on the RTL before the repair. ``shard_tb +test=newflow_flood``
offers a new flow at every edge for 2,000 edges against an insert engine that keeps
4 newflows outstanding and installs each exactly 60 edges after it. It checks that no
entry waits for more than ``TRACKER_ENTRIES`` − 1 other newflows and that every lookup
is answered within a bound derived in the bench (721 edges at 24 entries, 525 at 16).
``cluster_tb +test=cold +then=newflow_flood`` offers a new flow with a random key on
every pipe at every edge for 3,000 edges and bounds each lookup's wait at 580 edges,
of which 43 edges are a chosen allowance.

==============================  ==========================================  ==========================================
Run                             before the repair (``d465538``)             after it (``163f75f``)
==============================  ==========================================  ==========================================
shard flood, 24 entries         FAIL: tags 9 to 23 never offered during     PASS: every tag offered, at most 19
                                the flood, up to 149 newflows ahead of an   newflows ahead, longest wait 364 edges
                                entry, longest wait 2,371 edges
shard flood, 16 entries         FAIL: 7 tags never offered, 141 ahead,      PASS: every tag offered, at most 11
                                longest wait 2,257 edges                    ahead, longest wait 250 edges
cluster flood                   FAIL: 57 of 3,077 lookups over 580 edges,   PASS: longest wait 181 edges
                                longest wait 3,107 edges
==============================  ==========================================  ==========================================

.. code-block:: text

   # shard_tb +test=newflow_flood at d465538
   flow 9, written to the tracker by edge 292, still waits for its newflow after 24 others, the limit is 23
   # cluster_tb +test=cold +then=newflow_flood at d465538
   lookup 8379 on pipe 2 (flow 4292, shard 2) accepted at core edge 18204 is unanswered after 581 edges, the limit is 580
   # shard_tb +test=newflow_flood at 163f75f
   edge 2269: flood over, tags offered: 0 1 2 ... 23, 0 of 24 never offered
   longest wait 364 edges, limit 721; most newflows ahead of a waiting entry 19, limit 23

The other choices among requesters were read in the RTL. The request crossbar, the
response crossbars, the insert engine's capture of newflows and the drain pick are
round robin. The shard's way SRAMs serve an install before a lookup, but each install
answers a newflow of one of the ``TRACKER_ENTRIES`` entries, so a lookup waits for at
most that many installs. The selection table serves AHB first, and AHB never takes it
two cycles running. The allocation of tracker entries and park slots, from registers
loaded with the lowest free one, hands out resources and keeps no requester waiting. No
other fixed-priority choice was found.

Park buffer
-----------

The first layout of the repaired shard stopped at global routing with 134 gcell edges
over capacity after repair, where release 1.2 left 6. Placement had put the S2 compare
in the east gap of the way SRAMs instead of the west one, and its traffic to the
decision stage crossed the middle of the shard, where the rows below the back-to-back
SRAMs are the only passage on M2 and M4 between the halves. The park buffer stood in
the middle of that passage, so the wires squeezed through 8 um of rows below it and
8 um above it (x 70 to 84 um, y 0 to 10 um and 36 to 45 um in the congestion report).
Each trial below ran from synthesis to the route stage's overflow check:

=====================================================  =====================================
Trial                                                  gcell edges over, after repair
=====================================================  =====================================
as built (park buffer at 0.58 of the core width)       134
placement density 0.60 instead of 0.62                 169
routability-driven global placement                    130
partial blockages of 33% below and beside the park     109
buffer
the same at 50%                                        208
park buffer lowered onto the core's bottom edge        213
park buffer against the east core edge                 1
=====================================================  =====================================

The first four trials were run before the cause was read from the placement. With the
park buffer against the east edge (``8e4b702``), global routing left one edge over and
the route stage had +15.2 ps of setup and +8.5 ps of hold after repair on the global
routes. The park buffer is still above the response pins, whose outputs leave on the
east half of the south edge.

Power window
------------

The top's power was the mean over the whole heavy run, whose first 6,000 edges are the
reset sweep and 260 table writes over AHB without lookups. The heavy run now prints
``FIGURE heavy_traffic_start_ns`` and ``FIGURE heavy_traffic_end_ns`` around 2,500
edges of steady traffic (all four pipes at full rate, random keys, 1 lookup in 8 new),
from 5,868.959 ns to 8,141.459 ns with seed 1, and both top configurations name them
in ``from_ns`` and ``to_ns``. The shard's heavy run carries its traffic from the end of
the sweep and keeps its whole-run power.

Sign-off
--------

Both levels were signed off with ``--record`` on the layouts that the sources build:
``borax_shard_full`` at ``30fa4ef`` and ``borax_cluster_full`` at ``0255c0d`` (shard run
31 and top run 41 in ``README.rst``), whose figures are in ``signoff.csv``. Between the
two commits only the specification changed.

.. code-block:: text

   SIGNOFF PASS borax_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS borax_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir drop/VDD 1.1851 % (at most 1.9), 8.3 mV at clkbuf_0_u_response2_g_queue_2__u_queue__003_ (312.12, 182.79)
   ir drop/VSS 1.2617 % (at most 1.9), 8.83 mV at clkbuf_0_u_response2_g_queue_2__u_queue__003_ (312.12, 182.52)
   VDD            0.298%          1.185%   1.484%   1.854%   3.0%  1.146%  met
   VSS            0.286%          1.262%   1.548%   1.935%   3.0%  1.065%  met
   FLAT TIMING PASS: borax_cluster met setup and hold in every mode (func shift) at every corner (SS TT FF)

The project's checks passed on both layouts: scan shift (18 chains of at most 272
flops in the shard, 113 of at most 286 at the top), four-state reset of the RTL and
the netlists, SLVT share (3.78% and 2.73%), utilization and floorplan targets (54.07%
and 51.95% at placement), the spare check (2.10% and 2.56%, farthest cell 22.7 and
18.4 um from a group), at the top flat timing (+4.2 ps setup at SS, +8.9 ps hold at FF),
the routed checks' bad-input cases and the hand-off, and the levels' drops added at
1.25 times the load. The mutant draws' survivors are the same mutations as release
1.2's, and the one drawn in the picker is caught (Borax-FC design review, Surviving
mutants).

The top against release 1.3
---------------------------

Release 1.3's figures are those of its sign-off runs on the layout built at ``b804ea8``.
Its power and drop are means over the whole heavy run, so the drop rows compare two
different loads.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.3
     - release 1.4
   * - shard setup at SS, hold
     - +9.5 ps, +9.1 ps
     - +25.8 ps, +8.7 ps
   * - top setup at SS with 5% OCV and the uncertainties
     - +19.1 ps
     - +22.7 ps
   * - top hold at SS, and at FF
     - +29.8 ps, +7.4 ps
     - +37.2 ps, +8.9 ps
   * - flat timing, setup (SS) and hold (FF)
     - +2.6 and +9.6 ps
     - +4.2 and +8.9 ps
   * - power at the heavy run
     - 143.11 mW, whole run
     - 154.51 mW, steady traffic
   * - top's static drop, VDD and VSS
     - 1.325%, 1.698%
     - 1.185%, 1.262%
   * - both levels at 1.25 times the load, VDD and VSS
     - 2.059%, 2.514%
     - 1.854%, 1.935%
   * - SLVT share, shard and top
     - 2.65%, 3.87%
     - 3.78%, 2.73%
   * - hold cells, shard and top
     - 2,446, 2,453
     - 2,174, 2,046
   * - DRC markers beyond stock blocks, router violations
     - 0, 0
     - 0, 0

The top draws more power over the window than over the whole run, yet drops less,
because its worst pin moved. Release 1.3's worst drop was at a large clock buffer at
the end of a row beside the selection table's SRAM, and release 1.4's is at a clock
buffer of pipe 2's response queue at (312.1, 182.5) um. The new layout of both levels
placed and repaired differently from the same floorplan, so no single cause is claimed
for the changed slacks. Flat hold at FF lost 0.7 ps.

Not done
--------

- DRC in every window: the sign-off command drew 40 of the shard's 196 windows and 191
  of the top's 952.
- The protocol models were not run again. They leave out the newflow port and the
  insert engine, so they do not cover the picker.
- The cluster's flood bound of 580 edges includes a chosen allowance of 43 edges, since
  the documents do not bound how long one shard's installs can be held back by the
  others. The shard's count of newflows ahead is the sharp check of the order.
- ``make spare-trial`` was not run on the new top.

Judging
-------

A clean checkout of ``924abf4``, with ``build/`` a link to an empty folder and the
locked limits beside it, ran ``make signoff`` as committed and without recording:

.. code-block:: text

   # Verdicts of make signoff at commit 924abf4
   borax_shard     signoff                SIGNOFF PASS borax_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   borax_cluster   signoff                SIGNOFF PASS borax_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   all             ir-budget              PASS

The lock, record and levels checks passed, every other verdict of the run (build,
bump sources, scan shift, four-state, SLVT share, utilization, floorplan, spares, flat
timing, bad inputs, hand-off) was PASS, and both final DEFs have the SHA-256 of the
recorded layouts (shard ``dcc5acd0...``, top ``7373caca...``). CI passed 13 of 13 on
the same commit in a clean checkout.
