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
     - ``scan_en``, ``scan_in`` and ``scan_out`` at both levels, 18 chains in the shard and 113 at the top

Setup is checked at SS with 5% OCV and an uncertainty of 27 ps on ``clk_core`` and 75 ps on ``clk_fabric``. Hold is checked at SS and FF with 8 ps.


Data flow
---------

A lookup goes through the top and one shard as follows.

#. **Ingress.** Each pipe's request is registered at the west edge. The flow hash maps the 104-bit key to 48 bits in one stage. Hash bit *i* is the parity of the key bits selected by ``HASH_MASK[i]``. The 48 masks of 16 to 24 key bits are linearly independent, so uniform keys give uniform hashes. Bits 47:46 pick the owner shard, 45:38 the set and 37:0 the signature, and the signature's low 11 bits are the flow's selection-table slot.
#. **Request crossbar.** Each pipe writes the lookup into one of four queues, one per shard, so a busy shard does not block lookups to the others. There are 16 queues of 3 entries (see `Throughput`_). Each shard has a round-robin arbiter over its four queues and a registered output that drives the partition's request port. The arbiter starts with the pipe after the one it took last and keeps that place through idle cycles.
#. **Shard.** The shard looks the flow up, answers a hit, or parks a miss until the flow is installed (see `Shard microarchitecture`_).
#. **Response crossbar.** Each shard's response goes into one of four queues by destination pipe, of 2 entries each. The top drives ``lkup_rsp_ready[3:0]`` from flops, bit *p* high only while queue *p* has room for a response already in flight. Each pipe has a round-robin arbiter over the four shards and a registered output at the east edge. That register loads a response whenever it is empty, whatever ``pipeP_rsp_ready``, so a response is offered while ready is low.
#. **Insert engine.** A shard reports each new flow on its ``newflow`` port as {tag, slot}. The engine queues it, reads the backend from the selection table at that slot, and sends ``install`` {tag, backend} to the owner shard (see `Insert engine`_).
#. **AHB slave.** A 32-bit AHB-Lite port on ``clk_fabric`` reads and writes the selection table and a few registers (see `AHB crossing`_).

Every stream between units is a valid/ready handshake. Ready outputs at both levels come from flops, and the signals that cross the partition boundary are driven from a flop on one side and sampled into a flop on the other.


Resets
------

Every flop of both domains resets synchronously, so it maps to a plain scan flop, because ASAP7 has no scan flop with an asynchronous reset. A reset therefore needs its clock running. The two resets reach their flops in different ways.

``rst_core_n`` is asynchronous at the pin and passes a two-flop reset synchronizer on ``clk_core``. In the shard (``reset_sync``) it reaches the logic at the second edge after the pin is sampled low. In the top a third stage follows, a flop for the logic and one copy for each group of port gates, all loaded from the second stage, so the first stage feeds one flop and the top's logic enters reset at the third edge. Each shard has its own synchronizer on its ``rst_core_n`` pin, so a shard enters and leaves reset one edge before the top. In silicon either synchronizer can resolve an edge later, so a shard is between two edges ahead of the top and level with it, and never behind it.

``rst_fabric_n`` is the AHB-Lite bus reset, which is deasserted synchronously to the bus clock. The fabric flops use it directly as a synchronous reset, with no synchronizer, and it is timed as an input on ``clk_fabric``. The slave thus leaves reset on the same edge as the bus and takes the first transfer after the reset. A synchronizer would hold the slave in reset for two edges after the master has left it, and that first transfer would be dropped with OKAY.

Each valid and ready output of the core domain is the AND of its flop and the synchronized reset, which is itself a flop. The output thus falls one edge before the logic behind it enters reset and stays low for the whole reset, so no port takes a transfer while the logic behind it is in reset. The same gating is applied on both sides of every partition port, which covers the skew between a shard's synchronizer and the top's. In the fabric domain the request to the core side is a flop that resets to 0, so it needs no gating. ``hreadyout`` resets to 1 and ``hresp`` to OKAY, as AHB-Lite requires of a slave in reset, and an address phase sampled in reset has no effect.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the four shards, the two crossbars, the insert engine and the core registers. In each shard the trackers, park buffers and response queue are emptied, and lookups, newflows and installs in flight are dropped. The selection table SRAMs keep their contents, because they have no reset and the table is only ever written by AHB.

When the reset ends, each shard sweeps its 256 sets to invalid, one set per cycle, by clearing the valid bits of the set's word in all four way SRAMs. ``lkup_req_ready`` and ``install_ready`` stay low until the sweep is done. The top's core-ready flag rises when its own logic is out of reset and all four shards have raised ``install_ready`` since the reset, and ``pipeP_req_ready`` stays low until then. Ready rises between 256 and 300 edges after the pin is sampled high.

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

The pending-flow tracker has ``TRACKER_ENTRIES`` entries, 24 in this design (see `Size`_), and the tag of an entry is its index. Each entry holds the set, the signature, its state, the head and tail of its list of parked packets, the backend once installed and a newflow-pending flag.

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
     - the flow's install writes the set (to draining, with the backend)
   * - draining
     - the list is sent to the response queue, oldest first, one packet per cycle. Later packets of the flow still join the list.
     - the last parked descriptor is popped and no join to the entry is in S4 (to retiring)
   * - retiring
     - the list is empty. A lookup that matches the entry joins it and returns it to draining.
     - the last descriptor is in the response queue, no join to the entry is in S4, and at least four cycles have passed since the install write (to free)

A newflow leaves from the picker over entries with newflow-pending set, never from the pipeline, so ``newflow_ready`` never holds up a lookup. The picker is round robin. A register marks the entries above the one offered last, the lowest pending entry among them is offered next, or else the lowest pending entry, and a core reset clears the register, so entry 0 goes first. A pending entry is therefore offered after at most ``TRACKER_ENTRIES`` − 1 other newflows, whatever the rate of misses. Allocation takes the entry kept ready in a register, which is loaded with the lowest free entry at each allocation, or with the first entry that frees when none was free.

Park buffer
~~~~~~~~~~~

The park buffer is an ``rf_64x64`` with both clocks on ``clk_core``. It holds one descriptor per slot. The next pointer and the pipe number of each slot, and the set of free slots, are in flops. The next slot to hand out is kept ready in a register, chosen from the free slots as they stand at the start of the cycle, and a lookup that parks in S4 takes it. A slot that the drain frees in the same cycle becomes free at the next edge, so S4 never takes a slot whose descriptor is still being read.

A drain passes three stages, one cycle each.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - stage
     - work
   * - pick
     - The round-robin arbiter loads the drain's pick register with a draining entry, chosen from the tracker as it stands at the start of the cycle.
   * - issue
     - In the next cycle the drain pops the head of the picked entry's list, reads that slot of the park buffer and counts its response-queue slot as used (see `Admission`_). A drain that finds no free queue slot is blocked and holds its pick.
   * - queue write
     - One cycle after the issue, the descriptor is written into the response queue with the entry's backend.

The pick register loads again whenever the drain is not blocked, so a list with several packets drains at one packet per cycle.

