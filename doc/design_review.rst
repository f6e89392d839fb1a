Borax-FC design review
======================

Before any design work, the architecture was reviewed by readers who had only the requirements and the architecture and no part in writing them. Each finding is a failing case worked through the design. A second reading of the architecture found five more cases (R2-1 to R2-5), each of which held. Their fixes changed the architecture, so the changed plan was reviewed again by a reviewer who had no part in them, and that review found seven more cases (R3-1 to R3-7). A third review, of the changes made after the first synthesis and the first routed layouts, is given under `Review of the later changes`_. The Borax-FC specification carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A flow's install writes the set in cycle *w* and its tracker entry is freed at once. Its next packet read the set in *w* − 1, misses, finds no entry and allocates the flow again, so the flow can be installed twice with two backends.
     - serious
     - A retiring state. The entry is freed only with its list empty and at least four cycles after the install write, and a lookup that matches it joins it.
     - pipeline model in Murphi, ``shard_tb +test=install_window``
   * - DR-2
     - Two new flows of one set are installed a cycle apart. The second reads the set before the first writes it and rewrites all four words from its stale copy, so the first flow is lost.
     - serious
     - An install waits at S0 while an earlier install to the same set is between its read and its write.
     - pipeline model in Murphi, ``shard_tb +test=same_set``
   * - DR-3
     - The drain pops the last packet of a list in the cycle in which a join to that list is in S4. If the free is decided first, the joined packet is never sent and its park slot leaks. After 64 such events the shard stalls.
     - serious
     - The entry is freed only when its last descriptor has entered the response queue and no join to it is in S4.
     - pipeline model in Murphi, ``shard_tb +test=drain_join``
   * - DR-4
     - From a cold cache every lookup misses. The tracker fills while five more lookups are in S0 to S4, and stalling S4 also blocks the install that would free an entry, so the shard deadlocks. Response back-pressure fails the same way.
     - serious
     - The lookup pipeline never stalls. Lookups are admitted on credit for tracker entries, park slots and response-queue slots, and installs never wait on lookups.
     - ``shard_tb +test=cold``, ``tracker_full``, ``park_full`` and ``backpressure``, ``cluster_tb +test=cold``
   * - DR-5
     - At 24 tracker entries four shards can hold 96 new flows against a 64-entry insert queue. If S4 waits on ``newflow_ready``, the install at the queue head cannot reach its stalled shard and the queue never drains.
     - serious
     - Newflows leave from a picker over waiting entries, and each shard spends one of 16 insert-queue credits per newflow, returned with its install.
     - ``cluster_tb +test=cold`` at 16 and at 24 tracker entries
   * - DR-6
     - With ``rst_core_n`` low, an AHB table write raises its request and no acknowledge comes, so ``hreadyout`` stays low and blocks the bus for the whole reset.
     - serious
     - The fabric side synchronizes core-ready and answers table and core-register accesses with ERROR, raising no request, while it is low.
     - ``cluster_tb +test=core_reset``
   * - DR-7
     - A fabric reset lands while the core side runs a read, merge and write from fabric flops. Address and data go to zero, so the write is lost or lands in word 0.
     - serious
     - The core side captures address, data, size and direction when its synchronized request rises and works from that copy.
     - ``cluster_tb +test=fabric_reset``
   * - DR-8
     - About 614 bits cross the 12 um horizontal channel at the west edge of the south-east shard, 85% of its usable tracks.
     - serious
     - Newflow carries only {tag, slot}, the pin order follows the channel, and the channel has no rows or straps. About 474 bits remain.
     - first global route of the top
   * - DR-9
     - Over the outline less the partitions and the keep-out (15,300 um\ :sup:`2`), 6,200 um\ :sup:`2` of top content is 40%, and no 2x2 outline leaves less.
     - serious
     - The horizontal channel is a routing channel with a placement blockage, and utilization is taken over the placeable area of about 11,600 um\ :sup:`2`.
     - utilization script at the top's first placement
   * - DR-10
     - About 9,700 flops, 4,600 multiplexers and up to 9,800 XOR cells for four dense hashes come to about 25,000 top cells, not 16,000.
     - serious
     - Hash masks of 16 to 24 key bits, a cell table by unit in the specification, and the estimated size corrected from the first synthesis.
     - first synthesis, cell count by unit
   * - DR-11
     - One tracker entry is about 170 cells, so 8 to 24 entries move the shard by only about 2,700 cells, while its estimate itemizes to well under 22,000.
     - serious
     - ``TRACKER_ENTRIES`` is set from the first synthesis to come nearest 22,000 among the sizes that meet throughput (see R3-7), and the estimated size is corrected if it stays off.
     - first synthesis of the shard at 8, 16 and 24 entries
   * - DR-12
     - A request sampled at edge *c* is answered at edge *c* + 6, so the shard uses all 6 edges of its limit, not 5.
     - minor
     - The budget shows 6 of 6, the response queue bypasses when empty, and no stage is added in the shard.
     - ``shard_tb +test=latency``
   * - DR-13
     - One ``lkup_rsp_ready`` that depends on ``lkup_rsp_pipe`` must go to the top and back within one cycle.
     - minor
     - ``lkup_rsp_ready[3:0]`` comes from top flops, one bit per destination queue.
     - flat timing of the response paths, ``cluster_tb +test=backpressure``
   * - R2-1
     - A drain takes a response-queue slot that an admitted lookup counted on. The lookup reaches S5 with the queue full and its response is lost.
     - serious
     - A drain takes a slot only when the free slots exceed those reserved by the lookups in S0 to S4, and admission is held off while a drain waits.
     - ``shard_tb +test=backpressure``, pipeline model in Murphi
   * - R2-2
     - A reset of one domain clears the handshake's address, data or read data just as the other domain samples it, so a table write or a read returns wrong data.
     - serious
     - The handshake's source flops on both sides have no reset and change only for a new access. After a fabric reset no access starts until the old acknowledge has fallen.
     - ``cluster_tb +test=core_reset`` and ``fabric_reset``
   * - R2-3
     - The mirrored placements (MY and R180) reverse the pin order along the channel, so buses double back and about 675 to 762 wires need the channel's 770 tracks.
     - serious
     - Every partition port is on the edge facing the channel, the north copies are R0 and the south copies MX, and the order west to east is requests, install and newflow, responses.
     - first global route of the top
   * - R2-4
     - The pipeline model, at two tracker entries and three park slots, is too small for lookups to overlap around a live tracker entry, so it cannot find the ordering faults it is meant to check.
     - serious
     - A second configuration with two flows, at least eight tracker entries and eight park slots as scalarsets. The small one stays for the full cases.
     - pipeline model in Murphi, both configurations
   * - R2-5
     - With six response-queue entries the admission credit runs out at full rate, and a shard takes only about 0.67 lookups per cycle.
     - serious
     - Eight entries, with ``lkup_req_ready`` driven from a flop.
     - ``cluster_tb +test=throughput``, ``shard_tb +test=heavy``
   * - R3-1
     - The response port is stalled and the queue has one slot beyond those held for the lookups in S0 to S4. A drain enters it while the registered ``lkup_req_ready``, computed from the same free count, admits one more lookup. Nine responses then meet eight entries.
     - serious
     - A drain enters only when the free slots exceed the lookups in S0 to S4 plus the ready flop, and the ready flop's next value is computed from the free slots less the drain that enters.
     - ``shard_tb +test=backpressure``, pipeline model in Murphi
   * - R3-2
     - A fabric reset lands after the core side has captured a request but before it acknowledges. The fabric side's check that the old acknowledge has fallen reads a synchronizer that the reset has cleared, so it starts a new access at once. A read returns the previous read's data, or a write is skipped and answered OKAY.
     - serious
     - The fabric reset is synchronous and used without a synchronizer. The fabric synchronizers of core-ready, the acknowledge and a new busy level have no reset, and no request is raised until the busy level and the acknowledge are both low.
     - ``cluster_tb +test=fabric_reset``
   * - R3-3
     - The fabric reset passes a two-flop synchronizer while the bus master leaves reset at once. The first transfer after the reset meets a slave still in reset and is dropped with OKAY, and ``core_ready`` reads 0 for two edges from its reset synchronizer, so a table access gets a false ERROR.
     - serious
     - ``rst_fabric_n`` is deasserted synchronously to ``clk_fabric`` and drives the fabric flops directly, so the slave leaves reset with the bus. ``hreadyout`` is high and ``hresp`` OKAY in reset.
     - ``cluster_tb +test=fabric_reset``, with an access in the first cycle after the reset
   * - R3-4
     - A core reset of a few edges lands while a table write crosses. When the core leaves reset the request is still high, so the core side runs the write during the sweep while the fabric side, having seen ``core_ready`` fall, answers ERROR.
     - minor
     - The core side takes no request until its sweep is done and it has seen the request low once. An acknowledge that reaches the fabric side on the same edge as the fall of ``core_ready`` wins, with OKAY.
     - ``cluster_tb +test=core_reset``
   * - R3-5
     - An ``hsize`` wider than the bus to the table, and an AHB write of a slot that an insert reads in the same cycle, have no stated outcome.
     - minor
     - An ``hsize`` above 2 gets ERROR. The order of the write and the insert read is free, and the insert gets the whole old or the whole new backend.
     - ``cluster_tb +test=ahb_table``
   * - R3-6
     - Chains stitched after placement are not yet in the placed database at which CI stops its floorplan and scan check, and equivalence would compare the stitched ``scan_out`` with the RTL's tied-low outputs.
     - minor
     - Chains are stitched at the end of global placement. Equivalence holds ``scan_en`` at 0 and leaves the scan outputs out on both sides.
     - floorplan and scan check in CI, equivalence
   * - R3-7
     - At 8 tracker entries two waiting flows leave 6 free entries, no more than the five lookups in S0 to S4 plus one, so admission throttles every hit, although the tracker should bound only how many flows wait.
     - minor
     - With *E* entries the shard keeps full rate while at most *E* − 7 entries are in use. ``TRACKER_ENTRIES`` is set from the throughput run as well as from size, and never below 16.
     - ``cluster_tb +test=throughput`` at the chosen size

