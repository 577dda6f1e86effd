==========================================================
signoff-9: release 1.2 with spare islands, decap and shift
==========================================================

``make -k signoff NUM_THREADS=8 SIGNOFF_RECORD=--record`` ran on a clean clone of commit
9b12b39, with ``signoff/pending`` empty. Against release 1.1 (signoff-8, commit 649c89a) the
commit adds the spare islands after global placement (spares-1), decap between global and
detailed routing (decap-1), the clock gates' open-gate arc without its condition in the
restricted libraries and the endpoint count of every timing stage (shift-1), and the
comparison of spare and decap cells in ``make check-views``. The RTL, testbench, macro models
and SDC are those of release 1.1. A second clean clone of the same commit was built to the
ECO database at the same time (signoff-9b). The build took 2 hours 5 minutes.

1. Stages
=========

A trial of commit f42a2e9 (spares merged, no decap stage yet) was built through global
routing first, at 8 threads from the release 1.1 synthesis (run grt-9t). It reached the same
slack as the build below, but printed ``route: straight guides on 2228 corridor nets``, 52
more than the corridor has. The spare tie nets are dont_touch, and the tree and routing
stages took every dont_touch net for a corridor net and gave it straight M6 guides. Commit
9b12b39 leaves spare cells and nets out of the held objects, and the build below gave
straight guides to 2,176 nets.

Synthesis on the new libraries gave the netlist of release 1.1 byte for byte, and the global
placement equals that of signoff-8. From there the stage lines read::

    spares: 26 islands, 714 cells (574 gates, 88 flops, 52 ties), 644 cells moved, 373.7 um in all, largest 1.94 um
    scan_stitch: chain lengths 809 810 809 810 809 810 809 810 802, 7287 tie cells removed, 88 spare flops left out
    cts: 1112 flops of early port-register leaves moved to 77 leaves one level up
    cts: after repair: setup WNS 1.6 ps, TNS 0.0 ps; hold WNS 5.0 ps, TNS 0.0 ps
    cts: shift mode, endpoints timed for setup 16838 (sign-off 16838), for hold 16371 (sign-off 16371)
    cts: shift hold repair added 29 buffers
    route: global route, after repair: setup WNS 0.8 ps, TNS 0.0 ps; hold WNS 4.0 ps, TNS 0.0 ps
    route: straight guides on 2176 corridor nets
    decap: Total                       14357      2174.67
    5_route: 2568 s
    eco: shift, shift step, before: setup WNS 38.7 ps, TNS 0.0 ps; hold WNS 7.7 ps, TNS 0.0 ps
    eco: func, check step, after: setup WNS 17.3 ps, TNS 0.0 ps; hold WNS 7.7 ps, TNS 0.0 ps
    finish: checker markers 544 before fill and 544 after, 0 unrouted signal nets

Every timing stage from the tree on timed as many endpoints as sign-off in its mode.
Global routing left no overflow (M2 35.4%, M3 39.2%, M6 42.6%), and the detailed router ended
with no violation after five iterations (10,197, 1,206, 550, 11, 0).

2. Sign-off
===========

The run ended ``SIGNOFF PASS samtsel_ccr: 27 passed``, and every own check of the make
passed: the four-state checks, the scan shift (9 chains of 802 to 813 flops, 0 mismatches in
2,487 shift cycles, 88 spare flops outside the chains), the cell audit (0 off the list, SLVT
0.2%, none on clock or corridor nets), the floorplan check, the clock report, the hold
census, the corridor report, the hold-loss report, the spare report and its planted island,
and ``check-views`` with its six planted views. ``signoff run --release`` on the same layout
(signoff-9r) ended ``SIGNOFF PASS samtsel_ccr: 28 passed``, with the record check at 19 of
19 items.

The figures of the two releases compare as follows.

======================================  ==================  ==================
Figure                                  signoff-8           signoff-9
======================================  ==================  ==================
Setup, func, SS                         +15.4 ps            +12.0 ps
Setup, shift, SS                        +102.9 ps           +38.7 ps
Hold, FF / TT / SS                      +7.9 / +14.8 /      +7.7 / +16.4 /
                                        +25.6 ps            +28.8 ps
