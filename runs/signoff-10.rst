==========================================================
signoff-10: release 1.3, the base rebuilt and the ECO
==========================================================

``make -k signoff NUM_THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean clone with an empty
``build/`` folder, with ``signoff/pending`` empty. It builds and signs off the base layout,
then builds the ECO revision from the base's ``6_final.odb`` and signs it off.

The make started at commit ddb444e at 18:20. During its detailed route an error was found
in the recipe of the ``eco`` target (commit 0c0ebe9: a ``foreach`` over the multi-line step
macro, which GNU make cannot expand, seen in the second build below). The make had read its
makefiles at the start, so it was stopped, the detailed-route process left to finish, and the
same command started again at 0c0ebe9 in the same folder once the route had ended. Every
stage's inputs were unchanged by the content stamps, so no stage ran twice: the second make
began with the repair stage after routing. Before the ECO stages the clone moved to commit
aa88366, which adds the bench cases of run bench-eco-3. No base stage input differs between
the three commits. The commits after aa88366 change only records, documents and the README.

1. Base
=======

Every checkpoint from ``1_synth.v`` to ``6_final.odb`` and ``6_final.def`` equals that of run
signoff-9 (release 1.2, commit 9b12b39), compared byte for byte. ``5_route.spef`` differs
only in its ``*DATE`` line, and ``6_final.gds`` only in the date fields of its 176 library
and structure headers. The base sign-off read the same 100 figures as signoff-9, all equal
but the RTL simulation time::

    SIGNOFF PASS samtsel_ccr: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

Every own check of the base passed, as in signoff-9.

The own checks ran in the same make: four-state on the RTL, the synthesized netlist and the
final netlist (0 unknown in 13,944 core samples), the scan shift (9 chains, 0 mismatches in
2,487 cycles), the cell audit (AUDIT PASS), the floorplan check, the clock report, the hold
census (4,654 buffers), the corridor report (0 of 3,288 loads over 260 ps), the hold-loss
report, the spare report (0 used, 714 left) with both its planted cases, and check-views
with its six planted views. The audit rewrote ``doc/vt_mix.rst`` with this run's commit;
the committed copy, of run signoff-9, describes the same database and was kept.

2. ECO revision
===============

``make eco`` ran the ECO script on the base ``6_final.odb``. The edit step found the nets of
plan section 11.2 under the same names, picked 16 spares from islands i13 and i12 and
touched 40 nets. The route and final steps needed two rounds, as in trial eco-4: 8 checker
markers on touched nets in the first and none in the second::

    eco_edit: 7 s
    eco_route_1: 91 s
    leave_record: 8 checker markers on touched nets
    eco_route_2: 90 s
    leave_record: no checker marker on a touched net
    eco_final_2: 33 s

The ECO database equals that of trial eco-4. The layer report of the touched nets gives
M2 43.5 to 126.1 um, M3 153.5 to 304.8 um, M4 6.4 to 167.4 um and M5 3.1 to 38.7 um, with
no wire or via above M5. The timing step gave the worst paths through the new logic::

    leave_record: func setup SS worst slack +82.9 ps, u_membership.qp_q[1]$_DFFE_PP_/QN to
                  u_membership.u_rejected_gate.u_icg/ENA
    leave_record: func hold FF worst slack +140.0 ps, u_membership.word_q[15]$_DFFE_PP_/QN to
                  u_membership.state_q[2]$_SDFFE_PP0P_/D

``signoff run signoff/samtsel_ccr_eco.toml`` ended::

    SIGNOFF PASS samtsel_ccr_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
    faults, record

Frozen passed 14 of 14 against the base ``6_final.odb`` (ports, pins, pin order, outline,
base layers, clock tree, and M6 to M9 with V5 to V8 unchanged), with ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` 40.
Equiv passed 6 of 6 (the final netlist against the resynthesised patched RTL) and rtl 7 of
7 (59 of 24,337 points on random cycles, as for the base). The revision 1.3 bench passed 16
of 16 items, coverage 99.7% of lines and 99.2% of branches, mutants 28 of 30 and 19 of 20,
gate simulation 24 of 24. The own checks on the ECO layout all passed:

===========================  =========================================================
Check                        ECO layout
===========================  =========================================================
Four-state, final netlist    0 unknown in 13,924 core and 6,548 fabric samples
Scan shift                   9 chains, 0 mismatches in 2,487 cycles, 88 spare flops apart
Check-views                  PASS, every view held to the ECO database
Clock report                 PASS; clock-pin slew 38.5 ps at TT; port registers 48.0 ps
                             from their mean at SS
Hold census                  4,654 buffers (port 2,976, scan 1,122, register 376, other
                             180), as in the base
Corridor report              186.7 ps worst load, 0 of 3,288 over 260 ps
Spare report                 16 used, 698 left, 26 islands with gates and flops left,
                             largest distance 32.6 um
===========================  =========================================================

The margins against release 1.2 are compared below, from the two sign-off runs.

==================================  =====================  =====================
Figure                              Base (signoff-10)      ECO (signoff-10)
==================================  =====================  =====================
Setup slack, func SS / shift SS     +12.0 / +38.7 ps       +13.0 / +38.7 ps
Hold slack, FF / TT / SS            +7.7 / +16.4 / +28.8   +7.8 / +16.1 / +28.4
                                    ps                     ps
Clock-pin slew, TT                  38.5 ps                38.5 ps
Port registers from their mean, SS  47.9 ps                48.0 ps
Worst signal slew, SS               317.5 ps               317.5 ps
Static IR drop                      2.69%                  2.69%
Power on the workload, leakage      62.25 mW, 1.319 mW     62.25 mW, 1.319 mW
Wire length                         515,136 um             515,555 um
==================================  =====================  =====================

The make ended with status 0 at 20:54.

``signoff run --release`` on both layouts (signoff-10r) gave the results below.

::

    SIGNOFF PASS samtsel_ccr: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults
    SIGNOFF PASS samtsel_ccr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
    faults

The record check passed 19 of 19 figures for each, against the rows that this run wrote to
``runs/signoff.csv``. Both release runs ran at the same time as a CI run of commit d56d7e5
(``.ci/run`` with an empty HOME, 998 s, passed).

3. Second build
===============

A second clean clone (commit b2e21f8 for the base, which has the same stage inputs) built the
base with every checkpoint equal to signoff-9, then moved to commit 925629d, and later
0c0ebe9, and ran ``make eco``. Its ECO ``6_final.odb``, ``6_final.def``, the routed wires
of the touched nets and the resynthesised netlist equal those of this run, and its GDS
differs only in date stamps. The ECO database also equals that of trial eco-4, which ran the
steps by hand at 4 threads on the signoff-9 database.

4. Not checked
==============

The make was not one uninterrupted run, as the first paragraphs say. The ECO's views were not read
by a level above. The new spare logic's function in test mode is covered by the scan shift
and by the sign-off's equivalence in functional mode only. The Vt mix of the ECO layout was
not regenerated, since the change adds no cell and changes no master.
