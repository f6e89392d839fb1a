Shard protocol models
=====================

A flow's packets must leave the shard in the order in which the shard accepted them, across the miss, the install and the drain, and a flow must be installed only once while it is in its set. Two Murphi models check this rule with the rumur model checker. ``models/shard_messages.m`` models the messages between the lookup pipeline, the tracker, the park buffer, the way store and the insert engine. ``models/shard_pipeline.m`` models the shard RTL (``rtl/shard/borax_shard.sv``) from S0 to S5 cycle by cycle, with every table that the pipeline reads and writes.

Running the models
------------------

You run every model with ``make model``, which calls ``models/run_models.sh``. The script needs the rumur package (Debian) and gcc. For each run it copies the model into ``build/models`` (or ``$MODEL_BUILD_DIR``), sets the run's constants, generates the verifier with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it with a limit of 300 s. It prints one PASS or FAIL line per run and exits non-zero if any run fails or times out. A missing tool is a failure. The verifiers use 3 threads (``$MODEL_THREADS``), and the whole set takes about 12 minutes. The target runs outside CI.

You can give the script a shell pattern to run only some of the runs, for example ``models/run_models.sh 'pipeline_medium*'``. A pattern that matches no run is a failure.

A run of the shipped rules passes when rumur reports no error. A run of a broken variant passes only when rumur reports the counterexample that the variant is meant to give, so every check is seen to fail once on every invocation. For each pipeline counterexample the script also writes ``NAME.stimulus``, a table of the trace at the shard's ports, and the full trace stays in ``NAME.log``.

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

Each rule of the pipeline model is one clock cycle of the RTL. The rule's parameters are the inputs of that cycle and one free choice of the drain arbiter: a lookup of either flow (only while ``lkup_req_ready`` is high), the response port taking the head of the response FIFO or not, and the draining entry that the drain arbiter picks. An install arrives between two cycles, for any waiting entry, in any order and after any delay, which covers every behaviour of the newflow port and the insert engine. An install of a flow outside the model (an eviction) can arrive at any time in the configurations that allow it.

Lookups
~~~~~~~

.. list-table:: Lookup timing, for a request handshake in cycle *a* and no wait at the SRAM port
   :header-rows: 1

   * - cycle
     - stage
     - work in the RTL and the model
   * - *a* + 1
     - S0
     - port arbitration (an install write first, then an install read, then the lookup in S0) and the SRAM read, which sees every write up to cycle *a*
   * - *a* + 2
     - S1
     - tracker compare against the tracker at the start of the cycle, with the free and the allocation of the same cycle applied
   * - *a* + 3
     - S2
     - read data registered, way compare (the model takes the hit at the read), frees and allocation forwarded
   * - *a* + 4
     - S3
     - hit registered, frees and allocation forwarded
   * - *a* + 5
     - S4
     - decision: match (join), hit (respond) or miss (allocate and park). A response is written into the FIFO at the end of the cycle.
   * - *a* + 6
     - S5
     - response at the port from the FIFO head register

A lookup in S0 that loses the port waits there, and a lookup that arrives meanwhile waits in the one-entry skid register in front of S0. Nothing behind S0 ever stalls.

Installs
~~~~~~~~

The RTL takes an install into a first register at the handshake and moves it into a second register, where it waits for the SRAM port. The model's install register stands for the second one, so an install that the model places between cycles *n* and *n* + 1 corresponds to a handshake in cycle *n* − 1. An install reads the set in the cycle *r* in which it wins the port and writes it in cycle *r* + 2 from the registered read word. The entry moves to draining at the edge that ends cycle *r* + 2. An install does not read while another install is in the cycle after its read, and in the cycle of its write the write holds the port. In the model every install goes to the one set, so installs are fully serialized.

Drain and free
~~~~~~~~~~~~~~

The drain has a pick register. Whenever the drain is not blocked, the register loads the draining entry that the arbiter picks from the states at the start of the cycle. The RTL's arbiter is round robin, and the model allows any draining entry other than the last pick, or the last pick when it is the only draining entry. The register loads nothing when no entry is draining, or when its pick is the only draining entry and its last packet is popped in this cycle.

