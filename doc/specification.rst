Borax-FC specification
======================

Borax-FC is the connection cache of one cluster of a stateful load-balancing switch. It maps the IPv4 5-tuple of each packet to a 16-bit backend. Four fast-path pipes send lookups, a flow hash picks one of four shards, and the shard answers from an eight-way cache of 2,048 flows. A flow that misses waits in a pending-flow tracker while an insert engine picks its backend from a selection table and installs it. The packets of that flow wait in a park buffer and leave in arrival order once the flow is installed.

The design is built in ASAP7 at 1.1 GHz as two levels. The shard ``borax_shard`` is hardened once and placed four times as ``u_shard0`` to ``u_shard3``. The cluster top ``borax_cluster`` holds everything else. What you see at the ports and registers is given in the Borax-FC interface, which is the reference for verification.


Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - partition
     - ``borax_shard``, placed as ``u_shard0`` to ``u_shard3``
   * - top
     - ``borax_cluster``
   * - core clock
     - ``clk_core``, 909 ps (1.1 GHz) in function mode, 5,000 ps in shift
   * - fabric clock
     - ``clk_fabric``, 2,500 ps (400 MHz) in function mode, 5,000 ps in shift, asynchronous to ``clk_core``
   * - resets
     - ``rst_core_n``, active low, asynchronous at the pin, and ``rst_fabric_n``, active low, synchronous to ``clk_fabric``
   * - modes
     - ``func``, and ``shift`` (scan shift and slow capture at 200 MHz)
   * - corners
     - SS 0.63 V 100 C (setup and hold), TT 0.70 V (power and IR), FF (hold)
   * - scan
     - ``scan_en``, ``scan_in`` and ``scan_out`` at both levels, 16 chains in the shard, 101 at the top

Setup is checked at SS with 5% OCV and an uncertainty of 27 ps on ``clk_core`` and 75 ps on ``clk_fabric``. Hold is checked at SS and FF with 8 ps.


Data flow
---------

A lookup goes through the top and one shard as follows.

#. **Ingress.** Each pipe's request is registered at the west edge. The flow hash maps the 104-bit key to 48 bits in one stage. Hash bit *i* is the parity of the key bits selected by ``HASH_MASK[i]``. The 48 masks of 16 to 24 key bits are linearly independent, so uniform keys give uniform hashes. Bits 47:46 pick the owner shard, 45:38 the set and 37:0 the signature, and the signature's low 11 bits are the flow's selection-table slot.
#. **Request crossbar.** Each pipe writes the lookup into one of four queues, one per shard, so a busy shard does not block lookups to the others. There are 16 queues of 3 entries. Each shard has a round-robin arbiter over its four queues and a registered output that drives the partition's request port. The queue depth is set from the throughput run of the reference model, which must show at least 3.15 lookups per cycle.
#. **Shard.** The shard looks the flow up, answers a hit, or parks a miss until the flow is installed (see `Shard microarchitecture`_).
#. **Response crossbar.** Each shard's response goes into one of four queues by destination pipe, of 2 entries each. The top drives ``lkup_rsp_ready[3:0]`` from flops, bit *p* high only while queue *p* has room for a response already in flight. Each pipe has a round-robin arbiter over the four shards and a registered output at the east edge.
#. **Insert engine.** A shard reports each new flow on its ``newflow`` port as {tag, slot}. The engine queues it, reads the backend from the selection table at that slot, and sends ``install`` {tag, backend} to the owner shard (see `Insert engine`_).
#. **AHB slave.** A 32-bit AHB-Lite port on ``clk_fabric`` reads and writes the selection table and a few registers (see `AHB crossing`_).

Every stream between units is a valid/ready handshake. Ready outputs at both levels come from flops, and the signals that cross the partition boundary are driven from a flop on one side and sampled into a flop on the other.


Resets
------

Every flop of both domains resets synchronously, so it maps to a plain scan flop, because ASAP7 has no scan flop with an asynchronous reset. A reset therefore needs its clock running. The two resets reach their flops in different ways.

``rst_core_n`` is asynchronous at the pin and passes a two-flop reset synchronizer (``reset_sync``) on ``clk_core``. It reaches the logic at the second edge after the pin is sampled low. The shard has its own synchronizer on its ``rst_core_n`` pin, so a shard and the top can enter and leave reset one edge apart in silicon.

