===========================================
signoff-7: release 1.1 build and sign-off
===========================================

``make -k signoff NUM_THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean clone of commit
423e722, with ``signoff/pending`` empty. The commit carries the tree-stage branches and
macro clocks of cts-7, the scan order of scan-1, the early Liberty models of views-2 and the
hold margins derived in holdloss-1 (18 ps at global route, 3 ps in the ECO). The build took
two hours, sign-off 13 minutes of it. A second clean clone of the same commit was built to the
GDS at the same time (signoff-7b).

1. Stages
=========

The stage lines read as follows::

    cts: 1096 flops of early port-register leaves moved to 73 leaves one level up
    cts: scan links between clock leaves, 4346 before reordering, 1246 after
    cts: hold repair added 3380 buffers
    cts: after repair: setup WNS 8.2 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps
    cts: shift hold repair added 0 buffers
    route: global route, before repair: setup WNS -54.3 ps, TNS -1902.2 ps; hold WNS -32.4 ps, TNS -380.0 ps
    route: repair at global route added 1875 cells
    route: hold repair on the new routes added 202 buffers
    route: global route, after repair: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 18.0 ps, TNS 0.0 ps
    5_route: 2654 s
    eco: 114 cells kept on a faster twin, 0 taken back for hold
    eco: 0 cells slowed to RVT for hold margin
    eco: func, check step, after: setup WNS 17.3 ps, TNS 0.0 ps; hold WNS 4.4 ps, TNS 0.0 ps

Global routing left no overflow (M2 35.6%, M3 39.8%, M6 42.7%), and the detailed router
ended with no violation after seven iterations (10,498, 1,234, 558, 12, 3, 3, 0).

2. Sign-off
===========

The run read::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS samtsel_ccr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same layout (signoff-7r) ended
``SIGNOFF PASS samtsel_ccr: 28 passed``, with the record check at 19 of 19 items. Every own
check of the make passed: the four-state checks on the RTL and both netlists, the
scan shift (9 chains, 0 mismatches in 2,487 shift cycles), the cell audit, the floorplan
check, the clock report, the hold census, the corridor report, the hold-loss report, and
``check-views`` with its five planted views. ``lock`` is not applicable in the clone, which
lies outside the project folder, and ``signoff lock`` passes in the checkout.

The figures against release 1.0 (signoff-6) are given below.

======================================  =================  =================
Figure                                  signoff-6          signoff-7
======================================  =================  =================
Setup, func, SS / TT / FF               +26.1 / +169.0 /   +17.8 / +165.4 /
                                        +236.1 ps          +236.8 ps
Setup, shift, SS                        +65.3 ps           +87.8 ps
Hold, FF / TT / SS                      +2.0 / +11.9 /     +4.4 / +14.6 /
                                        +20.3 ps           +24.4 ps
Port registers from the mean, SS        22.0 ps            47.2 ps
Clock-pin slew, TT                      34.4 ps            35.5 ps
Worst signal slew, SS                   309.9 ps           306.8 ps
Worst corridor load slew, SS            188.4 ps           231.7 ps
Static drop, VDD / VSS                  2.70% / 2.83%      2.68% / 2.66%
Placed cells                            57,329             55,033
Cell area                               7,612.3 um2        7,439.3 um2
Hold buffers                            7,695              5,432
Power on the workload                   62.84 mW           62.28 mW
Leakage                                 1.320 mW           1.319 mW
Clock network power                     6.33 mW            6.14 mW
======================================  =================  =================

The worst setup path now starts at ``rate_ready`` and ends in the rate output's beat buffer,
and the record loop is no longer the worst, since the macro clocks stand 33 to 71 ps ahead
of the mean at SS. The worst hold path is a scan link from the timer scanner into the engine
at FF. The port-register spread of 47.2 ps is the first rank at -47.2 ps, inside the 50 ps
aimed at and the 58.8 ps window. The corridor report counts 2,308 nets (2,176 in
signoff-6), because the hold repair at global route put buffers on the scan links along the
ranks, which hang on corridor nets; the worst corridor load stays under the 260 ps aimed at.

3. Hold buffers
===============

``make hold-report`` splits the hold buffers by class and stage as follows.

=============  ======================  ======================  ======================
Class          signoff-6               signoff-7, tree         signoff-7, final
=============  ======================  ======================  ======================
Input port     4,746                   2,857                   3,685
Scan link      1,057                   453                     1,118
Register       140                     51                      441
Other          1,752                   19                      188
Total          7,695                   3,380                   5,432
=============  ======================  ======================  ======================

The global-route repair added 2,052 buffers against 823 in signoff-6, since its margin rose
from 10 to 18 ps. It put back most of what the scan order saved at the tree stage, and added
300 on register paths. The bus inputs carry 3.1 buffers a bit (4.1 in signoff-6).

``make hold-loss`` measured this build's own loss after global route. At FF in the
functional mode the loss over the 6,219 endpoints under 30 ps was 8.86 ps at the 99th
percentile, 12.35 ps at the 99.9th and 15.49 ps at worst, so the 18 ps margin covered every
endpoint, and the ECO's view again equalled sign-off's::

    grt_stage  FF        0.999   12.35      16      6
    eco_stage  FF        0.999    0.00       3      0

4. Repeatability
================

Build signoff-7b stopped once in the finish stage, killed for memory while both builds ran the
routed-layout check (27 GB each), and that stage was run again alone. Every checkpoint of the
two builds, from ``1_synth.v`` to ``6_final.odb`` and ``6_final.def``, is byte for byte the
same. The routed SPEF differs only in its date line and the GDS only in the date stamps of
its 172 cells.

5. Not checked
==============

The build timed shift-mode hold in the flow on the kit's sequential Liberty, whose clock-gate
arcs carry a ``when`` condition, so the flow sees 8,022 endpoints in shift mode against the
16,371 that sign-off times (found in holdloss-1). Sign-off passed both modes.
