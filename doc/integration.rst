Borax-FC integration notes
==========================

Borax-FC is delivered as the hardened cluster top ``borax_cluster``, which contains four placements of the hardened shard ``borax_shard``. Release 1.4 is a new base of both levels. Its RTL carries the ``INSERT_PEAK`` register of release 1.1, the clear and ``ID`` of release 1.3, and a round-robin order of newflows in each shard, and the shard and the top hold spare cells. Its ports, pins, outline, clocks and bumps are those of release 1.0.1, so integration sees no change but those of `Release 1.4`_, and its hand-off views are built into ``build/LEVEL/handoff``. Release 1.3 was a metal revision of release 1.2's top (see `Release 1.3`_). You place the top as one block of 330.588 x 272.70 um. It needs two clocks, two resets, the pipes on its west and east edges, an AHB-Lite port on its south edge, scan ports on its south and east edges, and the core supply from the bump array above it. The port list and protocols are in the Borax-FC interface, and the design in the Borax-FC specification.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - clock
     - function mode
     - scan shift
     - notes
   * - ``clk_core``
     - 909 ps (1.1 GHz)
     - 5,000 ps
     - pipes, shards, insert engine, core scan chains
   * - ``clk_fabric``
     - 2,500 ps (400 MHz)
     - 5,000 ps
     - AHB-Lite port, fabric scan chain

The two clocks are asynchronous to each other, and your constraints must treat them so. Inside Borax-FC they meet only in the AHB crossing, whose handshake holds its data stable for at least two edges of the receiving clock. Those paths are bounded by a maximum delay of one core period in the block's constraints rather than cut. Borax-FC has no divided or generated clock.

The block was timed with 27 ps of setup uncertainty on ``clk_core``, 75 ps on ``clk_fabric`` and 8 ps of hold uncertainty, at SS 0.63 V 100 C with 5% OCV for setup and at SS and FF for hold. Your clock at the pin should not be worse. ``clk_core`` at the top drives the four shards' clock pins, and the top's tree puts clock buffers in front of each so that the shards' registers meet the mean arrival of the top's own registers. The port budgets below count from that mean.

The clock arrival measured on the routed layouts, with extracted wires, propagated clocks and one session per corner in function mode, is given below. Each figure is the mean of the early and late arrival of the rising edge from the clock port, as the port budgets count it. A flop inside a shard sees about the arrival at its shard's ``clk_core`` pin plus the shard's own insertion delay from the second table.

.. include:: generated/integration_tables.rst
   :start-after: .. begin clocks of borax_cluster
   :end-before: .. end clocks of borax_cluster

.. include:: generated/integration_tables.rst
   :start-after: .. begin clocks of borax_shard
   :end-before: .. end clocks of borax_shard

The hand-off views also give each level's mean arrival at its registers for each corner (``LEVEL_CORNER.latency``), measured with an ideal edge at the clock pin.


Resets and sequencing
---------------------

Both resets are active low, and every flop behind them resets synchronously, so a reset needs its clock running.

``rst_core_n`` is asynchronous at the pin. It is synchronized inside by two flops on ``clk_core``. Counting from edge 0, the first edge that samples the pin low, the shards' logic is in reset from edge 2 and the top's, behind one more stage, from edge 3.

``rst_fabric_n`` goes to the fabric flops directly, with no synchronizer, so that the AHB slave leaves reset on the same edge as the bus. It must be deasserted synchronously to ``clk_fabric``, as AHB-Lite's HRESETn is, and it is timed as an input on ``clk_fabric`` with the AHB budget below. Drive it from the bus's reset flop, so that its assertion meets the same timing.

