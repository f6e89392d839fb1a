Borax-FC interface
==================

Borax-FC is the connection cache of one cluster. Four fast-path pipes send flow lookups to the cluster top ``borax_cluster``, which hashes each key and routes the lookup to one of four shards. Each shard is an instance of the partition ``borax_shard`` and answers with the flow's backend. New flows get their backend from a selection table that you write over AHB-Lite. This document gives what you see at the ports and registers of both levels. The design behind them is in the Borax-FC specification.

Every port is synchronous to ``clk_core`` (1.1 GHz, 909 ps) except the AHB port and the fabric scan chain, which are synchronous to ``clk_fabric`` (400 MHz, 2,500 ps). The two clocks are asynchronous. All resets are active low. Edges are rising edges of the port's own clock, and an edge count is a difference of edge numbers (a transfer at edge *c* and one at edge *c* + 6 are 6 edges apart).


Handshakes
----------

Every stream port uses valid and ready. A transfer takes place at an edge at which valid and ready are both high. The response port of the shard has one ready bit per destination pipe, and there the transfer takes place when ``lkup_rsp_valid`` and ``lkup_rsp_ready[lkup_rsp_pipe]`` are both high.

The source can raise valid without waiting for ready. Once valid is high, the source keeps it high and holds the payload signals of the port unchanged until the transfer. The sink can raise or lower ready in any cycle. Payload signals are don't-care while valid is low.

Borax-FC drives its ready and valid outputs from flops (through at most the reset gating of `Reset behaviour`_), so none of them depends on an input in the same cycle. The testbench must keep the source rule at Borax-FC inputs and should check it at Borax-FC outputs.


Cluster ports
-------------

``P`` stands for the pipe number 0 to 3. Each pipe has its own copy of the request and response ports.

.. list-table:: ``borax_cluster`` ports
   :header-rows: 1
   :widths: 22 7 6 10 55

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 909 ps in function mode, 5,000 ps in scan shift
   * - ``clk_fabric``
     - 1
     - in
     -
     - fabric clock, 2,500 ps in function mode, 5,000 ps in scan shift
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core domain reset, active low, synchronized inside
   * - ``rst_fabric_n``
     - 1
     - in
     - fabric
     - fabric domain reset, active low, deasserted synchronously to ``clk_fabric``, used without a synchronizer
   * - ``pipeP_req_valid``
     - 1
     - in
     - core
     - a lookup is offered
   * - ``pipeP_req_ready``
     - 1
     - out
     - core
     - the pipe's ingress register can take the lookup
   * - ``pipeP_req_key``
     - 104
     - in
     - core
     - flow key, the IPv4 5-tuple (see `Flow key and hash`_)
   * - ``pipeP_req_desc``
     - 64
     - in
     - core
     - packet descriptor, returned unchanged with the response
   * - ``pipeP_rsp_valid``
     - 1
     - out
     - core
     - a response is offered
   * - ``pipeP_rsp_ready``
     - 1
     - in
     - core
     - the queue manager can take the response
   * - ``pipeP_rsp_desc``
     - 64
     - out
     - core
     - descriptor of a lookup that this pipe sent
   * - ``pipeP_rsp_backend``
     - 16
     - out
     - core
     - backend of the lookup's flow
   * - ``ahb_hsel``
     - 1
     - in
     - fabric
     - slave select
   * - ``ahb_haddr``
     - 16
     - in
     - fabric
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - IDLE (0), BUSY (1), NONSEQ (2), SEQ (3)
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - 0 byte, 1 halfword, 2 word
   * - ``ahb_hburst``
     - 3
     - in
     - fabric
     - ignored
   * - ``ahb_hprot``
     - 4
     - in
     - fabric
     - ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - fabric
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - low to insert a wait state
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - read data, valid in the last cycle of a read that ends with OKAY
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - 1
     - in
     - both
     - scan shift enable, held low in function mode
   * - ``scan_in``
     - 113
     - in
     - see text
     - scan chain inputs
   * - ``scan_out``
     - 113
     - out
     - see text
     - scan chain outputs, low while ``scan_en`` is low

