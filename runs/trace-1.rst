=====================================================
trace-1: the detour across column C in release 1.2
=====================================================

Two figures of release 1.2 (run signoff-9, commit 9b12b39) had no known cause. The worst
signal slew rose to 317.5 ps at SS (286.8 ps in release 1.1, run signoff-8, commit 649c89a),
on net ``net13854``, and the worst shift-mode setup slack, on the one-period bound of
``core_rst_n``, fell from +102.9 to +38.7 ps. Both come from one change in global routing.
In signoff-8, 25 ordinary nets crossed column C through the gap between records 1 and QP
map 1. The second full global route of signoff-9 sent them across elsewhere, 23 of them the
long way, most around the north end of the column. ``net13854`` is one of them, and the
reset path crosses the column on two others.

This run read the databases, logs and sign-off reports of both builds. It repeated the
global-route stage of each build from its tree checkpoint with the flow of its own commit,
and repeated the second global route of signoff-9 with four changes. Every repeat ran at 4
threads in a scratch folder, with a wrapper around ``global_route`` that saved the guides
of every net after each call. Timing was read with OpenSTA on the sign-off layouts and
parasitics, at SS, as sign-off reads them, and gave sign-off's slacks to 0.1 ps. No build
database was written.

1. The route of net13854
========================

The net joins the placement buffer ``place13855`` (``BUFx6f``, at 93.67, 130.28 um, on the
west edge of channel 2) to four loads in channel 1 (x 58.2 to 62.2 um, y 30.9 to 53.3 um).
Its cells stand at the same places in both builds, from the tree checkpoint to the final
database. Column C leaves a 4 um gap between records 1 (top at 131.14 um) and QP map 1
(bottom at 135.17 um), at the height of the driver. In signoff-8 the net runs north on M3
along the west halo of column C and crosses the gap on M2 at y 132.4 um. In signoff-9 it
enters the gap on M4, climbs over QP map 1 on M5 and M7, crosses the column on M4 at
y 177.95 um, just north of the macro, and returns south along the east halo on M5 and M3.
The routed DEF and the sign-off parasitics give the figures below.

==========================================  ==================  ==================
Figure                                      signoff-8           signoff-9
==========================================  ==================  ==================
Routed length                               141.9 um            232.7 um
M2, M3, M4                                  26.8, 104.7, 10.4   7.7, 117.4, 25.8
M5, M6, M7                                  0, 0, 0             46.5, 4.3, 31.0
Global-route guides, wire length            139.1 um            230.4 um
Routed wire outside the net's own guides    1.3 um              2.3 um
Wire capacitance, SS                        21.2 fF             33.5 fF
Slew at ``_70651_/A``, SS                   187.7 ps            317.5 ps
==========================================  ==================  ==================

The detailed router followed the guides, and only via stubs and pin access lie outside them.
The decap stage kept the guides. Every one of the 499,020 guides of ``5_decap.odb`` equals
that of ``5_grt.odb``, so decap had no part in the route.

2. The reset path
=================

The worst shift-mode setup endpoint of signoff-9 is ``u_timer_scan.entry0_q[7]/D``, at
+110.5 ps in signoff-8. Its path has the same cells, masters and fanouts in both builds.
The bound is ``set_max_delay 1176 -ignore_clock_latency`` from the reset ports, so no clock
arrival enters the path and no clock gate lies on it, and the change of the clock gates'
shift-mode arc in the restricted libraries does not reach it. Sign-off timed the same
16,838 setup endpoints, 401 of them from ``core_rst_n``, and 16,371 hold endpoints in the
shift mode at SS in both runs. The stages that changed by more than 1 ps are listed below.
The other 23 stages sum to +0.9 ps, and the setup time to +0.2 ps.