In the cycle after the pick the drain is issued when the free FIFO slots exceed the lookups in the skid register and S0 to S4 plus the present value of ``lkup_req_ready``. Otherwise the drain is blocked and holds its pick. The issue pops the head of the entry's list, reads the descriptor from the park buffer and counts its FIFO slot as used. The slot goes back to the free list at the edge. The descriptor is written into the FIFO in the next cycle, and when S4 responds in that cycle too the FIFO takes both writes, the drained descriptor first.

The pop of the last packet moves the entry to retiring, unless S4 joins the entry in the same cycle. A retiring entry is freed in a cycle in which it is retiring at the start of the cycle, no join to it is in S4 and its drained descriptor is not being written into the FIFO. With the install write in cycle *w*, the pick falls in *w* + 1 at the earliest, the last pop in *w* + 2 and the free in *w* + 4.

Admission
~~~~~~~~~

The next value of ``lkup_req_ready`` is high only when free tracker entries, free park slots, and free FIFO slots less a drain issued in the same cycle each exceed the lookups in the skid register and S0 to S4 plus the present value of ``lkup_req_ready``, the skid register stays empty, and the drain is not blocked. All counts are those at the start of the cycle, and the FIFO's free slots count a drained descriptor that is still being read as used.

Note that the hold on a blocked drain never changes ``lkup_req_ready``. A drain is blocked only when the free FIFO slots do not exceed the lookups in flight plus the ready flop, and then the FIFO credit is already false. The run ``pipeline_medium_no_drain_hold`` removes the hold and reaches the same 566,343 states with no error.

State
~~~~~

The model contains these tables:

- the way store of one set, as a list of ways in age order (rank 0 newest, invalid ways last),
- the tracker entries (waiting, draining, retiring, free) with flow, list head and tail,
- the park buffer slots with flow, next pointer and a rank that records arrival order within the flow, and the free list with head and tail,
- the response FIFO as an occupancy count from 0 to 8,
- the drain's pick register and the drained entry whose descriptor is being read,
- the install register and the two install stages from read to write with the copy of the set,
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
     - 7
     - 7
     - no
     - yes
     - no

