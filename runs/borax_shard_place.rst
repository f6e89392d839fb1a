Placement for routing
=====================

The route starts from the clock tree database, which rests on the placement of the
flow as it stood, with a global placement density of 0.62 and a core of 127.4 um on a
side. Nothing in placement was changed for routing. This record keeps the placement
figures that the route depends on.

======================================  ============  ===========
Figure, runs 3 and 4 (RTL ``64e9514``)  place         clock
======================================  ============  ===========
Setup WNS at SS, estimated wires        +32.3 ps      +21.0 ps
Hold, worst corner                      not repaired  +10.0 ps
Standard-cell area                      3,010.5 um2   3,242.1 um2
Utilization of the core                 54.6 %        56.0 %
SLVT share of the standard cells        5.0 %         4.6 %
Hold buffers                            2             1,377
======================================  ============  ===========

The placement left no congestion that global routing could not clear. The worst
gcell of the global route lies between the two inner way SRAMs, where the read data of
both pairs meet, at 90% of what detailed routing can fill. No part of the die is over
100%.