Scan chain *k* of the top is on ``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 39 are the top's core chains (``clk_core``), chain 40 is its fabric chain (``clk_fabric``), and chain 41 + 18 *s* + *c* is chain *c* of shard *s*. The counts are ``CORE_SCAN_CHAINS`` (40), ``FABRIC_SCAN_CHAINS`` (1) and ``SHARD_SCAN_CHAINS`` (18) in ``borax_pkg``, set from the first synthesis so that no chain holds more than 300 flops. Core chains 0 to 26 lie in the west region and 27 to 39 in the east region.

The RTL ties every ``scan_out`` low. In the layout of both levels each chain ends in an AND gate with ``scan_en``, so ``scan_out`` is low while ``scan_en`` is low and follows the chain while it is high. Strobe ``scan_out`` only with ``scan_en`` high, and hold ``scan_en`` high for one shift cycle before the first strobe, because the path from ``scan_en`` through the gates to ``scan_out`` is given two shift periods. A testbench of the RTL or of a netlist in function mode sees every ``scan_out`` low.

The scan ports of the east region's chains (27 to 40) and of ``u_shard1`` and ``u_shard3`` (59 to 76 and 95 to 112), 100 ports in all, sit on the top's east edge, and the other scan ports on its south edge. The Borax-FC integration notes give their positions.


Lookups at the cluster
----------------------

Flow key and hash
~~~~~~~~~~~~~~~~~

The key is carried on ``pipeP_req_key`` as follows. Addresses and ports keep their network bit order, so bit 103 is the most significant bit of the source address.

.. list-table:: Key layout
   :header-rows: 1

   * - bits
     - field
   * - 103:72
     - IPv4 source address
   * - 71:40
     - IPv4 destination address
   * - 39:24
     - source port
   * - 23:8
     - destination port
   * - 7:0
     - IP protocol

The hash treats the key as a 104-bit vector, so the layout matters only to the pipes. Hash bit *i* (0 to 47) is the parity of ``key & HASH_MASK[i]``, where bit *j* of a mask selects ``key[j]``. The fields of the hash are:

.. list-table:: Hash fields
   :header-rows: 1

   * - field
     - bits
   * - owner shard
     - ``hash[47:46]``
   * - set
     - ``hash[45:38]``
   * - signature
     - ``hash[37:0]``
   * - selection-table slot
     - ``hash[10:0]`` (signature bits 10:0)

The cache tells flows apart by their 48-bit hash only. Two keys with one hash are one flow to Borax-FC, and the testbench should identify flows the same way. The masks are generated with the RTL package ``flow_hash_pkg`` and are listed here.

.. include:: hash_masks.rst

Responses
~~~~~~~~~

Every lookup accepted at the west edge gets exactly one response on the same pipe's response port, unless a core reset drops it (see `Reset behaviour`_). The response carries the lookup's descriptor unchanged and the backend of its flow.

A flow's backend is fixed when the flow is installed in the cache. The insert engine then reads the 16-bit selection-table slot given by ``hash[10:0]`` and stores that value with the flow. Later lookups of the flow return the stored value, even after the slot has been rewritten, until the flow is evicted. A flow is evicted only by the install of another flow into its full set (eight ways), and a later lookup of an evicted flow installs it again with the slot's current value. If you do not rewrite a slot while its flows are live, the backend of every response is simply the slot's value. If you do, accept the old or the new value for the flows of that slot, or track installs as the specification describes.

Order
~~~~~

Responses of one flow that entered on one pipe leave that pipe's east edge in the order in which the pipe's lookups were accepted at the west edge. Responses of different flows can leave in any order, because a hit can pass a miss that waits for its install, and lookups to different shards are independent.

When two pipes send lookups of one flow, the owner shard serves them in the order in which it accepts them from the request crossbar. The crossbar takes the lookups that wait for one shard in round-robin order of the pipes, starting with the pipe after the one that it took last, and it keeps that place through cycles in which no lookup waits. After a core reset it starts with pipe 0, as if pipe 3 had been taken last. So lookups of one flow that wait together are served in that order, and without other contention each leaves its own east edge one edge after the one served before it. Where other traffic delays a response, the order between the pipes' east edges is free. Within each pipe the rule above still holds.

