================================================================
bench-eco-2: further leave cases in the testbench of release 1.3
================================================================

The ``leave`` run of the release 1.3 testbench (run bench-eco-1) covered a leave right after
a join, leaves with ``rate_ready`` low, core resets across a leave, QP-map reads between
commands and each record bit wrong alone. Five more directed cases now follow in the same run,
with the same checks. Each case is held to the model, and after each step the run
reads ``rejected_commands`` against its own count, the QP-map word, the member list and the
record, and sends a notification whose update must hold, or lack, the QP's member rate. The
cases come from the leave rule and the ordering rules of the interface specification
(sections 3.2 and 7). They are in the testbench patch of commit 175e703. Commits 5c946e3,
e67ab38 and 8179d78 change only the wording of their messages and one comment. The runs below
used the sources of commit 8179d78 on 4 cores.

1. Cases
========

The five cases are listed below with the outcome that the run requires.

=============================  ==============================================  ===============================
Case                           Stimulus                                        Required outcome
=============================  ==============================================  ===============================
Record fields with many bits   Records 0, 511, 0x155 and 0x0AA, and 1 << b     The complement is rejected and
set or clear                   and 511 ^ (1 << b) for b = 0 to 8. Each record  counted, its list unchanged.
                               has a second member, and the record's           The right leave removes the QP.
                               complement is in the same set, so the wrong
                               leave names an active record. The QP joins,
                               leaves with the complement of all nine bits,
                               then with its record
Repeated leave after a rejoin  One leave word of QP 1020 on record 210, sent   The repeats that name the
                               before and after a rejoin to record 210, one    rejoined record are accepted.
                               step at a time and back to back. The same word  The repeat after the rejoin to
                               after a rejoin to record 211                    211 is rejected and counted
Notification in flight         Notification to QP 1010 of record 200 (four     After a wrong leave the
                               members), and a leave of QP 1010 offered 12     notification's update holds the
                               cycles before to 15 cycles after it, with a     QP, ``cnp`` rises by one and
                               wrong record and then with the right one        ``stale_drops`` does not move.
                                                                               After the right leave the
                                                                               update comes first, or the
                                                                               notification is dropped as
                                                                               stale or unmapped
Weight field 0                 Leave with weight 0 and a wrong record, then    The wrong one is rejected. Both
                               with the right record on a record of two        right ones are accepted, and
                               members and on a lone member                    the lone member's record goes
                                                                               inactive
Two commands on one QP-map     QPs 4k and 4k + 1 of words 260 to 267. One      The join takes effect and the
word                           joins record 231 while the other, a member of   leave is rejected and counted,
                               record 230, leaves naming record 231 or 230     in both orders
                               with one bit wrong. Both offered back to back,
                               join first or leave first, each QP in both
                               roles
=============================  ==============================================  ===============================

The cases add about 67,000 cycles to the run. The race sweep starts 12 cycles early, because
the notification still issues first when the leave leads it by up to 5 cycles. From 12 cycles
the run sees both orders::

    leave: record patterns: 22 records, each left with its complement and with itself
    leave: notification races at 28 offsets: right leaves 22 after the update, 6 stale, 0 unmapped
    leave: rejected_commands at the end: 85
    leave: 149267 core cycles, 739 updates

2. Runs on the patched RTL
==========================

``make eco-bench`` (build/signoff/eco_bench) passed every run::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 38 s

``make eco-function`` under ``taskset -c 0-3`` (build/signoff/eco_function) passed with the
figures and survivors of bench-eco-1. The draw holds the same 50 mutants with the same
verdicts::

    PASS  coverage     3 of 3 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 193 s
            note: survivor 12 (all): ... u_qpmap.u_bank0.write_data[34] stuck at 0 at pin wd_in of u_qpmap.u_bank1.u_macro
            note: survivor 19 (all): ... u_intake.u_event_buffer.read stuck at 1 at pin ren_in of u_intake.u_event_buffer.u_macro
            note: survivor 90 (control): ... u_param_crossing.acknowledge_q inverted in '~acknowledge_q', in the logic of u_param_crossing.capture

A scratch copy of the bench that runs the five cases alone, from a block fresh out of reset,
passed on the patched RTL in 67,757 cycles (build/scratch/patchhand_out). The cases
therefore do not depend on the state that the earlier cases leave.