* At power-up, hold both resets low with both clocks running for at least 4 edges of each clock (10 ns covers both). Release them in either order.
* You can assert either reset alone at any time, with its clock running and for at least 4 edges. A core reset alone clears the cache and drops the lookups in flight, and the selection table keeps its contents. A fabric reset alone returns the AHB slave to idle and leaves lookups untouched.
* The AHB slave takes the first transfer after a fabric reset. Its table and core-register accesses can get a few extra wait states while an access from before the reset finishes in the core domain.
* After a core reset, ``pipeP_req_ready`` rises no later than 300 ``clk_core`` edges (about 273 ns) after the pin rises, once the shards have swept their sets. Software sees the same point as ``STATUS.core_ready`` (bit 0 at 0x1004) and must not access the table or the core registers before it, or it gets ERROR. A table write that ends with ERROR because of a core reset can still have been done, so read the word back before you rely on it.
* The selection table has no reset. Write all 2,048 slots after power-up, before the pipes send lookups, or the first new flows get undefined backends.

No port takes a transfer while the logic behind it is in reset. During a fabric reset the AHB port keeps ``hreadyout`` high and answers OKAY, as AHB-Lite requires, without effect. The full behaviour at each port is in the Borax-FC interface, Reset behaviour.


Port budgets
------------

Each budget is the part of the clock period that lies outside Borax-FC, given as input and output delay against the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 16 30

   * - ports
     - edge
     - clock
     - outside, func
     - driver and load
   * - ``pipeP_req_*``, inputs and ``pipeP_req_ready``
     - west
     - ``clk_core``
     - 360 ps
     - BUFx2 driver, 3 fF load
   * - ``pipeP_rsp_*``, outputs and ``pipeP_rsp_ready``
     - east
     - ``clk_core``
     - 410 ps
     - BUFx2 driver, 6 fF load
   * - ``ahb_*`` and ``rst_fabric_n``
     - south
     - ``clk_fabric``
     - 1,250 ps each way
     - BUFx2 driver, 4 fF load
   * - partition ports of ``borax_shard``
     - lookup edge
     - ``clk_core``
     - 55% of the period (500 ps)
     - met by the top in flat timing

In shift mode every port of both levels has 2.0 ns outside, with a BUFx2 driver and a 4 fF load. Every pipe port is registered in flops next to its pin, and the AHB outputs come from flops. The pipe inputs are short paths because the parser is adjacent on the west. The responses have more time outside because the queue manager is farther away on the east.


Pins and floorplan
------------------

Every pin of release 1.4 stands where it stood in release 1.0.1: the shard's pins come from its unchanged floorplan, and the top's floorplan places its pins from ``flow/borax_cluster/pins.tcl``, which is written from the routed DEF of release 1.0.1 (``scripts/pins_from_def.py``). The tables below are generated from the routed layout of each level (``scripts/integration_tables.py``). A position is a pin centre in um from the lower-left corner of the outline, along its edge (x on the north and south edges, y on the east and west edges). A bus is listed once for each edge and layer that its bits use. Each budget is the function-mode input or output delay that the port must meet, as in the table above.

.. include:: generated/integration_tables.rst
   :start-after: .. begin edges of borax_cluster
   :end-before: .. end edges of borax_cluster

.. include:: generated/integration_tables.rst
   :start-after: .. begin pins of borax_cluster
   :end-before: .. end pins of borax_cluster

.. include:: generated/integration_tables.rst
   :start-after: .. begin outlines
   :end-before: .. end outlines

The shard's own pins, which the top joins inside the block, are listed for a flat or
partial integration and for reviews of the top's channel:

.. include:: generated/integration_tables.rst
   :start-after: .. begin edges of borax_shard
   :end-before: .. end edges of borax_shard

.. include:: generated/integration_tables.rst
   :start-after: .. begin pins of borax_shard
   :end-before: .. end pins of borax_shard

.. include:: generated/integration_tables.rst
   :start-after: .. begin supply pins of borax_shard
   :end-before: .. end supply pins of borax_shard

