Shard protocol models
=====================

A flow's packets must leave the shard in the order in which the shard accepted them, across the miss, the install and the drain, and a flow must be installed only once while it is in its set. Two Murphi models check this rule with the rumur model checker before the RTL is written. ``models/shard_messages.m`` models the messages between the lookup pipeline, the tracker, the park buffer, the way store and the insert engine. ``models/shard_pipeline.m`` models the shard from S0 to S5 cycle by cycle, with every table that the pipeline reads and writes.

This document describes what the models contain, the rules that they settled, the counterexamples that they gave, the directed testbench cases that follow from those counterexamples, and what the models leave out.

Running the models
------------------

You run every model with ``make model``, which calls ``models/run_models.sh``. The script needs the rumur package (Debian) and gcc. For each run it copies the model into ``build/models``, sets the run's constants, generates the verifier with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it with a limit of 300 s. It prints one PASS or FAIL line per run and exits non-zero if any run fails or times out. A missing tool is a failure. The target runs outside CI and takes about 10 minutes on 4 threads.

A run of the shipped rules passes when rumur reports no error. A run of a broken variant passes only when rumur reports the counterexample that the variant is meant to give, so every check is seen to fail once on every invocation. For each pipeline counterexample the script also writes ``build/models/NAME.stimulus``, a table of the trace at the shard's ports, and the full trace stays in ``NAME.log``.

The shipped runs use ``--scalarset-schedules off``, which makes the verifier about ten times faster. The broken variants keep the schedules and run on one thread, so that the first counterexample is the same on every run and keeps its flow and entry names from step to step.

Message model
-------------

The message model has two flows in one set of two ways, two tracker entries and three park slots, each declared as a scalarset. The SRAM read and the S4 decision are joined by an ordered channel of depth 3, which stands for S2 to S4. Every other message is delivered in one step, in any order that the guards allow. Each handler checks the state of its receiver, and a message that the receiver's state does not expect stops the run with an error.

.. list-table:: Messages
   :header-rows: 1

   * - message
     - from, to
     - effect
     - error when
   * - lookup
     - port to S4, through the channel
     - a hit: respond with the set's backend, or join the flow's live entry
     - (none)
   * - miss
     - port to S4, through the channel
     - join the flow's live entry, or allocate an entry (waiting, newflow pending) and park
     - tracker or park buffer full at S4
   * - park, join
     - S4 to park buffer
     - append the packet to the entry's list (a join to a retiring entry returns it to draining)
     - park buffer full
   * - newflow
     - tracker to insert engine
     - queue the entry's tag
     - the engine already holds the tag
   * - install
     - insert engine to way store
     - read the set into the install's copy
     - entry free or not waiting
   * - install write
     - way store to tracker, and a fence into the channel
     - write the new entry at rank 0, move the others up, entry to draining
     - the set differs from the copy, the flow is already in the set, entry not waiting
   * - fence
     - channel to tracker
     - mark the entry as fenced
     - entry free, waiting or already fenced
   * - drain
     - tracker to response port
     - send the head of a draining list with the entry's backend (last one: to retiring)
     - empty list
   * - free
     - tracker to park buffer
     - release a retiring, fenced entry
     - a packet is still parked on the entry
   * - eviction
     - insert engine to way store
     - install of a flow outside the model, which can push a flow out of the set
     - as for install write

The fence is the message form of the retiring wait. It follows the install write through the same channel as the lookups, so when it reaches the tracker every lookup that read the set before the write has passed S4.

Pipeline model
--------------

Each rule of the pipeline model is one clock cycle. The rule's parameters are the inputs of that cycle: a lookup of either flow (only while ``lkup_req_ready`` is high), the response port taking the head of the response FIFO or not, and which draining list the drain serves. An install arrives between two cycles, for any waiting entry, in any order and after any delay, which covers every behaviour of the newflow port and the insert engine. An install of a flow outside the model (an eviction) can arrive at any time in the configurations that allow it.