``rst_fabric_n`` is the AHB-Lite bus reset, which is deasserted synchronously to the bus clock. The fabric flops use it directly as a synchronous reset, with no synchronizer, and it is timed as an input on ``clk_fabric``. The slave thus leaves reset on the same edge as the bus and takes the first transfer after the reset. A synchronizer would hold the slave in reset for two edges after the master has left it, and that first transfer would be dropped with OKAY.

Each valid and ready output of the core domain is the AND of its flop and the synchronized reset, which is itself a flop. The output thus falls one edge before the logic behind it enters reset and stays low for the whole reset, so no port takes a transfer while the logic behind it is in reset. The same gating is applied on both sides of every partition port, which covers the edge of skew between a shard's synchronizer and the top's. In the fabric domain the request to the core side is a flop that resets to 0, so it needs no gating. ``hreadyout`` resets to 1 and ``hresp`` to OKAY, as AHB-Lite requires of a slave in reset, and an address phase sampled in reset has no effect.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the four shards, the two crossbars, the insert engine and the core registers. In each shard the trackers, park buffers and response queue are emptied, and lookups, newflows and installs in flight are dropped. The selection table SRAMs keep their contents, because they have no reset and the table is only ever written by AHB.

When the reset ends, each shard sweeps its 256 sets to invalid, one set per cycle, by writing zero to the set's word in all four way SRAMs. ``lkup_req_ready`` and ``install_ready`` stay low until the sweep is done. The top's core-ready flag rises when its own logic is out of reset and all four shards have raised ``install_ready`` since the reset, and ``pipeP_req_ready`` stays low until then. Ready rises between 256 and 300 edges after the pin is sampled high.

The fabric domain goes on running. It sees core-ready fall through its synchronizer and answers table and core-register accesses with ERROR until core-ready is back. ``ID`` and ``STATUS`` stay available. The core side of the AHB crossing takes no request until the sweep is done and it has seen the request low once (see `Core side`_).

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset returns the AHB slave to idle. The core domain is not affected. A table access that the core side has already captured completes there from the core's own copy. After the reset, the fabric side raises no request until the core side's acknowledge and busy level, as seen through their synchronizers, are both low. A table or core-register access that arrives meanwhile is held with ``hreadyout`` low.

The synchronizers that carry core-ready, the acknowledge and the busy level into the fabric domain have no reset. They carry levels that the core domain owns, so after a fabric reset the fabric side sees their true values in its first cycle. ``STATUS`` reads the true core-ready, and no access gets an ERROR from a core-ready that only the reset had cleared.

The minimum fabric reset of 4 edges comes from the crossing. A request that the reset cuts can still be captured by the core side about two core edges later, and 4 edges give its busy level time to pass the fabric synchronizer before the slave leaves reset.

The port-by-port behaviour during and after each reset, with the edge numbers that the testbench checks, is given in the Borax-FC interface, Reset behaviour.


Shard microarchitecture
-----------------------

Pipeline
~~~~~~~~

A lookup accepted at edge *c* moves through six stages. Each stage is named after the register that holds the lookup after its edge.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - stage
     - register at
     - work
   * - S0
     - *c*
     - request flop at the port, with a one-entry skid for a lookup that meets an install at the SRAM port. The way SRAMs are addressed from S0.
   * - S1
     - *c* + 1
     - the four 256x128 SRAMs sample the read of the set (eight ways, two 64-bit entries a word)
   * - S2
     - *c* + 2
     - the 512 bits of SRAM output are registered. The tracker compares {set, signature} against every entry and registers the match.
   * - S3
     - *c* + 3
     - eight 38-bit signature compares give the hit vector and the hit way's backend. Tracker updates made by the lookups in S3 and S4 are forwarded to the match.
   * - S4
     - *c* + 4
     - decision. A tracker match overrides a hit and joins the flow's list. Otherwise a hit responds, and a miss allocates a tracker entry marked newflow-pending and parks the packet.
   * - S5
     - *c* + 5
     - response queue of 8 entries. Its head register drives the port, and a response bypasses the queue when it is empty.

The response is taken by the top at edge *c* + 6, which is the whole of the shard's budget of 6 edges. The SRAM read takes about 218 ps before the 10% derate, so S2 only registers the data and the compares wait for S3. The lookup pipeline never stalls. Everything that could stop it is handled by admission (see `Admission`_).

Way store
~~~~~~~~~

Each shard holds 256 sets of eight ways in four ``sram_256x128`` instances. SRAM *k* holds ways 2\ *k* and 2\ *k* + 1 of every set in its word *set*. A way entry is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:25
     - signature
   * - 24:9
     - backend
   * - 8:6
     - age, the rank of the entry in its set by install order (0 newest)
   * - 5:0
     - zero

