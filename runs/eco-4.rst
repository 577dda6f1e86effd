==========================================================
eco-4: spares beside the entry cells, checker keep-outs
==========================================================

Two fixes followed eco-3. The edit step builds a bit match from a NAND2 and an OAI21 of the
same island once the island's three XNOR2 cells are used, since OAI21(a, b, NAND2(a, b)) is
XNOR(a, b). The nine bits then stay in islands i13 (five bits, beside the entry cells) and
i12 (four bits, 20 um west), with bits 0 to 3 and 5 to 8 in one AND4 each and bit 4 in the
last AND4 (plan section 11.3). The final step runs the router's checker over the area of the
touched nets, with every net a plain net. A marker on a touched net becomes a keep-out
(an obstruction on its layer) for another round of the route step, and make repeats the two
steps up to four times.

The steps ran by hand on the final database of run signoff-9 at 4 threads, with 16 spares
and 40 touched nets. The first round left 8 markers on touched nets and the second none::

    leave_record: marker Corner Spacing on M2 at 38.5520 150.5160
    leave_record: marker Lef58SpacingEndOfLine on M4 at 52.8490 150.4800
    ...
    leave_record: 8 checker markers on touched nets
    leave_record: 7 keep-outs from earlier rounds
    [INFO DRT-0199]   Number of violations = 0.
    leave_record: no checker marker on a touched net

The checker took 26 s over the area (4.8 GB). The touched nets of the second round use M2
to M5 only:

=======  ==================  ==================
Layer    Base (um, vias)     ECO (um, vias)
=======  ==================  ==================
M2       43.5                126.1
M3       153.5               304.8
M4       6.4                 167.4
M5       3.1                 38.7
VIA12    175                 188
VIA23    266                 548
VIA34    19                  251
VIA45    2                   80
=======  ==================  ==================

The flow's timing of the paths through the new logic, on extracted parasitics::

    leave_record: func setup SS worst slack +82.9 ps, u_membership.qp_q[1]$_DFFE_PP_/QN to
                  u_membership.u_rejected_gate.u_icg/ENA
    leave_record: func hold FF worst slack +140.0 ps, u_membership.word_q[15]$_DFFE_PP_/QN to
                  u_membership.state_q[2]$_SDFFE_PP0P_/D

``signoff run`` of the ECO configuration on this layout, with the revision 1.3 bench
(``build/signoff/eco_t3``), passed every check but ``record``, which had no recorded row for
the ECO yet: frozen 14 of 14, equiv, rtl, bench 16 of 16, coverage, mutants, gatesim 24 of
24, routing 6 of 6, drc, lvs, slack, electrical, clocks, ir, power and goals. The figures
are compared with release 1.2 below.

==================================  =================  ===============  ===============
Figure                              signoff-9 (base)   eco-3            eco-4
==================================  =================  ===============  ===============
Spares used                         0                  13               16
Nets rerouted                       0                  36               40
Setup slack, func SS / shift SS     +12.0 / +38.7 ps   -22.4 ps (func)  +13.0 / +38.7 ps
Hold slack, FF / TT / SS            +7.7 / +16.4 /     +7.4 ps (FF)     +7.8 / +16.1 /
                                    +28.8 ps                            +28.4 ps
Routing markers, DRC rules          0, 0               19, 2 rules      0, 0
Power on the workload               62.25 mW           62.25 mW         62.25 mW
==================================  =================  ===============  ===============

The worst setup and hold paths of the layout are those of the base: ``rate_ready`` into
``u_splitter.g_beat[0].data_q[9]`` for setup (+12.0 to +13.0 ps) and
``u_membership.qp_q[8]`` into ``u_engine.op_qp_q[8]`` for hold at TT (+16.4 to +16.1 ps).
Neither path runs through a touched net, and why their slack moved was not traced.
