=================================================================
bench-eco-1: testbench of release 1.3 on the base and patched RTL
=================================================================

Release 1.3 rejects a leave whose record field (bits [29:21]) is not the record that the QP
map holds for its QP, as well as a leave of a QP that is a member of no record. A rejected
leave is counted in ``rejected_commands`` and changes nothing else. The testbench and the
model of release 1.2 stay as they are. Their ECO copies take two patches (commit 3084ede),
which were written from that rule alone, without reference to the RTL patch. The runs below
used the sources of that commit at 4 threads. Commit 890860e changes two comments of the bench
patch, and ``make eco-bench`` passed again on it.

1. Change
=========

The model rejects and counts a leave whose record field differs from the QP's entry in the
QP map. The bench of release 1.2 drew the record field of every leave at random, which the
new rule would reject almost always, so a leave of a mapped QP now names its record, and the
existing runs keep their meaning. In the random traffic of ``random`` and ``reset``, 25% of
the leaves carry a wrong record field (the QP's record XOR a random nonzero value), and each
phase prints the share::

    random: random traffic: 32 of 141 leaves with a wrong record field (25% drawn), 19 of them of a mapped QP

The new run ``leave`` holds every case below to the model, and after each case reads
``rejected_commands`` against its own count, the QP-map word, the member list and the
record, and sends a notification whose update must hold, or lack, the QP's member rate.

=====================================  ===========================================================
Case                                   Stimulus
=====================================  ===========================================================
Leave right after a join               Join, then a leave with the right or a wrong record 0 to 12
                                       cycles later, on a record with two other members and on an
                                       empty one
Leave with ``rate_ready`` low          Four rounds, with the splitter full of another record's
                                       updates or empty: a wrong leave, a right leave, and a leave
                                       naming an active record one bit away, released after 300
                                       cycles
Core reset in the middle of a command  A reset of 40 ns in each cycle of a wrong and of a right
                                       leave, from its transfer to 4 cycles past its update; a
                                       join and a wrong leave of the same QP offered during the
                                       reset
QP-map read between commands           A read after a wrong and after a right leave, then 17 reads
                                       racing joins, wrong leaves and right leaves at offsets of -8
                                       to +24 cycles
Each record bit wrong alone            Record field = mapped record XOR (1 << b) for b = 0 to 8,
                                       one at a time with three other members and three active
                                       records among those named, then the right leave. The same
                                       nine back to back on a lone member, then the right leave
                                       empties the record
=====================================  ===========================================================

``eco/design.json`` lists the run as the twelfth of the bench, which is the most that
sign-off takes.

2. Runs
=======

The patched bench and model were run on the base RTL: ``make eco-sources``, the copy taken to
a scratch folder with the unpatched ``rtl/ccr_membership.v``, and ``signoff run --only
design,bench`` on a scratch copy of the ECO configuration and design description that points
there (build/scratch/basecheck/out)::

    FAIL  bench        12 of 16 items passed, 27 s
            fail run/test=random,seed=1: BENCH FAIL 2283.204 ns random: unexpected beat lanes 0001 qp1274=2218453; expected event 187 on record 409: ... command 79 on record 299: lanes 0011 qp714=1070974 qp1274=1147444;
            fail run/test=random,seed=2: BENCH FAIL 2067.996 ns random: unexpected beat lanes 1110 qp752=191037 qp69=382075 qp601=334315; expected event 104 on record 133: ...
            fail run/test=reset: BENCH FAIL 1670.508 ns reset: unexpected beat lanes 0110 qp535=3199951 qp1315=4799926; expected event 75 on record 111: lanes 0011 qp625=1323556 qp209=176474;
            fail run/test=leave: BENCH FAIL 1163.652 ns leave: unexpected beat lanes 0011 qp1600=857129 qp1601=3142870; expected nothing;

The first failure of ``leave`` is its first wrong leave, right after the join of QP 1603 to
record 60: the base RTL removed the QP and sent the two remaining members' rates. The run stops
after 25 errors, so a scratch copy of the bench without that limit was run once by hand on the
base RTL with Verilator. Every case of the table failed there, with 1,185 errors in all, for
example::

    BENCH FAIL 1472.008 ns leave: wrong leave 0 cycles after its join: QP 1603 map entry 0000, expected a member of record 60
    BENCH FAIL 1927.464 ns leave: wrong leave 0 cycles after its join: no update of record 60 for a notification to QP 1603

On the patched RTL, ``make eco-bench`` (build/signoff/eco_bench) passed every run::

    PASS  bench        16 of 16 items passed, 27 s
    leave: leave seen in 19 core cycles, core resets swept over 23
    leave: core resets: 6 of 24 right leaves updated before the reset
    leave: 82229 core cycles, 407 updates

``make eco-function`` passed under ``taskset -c 0-3`` (build/signoff/eco_function), and so did the
same command by hand with ``-j 4`` (build/signoff/eco_function_1). Both gave the same figures::

    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 156 s
            note: survivor 12 (all): ../build-tb/samtsel_ccr_eco/src/rtl/ccr_sram_256x64.v:14: u_qpmap.u_bank0.write_data[34] stuck at 0 at pin wd_in of u_qpmap.u_bank1.u_macro
            note: survivor 19 (all): ../build-tb/samtsel_ccr_eco/src/rtl/ccr_rf_64x64.v:15: u_intake.u_event_buffer.read stuck at 1 at pin ren_in of u_intake.u_event_buffer.u_macro
            note: survivor 90 (control): ../build-tb/samtsel_ccr_eco/src/rtl/ccr_cdc_handshake.v:109: u_param_crossing.acknowledge_q inverted in '~acknowledge_q', in the logic of u_param_crossing.capture

The three survivors are those of release 1.2, which the verification document explains. No
mutant of that draw lies in the new rule. The base RTL, on which every case of ``leave``
fails, is the new rule switched off as a whole.

The results before and after are compared below.

========================================  =====================  ========================
Figure                                    Base RTL               Patched RTL
========================================  =====================  ========================
``leave``                                 FAIL at 1,163.7 ns     PASS, 82,229 cycles
``random +seed=1``                        FAIL at 2,283.2 ns     PASS, 1,568 updates
``random +seed=2``                        FAIL at 2,068.0 ns     PASS, 1,722 updates
``reset``                                 FAIL at 1,670.5 ns     PASS, 2,223 updates
Other eight runs                          PASS                   PASS
Leave from transfer to update             19 cycles (by hand)    19 cycles
Throughput, event latency                 425.2 M/s, 14 cycles   425.2 M/s, 14 cycles
Simulation of the twelve runs             not recorded           3.3 s
Coverage, lines / branches                not run                99.7% / 99.0%
Mutants caught, all / control             not run                28 of 30 / 19 of 20
========================================  =====================  ========================

A second draw of mutants (``--seed 2``, build/signoff/eco_mutants_seed2) was run to look for
more survivors. It caught 20 of 20 in control logic but 22 of 30 over all modules, below the
bar of 26. Its eight
survivors lie in the crossings, the AHB registers, the timer scanner, the intake counters,
the table clearing, the fabric reset synchronizer and the byte-count increase, none in the
membership manager. They are left for a later change of the bench.

3. Not checked
==============

Gate-level simulation, equivalence and the layout checks of the ECO were not run, because
the ECO layout does not exist yet. The sign-off lock was not compared, because no lock
folder is present beside the checkout. The base RTL was not run through coverage or mutants.
The interface specification and the verification document still describe release 1.2 and
eleven runs.