The north-west shard occupies the west edge above y 142.29, and the south row of shards occupies the south edge from x 63.74 to 330.57 except for the 6 um foot of the vertical channel between them, so the top's pins sit only on its own regions' edges. The scan ports of the east region's chains, of the fabric chain and of the two east shards (``u_shard1`` and ``u_shard3``) sit on the east edge in the 16 um just above the horizontal channel, because from the south edge they could reach the east region only through the channel. The south pins use M3 and M5, and the east and west pins M4 and M6. Place the pipe parser against the west edge and the queue manager against the east edge, below the keep-out. Your scan routing must reach both the south edge and the foot of the east edge.

A 50 x 50 um keep-out at the north-east corner (x 280.588 to 330.588, y 222.70 to 272.70) is left for the cluster's process monitor and thermal sensor. It holds no Borax-FC cells, no signal routing, and no core bumps or M8 and M9 straps. The bumps above it feed the monitor's own supply, which you bring in there.

Borax-FC routes signals on M1 to M7. M8 and M9 carry its power mesh. The shards route signals on M1 to M6 and use M7 straps as power pins.


Power
-----

The core supply enters at a checkerboard of VDD and VSS bumps on a 50 um pitch across the block, with no core bump over the keep-out. On the present outline the array starts at (21.588, 14.20) um with a VDD bump, so that a column stands just inside the east edge and a row just below the keep-out, and 21 VDD and 20 VSS bumps of 16 um fall on the block. The block's supply pins are its M9 straps under those bumps. Each bump is a source on the M9 straps under its pad, so the drop figures hold only for bumps at those places. Tell the block owner if the array moves.

.. include:: generated/integration_tables.rst
   :start-after: .. begin bumps of borax_cluster
   :end-before: .. end bumps of borax_cluster

The static IR drop limit is 3% per rail at 1.25 times the heaviest load's power, which is 2.4% at that load. It is shared as 0.5% in each shard and 1.9% at the top, 3.5 mV and 13.3 mV at 0.70 V. The heaviest load is all four pipes at full rate with random keys and 1 lookup in 8 from a new flow. By the sign-off command at that load, each shard draws 29.61 mW and drops 0.298% on VDD and 0.286% on VSS, and the block draws 154.51 mW with its four shards over the steady full-rate traffic of the heavy run and drops 1.185% on VDD and 1.262% on VSS at the top. The two levels' drops added and scaled by 1.25 give 1.854% on VDD and 1.935% on VSS, a margin of 1.146% and 1.065% against the 3%. The top's analysis spreads each shard's current over the shard's supply pins, and no flat analysis of the block with the four shard grids was run.

The SRAM models' Liberty views charge about 3.09 mW for each 256x128 and 256x64 macro and 6.05 mW for each 64x64 when every clock runs each cycle. The power figures add 0.91 mW to each 256xN macro, so each counts at least its estimate of 4 mW, and nothing to the 64x64, whose Liberty power is above its estimate of 1.5 mW. No SRAM clock is gated. If you gate one, its power falls below the estimate that the figures assume. Every SRAM power figure is an estimate.


Scan
----

Borax-FC has full scan with clock gating at both levels. The chains are stitched at the end of global placement, and ``scan_out`` is tied low in the RTL until then. Equivalence of the RTL with a netlist holds ``scan_en`` at 0 and leaves the scan outputs out.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - chains
     - count
     - clock
     - ``scan_in`` and ``scan_out`` bits
   * - top, core
     - 40
     - ``clk_core``
     - 0 to 39
   * - top, fabric
     - 1
     - ``clk_fabric``
     - 40
   * - shard *s*, chain *c*
     - 4 x 18
     - ``clk_core``
     - 41 + 18\ *s* + *c*
   * - total at the top
     - 113
     -
     -

No chain holds more than 300 flops. The shard's chains hold 270 or 271 flops, the top's west core chains (0 to 26) 285 or 286, its east core chains (27 to 39) 269 or 270, and its fabric chain 94, so each chain can take at least 14 more flops. The spare flops are in no chain (see Spare cells). No chain mixes clocks, so there are no lockup latches. Run shift at 200 MHz on both clocks with ``scan_en`` high.

