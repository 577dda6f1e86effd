==========================================================
signoff-11: release 1.4, revision B
==========================================================

``make -k signoff NUM_THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean clone of commit
ac32320 with an empty ``build/`` folder and ``signoff/pending`` empty. It started at 23:05 and
built revision B through every stage to GDS and views, and its ``signoff run`` ended::

    SIGNOFF PASS samtsel_ccr: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

The own checks then ran. Every one passed but the last report, ``make hold-loss``, which
stopped with ``key "SS" not known in dictionary``. Its margin table assumed that every corner
has endpoints under the 30 ps bound in sign-off, and revision B has none at SS (worst hold
+34.5 ps there). Commit f2aeddc reports such a corner as having no endpoint under the bound.
It changes no stage input, and the commits between ac32320 and f2aeddc change only documents
and records. The clone moved to f2aeddc, and the same command ran again in the same folder at
01:21. Its content stamps redid no stage, so it ran the power-source check, ``signoff run``
and every own check again on the same layout. It ended with status 0 at 02:01, with the same
sign-off line and every own check passing.

1. Build
========

The stage times at 8 threads are listed below, from ``reports/layout_times.txt`` and
``reports/backend_times.txt``.

====================  =======  ====================  =======
Stage                 Time     Stage                 Time
====================  =======  ====================  =======
Global placement      570 s    Global route          363 s
Spares                53 s     Decap                 10 s
Shift-mode repair     30 s     Detailed route        2,544 s
Placement repair      82 s     ECO, both modes       383 s
Scan                  67 s     Finish                338 s
Tree, three steps     369 s    Views                 281 s
====================  =======  ====================  =======

The placement's shift-mode step added 2 cells (setup in shift mode +291.3 ps at 1,176 ps
before and after). The tree stage moved 1,114 flops of early port-register leaves to 76 leaves
one level up, and its shift-mode hold repair added 50 buffers. The global-route stage left the
corridor out and reported::

    route: 2176 corridor nets out of global routing, 1088 reserved M6 tracks across column C of 3122 (34.8%)
    route: global route, before repair: setup WNS -70.4 ps, TNS -2897.9 ps; hold WNS -24.5 ps, TNS -92.3 ps
    route: global route, after repair: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 5.7 ps, TNS 0.0 ps
    route: worst slew on the final global routes 254.82 ps at place13189/A, limit 320.00 ps
    route: corridor loads on straight estimates, worst slew 177.7 ps, worst hold slack 14.6 ps, 3 under the 18 ps hold margin
    route: final global routes: 0 nets over their slew or capacitance limit at 0 pins, 0 pins on held nets

Both full global routes needed 3 extra iterations (11 and 14 in release 1.2, run grt-10). The
detailed router ended with 0 violations, and the ECO stage found nothing to repair (setup
+24.5 ps, hold +5.3 ps in its own view).

2. Crossings of column C
========================

``make crossing-report`` on ``5_grt.odb`` gave the following. Release 1.2's figures are those
that run grt-10 read from signoff-9's ``5_grt.odb``.

====================================  ==================  ==================
Figure                                signoff-9           signoff-11
====================================  ==================  ==================
Nets with pins on both sides          not comparable      427 (955 corridor nets apart)
Through the records 1 / QP map 1 gap  59                  59
Round an end of column C              39 (35 north)       3 (north)
Reset nets across column C            16, 7 round an end  12, 1 round an end
====================================  ==================  ==================

The three nets that round an end are ``net12670``, a reset net whose pins lie near the north
end (guides 76.4 um, pins 69.1 um apart), and two clock leaf nets of the rate engine's issue
stage. Of the 12 reset nets, 6 cross through the gap, 4 over the macros on M6 and 2 at the
north end: ``net12670`` and ``net13200`` (guides 110.0 um, pins 76.3 um apart). The shift-mode
setup of the reset paths, +309.9 ps at SS, is far from any limit, so no wider gap was asked for.

3. Figures
==========

