=================================================
signoff-8: release 1.1 with hold margins by class
=================================================

``make -k signoff NUM_THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean clone of commit
649c89a, with ``signoff/pending`` empty. The commit differs from that of signoff-7 only in
the global-route hold repair of route-6t: every endpoint is repaired to +4 ps, then the nets
from the data inputs to their capture registers are held while the rest is repaired to
+18 ps. A second clean clone of the same commit was built to the ECO database at the same
time (signoff-8b). The build took two hours.

1. Stages
=========

Everything up to the tree stage's checkpoint equals signoff-7. From there the stage lines
read::

    route: global route, before repair: setup WNS -54.3 ps, TNS -1902.2 ps; hold WNS -32.4 ps, TNS -380.0 ps
    route: 6284 nets into input registers held at the full hold margin
    route: repair at global route added 1095 cells
    route: hold repair on the new routes added 139 buffers
    route: global route, after repair: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps
    5_route: 2521 s
    eco: 88 cells kept on a faster twin, 0 taken back for hold
    eco: func, check step, after: setup WNS 15.8 ps, TNS 0.0 ps; hold WNS 7.6 ps, TNS 0.0 ps

Global routing left no overflow (M2 34.4%, M3 38.6%, M6 44.7%), and the detailed router
ended with no violation after five iterations (9,864, 1,154, 611, 15, 0).

2. Sign-off
===========

The run ended ``SIGNOFF PASS samtsel_ccr: 27 passed``, and every own check of the make
passed: the four-state checks, the scan shift (9 chains of 802 to 813 flops, 0 mismatches in
2,487 shift cycles), the cell audit (0 off the list, SLVT 0.3%, none on clock or corridor
nets), the floorplan check, the clock report, the hold census, the corridor report, the
hold-loss report and ``check-views`` with its five planted views. ``signoff run --release``
on the same layout (signoff-8r) ended ``SIGNOFF PASS samtsel_ccr: 28 passed``, with the
record check at 19 of 19 items.

The figures of the three builds compare as follows.

======================================  ===============  ===============  ===============
Figure                                  signoff-6        signoff-7        signoff-8
======================================  ===============  ===============  ===============
Setup, func, SS                         +26.1 ps         +17.8 ps         +15.4 ps
Setup, shift, SS                        +65.3 ps         +87.8 ps         +102.9 ps
Hold, FF / TT / SS                      +2.0 / +11.9 /   +4.4 / +14.6 /   +7.9 / +14.8 /
                                        +20.3 ps         +24.4 ps         +25.6 ps
Port registers from the mean, SS        22.0 ps          47.2 ps          44.8 ps
Clock-pin slew, TT                      34.4 ps          35.5 ps          38.8 ps
Worst signal slew, SS                   309.9 ps         306.8 ps         286.8 ps
Worst corridor load slew, SS            188.4 ps         231.7 ps         189.0 ps
Static drop, VDD / VSS                  2.70% / 2.83%    2.68% / 2.66%    2.68% / 2.60%
Placed cells                            57,329           55,033           54,190
Cell area                               7,612.3 um2      7,439.3 um2      7,377.9 um2
Power on the workload                   62.84 mW         62.28 mW         61.98 mW
Leakage                                 1.320 mW         1.319 mW         1.319 mW
======================================  ===============  ===============  ===============

The worst hold path is now the input ``mbr_data[1]`` into the membership command register
(+7.9 ps at FF), and the worst setup path still starts at ``rate_ready``. The first rank
stands -44.8 to -5.6 ps from the mean at SS and -23.7 to +4.0 ps at FF, the second rank
+17.8 to +44.1 ps at SS, and the macro clocks 33.4 to 72.0 ps ahead of the mean at SS.

3. Hold buffers
===============

``make hold-report`` read as follows.

=============  ===============  ===============  ===============
Class          signoff-6        signoff-7        signoff-8
=============  ===============  ===============  ===============
Input port     4,746            3,685            2,878
Scan link      1,057            1,118            1,105
Register       140              441              394
Other          1,752            188              212
Total          7,695            5,432            4,589
=============  ===============  ===============  ===============

The global-route repair added 21 buffers on input ports, against 828 in signoff-7. The bus
inputs carry 2.4 buffers a bit, all from the tree stage.

``make hold-loss`` on this build read the loss after global route at FF over 6,669 endpoints
under 30 ps: 7.47 ps at the 99th percentile, 11.04 ps at the 99.9th and 14.50 ps at worst, so
the 18 ps margin covered every endpoint. Split by class with the same files, the first-rank D
pins lost 2.05 ps at the 99th percentile and 3.25 ps at worst, against 0.39 ps in signoff-7.
They ended no lower than +11.1 ps, since the tree stage repairs them to +10 ps, but the 4 ps
margin alone would not have covered that loss. The lowest endpoint of the class held at 4 ps,
``mbr_data[1]``, ended at +7.9 ps.

4. Repeatability
================

Build signoff-8b stopped after the ECO so that the two routed-layout checks (27 GB each) do
not run at once. Every checkpoint of the two builds from ``1_synth.v`` to ``5_eco.odb`` is
byte for byte the same. The finish stage of signoff-7 and signoff-7b had already given equal
databases from equal inputs.