Ordering rule
~~~~~~~~~~~~~

A flow's packets leave the shard in the order in which the shard accepted them, across the miss, the install and the drain. Three rules keep this order.

- A lookup that matches a waiting, draining or retiring entry joins that entry's list, even when the SRAM hits. A join to a retiring entry returns it to draining.
- An entry is freed only after its last parked packet has entered the response queue (see `Drain and join`_ and `Retiring window`_). A packet accepted after the free hits in the SRAM and enters the response queue behind every drained packet.
- The tracker compare uses the tracker as it stands at the start of its cycle, and the changes that S4 makes in that cycle are forwarded to every lookup between the compare and S4. An allocation gives its entry as the match to each of those lookups of the same flow. A free clears the match of each of those lookups that points at the freed entry, and that lookup then goes by its own SRAM result.

Forwarding makes an allocation or a free visible to the very next lookup. Two back-to-back packets of one new flow therefore allocate one entry.

Admission
~~~~~~~~~

Lookups are admitted on credit, so that no lookup ever finds the tracker, the park buffer or the response queue full. ``lkup_req_ready`` comes from a flop, and its next value is high only when all of the following hold:

- free tracker entries, free park slots and free response-queue slots (less a drain issued in the same cycle) each exceed the lookups in the skid register and S0 to S4 plus the present value of the flop,
- the skid register stays empty,
- the picked drain is not blocked for want of a response slot,
- the reset sweep is done.

Each lookup in flight may yet need one of each. The present value of the flop stands for the lookup that it may admit at this edge, and the strict inequality leaves one more for the lookup that the new value may admit.

The response queue has 8 entries so that the shard can take a lookup in every cycle indefinitely when all lookups hit and the response port is ready. At that rate five lookups are in S0 to S4 and one response is in the head register, which leaves 7 free slots against 5 + 1. With 6 entries there would be 5 free slots against 6, and the shard would take only about 0.67 lookups per cycle.

The same count holds for the tracker. With *E* entries the shard keeps one lookup per cycle while at least 7 entries are free and every entry in use is waiting, that is, while at most *E* − 7 flows wait for their installs. At 24 entries, 17 flows can wait before admission throttles hits. At 8 entries two waiting flows would already throttle every hit, so ``TRACKER_ENTRIES`` is never below 16.

A draining entry costs more than its tracker entry. At full rate each drained packet takes the response-queue slot that the credit keeps for the next lookup, so admission skips one cycle for each drained packet. A flow that parked *n* packets therefore costs *n* lookup cycles when it drains, besides the two cycles of its install.

A drain shares the response queue with hits. The queue takes two writes in a cycle, a drained descriptor and a response from S4, with the drained one first. A drain is issued only when the free slots exceed the lookups in the skid register and S0 to S4 plus the present value of the ready flop, and its slot is counted as used from the cycle of its park-buffer read. The next value of the flop is computed from the free slots less that drain. Free slots then always cover the lookups in flight plus the ready flop, so a drain can never take a slot that an admitted lookup or the ready flop has claimed. Without the subtraction, a drain and the ready flop could both claim the last free slot while the response port is stalled, and 9 responses would meet 8 entries. At full rate with all hits no drain runs, and the rate is unchanged. While a drain waits for a slot, ``lkup_req_ready`` is held low, so a stream of hits cannot starve it.

The way SRAM port serves the reset sweep first, then an install write, then an install read, and then the lookup in S0. Because ``lkup_req_ready`` is registered, one lookup can still arrive while an install holds the port. It waits in a one-entry skid register in front of S0, and ``lkup_req_ready`` stays low while the skid is in use. This is the only place where a lookup waits, and it waits before S0, so the pipeline behind it never stalls. Installs therefore always reach the SRAMs, and ``install_ready`` depends on nothing downstream of the shard.

Installs
~~~~~~~~

An install is registered when it is accepted and waits for the SRAM port. It reads the set in the cycle *r* in which it wins the port and writes all four words in cycle *r* + 2, with the victim picked from the registered read word. Each 128-bit word is replaced whole. The entry of the tag moves to draining with the backend in the cycle of the write.

Two installs to one set must not overlap, because the SRAMs have no write mask and the second install would rewrite all four words from a copy read before the first install wrote them. An install therefore does not read while an earlier install to the same set is between its read and its write. Installs to other sets are not held.

Retiring window
~~~~~~~~~~~~~~~

A lookup that read the set in the cycle before an install write decides in S4 three cycles after the write. If the flow's tracker entry were freed earlier, that lookup would find neither a hit nor an entry and would allocate the flow again, so the flow could be installed twice with two backends. The retiring state closes this window.

Call *w* the cycle of the install write. The entry is freed only from the retiring state, in a cycle in which no join to it is in S4 and its last descriptor is not being written into the response queue. A lookup that matches the entry in the meantime joins it like a draining one. The wait needs no counter, because the drain stages of `Park buffer`_ place the earliest free four cycles after the write.

.. list-table:: Earliest retirement of an entry with one parked packet
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - event
   * - *w*
     - The install writes the set and holds the SRAM port, so no lookup reads the set. The entry moves to draining at the end of the cycle.
   * - *w* + 1
     - The drain picks the entry.
   * - *w* + 2
     - The drain issues. It pops the last packet and reads the park buffer, and the entry moves to retiring.
   * - *w* + 3
     - The descriptor is written into the response queue. A lookup that read the set in *w* − 1 is in S4 and joins the entry.
   * - *w* + 4
     - The entry can be freed.

The protocol models, which follow the RTL's timing, pass when a free is allowed from *w* + 3 and fail when it is allowed from *w* + 2, so the free at *w* + 4 leaves one cycle of margin. Note that the margin rests on all three drain stages. Taking the pick register out, or writing the queue in the issue cycle, would remove it.

Drain and join
~~~~~~~~~~~~~~

A join in S4 can meet the drain's pop of the last parked packet in one cycle. The pop is applied first, and the join appends to the list as the pop left it, so the joined packet becomes both head and tail and the entry stays draining. The entry is freed only when its last descriptor has entered the response queue and no join to it is in S4, so the joined packet is always sent and its park slot is freed again. When the shard is idle, all 64 park slots are free.

The drain serves the draining entries round robin. Any order keeps each flow's own order, but the arbiter must be fair so that one long list cannot hold the others back.

Reset sweep
~~~~~~~~~~~

After a core reset the sweep writes word *set* of all four way SRAMs for sets 0 to 255, one set per cycle, with both valid bits cleared. The other bits of the word are unspecified, because nothing reads them in an invalid way, and clearing only the valid bits keeps the sweep off 512 data pins. Lookups and installs are held off meanwhile (see `Resets`_).


Insert engine
-------------

Each shard's newflow is taken into a holding register of its own. A round-robin arbiter moves one holding register per cycle into the insert queue, an ``rf_64x64`` with both clocks on ``clk_core``, as {shard, tag, slot}. The engine pops one entry per cycle, no earlier than the cycle after it was written, reads the 16-bit backend from the selection table at the entry's slot, and sends the install to the owner shard.

