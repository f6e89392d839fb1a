INSERT_PEAK ECO on the routed top
=================================

The ECO of release 1.1 (Release 1.1: the INSERT_PEAK ECO) was built five times. Each
build starts from the same routed top of release 1.0.1 (final DEF SHA-256
``793d90aa…``) and the same 32 changed sinks. Builds 1 to 4 took the same gate-level
patch: 7 new registers, 95 new cells and 50 start cells removed. Builds 1 to 3 ran
with the scripts in the working tree on top of ``a015270``, build 4 is commit
``9cb2f97`` and build 5 is commit ``debbb49``.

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

Builds 4 and 5
--------------

The sign-off command's frozen check on build 4 counts 104 cells added, 50 removed,
none moved or resized and 308 nets rerouted. The 50 removals missed the target of 40,
which was set from the RTL's size before the derivation first ran. The derivation had
rewired every changed sink itself and copied the last gates of its new function, so
each of the fabric side's 16 capture multiplexers and the last gates of the read
multiplexer were replaced, although only one input of each differed.

Build 5 first tries the gate that drives each changed sink: where rewiring one of its
inputs to a net of the patched synthesis gives the new function, proved by SAT, it
rewires that input and keeps the gate. All 25 changed sinks of the routed top were
mended so, and only the 17 gates that fed the read multiplexer's last gates went::

    derive_patch: 25 changed sinks mended at one input of the gate that drives them
    derive_patch: 7 new registers, 93 new cells, 25 rewired pins, 96 nets reused, 17 cells removed

The read path from the selection table into ``read_data_q[1]`` then read +6.9 ps on the
global routes, under the 10 ps setup margin, and setup repair sized 27 of the new cells
(23 to a faster threshold flavour), with no start cell touched.

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 build 1     build 2     build 3     build 4     build 5
=====================================  ==========  ==========  ==========  ==========  ==========
cells added, fillers aside             over 300    158         104         104         103
start cells removed                    50          50          50          50          17
start cells resized                    n/a         0           0           0           0
setup on global routes (ps)            −2,181.4    +12.1       +12.1       +12.1       +6.9
setup, final stage (ps)                +13.6       n/a         +14.9       +14.8       +14.9
hold, final stage (ps)                 +10.0       n/a         +8.9        +8.9        +8.9
fanout violations                      1           n/a         1           0           0
router violations                      0           0           0           0           0
=====================================  ==========  ==========  ==========  ==========  ==========

The hold figure of +8.9 ps is the flow's own, on an ``u_ingress0`` path that the ECO
does not touch, and equals that of release 1.0.1's final stage. On build 5 the sign-off
command's frozen check counts 103 cells added, 17 removed, none moved or resized and
277 nets rerouted, within every target, and passes with the 24 listed exceptions.