Status after the first synthesis and placement
----------------------------------------------

The findings whose check is a measurement have now been measured once. The others are checked by the benches and the protocol models as listed above.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - id
     - measured
     - status
   * - DR-8, R2-3
     - The first global route of the top overflowed 7,374 times, mostly in the horizontal channel between x 200 and 280 um. With the ties placed on their pins, the chains stitched by region, the east scan ports on the east edge and the south island cut to 15 um, the placed top routes globally without overflow, and the busiest channel columns use 68 to 75% of the tracks.
     - met at global routing. The detailed route is judged by the top's sign-off.
   * - DR-9
     - The top's first placement filled 51.85% of a placeable area of 16,337.6 um\ :sup:`2`. On the routed outline the placeable area is 16,117.2 um\ :sup:`2`, and the last placement before routing fills 51.99% of it.
     - within the top's band of 50 to 56% at placement
   * - DR-10
     - The top's first synthesis, with the shards as black boxes, gives 34,590 cells and 11,293 flops.
     - size corrected in the Borax-FC specification, Size
   * - DR-11, R3-7
     - The shard synthesizes to 10,401, 12,448 and 14,728 cells at 8, 16 and 24 entries. At 24 entries its first passing sign-off counts 21,476 placed cells, and ``cluster_tb +test=throughput`` measured 3.156 lookups per cycle.
     - ``TRACKER_ENTRIES`` set to 24
   * - DR-12
     - Sign-off's bench run measured a hit latency of 6 edges at the shard and 11 through the cluster.
     - within the limits of 6 and 12
   * - R2-1, R3-1
     - The pipeline model found the case of R3-1 in its rules as first written. With the ready flop counted in the drain credit, every configuration passes.
     - fixed in the models and the RTL
   * - R2-4
     - The pipeline model runs at 2, 4 and 8 tracker entries, and every run of the shipped rules passes.
     - done


Review of the later changes
---------------------------