Cluster latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hit latency is the number of edges from the handshake that accepts a lookup at the west edge to the handshake that delivers its response at the east edge, measured without contention (one lookup in flight, a hit, the response ready high). It is 11 edges by design, as sign-off's bench run measured, and must be at most 12.

With all four pipes offering a lookup each cycle, uniform hashes, 1 lookup in 16 from a new flow, all ``pipeP_rsp_ready`` high, and the cache warmed with the other flows, the cluster must accept at least 3.0 lookups per cycle at the west edge, summed over the four pipes and averaged over the measured window. ``cluster_tb +test=throughput`` prints this figure as ``FIGURE sustained_lookups_per_cycle``.

The east-edge register of a pipe loads a response whenever it is empty, whatever ``pipeP_rsp_ready``, so a response that reaches it while ready is low is offered with ``pipeP_rsp_valid`` high and transfers at the first edge at which ready is high. A pipe whose ``pipeP_rsp_ready`` stays low stops that pipe's responses. Because each shard answers in order, a shard whose oldest response is for that pipe stops taking lookups from every pipe. In time ``pipeP_req_ready`` can fall on every pipe until the response ready rises again. Nothing is lost or reordered.


Selection table and registers
-----------------------------

The AHB-Lite port is a 32-bit little-endian slave on ``clk_fabric``. A transfer is taken at an edge at which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is served as a sequence of single transfers.

Register map
~~~~~~~~~~~~