A hit does not change the set. An install fills the lowest-numbered invalid way, or else the way of rank 7, with the new entry at rank 0, and the other valid entries move up one rank. Replacement is therefore first-in first-out within a set.

Tracker
~~~~~~~

The pending-flow tracker has ``TRACKER_ENTRIES`` entries (16 to 24, see `Size`_), and the tag of an entry is its index. Each entry holds the set, the signature, its state, the head and tail of its list of parked packets, the backend once installed, a newflow-pending flag and a count of cycles since its install write.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - state
     - meaning
     - leaves when
   * - free
     - not in use
     - a miss in S4 allocates it and parks its packet (to waiting)
   * - waiting
     - the flow is not yet installed. Its packets park on its list, and a picker sends one newflow while the newflow-pending flag is set.
     - the flow's install has written the set (to draining, with the backend)
   * - draining
     - the list is sent to the response queue, oldest first, one packet per cycle. Later packets of the flow still join the list.
     - the last parked descriptor has entered the response queue and no join to the entry is in S4 (to retiring)
   * - retiring
     - the list is empty. A lookup that matches the entry joins it and returns it to draining.
     - at least four cycles have passed since the install write and no join to it is in S4 (to free)

A newflow leaves from the picker over entries with newflow-pending set, never from the pipeline, so ``newflow_ready`` never holds up a lookup.

Park buffer
~~~~~~~~~~~

The park buffer is an ``rf_64x64`` with both clocks on ``clk_core``. It holds one descriptor per slot. The next pointer and the pipe number of each slot, and the free list of 64 slots, are in flops. A drain reads the head slot of its entry's list, registers the data in the next cycle, and writes it into the response queue with the entry's backend.

Ordering rule
~~~~~~~~~~~~~

A flow's packets leave the shard in the order in which the shard accepted them, across the miss, the install and the drain. This holds because each packet of a flow that has a tracker entry joins that entry's list, even if the SRAM already hits, and because the entry is freed only after its last parked packet has entered the response queue. A packet accepted after the free hits in the SRAM and enters the response queue behind every drained packet.

Forwarding from S3 and S4 makes an allocation, a join or a free visible to the very next lookup. Two back-to-back packets of one new flow therefore allocate one entry.

Admission
~~~~~~~~~

Lookups are admitted on credit, so that no lookup ever finds the tracker, the park buffer or the response queue full. ``lkup_req_ready`` comes from a flop. Its next value is high only when free tracker entries, free park slots and free response-queue slots each exceed the number of lookups in S0 to S4 plus one. Each of those lookups may yet need one of each. The plus one stands for the lookup that the present value of the flop may admit before the new value takes effect.

The response queue has 8 entries so that the shard can take a lookup in every cycle indefinitely when all lookups hit and the response port is ready. At that rate five lookups are in S0 to S4 and one response is in the head register, which leaves 7 free slots against 5 + 1. With 6 entries there would be 5 free slots against 6, and the shard would take only about 0.67 lookups per cycle.

The same count holds for the tracker. With *E* entries the shard keeps one lookup per cycle only while at least 7 entries are free, that is, while at most *E* − 7 are in use by flows that wait, drain or retire. ``TRACKER_ENTRIES`` is therefore set from the cluster throughput run as well as from size, and never below 16, where up to 9 flows can be in the tracker without slowing hits. The tracker should bound only how many flows wait, and at 8 entries two waiting flows would already throttle every hit.

A drain shares the response queue with hits. A drain enters the queue only when the free slots exceed the lookups in S0 to S4 plus the present value of the ready flop (1 or 0). The next value of the flop is computed from the free slots less the drain that enters in the same cycle, if any. Free slots then always cover the lookups in flight plus the ready flop, so a drain can never take a slot that an admitted lookup or the ready flop has claimed. Without the subtraction, a drain and the ready flop could both claim the last free slot while the response port is stalled, and 9 responses would meet 8 entries. At full rate with all hits no drain runs, and the rate is unchanged. While a drain is waiting for a slot, ``lkup_req_ready`` is held low, so a stream of hits cannot starve it.

An install owns the way SRAMs for two cycles, one to read the set and one to write it, and takes priority over lookups at the port. Because ``lkup_req_ready`` is registered, one lookup can still arrive when an install takes the port. It waits in a one-entry skid register in front of S0, and ``lkup_req_ready`` stays low while the skid is in use. This is the only place where a lookup waits, and it waits before S0, so the pipeline behind it never stalls. Installs therefore always reach the SRAMs, and ``install_ready`` depends on nothing downstream of the shard.