3. Runs on the base RTL
=======================

The patched bench and model were run on the unpatched ``rtl/ccr_membership.v`` as in
bench-eco-1, through ``signoff run --only design,bench`` on a scratch copy of the ECO
configuration (build/scratch/basecheck/out). The result is that of bench-eco-1, because
``leave`` stops at its 25th error, inside its first case::

    FAIL  bench        12 of 16 items passed, 41 s
            fail run/test=leave: BENCH FAIL 1163.652 ns leave: unexpected beat lanes 0011 qp1600=857129 qp1601=3142870; expected nothing;

A scratch copy without the error limit that runs the five cases alone failed with 871 errors
(build/scratch/basehand_out). The first lines of each kind are listed below::

    BENCH FAIL 1133.076 ns leave: unexpected beat lanes 0001 qp1150=8000000; expected nothing;
    BENCH FAIL 1447.175 ns leave: leave of record 0 naming record 511: QP 1100 map entry 0000, expected a member of record 0
    BENCH FAIL 2012.175 ns leave: leave of record 0 naming record 511: rejected_commands reads 1, expected 2
    BENCH FAIL 42794.675 ns leave: leave repeated after a rejoin to record 211: QP 1020 map entry 0000, expected a member of record 211
    BENCH FAIL 43812.468 ns leave: unexpected beat lanes 1110 qp1011=3529296 qp1012=3294067 qp1013=1176391; expected event 76 on record 200: ...
    BENCH FAIL 44085.888 ns leave: wrong leave 12 cycles before a notification: the notification's update of record 200 did not hold QP 1010
    BENCH FAIL 44137.175 ns leave: wrong leave 12 cycles before a notification: stale_drops of record 200 went from 0 to 1
    BENCH FAIL 71389.675 ns leave: wrong leave 0 cycles after a notification: table 2 word 200 reads 00000000000000000007000000000012, expected 00000000000000000000000000000031
    BENCH FAIL 101894.675 ns leave: leave with weight 0 and a wrong record: QP 1030 map entry 0000, expected a member of record 220
    BENCH FAIL 104544.675 ns leave: join of QP 1040 to record 231 before a wrong leave of QP 1041 naming record 231: table 3 word 260 reads 0000000000000000000000000000b9c0, expected 000000000000000000000000b980b9c0
    BENCH FAIL 110087.175 ns leave: join of QP 1056 to record 231 after a wrong leave of QP 1057 naming record 231: table 3 word 264 reads 0000000000000000000000000000b9c0, expected 000000000000000000000000b980b9c0

Of the 871 errors, 95 are unexpected beats. The rest name their case: 264 the record
fields, 10 the repeated leave, 427 the race with a notification, 11 the weight field and 64
the shared QP-map word. The whole run without the limit failed with 2,137 errors
(build/scratch/basefull_out).

Two parts of the new cases cannot fail on the base RTL by themselves, because the base rule
accepts them too. They are the repeat that names the rejoined record and the leave with
weight 0 and the right record. Their errors there follow from the wrong leaves before them.

4. Before and after
===================

The figures of the two rounds are compared below.

========================================  =====================  =====================
Figure                                    bench-eco-1            bench-eco-2
========================================  =====================  =====================
``leave`` on the patched RTL              PASS, 82,229 cycles    PASS, 149,267 cycles
Updates in ``leave``                      407                    739
``rejected_commands`` at the end          25                     85
Simulation of the twelve runs             3.3 s                  3.8 s
Sign-off bench check with its build       27 s                   38 s
Coverage, lines / branches                99.7% / 99.0%          99.7% / 99.0%
Mutants caught, all / control             28 of 30 / 19 of 20    28 of 30 / 19 of 20
``leave`` on the base RTL                 FAIL at 1,163.7 ns     FAIL at 1,163.7 ns
Errors without the limit, base RTL        1,185                  2,137
========================================  =====================  =====================

5. Not checked
==============

No leave of the race sweep lost its notification as unmapped, since none led it by more
than 12 cycles. The sign-off lock was not compared, because no lock folder is present
beside the checkout. The second draw of mutants (``--seed 2``) was not run again. Gate-level
simulation, equivalence and the layout checks of the ECO are outside this run.