After the first synthesis and the first routed layouts the plan changed again: 24 tracker entries, sizes taken from measurement, new scan chain counts, the top's east scan ports on its east edge, the retiring wait's margin and protocol models that follow the RTL's timing. A reviewer who made none of these changes read them against the RTL, the flow and the run records, and found seven more cases (R4-1 to R4-7).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R4-1
     - The top's 40 core chains are split 27 west and 13 east by a fixed count. The east chains already hold 269 or 270 flops, so every flop that the east region gains beyond the plan lands in those 13 chains, and a few hundred more push them past the limit of 300.
     - serious
     - The split is set from the placed flop count of each region (7,696 west and 3,503 east at the last placement), and the floorplan and scan check fails any chain over 300 flops. The longest chain measured 286 flops.
     - floorplan and scan check in CI
   * - R4-2
     - The specification's protocol-model section still listed three points in which the RTL differed from the models, from before the models were moved to the RTL's timing.
     - minor
     - The models follow the RTL's timing, and all 25 runs pass. The section is rewritten.
     - ``make model``
   * - R4-3
     - The retiring wait's margin of one cycle rests on the drain's pick, its issue with the park-buffer read, and its queue write each taking a cycle, but the specification did not give those stages cycle by cycle.
     - minor
     - The stages are stated in the specification, Park buffer and Retiring window.
     - pipeline model in Murphi, ``shard_tb +test=install_window``
   * - R4-4
     - At full rate a drained packet takes the response-queue slot that the credit keeps for the next lookup, so admission skips one cycle for each drained packet. Full rate while at most *E* − 7 entries are in use therefore does not hold for entries that drain.
     - minor
     - The rate is promised only while the entries in use are waiting, and each drained packet costs one lookup cycle. Both are stated in the specification, Admission, and in the Borax-FC interface.
     - ``cluster_tb +test=throughput``, 3.156 lookups per cycle
   * - R4-5
     - The top's placeable-area table counted two repeater islands of 24 um and used an outline from before the partition was routed.
     - minor
     - The table is redone for the 15 um south island and the routed outline.
     - utilization script
   * - R4-6
     - The 24 tracker entries were chosen to come near the planned cell count. At the stated loads about 2 entries are in use on average, and 16 entries measured 3.172 lookups per cycle against 3.156 at 24.
     - minor
     - No change. The sizing rule sets the size nearest the planned partition within the accepted 16 to 24, and the extra cells are recorded. The 8-entry run of the tracker-size script lies below the range at which the RTL keeps full rate, and is kept as the deadlock case of DR-5.
     - ``scripts/run_tracker_sizes.sh``
   * - R4-7
     - The specification compared the shard by its placed cells and the top by its synthesized cells, and gave no total.
     - minor
     - Placed counts are given at both levels, with the total, in the specification, Size.
     - run records of the shard's and the top's sign-off


Review of the reset, grid and freeze changes
--------------------------------------------

