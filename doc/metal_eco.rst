Release 1.3: the INSERT_PEAK clear in metal
===========================================

Release 1.3 is a metal revision of the routed top of release 1.2. A word write to ``INSERT_PEAK`` (0x110C) clears it, and ``ID`` reads 0x4246_4302, whose low byte is the metal revision. The Borax-FC interface (Register map) gives the behaviour. Every base layer, cell, place, port, pin and the outline of release 1.2 stay as they are, and only metal and via layers change. The partition ``borax_shard`` is not touched, so its GDS, views and sign-off are release 1.2's.

The sources at this release are still release 1.2's, so ``make`` keeps building the 1.2 base. The change lives in ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change, applied to a copy of ``rtl/``
   * - ``bench.patch``
     - the testbench and reference-model change, applied to a copy of ``tb/``
   * - ``derive_patch.py``
     - derives the gate-level patch from the patched synthesis and the routed netlist
   * - ``assign_spares.py``
     - takes a spare cell for each cell of the mapped patch, and refuses a patch that the groups within reach cannot hold
   * - ``metal_eco.tcl``
     - makes the connections on the routed database and routes the changed nets

The sign-off configuration is ``signoff/borax_cluster_metal_eco.toml``, and its design description ``designs/borax_cluster_metal_eco.json`` names the patched copy.


RTL change
----------

``ahb_slave`` lets a word write to 0x110C through its decode as a core-register access, and every other register write still gets ERROR. Its ``ID`` constant becomes 0x4246_4302. ``ahb_core_port`` raises ``clear_peak`` for one cycle in the cycle after it captures a core-register write, which can only be that clear. ``status_registers`` loads the level into ``INSERT_PEAK`` on ``clear_peak`` as it does when the level is above the peak. No register, clock gate, crossing or reset is added, so no spare flop or clock gate is needed and the clock tree and scan chains stay as they are.


Plan of the metal change
------------------------

The patched RTL is synthesized with the top's own script. ``derive_patch.py`` pairs its registers and ports with those of the routed top, leaving out the spare cells whose outputs drive nothing, and finds the register inputs whose function changed, by simulation and by SAT. It then looks for patch points, nets of the routed top within six gates of a changed input whose loads can be moved onto a new net. For each candidate it proves, by SAT over every register input and port that the net reaches, whether the new net can be the old one OR'ed with a condition, or AND'ed with its inverse. The condition is the smallest AND of existing nets of the routed top (or their inverses) that covers every case in which the value must change and no case in which it must not. A net may enter the condition only if every register behind it runs on the clock of the point's changed registers, or already feeds them, and every input port behind it feeds only registers of that clock, so the patch adds no crossing. The points that cover the changed inputs with the fewest cells are taken, and the patched top is proved equal to the reference at every input they reach.

The logic of the points is mapped by synthesis onto the spare kinds alone. These are the combinational cells of a group (Borax-FC specification, Spare cells): ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``XNOR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``OA21x2``, ``AOI22x1`` and ``OAI22x1``. Each mapped cell is anchored at the mean place of the loads it drives and of the nets it reads. ``assign_spares.py`` takes the nearest free spare of its kind among the groups whose centre lies within 50 um of the anchor, found by a query on the ``spare_g<group>_`` names. A spare is free while every input is on its group's ties and its output is open, so the spares of this change stay taken in a later one. If a kind runs out within reach, the logic is mapped again without that kind, and the patch is refused, with the anchor and what the groups within reach still hold, only when no kind is left to bar.

The derivation on the release 1.2 top finds 27 changed register inputs: the 16 capture multiplexers of the fabric side's address, size and write registers, its state and ``hresp`` registers, bits 0 and 1 of its read data, and the 7 bits of ``INSERT_PEAK``. Six patch points cover them. Their logic maps onto 12 spare cells in groups 29, 30 and 33, at the east edge of the top's core beside the AHB slave and the status registers: 2 ``INVx1``, 2 ``NAND2x1``, one ``NOR2x1``, one ``AND2x2``, 2 ``OR2x2``, one ``AO21x1``, 2 ``OA21x2`` and one ``OAI21x1``. No spare flop or clock gate is used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - how
   * - free a spare input
     - take it off its group's tie net, whose other pins stay on the tie and whose wires are routed again inside the group
   * - drive a new net
     - the spare's open output joins a new net to its loads
   * - move a point's loads
     - each load pin of the point net joins the patch's output net, and the point net keeps its driver and the patch cell as a load
   * - route
     - the wires of every net whose pins changed are removed, and those nets are routed again by an incremental global route and a detailed route on the signal layers M2 to M7, with vias V1 to V7
   * - cells
     - none is added, removed, moved or resized, and the script stops if one is. The fillers stay.

The change may alter M1 to M7 and V1 to V7. A pin on M1 is reached by a via from M2, and V0 is drawn inside the cells, so it must not change. The power grid above M7 and every base layer stay. The router routes each changed net again whole, which can bring upper layers into the revision where a changed net ran on them before. Keeping every untouched wire and routing only the new connections would need the other nets held as special wiring during the route, which the flow does not do. Any timing fix would use spare cells or a new route only.

The sign-off configuration's goals were set from this plan before the first layout run: no cell added, removed, resized or moved, and at most 80 nets routed again (12 new nets, 15 nets that feed the patch, 6 point nets and the tie nets of three groups, with margin).


Checks
------

``make signoff`` builds the shard, the release 1.2 top and then the change, and runs the sign-off command and every project check on all three. The change's sign-off runs every check with the top's locked limits, its ``[frozen]`` table keeps release 1.2's base layers, ports, pins, pin order, outline and clock tree, its ``rtl`` check proves the synthesized patched RTL against the patched RTL, and its ``equiv`` check proves the changed top against that netlist. The bench, coverage and mutants run on the patched copy. The spare check runs on the changed top and tells the spares in use from the unused ones, whose mix, ties and reach it checks as before. ``scripts/compare_masks.py`` compares the GDS of release 1.2 and of the change layer by layer and lists the layers that differ.
