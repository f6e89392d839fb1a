Cluster top: clock skew against the partitions
==============================================

The first clock stage of the top reported 341.6 ps of setup skew on ``clk_core``,
between the top's registers and the partition clock pins. Both clock stages compared
here start from the same placement (``make place LEVEL=borax_cluster``, WNS +70.5 ps,
51.99% utilization) and read the partition's routed views in
``build/borax_shard/views``. The figures come from ``flow/borax_cluster/clock_report.tcl``
on the saved database, with the slow, typical and fast corners loaded and the wires
estimated.

Cause
-----

Most of the 341.6 ps is not skew. The report compares the top's registers with the
partition clock pins themselves, and leaves out the clock tree inside the partition:

::

    Clock clk_core
      613.7 source latency u_request_crossbar1.head_q[70]$_DFF_P_/CLK ^
     -274.6 target latency u_shard1/clk_core ^

The partition view gives its own insertion delay as ``max_clock_tree_path`` on
``clk_core`` (272 to 280 ps at SS for the slews seen at the pins, 196 ps at TT, 151 ps
at FF). The tree builder balances the partition pins by it, so the pins are reached
early by that much. Counted from the pin through the view's insertion delay, the
partitions' registers were already within 10 ps of the top's mean arrival at every
corner, in the first stage as in the second.

Two real faults were left. The SRAM clock pins were hung on the nearest leaf net that
drove a sequential cell, and clock gates counted as such. ``u_table.g_bank[1]`` went
onto a leaf of clock gates and was clocked 98.8 ps before the registers at SS. The
other SRAMs loaded their leaf nets with a long wire, so the insert queue's read clock
came 50.0 ps late, and so did the 17 registers on those leaves (up to 610.7 ps
against a mean of 567.1 ps).

Fix
---

``flow/borax_cluster/clock.tcl`` now hangs each SRAM clock pin on a twin of the
nearest register leaf buffer, as the partition does. The twin has the leaf buffer's
master, is fed from its input net and is placed at the SRAM pin. Leaves are searched
from the clock port down to the clock gates only and count flops alone, so an SRAM is
never clocked from a gated branch or from a leaf of clock gates.

Results
-------

The first two columns compare the clock stages on the old partition views (07:53)
and the same placement. The partition views were written again from the routed
partition at 09:02, with an insertion delay of about 306 ps at SS, so the layout that
went to sign-off was placed and clocked again on them (third column).

======================================  ==============  ==============  ==============
Figure, slow corner (SS), estimated     First stage     SRAM twins      Signed-off
wires                                                                   layout
======================================  ==============  ==============  ==============
top registers, earliest to latest       556.2 to 610.7  556.2 to 579.6  555.6 to 577.4
top registers, mean                     567.1 ps        566.5 ps        563.7 ps
top registers over 30 ps from the mean  17              0               0
``u_table.g_bank[0]`` clock pin         +25.8 ps        +25.8 ps        +44.8 ps
``u_table.g_bank[1]`` clock pin         -98.8 ps        +26.3 ps        +39.3 ps
``u_insert.u_queue`` read clock pin     +50.0 ps        +21.0 ps        +38.1 ps
partition registers against the mean    +5.2 to +9.3    +5.8 to +9.9    +12.6 to +22.4
setup WNS after repair                  +0.1 ps         +0.5 ps         +0.1 ps
hold WNS after repair                   +10.0 ps        +10.0 ps        +9.8 ps
hold buffers                            6,615           6,742           6,756
======================================  ==============  ==============  ==============

The SRAM and partition figures are against the mean of the top's registers. Once
routed and extracted, the signed-off layout reads as follows:

========  ============  ===========  ======================  ================
Corner    Top regs,     Spread       Partition registers     SRAM clock pins
          mean                       against the mean
========  ============  ===========  ======================  ================
SS        538.4 ps      46.5 ps      +15.9 to +26.6 ps       +40.6 to +58.3 ps
TT        387.7 ps      43.2 ps      +2.5 to +15.4 ps        +26.8 to +39.0 ps
FF        301.4 ps      40.7 ps      -4.4 to +9.3 ps         +18.6 to +28.3 ps
========  ============  ===========  ======================  ================

The 92 clock gates are reached 110 to 140 ps before the registers at SS, ahead of
their own branches. The ``clk_fabric`` tree has 12 buffers for its 94 registers and
spreads them by 0.9 ps at SS.

Not done
--------

The SRAMs are clocked 18 to 58 ps after the registers, since each twin is fed from
the leaf buffer's input net and the wire from there to the SRAM pin is up to 36 um
long. The partition registers land 13 to 27 ps after the top's mean at SS once routed,
and within 10 ps at FF, since the routed trunk to the partition pins is slower than
the builder's estimate. Neither was tuned further, and the tree builder's results
differ a little from run to run on the same placement.

Hold repair adds about 6,700 buffers in this stage. About 3,400 of them sit on scan
inputs and most of the rest on the queue registers of the ingress units, where a scan
or data hop joins two clock gate branches. The derates, the 8 ps hold uncertainty and
the flow's 10 ps margin need more than the clock-to-output of a bare hop there. The
buffer count was not brought down.