Every configuration has two flows in one set of two ways and a response FIFO of 8 entries. Flows, tracker entries and park slots are scalarsets. The small configuration fills the tracker and the park buffer. The medium and wide ones let several lookups overlap around a live entry. Only ``pipeline_wide`` admits a lookup in every cycle while a flow holds an entry, because that takes seven free entries and seven free slots. The wide runs leave out evictions and the liveness property to stay within the time limit.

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
     - a hit leaves only if its flow has no parked packet (a packet popped in the same cycle still counts, because it enters the FIFO a cycle later), and a drained packet has no earlier packet of its flow still parked
     - hit leaves ahead of parked packets of its flow, drained packet leaves ahead of an earlier packet of its flow
   * - single install
     - an install write finds its flow absent from the set, and the set never holds a flow twice
     - flow installed while the set already holds it
   * - set kept
     - an install write finds the set as it read it
     - install write undoes an entry written after its read
   * - no lost packet or slot
     - every slot is on the free list or on exactly one live list, S4, the skid and the FIFO never overflow, a lookup matches at most one entry, and the drain reads only a draining entry's list
     - every park slot is free or on exactly one live list, lookup reaches S4 with the tracker (park buffer) full, response FIFO overflows, drain read with the response FIFO full, lookup arrives with S0 and the skid register full, lookup matches two tracker entries, drain issued for an entry that is not draining
   * - deadlock freedom
     - from every state a state with no parked packet can be reached (liveness), no state is stuck (rumur's deadlock check), a draining entry waits for at most 8 cycles in which responses leave without a drain, and an install waits at the port for at most 8 cycles
     - the liveness property's name, deadlock, drain starved while responses leave, install starved at S0

The message model checks data and order at each response in the same way, the single install and the set at each install write, conservation of the list lengths, and the same liveness property.

Rules
-----

The pipeline model checks the following rules as the RTL implements them.

#. The tracker compare in S1 uses the tracker as it stands at the start of the cycle, with the free and the allocation of that cycle applied. An allocation in S4 sets the match of every lookup of the same flow in S1 to S3. A free clears the match of every lookup in S1 to S3 that points at the freed entry, so that lookup then goes by its own SRAM result.
#. A lookup that matches a waiting, draining or retiring entry joins it, even when the SRAM hits. A join to a retiring entry returns it to draining.
#. An install reads the set in the cycle *r* in which it wins the port and writes it in *r* + 2. The port takes an install write first, then an install read, then the lookup in S0. An install does not read while an install to the same set is in the cycle after its read.
#. The entry moves to draining at the end of the write cycle *w*. It is freed only from the retiring state, when no join to it is in S4 and its last descriptor is not being written into the FIFO, which puts the earliest free at *w* + 4.
#. When the drain pops the last packet of a list in the cycle in which S4 joins that list, the pop is applied first and the join appends to the list as the pop left it. The joined packet becomes head and tail, and the entry stays draining.
#. S4 takes its park slot from the free slots at the start of the cycle. A slot freed by the drain in the same cycle becomes free at the next edge.
#. The response FIFO takes two writes per cycle, the drained descriptor ahead of the S4 response. A drain is issued only when the free FIFO slots at the start of the cycle (a descriptor still being read counts as used) exceed the lookups in the skid register and S0 to S4 plus the present value of ``lkup_req_ready``.
#. The next value of ``lkup_req_ready`` is high only when free tracker entries, free park slots, and free FIFO slots less a drain issued in the same cycle each exceed the lookups in the skid register and S0 to S4 plus the present value of ``lkup_req_ready``, the skid register stays empty, and the drain is not blocked.
#. The drain may serve the draining lists in any order that does not pick the same entry twice in a row while another one drains. The round-robin arbiter of the RTL is one such order. Starvation of one list by another is not checked.

The retiring wait has a margin of one cycle. Variant 1 frees an entry by a count of cycles since its install write instead of the retiring state, and it fails with a count of 2 and passes with 3. A lookup that read the set in the cycle before the write decides in *w* + 3, so a free in *w* + 2 loses its match, and a free in *w* + 3 is held off by its join.

Counterexamples
---------------

The shipped rules, which follow the RTL, gave no counterexample in any configuration.

Every counterexample below comes from a variant that breaks one rule. You select a variant with the model's constant ``BROKEN`` (0 is the shipped rule set). Variant 1 also takes ``RETIRE_WAIT``, the number of cycles after the install write from which its count allows the free. Cycle counts are those of the shortest trace.

.. list-table:: Counterexamples of the pipeline model (medium configuration without evictions unless noted)
   :header-rows: 1

   * - run (``BROKEN``)
     - broken rule
     - failure
     - cycles
   * - ``pipeline_wait2`` (1, ``RETIRE_WAIT`` 2)
     - free two cycles after the install write, by a count instead of the retiring state
     - single install
     - 15
   * - ``pipeline_early_free`` (1, ``RETIRE_WAIT`` 0)
     - free as soon as the list is empty, in the cycle of the last pop
     - single install
     - 15
   * - ``pipeline_overlap_installs`` (2)
     - installs to one set not serialized
     - set kept
     - 10
   * - ``pipeline_pop_join_merge`` (3)
     - pop and join merged from the old list pointers
     - lost packet and slot
     - 12
   * - ``pipeline_free_ignores_join`` (4)
     - free ignores a join in S4
     - lost packet and slot
     - 14
   * - ``pipeline_no_credit`` (5)
     - admission without credit
     - park buffer full at S4
     - 10
   * - ``pipeline_drain_any_slot`` (6)
     - a drain takes any free FIFO slot
     - FIFO overflow
     - 26
   * - ``pipeline_drain_ignores_admission`` (12)
     - drain room without the ready flop
     - FIFO overflow
     - 26
   * - ``pipeline_one_fifo_write`` (7, wide)
     - the FIFO takes one write per cycle, so a drain waits for a cycle without an S4 response, and the hold still looks only at FIFO room
     - drain starved
     - 27 steps
   * - ``pipeline_stall_at_s4`` (8)
     - credit for the FIFO only, S4 stalls on a full tracker or park buffer
     - install starved at S0
     - 18
   * - ``pipeline_hit_first`` (9)
     - a hit overrides a tracker match
     - order
     - 14
   * - ``pipeline_set_only_match`` (10)
     - tracker compare on the set alone
     - data
     - 12
   * - ``pipeline_no_allocation_forward`` (11)
     - allocation not forwarded to S1 to S3
     - order
     - 12
   * - ``pipeline_join_keeps_retiring`` (13)
     - a join leaves a retiring entry retiring, and the free waits for the list to empty
     - liveness
     - 21

Several variants changed meaning when the model was moved to the RTL's timing:

- Variant 1 used to shorten a retiring counter that the RTL does not have. It now replaces the retiring state by a count of cycles since the install write, so ``pipeline_wait1`` became ``pipeline_wait2``, and the run that passes with a shortened wait is ``pipeline_medium_wait3`` (it was ``pipeline_medium_wait2``).
- Variant 7 used to remove the hold on ``lkup_req_ready`` while a drain waits. With the present-value credit the hold never matters (see `Admission`_), so that change is now variant 14, which is expected to pass (``pipeline_medium_no_drain_hold``). Variant 7 instead puts back the one-write FIFO, which shows that the second write port is what keeps a stream of hits from starving a drain.
- In variant 13 the RTL's free would release the retiring entry with the joined packet still on its list, which the slot check reports at once. The variant therefore also makes the free wait for an empty list, so that the packet is stuck instead and the liveness property is still seen to fail.
- In variants 6 and 12 the free FIFO slots count a drained descriptor that is still being read.

One counterexample was found in the shipped rules while the first version of the pipeline model was written. The drain's FIFO credit counted only the lookups in S0 to S4, and a drain took the last free slot in the same cycle in which the ready flop admitted a lookup, which later met a full FIFO. The rule now counts the present value of ``lkup_req_ready`` (rule 7), and variant 12 keeps the old rule so that the counterexample is reproduced on every run.

.. list-table:: Counterexamples of the message model
   :header-rows: 1

   * - run (``BROKEN``)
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

Note that the stall variant is the design that the admission credit replaced. While the pipeline was developed, the same variant with the progress counters turned off also gave a second install of one flow, because a lookup held in the pipeline outlived the retiring wait.

Directed testbench cases
------------------------

Each counterexample below is given as the stimulus at the shard's ports that drives the shard into the same state. F and G are two new flows in one set, and ``lkup_rsp_ready`` stays low unless stated. Cycles are counted from F's first handshake (cycle 1), and *w* is the cycle of F's install write. In the model the install handshake can come in the cycle before the allocation, which the newflow picker and the insert engine do not allow, so the RTL's *w* comes later. Keep every lookup at the same distance from *w* as given, and sweep it over a few cycles on either side. Each case passes when every response carries its flow's backend in arrival order, each flow gets exactly one newflow, and all park slots are free again once the shard is idle.

.. list-table::
   :header-rows: 1

   * - case (shard_tb run)
     - stimulus
     - failure it guards against
   * - retiring window (``install_window``)
     - F in cycle 1 (miss). F again in *w* − 2, so that it reads the set in *w* − 1 and decides in *w* + 3, one cycle after the last pop.
     - the second packet allocates again and F gets a second newflow
   * - two installs to one set (``same_set``)
     - F in cycle 1, G in cycle 2 (both miss). Install G's tag one cycle after F's, so that its read would fall in the cycle after F's read.
     - G's write rewrites the set from a copy read before F's write, and F's entry is lost
   * - join in the last drain pop (``drain_join``)
     - F in cycle 1 and again five cycles later (two packets parked). F again in *w* − 2, so that its join is in S4 in *w* + 3, the cycle of the last pop.
     - the joined packet is lost and its slot leaks
   * - join at the free (``drain_join``)
     - F in cycle 1 and five cycles later. F again in *w*, so that its join is in S4 in *w* + 5, the first cycle in which the entry may be freed.
     - the entry is freed under the join, the packet is lost
   * - full park buffer (``park_full``)
     - F in five consecutive cycles with four park slots (with 64 slots, 65 packets of flows that wait for their installs).
     - a lookup reaches S4 with no free slot
   * - FIFO at the drain (``backpressure``)
     - With the response port stalled, fill the FIFO with responses and parked packets of F and G, so that a drain finds the free slots one above the lookups in flight while ``lkup_req_ready`` is high. ``pipeline_drain_ignores_admission.stimulus`` gives one such trace of 26 cycles.
     - a response meets a full FIFO
   * - drain against hits (``backpressure``, ``heavy``)
     - Park one packet of F, then send hits of G in every cycle with ``lkup_rsp_ready`` high, and install F.
     - the drain never gets a FIFO slot
   * - hit behind a parked packet (``install_window``)
     - F in cycle 1, again in *w* − 2 (joins the entry in *w* + 3 after it retired) and in *w* (hits, and reaches S4 in *w* + 5 while the joined packet is still parked).
     - the hit leaves ahead of the parked packet
   * - two new packets back to back (``install_window``)
     - F in cycles 1 and 4, so that the second compares the tracker in the cycle of the first's allocation.
     - the second packet allocates a second entry and the drains interleave
   * - tracker and park buffer full (``tracker_full``, ``park_full``, ``cold``)
     - Fill every tracker entry with new flows whose installs are held back, then offer lookups in every cycle and release the installs one at a time.
     - admission or a stall blocks the install read and the shard deadlocks

The stimulus of ``pipeline_set_only_match`` (F in cycle 1, G in cycle 5) needs no case of its own, because every run of the bench checks the backend of each response.

Results
-------

The table gives the last run of ``models/run_models.sh`` on 3 threads of a shared machine. Every run passed, so no property failed on the RTL's rules. The whole set took 12 minutes.

.. list-table:: Shipped rules and the runs that are expected to pass, all with no error
   :header-rows: 1

   * - run
     - constants
     - states
     - time
   * - ``messages``
     - (none)
     - 1,352
     - under 1 s
   * - ``pipeline_small``
     - (none)
     - 41,549
     - 2 s
   * - ``pipeline_medium``
     - 4 entries, 4 slots
     - 566,343
     - 54 s
   * - ``pipeline_medium_wait3``
     - medium, no evictions, ``BROKEN`` 1, ``RETIRE_WAIT`` 3
     - 20,503
     - 1 s
   * - ``pipeline_medium_no_drain_hold``
     - medium, ``BROKEN`` 14
     - 566,343
     - 54 s
   * - ``pipeline_wide``
     - 8 entries, 8 slots, no back-pressure
     - 1,448,233
     - 117 s
   * - ``pipeline_wide_backpressure``
     - 7 entries, 7 slots
     - 1,250,432
     - 122 s

The variants took from under 1 s to 29 s each (``pipeline_stall_at_s4`` is the longest of those on one thread), and ``pipeline_one_fifo_write`` found its counterexample after 1,617,312 states in 119 s (the count varies from run to run on several threads). The two wide runs are the ones closest to the time limit, and a slower or busier machine may cut them off, which the script reports as a failure.

What the models leave out
-------------------------

- Data. Each flow's backend is fixed (the selection table is not written between two installs of one flow), so the data check detects a response that carries another flow's backend, and not a stale backend of its own flow. Descriptors and pipe numbers are not modelled.
- The response FIFO is a count. Its head register is valid exactly when the count is not zero, so the count gives the same pops and overflows as the RTL's head and ring. Data and order are checked when a response is written into it, which is sufficient because the FIFO keeps order. Per-pipe ``lkup_rsp_ready`` is reduced to the head leaving or not.
- The registers that the RTL keeps to meet timing are computed from the tables in the model: the free FIFO slot counter and the two drain-room flops, the next park slot, the next free tracker entry and the drain's head slot. The RTL's assertions (``reserved_response_slot``, ``drain_room_matches``, ``park_slot_ready_is_free``, ``reserved_tracker_entry``, ``drain_entry_draining``) check in simulation that each register agrees with its tables.
- One set with two ways, kept as a list in age order instead of eight ways with 3-bit ages. Every install goes to that set, so installs to other sets, which the RTL lets read in the cycle after another install's read, are not covered. Evictions come from installs of flows outside the model, and only in the small and medium configurations.
- The newflow port, the newflow picker, the insert credits and the insert queue. An install may come any time after its allocation, in any order, and even earlier than the RTL allows.
- The round-robin order of the drain arbiter. The model allows any order that does not repeat an entry while another one drains, and does not check fairness between draining lists.
- Reset and the sweep. The models start with the sweep done and every table empty.
- The throughput of the shard.
- In the wide configurations, evictions and the liveness property. The run with back-pressure uses 7 tracker entries and 7 park slots, so it does not reach a lookup in every cycle while a flow holds an entry. With 8 of each it had not finished after 3.3 million states in 300 s, also with the progress counters turned off.
- The message model delivers every message except those in the pipeline channel in one step. It admits a lookup while the lookups in the channel are fewer than the free entries and the free slots, which is looser than the pipeline's credit. Its broken variants show the single install, the set, order and a lost packet failing, while data and liveness are shown failing in the pipeline model.