Each ``scan_out`` leaves through an AND gate with ``scan_en``, so it is low while ``scan_en`` is low. Strobe ``scan_out`` only while ``scan_en`` is high, and raise ``scan_en`` at least one shift cycle before the first strobe, because the path from ``scan_en`` through the gates to ``scan_out`` (about 1.5 ns inside the block) is timed over two shift periods. Hold ``scan_en`` low in function mode. The clock gates are transparent while ``scan_en`` is high. The core reset synchronizer flops are on the chains, so the test patterns control the core reset. ``rst_fabric_n`` reaches the fabric flops directly and is an input of the patterns. It has no effect during shift, because the scan path bypasses the reset logic.


Hand-off views
--------------

``make handoff LEVEL=borax_shard`` and ``LEVEL=borax_cluster`` (or plain ``make``, which builds both) write these into ``build/LEVEL/handoff`` from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - layout, with the shards and SRAM macros merged in
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and the M8 and M9 power pins
   * - Liberty
     - one timing view per corner (SS, TT and FF)
   * - netlist
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - the constraints of each mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, and the shard's ``borax_shard_common.sdc`` that both of its modes read), and the flow's own final SDC
   * - clock latency
     - mean clock arrival at the registers for each corner (``LEVEL_CORNER.latency``, ps)
   * - timing reports
     - ``timing/``: setup and hold in ``func`` and ``shift`` at SS, TT and FF, the worst paths of each group, one corner a session, with ``summary.txt``; for the top also ``flat_timing/``, the same across the hierarchy with the shards' netlists and SPEFs
   * - manifest
     - ``manifest.sha``, the SHA-256 of every file above

Timing in the views rests on SRAM Liberty that is typical only, derated by 10% for the slow corner, so every SRAM timing figure in them is an estimate.


SRAM macros
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 10 20 16 30

   * - macro
     - count
     - size (um)
     - power, estimate
     - use
   * - fakeram_256x128
     - 16
     - 16.72 x 84.0
     - 4 mW
     - way store, 4 in each shard
   * - fakeregfile_64x64
     - 5
     - 8.36 x 28.0
     - 1.5 mW
     - park buffer in each shard, insert queue at the top
   * - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - 4 mW
     - selection table at the top

The macros are the kit's abstract SRAMs. Their read takes about 218 ps after the clock before the derate, and every input needs about 50 ps of hold. Every figure in this section is an estimate.


Spare cells
-----------

Both levels carry spare groups in their base layers for a change in metal only (Borax-FC specification, Spare cells). Each group is a cluster of 26 RVT cells (inverters, buffers, two-input gates, two ``XOR2x2`` and two ``XNOR2x2``, AOI and OAI gates, two ``SDFHx1`` scan flops and an ``ICGx1``) with four ``TIELOx1``. The shard has 16 groups on a 36 um lattice, so each copy at the top brings its own, and the top has 42 on a 25 um lattice over its regions, the vertical channels and both repeater islands. The SRAMs, the partitions, the keep-out and the horizontal channel outside its islands hold none. ``spares.rpt`` in each level's ``global_place`` folder lists every group with its centre, and the layout pictures outline them in magenta.

Find the spares by name. Every instance is ``spare_g<group>_<cell>_<index>`` and its tie cells ``spare_g<group>_tielo<n>``, and the clock pins of a group are on ``spare_g<group>_tielo0_net`` alone. Inside a shard copy the names carry the copy's prefix (``u_shard0/spare_g3_...``). The cells stand ``FIXED`` in the DEF, and the gates, the ties and the tie nets are ``dont_touch`` in the database.

A metal-only change takes the group nearest the logic it mends, and the neighbouring groups for more cells. For each spare cell it uses, it takes the inputs off their tie nets, reroutes what remains of those nets inside the group, and routes the new nets to the inputs and from the output. A spare flop takes its clock from a leaf of the same clock and gating as the flops that it talks to, and a spare clock gate drives only the flops of its own group. A flop that must be scanned is stitched between two neighbours of the nearest chain of its clock, with its scan enable on ``scan_en``, and the change then writes a new chain report and runs the scan shift again. The change keeps every cell in its place, so only the routing layers' masks are new. Time it in every mode and corner on its extracted wires, and check its equivalence with a map from the spare flops to the new registers.