The engine holds 16 credits for each shard. It spends one when it takes a newflow from the shard and returns it when the shard takes the install. ``newflow_ready`` is high while the shard's holding register is free and the shard has a credit. Because 4 x 16 credits match the 64 entries of the queue, the queue never overflows at any tracker size up to 24. A shard with more waiting flows than credits keeps its newflow valid until a credit returns, and its lookups go on meanwhile.

The queue level (``INSERT_LEVEL``) never passes 60, so bit 6 of ``INSERT_LEVEL`` and ``INSERT_PEAK`` is never set. Every entry in the queue holds a credit, as does every entry in a holding register, in the engine's three-entry fetch buffer (fetched or with its read pending), in the table lookup, in an install register or on its way back. The level rises only in a cycle in which the engine writes the queue and does not read it, and with entries queued the engine skips a read only while its fetch buffer is full. A rise to *L* therefore needs *L* − 1 entries queued, one being written and three in the fetch buffer, so *L* + 3 ≤ 64 and *L* ≤ 61. A rise to 61 would need all 64 credits in the queue, the holding registers and the fetch buffer, and so a fetch buffer that did not pop in the two cycles before. With no credit in the lookup or the install registers, only an AHB access holding the table can stop a pop, and the core side of the AHB crossing takes the table in no two cycles running (a read in the cycle after its capture, a write two cycles later). The limit is worked out from the RTL in this way and has not been proved formally. ``cluster_tb +test=ahb_table`` fills the queue to 60 and reads exactly 60 from both registers.

The selection table is two ``sram_256x64`` instances. Slot *s* is in SRAM *s*\ [10], word *s*\ [9:2], bits 16\ *s*\ [1:0] + 15 to 16\ *s*\ [1:0]. When an AHB access and an insert read want the table in the same cycle, the AHB access goes first and the insert read waits. An AHB write is a read, a merge and a write on separate cycles, so an insert read of the same slot can fall before or after its write. The order is free, and the insert gets either the whole old or the whole new backend.

``INSTALL_COUNT``, ``LOOKUP_COUNT`` and ``INSERT_LEVEL`` are kept in the core domain next to the engine and the ingress. ``INSERT_PEAK`` (the highest ``INSERT_LEVEL`` since the core reset) stands beside them. Release 1.1 added it by a functional ECO on the routed top of release 1.0.1, and release 1.2 has it in the RTL. Release 1.3 lets a word write clear it, as a metal-only change of release 1.2's top (Release 1.3: the INSERT_PEAK clear in metal). The clear is a one-cycle strobe from the core side of the AHB crossing, raised in the cycle in which it runs the write, and it makes the peak register load the level as a rise above the peak does.


AHB crossing
------------

The AHB slave decodes each transfer in the fabric domain. ``ID`` and ``STATUS`` are answered there with zero wait states. Table and core-register accesses cross to the core domain by a four-phase request and acknowledge handshake, with ``hreadyout`` low meanwhile. A two-flop synchronizer carries the request into the core domain. Three more carry the acknowledge, a busy level and core-ready into the fabric domain, and they have no reset (see `Fabric reset alone`_).

Fabric side
~~~~~~~~~~~

The fabric side's decode lets one register write through, the word write to ``INSERT_PEAK`` from release 1.3 on, and the core side then takes any write to a core register for that clear. When a table or core-register access passes its checks, the fabric side loads address, size and direction into its source flops at the address phase, and the write data, which arrives in the first data-phase cycle, on the edge at which it raises the request. The source flops have no reset and change only for a new access, so a fabric reset cannot change them while the core side samples them. When the synchronized acknowledge rises, the fabric side ends the transfer with OKAY and the core side's read data, and lowers the request. A new request is raised only when the synchronized acknowledge and busy level are both low.

While the synchronized core-ready is low, table and core-register accesses get the two-cycle ERROR and raise no request. If core-ready falls while a request is up and the acknowledge has not come, the access ends with ERROR and the request falls. When the acknowledge and the fall of core-ready reach the fabric side on the same edge, the acknowledge wins and the access ends with OKAY.

Core side
~~~~~~~~~

The core side captures an access when the synchronized request is high, the acknowledge is low, core-ready is high and the request has been seen low since the core reset ended. It copies address, data, size and direction into its own flops, raises the busy level and runs the access from that copy. A table read reads the 64-bit word and registers it. A table write reads the word, merges the selected bytes and writes the word back. A core-register read samples the register. A core-register write (from release 1.3, only the clear of ``INSERT_PEAK`` reaches the core side) raises the clear strobe for one cycle, in the cycle after the capture. The core side then loads its read data and response flops, which have no reset and change only for a new access, and raises the acknowledge. When the synchronized request has fallen, it lowers the acknowledge and the busy level together.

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

Sign-off's bench run measured 6 edges at the shard (``shard_tb +test=latency``) and 11 edges through the cluster (``cluster_tb +test=latency``). The spare edge at the top is kept for a channel register if flat timing needs one. The shard has no edge to spare, so its response queue must bypass when empty and no stage may be added inside it.


Throughput
----------

Each shard takes one lookup per cycle when no install arrives and all lookups hit. An install costs two lookup cycles, and each drained packet one. The cluster must sustain at least 3 lookups per cycle with uniform hashes, 1 lookup in 16 from a new flow and the response ready high. The queueing estimate for random destinations, installs at two slots and 1 in 16 new flows gives 3.05 lookups per cycle with 2-entry request queues, 3.2 with 3 and 3.28 with 4, so the request queues have 3 entries. Sign-off's bench run of ``cluster_tb +test=throughput`` measured 3.156 lookups per cycle at 24 tracker entries.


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

``clk_core`` has one tree in each partition and one at the top, built of LVT BUFx8, BUFx12f and BUFx16f buffers that aim at a 50 ps edge at the registers. The shard's tree has five levels. The top's tree drives the four partition clock pins, its own flops and its SRAMs. SRAM clock pins are taken off the tree and hung on a buffer beside the nearest register leaf after the tree is built. ``clk_fabric`` has a small tree of its own in the AHB slave.

The partitions' registers are aligned with the top's. Each partition's timing views carry no derate, and its view stage writes the mean clock arrival at its registers for each corner (169.6, 125.3 and 100.9 ps at SS, TT and FF from the clock pin). After the tree is built, the top puts clock buffers in front of each partition clock pin until that mean plus the pin's arrival meets the top's own mean at SS. Port budgets count from the mean arrival, and flat timing counts every register of the cluster in it, so without this the budgets inside and outside the cluster would count from different points. On the release layout the partitions' registers lie within 15 ps of the top's mean at SS and within 6 ps at FF (``runs/borax_cluster_alignment.rst``).

Clock gates are the kit's integrated clock gate behind the ``clock_gate`` wrapper, with ``test_enable`` tied to ``scan_en``. ``scan_en`` is held at 0 by case analysis in ``func`` and is free in ``shift``, where it is timed at 200 MHz. Chains never mix clocks, so no lockup latch is needed.