Installs
~~~~~~~~

An install is registered when it is accepted and takes the SRAM port in the next free cycle. It reads the set in its S1, picks the victim in S3 and writes all four words in S4, replacing each 128-bit word whole. The entry of the tag then moves to draining with the backend.

Two installs to one set must not overlap, because the SRAMs have no write mask and the second install would rewrite all four words from a copy read before the first install wrote them. An install therefore waits at S0 while an earlier install to the same set is between its read and its write, and ``install_ready`` stays low meanwhile. Installs to other sets are not held.

Retiring window
~~~~~~~~~~~~~~~

A lookup that read the set in the cycle before an install write reaches S4 up to four cycles after the write. If the flow's tracker entry were freed earlier, that lookup would find neither a hit nor an entry and would allocate the flow again, so the flow could be installed twice with two backends. The retiring state closes this window. The entry is freed only when at least four cycles (S1 to S4) have passed since its install write, and a lookup that matches it in the meantime joins it like a draining one.

Drain and join
~~~~~~~~~~~~~~

A join in S4 can meet the drain's pop of the last parked packet in one cycle. The join is appended to the list before the free is decided. The entry is freed only when its last descriptor has entered the response queue and no join to it is in S4 in that cycle, so the joined packet is always sent and its park slot returns to the free list. When the shard is idle, all 64 park slots are free.

Reset sweep
~~~~~~~~~~~

After a core reset the sweep writes zero to word *set* of all four way SRAMs for sets 0 to 255, one set per cycle. Lookups and installs are held off meanwhile (see `Resets`_).


Insert engine
-------------

Each shard's newflow is taken into a holding register of its own. A round-robin arbiter moves one holding register per cycle into the insert queue, an ``rf_64x64`` with both clocks on ``clk_core``, as {shard, tag, slot}. The engine pops one entry per cycle, no earlier than the cycle after it was written, reads the 16-bit backend from the selection table at the entry's slot, and sends the install to the owner shard.

The engine holds 16 credits for each shard. It spends one when it takes a newflow from the shard and returns it when the shard takes the install. ``newflow_ready`` is high while the shard's holding register is free and the shard has a credit. Because 4 x 16 credits match the 64 entries of the queue, the queue never overflows at any tracker size up to 24. A shard with more waiting flows than credits keeps its newflow valid until a credit returns, and its lookups go on meanwhile.

The selection table is two ``sram_256x64`` instances. Slot *s* is in SRAM *s*\ [10], word *s*\ [9:2], bits 16\ *s*\ [1:0] + 15 to 16\ *s*\ [1:0]. When an AHB access and an insert read want the table in the same cycle, the AHB access goes first and the insert read waits. An AHB write is a read, a merge and a write on separate cycles, so an insert read of the same slot can fall before or after its write. The order is free, and the insert gets either the whole old or the whole new backend.

``INSTALL_COUNT``, ``LOOKUP_COUNT`` and ``INSERT_LEVEL`` are kept in the core domain next to the engine and the ingress.


AHB crossing
------------

The AHB slave decodes each transfer in the fabric domain. ``ID`` and ``STATUS`` are answered there with zero wait states. Table and core-register accesses cross to the core domain by a four-phase request and acknowledge handshake, with ``hreadyout`` low meanwhile. A two-flop synchronizer carries the request into the core domain. Three more carry the acknowledge, a busy level and core-ready into the fabric domain, and they have no reset (see `Fabric reset alone`_).

Fabric side
~~~~~~~~~~~

When a table or core-register access passes its checks, the fabric side loads its source flops (address, write data, size and direction) and then raises the request. Write data arrives in the first data-phase cycle, so the request rises after that cycle. The source flops have no reset and change only for a new access, so a fabric reset cannot change them while the core side samples them. When the synchronized acknowledge rises, the fabric side ends the transfer with OKAY and the core side's read data, and lowers the request. A new request is raised only when the synchronized acknowledge and busy level are both low.

While the synchronized core-ready is low, table and core-register accesses get the two-cycle ERROR and raise no request. If core-ready falls while a request is up and the acknowledge has not come, the access ends with ERROR and the request falls. When the acknowledge and the fall of core-ready reach the fabric side on the same edge, the acknowledge wins and the access ends with OKAY.

Core side
~~~~~~~~~