The top's reset copies moved behind a full two-flop synchronizer, the top's grid and bump alignment changed, and RTL freeze was declared. A reviewer who made none of these changes read the requirements and the changed sections of the specification, the interface and the integration notes, and found no case in which a port takes a transfer while the logic behind it is in reset, or in which a transfer is lost or doubled across a partition's edge. The twelve cases below (R5-1 to R5-12) are the rest of what the review found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R5-1
     - The power section read as if sign-off counted each SRAM at its Liberty power alone, 3.1 mW, below the 4 mW estimate.
     - serious
     - Sign-off adds each estimate to the Liberty power (the shard's macros count 36.0 mW against 17.5 mW). The section says so.
     - sign-off power figures, runs ``borax_shard_full`` and ``borax_cluster_ir``
   * - R5-2
     - The 256x64 figure was credited to the shard's run, which has no 256x64.
     - minor
     - The top's macro power is cited from the top's own run.
     - run ``borax_cluster_ir``
   * - R5-3
     - The shard's drop was given for VDD only, without the load it was taken at.
     - minor
     - Both rails are given (0.43% and 0.45%), at the heavy run's power, which the shares are set for.
     - run ``borax_shard_full``
   * - R5-4
     - The top's drop holds only for the bump array at the origin the block chose, and the rail at the origin was not given.
     - serious
     - The integration notes give the origin, that its bump is VDD, and that the figures hold only there; the chip's array must be placed so or the drop judged again.
     - integration notes, Power
   * - R5-5
     - No pad size or per-net strap pitch was given, so the source points a bump gets could not be checked.
     - minor
     - Pads are 16 um and each net has a 2 um strap every 6 um, so each pad lies over two or three straps of its net. The bump script fails on a bump that lands on none.
     - floorplan stage (``flow/borax_cluster/bumps.tcl``)
   * - R5-6
     - The shard places at 54.6% against its target of 54%.
     - minor
     - Open: an outline of 130.41 um gives 53.9% and needs a new layout of both levels. Listed in ``signoff/pending`` (``shard_utilization``).
     - utilization script
   * - R5-7
     - The outlines were not handed to the locked targets, and the freeze allowed an outline change.
     - minor
     - The outlines are stated for the targets' owner, the sentence on outline changes is gone, and coverage runs in CI.
     - CI
   * - R5-8
     - The reset rule named the ready signals that the top gives a shard but not its valid signals.
     - minor
     - Both are named, and the ``lkup_req`` row gives the top's valid low from edge 3.
     - ``cluster_tb +test=core_reset``
   * - R5-9
     - The integration notes counted reset edges differently from the interface, and the order of the shards' and the top's synchronizers in silicon was not stated.
     - minor
     - Both use the interface's edge numbers, and a shard is never behind the top.
     - documents
   * - R5-10
     - "Lookups in flight are dropped" conflicted with transfers at edges 0 to 2 completing.
     - minor
     - A response that transfers at edge 0, 1 or 2 is delivered, and only the rest are dropped. The bench's model takes either outcome for a lookup in flight at the reset.
     - ``cluster_tb +test=core_reset``
   * - R5-11
     - The core reset test spoke of a reset in each shard, which one pin cannot give, and the freeze did not give the tracker size.
     - minor
     - The test is described as resets while one shard's 24 entries wait, for each shard in turn, and the freeze gives ``TRACKER_ENTRIES`` = 24.
     - documents
   * - R5-12
     - "Up to three fabric edges after the core logic entered reset" was ambiguous once the shards and the top enter reset at different edges.
     - minor
     - The interface counts from the top's edge 3.
     - ``cluster_tb +test=core_reset``


Review of the closure
---------------------

The shard's outline was frozen at 130.41 um, both clock trees, the hold repair and both power grids changed, the partitions were aligned with the top's registers, and the sign-off command was found to refuse the locked SRAM power. A reviewer who made none of these changes read the requirements and a summary of the changed plan with the specification's changed text. It found the outline arithmetic, the channels, the copies' track grid, the reconciliation of the SRAM Liberty power and the split of the drop limit sound. The cases below (R6-1 to R6-10) are the rest of what the review found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R6-1
     - The sign-off command cannot run its power and ir checks at either level, so neither level can be signed off.
     - serious
     - None in the project: the locked SRAM power is the owner's. The corrected locked limits leave the 64x64 out of the SRAM power, and the command now runs both checks at both levels, so the own heavy-run check that stood in is retired.
     - sign-off ``power`` and ``ir`` at both levels
   * - R6-2
     - The top drops 1.814% against its 1.9% share, measured over one window of the heavy run, so the margin is 0.6 mV.
     - serious
     - The figure was the own check's, over one window. The sign-off command, over the whole heavy run with each partition at its own run's power, reads 1.069% on VSS at the top (``runs/signoff_power_ir.rst``). Other corners were not run.
     - sign-off ``ir`` at the top
   * - R6-3
     - The SRAM remainder holds only while every SRAM clock runs each cycle, and an SRAM clock hung beside a gated leaf would break that.
     - serious
     - The leaves that SRAM clocks are hung beside are searched from the clock port down to the clock gates only, so no SRAM clock passes a gate. The integration notes say that a gated SRAM clock makes the figures undercount.
     - ``flow/lib/clock.tcl`` (``register_leaves``); not traced on the netlist
   * - R6-4
     - Views without derates, and partitions aligned at SS only, could hide OCV on the partitions' insertion and leave port registers off the mean.
     - serious
     - The top derates the view's arcs with its own 5%. Flat timing in both modes at every corner and the top on the views agree within 9.7 ps on setup and 4.5 ps on hold, and sign-off's port skew items pass.
     - ``scripts/flat_timing.sh``, ``scripts/timing_reports.sh``; ``runs/borax_cluster_alignment.rst``
   * - R6-5
     - A hold margin of 1 ps over a measured gap of 0.4 to 0.6 ps may leave negative hold at sign-off, and the hold cell counts disagreed between documents.
     - moderate
     - The gap was the worst slack of each level, flow against sign-off, on the layouts of ``34467bc``. The release run's sign-off hold is the judge. The counts now come from the release layouts in every document.
     - sign-off ``slack`` of the release run; ``runs/hold_repair.rst``
   * - R6-6
     - Fewer placed cells could raise the SLVT share over 35%.
     - moderate
     - Measured on the release netlists: 2.8% in the shard and 4.1% at the top.
     - ``make vt-share``
   * - R6-7
     - The new shard layout had no sign-off, and the denser M5 straps and M7 pins could cost routing.
     - moderate
     - The shard's global route leaves 5 gcell edges over the derated capacity and the router no marker. Its whole sign-off is part of the release run.
     - release run, ``borax_shard_full``
   * - R6-8
     - The SRAM clock buffers moved 3 um toward the leaf could make the SRAM read later against the compare.
     - moderate
     - Setup and hold of the release layout are judged at every corner by sign-off.
     - sign-off ``slack``
   * - R6-9
     - The order of reset between the shards and the top depends on the skew of ``rst_core_n`` to each synchronizer.
     - moderate
     - Unchanged by the closure: the reset pin is bounded by a maximum delay of one period to every first stage, and the shards enter reset at edge 2 and the top at edge 3 by their synchronizer depths.
     - sign-off ``exceptions``; ``cluster_tb +test=core_reset``
   * - R6-10
     - The size table hid the miss against the requirements' 16,000 and 104,000 cells, and its planned total was wrong.
     - minor
     - The Size section gives the measured figures against both the corrected plan and the requirements' own, and the planned total is 122,633.
     - specification, Size



Review of the narrower top
--------------------------

The top's regions were narrowed from 64 to 63.72 um so that it places at 52%, the strip beside the keep-out was capped at 30% cell density in global placement, the floorplan check's bands were tightened to each level's target within half a point, and the sign-off command took over the judgement of power and drop. A reviewer who made none of these changes read the requirements and the changed plan. It found the outline, the channels, the area table, the utilization figures and the split of the drop limit sound. The cases below (R7-1 to R7-10) are the rest of what the review found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R7-1
     - One adder of 0.91 mW brings an SRAM to 4 mW only if its own model gives 3.09 mW in the heavy run. The table SRAMs are read far less often than the way SRAMs and could count less than their estimate.
     - serious
     - None needed. The SRAM views charge their energy on every clock edge, read or not. In the heavy run each table SRAM draws 3.093 and 3.099 mW and each way SRAM 3.091 to 3.109 mW of its own, so each counts at least 4.0 mW with the adder. The 64x64 draws 6.05 mW, over its 1.5 mW.
     - sign-off ``power`` (``power/instances.tsv`` of each level)
   * - R7-2
     - The top's analysis spreads each partition's current over its supply pins, and the partition's own analysis holds those pins ideal, so the two worst drops added may understate the drop at a partition cell under a busy pin.
     - moderate
     - None in the layout. The requirements add the levels' drops, and the project's sum at 1.25 times the load keeps the margin given in the README. A flat analysis of the cluster with all four partition grids was not run.
     - ``scripts/ir_budget.py``; open, listed in the integration notes
   * - R7-3
     - The heavy run and the 1.25 times figures are not pinned down: the throughput run uses 1 in 16 new flows, and the maps could be drawn at the plain load.
     - moderate
     - Both configurations name ``test=heavy`` (1 lookup in 8 from a new flow) as the power workload. Static drop is linear in current, so the maps scale the command's own node voltages by 1.25, and the sum of the levels is scaled the same way.
     - sign-off ``power``; ``make ir-maps``
   * - R7-4
     - Nothing keeps the strip at 30% once the blockage is removed, so the tree, the repairs and the ECO could fill it again.
     - moderate
     - Measured on the routed layout: the strip holds 580 cells at 18% density, against 1,775 at 51% before. The route and ECO stages' overflow check (at most 100 edges) and the router's markers would show a refilled strip.
     - ``runs/borax_cluster_outline.rst``; sign-off ``routing``, ``drc``
   * - R7-5
     - The 51.95% counts the capped strip as fully placeable. Without the strip the rest of the top fills 53.5% at placement.
     - moderate
     - Kept as specified. Utilization is the level's own area over the outline less the partitions, the keep-out and the channel, and the cap only guides global placement: every row of the strip stays placeable, and 533 cells stand in it once placed. The 53.5% is given in the specification beside the 51.95%.
     - floorplan check at placement
   * - R7-6
     - CI checks utilization on a database without repair buffers, so the 51.95% and the new bands may not meet in CI.
     - moderate
     - CI places the shard through repair and legalization and checks its 53.92% against 53.5 to 54.5%. The top's check reads its placement stage, repair buffers included, in ``make signoff``.
     - CI ``floorplan and scan targets``; ``make signoff``
   * - R7-7
     - 1,630 cells at an average of 0.42 um\ :sup:`2` would fill the whole strip, so the sentence that it was filled like the rest of the region looks wrong.
     - minor
     - The average placed cell is about 0.16 um\ :sup:`2`. The strip held 335 um\ :sup:`2` of cells, 49% of its area, as the rest of the region did.
     - ``runs/borax_cluster_outline.rst``
   * - R7-8
     - The north row stands at y 142.29, an odd row of the top, so its rails could meet the partitions' with the wrong polarity along the vertical channel.
     - moderate
     - Unchanged by the narrowing. The top's rows stop 0.1 um short of the partitions, and DRC and LVS of the whole top pass with the partitions' GDS.
     - sign-off ``drc``, ``lvs``
   * - R7-9
     - The text put the south row on the last track west of 63.72 um (63.696), while the table gives 63.744. The 18 nm east of the south row holds no site but counts as placeable, and the south island runs 18 nm past its channel.
     - minor
     - The text now gives the rule that the floorplan uses (the last track at or west of 63.768 um) and says that the 18 nm strip counts 2.3 um\ :sup:`2` in the script and that the island ends 18 nm east of the channel.
     - specification, Top
   * - R7-10
     - The keep-out moved 0.27 um west, so a core bump could now overlap it.
     - minor
     - The bump array is aligned to the east edge and to the keep-out's south edge, and no core bump is placed over the keep-out, so the array moved with it. The bump sources that sign-off reads came out the same.
     - ``flow/borax_cluster/bumps.tcl``; bump-sources check of ``make signoff``


Review of the INSERT_PEAK ECO
-----------------------------

Release 1.1 adds ``INSERT_PEAK`` by a functional ECO on the routed top (Release 1.1: the INSERT_PEAK ECO). A reviewer who had no part in the ECO read the requirements, the interface change and the ECO method and worked cases through them. It found the register width, the bounds of a read in mid-traffic, the read crossing, the fabric decode timing and the chain lengths sound. The cases below (R8-1 to R8-12) are the rest, with what the ECO does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R8-1
     - The new registers are clocked from the leaf of the nearest register on ``clk_core``. A register behind a clock gate is on ``clk_core`` too, so a gated leaf could be chosen and the peak would load only while that gate is open. Equivalence compares next-state functions and would not see it.
     - serious
     - The ECO takes only registers on the ungated trunk as clock peers (no clock gate between the root and the leaf), and after connecting it checks that each new register traces to the ``clk_core`` port with no clock gate, and stops otherwise. The leaf must also stay under the fanout limit of 32: a first build hung a register on a leaf at 32 and broke it, so the choice now skips full leaves.
     - ``run_eco.tcl`` clock trace; sign-off ``electrical``; ``clocks``
   * - R8-2
     - If synthesis gave the new 7-bit register a clock gate, copying the register without it would load the level every cycle (level 0, 40, 5, idle reads 5, not 40), and copying the gate would leave it without a clock-tree input.
     - serious
     - The top's synthesis infers no clock gates, so the reference holds the enable as a multiplexer on D. The derivation stops if a new register is clocked by anything but a clock port, or if the reference has an unpaired register or clock gate.
     - ``derive_patch.py`` pairing; sign-off ``equiv``; bench peak after a fall
   * - R8-3
     - Random simulation of the leaves includes ``scan_en``, so every clock gate's SE pin and every scan input could look changed and be rewired.
     - serious
     - ``scan_en`` is held at 0 in the simulation and the proofs, scan inputs and enables are not sinks, and the scan outputs are skipped. The derivation found 32 changed sinks, all in the three patched units or new.
     - ``patch/report.txt``; project scan shift through every chain
   * - R8-4
     - A 0x110C read accepted while the fabric's copy of ``core_ready`` is still high can meet a core reset after the core side has started it. Its outcome is not stated for the new register.
     - moderate
     - It is the rule of every core register: an access that loses ``core_ready`` during its crossing gets wait states and then ERROR (Borax-FC interface, Response timing). The interface now says so for ``INSERT_PEAK``.
     - bench ``core_reset`` on the patched copy
   * - R8-5
     - Only final netlist against reference is proved. A patch hunk applied with fuzz, or a synthesis fault, would pass.
     - moderate
     - The patches are applied with no fuzz. The sign-off ``rtl`` check of the ECO's configuration compares the final netlist with the patched RTL, which closes the chain.
     - sign-off ``equiv`` and ``rtl`` of the ECO
   * - R8-6
     - The new chain hops from and to the new registers can miss hold in scan shift, and repair in function mode with ``scan_en`` at 0 would not see them.
     - moderate
     - The flow leaves ``scan_en`` free, so repair times the scan hops too, and the ECO repairs hold wherever a path lies under 1 ps. None did on the global routes.
     - sign-off ``slack`` in shift mode; flat timing in shift mode
   * - R8-7
     - With every start cell locked, a resized cell would overlap its neighbours; a buffer added on an existing net is no listed exception.
     - moderate
     - Start cells are locked and untouchable, so repair can only add and size new cells, and it runs only under the start's margins. The ECO resized none. Cells added by repair count in ``cells_added``.
     - sign-off ``frozen`` and ``placement``; ``eco/changes.rpt``
   * - R8-8
     - A register that synthesis renamed, merged or inverted in a patched unit would have no partner and be copied as a new flop.
     - moderate
     - Registers keep their names and polarity in synthesis. The derivation allows an unpaired register only where it matches ``u_status.insert_peak_q*`` and stops otherwise. It was seen to stop on a run without that pattern.
     - ``derive_patch.py``; sign-off ``equiv``
   * - R8-9
     - Placing each new cell at the centre of the pins it connects to puts cells that meet the reset net or the AHB ports in the middle of the die. A first build did so, with −2.2 ns on the global routes.
     - moderate
     - Each new cell is placed at the sink it serves, and each new register among the sinks that read it. Reused nets are taken nearest the sink, port buffers before the port's own net. The next build read +12.1 ps.
     - ``eco/placed.rpt``; sign-off ``slack``
   * - R8-10
     - Removing every cell that drives nothing would take taps, decaps and diodes too.
     - moderate
     - Only cells in the former fan-in of a rewired pin, with an output pin, are removed: 17 in all, since each changed sink is mended at one input of its old gate where that suffices (50 before that).
     - sign-off ``frozen``, ``drc``, ``antenna``
   * - R8-11
     - The bench change must cover a rise and fall of the level, a full queue, each reset alone in mid-access and the access after it, the errors, and ``INSERT_PEAK`` at least ``INSERT_LEVEL``.
     - moderate
     - The patched bench tests the reset value, an exact peak of 1 after new flows sent one at a time, reads in mid-traffic within the model's bounds (about 30 in ``cold``, where the level reaches 34), two equal idle reads, ERROR on a write, halfword, byte and size-3 reads and while ``core_ready`` is low, a core reset in mid-traffic that clears it (20 before, 0 in the first cycle after), a fabric reset that does not, and an access in the first cycle after each reset. Cases a, b and f are not exact: the documents do not fix how fast the insert engine drains the queue, so a peak above 1 is checked only between a lower bound (1 after an install, raised by every ``INSERT_LEVEL`` or ``INSERT_PEAK`` read) and an upper bound (the lookups that could still start an install, at most 64). Broken copies of the register (never updating, clearing on read, following the level, a bit stuck, not cleared by a core reset, cleared by a fabric reset) each fail the bench.
     - sign-off ``bench``, ``mutants`` and ``gatesim`` of the ECO
   * - R8-12
     - The ECO writes no Liberty, LEF or SDC and no chain list, so integration would keep views of release 1.0.1.
     - minor
     - ``make eco-handoff`` writes every hand-off view of the ECO'd top, with its chain lengths.
     - ``make handoff``; project scan shift on the ECO's chain list


Review of the spare cells and the fold-in
-----------------------------------------

Release 1.2 places spare cells in both levels (Borax-FC specification, Spare cells) and carries ``INSERT_PEAK`` in the RTL. A reviewer who had no part in them read the requirements, the specification with its spare-cell rule and the fold-in of the RTL and bench, and worked cases through them. It found the fold-in's register (reset, compare, read leg, decode) as the interface describes it, and the spares' leakage (about 2 nW a group at TT) and IR drop negligible. The cases below (R9-1 to R9-14) are the rest, with what release 1.2 does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R9-1
     - A spare flop hung on "the nearest leaf with room" can land on a ``clk_fabric`` leaf or behind a functional clock gate, a clock gate's clock pin loads a leaf 4.6 times as much as a flop's, and a spare clock gate adds 42 to 66 ps at SS and 20 to 28 ps at FF.
     - serious
     - The rule now takes a leaf of the same clock and gating as the flops that the new flop talks to (or the ungated tree where the change brings its enable), judges room by the leaf's slew against the tree's 50 ps, lets a spare clock gate drive only its own group's flops, and repairs hold with the group's buffers.
     - trial metal-only change on the routed top (run record of release 1.2); sign-off ``clocks``, ``slack`` and ``electrical`` on it
   * - R9-2
     - With one ``XOR2x2``, a group could not build a counter bit and a two-bit compare at once, and the flops' ``QN`` needs an inverter. A change of the size of ``INSERT_PEAK`` needs 7 flops.
     - serious
     - The group now holds two ``XOR2x2`` and two ``XNOR2x2`` (26 cells), and the specification works the three functions through with the inverters. A 7-flop change takes four groups, whose centres are 25 to 50 um apart at the top.
     - project spare check (mix of every group)
   * - R9-3
     - The halo margin and the lattice origin were unstated, and a larger margin would leave the 6 um vertical channels without a group. Groups could land in the south island and beside the keep-out, where the first routes overflowed.
     - moderate
     - The specification states the origin (centred on the core) and the margin (the macro halo and 1 um, so 3.8 um of free row in a vertical channel). Every region is covered by the reach check, and the islands and the strip are judged by the global route.
     - project spare check; global-route overflow of the top (run record); project floorplan check (keep-out)
   * - R9-4
     - Each tie cell drove 27 pins and the clock pins shared tie nets with data, so freeing a clock pin meant rerouting a net of data pins, on a net that repair may not touch.
     - moderate
     - The clock pins have a tie cell of their own, and three tie cells share the other inputs, 18 pins at most. A change that frees an input reroutes the rest of that group-local net in metal, and its routing and connectivity are judged again.
     - project spare check (clock tie); sign-off ``electrical`` and ``routing``; trial metal-only change
   * - R9-5
     - The fold-in leaves release 1.1's patch and ECO configuration in place, which would meet hunks already applied, and the specification still says the register comes by ECO.
     - serious
     - The ECO's patches, layout script, targets and sign-off configuration leave HEAD's make, CI and sign-off (release 1.1 rebuilds from its own commit), and the specification and interface describe the register as part of the RTL. The folded RTL equals the release 1.1 patched copy file for file.
     - ``diff`` against release 1.1's patched copy (run record); sign-off ``rtl`` and ``equiv`` of release 1.2
   * - R9-6
     - No test drives ``INSERT_PEAK`` above about 8, so bits 6 to 4 stuck at 0, or a compare cut to 4 bits, would survive.
     - serious
     - The bench gains a directed case that drives the insert queue high and reads both registers there.
     - ``cluster_tb`` (see Surviving mutants for the draw)
   * - R9-7
     - The upper bound of a peak read is taken when the access ends, after a core reset may have zeroed it, while an access whose acknowledge meets the fall of ``core_ready`` ends OKAY with the old peak.
     - moderate
     - The bench bounds each read by the highest upper bound over the access's whole window.
     - ``cluster_tb +test=core_reset``
   * - R9-8
     - Counted with the spares, the top's utilization leaves the half point around 52% that the floorplan check holds.
     - moderate
     - Utilization is held on the functional cells, as the freeze states it, and the figure with the spares is reported beside it.
     - project utilization and floorplan checks
   * - R9-9
     - The 1.5 to 3% share had no stated count, so the top read anywhere from 2.3 to 3.15%.
     - minor
     - The share is the spare cells over the placed standard cells of the final DEF that are not spares (ties, fill, decap and taps aside), and the check prints both counts.
     - project spare check
   * - R9-10
     - The flow's constraint check passed unclocked pins by the ``spare_`` name, so a spare taken into use with its clock still tied would pass. After a change, register names of the layout and the RTL differ.
     - moderate
     - Only clock pins on their group's clock tie pass. A change that uses spares writes a map from the spare flops to the new registers for its equivalence check.
     - flow's constraint check at global placement; trial metal-only change
   * - R9-11
     - A spare stitched into a chain changes its length and polarity, and the shift hop behind a spare clock gate is hold-critical at FF.
     - moderate
     - A change that stitches a spare writes a new chain report, the shift simulation runs on it, and shift hold is timed at FF. The headroom of each chain comes from the release's chain report, not from an older one.
     - project scan shift; sign-off ``slack`` in shift mode
   * - R9-12
     - A group inside a gap between the shard's SRAM pairs would take room from the read-data flops and the SRAM inputs' hold buffers.
     - moderate
     - Lattice points on an SRAM move to its edge, at the openings of the gaps, and none falls inside a gap at a pitch of 36 um. The hold buffers of the shard are compared with release 1.0.1's.
     - layout picture; hold cells in the run record
   * - R9-13
     - Counting RVT spares into the SLVT share hides up to 0.9 points of SLVT in the functional cells.
     - minor
     - The share is taken over the functional cells, with the spares counted beside it.
     - project SLVT check
   * - R9-14
     - Regenerated from the same database, the spares must come out the same.
     - minor
     - The placement is a fixed function of the rows, the fixed cells and the settings, with no random step.
     - a rebuild of the shard's placement from unchanged inputs gave the same placed database (the clock stage's inputs did not change)