The RTL ties ``scan_out`` low, and the chains are stitched at the end of global placement, ordered by the placed flops and gathered by clock gate, so that a shift hop rarely joins two gated branches. The placed database that CI holds to the floorplan and scan targets therefore has them. Equivalence between the RTL and a netlist holds ``scan_en`` at 0 and leaves the scan outputs out of the compare on both sides.

At both levels the route stage replaces the buffer that ends each chain by an AND gate with ``scan_en``, so every ``scan_out`` is low while ``scan_en`` is low, as in the RTL, and shift is unchanged. The path from ``scan_en`` through those gates is timed in the shift mode only. It takes about 1.5 ns through the scan enable tree and the partitions' gates, so the shift constraints give it two shift periods, on the ground that the tester raises ``scan_en`` a shift cycle before its first strobe of the scan outputs. The scan shift testbench follows that rule and asserts it on every strobe (``a_scan_enable_lead``), and a run that strobes in the first cycle after ``scan_en`` rises fails.


Floorplan
---------

Partition
~~~~~~~~~

The partition's core is sized from its synthesized cells and SRAMs for 54% utilization, and its outline is then frozen. The first placement of the shard (SRAM views typical only, wires estimated) gave the following.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - first placement of the shard
   * - core
     - 125.28 x 125.28 um
   * - utilization at placement
     - 54.8%
   * - WNS at SS, after placement
     - +47.7 ps
   * - WNS at SS, after the clock tree
     - +13 ps setup, +10 ps hold
   * - abstract read by the top
     - 130.41 x 130.41 um, after the partition flow's row rounding

The first placements on that sizing filled 54.57% of the placeable area, so the outline is frozen at 130.41 x 130.41 um (17,006.8 um\ :sup:`2`): a core of 128.25 um on a side (475 rows, 2,375 sites) inside a margin of 1.08 um. The shard then places at 53.92% (``runs/borax_shard_outline.rst``), and the top reads an abstract of that size.

The four way SRAMs stand in a row along the partition's outer edge as two mirrored pairs (MY then R0), so that each pair's pin edges face one gap, where the 256 read-data flops of the pair sit. The compare logic and the tracker sit between the gaps and the port edge. The park buffer stands against the east core edge in R0, with its pins facing west and its lower edge at y = 8.928 um, over the response pins. It stays out of the rows below the back-to-back pair, which are the only passage on M2 and M4 between the west and east halves.

All partition ports sit on the edge that faces the horizontal channel, the lookup edge. Along it, from west to east, the pins are ``lkup_req``, then ``install`` and ``newflow``, then ``lkup_rsp``. The clock, reset and scan pins sit on the same edge. The north copies are placed R0 and the south copies MX. MX flips the partition about the horizontal axis, so the lookup edge faces the channel in all four copies while the west-to-east order stays the same. In every copy the request pins face west, toward the ingress, and the response, newflow and install pins face east, toward the egress and the insert engine.

Top
~~~

The top's outline follows from the partition's abstract of 130.41 um, the 12 um horizontal channel, the 6 um vertical channels and a region width of 63.72 um, rounded up to whole sites and down to whole rows. Every copy stands on the 48 nm M5 track grid, on which the partition's pins lie. The east copy of each row is put on the next track east of its partner plus the channel, so each vertical channel is 6.006 um wide. The south row starts on the last track at or west of the outline's width less two partitions and a channel (63.768 um), at 63.744 um, so it ends 18 nm short of the east edge. The utilization script counts that 18 nm strip, which holds no site, as placeable (2.3 um\ :sup:`2`), and the south island ends 18 nm east of the south vertical channel.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - region
     - position (um)
     - contents
   * - outline
     - 330.588 x 272.70
     -
   * - north row
     - y 142.29 to 272.70, from the west edge
     - ``u_shard0`` (x 0 to 130.41), ``u_shard1`` (x 136.416 to 266.826)
   * - south row
     - y 0 to 130.41, ending at the east edge
     - ``u_shard2`` (x 63.744 to 194.154), ``u_shard3`` (x 200.160 to 330.570)
   * - west region
     - x 0 to 63.744, y 0 to 130.41
     - ingress, hashes, request queues and crossbar
   * - east region
     - x 266.826 to 330.588, y 142.29 to 222.70, and x 266.826 to 280.588 beside the keep-out
     - response queues and crossbar, egress, insert engine, selection table, AHB slave, registers
   * - keep-out
     - x 280.588 to 330.588, y 222.70 to 272.70
     - process monitor and thermal sensor
   * - horizontal channel
     - y 130.41 to 142.29, 11.88 um
     - routing only, with a repeater island of 24 um centred on the north vertical channel and one of 15 um at x 185.178 to 200.178
   * - vertical channels
     - x 130.41 to 136.416 (north), x 194.154 to 200.160 (south), 6.006 um
     - placeable

The two rows are offset by the region width. The keep-out takes no cells, no signal routing, and no core bumps or M8 and M9 straps, because the bumps above it feed the monitor's own supply. The horizontal channel has no rows and no straps and carries a hard placement blockage except for the repeater islands. The AHB slave sits in the east region with the selection table, so that the table's read, merge and write and the clock-domain crossing stay in one region.

Utilization at the top is the top's own cell and SRAM area over its placeable area. The placeable area is the outline less the four partitions, the keep-out and the horizontal channel outside its islands.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - area
     - um\ :sup:`2`
   * - west region, 63.744 x 130.41
     - 8,312.9
   * - east region, 63.762 x 80.41 and 13.762 x 50
     - 5,815.2
   * - vertical channels, 2 x 6.006 x 130.41
     - 1,566.5
   * - north repeater island, 24 x 11.88
     - 285.1
   * - south repeater island, 15 x 11.88
     - 178.2
   * - east of the south row, 0.018 x 130.41
     - 2.3
   * - placeable area
     - 16,160.2

The utilization script reports the same 16,160.2 um\ :sup:`2` from the outline less the partitions (68,027.1), the keep-out (2,500) and the channel outside its islands (3,464.1). The south island is cut back to 15 um so that its rows and strap vias stay out of the stretch east of it, where the channel is the only way into the east region.

The region width is set so that the top's cells, with scan flops and repair buffers, and its three SRAMs fill 52% of the placeable area. On 64 um regions the placement of release 1.0 filled 51.77% (6,763.6 um\ :sup:`2` of cells and 1,638.6 of SRAMs, over 16,230.6). Each micron of region width adds 260.8 um\ :sup:`2` of placeable area, so 8,402.2 um\ :sup:`2` at 52% needs 72.5 um\ :sup:`2` less, and 64 − 72.5 / 260.8 gives 63.72 um. Rounded up to whole sites, that outline places at 51.95% (6,756.5 um\ :sup:`2` of cells and 1,638.6 of SRAMs, ``runs/borax_cluster_outline.rst``). Over the whole outline less the partitions and the keep-out, the same content would be only 43%, which no 2x2 arrangement can improve.

