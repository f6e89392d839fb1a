INSERT_PEAK ECO on the routed top
=================================

The ECO of release 1.1 (Release 1.1: the INSERT_PEAK ECO) was built four times before
it was committed. Each build starts from the same routed top of release 1.0.1 (final DEF
SHA-256 ``793d90aa…``) and the same gate-level patch: 32 changed sinks, 7 new
registers, 95 new cells and 50 start cells removed. Builds 1 to 3 ran with the scripts
in the working tree on top of ``a015270``; build 4 is commit ``9cb2f97``.

Build 1: cells at the centre of their pins
------------------------------------------

Each new cell was placed at the centre of every placed pin on its nets, and the patch
reused the first equal net that it found. Many of the fabric side's new cells sat on
the AHB port nets themselves, and the new registers shared the core reset net with
thousands of flops, so their centres fell in the middle of the die (the new
``u_status`` cells between x = 57 and 288 um). On the global routes::

    new cells placed and routed globally
    worst slack max -2181.4
    worst slack min 10.8

Repair then added 112 buffers for slew and capacitance, 115 for setup and 41 for hold,
and resized 143 cells. The result met timing, but the patch's 102 cells and these
buffers came to over 300 added cells against the target of 120 (this build did not
yet count them).

The fix anchors each new cell at the sink that it serves and each new register among
the sinks that read it, and takes the reused net that is driven nearest the sink, with
a port's own net last, so that new logic hangs on the port buffers as the old logic
did.

Build 2: repair where nothing failed
------------------------------------

With the anchored places the global routes read +12.1 ps for setup and +12.1 ps for hold.
Repair still ran: the test against the margins compared the timer's internal seconds
with picoseconds, so it always passed. Setup repair added 9 buffers and swapped 23
cells' threshold flavour among the new ones, and hold repair padded 45 endpoints that
met hold narrowly, all on nets that the ECO never touched::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 45 endpoints meet hold too narrowly for coupling and variation. ...
    [INFO RSZ-0032] Inserted 45 hold buffers.

The test now converts the slack to picoseconds first.

Build 3: a full clock leaf
--------------------------

Build 3 added 104 cells, resized none and met timing, but the final electrical report
read::

    clkbuf_leaf_104_clk_core/Y               32     33     -1 (VIOLATED)

Two new registers had been hung on the leaf of their nearest trunk register, which
already drove the fanout limit of 32 that the constraints set. The ECO now takes the
nearest trunk register whose leaf is below the limit, and checks that each new
register traces to the ``clk_core`` port with no clock gate in between.

Build 4
-------

=====================================  ==========  ==========  ==========  ==========
Figure                                 build 1     build 2     build 3     build 4
=====================================  ==========  ==========  ==========  ==========
cells added, fillers aside             over 300    158         104         104
start cells resized                    n/a         0           0           0
setup on global routes (ps)            −2,181.4    +12.1       +12.1       +12.1
setup, final stage (ps)                +13.6       n/a         +14.9       +14.8
hold, final stage (ps)                 +10.0       n/a         +8.9        +8.9
fanout violations                      1           n/a         1           0
router violations                      0           0           0           0
=====================================  ==========  ==========  ==========  ==========

The hold figure of +8.9 ps is the flow's own, on an ``u_ingress0`` path that the ECO
does not touch, and equals that of release 1.0.1's final stage. The sign-off command's
frozen check on build 4 counts 104 cells added, 50 removed, none moved or resized and
308 nets rerouted, and passes with the 57 listed exceptions. The 50 removals miss the
target of 40, which was set from the RTL's size before the derivation first ran; the
derivation synthesizes the read multiplexer of bits 6:0 and the capture enables of the
fabric side anew instead of patching them in place, and the target was not moved.