Review of the metal-only change
-------------------------------

Release 1.3 lets a word write clear ``INSERT_PEAK`` and reads 0x02 in the low byte of ``ID``, as a metal-only change on the routed top of release 1.2 (Release 1.3: the INSERT_PEAK clear in metal). A reviewer who had no part in the change read the requirements, the changed interface and specification, the plan and the RTL patch, with the first derivation's patch, and worked cases through them. It found the clear table's cases (level rising or falling at the edge, a read right after the clear, a lost ``core_ready``, the first cycle after each reset, inserts running) as the interface gives them, the error decode of every register, size and alignment, and the timing and scan of the first patch sound. The cases below (R10-1 to R10-10) are the rest, with what the release does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R10-1
     - The bench of release 1.2 expects ``ID`` 0x4246_4301 and ERROR for a word write to 0x110C, so the patched copy cannot pass, and no test covers the clear, so a clear tied low would survive.
     - serious
     - The bench patch takes the new ``ID``, moves the word write to 0x110C out of the ERROR cases, and adds a directed case for each row of the interface's clear table, with model counters that fail a run in which a case never happened.
     - ``cluster_tb`` on the patched copy (sign-off ``bench``, ``coverage`` and ``mutants`` of the change)
   * - R10-2
     - The first derivation fed the clear from the D input of the core side's ``write_q``, which is its capture multiplexer and so reads the fabric side's ``write_q``. The function was right, because the capture cannot happen in the cycle of the clear, but it added a path from a ``clk_fabric`` flop to the seven ``INSERT_PEAK`` flops, a crossing that no scheme lists.
     - serious
     - A net may feed the patch only if every register behind it runs on the clock of the changed registers, or already feeds them, so the patch adds no crossing. The second derivation takes the core side's own state and ``write_q`` flops.
     - sign-off ``crossings`` and ``equiv`` of the change; patch report in the run record
   * - R10-3
     - The layout script removes the whole wiring of every net whose pins changed, so long nets such as the ``ahb_hwrite`` buffer's (about 80 um on M5 to M7) are routed again whole, which brings upper layers into the revision and retimes loads that the change does not need. Its fallback for a stop with DRT-1231 could also take the wires off a clock net.
     - moderate
     - The fallback now takes off signal nets only. Keeping the untouched wires, and so fewer masks, needs the routed nets held as special wiring while the new connections are routed, which the flow does not have. The run record lists the layers that did change and gives this as the reason.
     - ``scripts/compare_masks.py`` on both GDS; sign-off ``frozen`` (base layers, clock tree) and ``routing``
   * - R10-4
     - The allowed layers named V0, which ASAP7 draws inside the cells, so a base-layer change there would pass.
     - moderate
     - V0 is out of the allowed list, which is now M1 to M7 and V1 to V7, and the mask comparison fails on any other layer that differs.
     - ``make metal-eco-masks``; the comparison's own bad-input test
   * - R10-5
     - Spares were taken greedily by kind and name, and a patch whose kind ran out within reach was refused although another mapping (an OR2 as a NOR2 and an inverter) would fit. Anchors ignored where the input nets come from.
     - moderate
     - A kind that runs out within reach is barred and the logic is mapped again without it, and the patch is refused only when no kind is left to bar. Each cell is anchored at the mean of its loads' place and its layout inputs' places.
     - bad-input cases of the assignment (a kind that no group holds, more of a kind than the groups in reach hold, a reach that no group meets)
   * - R10-6
     - The spare check with ``--used`` accepted an input of a used spare on a net without a driver, did not compare the used spares' connections with the change, and the derivation and the assignment would treat used spares as free in a later change.
     - moderate
     - The check now fails on an input without a driver and on a connection that differs from the change, and gives each group's remaining stock. The derivation leaves out only spares whose outputs drive nothing, and the assignment takes only spares whose inputs are all on their ties.
     - project spare check on the changed top; bad-input cases of the check
   * - R10-7
     - A fabric reset during the clear's crossing leaves the clear done or not, and the clear table did not say so.
     - minor
     - The interface's clear table has the row, and tells you to clear again after a fabric reset.
     - interface, clear table; bench case where the bench can cut a crossing with a fabric reset
   * - R10-8
     - The equivalence check compares the change with the synthesis of the patched RTL, from which the patch was derived, so an error of that synthesis would pass it.
     - moderate
     - The sign-off command's ``rtl`` check proves the synthesized netlist against the patched RTL as well, and the bench runs on the patched RTL.
     - sign-off ``rtl``, ``equiv`` and ``bench`` of the change
   * - R10-9
     - ``ID`` 0x4246_4302 changes bit 0 as well as bit 1, which costs one patch point more than 0x03 would, and release 1.1 kept 0x01 although it was a functional change.
     - minor
     - No change. The value 0x02 is the one that the release asks for, and the cost is an inverter and an AND2.
     - sign-off ``bench`` (``ID`` read)
   * - R10-10
     - A write that ends with OKAY because the acknowledge met the fall of ``core_ready`` was done, but the core reset then clears the peak again, and software that reads after the sweep cannot tell.
     - minor
     - The interface says that any core reset restarts the window and how a lower ``LOOKUP_COUNT`` shows one.
     - interface, clear table