The strip of the east region beside the keep-out, 13.762 um wide, reaches the rest of the region only over the first table SRAM, on M5 and M7. Global placement keeps that strip below 30% cell density. Filled like the rest of the region, it held about 1,630 cells (49% of its area), and their nets overflowed the vertical tracks over the table's top 8 um. Once placed it holds 533 cells (115.2 um\ :sup:`2`), so the rest of the placeable area fills 53.5%. The utilization above still counts the whole strip, since every row of it stays placeable.

Horizontal channel
~~~~~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power. Across the 11.88 um channel the horizontal layers give the following tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (nm)
     - tracks in 11.88 um
   * - M2
     - 36
     - 330
   * - M4
     - 48
     - 247
   * - M6
     - 64
     - 185
   * - total
     -
     - 762

The channel's worst cut is at the west end of ``u_shard3``. It carries the request bus to ``u_shard3`` (114 wires with ready) and the response buses of the two west shards (2 x 87). Counting as well the newflow and install buses of all four shards (4 x 41) and the table path gives about 474 wires, or 62% of the tracks. That count is an upper estimate, because the newflow and install pins of the two east shards lie east of the cut. The bus widths are listed under `Crossbars`_.

The pin order matters as much as the count. With mirrored copies (R0, MY, MX, R180) the west-to-east order of the pins is reversed in two copies, so their buses double back along the channel and the worst cut rises to about 675 to 762 wires, as many as the tracks. With every port on the lookup edge and the copies placed R0 and MX, every bus leaves its partition toward its own end of the channel, and the estimate stays at about 474.

The first global routes of the top overflowed in the channel between x 200 and 280 um, from the west end of ``u_shard3`` to the mouth of the east region, which the estimate above had not foreseen. Three loads were missing from it: the tie cells of the insert queue's unused inputs, which repair had left in the south island, the scan chains of the east region and the east partitions, whose ports were on the south edge, and the south island's own rows and strap vias. With the ties placed on their pins, the chains stitched by region, their ports on the east edge (see `Scan chains`_) and the south island cut back, the placed top routes globally without overflow and without layer adjustments. The column at x 215 um then carries 531 nets, and the busiest columns use 68 to 75% of the 762 tracks. The top has since been routed in detail.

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

The partition grid has M1 and M2 rails, M5 straps with a VDD and VSS pair every 2.7 um, M6 straps every 5.4 um, and M7 straps every 5.4 um that are its power pins. The partition routes no signal on M7, and its routing fills 16% of the M5 tracks, so the dense straps cost no routing. The top grid has rails and a strap on every layer from M5 to M9 in its own regions and islands, joined only where neighbouring layers' straps cross, so that every via lands inside a strap above and below it: M5 and M6 every 5.4 um, and M7 straps of 0.544 um that alternate VDD and VSS every 5.4 um. The M8 and M9 mesh runs over everything except the keep-out, joined to the partitions' M7 pins. The mesh straps are 2 um wide, the widest that the rule deck allows, with 1 um between a VDD and a VSS strap, so each net has a strap every 6 um on M8 and on M9. The register files (the park buffer in each shard and the insert queue at the top) have straps of their own at a fifth of the core pitch. The core supply enters at a checkerboard of VDD and VSS bumps on a 50 um pitch, with no core bump over the keep-out, aligned so that a column stands just inside the east edge and a row just below the keep-out. Bump pads are 16 um square, so each lies over two or three M9 straps of its net, and each bump is a source on each of those straps at points every 2 um under its pad.

The heaviest load is all four pipes at full rate with random keys and 1 lookup in 8 from a new flow, the run ``heavy`` of each testbench. The Borax-FC requirements give 4 mW for each 256x128 and 256x64 macro and 1.5 mW for each 64x64. The macros' Liberty views already charge 1.345 pJ on each clock edge and 0.129 mW of leakage, about 3.09 mW for a 256x128 or 256x64 macro and 6.05 mW for a 64x64 (two clocks) with every clock running each cycle. The locked limits therefore add only the remainder up to each estimate, 0.91 mW for each 256xN macro, and leave the 64x64 out, so no macro counts less than its estimate. That holds while every SRAM clock runs each cycle, which the design does, since no SRAM clock is gated. In the heavy run each 256xN macro draws 3.09 to 3.11 mW of its own, whether it is read often (the way SRAMs) or rarely (the table SRAMs).

The sign-off command judges power and static drop at both levels, at the heavy run on the final netlist, at TT, with the routed parasitics. It feeds the partition's rails at its M7 pins and the top's at the bump points, and counts each partition copy at the top with the power of the partition's own sign-off run.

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

The drop is judged at the heavy run's power against the shares above, and ``scripts/ir_budget.py`` adds the two levels' drops on each rail, scales the sum by 1.25 and holds it to 3%. The README gives the release run's figures, and ``runs/signoff_power_ir.rst`` the runs that led to them. The partition's first grid, with M7 pins and M5 straps half as dense, dropped 0.66% on VDD at the row ends beside its SRAMs and the park buffer.


Threshold-voltage mix
---------------------

SLVT cells must stay at or below 35% of the cells at each level. Synthesis maps to RVT and LVT first, and SLVT is used only on paths whose slack needs it. The paths most likely to need it are the eight-way compare after the SRAM read (S2 to S3), the tracker match that fans one signature out to every entry and must override a hit in S4, and the crossbar buses of up to about 260 um.


Size
----

The Borax-FC requirements (Function) give about 22,000 cells for the partition and 16,000 for the top's own logic, about 104,000 placed cells in all. Both levels have been routed, and the sizes below are measured on the layouts of release 1.4. They are compared by placed standard cells (fill, decap and taps aside, SRAMs and partitions counted), with the spare cells and their ties apart, and the synthesized counts are given beside them. Nothing is added to reach a size and no function is cut to leave one.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 16 18

   * - level
     - synthesized
     - placed, functional
     - spares and ties
     - planned
   * - ``borax_shard``, each copy
     - 15,744
     - 19,787
     - 480
     - 22,000
   * - ``borax_cluster``, own cells
     - 34,609
     - 42,694
     - 1,260
     - 34,633
   * - unique (one shard and the top)
     -
     - 62,481
     - 1,740
     - 56,633
   * - total (four shards and the top)
     -
     - 121,842
     - 3,180
     - 122,633

The planned size of the top is corrected from the requirements' estimate of 16,000 to its first synthesis (see `Top cells`_), so the plan above is 22,000 for each shard and 34,633 for the top. The top's synthesis has 24 fewer cells than at the freeze, with ``INSERT_PEAK`` and its clear in the RTL. Against the requirements' own figures, the top's functional placed cells are 2.7 times its 16,000, and the cluster's 121,842 are 17% above about 104,000. The shards are below their 22,000. Placed cells are counted in each level's final ``cells.rpt``. Of the top's placed cells 2,046 are hold cells, and of the shard's 2,174. Release 1.2 placed 19,918 cells in the shard and 43,259 at the top, with 2,446 and 2,453 hold cells (``runs/release_1_2.rst``).

Tracker size
~~~~~~~~~~~~