.. list-table:: AHB map (byte addresses)
   :header-rows: 1
   :widths: 16 18 10 10 12 34

   * - address
     - name
     - access
     - domain
     - reset value
     - contents
   * - 0x0000 to 0x0FFF
     - selection table
     - RW
     - core
     - none, kept over a core reset
     - 2,048 16-bit slots, slot *s* at byte address 2 *s*
   * - 0x1000
     - ``ID``
     - RO
     - fabric
     - 0x4246_4302
     - constant, bits 7:0 the metal revision (0x01 up to release 1.2, 0x02 from release 1.3)
   * - 0x1004
     - ``STATUS``
     - RO
     - fabric
     - bit 0 not reset, bits 31:1 zero
     - bit 0 ``core_ready``, bits 31:1 read 0
   * - 0x1100
     - ``INSTALL_COUNT``
     - RO
     - core
     - 0
     - installs sent to the shards since the core reset ended, wraps at 2\ :sup:`32`
   * - 0x1104
     - ``LOOKUP_COUNT``
     - RO
     - core
     - 0
     - lookups accepted at the west edge since the core reset ended, all pipes, wraps at 2\ :sup:`32`
   * - 0x1108
     - ``INSERT_LEVEL``
     - RO
     - core
     - 0
     - bits 6:0 insert-queue entries in use (0 to 60 of the queue's 64 entries, as the Borax-FC specification, Insert engine, derives), bits 31:7 read 0
   * - 0x110C
     - ``INSERT_PEAK``
     - RO, cleared by a word write
     - core
     - 0
     - from release 1.1 on: bits 6:0 the highest ``INSERT_LEVEL`` (0 to 60) since the core reset ended or, from release 1.3 on, since the last clear, bits 31:7 read 0

Every other address is unmapped. In release 1.0.1, 0x110C is unmapped too.

``INSERT_PEAK`` follows the same access rules and crossing as ``INSERT_LEVEL``. A core reset clears it and a fabric reset does not, and a read does not clear it. With the cluster idle a read returns the exact peak. While inserts run, it returns a value between the peaks before and after the transfer. An access that loses ``core_ready`` during its crossing gets ERROR, as for every core register (Response timing).

From release 1.3 on, a word write of any data to 0x110C clears ``INSERT_PEAK`` and ends with OKAY, so software can measure the queue's headroom over a window without a core reset. Read ``ID`` first: a low byte of 0x02 or more tells you that the clear is there, and on 0x01 the write gets ERROR and does nothing. The write crosses to the core domain like any core-register access, and the clear is done at the core edge at which the core side runs it. At that edge ``INSERT_PEAK`` loads the ``INSERT_LEVEL`` of that cycle, and from then on it loads the level whenever the level is above it again. After a clear, ``INSERT_PEAK`` is therefore the highest level seen from the clearing cycle on, with the level at the clear included, so with inserts pending the value after a clear is not 0. The cases where the clear meets something else are these:

.. list-table:: The clear of ``INSERT_PEAK``
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - the level rises at the clearing edge
     - the clear takes the level of the clearing cycle, and the new level is taken at the next edge because it is above the cleared value
   * - the level falls at the clearing edge
     - the clear takes the level of the clearing cycle, which is the level before the fall
   * - a read right after the clear
     - an access that ends with OKAY has been done in the core domain when its data phase ends, so a read that follows returns at least the level at the clear and at most the highest level since. With the cluster idle it returns the idle level exactly (0 once the insert queue is empty).
   * - inserts running during the clear
     - the peak restarts from the level at the clear and keeps following the highest level
   * - the crossing loses ``core_ready`` (a core reset)
     - the write gets ERROR, with wait states first, as in Errors. Whether the core side did the clear before the reset is not known, but the core reset clears ``INSERT_PEAK`` in both cases, so once ``STATUS`` shows ``core_ready`` high again it holds the peak since the reset ended. Read ``STATUS`` after such an ERROR and clear again if you need a new window. If the acknowledge and the fall of ``core_ready`` reach the fabric side on the same edge, the write ends with OKAY and was done, and the core reset then clears ``INSERT_PEAK`` once more.
   * - the first cycle after a core reset ends
     - ``core_ready`` is still low, so the write gets ERROR and does nothing, like every core-register access until ``STATUS`` shows ``core_ready`` high
   * - the first cycle after a fabric reset ends
     - the write is held with ``hreadyout`` low until the core side has finished any access captured before the reset, and is then done and ends with OKAY
   * - a fabric reset during the clear's crossing
     - the transfer is abandoned with the bus, and the core side can still capture the request about two core edges after it falls and do the clear. Whether it did is not known, so clear again after the fabric reset if you need a new window.
   * - a byte or halfword write to 0x110C, or a write to any other register
     - ERROR, and no effect

Any core reset restarts the window, whether or not a clear came before it. If a core reset can have passed unseen between a clear and the read that ends your window, read ``LOOKUP_COUNT`` at both ends too: a count lower at the end than at the start shows the reset, unless 2\ :sup:`32` lookups passed.

``core_ready`` is high when the core domain is out of reset and all four shards have finished their reset sweeps, as seen by the fabric domain through a two-flop synchronizer. A fabric reset does not clear the fabric domain's view of it, so ``STATUS`` reads the true value in the first cycle after a fabric reset.

The core registers are sampled at one core edge between the address phase and the end of the data phase. While lookups run, a read returns a value between the counts before and after the transfer. With the cluster idle it returns the exact count. ``INSTALL_COUNT`` counts install handshakes at the four shards' install ports, and ``LOOKUP_COUNT`` adds up to four per cycle.

Selection table
~~~~~~~~~~~~~~~

The word at byte address 4 *k* holds slot 2 *k* in bits 15:0 and slot 2 *k* + 1 in bits 31:16. Byte, halfword and word transfers are allowed if naturally aligned. A write changes only the bytes that its size and address select (byte lane *n* is ``hwdata`` bits 8\ *n* + 7 to 8\ *n*). A read of any size returns the whole 32-bit word on ``hrdata``, and the master uses the lanes it needs.

Each write to the table is done as one read, merge and write of a 64-bit SRAM word, so the two slots of a word change together. An access that ends with OKAY has been done in the core domain when its data phase ends. A read that follows a write returns the new value.

Response timing
~~~~~~~~~~~~~~~

``ID`` and ``STATUS`` answer with zero wait states. Their data phase is the cycle after the address phase, with ``hreadyout`` high and ``hresp`` OKAY.

Table and core-register accesses cross to the core domain. ``hreadyout`` is low while the crossing runs and then goes high with OKAY. The number of wait states depends on the phase of the two clocks. With the clocks at their function-mode periods it must be between 1 and 16 for every access, including one that follows another at once or that waits for an access captured before a fabric reset. The rules of this document hold in slow capture too (both clocks at 5,000 ps, ``scan_en`` low), except the bound of 1 to 16 wait states. Insert-engine traffic never delays an AHB access, because AHB takes priority at the table.

An ERROR response has two cycles, both with ``hresp`` high. ``hreadyout`` is low in the first and high in the second. An access that is refused before it crosses gets the ERROR in its first two data-phase cycles. An access that loses ``core_ready`` during its crossing gets wait states first and then the two ERROR cycles. ``hrdata`` has no meaning in an ERROR.

Errors
~~~~~~

An access gets ERROR, and has no effect, in each of these cases:

* The address is unmapped.
* It is a write to a register other than ``INSERT_PEAK`` (the other registers are read-only), or, up to release 1.2, any register write.
* It is a register access whose ``hsize`` is not 2 (word), a write to ``INSERT_PEAK`` included.
* Its ``hsize`` is 3 or more, wider than the bus.
* It is unaligned (a halfword at an odd address or a word at an address that is not a multiple of 4).
* It is a table or core-register access while ``core_ready`` is low. No request is sent to the core domain.

A table or core-register access also gets ERROR if ``core_ready`` falls while it crosses. If the acknowledge and the fall of ``core_ready`` reach the fabric side on the same edge, the access ends with OKAY and was done. A write that ends with ERROR this way is not done after the core reset, because the core side takes no request until its sweep is done and it has seen the request low. It can still have been done whole before the reset, if the core side wrote the word and the reset cleared the acknowledge before the fabric side sampled it, so read the word back after such an ERROR.


Shard ports
-----------

All shard ports are synchronous to ``clk_core``. The top drives each shard's inputs from its own flops and samples each shard output into flops. ``TRACKER_ENTRIES`` is a parameter of ``borax_shard`` that may be 16 to 24. It is 24 in the cluster, and tags run from 0 to ``TRACKER_ENTRIES`` − 1 (0 to 23).

.. list-table:: ``borax_shard`` ports
   :header-rows: 1
   :widths: 22 7 6 65

   * - name
     - width
     - dir
     - meaning
   * - ``clk_core``
     - 1
     - in
     - core clock
   * - ``rst_core_n``
     - 1
     - in
     - core reset, active low, asynchronous, synchronized inside
   * - ``lkup_req_valid``
     - 1
     - in
     - a lookup is offered
   * - ``lkup_req_ready``
     - 1
     - out
     - the shard admits a lookup (from a flop)
   * - ``lkup_req_set``
     - 8
     - in
     - set, ``hash[45:38]``
   * - ``lkup_req_sig``
     - 38
     - in
     - signature, ``hash[37:0]``
   * - ``lkup_req_pipe``
     - 2
     - in
     - pipe that sent the lookup, returned with the response
   * - ``lkup_req_desc``
     - 64
     - in
     - packet descriptor, returned unchanged
   * - ``lkup_rsp_valid``
     - 1
     - out
     - a response is offered
   * - ``lkup_rsp_ready``
     - 4
     - in
     - bit *p* high when the top can take a response for pipe *p*
   * - ``lkup_rsp_pipe``
     - 2
     - out
     - destination pipe, the lookup's ``lkup_req_pipe``
   * - ``lkup_rsp_desc``
     - 64
     - out
     - the lookup's descriptor
   * - ``lkup_rsp_backend``
     - 16
     - out
     - the flow's backend
   * - ``newflow_valid``
     - 1
     - out
     - a new flow needs a backend
   * - ``newflow_ready``
     - 1
     - in
     - the insert engine can take the new flow
   * - ``newflow_tag``
     - 5
     - out
     - tracker entry of the new flow
   * - ``newflow_slot``
     - 11
     - out
     - selection-table slot, ``lkup_req_sig[10:0]`` of the flow
   * - ``install_valid``
     - 1
     - in
     - an install is offered
   * - ``install_ready``
     - 1
     - out
     - the shard can take the install
   * - ``install_tag``
     - 5
     - in
     - tag of an earlier newflow
   * - ``install_backend``
     - 16
     - in
     - backend for that flow
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, held low in function mode
   * - ``scan_in``
     - 18
     - in
     - scan chain inputs
   * - ``scan_out``
     - 18
     - out
     - scan chain outputs, low while ``scan_en`` is low

Lookups at the shard
~~~~~~~~~~~~~~~~~~~~

At the shard a flow is identified by {``lkup_req_set``, ``lkup_req_sig``}. Every accepted lookup gets exactly one response, unless a core reset drops it. A lookup that hits gets the backend stored in the cache. A lookup that misses, and finds no pending entry for its flow, allocates a tracker entry and is parked. The shard then sends one newflow for the entry. Every later lookup of that flow joins the entry's list until the entry is freed. When the install arrives, the shard writes the flow into the set and sends the parked lookups with the installed backend.

Responses of one flow leave the shard in the order in which the shard accepted the lookups, across the miss, the install and the drain. Responses of different flows can leave in any order. The response port is one queue in order, so a response at its head waits for its own pipe's ready bit and holds back the responses behind it.

``lkup_req_ready`` is high only when the shard has room for the lookups it may yet admit. Free tracker entries, free park slots and free response-queue slots must each exceed the lookups already between the port and the decision stage plus the present value of ``lkup_req_ready``. It can also go low for up to two cycles per install, because the install takes two cycles of the way SRAMs, and for one cycle per drained lookup. It is low while a drain waits for a response-queue slot. It never depends on ``lkup_req_valid``.

New flows and installs
~~~~~~~~~~~~~~~~~~~~~~

Each newflow carries the tracker tag and the flow's slot. The insert engine must answer every newflow with exactly one install of the same tag, and send no other install. It can answer after any delay and in any order among the outstanding tags. The shard offers the tags whose newflow is still to be sent round robin: the lowest such tag above the tag that it offered last, or else the lowest such tag, and the lowest such tag first after a core reset. A tag is therefore offered after at most ``TRACKER_ENTRIES`` − 1 other newflows, counted from the edge at which its entry is allocated (five edges after the lookup's ``lkup_req`` handshake, plus any cycles in which installs hold the way SRAMs before its read), however long new flows keep arriving. A tag is used again only after its install has been taken and its parked lookups have been sent.

