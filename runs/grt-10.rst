==============================================================
grt-10: corridor nets out of global routing, slew repair last
==============================================================

Run trace-1 traced the 317.5 ps slew and the fall of the ``core_rst_n`` shift-mode setup
of release 1.2 to its global-route stage. The 2,176 corridor nets were global-routed with the
rest, although the stage replaces their routes with straight guides at its end. Their routes
took about half of the wiring in the gap between records 1 and QP map 1, and about a third of
the nets that cross column C went the long way, most of them round its north end. The second
full route moved nets that the repair before it had left within their limits, and no repair
followed it. This run builds the fix in the global-route stage (commit 9c5d759) and repeats
the stage from release 1.2's tree checkpoint (``4_cts.odb`` and its parasitics from run
signoff-9, commit 9b12b39) with ``openroad -threads 4`` in a scratch folder, with the
environment that the make recipe gives it.

1. Fix
======

The stage now does the following.

- Each corridor net reserves one M6 track along its trunk, from its westmost to its eastmost
  pin, at the free track nearest its driver, as a routing obstruction. The 1,088 tracks
  across column C are 34.8% of M6 there. The router's M6 resources fell from 806,534 to
  516,211.
- The corridor nets are special nets from the first ``global_route`` to their guides, so no
  full or incremental route takes them. The incremental router marks the nets of every moved
  or resized cell dirty unless they are special, and it holds no entry for a net that the full
  route left out.
- ``estimate_parasitics -global_routing`` leaves a net without a route unannotated, so each
  corridor net is estimated from placement with M6's resistance and capacitance after every
  such estimate. Their loads then read 169.3 ps of slew at worst, against 181.6 ps with the
  tree stage's parasitics, which use the platform's mean signal values.
- The corridor nets stay locked in the hold repairs of this stage. Release 1.2 put 24 buffers
  on them here (22 in front of a repeater), on routes that the stage then discarded.
- The strip under statistics 1, between the macro and the die's edge, is blocked on M2, M4
  and M6 by obstructions. A region adjustment there changed no route in the second trial,
  since it leaves a region's first and last rows of tiles at full capacity.
- After the last sizing, ``repair_design`` with the first repair's margins (20% on slew and
  capacitance, SLVT left out) runs between ``global_route -start_incremental`` and
  ``-end_incremental``, with ``detailed_placement``. The stage then stops when an ordinary net
  is over its slew or capacitance limit on the global-route parasitics, and lists the worst
  pins.
- At the end the obstructions are destroyed, the corridor nets are ordinary nets again, and
  they get their straight guides as before.

``make crossing-report`` (``scripts/crossing_report.tcl``) counts the nets with pins on both
sides of column C by the place where their guides cross its middle line, and lists the nets
that round an end, that is, cross there with no pin in that end's rows. It runs after the
stage in ``make global-route``.

2. Results
==========

Three trials ran. Trial 1 had the fix without the strip and left 18 nets round an end of
column C, 14 of them under statistics 1. Trial 2 added a region adjustment of the strip and
gave the same routes to the micron. Trial 3 is the committed stage, and a repeat from the
files of commit c9b59cf wrote a ``5_grt.odb`` equal to it byte for byte. The figures of release
1.2 are from its ``5_grt.odb`` and stage log. A repeat of that stage at 4 threads from the same
checkpoint gave the same log lines up to its corridor guides in 535 s. It wrote no database,
since its script was edited while it ran. The table compares release 1.2 with trial 3.

===============================================  ========================  ========================
Figure                                           Release 1.2 (signoff-9)   grt-10, trial 3
===============================================  ========================  ========================
Extra iterations, first and second full route    11, 14                    3, 3
Overflow after each route                        0                         0
Wire length of the first full route              621,868 um                429,141 um (corridor out)
Nets across column C (corridor apart)            417                       396
Through the gap of records 1 and QP map 1        59 (32 detoured)          72 (21 detoured)
Through the gap of statistics 1 and records 1    39 (9 detoured)           44 (8 detoured)
Over a macro on M6                               274 (66 detoured)         271 (19 detoured)
At the north end, at the south end               44, 4                     10, 0
Nets that round an end                           39 (35 north, 4 south)    4 (north)
Reset nets across column C, round an end         16, 7                     16, 0
Ordinary nets over their slew or cap. limit      6 (worst 461.4 ps)        0
Worst slew, any net, SS                          466.9 ps                  254.4 ps
Setup WNS, TNS at the end of the stage           +0.8 ps, 0                +0.5 ps, 0
Hold WNS at the end of the stage                 +4.0 ps                   +6.0 ps
Cells added by the stage                         1,215                     908
Buffers on corridor nets added by the stage      24                        0
Shift setup from ``core_rst_n``, 1,176 ps        -14.8 ps                  +66.0 ps
Stage time at 4 threads                          535 s                     316 s, 361 s repeated
===============================================  ========================  ========================