.. list-table:: Lookup timing, for a request handshake in cycle *a*
   :header-rows: 1

   * - cycle
     - stage
     - work in the model
   * - *a* + 1
     - S0
     - port arbitration: an install write first, then an install read, then the lookup in S0
   * - *a* + 2
     - S1
     - SRAM read, which sees every write up to cycle *a* + 1
   * - *a* + 3
     - S2
     - tracker compare against the tracker as it stands at the start of the cycle
   * - *a* + 4
     - S3
     - hit known, allocation and frees of the same cycle forwarded into S2 and S3
   * - *a* + 5
     - S4
     - decision: match (join), hit (respond) or miss (allocate and park)
   * - *a* + 6
     - S5
     - response at the port from the FIFO head (bypass when empty)

An install is held in a one-entry install register (``install_ready`` is high while it is empty). It reads the set in the cycle in which it wins the port and writes it three cycles later, and its entry moves to draining with the write. A lookup in S0 that loses the port waits there, and a lookup that arrives meanwhile waits in a one-entry skid register in front of S0. Nothing behind S0 ever stalls.

The model contains these tables:

- the way store of one set, as a list of ways in age order (rank 0 newest, invalid ways last),
- the tracker entries (waiting, draining, retiring, free) with flow, list head and tail and the retiring counter,
- the park buffer slots with flow, next pointer and a rank that records arrival order within the flow, and the free list with head and tail,
- the response FIFO as an occupancy count from 0 to 8,
- the install register and the install path from read to write with the copy of the set,
- S0 to S4 and the skid register, each with flow, SRAM hit and tracker match.

Free entries, free slots and empty stages are undefined in the model, so rumur treats them as equal.

.. list-table:: Configurations
   :header-rows: 1

   * - run
     - entries
     - park slots
     - evictions
     - response back-pressure
     - liveness
   * - ``pipeline_small``
     - 2
     - 3
     - yes
     - yes
     - yes
   * - ``pipeline_medium``
     - 4
     - 4
     - yes
     - yes
     - yes
   * - ``pipeline_wide``
     - 8
     - 8
     - no
     - no
     - no
   * - ``pipeline_wide_backpressure``
     - 8
     - 8
     - no
     - yes
     - no