``install_ready`` does not depend on the response port, on lookups or on ``newflow_ready``. After the reset sweep it is low only for a few cycles at a time, while an earlier install is using the way SRAMs or is between its read and its write of the same set, and never for more than 8 cycles in a row. ``newflow_valid`` can stay high for any time while ``newflow_ready`` is low, and lookups continue meanwhile (new flows keep parking until the tracker or the park buffer is full).

In the cluster the insert engine gives each shard 16 credits. It spends one for each newflow it takes and returns it with the install to that shard. ``newflow_ready`` is high while the shard's holding register in the engine is free and the shard has a credit left.

Shard latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hit latency at the shard is the number of edges from the ``lkup_req`` handshake to the ``lkup_rsp`` handshake, measured without contention with the destination pipe's ready bit high. A lookup accepted at edge *c* is answered at edge *c* + 6, and 6 is the limit. ``shard_tb +test=latency`` and ``cluster_tb +test=latency`` print the figure as ``FIGURE hit_latency_cycles``.

The shard must accept a lookup in each cycle, indefinitely, when all lookups hit, no install arrives and all four ``lkup_rsp_ready`` bits are high. Each install costs two lookup cycles. The rate also holds while earlier flows wait for their installs, as long as at most ``TRACKER_ENTRIES`` − 7 entries are in use and every one of them is waiting (17 at 24 entries). Once a flow is installed, each of its parked lookups that drains costs one lookup cycle, because it takes the response-queue slot that admission keeps for the next lookup.