``TRACKER_ENTRIES`` is 24. Synthesis of the shard at three sizes (the RTL's own synthesis estimate, outside the flow) gave 10,401 cells at 8 entries, 12,448 at 16 and 14,728 at 24, or about 260 to 285 cells an entry. The size is set to come nearest the planned partition among the sizes accepted (16 to 24, see `Admission`_), which gives 24, and it leaves 17 entries for waiting flows before admission throttles hits.

The extra entries buy almost no throughput. At the stated loads about 2 entries are in use on average (an estimate), and ``cluster_tb +test=throughput`` measured 3.172 lookups per cycle at 16 entries against 3.156 at 24. The 8 entries above 16 cost about 2,300 synthesized cells in each shard, and are kept because of the sizing rule. ``scripts/run_tracker_sizes.sh`` also runs 8 entries, which lies below the range in which the RTL keeps full rate. That run is kept as the deadlock case of the Borax-FC design review, DR-5.

Shard cells
~~~~~~~~~~~

.. list-table:: Shard, first synthesis in the flow at 24 tracker entries
   :header-rows: 1
   :widths: 25 50 25

   * - unit
     - contents
     - cells
   * - top-level logic
     - admission, drain, park free slots, install and port control
     - 4,307
   * - ``g_tracker``
     - tracker entries
     - 2,587
   * - ``u_s2``
     - S2 register and tracker compare
     - 1,957
   * - ``u_response_fifo``
     - response queue
     - 1,932
   * - ``g_way_sram``
     - SRAM wrappers, read-data registers and write data
     - 1,318
   * - ``u_s3``
     - S3 register
     - 720
   * - ``g_park_slot``
     - park next pointers and pipes
     - 705
   * - ``u_install_b``
     - install register at the port
     - 604
   * - ``u_s0``, ``u_s1``, ``u_s4``
     - stage registers
     - 451, 387, 269
   * - ``u_install_s1``, ``u_install_s2``
     - install read and write stages
     - 127, 127
   * - ``u_skid``
     - skid register
     - 113
   * - ``u_reset_sync``, ``u_park``
     - reset synchronizer, park buffer wrapper
     - 3, 2
   * - total
     - 4,865 flops
     - 15,613

The rows add up to 15,609 cells against the total of 15,613 that synthesis reports. The flop count is above the 3,500 estimated before the RTL, mainly because the tracker has 24 entries rather than 16 and the estimate left out the install and skid registers.

The routed shard of run ``borax_shard_full8`` holds 21,476 placed cells against 15,604 at synthesis in that run. The difference is the clock tree, the port buffers, timing repair and the hold buffers at the SRAM inputs and on the scan paths.

Top cells
~~~~~~~~~

.. list-table:: Top, first synthesis with the four shards as black boxes
   :header-rows: 1
   :widths: 28 52 20

   * - unit
     - contents
     - cells
   * - ``u_ingress0`` to ``3``
     - west-edge register, skid, two copies of the hash for the owner bits, four request queues of 3 entries (5,156 each)
     - 20,624
   * - ``u_egress0`` to ``3``
     - east-edge output stage (about 954 each)
     - 3,815
   * - ``u_request_crossbar0`` to ``3``
     - arbiter and registered output to a shard (about 825 each)
     - 3,300
   * - ``u_response0`` to ``3``
     - response queues of a pipe (about 753 each)
     - 3,012
   * - top-level glue
     - reset copies and port gating
     - 1,627
   * - ``u_insert``
     - insert engine
     - 1,105
   * - ``u_ahb_core``
     - core side of the AHB crossing
     - 548
   * - ``u_status``
     - core registers
     - 257
   * - ``u_ahb``
     - AHB slave, fabric side
     - 250
   * - ``u_table``
     - selection table wrappers
     - 52
   * - total
     - 11,293 flops
     - 34,590

The requirements' 16,000 cells for the top, and the estimate of 20,000 to 25,000 made before the RTL, are corrected to the measured 34,590 synthesized cells of the table above (34,633 at RTL freeze, with the top's third reset stage), which become 43,475 once placed and routed on the release 1.0.1 layout. The request queues hold the 5,376 flops that were estimated (16 queues of 3 entries of 112 bits). The rest of the difference is the design's own: each ingress builds the hash twice so that the owner bits reach the queue select in time, each pipe has a skid register behind its west-edge register, and the crossbars, response ports and egress end in registered output stages.

Scan chains
~~~~~~~~~~~

The chain counts in ``borax_pkg`` are set from the first synthesis so that no chain exceeds 300 flops. At the top the chains of each clock are stitched region by region, so that no chain crosses the channel or a partition, and the flops counted below are those of the release 1.4 placement. The spare flops are in no chain.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - chains
     - count
     - flops a chain
   * - shard
     - 18
     - 271 or 272
   * - top, ``clk_core``, west region
     - 27
     - 285 or 286 (7,701 flops)
   * - top, ``clk_core``, east region
     - 13
     - 269 or 270 (3,506 flops)
   * - top, ``clk_fabric``, east region
     - 1
     - 94
   * - shards, through the top's ports
     - 4 x 18
     - 271 or 272
   * - top ports (``CLUSTER_SCAN_CHAINS``)
     - 113
     -

The split of the 40 core chains between the regions follows the placed flops of each region (``scan_chain_regions`` in the top's settings). The east chains would reach 300 flops at 3,900 flops in the east region, so if either region's flop count moves, the split must be set again. The floorplan and scan check in CI fails any chain over 300 flops.


Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change can be made in metal only: new wires and vias on the routed layers, and no cell added, moved or resized. Spares come in groups, and each group is placed as one cluster of cells on the rows.

Group
~~~~~

Every group holds the same 26 cells, of the kit's RVT flavour (the design's main one) and of drive strengths that synthesis and repair also use, and two tie-low cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - cell
     - count
     - serves
   * - ``INVx1``, ``INVx2``
     - 3, 1
     - inversion, the select of a multiplexer
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
     - a buffered or delayed copy of a net
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - two-input logic, the reduction of a compare
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - a counter's carry, enables
   * - ``XOR2x2``, ``XNOR2x2``
     - 2, 2
     - a counter bit's toggle, the bits of an equality compare
   * - ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``OA21x2``
     - 1 each
     - a set or clear term ahead of a flop
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-input multiplexer with an inverter
   * - ``SDFHx1``
     - 2
     - state, the design's scan flop
   * - ``ICGx1``
     - 1
     - a clock gate for the group's flops
   * - ``TIELOx1``
     - 4
     - ties of every input of the group, one of them for the clock pins alone

One group builds a counter bit, an equality compare of two bits and a two-input multiplexer at the same time. The counter bit takes a flop, an ``XOR2x2``, an ``AND2x2`` for the carry and an inverter on the flop's ``QN``. The compare takes both ``XNOR2x2`` and a ``NAND2x1`` with an inverter, and the multiplexer an ``AOI22x1``, an inverter on its select and one on its output. A change that needs more takes cells from the neighbouring groups. A change of the size of ``INSERT_PEAK`` (7 flops, a 7-bit magnitude compare and a load multiplexer a bit) takes the flops of four groups and the gates of about seven, which at the top lie within 25 to 50 um of each other.

