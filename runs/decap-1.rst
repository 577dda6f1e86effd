===================================================
decap-1: decap ahead of detailed routing
===================================================

Release 1.1 has no decap. Every free site took a plain filler after routing, because decap
cells carry M1 shapes that can break spacing to routed wires. The decap stage
(``flow/decap.tcl``) now places ``DECAPx1`` to ``x10`` (RVT) between global and detailed
routing, beside the clock tree and clock gates, the two pass-through ranks and the
signal-pin edges of the macros (floorplan document, section 7). The detailed route reads its
database.

The trial ran the stage, the detailed route, the ECO and the finish stage of commit 395b111 on
the global-route checkpoint of run signoff-8 (commit 649c89a), with the earlier stages held
as built, at 8 threads::

    decap: Anchors: 2168 clock cells, 2176 rank flops, 10 macros
    decap: Region                      Cells   Area (um2)
    decap: Clock tree and gates         9199      1286.42
    decap: Pass-through ranks           1153       167.00
    decap: Macro supply pins            4066       730.17
    decap: Total                       14418      2183.59
    5_decap: 9 s

The cells take 12.1% of the row area and 20.8% of the area left free by the cells and taps.
check_placement passed, and every decap supply pin is on its net. A copy of the stage that
did not reserve halos and placement blockages put 895 cells in the soft blockages of the
macro channels and stopped::

    decap: 895 decap cells inside a macro halo or a placement blockage

The database keeps the 490,486 guides of global routing, and the router read all of them.
Its pin access found the same access points with decap as without, so no site is kept free
beside signal pins::

    #scanned instances     = 75294
    #stdCellGenAp          = 12721
    #stdCellValidViaAp     = 10502
    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 172156

The router's own figures are compared below with the detailed route of run signoff-8.

=======================================  ==============  ==============
Detailed route                           signoff-8       decap-1
=======================================  ==============  ==============
Instances                                60,876          75,294
Violations after iteration 0             9,864           9,869
Violations after iteration 1, 2, 3       1,154, 611, 15  1,155, 616, 12
Final violations                         0               0
``5_route_drc.rpt``                      empty           empty
Antenna violations (nets, pins)          0, 0            0, 0
Wire length                              508,354 um      508,359 um
Vias                                     507,954         507,925
Router time                              38 min 50 s     35 min 51 s
Stage time                               2,521 s         2,346 s
Peak memory                              21.3 GB         21.3 GB
=======================================  ==============  ==============

The M1 markers of iteration 0 (88 spacing, 2 rechecks) are the same in both runs, so decap
added none. The stages after routing gave the figures below.

=======================================  ================  ================
After routing                            signoff-8         decap-1
=======================================  ================  ================
ECO, func, setup and hold WNS            +15.8, +7.6 ps    +15.8, +7.6 ps
ECO, shift, setup and hold WNS           +102.9, +9.6 ps   +102.9, +9.6 ps
Checker markers before and after fill    530, 530          530, 530
Antenna violations after fill            0                 0
Fillers                                  368,493           294,222
Audit, cells checked and off the list    54,190, 0         54,190, 0
=======================================  ================  ================

The 530 markers of the router's bare checker are the same markers, place for place, as in
signoff-8. Sign-off leaves out these false markers at the checker's tile edges. The audit
counts decap with fill, outside the approved list, as it does taps. Fill and decap together
take 10,478.3 um2, as fill alone did.

Not checked: the capacitance that decap adds and its leakage (the kit gives no Liberty for
the cells), dynamic supply drop (no installed tool computes it), and ``make signoff`` on the
layout (DRC and LVS in KLayout, static drop, timing on sign-off's parasitics, the hand-off
views). The trial started from the global route of signoff-8 rather than a clean build of
its own commit.
