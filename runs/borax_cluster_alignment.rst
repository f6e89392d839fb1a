Cluster top: partitions aligned with the top's registers
========================================================

Flat timing of the first layout on the 130.41 um partition (commit ``a686542``'s
settings, before this change) failed in both directions, where the top timed on the
partition's views passed:

::

    FLAT TIMING FAIL: func FF: hold slack -14.6 ps, total -1345.2 ps, 515 of 65532 endpoints failing
    FLAT TIMING FAIL: func SS: setup slack -13.9 ps, total -13.9 ps, 1 of 65542 endpoints failing

The hold misses were pipe request inputs into the ingress head and skid registers, and
the setup miss the output ``pipe1_rsp_desc[44]``.

Cause
-----

A port budget counts from the mean clock arrival at the registers. Alone, the top's
mean is that of its own registers. Flat, the partitions' 19,460 registers count too, and
they were clocked far earlier: the reference register of flat timing was a partition
flop at 245.5 ps at FF, where the top's own reference stood at 269.6 ps.

The tree builder balances each partition clock pin by the view's latest clock path
(252 ps at SS), but the partition's registers lie at a mean of 169.6 ps from the pin
(the view stage's own figure, with an ideal edge at the pin). The pins were reached at
227 to 233 ps at SS, so the partitions' registers stood about 70 ps before the top's
mean of 473.4 ps. The views also carried the partition's 5% derates in their arcs,
which the top then derated again.

Fix
---

- ``flow/lib/run_views.tcl`` writes the views without derates and writes the mean
  clock arrival at the registers of each corner (``views/borax_shard_CORNER.latency``:
  169.6, 125.3 and 100.9 ps at SS, TT and FF).
- ``flow/borax_cluster/clock.tcl`` then puts BUFx4 LVT clock buffers in front of each
  partition clock pin, beside the leaf buffer that fed it, until the pin's arrival plus
  that mean meets the top's mean at SS within half a buffer. It took 3, 4, 3 and 3
  buffers.
- The ECO keeps 10 ps of setup, since a pipe request input read +5.2 ps in the flow and
  -0.8 ps flat on the first aligned layout.

Results
-------

From ``flow/borax_cluster/clock_report.tcl`` on the final databases (routed SPEF). The
partitions' registers are the pin's arrival plus the view stage's mean.

=====================================  ====================  ====================
Figure                                 before                after
=====================================  ====================  ====================
top registers, mean at SS              473.4 ps              468.2 ps
partition registers at SS              396 to 403 ps         461 to 483 ps
top registers, mean at FF              289.4 ps              292.0 ps
partition registers at FF              244 to 253 ps         286 to 295 ps
flat setup at SS                       -13.9 ps              +5.6 ps
flat hold at FF                        -14.6 ps              +11.6 ps
top on the views, setup at SS          +7.9 ps               +12.4 ps
top on the views, hold at FF           +12.4 ps              +12.4 ps
=====================================  ====================  ====================

The top on the partition's views and flat timing now agree within 6.8 ps on setup at SS
(+12.4 against +5.6 ps) and within 0.8 ps on hold at FF (+12.4 against +11.6 ps, the
flat figure being a path inside a partition, as it is in the partition alone). The
views' figures are those of ``scripts/timing_reports.sh`` and the flat ones those of
``scripts/flat_timing.sh``, both built by ``make handoff LEVEL=borax_cluster``.

The alignment cost hold cells at the top: 4,213 against 3,697 on the layout before it
(``hold_repair.rst``).

On the release layout, whose partition has the denser grid, the partitions' registers
lie 0 to 7 ps after the top's mean of 453.1 ps at SS and 9 ps before to 6 ps after its
mean of 289.2 ps at FF. There the top on the partition's views reads setup +39.4 ps at
SS and hold +10.9 ps at FF, and flat timing +29.7 and +6.4 ps, so the two agree within
9.7 ps on setup and 4.5 ps on hold. The worst flat hold is a scan input of the top,
``scan_in[103]``, into a flop of ``u_shard3`` in function mode, at FF.