State read by assertions
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench can read the way SRAMs and the selection table through the wrapper instances below, for assertions and for loading the table without AHB. The instance paths are part of this interface. Paths in a shard are relative to the shard instance.

.. list-table:: Memory instances
   :header-rows: 1
   :widths: 30 20 50

   * - instance
     - wrapper
     - contents
   * - ``g_way_sram[k].u_way`` in a shard
     - ``sram_256x128``
     - word *set*, way 2\ *k* in bits 63:0 and way 2\ *k* + 1 in bits 127:64
   * - ``u_park`` in a shard
     - ``rf_64x64``
     - park buffer, one descriptor per slot
   * - ``u_table.g_bank[b].u_sram`` in the top
     - ``sram_256x64``
     - slot *s* in bank *s*\ [10], word *s*\ [9:2], bits 16\ *s*\ [1:0] + 15 to 16\ *s*\ [1:0]
   * - ``u_insert.u_queue`` in the top
     - ``rf_64x64``
     - insert queue

Each 64-bit way entry is laid out as follows. The reset sweep clears the valid bit of every way in all 256 words of the four SRAMs, and the other bits of an invalid way are unspecified.

.. list-table:: Way entry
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
     - age, the entry's rank in its set by install order (0 newest)
   * - 5:0
     - zero