Review of the newflow order and the park buffer's place
-------------------------------------------------------

Release 1.4 offers the tracker's pending entries round robin, moves the shard's park buffer to the east core edge, and makes five interface rules exact (Release 1.4: fair newflow order and the drop at the heaviest load). A reviewer who had no part in the change read the requirements and the changed interface and specification. Its report stopped partway through its sixth finding, and R11-6 below is that finding as far as it was written. The cases are R11-1 to R11-6, with what the release does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R11-1
     - The bound of ``TRACKER_ENTRIES`` − 1 other newflows holds from the edge at which the entry is allocated, but the interface gave no start. Counted from the lookup's handshake, a pick that passes the entry just before its allocation makes it wait for every other tag, one of them twice.
     - moderate
     - The interface counts from the allocation, five edges after the handshake plus any cycles in which installs hold the way SRAMs before the lookup's read.
     - ``shard_tb +test=newflow_flood``, whose count starts at the latest edge at which the allocation can be written
   * - R11-2
     - "The next waiting tag, wrapping to tag 0" reads as tag 0 even when it has nothing to send, and "waiting" also covers tags whose newflow was sent.
     - minor
     - The interface names the tags whose newflow is still to be sent, and gives the lowest such tag above the last one offered, or else the lowest such tag.
     - interface, New flows and installs
   * - R11-3
     - The specification's RTL freeze section still named one change since the freeze and said the shard's RTL was unchanged, the size, scan and spare tables gave release 1.2's layouts, and the interface stated the new order without the release that brings it.
     - moderate
     - The freeze section lists the release 1.3 fold-in and the picker with their reasons, the tables give release 1.4's layouts, and the interface names release 1.4 and the old order.
     - specification, RTL freeze, Size and Scan chains; ``runs/release_1_4.rst``
   * - R11-4
     - With the park buffer against the east edge, the response, newflow and install wires must pass it on their way to the south edge, and the specification gave no orientation, pin edge or place.
     - moderate
     - The specification gives R0, the west pin edge and the lower edge at y = 8.928 um. The rows under it stay for those wires.
     - global routing of the shard (1 gcell edge over after repair), sign-off ``routing`` and ``slack`` of the shard
   * - R11-5
     - The decision stage's park write and the drain's park read now run some tens of microns to the east edge, on a shard that had little setup margin after the tree, and a register added there would change the timing that the protocol models check.
     - moderate
     - No register was added. The sign-off command's timing of the routed shard passes with +25.8 ps of setup at SS over every path, the park buffer's pins among them, against +9.5 ps in release 1.2.
     - sign-off ``slack`` and ``corners`` of the shard
   * - R11-6
     - The park buffer draws 6.05 mW and now sits where the M5 and M6 straps end, where the first partition grid dropped 0.66%, and a spare lattice point may land on or beside it.
     - minor
     - The partition's drop is 0.298% on VDD, at the park buffer, and 0.286% on VSS, against 0.5%, and the IR maps were drawn again. The spare check passes with every cell within 22.7 um of a group.
     - sign-off ``ir`` of the shard, ``make ir-maps``, ``make check-spares``