Flat and view-based timing at the ports
---------------------------------------

In release 1.0.1 the worst setup path at SS in function mode is the same in both of the top's hand-off timings. It runs from the east-edge input ``pipe2_rsp_ready`` to ``u_egress2.u_arbiter.above_q[3]`` in the egress arbiter of pipe 2. It has +20.3 ps in ``build/borax_cluster/handoff/timing/borax_cluster_func_SS_setup.rpt``, where the shards are timed as their Liberty views, and +5.2 ps in ``build/borax_cluster/handoff/flat_timing/func_SS/setup.rpt``, where they are timed as their netlists and SPEF. The path does not enter a shard. ``pipe2_rsp_ready`` is a port of the top, and the port (11.82 ps slew, 0.83 fF), the eleven cells up to the flop and the capture clock are the same top cells with the same delays in both reports.

The whole difference comes from the launch edge of the input delay. The functional constraints take every ``clk_core`` port budget from the register whose clock arrival is nearest the mean arrival of ``clk_core``, and the input delay is launched at that register's late arrival. The mean is taken over the registers that the session can see. In the view-based timing the shards' registers are hidden inside their views, so the mean is that of the top's 11,200 registers and three SRAM clock pins, and the register chosen is ``u_response1.g_queue[2].u_queue.g_entry[1].data_q[49]`` of the top. Flat timing adds the copies' 19,460 registers, which arrive at 457.56 ps on average, and their 20 SRAM clock pins. This moves the mean 11.71 ps later, and the register chosen is ``u_shard0/g_park_slot[36].u_next.q[5]`` inside a shard. Because its clock path is longer, the 5% derate widens its early-to-late spread, which adds 3.45 ps to its late arrival.

