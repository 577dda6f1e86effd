==========================================
route-1: clock tree and global routing
==========================================

The back end ran on commit 3fe8336 (8 threads): scan stitching, the clock tree with setup
and hold repair at SS and FF, shift-mode hold repair, and global routing with repair.
Detailed routing was still running when this record was written, so the run reached global
routing. The stage lines read as follows::

    cts: core_clk leaves from 389 to 458 ps at the slow corner, median 410 ps
    cts: after the tree: setup WNS -155.4 ps, TNS -20191.9 ps; hold WNS -44.2 ps, TNS -36785.8 ps
    cts: hold repair added 6128 buffers
    cts: after repair: setup WNS -0.5 ps, TNS -0.5 ps; hold WNS 5.8 ps, TNS 0.0 ps
    cts: shift mode, after hold repair: setup WNS 111.1 ps, TNS 0.0 ps; hold WNS 10.2 ps, TNS 0.0 ps
    route: global route, before repair: setup WNS -236.1 ps, TNS -41134.5 ps; hold WNS -35.9 ps
    route: global route, after repair: setup WNS -159.0 ps, TNS -26376.2 ps; hold WNS 9.4 ps

Global routing left no overflow on any layer (M2 37%, M3 40%, M4 26%, M5 20%, M6 42%, M7
3.5% of their resources). The nine chains hold 802 to 807 flops each. The own clock report
at the tree found the core clock's register skew at 66.7 ps, every one of the 2,981 port
registers inside the port-skew window of their mean, and the worst tree-pin slew at 63.7 ps.

1. Diagnosis
============

Every failing endpoint at global routing lies in the record loop's finishing cycle
(``u_engine.record_high_q``). The worst path starts at ``u_engine.select_bypass_q``, the
distance-1 bypass select, which drives the bypass multiplexers of the record word through a
buffer tree: one ``BUFx10`` drives 46 loads in 204 ps, and the path spends 370 ps in
buffers. The capture flop's clock arrives 109 ps before the launch flop's, and a hold buffer
sits on the path. The placed figure of this loop was +44.5 ps with ideal clocks.

2. Next run
===========

The following changes are planned for the next run, each from this report:

- the bypass select and the bank selects are registered in several copies, each driving one
  field of the word, so that no select needs a buffer tree;
- the engine's flops of the loop are kept on a small number of clock leaves, so that launch
  and capture share most of the tree;
- hold repair avoids the loop's endpoints where the skew, not the data path, causes the hold
  miss.

3. Figures
==========

==========================  ===============  ===============
Figure                      place-2          route-1 (GRT)
==========================  ===============  ===============
Setup WNS, SS               +27.1 ps         -159.0 ps
Setup TNS, SS               0                -26,376 ps
Hold WNS, SS and FF         not timed        +9.4 ps
Overflow                    not routed       0
==========================  ===============  ===============

Detailed routing, the GDS and the sign-off run on this database were not reached.
