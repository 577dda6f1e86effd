=================================================
scan-1: every clock leaf whole in one chain half
=================================================

A scan link between flops on two different clock leaf nets sees the skew and the derate of
two tree branches, and the hold repair of the clock-tree stage buffers many such links. The
tree stage already ordered each chain half leaf by leaf, but every flop stayed in the half
where the stitch had put it. The halves are strips about 10 um wide and a leaf spans up to
20 um, so in the present build 695 of the 1,319 leaves lay in more than one half and 352 in
more than one chain. The record holdbuf-1 (section 4) estimated what whole leaves would save.

1. Change
=========

The scan-order section of the tree step moved to ``flow/scan_order.tcl``, whose procedure
``order_scan_chains`` is called at the same place in ``flow/cts.tcl`` (commit 7697ed7). It
reads the nine chains as stitched and gives each leaf to one half as follows.

- A leaf goes to the half that holds most of its flops. On a tie it goes to the nearest of
  those halves, measured as the summed distance from its other flops to the nearest flop of
  the half.
- Whole leaves then move between neighbouring chains of one clock, west to east, until the
  chains of that clock lie within 8 flops (one full leaf) of each other. Each move takes the
  leaf that adds the least distance per flop from the longer chain of the neighbouring pair
  with the largest difference. Chain 8 is the only chain on ``fabric_clk``, so its leaves
  only change halves.
- Within a half the leaves follow the mean course position of their flops, where a flop from
  another half counts at the position of the nearest flop of this one. Within a leaf the
  nearest flop comes next, as before.

Every SI pin leaves its net before any is connected again, because flops change chains. The
``scan_out`` gate of each chain moves to the chain's new last flop, as before. The step stops
with an error when a chain holds flops of two clocks, when the longest chain is more than 10%
longer than the shortest, or when a chain starts or ends on a synchronizer stage.

2. Runs
=======

The present flow (commit 46379df) and the change (commit 7697ed7) were each built from the
placed database to ``4_cts.odb`` with ``make build/samtsel_ccr/4_cts.odb BACKEND_THREADS=4``
in a copy of a clean build of 46379df. The thread count is part of the stage settings, so the
scan stitch ran again at 4 threads and gave the same chains as at 8. The hold buffers were
counted with ``make hold-report BACKEND_THREADS=4``, with ``HOLD_ODB`` set to ``4_2_cts.odb``
and to ``4_cts.odb`` and ``HOLD_STAGES`` limited to those two checkpoints, since global
routing was not run. A second build of each gave databases equal byte for byte (the tree
checkpoint of 46379df, all three checkpoints of 7697ed7).

The tree and repair steps of the change reported::

    cts: scan links between clock leaves, 4409 before reordering, 1310 after
    cts: leaves split over chain halves, 695 of 1319 before reordering, 0 after
    cts: chain lengths 809 810 809 810 809 810 809 810 802 before reordering, 814 812 810 807 809 808 808 808 802 after, 20 leaves moved for balance
    cts: 13259 um of scan links between flop origins before reordering, 20847 um after
    cts: hold repair added 6545 buffers
    cts: after repair: setup WNS 4.8 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps
    cts: shift hold repair added 4 buffers

"Before reordering" is the order of the stitch. The census of its ``4_cts.odb`` read::

    scan links with hold buffers, by the clock leaves of their two flops
    leaves                links      buffers   cts_repair    cts_shift        later
    cross                   321          465          465            0            0
    same                      0            0            0            0            0
    scan_in                   5           12           12            0            0
    all scan links: 7278, of which 1310 join flops on different leaves

3. Results
==========

The two builds at 4 threads compare as follows. The link length is the sum of the distances
between the origins of consecutive flops in ``scan_chains.txt``. Timing is that of the tree
stage with placement parasitics at both corners.

==========================================  ============  ============
Figure                                      46379df       7697ed7
==========================================  ============  ============
Scan links between flops on two leaves      2,102         1,310
Leaves split over more than one half        695           0
Leaves split over more than one chain       352           0
Chain lengths, ``core_clk``                 809 or 810    807 to 814
Chain length, ``fabric_clk``                802           802
Scan links between flop origins             19,567 um     20,848 um
Scan links with hold buffers                567           321
Hold buffers on scan links                  803           477
Hold buffers in all, ``4_cts.odb``          6,872         6,549
Setup WNS, functional, after repair         5.2 ps        4.8 ps
Hold WNS, functional, after repair          3.2 ps        4.6 ps
Hold WNS, shift, after repair               10.0 ps       9.9 ps
==========================================  ============  ============

The links across leaves fell to the least that whole leaves allow, one fewer than the leaves
of each chain. The hold buffers on scan links fell by 326 (41%) at the clock-tree stage, and
all hold buffers by 323 (4.7%). Among the scan buffers, 465 sit on links across leaves and 12
behind the ``scan_in`` buffers. No link within a leaf carries one. The links grew 6.5% in
length, since a leaf that straddled two halves now takes its far flops into one of them. The
longest chain is 814 flops against 810, so a shift takes four cycles more.

4. Checks
=========

``make scanshift`` needs the final netlist, which this run did not build. The netlist of the
change's ``4_cts.odb`` was therefore written with OpenROAD's ``write_verilog``, leaving out
tap and filler cells as the hand-off netlist does, and ``tests/scanshift/run.sh`` ran on it::

    SCANSHIFT chain 0: length 814, in phase, 1660 bits checked, 0 mismatches
    SCANSHIFT chain 3: length 807, inverting, 1660 bits checked, 0 mismatches
    SCANSHIFT chain 8: length 802, in phase, 1660 bits checked, 0 mismatches
    scanshift build/compare/change/samtsel_ccr_4_cts.v: PASS, 9 chains, 0 failed, 2490 shift cycles

Every one of the nine chains shifted without a mismatch. Chains 3 and 4 hold an odd number of
flops and invert the shifted bit, where chains 0, 2, 4 and 6 did before.

The three errors of the step were each seen to fail once, in an OpenROAD session that read
the tree checkpoint of 46379df, planted one fault and called ``order_scan_chains``. The same
session without a fault passed with the figures of section 2::

    scan_order: chain lengths 814 812 810 807 809 808 808 808 602 differ by more than 10%
    scan_order: chain 8 holds flops of the clocks core_clk, fabric_clk
    scan_order: chain 3 starts or ends on the synchronizer stage planted_0.stage_q

The faults were chain 8 cut to 602 flops, a ``core_clk`` flop spliced into chain 8, and the
flops of chain 3 renamed as synchronizer stages.

5. Not checked
==============

Global and detailed routing, the ECO, the final netlist and sign-off were not run. The hold
buffers that global routing adds on scan links (328 of 1,285 in holdbuf-1) were therefore not
counted, and the saving over the whole flow is not known. Hold slack with extracted
parasitics, port skew and the shift timing of the routed layout are unchecked. The tree
stage's stamp does not list ``flow/scan_order.tcl`` among its inputs yet, so an edit of that
script alone does not rerun the stage. The chain lengths in the integration datasheet
(section 7) and in the README are those of signoff-6.
