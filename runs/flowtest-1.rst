=============================================
flowtest-1: sign-off preview on a test layout
=============================================

The back-end stages were first brought up on a working copy of the flow, before they were
committed, and took the design to a routed database and GDS. That layout is not a result,
since no commit rebuilds it, but ``signoff run --only timing,layout,decks`` was run on it to
find the classes of failure that the committed flow must clear. The verdict was::

    SIGNOFF FAIL samtsel_ccr (not signed off): 10 passed; failed: power, ir, drc, slack,
    clocks, electrical; not applicable: antenna

Placement, macros, grid, routing (no router marker, open or short), LVS, corners,
parasitics, sdc, constrained and exceptions passed. The failures and what follows from each
are listed below.

=============  ============================================================  ==================================
Check          Seen                                                          Action
=============  ============================================================  ==================================
power, ir      workload fails on the final netlist: ``scan_out 100111111     Chain ends now reach ``scan_out``
               in functional mode``                                          through an AND with ``scan_en``
slack          setup -91.9 ps at SS, 69 endpoints, member-list read to       Loop select copies and clock
               ``u_engine.record_high_q``; hold -8.5 ps at FF, 6 endpoints   leaves, as in route-1
               in the splitter
clocks         clock-pin slew 71.0 ps at TT on 8 of 7,274 pins (limit 60)    Tree leaves sized for the typical
                                                                             limit
electrical     30 pins over the 320 ps slew limit at SS, worst 1.205 ns at   Repair of slew after detailed
               ``u_engine.u_cut_mul.carry_q[2]/D`` and 0.48 ns at a          routing
               pass-through SI pin
drc            M6.W.2 (49) and V7.M7.EN.1 (6), both at the supply via        Via arrays from M5 to M8 set
               stacks from M5 to M8                                          apart and enclosed by rule
=============  ============================================================  ==================================

Of these, only the ``scan_out`` gate is in the committed flow (run route-1 and later).
The others are the next work.