.. list-table:: Worst setup path at SS, function mode, release 1.0.1 (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - part of the path
     - view-based
     - flat
     - flat minus view-based
   * - mean clock arrival that chooses the reference register
     - 439.17
     - 450.88
     - +11.71
   * - half the early-to-late spread at that register
     - 32.98
     - 36.43
     - +3.45
   * - launch of the input delay (late arrival at that register)
     - 472.15
     - 487.31
     - +15.16
   * - input delay
     - 410.00
     - 410.00
     - 0.00
   * - port to flop input, eleven cells and their wires
     - 353.08
     - 353.08
     - 0.00
   * - capture clock at ``above_q[3]``
     - 406.07
     - 406.07
     - 0.00
   * - setup uncertainty
     - 27.00
     - 27.00
     - 0.00
   * - clock reconvergence pessimism removed
     - 0.00
     - 0.00
     - 0.00
   * - library setup time
     - 32.50
     - 32.50
     - 0.00
   * - slack
     - +20.34
     - +5.18
     - -15.16

No other part differs. Both timings derate the top's cells and wires by 5%. A shard view takes that 5% on each of its arcs as a whole (``u_shard1`` from ``clk_core`` to ``newflow_valid`` is 469.67 ps in the view and 493.15 ps on a path), but no view arc lies on this path. Neither timing removes common path pessimism between the reference register and the capturing flop. The other ``clk_core`` ports move with the reference. Every input is launched 15.16 ps later in flat timing, so the worst pipe request input has 29.83 ps with the views and 14.68 ps flat. An output's required time moves 8.27 ps later, and it loses the common path pessimism that the launching flop no longer shares with the reference register. The worst response output loses this way, from 99.94 to 85.85 ps with 42.44 and 20.09 ps of pessimism removed, and the worst request ready output gains, from 160.15 to 168.41 ps. The port budgets above count from the mean arrival of the top's own registers, as the view-based timing does. If you time the block flat, its port slacks are measured from a mean 11.71 ps later.

In flat timing the shards' registers arrive 18.39 ps after the top's on average. The shard clock pins arrive at 269.18 to 286.47 ps, and with the 170.1 ps of the shard's SS latency view they would put the registers 8.28 ps after the top's. The copies' own trees take 180.21 ps on average, 10.11 ps more than the latency view gives, and the cause of that gap was not traced. The hand-off reports give the launch, capture, path and slack figures to one decimal. The two decimals of the table, the mean arrivals, register counts and early arrivals, the view arc and the other port paths were read in a rerun of the same two sessions on the 1.0.1 databases with the same scripts and constraints, which agrees with the reports to their last decimal. Only function mode at SS was examined.


Release 1.4
-----------

Release 1.4 builds both levels again from the sources. What you see change against release 1.3 is this:

- Under a flood of new flows every accepted lookup is answered within a time that does not depend on how long the flood lasts. Each shard offers its waiting flows to the insert engine round robin, where it offered the lowest-numbered first (Borax-FC interface, New flows and installs).
- ``ID`` still reads 0x4246_4302, and the registers behave as in release 1.3, so software cannot tell release 1.4 from release 1.3 by ``ID``.
- No port, pin, clock, reset, bump or outline changes. The shard's park buffer stands against its east core edge, which changes the obstructions of the shard's LEF inside its outline only. The Liberty views, SPEF and timing reports change with the new layouts. The top's worst setup at SS is +22.7 ps and its hold at FF +8.9 ps in sign-off, and every port budget above holds.
- The top's power and drop are now given over the heavy run's steady full-rate traffic (see `Power`_).

Release 1.3
-----------

Release 1.3 changes only metal and via layers of the top: M2 to M7 and V1 to V6, 12 masks. The shard, its GDS and views, and every base layer of the top are release 1.2's. What you see change is this:

- A word write to ``INSERT_PEAK`` (0x110C) now clears it and ends with OKAY, where release 1.2 answered ERROR. Every other register write, and a byte or halfword write to 0x110C, still gets ERROR.
- ``ID`` reads 0x4246_4302. Its low byte is the metal revision, so software can tell whether the clear is there.
- No port, pin, clock, reset, bump or outline changes, and the LEF of the top is unchanged. The Liberty views, SPEF and timing reports change with the new wires: the worst setup at SS is +19.1 ps against +19.3 ps, on the same ``pipe2_rsp_ready`` input, and every port budget and hold figure above holds. The run record "Release 1.3: the INSERT_PEAK clear in metal" gives the figures against release 1.2.

Release 1.3's views are built into ``build/borax_cluster_metal_eco/handoff`` at commit ``01d16e2``. Its GDS holds every layer, and its base layers equal release 1.2's. Release 1.3 was never named (see the README).


Open items
----------

Both levels of release 1.4 pass the sign-off command (SIGNOFF PASS) in the runs that the README names, and nothing stands in ``signoff/pending``.

Other figures that you may want to know, from the layouts of release 1.4:

- Flat timing across the cluster meets hold at FF by 8.9 ps, on a scan path between two park slots inside each shard copy, and setup at SS by 4.2 ps, on ``pipe2_rsp_ready`` into pipe 2's response queue of shard 2. Sign-off reads +8.9 ps and +22.7 ps on the top timed with the shard's views. Keep the east-edge ready inputs within their budget: flat timing measures them from a reference 15 ps later, as derived above for release 1.0.1.
- The top places at 51.95% of its placeable area on its functional cells against its 52%, and at 52.86% with the spare cells and their ties. Global placement keeps the strip beside the keep-out below 30% density.
- The top's worst static drop is at a clock buffer of pipe 2's response queue at (312.1, 182.5) um. The sum of both levels at 1.25 times the load stays within 3% on both rails, with 1.065% to spare on VSS.
- Mutants that the benches do not catch are listed in the Borax-FC design review, with the reason that no port shows them.