The core side captures an access when the synchronized request is high, the acknowledge is low, core-ready is high and the request has been seen low since the core reset ended. It copies address, data, size and direction into its own flops, raises the busy level and runs the access from that copy. A table read reads the 64-bit word and registers it. A table write reads the word, merges the selected bytes and writes the word back. A core-register read samples the register. The core side then loads its read data and response flops, which have no reset and change only for a new access, and raises the acknowledge. When the synchronized request has fallen, it lowers the acknowledge and the busy level together.

The busy level covers the cycles between the capture and the acknowledge, in which the acknowledge alone would show the core side as idle. After a fabric reset the fabric side waits for both to be low, so a new access cannot reload the source flops while the core side copies them.

A request that is still high when the core leaves reset was raised before the reset. The fabric side ends it with OKAY if it saw the acknowledge, and otherwise with ERROR once it sees core-ready low. The core side ignores it until it has seen the request fall, so it never runs an access twice or runs a write during the sweep that the fabric side reports as failed.

The crossing takes about 2 to 3 core edges for the request, 3 core edges for a read, merge and write, and 2 to 3 fabric edges for the acknowledge, or about 5 to 6 fabric cycles of wait states. The return to zero of the handshake takes about 4 more before the next crossing can start. The interface allows up to 16 wait states.


Latency budget
--------------

The budget counts edges from one handshake to the next, without contention.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - section
     - edges
     - limit
   * - west-edge handshake to hash and queue write
     - 1
     -
   * - arbiter to crossbar register
     - 1
     -
   * - crossbar register to the shard's request handshake (S0)
     - 1
     -
   * - shard, request handshake to response handshake
     - 6
     - 6
   * - response queue and arbiter to east-edge register
     - 1
     -
   * - east-edge register to the east handshake
     - 1
     -
   * - total, west edge to east edge
     - 11
     - 12

The spare edge at the top is kept for a channel register if flat timing needs one. The shard has no edge to spare, so its response queue must bypass when empty and no stage may be added inside it.


Throughput
----------

Each shard takes one lookup per cycle when no install arrives and all lookups hit. An install costs two lookup cycles. The cluster must sustain at least 3 lookups per cycle with uniform hashes, 1 lookup in 16 from a new flow and the response ready high. The queueing estimate for random destinations, installs at two slots and 1 in 16 new flows gives 3.05 lookups per cycle with 2-entry request queues, 3.2 with 3 and 3.28 with 4. The design starts at 3 entries and sets the depth from the reference model.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 18 36

   * - macro
     - count
     - level
     - wrapper
     - use
   * - fakeram_256x128
     - 16
     - shard (4 each)
     - ``sram_256x128``
     - ways 2\ *k* and 2\ *k* + 1 of every set
   * - fakeregfile_64x64
     - 4
     - shard (1 each)
     - ``rf_64x64``
     - park buffer
   * - fakeregfile_64x64
     - 1
     - top
     - ``rf_64x64``
     - insert queue
   * - fakeram_256x64
     - 2
     - top
     - ``sram_256x64``
     - selection table

Read data appears after the edge that samples the read and is unknown after a cycle without a read, so it is always registered in the cycle after the read. A write replaces the whole word. A read of the word being written in the same cycle returns the old word, and the design never relies on it. The SRAM Liberty is typical only, so sign-off derates it by 10%, and every SRAM timing and power figure is an estimate. Every SRAM input needs about 50 ps of hold, so room is left for hold buffers at the pin edge.


Clocking
--------

``clk_core`` has one tree in each partition and one at the top. The top's tree drives the four partition clock pins, its own flops and its SRAMs, and balances the partitions' insertion delay from their timing views. SRAM clock pins are taken off the macro tree and hung on the register tree after the tree is built. ``clk_fabric`` has a small tree of its own in the AHB slave.

Clock gates are the kit's integrated clock gate behind the ``clock_gate`` wrapper, with ``test_enable`` tied to ``scan_en``. ``scan_en`` is held at 0 by case analysis in ``func`` and is free in ``shift``, where it is timed at 200 MHz. Chains never mix clocks, so no lockup latch is needed.

The RTL ties ``scan_out`` low, and the chains are stitched at the end of global placement, ordered by the placed flops. The placed database that CI holds to the floorplan and scan targets therefore has them. Equivalence between the RTL and a netlist holds ``scan_en`` at 0 and leaves the scan outputs out of the compare on both sides.


Floorplan
---------

Partition
~~~~~~~~~