Surviving mutants
-----------------

The sign-off command's mutant check draws its mutants from the RTL and runs every bench against each. A survivor gets a test that catches it, except where the mutant changes nothing at the ports in any legal sequence. Those are listed here, with the reasoning and the sequence that was worked through. The numbers are the command's, from the draw of the release RTL. Of the top's survivors of release 1.0, mutant 9 (a bit of the park buffer's next pointer at slot 63 of shard 1) is now caught by ``cluster_tb +test=park_full``, which first fills shard 1's park buffer through its last slot, 17 (pipe 0's east-edge register loading only while ready is high) by ``backpressure``, and 99 (the request arbiter of shard 2 moving its place in idle cycles) by ``same_flow_pipes``. That part of the run depends on timing: it reaches slot 63 followed by a slot with bit 2 set in 5 of its 8 trials, because the shard hands out the lowest free slot, which the documents do not state. A change of the drain's or the insert engine's timing could leave mutant 9 uncaught without any run failing.

Release 1.4 draws its mutants from its own RTL, and its benches catch 28 of 30 and 20 of 20 in the shard and 29 of 30 and 19 of 20 at the top. The shard's survivors, 7 and 14, are the same mutations as the shard's 7 and 15 below, and the top's, 20 and 96, the same as release 1.2's 20 and 96 (the same file and change, line 540 for 539 since the picker's register was declared), so their reasoning holds for release 1.4. The one drawn in the picker (bit 17 of the newflow pick stuck at 0, shard mutant 21) is caught by ``latency``. Release 1.3 draws the metal change's mutants from its patched copy, and its patched bench catches 29 of 30 and 19 of 20. Its two survivors, 20 and 96, are the same mutations as release 1.2's 20 and 96 (the same file, line and change), so their reasoning below holds for it. Release 1.2 draws the top's mutants from the folded RTL, which is release 1.1's patched copy. Its two survivors, numbered 20 and 96 in that draw, are the same mutations as the top's 19 and 96 below (same file, line and change). The one drawn in the new register (bit 6 of the peak inverted, mutant 13) is caught by ``latency``. The ECO of release 1.1 drew its mutants from the patched RTL. Its bench catches 29 of 30 and 19 of 20, among them the one drawn in the new register (bit 6 of the peak inverted, seen as a read of 65). Its two survivors are the same mutations as the top's 19 and 96 below (the same file, line and change, numbered 20 and 96 in that draw), in the park buffer and the tracker, which the patch does not touch, so their reasoning holds for release 1.1 as it stands.

.. list-table::
   :header-rows: 1
   :widths: 8 30 38 24

   * - mutant
     - change
     - why no port shows it
     - sequence worked through
   * - shard 7
     - In ``g_install_way[5]``, bit 2 of the saturated rank is stuck at 0 in ``(age == '1) ? age : age + 1'b1``, so way 5 aged at rank 7 would fall to rank 3.
     - The saturated arm is taken only when way 5 is valid, at rank 7, and not the victim. The valid ways of a set always hold distinct ranks 0 to *n* − 1 (Borax-FC interface, State read by assertions), so a valid way at rank 7 means that all eight ways are valid and that way 5 alone is at rank 7. It is then the victim, and its aged rank is never written.
     - ``shard_tb +test=same_set``: 24 installs into one empty set, one at a time, with the eight newest flows looked up after each. Rank 7 walks through every way twice. A probe on every install write of all eleven runs saw way 5 aged from 6 to 7 and replaced at rank 7, and never aged at rank 7. The bench passes on the mutant, and the SRAM words match the unmutated run's.
   * - shard 15
     - ``way_entry[511]``, the valid bit of way 0, is stuck at 0 in the oldest-way vector of the victim choice, so way 0 never counts as the valid way at rank 7.
     - A victim comes from the invalid ways while the set has one, and the oldest-way vector is not used. In a full set exactly one way is at rank 7. Where that is way 0, the mutated vector is all zero and the fallback picks way 0, the same way. Where it is another way, way 0's term was already zero. The victim and the words written are the same in every reachable state.
     - As for shard 7, with six installs that replaced way 0 at rank 7. A copy of the RTL in which way 7 is never the oldest fails ``same_set`` at once ("1 of the 8 flows held in set 167 missed"), so the bench does see a wrong victim.
   * - top 19
     - Shard 0's park register file writes on the falling edge of its write clock.
     - The write enable, address and data come from flops that change on the rising edge, so the falling edge stores the same word half a cycle early. The only reader is the drain at the rising edge, so a port could differ only if the drain read the slot that the decision stage writes in the same cycle. The specification rules that out: a slot that the drain frees becomes free at the next edge, and the design never reads a word in the cycle in which it is written.
     - The full buffer, whose next slot is the one that the drain frees, written one edge after its read at the earliest, and a join in the cycle of the last drain pop, read one cycle after its write at the earliest. A monitor on all four shards counted no cycle with a park write and a drain read of one slot in any of the 13 runs.
   * - top 96
     - In shard 2, the core reset fails to return tracker entry 22 to free from the one assignment that moves it from retiring to draining when a lookup joins it. Every other assignment of the entry keeps its reset.
     - The assignment acts only if, at the first edge of a core reset, entry 22 is retiring with a join in the decision stage. The entry is then draining for one edge, but at the next reset edge the decision stage is clear and the entry returns to free. Every reset is held low for at least 4 edges (Borax-FC interface, Reset behaviour), so the entry is free when the reset ends, and nothing that the one draining edge touches outlasts the reset.
     - Twelve core resets of shard 2 with 22 flows waiting and a 23rd joined every third cycle, which met the case at 4 of the 12 resets. The mutant passes with resets of 4 and of 2 edges, and fails only with a reset of one edge, which the interface does not allow. The unmutated design passes with one-edge resets too.