The valid entries of a set always hold distinct ranks 0 to *n* − 1 and distinct signatures. An install fills the lowest-numbered invalid way, or the way of rank 7 if the set is full, at rank 0, and every other valid entry of the set moves up one rank. Hits do not change ranks.

Where requests meet
-------------------

.. list-table:: Outcomes of requests that meet on one address or resource
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two pipes send one flow
     - The owner shard serves the lookups in its acceptance order, which is the request crossbar's round-robin order (see `Order`_), and all get the same backend. Each pipe keeps its own order, and the order between pipes at the east edge is free once other traffic delays a response.
   * - a lookup of a flow during its miss, install or drain
     - It joins the flow's list and leaves after the lookups of the flow accepted before it, with the installed backend.
   * - a join in the cycle of the last drain pop
     - The joined lookup is sent after the popped one. No lookup or park slot is lost, and the tracker entry stays in use until the joined lookup has entered the response queue.
   * - a lookup of the set being installed
     - A lookup that read the set before the install write sees the old contents, one that read it after sees the new. A lookup of the installed flow joins its tracker entry in either case. A lookup of a flow that the install evicts hits if it read the set before the write, and misses and installs the flow again if it read after.
   * - two installs to one set
     - The second waits until the first has written the set. Both flows are installed, the second at rank 0 and the first at rank 1.
   * - the next lookup of a flow around its install write
     - The flow is installed once. No set ever holds one signature twice.
   * - AHB write of a slot and an insert read of that slot in the same cycle
     - The order is free. The insert gets the whole old or the whole new 16-bit value of the slot, and the AHB access is not delayed.
   * - two AHB accesses
     - They are served one at a time in bus order. A read after a write returns the written data.
   * - AHB access during a core reset
     - See `Reset behaviour`_.
   * - AHB access during a fabric reset
     - See `Reset behaviour`_.


Reset behaviour
---------------

Each domain has its own reset, and either can be asserted alone. Both are active low and reset the logic synchronously, so the clock must run while a reset is low. Hold each reset low for at least 4 edges of its clock. At power-up both resets are asserted together, with both clocks running, and they can be released in either order.

No port takes a transfer while the logic behind it is in reset. The valid and ready outputs of the core domain, and the valid and ready signals that the top gives a shard, are low from the edge at which the logic behind them enters reset (edge 3 for the top's, edge 2 for a shard's own; see below) and stay low until the logic behind them can use a transfer again. The AHB port follows AHB-Lite instead, so ``hreadyout`` is high and ``hresp`` OKAY while the fabric logic is in reset, and a transfer sampled then has no effect.

Core reset
~~~~~~~~~~

``rst_core_n`` is asynchronous and sampled by a two-flop synchronizer in each shard and in the top. Call edge 0 the first ``clk_core`` edge that samples the pin low, and edge *R* the first that samples it high again. A shard's logic is in reset from edge 2 to edge *R* + 1 and runs normally from edge *R* + 2. The top adds a third stage, the copies of the reset level that gate its ports, so its logic is in reset from edge 3 to edge *R* + 2 and runs normally from edge *R* + 3. Transfers at the cluster's pipe ports at edges 0, 1 and 2 complete as usual, so a response that transfers at one of those edges is delivered, and only lookups whose response has not transferred by edge 2 are dropped. In silicon a shard enters reset at the same edge as the top or up to two edges before it, never after it. Because the pin is asynchronous, silicon can see either edge one cycle later than simulation, in each synchronizer on its own.

