Sign-off of the routed shard
============================

The routed shard was signed off four times in full with
``signoff run signoff/borax_shard.toml -j 6``, each run into its own folder under
``build/signoff``, and once more on the groups that the last layout change touches. A
full run takes 16 to 21 minutes. The files read are the
synthesized netlist, ``final/borax_shard.def`` and ``final/borax_shard.gds``.

Results
-------

============  ==========================  ==========================  ==========================
Check         ``borax_shard_full``        ``borax_shard_full2``       ``borax_shard_full3``
============  ==========================  ==========================  ==========================
RTL, layout   ``f3ae9f8``, first route    ``64e9514``, run 6          ``64e9514``, after the ECO
Setup, SS     +12.9 ps                    +11.5 ps                    +11.4 ps
Hold, FF      +6.4 ps                     +3.5 ps                     +11.9 ps
bench         FAIL, reset runs            PASS                        PASS
gatesim       FAIL, reset and scan_out    PASS                        PASS
clocks        FAIL, slew and port skew    PASS                        PASS
crossings     FAIL, shift mode            FAIL, shift mode            PASS
power         not run, workload failed    PASS, 41.4 mW               PASS, 41.4 mW
ir            not run, workload failed    FAIL, 1.70 %                FAIL, 1.70 %
mutants       not run                     FAIL, 80.0 %                FAIL, 83.3 %
drc, lvs      PASS, PASS                  PASS, PASS                  PASS, PASS
routing       PASS, 0 violations          PASS, 0 violations          PASS, 0 violations
record        no row                      no row                      14 figures written
Verdict       FAIL                        FAIL                        FAIL
============  ==========================  ==========================  ==========================

The fourth full run (``borax_shard_full4``, run 11) passed every check but ``ir``,
with 10.8 ps of setup and 12.3 ps of hold, and the mutants at 93.3 % once the benches
had been brought in line with the revised interface. The last layout (run 13) differs
from it only in the buffers at the SRAM clock pins and in the M5 derate of global
routing. ``borax_shard_full6`` checked it on every group that reads the layout, the
netlist or the constraints. All 18 passed but ``ir``, with 5.4 ps of setup at SS and
12.4 ps of hold at FF, the clock slew at 23.5 ps and no DRC marker beyond the stock ones.

The reset failures of the first run were mended in the RTL, and the crossing of the
reset in the shift mode by a second entry in the configuration. The clock slew and
port skew were mended in the clock stage (``borax_shard_clock.rst``), the missing port
buffers and the scan outputs in the route stage (``borax_shard_route.rst``), and the
thin hold by the ECO stage, which added 657 hold buffers for a margin of 8 ps on
extracted wires.

Power
-----

The configuration names no workload, so power is taken from the first bench run,
``+test=latency``. A copy of the configuration with ``workload = "test=heavy"`` under
``[power]`` gave 43.9 mW on the layout of run 6 (``borax_shard_request``), against
41.4 mW from the latency run. Of the 41.4 mW, 35.9 mW are the SRAMs', from their
Liberty and the locked estimates of 4.0 and 1.5 mW. Leakage is 0.67 mW and the clock
network 1.94 mW. The recorded power is the latency run's, so the record must be
written again once the workload is set.

IR drop
-------

Static drop is fed from the 12 M7 straps of each supply, which are the partition's
pins. Every standard cell stays within 0.50 % on VDD, but the park buffer does not:

.. code-block:: text

   fail drop/VDD: 1.6954 % (at most 0.5), 11.9 mV at u_park.u_macro (78.97, 22.56)
   fail drop/VSS: 1.5994 % (at most 0.5), 11.2 mV at u_park.u_macro (78.97, 22.56)

Sign-off draws each macro's current from its supply pins, here the 18 M4 rails of the
park buffer on each net, at the macro's centre line. The park buffer is 8.36 um wide,
so only the two core M5 straps cross it, 5.4 um apart. Its 10.8 mA flow along the
M4 rails to those straps and up through ten V5 vias of two cuts each. With the heavy
workload, the standard cells next to the park buffer also read 0.59 % on VSS.

The grid and the floorplan are outside this stage. Four trials in a copy of the
project measured possible changes, with the heavy workload:

==============================================  ============  ============
Trial                                           VDD drop      VSS drop
==============================================  ============  ============
As built (``borax_shard_request``)              1.70 %        1.61 %
Park buffer centred under an M7 strap           1.73 %        1.63 %
Park buffer centred on a core M5 strap          2.02 %        1.80 %
Macro grid over the park, M5 at 1.08 um         0.83 %        0.82 %
The same, with M6 at 1.08 um and M6 to M7 vias  0.49 %        0.58 %
The same, with BUFx4 at the SRAM clock pins     0.43 %        0.46 %
==============================================  ============  ============

Moving the macro only shifts its current from two straps to one. A macro grid of its
own over the park buffer spreads the current over many more vias. With that grid, the
worst drop moved to the buffers at the SRAM clock pins, which were copies of their
leaf buffers (up to BUFx12f), and then passed once those were BUFx4. The last trial
also passed ``grid``, ``routing`` and ``drc`` in the trial before it. The grid that
passed, in place of the present SRAM grid of ``flow/borax_shard/pdn.tcl``:

.. code-block:: tcl

   define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
   add_pdn_connect -grid sram -layers {M4 M5}
   define_pdn_grid -name park -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
   add_pdn_stripe -grid park -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
   add_pdn_stripe -grid park -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.513
   add_pdn_connect -grid park -layers {M4 M5}
   add_pdn_connect -grid park -layers {M5 M6}
   add_pdn_connect -grid park -layers {M6 M7} -cut_pitch {0.34 0.08}

Open items
----------

- ``ir``: the park buffer's drop, above, until the grid over it is changed.
- The power workload is the latency run until the configuration names the heavy run,
  and ``signoff.csv`` then has to be recorded again.
- Antennas were not checked, since the kit has no antenna rules.
- Hold in flat timing at the top, with the shard's SPEF, was not run.
- The DRC deck ran on 36 of the die's 169 windows in each run.

Park buffer grid and setup ECO
------------------------------

The grid of the trial went into ``flow/borax_shard/pdn.tcl``. With it the global
router exceeded its derated capacity on 22 to 34 edges beside the park buffer, each
with real tracks free, so the route stage now allows 40 such edges and leaves the
decision to the detailed router, which left no marker. The first sign-off on that
layout (``borax_shard_full7``) missed setup by 0.6 ps:

::

    fail setup/func/SS: -0.000554 ns (at least 0), lkup_rsp_ready[0] to room_if_ready$_DFF_P_/D

The ECO on extracted wires now repairs setup with 10 ps in hand before it repairs
hold again. The next whole run (``borax_shard_full8``) passed every check:

::

    PASS  ir           2 of 2 items passed, 985 s
    PASS  mutants      2 of 2 items passed, 1059 s
    SIGNOFF PASS borax_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  =========================  =========================
Figure                 ``borax_shard_full6``      ``borax_shard_full8``
=====================  =========================  =========================
IR drop, VDD           1.70 %                     0.45 %
Setup slack (SS)       +5.4 ps                    +6.4 ps
Hold slack             +12.4 ps                   +14.0 ps
Power, heavy run       43.9 mW                    44.0 mW
Placed cells           n/a                        21,476
Verdict                FAIL (ir)                  PASS
=====================  =========================  =========================

Antennas were not judged, since the kit has no antenna rules, and flat timing at the
top with this partition's SPEF was not run.
