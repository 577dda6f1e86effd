==========================================
route-1: clock tree and global routing
==========================================

The back end ran on commit 3fe8336 (8 threads): scan stitching, the clock tree with setup
and hold repair at SS and FF, shift-mode hold repair, global routing with repair, detailed
routing (47 minutes, no violation left), fill and the GDS. The stage lines read as
follows::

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

4. Sign-off on the routed database
==================================

``signoff run --only timing,layout,decks,structure,crossings`` ran on this database with the
bump points of ``scripts/power_sources.tcl``. Placement, macros, grid, routing (no marker,
open or short), structure, crossings, corners, parasitics, power, DRC (no marker beyond the
classes that stock blocks break) and LVS passed, and so did sdc, constrained and exceptions.
The misses were these::

    fail setup/func/SS: -0.12773 ns (at least 0), u_engine.select_bypass_q$_SDFF_PP0_/QN to
        u_engine.member_write_q[25]$_DFF_P_/D; 220 of 15514 endpoints miss, by 19.88 ns in all
    fail drop/VDD: 5.6986 % (at most 3), 39.9 mV at u_membership.u_command_buffer.u_macro
    fail drop/VSS: 6.1133 % (at most 3), 42.8 mV at clkbuf_leaf_6_core_clk_regs
    fail slew/func/TT: 99.372 ps (at most 60), u_engine.op_qp_q[1]$_DFF_P_/CLK; 15 of 7279 pins over
    fail slew/func/SS: 7361 pins over; worst u_timer_scan.entry2_q[5]$_DFFE_PP_/SE 129.2 ns

Hold passed at every corner (+1.3 ps), the port registers lay within 29.7 ps of their mean,
and the register skew was 79.6 ps. Power on the workload was 62.6 mW, 39.7 mW of it the
macros' stated figures, so power and drop are estimates. The scan shift check passed on the
netlist written from this database: nine chains of 802 to 807 flops, 1,646 bits each, no
mismatch.

The slew misses at SE pins show that the ``scan_en`` net reached the 7,257 SE pins without a
buffer tree, and the drop peaks at the register-file corner of channel 1 and at a clock
buffer by the south-west corner, far from the nearest bump point. Both, with the loop and the
clock-pin slew, are the next work. The layout is shown by the congestion picture of global
routing (``doc/img/congestion_route1.png``).