Every input of a spare cell is tied low, the flops' clock, data, scan input and scan enable and the clock gate's clock, enable and test enable included. The clock pins (the two flops' and the clock gate's) share a tie cell of their own, and the other inputs take the three other tie cells in turn, so no tie cell drives more than 18 pins and no clock pin shares a net with data. A metal-only change frees an input by taking it off its tie net and rerouting that net's remaining wires, which stay inside the group, and routing the new net to it. No input is tied straight to a rail. Outputs are left open. A spare gate's output is then constant, and the inputs behind it do not switch, so the spares cost only leakage.

Placement
~~~~~~~~~

The spares are made and placed at the end of the global placement stage, after the scan chains are stitched and before the first repair. The group centres start on a lattice over the core. The core's width and height are each split into the fewest equal steps that are no longer than the pitch (36 um in the shard, 25 um at the top), and a centre stands in the middle of each cell of that grid, so the lattice is centred on the core. Each lattice point is moved to the nearest free row area within a third of its step, or dropped where there is none. Free means on a row and clear of the taps, the hard placement blockages and every SRAM or partition with a margin of the level's macro halo and 1 um more (2 um in the shard, 1.1 um at the top). The keep-out, the horizontal channel outside its islands and the SRAMs of the shard so hold no spare, and the 6 um vertical channels keep 3.8 um of free row, wider than any spare cell. A group is then added wherever a free point of a row still lies farther than 27 um from every centre, at the middle of the free points that it brings within reach. The free points are sampled every 2 um along every fourth row. In the shard the lattice points that fall on an SRAM move to its edge, at the openings of the gaps between the SRAMs, so no group stands inside a gap where the read-data flops and the SRAM inputs' hold buffers are placed. The cells of a group are packed on legal sites next to their centre and set ``FIRM`` (``FIXED`` in the DEF), so that no later placement, repair or legalization moves them. The gates, the tie cells and the tie nets are also ``dont_touch``. The flops and the clock gate are not, since the tree builder stops on a ``dont_touch`` register, and they stay off every clock net until a change uses them.

Every spare instance and net is named ``spare_g<group>_<cell>_<index>`` (the tie cells ``spare_g<group>_tielo<n>`` and their nets ``spare_g<group>_tielo<n>_net``), so a change finds the nearest group with a query on ``spare_*`` and the group's centre.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - lattice pitch
     - groups
     - spare cells
     - tie cells
   * - ``borax_shard``, each copy
     - 36 um
     - 16
     - 416
     - 64
   * - ``borax_cluster``, own cells
     - 25 um
     - 42
     - 1,092
     - 168

The spare share is the spare cells, their tie cells aside, over the placed standard cells of the final DEF that are not spares (fill, decap and taps aside). It is about 2% and must lie between 1.5% and 3%. The number of groups follows from the lattice, so the pitch is what sets the share. At each level every placed standard cell must lie within 30 um of a group's centre, which is the mean of the centres of its cells, measured as a straight line in the plane. Every group holds every kind of spare, so that is also the reach of each kind. The lattice and the 27 um of the placement leave 3 um for the rows' sampling and the packing of a group. ``scripts/check_spares.py`` measures both on the final DEF, together with the mix of every group, the tie of every spare input, the clock tie and the open outputs, and it gives the farthest cell along x and y too, which a route has to cover. After a metal change it takes the change's connections (``--used``) and tells the spares in use from the others. A spare in use must have every input on a driven net and the connections that the change made, and the unused ones are checked as before, with each used group's remaining stock given. Release 1.3 takes 12 spares of the top's groups 29, 30 and 33 into use (Release 1.3: the INSERT_PEAK clear in metal), so the reach of a kind that those groups no longer hold is that of the next group holding it.

Clocks and scan
~~~~~~~~~~~~~~~

A spare flop gets its clock in metal only from the clock tree's nearest fitting leaf. The change takes the flop's clock pin off its group's clock tie and joins it to the output net of the nearest leaf buffer of the same clock with the same gating as the flops that the new flop talks to, or of the ungated tree where the change brings its own enable. A leaf behind a functional clock gate is never taken for a flop that is not under that gate's enable, and a ``clk_fabric`` leaf never for a ``clk_core`` flop. The leaf fits when, with the new pin and wire, its slew stays within the tree's 50 ps target at SS. A spare clock gate takes its clock pin from a leaf the same way, its enable from the new logic and its test enable from ``scan_en``, and its gated clock drives only the spare flops of its own group, since it adds 40 to 70 ps of insertion at SS and cannot drive a wire to the next group. Hold against the neighbouring flops is repaired with the group's buffers. The new arrival, the leaf's slew and the skew against the flops that the new flop talks to must be timed in every mode and corner on the extracted change before it is taken.

Spare flops stay out of the scan chains. An unused spare holds a tied value, so in a chain it would only lengthen the shift path and add shift paths to repair, with nothing to test. The spares are the design's own scan flop, so a flop that a change takes into use can be stitched in metal only between two neighbouring flops of the nearest chain of its clock, with its scan enable moved to ``scan_en``. Its ``QN`` inverts like every other stage, so the chain's polarity follows from the trace. The change writes a new chain report, the scan shift simulation runs through every chain again, and shift-mode hold is timed at FF. The headroom of each chain (300 less its length in the chain report of the release) is given in the release's run record.