A net counts as detoured when its guides are longer than 1.25 times its pins' half perimeter
plus 10 um (floorplan document, section 4.1). A net with several crossings counts at each.
The slew figure of release 1.2 is from its own stage report, where the corridor nets still
had their global routes. On its final guides its worst ordinary net read 461.4 ps. The
shift-mode figures come from one session on each ``5_grt.odb``, with the global-route
parasitics estimated from its guides and the SDC of the shift mode. Sign-off read +38.7 ps for
release 1.2, so this view reads about 53 ps low. At 1,111 ps the bound falls by 65 ps, which
leaves +1.0 ps in this view. Stage lines of trial 3::

    route: 2176 corridor nets out of global routing, 1088 reserved M6 tracks across column C of 3122 (34.8%)
    [INFO GRT-0018] Total wirelength: 429141 um
    route: slew and capacitance repair on the final routes added 0 cells
    route: global route, after repair: setup WNS 0.5 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps
    route: worst slew on the final global routes 254.35 ps at _69564_/B2, limit 320.00 ps
    route: corridor loads on straight estimates, worst slew 169.3 ps, worst hold slack 16.8 ps, 20 under the 18 ps hold margin
    route: final global routes: 0 nets over their slew or capacitance limit at 0 pins, 0 pins on held nets

The nets of trace-1 now cross straight, all through the gap of records 1 and QP map 1. The
reset nets ``net14367`` and ``net13523`` have 41.6 um and 61.6 um of guides (136.2 um and
91.2 um in release 1.2), ``net13854`` has 137.9 um (230.3 um), and ``_04005_`` and
``_00638_``, the worst two of the six nets over the slew limit in release 1.2's guides, have
67.3 um and 96.3 um (153.9 um and 176.1 um). The four nets that still round the north end
(``net13441``, ``net13440`` and two leaf nets of the ``issue_clk`` tree) have their highest
pins 4.7 to 5.9 um below the top of QP map 1, and the gap lies about 40 um lower. Their guides
are at most 1.34 times their pins' half perimeter. No report asks for a wider gap.

The limit check was run once on release 1.2's ``5_grt.odb``, with the parasitics estimated
from its guides. It failed as it must::

    check: release 1.2 guides: 6 nets over their slew or capacitance limit at 17 pins, 0 pins on held nets
    check: release 1.2 guides: max slew 461.41 against 320.00 at _73024_/A, net _04005_
    Error: check_before.tcl, 9 check: release 1.2 guides: 6 nets over their slew or capacitance limit

3. Not checked
==============

No detailed route, extraction or sign-off was run on the trial, so the figures above are
global-route figures. The corridor's estimate uses the platform's M6 values (11.9 ohm/um),
while the routed corridor of run signoff-3 read 18.3 ohm/um on average. Its slew at
sign-off is judged by ``make corridor-report`` as before. Twenty corridor loads end the stage
between +16.8 and +18 ps of hold, under its 18 ps margin, and they rest on the tree stage's
repair and on the ECO stage's threshold swaps. A later session on the trial's ``5_grt.odb``,
with the global routes read back from the guides and the same M6 estimate, reads 26 such
loads, the worst +9.5 ps at ``rank2_q[0]``, ``[2]`` and ``[4]``. Read back from their straight
guides alone, the corridor nets get no parasitics at all (708 ``EST-0026`` warnings, as on
release 1.2's database), so any later view of this checkpoint must estimate them the same
way. The hold of these paths after detailed routing was not measured. The via stacks of the
corridor's pins take no router capacity in this scheme. The shift-mode setup of the reset
paths at 1,111 ps (design review, finding G2) was read in the global-route view only, not in
sign-off. The congestion report files were not written, since no route ended with overflow.
