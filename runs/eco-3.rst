===========================================================
eco-3: first complete ECO, setup miss and checker markers
===========================================================

The edit, route and final steps of the ECO script (commit 811e888) ran by hand on the final
database of run signoff-9 at 4 threads: 6 s, 2 min 3 s (3.7 GB) and 20 s. The final step
encoded the 36 wires into ``eco_edit.odb`` and wrote ``6_final.odb``, DEF and GDS. The
spares came from three islands, each taken from the island nearest the mean place of the
cells that it connects::

    spare_i13_xnor2_1  XNOR2x1  i13  60.86 151.60     (bits 0 to 2)
    spare_i12_xnor2_1  XNOR2x1  i12  39.58 151.60     (bits 3 to 5)
    spare_i15_xnor2_1  XNOR2x1  i15  65.99 183.47     (bits 6 to 8)
    spare_i13_and4_1   AND4x1   i13  61.37 150.25     (bits 0 to 3)
    spare_i13_and4_2   AND4x1   i13  61.37 151.60     (bits 4 to 7)
    spare_i15_and4_1   AND4x1   i15  65.85 182.66     (bit 8, entry valid)
    spare_i15_inv_1    INVx1    i15  66.12 182.66

``signoff run`` of the ECO configuration, with every check but the function group
(``build/signoff/eco_t1``), passed frozen (14 of 14, ``cells_added`` to ``cells_resized`` all
0, ``nets_rerouted`` 36), equiv (6 of 6), rtl (7 of 7, 59 of 24,337 points on random
cycles), structure, crossings, placement, grid, lvs, power, ir, parasitics, electrical,
corners, clocks, sdc, constrained, exceptions and macros. It failed two checks::

    fail setup/func/SS: -0.022406 ns (at least 0), u_membership.qp_q[1]$_DFFE_PP_/QN to
         u_membership.u_rejected_gate.u_icg/ENA; 1 of 15556 endpoints miss
    fail rules/Corner_Spacing/M3: 10 in .../routing/violations.txt: _09193_ and
         eco_leave_refused at 66.195 169.530 um, ...

The setup path runs from the QP-map entry select through the entry cell of bit 7 (57.8,
149.3 um) up to the XNOR2 in i15 (35 um), back down to the AND4 in i13 (33 um), up again to
the last AND4 in i15 (33 um) and down to the ``reject`` AO21 (17 um). The x1 spares drive
8.5 to 12 fF there, with slews of 140 to 195 ps:

=======================  ==========  ==========
Stage                    Delay (ps)  Slew (ps)
=======================  ==========  ==========
Entry cell of bit 7      92.2        193.3
XNOR2, i15               96.7        162.3
AND4, i13                123.4       141.7
AND4, i15                69.6        23.8
INV, i15                 33.4        51.8
=======================  ==========  ==========

The flow's own timing of the new paths, on extracted parasitics, gave the same -22.4 ps as
sign-off. The picking rule was at fault, not the logic: the nine bits need nine XNOR2 cells,
each island holds three, and the bits of one AND4 landed in two islands 33 um apart.

The 19 routing markers (corner spacing on M2, M3 and M4, end-of-line on M4) all lie between a
touched net and a held one. The router in the scratch session reported 0 violations,
because it does not apply these rules against special wires. Both faults are fixed in
eco-4.