A core reset clears the four shards (all sets are swept to invalid, and the trackers, park buffers and response queues are emptied), the request and response crossbars, the insert engine and the core registers. Lookups that are in flight are dropped, including any accepted at edges 0, 1 and 2, and they get no response. Newflows and installs in flight are dropped as well, so a testbench that stands in for the insert engine must forget its outstanding newflows at a core reset and send no install for them. The selection table keeps its contents.

After the reset, each shard sweeps its 256 sets. ``lkup_req_ready``, ``install_ready`` and ``pipeP_req_ready`` stay low until the sweep is done. The first edge at which ``pipeP_req_ready`` (or ``lkup_req_ready``, ``install_ready``) is high, and so can take a transfer, is between edge *R* + 256 and edge *R* + 300, and a lookup offered at that edge is accepted and served normally (as a miss, since the cache is empty). ``core_ready`` rises at the same time in the core domain. A ``STATUS`` read whose address phase is sampled at the third ``clk_fabric`` edge after the core edge at which ``core_ready`` changes, or later, returns the new value (the fourth in silicon, where the synchronizer can resolve an edge late). This count holds for the rise and for the fall.

The fabric domain keeps running. While ``core_ready`` is low, ``ID`` and ``STATUS`` answer as usual and table and core-register accesses get ERROR. ``core_ready`` falls at the edge at which the top's logic enters reset (edge 3, or 4 in silicon), and an access that crosses before ``STATUS`` shows the fall ends as described in `Errors`_. A table access in the first cycle after ``STATUS`` shows ``core_ready`` high is served normally.

Fabric reset
~~~~~~~~~~~~

``rst_fabric_n`` must be deasserted synchronously to ``clk_fabric``, as the AHB-Lite bus reset is, because it reaches the fabric logic without a synchronizer. Call edge 0 the first ``clk_fabric`` edge that samples it low, and edge *R* the first that samples it high again. The fabric logic is in reset from edge 0 to edge *R* − 1 and runs normally from edge *R*, so the slave leaves reset on the same edge as the bus.

A fabric reset returns the AHB slave to idle and leaves the core domain running. Lookups, installs and the core registers are not affected.

From edge 0 until edge *R*, ``hreadyout`` is high and ``hresp`` is OKAY, and a transfer whose address phase is sampled at edges 0 to *R* − 1 has no effect. A transfer whose data phase is cut by the reset ends with OKAY and undefined read data. If it was a table write, it is done whole if the core side had captured it and not at all otherwise, and which one is free. A table access captured by the core side always completes there from its own copy of address, data, size and direction.

A transfer whose address phase is sampled at edge *R* or later is served normally. ``ID`` and ``STATUS`` answer at once, and ``STATUS`` reads the true ``core_ready``. A table or core-register access gets extra wait states, within the limit of `Response timing`_, until an access captured before the reset has finished in the core domain, and then crosses as usual.

Summary by port
~~~~~~~~~~~~~~~

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - port
     - core reset
     - after the core reset
     - fabric reset
     - after the fabric reset
   * - ``pipeP_req``
     - ready low from edge 3
     - ready rises when the sweep is done
     - unaffected
     - unaffected
   * - ``pipeP_rsp``
     - valid low from edge 3, lookups in flight dropped
     - valid rises with the first response
     - unaffected
     - unaffected
   * - AHB table and core registers
     - ERROR while ``core_ready`` is low
     - served once ``STATUS`` shows ``core_ready``
     - OKAY with no effect, ``hreadyout`` high
     - served from edge *R*, with wait states until an access captured before the reset has finished
   * - AHB ``ID`` and ``STATUS``
     - served, ``core_ready`` reads 0
     - served
     - OKAY with no effect, ``hreadyout`` high
     - served from edge *R*, ``STATUS`` true at once
   * - ``lkup_req``
     - ready low from edge 2, valid from the top low from edge 3
     - ready rises when the sweep is done
     - unaffected
     - unaffected
   * - ``lkup_rsp``
     - valid low from edge 2, ready from the top low from edge 3
     - valid rises with the first response
     - unaffected
     - unaffected
   * - ``newflow``
     - valid low from edge 2, ready from the top low from edge 3
     - valid rises with the first new flow
     - unaffected
     - unaffected
   * - ``install``
     - ready low from edge 2, valid from the top low from edge 3
     - ready rises when the sweep is done
     - unaffected
     - unaffected