The figures below are those of the sign-off report and the own checks. Release 1.2's are
from signoff-9.

==================================  =====================  =====================
Figure                              signoff-9              signoff-11
==================================  =====================  =====================
Setup slack, func SS / TT / FF      +12.0 / +158.5 /       +24.5 / +211.0 /
                                    +235.9 ps              +299.8 ps
Setup slack, shift SS               +38.7 ps               +309.9 ps
Hold slack, FF / TT / SS            +7.7 / +16.4 /         +6.2 / +18.1 /
                                    +28.8 ps               +34.5 ps
Signal slew, SS                     317.5 ps               266.8 ps
Pass-through loads, SS              186.7 ps               191.8 ps
Clock-pin slew, TT                  38.5 ps                31.5 ps
Port registers from the mean, SS    47.9 ps                41.6 ps
Static drop, VDD / VSS              2.69 / 2.61%           2.68 / 2.61%
Power on the workload, leakage      62.25 mW, 1.319 mW     63.02 mW, 1.318 mW
Placed cells, cell area             55,014, 7,486.6 um2    54,540, 7,484.9 um2
Synthesis cells                     44,873                 44,192
Utilization                         55.6%                  55.6%
Wire length                         515,136 um             510,505 um
SLVT cells                          106                    28
Decap                               14,357, 2,174.7 um2    14,202, 2,121.0 um2
Hold buffers                        4,654                  4,781
==================================  =====================  =====================

The hold census by class and stage reads as follows (``make hold-report``).

============  ==========  =========  ============  ======  ===================
Class         Tree        Tree,      Global route  Total   signoff-9
              repair      shift
============  ==========  =========  ============  ======  ===================
Input ports   3,218       12         7             3,237   2,976
Scan links    531         18         566           1,115   1,122
Register      65          6          265           336     376
Other         25          14         54            93      180
All           3,839       50         892           4,781   4,654
============  ==========  =========  ============  ======  ===================

The own checks gave: four-state on the RTL, the synthesized netlist and the final netlist,
0 unknown in 13,924 core samples and 726 register reads, ``REVISION`` read as 0x000000B0 after
every reset; scan shift through 9 chains, 0 failed in 2,490 shift cycles; AUDIT PASS with 28
SLVT cells, none on clock or corridor nets; the floorplan check; ``make check-pins``, 2,534
pins and the die equal to release 1.2's list; the clock report; the hold census; the corridor
report, 0 of 3,264 loads over 260 ps; the hold-loss report; the spare report, 26 islands, 714
spares unused, largest distance 32.6 um, the eight revision ties in island i12 at most 1.5 um
from its centre, with its three planted cases; and check-views with its six planted views.

4. Second build
===============

A second clean clone of ac32320 (signoff-11b) ran ``make -k signoff NUM_THREADS=8`` from
23:54, overlapping the first. Its detailed router was held stopped for 80 s while the first
build's finish stage used 33 GB. Every checkpoint from ``1_synth.v`` to ``6_final.odb`` and
``6_final.def`` equals that of signoff-11 byte for byte, and ``6_final.gds`` differs only in
the date fields of its 150 library and structure headers. The second make was stopped
while it wrote its views, once the databases had been compared, so it ran no ``signoff run``.

5. Release run and CI
=====================

``signoff run --release`` on the same layout, at f2aeddc, ended as follows, with the record
check at 19 of 19 figures against the rows that this run wrote to ``runs/signoff.csv``::

    SIGNOFF PASS samtsel_ccr: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

``.ci/run`` with an empty HOME passed on clean clones of d7aab2b (1,026 s) and 7c71b3c
(1,102 s). Its workload run at 1.111 ns read 450.05 M updates/s.

6. Not checked
==============

The macro views are typical only with a 10% derate, so timing, power and drop are estimates.
The decap's capacitance and the dynamic drop are not analysed. No run measured the metal-only
change of a revision bit. The rise of 261 input-port hold buffers and of 0.77 mW of workload
power against release 1.2 was not traced to its cells.