The partition starts at about 126 x 126 um (15,876 um\ :sup:`2`). Its content is estimated as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - content
     - count
     - area (um\ :sup:`2`)
   * - scan flops at 0.365 um\ :sup:`2`
     - about 3,500
     - 1,278
   * - other cells at 0.075 um\ :sup:`2`
     - about 18,500
     - 1,388
   * - fakeram_256x128, 16.72 x 84.0 um
     - 4
     - 5,618
   * - fakeregfile_64x64, 8.36 x 28.0 um
     - 1
     - 234
   * - total
     -
     - 8,518

This gives 8,518 / 15,876 = 54% utilization, the target at RTL freeze. The partition's size is corrected from the first synthesis and placement if its cell count moves.

The four way SRAMs stand in a row along the partition's outer edge as two mirrored pairs (MY then R0), so that each pair's pin edges face one gap, where the 256 read-data flops of the pair sit. The compare logic, the tracker and the park buffer sit between the gaps and the port edge.

All partition ports sit on the edge that faces the horizontal channel, the lookup edge. Along it, from west to east, the pins are ``lkup_req``, then ``install`` and ``newflow``, then ``lkup_rsp``. The clock, reset and scan pins sit on the same edge. The north copies are placed R0 and the south copies MX. MX flips the partition about the horizontal axis, so the lookup edge faces the channel in all four copies while the west-to-east order stays the same. In every copy the request pins face west, toward the ingress, and the response, newflow and install pins face east, toward the egress and the insert engine.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - region
     - position (um)
     - contents
   * - outline
     - 308 x 264
     -
   * - north row
     - y 138 to 264, from the west edge
     - ``u_shard0`` (x 0 to 126), ``u_shard1`` (x 132 to 258)
   * - south row
     - y 0 to 126, ending at the east edge
     - ``u_shard2`` (x 50 to 176), ``u_shard3`` (x 182 to 308)
   * - west region
     - x 0 to 50, y 0 to 126
     - ingress, hashes, request queues and crossbar, AHB slave, registers
   * - east region
     - x 258 to 308, y 138 to 214
     - response queues and crossbar, egress, insert engine, selection table
   * - keep-out
     - x 258 to 308, y 214 to 264
     - process monitor and thermal sensor
   * - horizontal channel
     - y 126 to 138, 12 um
     - routing only, with repeater islands at the vertical-channel mouths
   * - vertical channels
     - x 126 to 132 (north), x 176 to 182 (south), 6 um
     - placeable

The two rows are offset by the 50 um width of the keep-out. The keep-out takes no cells, no signal routing, and no core bumps or M8 and M9 straps, because the bumps above it feed the monitor's own supply. The horizontal channel has no rows and no straps and carries a hard placement blockage except for the repeater islands.

Utilization at the top is the top's own cell and SRAM area over its placeable area. The placeable area is the outline less the four partitions, the keep-out and the horizontal channel.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - area
     - um\ :sup:`2`
   * - west region, 50 x 126
     - 6,300
   * - east region below the keep-out, 50 x 76
     - 3,800
   * - vertical channels, 2 x 6 x 126
     - 1,512
   * - placeable area
     - 11,612
   * - top flops, about 9,700 at 0.365 um\ :sup:`2`
     - 3,541
   * - top SRAMs, 2 x 702 + 234
     - 1,639
   * - other top cells
     - about 1,000
   * - top content
     - about 6,200

The estimate puts the top at 53%. The split of content between the two regions, the row offset and the partition aspect ratio are set at the first placement, to reach 52% with no region above about 75%. Taken over the whole outline less partitions and keep-out (15,300 um\ :sup:`2`), the same content would be only 40%, which no 2x2 arrangement can improve.

Horizontal channel
~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power. Across the 12 um channel the horizontal layers give the following tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (nm)
     - tracks in 12 um
   * - M2
     - 36
     - 333
   * - M4
     - 48
     - 250
   * - M6
     - 64
     - 187
   * - total
     -
     - 770

The channel's worst cut is at the west end of ``u_shard3``. It carries the request bus to ``u_shard3`` (114 wires with ready) and the response buses of the two west shards (2 x 87). Counting as well the newflow and install buses of all four shards (4 x 41) and the table path gives about 474 wires, or 62% of the tracks. That count is an upper estimate, because the newflow and install pins of the two east shards now lie east of the cut. The bus widths are listed under `Crossbars`_.

