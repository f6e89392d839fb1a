Release 1.1: the INSERT_PEAK ECO
================================

Release 1.1 adds one read-only register to the cluster top, ``INSERT_PEAK`` at 0x110C, which holds the highest insert-queue level since the core reset ended. Software reads it to see how close installs came to filling the insert queue. The register is added as a functional ECO on the routed and signed-off top of release 1.0.1. The partition, the ports, the pins, the outline, the clocks and the partition's layout do not change. The register itself is specified in the Borax-FC interface, Register map.

Release 1.2 carries the register in its RTL and bench, and its base layers are new, so later commits do not build the ECO. Its patches, layout script, targets, sign-off configuration, design description and make rules stand in ``eco/release_1_1`` as they were at ``4fd6d41``, outside the build and CI, and they run at that commit, where ``make signoff`` rebuilds release 1.0.1 and then the ECO. The derivation stays as ``eco/derive_patch.py``, as release 1.3 changed it. This document describes release 1.1 as it is built there.

At ``4fd6d41`` the sources of release 1.0.1 stay as they are, so ``make`` still rebuilds and signs off release 1.0.1, and everything that belongs to the ECO is in ``eco/``:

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
   * - ``run_eco.tcl``
     - applies that patch to the routed database and routes it
   * - ``targets.tcl``
     - the floorplan check's targets for the routed, ECO'd top

The ECO's sign-off configuration is ``signoff/borax_cluster_eco.toml``, and its design description ``designs/borax_cluster_eco.json`` names the patched copy.


RTL change
----------

``status_registers`` gains a 7-bit register, cleared by the core reset, that loads the insert engine's queue level whenever the level is above it. ``ahb_core_port`` returns it for address bits 3:2 equal to 3, where the old read multiplexer had a default arm that no access could reach. ``ahb_slave`` decodes 0x110C as a core register, like 0x1108, so a word read of 0x110C crosses to the core side with the same handshake and read-data crossing as ``INSERT_LEVEL``. No clock gate, crossing or reset is added.


How the ECO is built
--------------------

``make eco-top`` builds the top of release 1.0.1 if needed and then runs these steps in ``build/borax_cluster_eco``:

#. The sources are copied and ``eco/rtl.patch`` and ``eco/bench.patch`` are applied with no fuzz, so a patch that no longer fits stops the build.
#. The patched RTL is synthesized with the top's own script and settings. This netlist is the ECO's reference, ``files.synth`` of its sign-off.
#. ``derive_patch.py`` compares the reference with the routed top's netlist. Leaves are paired by name: ports, register outputs, and the output pins of the SRAMs and partitions. Only the registers that the patch adds (``u_status.insert_peak_q*``) may lack a partner, and any other unpaired register stops the derivation, since it would mean that synthesis renamed one. Both netlists are simulated from the same 512 random leaf values with ``scan_en`` at 0. Every register input, SRAM and partition input and output port (the scan outputs aside) is a sink. A sink whose value differs has changed. The sinks of the three units that the patch touches are also proved equal or different by SAT, and the others rest on simulation, with the ECO's equivalence check behind them.
#. For each changed sink, the gate of the routed top that drives it (through buffers with one load) is tried first. If rewiring one of its inputs to a net of the reference's cone makes the gate give the reference's function, proved by SAT, that input is rewired and the old gate stays. Otherwise the sink itself is rewired. The reference cone of the new input or of the sink is then walked back. Where a reference net is proved equal to a net of the routed top, that net is reused, the one driven nearest the sink first and a port's own net only where no buffered copy exists. Otherwise the reference gate is copied. Cells of the routed top that the rewired pins leave without loads are removed, and only those, so taps, decaps and fillers are never touched.
#. ``run_eco.tcl`` loads the routed top of release 1.0.1, removes the fillers and applies the patch inside an incremental global route. Each new cell is placed at its sink and each new register among the sinks that read it. The new registers become scan flops and go into the chain of the nearest register on the ungated ``clk_core`` trunk, ahead of that register. They are clocked from the leaf net of the nearest trunk register whose leaf is under the constraints' fanout limit of 32. Every start cell is locked and marked untouchable, so legalization and repair can only move, size or add new cells. Setup and hold are repaired only where a path lies under the margins that the top was repaired to (10 ps for setup and 1 ps for hold). The wires of every net whose pins changed are removed, and the nets are routed again globally and in detail. The rows are filled again.
#. The final stage of the flow writes the database, DEF, netlist, SDC and SPEF, and the GDS is merged as for the other levels.

``make eco-handoff`` (also run by ``make handoff`` for the top and by plain ``make``) writes the ECO'd top's hand-off views into ``build/borax_cluster_eco/handoff``, with its chain lengths in ``scan_chains.rpt``.


What the ECO keeps
------------------

The sign-off configuration's ``[frozen]`` table starts from the routed DEF of release 1.0.1 and keeps the ports, pin shapes, pin order, outline, placement and clock tree. Its exceptions are the seven new registers, which are new sinks of the clock tree, and the 17 start cells that the patch removes, listed by name. The fillers are removed and placed again, which the frozen check does not count as a change.

The ECO's targets were set from the change's estimated size before the ECO first ran: at most 120 cells added, 40 removed, none moved and 500 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - target
     - measured
   * - cells added
     - at most 120
     - 103: 7 registers, 93 logic cells and 3 slew buffers
   * - cells removed
     - at most 40
     - 17, the last gates of the read multiplexer of bits 6:0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 500
     - 277

Of the 32 changed sinks, the 7 are the new registers' inputs, and each of the other 25 is mended at one input of its old gate: the 16 capture multiplexers of the fabric side's address, size and write registers, the gates of the fabric state and error response, and the last gate of the read multiplexer of each of bits 6:0, whose earlier gates are the 17 removed. The first derivation, which rewired every changed sink itself, removed 50 cells and missed the target (``runs/borax_cluster_eco.rst``). The figures are the sign-off command's, from its frozen check on the ECO of commit ``debbb49``.


Checks
------

``make signoff`` builds and signs off the ECO after the top of release 1.0.1. The sign-off command runs every check on the ECO's configuration, with the top's locked limits, and the project's own checks run on the ECO'd top as on the others: scan shift through every chain, the four-state reset simulation, the SLVT share, utilization and the floorplan targets at the final stage, flat timing with the partitions, and the drop of the partition and the ECO'd top added at 1.25 times the load. CI runs the lock, design, testbench, coverage and mutant checks on the patched copy.
