==========================================================
cts-7: port-register branches and macro clocks in the tree
==========================================================

The tree stage (``CTS_STEP=tree``, then the repair and shift steps) ran again and again on the
scan database of release 1.0 (``3_scan.odb`` of signoff-6, commit 46379df), at 8 threads, with
placement parasitics. The aim was to cut the hold buffers that release 1.0 spends on the input
ports (4,746) and on the SRAM pins (1,752) by clocking registers and macros apart from the
mean, within the port-skew window, as the specification (section 7.1) derives. Figures of the
first rank come from one OpenSTA session a database, with the mean clock arrival of
``core_clk`` taken as the sign-off tool's SDC helper takes it. The hold slack is the worst of
SS and FF at each flop's D pin, which is FF's.

1. Release 1.0 tree
===================

Before any hold repair the first rank stood at the mean and every bus bit missed hold::

    mean core SS 395.4 ps, FF 233.8 ps
    rank1  SS: min -17.0 med +1.9 max +13.1 | FF: min -4.0 med +6.7 max +13.0 |
    rank1 D hold: n=1088 min -44.2 p10 -37.2 med -33.5 max -21.9
    rank1 D setup: n=1088 min 450.1 p10 453.4 med 469.7 max 480.8

The macros' clock pins stood 25 to 40 ps after the flops at SS (late arrivals 440 to 454 ps),
because each took its clock from the input of a leaf buffer through a buffer of its own. Their
input pins missed hold by up to 56 ps at FF, with over 300 ps of setup slack, while the read
data of the record banks started the paths with the least setup slack (-1.7 to 18.5 ps before
repair).

2. Trials
=========

Each trial changed the early branches and was judged on the arrival of the first rank.

=====  ======================================================================  ============  ============  =========
Trial  Early branches                                                          Rank 1 at SS  Rank 1 at FF  Hold, FF
=====  ======================================================================  ============  ============  =========
a      Leaf buffers fed from any tree net chosen by arrival, three passes      failed        failed        failed
b      As a, nets that drive flops alone, free-running tree, driver in 40 um   not taken     not taken     not taken
c      Leaf buffers fed from the net above their parent                        -25.7 ps      -9.3 ps       -17.0 ps
d      One BUFx16f for every group of about 27 leaves, two levels up           -19.2 ps      not taken     not taken
e      Flops on new BUFx16f leaves of at most 16, one level up                 -30.7 ps      -10.8 ps      -15.6 ps
f      As e with BUFx8 (kept)                                                  -31.3 ps      -12.8 ps      -13.9 ps
g      BUFx4 leaves fed from two levels up                                     -32.9 ps      -13.1 ps      -15.4 ps
h      BUFx8 leaves fed from two levels up                                     -30.2 ps      -9.7 ps       -15.3 ps
i      BUFx16f leaves of at most 48 flops, two levels up                       -41.0 ps      -14.8 ps      -14.7 ps
=====  ======================================================================  ============  ============  =========

Trial a fed a leaf buffer from a net of its own subtree on the gated beat trees, which closed
a loop in the clock (leaves at +606 ps), so the moves were limited to leaves that drive flops
alone, on the free-running tree. In trials c and d the added loads slowed the upper nets by up
to 17 ps and doubled the leaf stage, so they gained a third of the stage that they skipped.
Trial i reached -41 ps at SS but put one leaf at -60.6 ps, outside the window, and gained
nothing at FF. The branches there carry 30 to 40 um of wire, which is as slow at FF as at SS,
so an offset built from the tree keeps 0.35 to 0.45 of its SS size at FF. Trial f was kept.

The late class (registers that launch to outputs alone) first aimed at +30 ps and reached
+10 ps with one balance buffer a leaf. At +50 ps it takes two and reaches +28 ps at SS and
+23 ps at FF, which moves the mean about 2 ps later.

The macros first took the buffer whose output was nearest the target and landed 5 to 44 ps
ahead of the flops against the 50 ps aimed at, since the new buffer's wire and load make it
later than the one it copies. One more pick with each macro's measured difference as a bias
put them 41 to 77 ps ahead (``cts: 12 macro clock buffers, 11 moved to another source``).

3. Result
=========

With trial f, the late class at +50 ps, the macro correction and the scan order of scan-1, the
tree stage read::

    cts: 1096 flops of early port-register leaves moved to 72 leaves one level up
    cts: 341 leaf buffers added
    cts: core_clk early leaves  205, -46.8 to +23.8 ps from the flops' mean, mean -2.9 ps
    cts: core_clk late  leaves  137, +18.3 to +38.4 ps from the flops' mean, mean +27.4 ps
    cts: core_clk none  leaves  744, -20.8 to +69.1 ps from the flops' mean, mean +2.2 ps
    cts: hold repair added 3406 buffers
    cts: after repair: setup WNS 8.2 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps

The early class holds the first rank and every other leaf whose flops all capture inputs,
among them gated leaves of the splitter's beat buffers that ``rate_ready`` reaches, which stay
where the gated trees put them. The first rank itself read::

    rank1  SS: min -41.9 med -32.6 max -7.0 | FF: min -19.3 med -14.2 max +1.9 |
    rank2  SS: min +19.9 med +28.3 max +39.8 | FF: min +16.1 med +23.0 max +29.4 |
    rank1 D hold: n=1088 min -29.9 p10 -19.2 med -12.6 max -5.5

Global routing then ended with no overflow and the hold census of ``make hold-report`` read
as follows, against release 1.0.

=============  =====================  =====================  ==================  ==================
Class          Release 1.0, tree      cts-7, tree            Release 1.0, final  cts-7, global route
=============  =====================  =====================  ==================  ==================
Input port     4,666                  2,869                  4,746               3,007
Scan link      803                    449                    1,057               611
Register       52                     51                     140                 115
Other          1,346                  37                     1,752               58
Total          6,867                  3,406                  7,695               3,791
=============  =====================  =====================  ==================  ==================

::

    route: global route, before repair: setup WNS -71.7 ps, TNS -2396.4 ps; hold WNS -45.1 ps, TNS -446.4 ps
    route: global route, after repair: setup WNS 0.6 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

4. Open
=======

The input ports keep about 2.5 hold buffers a bus bit, against the 500 in all that the
release aimed at. Three kinds of branch (trials c, f and i) could not move the first rank
more than 15 ps ahead of the mean at FF within the window, and hold without buffers needs
about 37 ps (specification, section 7.1). The trials ran on placement parasitics, and the
routed figures come from the sign-off build.
