===================================================
route-6t: hold margin by path class at global route
===================================================

Run signoff-7 brought hold to +4.4 ps at FF with an 18 ps margin at global route, but that
repair added 2,052 hold buffers, 828 of them on the bus inputs, whose first-rank D pins then
ended 19.4 ps or more above zero in sign-off. Its own ``make hold-loss`` report, split by the
kind of endpoint, shows why: the loss after global route differs by class.

=======================  =========  ========  ========  =========  ========
Endpoints at FF, func    Count      Median    p99       p99.9      Worst
=======================  =========  ========  ========  =========  ========
First-rank D pins        527        -4.68     -0.06     0.39       0.39
Scan inputs (SI)         4,710      0.89      7.14      12.69      15.49
Macro pins               249        2.37      10.55     10.90      10.90
Other                    733        0.43      9.62      11.11      11.11
=======================  =========  ========  ========  =========  ========

The figures are the global-route stage's hold slack less the sign-off slack, in ps, over the
endpoints under 30 ps in sign-off (corridor paths left out), read from the per-endpoint
files of the report. A path from a data input to its capture register runs from the port
through its port buffer and any hold buffers to a D pin at the edge, and global and detailed
routing give it the same short wires.

The trial repaired every endpoint to +4 ps (the +3 ps aim plus 0.4 ps, rounded up), then
held the nets from the data inputs to their D pins and repaired the rest to +18 ps, in both
hold repairs of the stage. It ran the global-route stage alone on the tree database of
signoff-7, with a copy of ``flow/route.tcl``, in a scratch folder::

    route: 6284 nets into input registers held at the second hold repair
    route: repair at global route added 1095 cells
    route: hold repair on the new routes added 139 buffers
    route: global route, before the last setup repair: setup WNS -4.4 ps, TNS -10.0 ps; hold WNS 5.2 ps, TNS 0.0 ps
    route: global route, after repair: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps

=====================================  ==============  ==============
Global-route stage                     signoff-7       route-6t
=====================================  ==============  ==============
Cells added by the first repair        1,875           1,095
Buffers added on the new routes        202             139
Setup before the last sizing           -34.6 ps        -4.4 ps
Hold after the stage                   18.0 ps         5.2 ps
=====================================  ==============  ==============

Global routing ended with no overflow (M2 34.4%, M3 38.6%, M6 44.7%). The trial was not
routed in detail.
The change went into ``flow/route.tcl`` (commit 649c89a), which restores each held net's own
dont_touch state afterwards, and the whole build of that commit is run signoff-8.
