==============================================
route-4: closure builds (signoff-5, signoff-6)
==============================================

``make -k signoff NUM_THREADS=8 SIGNOFF_RECORD=--record`` ran twice on clean clones, with
the flow changes of runs/closure-2.rst: the repeated leaf split, the ECO's driver lookup and
the corridor guides. Run signoff-5 built commit 3667bd5 in 99 minutes, stage by stage from
the restricted libraries to the project's own checks. Run signoff-6 built commit c100ef3,
which differs only by an empty ``signoff/pending``.

1. Stages
=========

The stage lines of signoff-5 read as follows::

    scan_stitch: chain lengths 809 810 809 810 809 810 809 810 802, 7287 tie cells removed
    cts: 50 tree nets gave their flops a leaf buffer of their own
    cts: 46 spread leaves split in 3 passes, 69 leaf buffers moved to their loads
    cts: hold repair added 6867 buffers
    cts: after repair: setup WNS 5.2 ps, TNS 0.0 ps; hold WNS 3.2 ps, TNS 0.0 ps
    route: global route, after repair: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    route: straight guides on 2176 corridor nets
    5_route: 2182 s
    eco: func, func step, before: setup WNS -0.8 ps, TNS -1.2 ps; hold WNS 1.5 ps, TNS 0.0 ps
    eco: 0 nets over their slew or capacitance limit, 0 drivers, 0 swapped to a faster twin
    eco: 183 cells kept on a faster twin, 0 taken back for hold
    eco: 3 cells slowed to RVT for hold margin
    eco: func, check step, after: setup WNS 26.1 ps, TNS 0.0 ps; hold WNS 1.8 ps, TNS 0.0 ps

Global routing left no overflow (M2 36.5%, M3 40.2%, M6 43.0%). The detailed router ended
with no violation after five iterations (10,891, 1,316, 599, 16, 0). The corridor's first
halves run 97% on M6, and only the two that carry a long scan link are more than a quarter
longer than straight (floorplan section 4.1).

2. Sign-off
===========

In signoff-5 every check but two passed, and those two failed only on their pending rows::

    FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row samtsel_ccr:electrical: remove the row
    FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row samtsel_ccr:clocks: remove the row

The slew items read::

    slew/func/SS    0 pins over; worst _74265_/A 0.3099 ns (at most 0.32)
    slew/func/TT    34.446 ps (at most 60), u_engine.member_write_q[1]$_DFF_P_/CLK; 0 of 7300 pins over

Both rows were taken out of ``signoff/pending`` (commit c100ef3), and signoff-6 built that
commit from a clean clone. Every database and DEF of the two builds is byte for byte the same,
and the routed SPEF and the GDS differ only in their date stamps. The whole run read::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS samtsel_ccr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which lies outside the project folder, and
``signoff lock`` passes in the checkout. The build wrote runs/signoff.csv.

3. Targets of the closure
=========================

The figures of signoff-4 (commit 8d56246) and signoff-6 are compared below.

=====  ==================================  ======  =========  =========
Item   Figure                              Target  signoff-4  signoff-6
=====  ==================================  ======  =========  =========
1      Clock-pin slew at TT, worst pin     54 ps   73.05 ps   34.4 ps
2      Corridor slew at SS, worst load     260 ps  390.8 ps   188.4 ps
2      SLVT cells on corridor nets         none    0          0
3      Port registers from their mean, SS  50 ps   37.9 ps    22.0 ps
4      Setup slack, func SS                +10 ps  +17.8 ps   +26.1 ps
4      Setup slack, shift SS               +10 ps  +57.8 ps   +65.3 ps
4      Hold slack, worst corner (FF)       +3 ps   +5.4 ps    +2.0 ps
5      Databases equal in two builds       equal   yes        yes
6      Hold buffers                                7,628      7,695
=====  ==================================  ======  =========  =========

The hold target is missed at FF by one path, ``scan_in[1]`` to ``u_passthru.rank1_q[193]``
(SI), at +2.0 ps, and one more endpoint reads +2.9 ps (a command-buffer write datum). The
first path is an input port, timed from the registers' mean clock arrival, through two RVT
``BUFx2`` to a first-rank flop whose clock comes 30 ps after that mean at FF. Global routing
left it at +10 ps with its hold margin, and detailed routing took 8 ps of that. The ECO has
nothing to slow on it, since every cell is RVT already, and a buffer would need an ECO route.
A larger hold margin at global route for the input ports is the next step; it was not built.
The worst signal slew left, 309.9 ps at SS on the net from ``scan_out_gate_7`` to the
``scan_out[7]`` port buffer, is inside its limit and carries no target of its own.

4. Own checks and views
=======================

Every own check of ``make signoff`` passed in both builds: four-state on the RTL, the
synthesized and the final netlist (0 unknown in 13,944 core samples), scan shift through
nine chains (0 mismatches in 2,478 shift cycles), the cell audit, the floorplan check, the
clock report, the hold census and the corridor report (3,264 load pins, none over 260 ps).
``make check-views`` passed on the database of signoff-6::

    PASS lef: 2534 pins match the final DEF in name, direction, use, layer and position within 0.001 um
    PASS liberty: SS: 142 arcs of 31 ports as the flat timing, largest difference +0.000 ps on inputs
         (bounds -1 to +1 ps) and -5.431 ps on outputs (bounds -8 to +1 ps)
    PASS sdc: func on the hand-off netlist at SS: setup WNS 26.1 ps, hold WNS 20.3 ps as with the flow's SDC
    check_views: PASS

The Liberty models still have no early clock-to-output arc (up to 457.2 ps later than the
flat timing's early arrival at SS), as the integration notes state. Each model is written in
a session of its own corner.

5. Release
==========

``signoff run --release`` on the layout of signoff-6 (run signoff-6r) read::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS samtsel_ccr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The straight corridor also shortened the routed wire from 540,359 um (signoff-4) to
521,474 um.