The pin order matters as much as the count. With mirrored copies (R0, MY, MX, R180) the west-to-east order of the pins is reversed in two copies, so their buses double back along the channel and the worst cut rises to about 675 to 762 wires against 770 tracks. With every port on the lookup edge and the copies placed R0 and MX, every bus leaves its partition toward its own end of the channel, and the count stays at about 474. Congestion is judged at the first global route of the top.

Crossbars
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bus (per shard)
     - fields
     - wires
   * - ``lkup_req``
     - valid, set 8, sig 38, pipe 2, desc 64, ready
     - 114
   * - ``lkup_rsp``
     - valid, pipe 2, desc 64, backend 16, ready 4
     - 87
   * - ``newflow``
     - valid, tag 5, slot 11, ready
     - 18
   * - ``install``
     - valid, tag 5, backend 16, ready
     - 23

The request crossbar carries 4 x 113 = 452 bits toward the shards (about 460 with the ready bits), and the response crossbar 4 x 83 = 332 bits back (about 340 with their ready bits). Each shard's request bus is one register-to-register path of up to about 260 um.


Power
-----

The partition grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are its power pins. The top grid has rails and M5 and M6 straps in its own regions, and an M8 and M9 mesh over everything except the keep-out, joined to the partitions' M7 pins. The core supply enters at a checkerboard of VDD and VSS bumps on a 50 um pitch, with no core bump over the keep-out. Each bump is given to sign-off as source points on the M9 straps under its pad.

The heaviest load is all four pipes at full rate with random keys and 1 lookup in 8 from a new flow, the run ``heavy`` of each testbench. The SRAM models carry no power, so 4 mW is used for each 256x128 and 256x64 macro and 1.5 mW for each 64x64, which is 17.5 mW in each shard and 9.5 mW at the top.

The limit is 3% static IR drop on each rail at 1.25 times the heaviest load's power. Static drop is linear in current, so this is 2.4% at the heaviest load itself. The drops of the two levels add, because the partition grid hangs below the top grid, and the 2.4% is shared as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.70 V
   * - partition, from its M7 pins
     - 0.5%
     - 3.5 mV
   * - top, from the bumps to the partition pins and its own cells
     - 1.9%
     - 13.3 mV
   * - total at the heaviest load
     - 2.4%
     - 16.8 mV


Threshold-voltage mix
---------------------

SLVT cells must stay at or below 35% of the cells at each level. Synthesis maps to RVT and LVT first, and SLVT is used only on paths whose slack needs it. The paths most likely to need it are the eight-way compare after the SRAM read (S2 to S3), the tracker match that fans one signature out to every entry and must override a hit in S4, and the crossbar buses of up to about 260 um.


Size
----

The Borax-FC requirements (Function) give about 22,000 cells for the partition and 16,000 for the top's own logic. The planned estimate by unit puts the top higher, at about 20,000 to 25,000 cells. The tables below give that planned estimate. They will be replaced by the cell count by unit of the first synthesis, and where either level stays off its planned size with the chosen ``TRACKER_ENTRIES``, the planned size is corrected here. Nothing is added to reach a size and no function is cut to leave one.

.. list-table:: Top, planned estimate
   :header-rows: 1
   :widths: 45 20 35

   * - unit
     - flops
     - other cells
   * - ingress registers, 4 x 169
     - 676
     -
   * - flow hashes, four
     -
     - 3,000 to 4,400 XOR cells
   * - request queues, 16 x 3 x 112
     - 5,376
     - about 4,600 queue and crossbar multiplexers, both crossbars together
   * - request crossbar registers, 4 x 113
     - 452
     -
   * - response queues, 16 x 2 x 80
     - 2,560
     -
   * - east-edge registers, 4 x 81
     - 324
     -
   * - arbiters, insert engine, AHB slave, registers
     - about 300
     -
   * - total
     - about 9,700
     - about 20,000 to 25,000 cells in all

The masks in the Borax-FC interface, Flow key and hash, select 966 key bits in all, which is 918 two-input XOR cells for each hash before any sharing, or 3,672 for four.

.. list-table:: Shard, planned estimate
   :header-rows: 1
   :widths: 55 20 25

   * - unit
     - flops
     - cells
   * - request flop and S1 to S4 pipeline registers, 5 x 113
     - 565
     -
   * - S2 SRAM output register
     - 512
     -
   * - tracker, 16 entries of about 80 bits
     - 1,280
     - about 170 per entry with its compare, 2,720
   * - park buffer next pointers, pipes and free list, 64 x 9
     - 576
     -
   * - response queue, 8 x 82
     - 656
     -
   * - total
     - about 3,500
     - about 22,000 (3,500 scan flops and 18,500 other cells)

