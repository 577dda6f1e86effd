=====================================================
revtie-1: revision ties beside a spare island, trial
=====================================================

Revision B drives each bit of its revision register from a tie cell of its own, placed
beside a spare island (floorplan document, section 8.7). The RTL with the register was not
built yet, so the placement was tried on release 1.2's databases with eight existing tie
cells standing in for the revision ties.

1. Run
======

The spare stage of commit 700ae53 ran on the ``3_1_place_gp.odb`` of release 1.2 (run
signoff-9, commit 9b12b39) with
``REVISION_TIE_PATTERN='u_membership.u_command_buffer.u_macro_4[0-7]'``, eight ``TIELOx1``
cells that the floorplan's tie split gave to eight pins of the command buffer macro. The
detailed placement and scan stages followed with the same setting, on 4 threads. The spare
stage of the parent commit, run on the same input, gave a ``3_2_spares.odb`` equal byte for
byte to that of signoff-9, so the figures below differ by the revision ties alone. The stage
printed::

    spares: revision ties beside island i15, 9.7 um from the centre of their 8 loads at (59.4, 186.8)
    spares:   u_membership.u_command_buffer.u_macro_40     TIELOx1_ASAP7_75t_R  (67.47, 184.54), 1.31 um from the island centre
    spares:   u_membership.u_command_buffer.u_macro_47     TIELOx1_ASAP7_75t_R  (66.50, 185.62), 1.42 um from the island centre
    spares: 26 islands, 714 cells (574 gates, 88 flops, 52 ties), 645 cells moved, 376.8 um in all, largest 1.94 um

Without a pattern the stage stopped on the same input::

    spares: 0 revision tie cells match *g_revision_bit*u_tie*u_cell*, 8 expected

2. Figures
==========

The figures of release 1.2 and of the trial are compared below.

=================================  ==================  ==================
Figure                             signoff-9           revtie-1
=================================  ==================  ==================
Cells moved by the legalizer       644, 373.7 um       645, 376.8 um
Largest move                       1.94 um             1.94 um
Worst setup slack, SS, placed      +35.4 ps            +35.4 ps
Record write loop                  +386.2 ps           +386.2 ps
Standard cells                     47,487              47,487
Utilization                        53.4%               53.4%
Chain lengths after stitching      809 to 810, 802     809 to 810, 802
Tie cells removed at stitching     7,287               7,287
=================================  ==================  ==================

The spare report on the placed database found the 26 islands complete, no spare used, the
largest distance 31.6 um, and the eight ties in island i15 at 1.31 to 1.42 um from its
centre and 0.16 to 2.00 um from ``spare_i15_tiehi``. The same report on the scan stage's
database found the eight ties under their own names at the same places, so the tie split of
that stage left them whole.

3. Checks
=========

``make test-spare-report`` on the trial's placed database rejected all three planted copies.
In the third, the report gave::

    spare_report: revision ties matching u_membership.u_command_buffer.u_macro_4[0-7], 7 found
    spare_report: PASS  islands            26 of 26 complete
    spare_report: PASS  used               0 used, none with an input open or a second driver
    spare_report: FAIL  revision           2 faults: u_membership.u_command_buffer.u_macro_40 13.3 um from i15, 7 of 8 found

The floorplan stage of the new commit, run on release 1.2's netlist, wrote a
``2_floorplan.odb`` equal byte for byte to that of signoff-9. With the pattern set to
``_74257_``, the netlist's one ``TIELOx1``, that cell kept its 69 loads through the tie
split and lost dont_touch afterwards.

The clock tree stages and global and detailed routing then ran on the trial with the same
setting, on 4 threads (detailed routing 4,383 s, 0 violations left). The report on the
routed ``5_route.odb`` found the eight ties at the same places, each output pin on M1 with
one preferred access point, and every island complete::

    spare_report: u_membership.u_command_buffer.u_macro_43     low    i15        1.36 spare_i15_tiehi        0.16 M1/1       M1,M2,M3,M4,M5,M6 net42 (1 loads)
    spare_report: PASS  revision           8 of 8 found, largest 1.4 um from an island against 10.0 um

The trial nets climb to M4 to M7 because their loads are macro pins. The nets of the revision
ties end on standard cells of the register block.

4. Not covered
==============

The trial ties are ``TIELOx1`` alone and stand at the north end of channel 1. In release 1.2
the register block's cells centre at (45.1, 135.4) um, between islands i10 and i12, so the
revision B ties may go to another island. The trial ran at 4 threads where signoff-9 ran at
8, so its routed figures are not compared with signoff-9's. The repair, finish and sign-off
stages did not run, and no metal-only change of a bit was made.