==============================  ===========================  ==========  ==========  ========
Stage                           Net and load                 signoff-8   signoff-9   Change
==============================  ===========================  ==========  ==========  ========
``load_slew14369`` ``BUFx2``    ``net14367``, 7.4 / 20.6 fF  38.7 ps     54.4 ps     +15.7 ps
``wire14368`` ``BUFx3``         input slew 45.5 / 134.9 ps   38.9 ps     76.6 ps     +37.8 ps
``_55985_`` ``NOR2x1``          ``_20819_``, 3.1 / 4.6 fF    53.6 ps     62.9 ps     +9.3 ps
``_44329_`` ``AND2x2``          input B on ``net13523``      62.8 ps     65.4 ps     +2.6 ps
``_55986_`` ``AO221x1``                                      49.4 ps     51.4 ps     +2.0 ps
``_55826_`` ``NOR2x1``                                       30.7 ps     32.3 ps     +1.7 ps
``_44328_`` ``NAND2x1``                                      60.3 ps     61.9 ps     +1.6 ps
Slack                                                        +110.5 ps   +38.7 ps    -71.7 ps
==============================  ===========================  ==========  ==========  ========

``net14367`` runs from channel 1 (67.07, 124.61 um) to channel 2 (92.38, 124.61 um). In
signoff-8 it crossed column C through the same gap (41.7 um routed, M2 25.2 and M3 16.1 um).
In signoff-9 it climbs over records 1 and QP map 1 to y 175.3 um and comes back (130.5 um
routed, M5 103.6 and M6 20.5 um), and the slew at ``wire14368/A`` reads 134.9 ps falling and
162.6 ps rising (45.5 and 56.0 ps in signoff-8). ``net13523``, from ``place13524`` in
channel 2 to ``_44329_/B`` in channel 1, left the gap for the north end of the column too
(90.6 um routed against 62.3 um). The
route of ``_20819_``, at the north-west corner of column C where the long routes now pass,
is 20.2 um in both builds, so its 1.4 fF are taken to be coupling. That was not traced. The
endpoint of signoff-8, ``u_engine.op_read_q[0]/D``, fell from +102.9 to +44.1 ps on the
same two detoured nets.

3. Global routing repeated
==========================

The global-route stage calls ``global_route`` four times: a full route, a second full route
after the repair at global route, and two incremental routes after the hold buffers and the
last sizing. Both repeats gave the guides and instances of their build's ``5_grt.odb`` byte
for byte. The guide length of the two nets after each call is listed below.

==============================  =======================  =======================
Global route                    signoff-8                signoff-9
==============================  =======================  =======================
First full route                140.3 um, 42.8 um        139.1 um, 46.2 um
Second full route               139.1 um, 41.6 um        230.4 um, 136.3 um
Incremental routes              unchanged                unchanged
==============================  =======================  =======================

The first figure is ``net13854`` and the second ``net14367``. Both nets were straight when the
repair at global route read the parasitics and fixed slew and capacitance. The second full
route moved them, and no later step repairs slew. That route needed 14 extra iterations in
signoff-9 and 4 in signoff-8::

    signoff-9  [INFO GRT-0102] Start extra iteration 14/50
               [INFO GRT-0018] Total wirelength: 628339 um
    signoff-8  [INFO GRT-0102] Start extra iteration 4/50
               [INFO GRT-0018] Total wirelength: 604459 um

A net is counted as detoured below when its guides are longer than 1.25 times its pins'
half perimeter plus 10 um, as in floorplan document, section 4.1. Corridor nets and spare
tie nets are left out, and the pins are those of the repaired placement. Between 385 and 509
nets have pins on both sides of column C, and the detoured among them are counted apart.

==============================  ==================  ==================
Detoured nets, column C         signoff-8           signoff-9
==============================  ==================  ==================
First full route                434, 113 across C   452, 124 across C
Second full route               363, 56 across C    449, 135 across C
==============================  ==================  ==================

Column C therefore sends about 115 to 135 of its crossing nets the long way in every full
route of both builds except the second of signoff-8, which settled early. Which nets lose
the straight path changes from build to build. In the final guides, the 25 ordinary nets that
crossed the gap in signoff-8 cross elsewhere in signoff-9, 23 of them more than 20 um
longer, and the ordinary nets that cross at the north end on M2 and M4 rose from 12 to 29.

4. Congestion along the straight path
=====================================

The gap holds eight rows of routing tiles on M2 to M4 and no cell rows. A cut through its
middle (x 81.65 um) in the second full route reads as follows, in wires across the eight
tiles. The corridor nets' own global routes are counted, although the stage replaces them
with straight M6 guides at its end.