The planned estimate gives the shard as a total of 3,500 scan flops and 18,500 other cells. The flop rows above are split out from the widths in this specification. The tracker moves the size only by about 170 cells an entry, or about 1,400 cells between 16 and 24 entries, so ``TRACKER_ENTRIES`` alone cannot bring the shard to 22,000 cells if the count is far off. It is set within 16 to 24 from two runs. ``cluster_tb +test=throughput`` must meet its figure at the chosen size, and among the sizes that do, the first synthesis picks the one nearest 22,000 cells. The rest is corrected in this section.

Scan chains follow the flop counts. The shard's 16 chains hold about 220 flops each and the top's 36 core chains about 265, under the limit of 300. The counts are set again after the first synthesis.


Protocol model
--------------

The ordering rule is a main job of the shard, so the ordering protocol is model-checked in Murphi before the RTL is written. The models are in ``models/`` and run with ``make model``, outside CI.

The message model covers the tracker, the newflow and install messages and the park list, and treats a message that a state does not expect as an error. The pipeline model follows S0 to S5 cycle by cycle with all its tables, and has only the stalls and bypasses given in this specification. Both check ownership of each tracker entry and park slot, the backend of every response, the order of each flow's packets, and freedom from deadlock.

The pipeline model runs in two configurations. The small one has two flows in one set, two tracker entries and three park slots, for the full-tracker and full-buffer cases. The second has two flows, at least eight tracker entries and eight park slots, declared as scalarsets, so that lookups overlap around a live tracker entry. Between them they must cover the retiring window, a join in the cycle of the last drain pop, two installs to one set, and admission at a full tracker and a full park buffer.

The findings of the models, the choices made in writing them and what each leaves out are listed in this section once the models have run. No results are recorded yet. Each counterexample becomes a test of ``shard_tb``.


Verification
------------

A reference model in SystemVerilog predicts each response's backend and the order of each flow's packets. The shard has its own testbench, ``shard_tb``, driven by a model of the insert engine, and the cluster has ``cluster_tb``. Each prints ``BENCH PASS`` as its last line when it passes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - checks
   * - ``shard_tb +test=latency``
     - hit latency, ``FIGURE hit_latency_cycles``, at most 6
   * - ``shard_tb +test=heavy``
     - full rate, random keys, 1 in 8 new flows, power activity
   * - ``shard_tb +test=cold``, ``tracker_full``, ``park_full``
     - admission from a cold cache and at a full tracker and park buffer
   * - ``shard_tb +test=backpressure``
     - response ready low for a long time while drains wait, no response lost
   * - ``shard_tb +test=install_window``
     - the flow's next packet in each cycle around the install write, no flow installed twice
   * - ``shard_tb +test=same_set``
     - back-to-back new flows in one set
   * - ``shard_tb +test=drain_join``
     - joins aimed at the last drain cycle, all 64 park slots free again once idle
   * - ``shard_tb +test=reset``
     - core reset in mid-traffic, a lookup in the first cycle that ready is high again
   * - ``shard_tb +test=random +seed=1``
     - random traffic
   * - ``cluster_tb +test=latency``
     - hit latency, ``FIGURE hit_latency_cycles``, at most 12
   * - ``cluster_tb +test=throughput``
     - ``FIGURE sustained_lookups_per_cycle``, at least 3.0, at the chosen ``TRACKER_ENTRIES``
   * - ``cluster_tb +test=heavy``
     - full rate on all pipes, random keys, 1 in 8 new flows, power activity
   * - ``cluster_tb +test=cold``
     - cold cache through the insert engine
   * - ``cluster_tb +test=ahb_table``
     - table writes and reads of every size, register reads, every ERROR case, an AHB write to a slot that an insert reads
   * - ``cluster_tb +test=core_reset``
     - core reset alone in mid-traffic with AHB accesses during it, a short core reset in the middle of a table write, then a pipe lookup and an AHB access in the first cycle after it
   * - ``cluster_tb +test=fabric_reset``
     - fabric reset alone in the middle of table writes and reads, an access in the first cycle after it, then readback
   * - ``cluster_tb +test=backpressure``
     - pipe response ready low for a long time
   * - ``cluster_tb +test=same_flow_pipes``
     - two pipes sending one flow
   * - ``cluster_tb +test=random +seed=1``
     - random traffic

No run has been made against the RTL at the time of writing.