Every configuration has two flows in one set of two ways and a response FIFO of 8 entries. Flows, tracker entries and park slots are scalarsets. The small configuration fills the tracker and the park buffer. The medium and wide ones let lookups overlap around a live entry, which the admission credit prevents in the small one (see `Rules`_). The wide ones run without evictions and without the liveness property to stay within the time limit.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check in the pipeline model
     - message on failure
   * - data
     - a drained packet's flow equals the flow of its entry, whose backend it carries (a hit reads its own flow's way)
     - drained packet carries another flow's backend
   * - order
     - a hit leaves only if its flow has no parked packet, and a drained packet has no earlier packet of its flow still parked
     - hit leaves ahead of parked packets of its flow, drained packet leaves ahead of an earlier packet of its flow
   * - single install
     - an install write finds its flow absent from the set, and the set never holds a flow twice
     - flow installed while the set already holds it
   * - set kept
     - an install write finds the set as it read it
     - install write undoes an entry written after its read
   * - no lost packet or slot
     - every slot is on the free list or on exactly one live list, and S4, the skid and the FIFO never overflow
     - every park slot is free or on exactly one live list, lookup reaches S4 with the tracker (park buffer) full, response FIFO overflows, lookup arrives with S0 and the skid register full
   * - deadlock freedom
     - from every state a state with no parked packet can be reached (liveness), no state is stuck (rumur's deadlock check), a drain waits for at most 8 cycles in which responses leave, and an install waits at S0 for at most 8 cycles
     - the liveness property's name, deadlock, drain starved while responses leave, install starved at S0

The message model checks data and order at each response in the same way, the single install and the set at each install write, conservation of the list lengths, and the same liveness property.

Rules
-----

The models settle the following rules. The specification should state each of them.

#. The tracker compare in S2 uses the tracker as it stands at the start of the cycle. An allocation in S4 sets the match of every lookup of the same flow in S2 and S3 that has none. A free in S4's cycle clears the match of every lookup in S2 and S3 that points at the freed entry, so that lookup then goes by its own SRAM result.
#. A lookup that matches a waiting, draining or retiring entry joins it, even when the SRAM hits. A join to a retiring entry returns it to draining.
#. An install reads the set in the cycle in which it wins the port and writes it in the third cycle after (read in *r*, write in *r* + 3). The port takes an install write first, then an install read, then the lookup in S0. An install waits in its register while another install to the same set is between its read and its write.
#. The entry moves to draining in the cycle of the install write (*w*). It may be freed in cycle *f* only when its list is empty after that cycle's drain and join, no join to it is in S4 in that cycle (a lookup stalled in S4 counts), and *f* − *w* is at least 4. The free may fall in the cycle of the last pop. The models pass with a minimum of 2 and fail with 1, so 4 leaves two cycles of margin for the RTL's own alignment of the write and the stages.
#. When the drain pops the last packet of a list in the cycle in which S4 joins that list, the pop is applied first and the join appends to the list as the pop left it. The joined packet becomes head and tail.
#. S4 takes its park slot from the head of the free list as it stands at the start of the cycle. A slot freed by the drain in the same cycle goes to the tail of the free list.
#. The response FIFO takes one write per cycle. A response from S4 goes first. A drain pops only in a cycle in which S4 writes no response, and only when the free FIFO slots at the start of the cycle exceed the lookups in the skid register and S0 to S4 plus the present value of ``lkup_req_ready`` (1 or 0).
#. The next value of ``lkup_req_ready`` is high only when free tracker entries, free park slots, and free FIFO slots less a drain in the same cycle each exceed the lookups in the skid register and S0 to S4 at the start of the cycle plus one, the skid register is empty, and no drain was left waiting in the cycle (a draining list existed and nothing was popped).
#. The drain may serve the draining lists in any order. The models check every order, so the RTL may use any arbiter. A fair one is still needed, because the models do not check starvation of one list by another.

With two entries the credit of rule 8 sets the ready flop only while both entries are free and S0 to S4 are empty, so in the small configuration no lookup is accepted while a flow holds an entry. Every window in which a lookup meets a live entry (the retiring window, a join in the last drain cycle) therefore needs at least four entries, and the broken variants run in the medium configuration for that reason. The same rule sets the shard's throughput, because a lookup per cycle needs seven free entries.

Counterexamples
---------------

One counterexample was found in the shipped rules while the pipeline model was written. The drain's FIFO credit first counted only the lookups in S0 to S4. rumur then found a trace in which the response port was stalled with seven responses in the FIFO, the ready flop was high, and a drain took the last free slot in the same cycle in which a lookup was accepted. That lookup hit four cycles later and met a full FIFO. The rule was changed to count the present value of ``lkup_req_ready`` as well (rule 7), and the variant ``DRAIN_IGNORES_ADMISSION`` keeps the old rule so that the counterexample is reproduced on every run.

Every other counterexample comes from a variant that breaks one rule. You select a variant with the model's constant ``BROKEN`` (0 is the shipped rule set) or, for the retiring wait, with ``RETIRE_WAIT``. Cycle counts are those of the shortest trace.

.. list-table:: Counterexamples of the pipeline model (medium configuration unless noted)
   :header-rows: 1

   * - run (constant)
     - broken rule
     - failure
     - cycles
   * - ``pipeline_wait1`` (``RETIRE_WAIT`` 1)
     - free one cycle after the install write
     - single install
     - 18
   * - ``pipeline_early_free`` (1)
     - free without the retiring wait
     - single install
     - 18
   * - ``pipeline_overlap_installs`` (2)
     - installs to one set not serialized
     - set kept
     - 12
   * - ``pipeline_pop_join_merge`` (3)
     - pop and join merged from the old list pointers
     - lost packet and slot
     - 12
   * - ``pipeline_free_ignores_join`` (4)
     - free ignores a join in S4
     - lost packet and slot
     - 15
   * - ``pipeline_no_credit`` (5)
     - admission without credit
     - park buffer full at S4
     - 10
   * - ``pipeline_drain_any_slot`` (6)
     - a drain takes any free FIFO slot
     - FIFO overflow
     - 29
   * - ``pipeline_drain_ignores_admission`` (12)
     - drain credit without the ready flop
     - FIFO overflow
     - 29
   * - ``pipeline_no_drain_hold`` (7, wide)
     - admission not held while a drain waits
     - drain starved
     - 29 steps
   * - ``pipeline_stall_at_s4`` (8)
     - credit for the FIFO only, S4 stalls on a full tracker or park buffer
     - install starved at S0
     - 18
   * - ``pipeline_hit_first`` (9)
     - a hit overrides a tracker match
     - order
     - 27
   * - ``pipeline_set_only_match`` (10)
     - tracker compare on the set alone
     - data
     - 13
   * - ``pipeline_no_allocation_forward`` (11)
     - allocation not forwarded to S2 and S3
     - order
     - 13
   * - ``pipeline_join_keeps_retiring`` (13)
     - a join leaves a retiring entry retiring
     - liveness
     - 17

.. list-table:: Counterexamples of the message model
   :header-rows: 1

   * - run (constant)
     - broken rule
     - failure
     - steps
   * - ``messages_free_without_fence`` (1)
     - free without waiting for the fence
     - fence for a free entry
     - 8
   * - ``messages_overlap_installs`` (2)
     - two installs between read and write
     - set kept
     - 4
   * - ``messages_hit_first`` (3)
     - a hit overrides a live entry
     - order
     - 8
   * - ``messages_free_before_join`` (4)
     - free decided before a join in the same step
     - free while packets are parked on the entry
     - 9

Note that the stall variant is the design that the admission credit replaced. It also shows why a stall cannot simply be added later: while the pipeline was developed, the same variant with the progress counters turned off gave a second install of one flow, because a lookup held in S2 or S3 outlived the retiring wait, and a join held in S4 to an entry that had been freed meanwhile.

Directed testbench cases
------------------------

Each counterexample below is given as the stimulus at the shard's ports that drives the shard into the same state. Cycle 1 is the first lookup handshake. An install is listed in the cycle of its handshake. The model answers each newflow with its install at once, while the RTL adds the newflow picker and the insert engine, so the bench should sweep the timed packet over a few cycles on either side of the cycle given. In the model the install write falls five cycles after the install handshake. F and G are two new flows in one set, and ``lkup_rsp_ready`` stays low unless stated. Each case passes when every response carries its flow's backend in arrival order, each flow gets exactly one newflow, and all park slots are free again once the shard is idle.

.. list-table::
   :header-rows: 1

   * - case (shard_tb run)
     - stimulus
     - failure it guards against
   * - retiring window (``install_window``)
     - F in cycle 1 (miss). Install for F's tag in cycle 6. F again in cycle 8, so that it reads the set in the cycle before the install write (cycle 11) and reaches S4 in cycle 13, after the last drain pop in cycle 12.
     - the second packet allocates again and F gets a second newflow
   * - two installs to one set (``same_set``)
     - F in cycle 1, G in cycle 2 (both miss). Installs for F in cycle 6 and for G in cycle 7.
     - G's write rewrites the set from a copy read before F's write, and F's entry is lost
   * - join in the last drain pop (``drain_join``)
     - F in cycle 1. Install in cycle 6. F again in cycle 7, so that its join is in S4 in cycle 12, the cycle of the drain's last pop.
     - the joined packet is lost and its slot leaks
   * - join at the free (``drain_join``)
     - F in cycle 1. Install in cycle 6. F again in cycle 10, so that its join is in S4 in cycle 15, the first cycle in which the entry may be freed.
     - the entry is freed under the join, the packet is lost
   * - full park buffer (``park_full``)
     - F in cycles 1 to 5 with four park slots (with 64 slots, 65 packets of flows that wait for their installs).
     - a lookup reaches S4 with no free slot
   * - FIFO at the drain (``backpressure``)
     - F in cycles 1, 7 and 8, G in cycle 9. Install for F in cycle 6. F in cycles 15 and 17, install for G in cycle 18, F in cycles 22 to 24. With the response port stalled the FIFO fills, and a lookup is accepted in the cycle in which G's drain could take the last free slot.
     - a response meets a full FIFO
   * - drain against hits (``backpressure``, ``heavy``)
     - Park one packet of F, then send hits of G in every cycle with ``lkup_rsp_ready`` high, and install F.
     - the drain never gets the FIFO write port
   * - hit behind a parked packet (``install_window``)
     - G in cycle 9 (miss), install for G in cycle 18, G in cycles 22, 23 and 24, so that the last one hits after the write while the entry still drains.
     - the hit leaves ahead of the parked packets
   * - two new packets back to back (``install_window``)
     - F in cycles 1 and 3, install in cycle 6, F in cycle 7.
     - the second packet allocates a second entry and the drains interleave
   * - tracker and park buffer full (``tracker_full``, ``park_full``, ``cold``)
     - Fill every tracker entry with new flows whose installs are held back, then offer lookups in every cycle and release the installs one at a time.
     - admission or a stall blocks the install read and the shard deadlocks

The stimulus for the two flows of ``pipeline_set_only_match`` (F in cycle 1, G in cycle 7, install for F in cycle 6) needs no case of its own, because every run of the bench checks the backend of each response.

Results
-------

.. list-table:: Shipped rules, all with no error
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``messages``
     - 1,352
     - 3,976
     - under 1 s
   * - ``pipeline_small``
     - 20,607
     - 50,970
     - under 1 s
   * - ``pipeline_medium``
     - 355,334
     - 1,116,236
     - 24 s
   * - ``pipeline_medium_wait2`` (``RETIRE_WAIT`` 2, no evictions)
     - 13,295
     - 37,631
     - 1 s
   * - ``pipeline_wide``
     - 820,436
     - 2,264,384
     - 49 s
   * - ``pipeline_wide_backpressure``
     - 2,785,187
     - 11,060,914
     - 224 s

``pipeline_wide_backpressure`` is the run closest to the time limit. It was measured on 4 threads of an otherwise idle machine, and a slower machine may cut it off, which the script reports as a failure.

What the models leave out
-------------------------

- Data. Each flow's backend is fixed (the selection table is not written between two installs of one flow), so the data check detects a response that carries another flow's backend, and not a stale backend of its own flow. Descriptors and pipe numbers are not modelled.
- The response FIFO is a count. Data and order are checked when a response is written into it, which is sufficient because the FIFO keeps order. Per-pipe ``lkup_rsp_ready`` is reduced to the head leaving or not.
- One set with two ways, kept as a list in age order instead of eight ways with 3-bit ages. Evictions come from installs of flows outside the model, and only in the small and medium configurations.
- The newflow port, the insert credits and the insert queue. An install may come any time after its allocation, in any order.
- The park buffer's one-cycle read. A drain pops the head and writes the FIFO in one cycle, so the RTL must reserve the FIFO slot in the cycle of the read.
- Reset and the sweep. The models start with the sweep done and every table empty.
- Fairness between draining lists, and the throughput of the shard.
- In the wide configurations, evictions and the liveness property, which take them past the time limit (with evictions and back-pressure the wide run had not finished after 5.4 million states in 300 s). Deadlock freedom is checked there by rumur's deadlock check and the two progress counters.
- The message model delivers every message except those in the pipeline channel in one step. It admits a lookup while the lookups in the channel are fewer than the free entries and the free slots, which is looser than the pipeline's credit. Its broken variants show the single install, the set, order and a lost packet failing, while data and liveness are shown failing in the pipeline model.
