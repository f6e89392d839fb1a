SRAM clock pins on siblings of leaf buffers
===========================================

The shard's clock tree is built with the SRAM clock pins taken off it, and each pin is
then connected to the register tree near the flops that feed that SRAM. In the first
route each pin was hung straight on the leaf net whose flops lie nearest to it. Those
flops lay 59 to 88 um from the way SRAM pins, so each of those leaf nets gained a long
wire and an SRAM pin load.

Cause
-----

The full sign-off of run 2 failed its clock check at the typical corner, on the flops
that shared a leaf with a way SRAM, and on the port budgets of one of them:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.051884 ns (at most 0.04545), lkup_req_ready$_DFF_P_/CLK at 0.3216, mean 0.2697; 1 of 423 port registers over
   fail slew/func/TT: 106.5 ps (at most 60), lkup_req_ready$_DFF_P_/CLK; 14 of 4865 pins over

The slow edge at those 14 flops also made them 52 ps late against the mean clock
arrival, which the port budgets are measured from.

Fix
---

``flow/borax_shard/clock.tcl`` now hangs each SRAM clock pin on a buffer of its own, a
sibling of the nearest leaf buffer. The sibling is fed from the leaf buffer's input
net and is placed at the SRAM pin, so the SRAM is still clocked at about the arrival
of that leaf. The register leaves keep their own loads, and hold repair after the tree
sees the siblings. Only leaves that a clock buffer drives are chosen, so a sibling is
never hung behind a clock gate.

The siblings were first copies of the leaf buffer's master (up to BUFx12f). With the
park buffer's grid mended in a trial, such a copy at the top edge raised the static
drop on VSS beside it to 0.57% (limit 0.5%), and moving it 5.4 um down did not lower
that. The sibling is now the smallest clock buffer, BUFx4, since it drives one pin.

=============================  =========================  ===========================
Figure, sign-off               Run 2, pins on leaf nets   Run 7, pins on siblings
=============================  =========================  ===========================
Clock slew at TT, worst        106.5 ps (limit 60)        25.1 ps
Way SRAM clock pin slew, TT    76 to 109 ps               33.6 to 33.8 ps
Port register skew at SS       51.9 ps (limit 45.5)       16.6 ps
Clock skew                     64.2 ps                    26.0 ps
``clocks`` check               FAIL, 7 of 10 items        PASS, 10 of 10 items
=============================  =========================  ===========================

Note that the RTL changed between the two runs (the handshake outputs are cleared one
edge before the logic enters reset), so the placement under the tree is not the same.
The siblings add six clock buffers. Their effect on hold into the SRAMs was not
measured apart from the rest.