Port registers from the mean, SS        44.8 ps             47.9 ps
Clock-pin slew, TT                      38.8 ps             38.5 ps
Worst signal slew, SS                   286.8 ps            317.5 ps
Worst corridor load slew, SS            189.0 ps            186.7 ps
Static drop, VDD / VSS                  2.68% / 2.60%       2.69% / 2.61%
Placed cells                            54,190              55,014
Cell area                               7,377.9 um2         7,486.6 um2
Utilization of the core                 55.2%               55.6%
Power on the workload                   61.98 mW            62.25 mW
Leakage                                 1.319 mW            1.319 mW
======================================  ==================  ==================

The worst functional setup path still starts at ``rate_ready``. The worst shift setup path
is now ``core_rst_n`` into ``u_timer_scan.entry0_q[7]`` (+38.7 ps), under the one-period
bound of the reset input, which in shift mode bypasses the synchronizer. In signoff-8 the
same bound gave the worst shift path too, at +102.9 ps into ``u_engine.op_read_q[0]``. The
reason for the 64 ps loss on that path was not traced. The worst signal slew, 317.5 ps at SS
against the limit of 320 ps, is on the net from the placement buffer ``place13855``
(``BUFx6f``, channel 2) to four loads in channel 1 across column C. The cells of that net
stand where they stood in signoff-8, but its route is 232.7 um long (M3 117.4, M5 46.5, M7
31.0, M4 25.8 um and the rest on M2 and M6), against 141.9 um on M2 to M4 in signoff-8: it
now runs north to the end of column C and back. Why global routing took that detour was not
traced. The first rank stands
-47.9 to -1.4 ps from the mean at SS, the second rank +16.0 to +43.5 ps, and the macro clocks
39.9 to 63.1 ps ahead of the mean. The clock report of the shift mode now reaches every one
of the 6,572 ``core_clk`` sinks, where that of signoff-8 left 3,569 without an arrival.

3. Hold buffers
===============

``make hold-report`` read as follows.

=============  ===============  ===============
Class          signoff-8        signoff-9
=============  ===============  ===============
Input port     2,878            2,976
Scan link      1,105            1,122
Register       394              376
Other          212              180
Total          4,589            4,654
=============  ===============  ===============

By stage the tree repair added 3,446, the shift-mode repair 29 (19 scan, 7 register, 3
other) and global routing 1,179. The rise of 65 has two parts. The shift-mode repair at the
tree stage now sees the registers behind the clock gates and added 29 buffers where release
1.1 added none (shift-1). The input-port class rose by 98: 45 at the tree stage, whose early
leaves moved 1,112 flops (1,096 in signoff-8) with 88 spare flops among the sinks and 644
cells moved by the islands, and 53 at global routing (74 against 21). The split of the second
part between these causes was not measured. The census counts 7,366 scan links, which
include the tied SI pins of the 88 spare flops.

``make hold-loss`` read the loss after global route at FF over 6,448 endpoints under 30 ps:
8.01 ps at the 99th percentile, 12.63 ps at the 99.9th and 23.32 ps at worst. The endpoints
whose loss passed the 15 ps left by the 18 ps margin ended above +3 ps, since they had slack
to spare at global route.

4. Repeatability
================

Build signoff-9b stopped after the ECO, and its finish stage ran alone once signoff-9 had
ended. Every checkpoint of the two builds from ``1_synth.v`` to ``6_final.odb`` and
``6_final.def``, ``3_2_spares.odb`` and ``5_decap.odb`` among them, is byte for byte the same.
The routed SPEF differs only in its date line, and the GDS only in the date stamps of its 176
library and structure headers. The two detailed routes ran at the
same time (about 21 GB each), and the finish stage of signoff-9 was held stopped for two
minutes until the router of signoff-9b had ended, so that the two never shared the memory.

5. Not checked
==============

The views of signoff-9b were not built. The capacitance and leakage of
the decap and the dynamic supply drop are not analysed (floorplan document, section 7). No
functional change was made with the spares. The loss of 64 ps on the worst shift path and the
detour of the 317.5 ps net were not traced to their cause.
