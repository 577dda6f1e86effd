========================================================
spares-1: spare-cell islands ahead of detailed placement
========================================================

The routed database of the next release is to take a metal-only functional change, which
can only wire cells that are already placed. The spares stage adds 26 islands of spare cells
to the global placement (floorplan document, section Spare cells), and the detailed
placement step now starts from its checkpoint ``3_2_spares``.

1. Run
======

``make place LAYOUT_THREADS=4 NUM_THREADS=4`` on the build of release 1.1 (run signoff-8,
commit 649c89a), with the spares stage of commit 341fd52. The thread count is part of the
stage settings, so the floorplan, grid and global placement ran again at 4 threads. The
global placement came out equal byte for byte to that of signoff-8, so the figures below
differ by the spares alone. A report target run without the thread setting rebuilt the chain
at the default 8 threads, and a last ``make place`` at 4 threads followed a change that left
the stage's output alone. All three builds gave the same ``3_1_place_gp``, ``3_2_spares`` and
``3_place`` byte for byte. The stage and the report printed::

    3_2_spares: 48 s
    spares: 26 islands, 714 cells (574 gates, 88 flops, 52 ties), 644 cells moved, 373.7 um in all, largest 1.94 um
    3_place: 83 s
    spare_report: 714 spare cells (88 flops) in 26 islands, 1.52% of 46825 placed logic cells
    spare_report: PASS  islands            26 of 26 complete
    spare_report: PASS  distance           largest 31.6 um against 55.0 um, from _51612_ at (92.5, 167.5)

Every island holds its planned cells within 2.6 um of its centre. The farthest cell stands
at the west edge of channel 2, beside QP map 1 of column C. The floorplan check passed on
``3_place.odb``, with 7,278 scan flops tied for stitching and 88 spare flops apart.

2. Figures
==========

The placement summary of signoff-8 and of this run are compared below.

=================================  ==================  ==================
Figure                             signoff-8           spares-1
=================================  ==================  ==================
Worst setup slack, SS              +35.1 ps            +35.4 ps
Total negative slack, SS           0                   0
Record write loop                  +386.4 ps           +386.2 ps
Standard cells (ties aside)        46,825              47,487
Utilization                        53.1%               53.4%
Cells moved before repair          none                644, 373.7 um
Largest move before repair         none                1.94 um
Detailed placement displacement    3.1 um, 1.8 um max  3.1 um, 1.8 um max
HPWL before mirroring              420,200.6 um        420,708.1 um
Repair buffers                     3 in 2 nets         3 in 2 nets
=================================  ==================  ==================

The 662 added cells are the spare gates and flops, the ties being counted apart. The
legalizer that makes room for the islands moves 644 cells by 0.58 um on average, and wire
length grows by 0.12%. Setup slack is unchanged within the noise of repair.

3. Checks
=========

``make test-spare-report`` removed the 33 cells of island i07 and the report failed on it::

    spare_report: FAIL  islands            1 of 26 incomplete: {i07 missing}
    test-spare-report: PASS, the placement without island i07 was rejected

A copy without islands i10 to i25 also failed the distance, at 170.3 um from a port buffer
in the north-east corner. ``make test-scanshift`` passed its clean netlist, which now holds
one spare flop, and failed each of its five planted netlists, among them a spare flop on a
chain (``spare flop spare_i00_sdfh_1 is on chain 0``), a spare flop with SE on ``scan_en``
and a plain scan flop off the chains.

4. Not checked
==============

The run stopped at ``3_place.odb``. Scan stitching, the clock tree with the 88 spare flops
as sinks, routing, the ECO stage, ``make scanshift`` on a final netlist and ``signoff run``
(equivalence and the logic checks with the spare cells) were not run, nor
``make spare-report`` on a final database, where fill counts as free sites.