=========  =======================  =======================
Layer      signoff-8                signoff-9
=========  =======================  =======================
M2         76, 10 of them corridor  89, 37 of them corridor
M4         112, 80 corridor         116, 68 corridor
M3, M5     0, 0                     23, 19
M6         86                       88
=========  =======================  =======================

About half of the gap's M2 and M4 wires are corridor routes that the detailed router never
draws. The congestion map of the final guides shows the gap mostly at 85 to 100% on M2 and
M4 in both builds.

5. What changed around the path
===============================

The nearest spare islands, i11 (x 59.3 to 62.3 um, y 116.1 to 119.1 um) and i19 (x 105.9 to
108.7 um, same height), stand 12 um or more from the gap. The 52 spare tie nets carry
325.3 um of guides in all, none longer than 10.3 um, on M1 to M4 only. The stage gave its
straight guides to 2,176 nets, the corridor alone, so the tie-net fault of run grt-9t is not
in this build. The macros and the three soft placement blockages stand at the same places in
both builds. The second full route of signoff-9 was repeated with the changes below.

=============================================  ==========  ========  ========  ==============
Second full route, signoff-9                   Extra       Detoured  Across C  Guides of the
                                               iterations                      two nets (um)
=============================================  ==========  ========  ========  ==============
As built                                       14          449       135       230.4, 136.3
52 spare tie nets removed                      10          432       118       140.2, 43.9
714 spare cells and their tie nets removed     11          432       117       140.3, 56.5
Corridor nets left out of global routing       2           306       3         138.0, 27.9
As above, M6 capacity halved                   3           331       29        138.0, 41.6
=============================================  ==========  ========  ========  ==============

Removing the tie nets, 325 um of wire far from the path, puts both nets back on the straight
path but leaves 118 detoured crossings. The spares do not block the path. Any change of the
netlist changes which nets lose it. Leaving the 2,176 corridor nets out of the router removes
most detours across column C, and still does with the M6 capacity halved, which stands for
the third of its tracks that the corridor takes. The corridor nets were marked special for
this, so these two rows try the idea and are not a flow.

6. Cause and fix
================

Column C is crossed through one 4 um gap on M2 to M4 and over the macros on M5 to M7. In
three of the four full global routes of the two builds, about a third of the nets that cross
it took long routes. About half of the gap's wiring in the router is the corridor's own global
routes, which the stage then replaces. The second full route, after the repair at global
route, is not followed by any slew repair. In signoff-9 it settled differently and moved
``net13854`` and ``net14367`` off the gap. The spare islands changed the netlist, and with it
the outcome of that route, but neither they, the decap nor a blockage stand in the way.

The stage's own report lists the result. ``5_grt.rpt`` of signoff-9 holds 42 slew
violations on the global-route parasitics, on 25 corridor nets (replaced by their guides) and
6 ordinary nets, all crossing column C and all lengthened by the second route. That of
signoff-8 holds none::

    _51772_/A                             320.00  466.86 -146.86 (VIOLATED)
    _73024_/A                             320.00  461.41 -141.41 (VIOLATED)

The ECO found two nets over the limit on its own extraction, ``_04005_`` of the six and
``net12593`` (guides 206.4 um against 99.2 um), both detoured across column C, and gave their
drivers a faster twin (``eco: 2 nets over their slew or capacitance limit``, none in
signoff-8). Sign-off read the other five of the six inside the limit, among them
``net13854`` (317.5 ps) and ``_00641_`` (316.1 ps at ``place13805/A``, routed 175.7 um
against 80.8 um).

Both figures are inside their limits, so release 1.2 stands as built. The cause lies in the
global-route stage, which an ECO on the routed database cannot redo, so a fix changes the
base flow and is listed for a later release. It has two parts:

- The corridor nets are left out of global routing, with their M6 tracks reserved, since
  the stage writes their guides in any case.
- A slew and capacitance repair with the margins of the first repair follows the last
  global route, with an incremental route, and the stage stops when an ordinary net is still
  over its limit on the global-route parasitics.

7. Not checked
==============

The repeated routes with changes stopped after the second full route. No detailed route,
extraction or sign-off was run on them, and the corridor pin stacks near column C were not
reserved in the last two rows. The proposed fix was not built. The router's congestion at
each iteration was not recorded, since ``grt::set_congestion_report_iter_step`` wrote no file.
The added capacitance of ``_20819_`` was not traced.
