Sign-off power and drop
=======================

With the corrected SRAM power in the locked limits (the 64x64 left out of
``power.macro_mw``, 0.91 mW added to each 256x128 and 256x64 macro), the sign-off
command runs its power and ir checks at both levels. They were first run alone
(``--only power,ir``) on the layouts of release 1.0, before anything else moved.

Release 1.0 layouts
-------------------

====================  ============  ==================  ==================
Level                 Power         Drop VDD            Drop VSS
====================  ============  ==================  ==================
``borax_shard``       29.62 mW      0.322% (2.25 mV)    0.313% (2.19 mV)
``borax_cluster``     24.60 mW      1.121% (7.85 mV)    1.132% (7.92 mV)
====================  ============  ==================  ==================

Both levels passed, against 0.5% and 1.9%. The shard's worst point is a pin of the park
buffer (``u_park.u_macro`` at 79.5, 22.8 um), the top's the core clock buffer
``clkbuf_2_0__f_clk_core`` in the north repeater island. The top's power holds only its
own cells and SRAMs: the command noted that ``borax_shard`` counted only what its
Liberty gives, which is nothing, because no passing run of the partition with a power
figure stood under ``build/signoff`` (the partition's last full run, from release 1.0,
had not run power). A second top run whose configuration named the partition's
power-only run as the macro's report counted nothing either. The command takes a
partition's power from that partition's full run, as the top's run below shows.

No grid change was needed at either level, so the grids stay as released.

Layouts of this release
-----------------------

The shard's layout is the same as release 1.0's (the final DEF has the same SHA-256).
Its full run ``borax_shard_full`` gives the same power and drop as above. The top was
laid out again on 63.72 um regions (``borax_cluster_outline.rst``, layout of
``778be46``), and its full run ``borax_cluster_full``, with the partition's full run
beside it, noted "each
borax_shard counts with the 29.62 mW of its own run":

====================  ====================  ==================  ==================
Level                 Power                 Drop VDD            Drop VSS
====================  ====================  ==================  ==================
``borax_cluster``     24.60 mW own, with    0.933% (6.53 mV)    1.069% (7.48 mV)
                      4 x 29.62 mW
====================  ====================  ==================  ==================

The top's worst VDD point is the SRAM clock buffer ``sram_clkbuf_0`` beside the table
SRAMs (278.5, 176.9 um), and its worst VSS point is again ``clkbuf_2_0__f_clk_core``
(144.3, 132.3 um). Both are local drops in the rails of the row under a large buffer.

Levels added
------------

The requirement is 3% per rail at 1.25 times the heaviest load, with the levels' drops
added. ``scripts/ir_budget.py`` (``make ir-budget``) reads each rail's drop from the
two sign-off reports:

=====  ===========  ==============  =======  =================  ========
Rail   Partition    Top             Sum      At 1.25 times      Margin
=====  ===========  ==============  =======  =================  ========
VDD    0.322%       0.933%          1.255%   1.569%             1.431%
VSS    0.313%       1.069%          1.382%   1.728%             1.272%
=====  ===========  ==============  =======  =================  ========

The figures are those of the runs above; the release run's are in the README. The
script was seen to fail on a report with no ``drop/VSS`` item, on an item it could not
read, on a missing report, and on drops whose scaled sum exceeds 3%, each a case of
``tests/cases/run_bad_inputs.sh``.

The own heavy-run solver that stood in while the command refused the locked SRAM
power, ``scripts/power_ir.sh``, is retired. On the release 1.0 layouts it read
29.36 mW and 0.299% / 0.323% in the shard, close to the command, and 155.18 mW and
1.772% / 1.814% at the top with the partitions. The command reads 0.933% / 1.069% at
the top with the partitions, but on this release's layout; the two solvers were never
run on one top layout with the same loads, so the difference is not measured.