The spare flops' clock pins on their clock ties are the only unclocked register pins, and the flow's constraint check passes by those alone. A spare flop taken into use whose clock is still tied, or any other unclocked pin, still stops the flow. The spares do not enter the functional figures: utilization (held to the freeze's target on the functional cells, with the figure including the spares beside it), the SLVT share (over the functional cells, with the spares counted beside it) and the planned size. A change that uses spares renames nothing, so its equivalence check pairs the spare flops that it takes into use with the new RTL registers by a map that the change writes.


RTL freeze
----------

The RTL of both levels is frozen at commit ``9ca92b9``, the commit that put the top's reset copies behind a full two-flop synchronizer, with ``TRACKER_ENTRIES`` at 24. Each level's outline, measured as `Floorplan`_ defines it, is frozen with the RTL and stands as a goal on ``die_area_um2`` in each level's locked limits. The shard was sized for 54% at its first placement, placed at 54.6%, and was then laid out again at 130.41 um, and the top's outline follows from it. Coverage runs in CI from the freeze on.

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 18 26

   * - level
     - outline (um)
     - die area (um\ :sup:`2`)
     - placeable area (um\ :sup:`2`)
     - utilization at placement
   * - ``borax_shard``
     - 130.41 x 130.41
     - 17,006.8
     - 16,448.1
     - 53.9% (target 54%)
   * - ``borax_cluster``
     - 330.588 x 272.70
     - 90,151.3
     - 16,160.2
     - 52.0% (51.95%, target 52%)

The utilization figures come from ``scripts/utilization.tcl`` on the placed layouts of release 1.0.1. The top's outline was narrowed from 64 um regions after the freeze, with no RTL change (see `Top`_). After the freeze, an RTL change needs a reason from a sign-off report, a review finding or a failing test, and its run record gives that reason.

Three RTL changes have been made since the freeze. Commit ``9fa825b`` takes ``INSERT_PEAK`` into the top's RTL for release 1.2, and commit ``d465538`` takes release 1.3's clear of ``INSERT_PEAK`` and ``ID`` 0x4246_4302 into it for release 1.4. The reason of both is a released functional change, taken into the next base so that the base holds it without an ECO, and the folded files equal that release's patched copy file for file. Commit ``163f75f`` makes the shard's newflow picker round robin (see `Tracker`_) for release 1.4. Its reason is a failing test: in the flood cases of both benches, the lowest-first pick held the high entries' newflows back for as long as new flows kept arriving (``runs/release_1_4.rst``). The ports and the outlines do not change.

Protocol model
--------------

The ordering rule is a main job of the shard, so its protocol is model-checked in Murphi with the rumur model checker. The models are in ``models/`` and you run them with ``make model``, outside CI. The document Shard protocol models gives them in full, and this section summarizes them.

A message model covers the tracker, the newflow and install messages and the park list. A pipeline model follows the shard RTL from S0 to S5 cycle by cycle, with every table that the pipeline reads and writes, and uses the RTL's timing throughout: an install writes two cycles after its read, the drain has its pick, issue and queue-write stages, the response queue takes a drained descriptor and an S4 response in one cycle, and the ready flop's credit counts its own present value. Together the models check the backend of every response, the order of each flow's packets, that a flow is installed once and that an install finds the set as it read it, that no packet or park slot is lost and no table overflows, and freedom from deadlock.

The message model has two flows, two tracker entries and three park slots. The pipeline model has two flows in one set of two ways and an 8-entry response queue, and runs at 2 entries and 3 park slots (small), 4 and 4 (medium), 8 and 8 without back-pressure and 7 and 7 with it (wide). Flows, entries and slots are scalarsets. The wide runs leave out evictions and the liveness property to stay within the time limit.

``make model`` has 25 runs, and all of them pass. Five run the shipped rules, two run variants that must also pass, and eighteen run broken variants, each of which passes only when it gives its counterexample. One of them frees an entry by a count of cycles after the install write, and it fails with a count of 2 and passes with 3, which gives the retiring wait its margin of one cycle (see `Retiring window`_). One counterexample came from the rules as first written. The drain's queue credit counted only the lookups in S0 to S4, and rumur found a stalled response port where a drain took the last slot in the cycle in which the ready flop admitted a lookup. The drain credit now counts the ready flop as well (see `Admission`_). The rules that the models settled are stated in `Shard microarchitecture`_, and their counterexamples are the directed cases of ``shard_tb``.

The models leave out descriptors, pipes and a stale backend of a flow's own, the response queue's contents (it is a count), more than one set, the newflow port and the insert engine, reset and the sweep, fairness between draining lists, and throughput. Those are covered by ``shard_tb`` and ``cluster_tb``.


Verification
------------

A reference model in SystemVerilog predicts each response's backend and the order of each flow's packets. The shard has its own testbench, ``shard_tb``, driven by a model of the insert engine, and the cluster has ``cluster_tb``. Each prints ``BENCH PASS`` as its last line when it passes. These are the runs of the two benches.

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
   * - ``shard_tb +test=newflow_flood``
     - a new flow at every edge for 2,000 edges against an insert engine with 4 credits that installs 60 edges after each newflow. No entry waits for more than ``TRACKER_ENTRIES`` − 1 other newflows, and every lookup is answered within the bound derived in the bench
   * - ``shard_tb +test=random +seed=1``
     - random traffic
   * - ``cluster_tb +test=latency``
     - hit latency, ``FIGURE hit_latency_cycles``, at most 12
   * - ``cluster_tb +test=throughput``
     - ``FIGURE sustained_lookups_per_cycle``, at least 3.0, at the chosen ``TRACKER_ENTRIES``
   * - ``cluster_tb +test=heavy``
     - full rate on all pipes, random keys, 1 in 8 new flows, power activity over the steady traffic between ``FIGURE heavy_traffic_start_ns`` and ``FIGURE heavy_traffic_end_ns``
   * - ``cluster_tb +test=cold +then=newflow_flood``
     - cold cache through the insert engine, then a new flow with a random key on every pipe at every edge for 3,000 edges, each lookup answered within 580 edges
   * - ``cluster_tb +test=ahb_table``
     - table writes and reads of every size, register reads, every ERROR case, an AHB write to a slot that an insert reads
   * - ``cluster_tb +test=core_reset``
     - core reset alone in mid-traffic with AHB accesses during it, a short core reset in the middle of a table write, then a pipe lookup and an AHB access in the first cycle after it, and core resets while all 24 tracker entries of one shard wait for installs, for each shard in turn
   * - ``cluster_tb +test=fabric_reset``
     - fabric reset alone in the middle of table writes and reads, an access in the first cycle after it, then readback
   * - ``cluster_tb +test=backpressure``
     - pipe response ready low for a long time, and each pipe's hit offered while its ready is held low and sent within 2 edges of its release
   * - ``cluster_tb +test=same_flow_pipes``
     - two pipes sending one flow, and for each shard the round-robin order of two pipes that offer one flow together after a third was taken
   * - ``cluster_tb +test=park_full``
     - shard 1's park buffer filled by one flow behind sixteen flows that hold the insert credits, so that its list runs through the last slot, at eight loads of the insert queue; then one shard's new flows hold the insert credits while the other shards fill their park buffers to 64 slots from changing pipes
   * - ``cluster_tb +test=retire_join``
     - lookups that join a tracker entry in the cycles in which it retires, in every shard
   * - ``cluster_tb +test=random +seed=1``
     - random traffic

The project's own checks cover what the benches and sign-off do not. Each prints a PASS or FAIL line for its level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it does
   * - ``make scan-shift``
     - traces every chain of the level's final netlist, or else its placed one, checks its length against the scan report, and shifts a pattern through it at the shift period
   * - ``make four-state``
     - simulates reset in four states on the RTL and the netlist, and fails if a control output is still unknown after its domain's reset ends
   * - ``make vt-share``
     - SLVT share of the standard cells, at most 35% (see `Threshold-voltage mix`_)
   * - ``make utilization``
     - reports utilization over the placeable area at a stage
   * - ``make check-floorplan``
     - floorplan and scan targets once placed: utilization within half a point of the level's target, pin sides and order, SRAM rows and orientations, keep-outs, chain count and the 300-flop limit
   * - ``scripts/run_tracker_sizes.sh``
     - ``cluster_tb`` runs ``cold`` and ``throughput`` at 16, 24 and 8 tracker entries

Mutants of the design against the benches, and the benches' coverage, are judged by the sign-off command (``make signoff``), not by these checks.

Sign-off's bench run measured a hit latency of 6 edges at the shard and 11 through the cluster, and 3.156 lookups per cycle in the cluster throughput run at 24 entries. This section does not record the outcome of the other runs.
