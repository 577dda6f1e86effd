=====================================================================
bench-b-1: revision B testbench on the RTL before revision B
=====================================================================

The testbench of revision B adds the ``REVISION`` register (0x008, read-only, 0x000000B0) to
its register map, two tests (``revision`` and ``ready``), a workload run at 1.111 ns and a
count of lost cycles in the workload (design review G1, G4 and G6). Sign-off takes at most
twelve runs, so several tests now share a run, and the ``leave`` test of the revision B leave
rule, which the list had lost when the rule was folded into ``rtl/``, is back in it. The runs
below used commit 1d9f726 on 4 threads. Its RTL is that of commit bc62179, which holds neither
``REVISION`` nor the rebuilt beat buffer.

1. Bench runs
=============

``signoff run signoff/samtsel_ccr.toml --only lock,design,bench`` gave::

    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        10 of 16 items passed, 42 s
    figures: bench_update_rate_mps=425.2 bench_workload_start_ns=4938 bench_workload_end_ns=11992 bench_event_latency_cycles=14

The design check counts 12 runs (at most 12). The runs and their outcomes are listed below.

=================================================================  ======  ===========  ===============================================
Run                                                                Result  Core cycles  Figures and notes
=================================================================  ======  ===========  ===============================================
``test=workload``                                                  PASS    10,852       425.2 M updates/s, 3,000 updates in 5,998 cycles, 0 lost cycles
``test=workload,core_period_ns=1.111,min_update_rate_mps=450``     PASS    10,895       450.05 M updates/s at 1.111 ns, 0 lost cycles
``test=latency,bypass,split``                                      PASS    20,022       event latency 13 to 14 cycles
``test=random,seed=1``                                             FAIL    25,330       0x008 answered ERROR
``test=random,seed=2``                                             FAIL    25,079       0x008 answered ERROR
``test=membership,leave``                                          PASS    162,815      864 updates
``test=scanner``                                                   PASS    56,079       sweep of an idle bank 536 cycles
``test=params``                                                    FAIL                 0x008 answered ERROR
``test=indirect``                                                  FAIL                 0x008 answered ERROR
``test=reset``                                                     FAIL    14,733       0x008 answered ERROR
``test=revision``                                                  FAIL                 0x008 answered ERROR
``test=ready``                                                     PASS    39,319       6,772 updates, 41 events taken in each hold
=================================================================  ======  ===========  ===============================================

Every failure is the ERROR response of an address outside the map of releases 1.0 to 1.3, for
example::

    BENCH FAIL 635.988 ns params: data phase: hresp 1 hreadyout 0, expected OKAY without wait

Built without the register in its map, the same bench passed ``random`` with both seeds,
``params``, ``indirect`` and ``reset`` on this RTL, so nothing else in them changed their
outcome. With ``REVISION`` placed at the address of ``ID`` and given its value, ``revision``
passed from four random starts (``+verilator+rand+reset+2``, seeds 1 to 4) in about 9,650
cycles. ``ready``, ``latency,bypass,split`` and the run at 1.111 ns passed from six random
starts. The twelve runs took 3.4 s of simulation together.

2. Four-state simulation
========================

``tests/fourstate/run.sh rtl`` now reads ``REVISION`` and then ``ID`` as the first transfers
after every reset and fails on any unknown bit of ``ahb_hrdata`` in an OKAY read. On this RTL
it fails, as it must, because only the read of ``ID`` completes::

    FOURSTATE FAULT phase after power-up completed 1 of the reads of REVISION and ID with OKAY
    fourstate rtl: FAIL, 13924 core samples, 6548 fabric samples, 715 reads, 0 unknown, 4 traffic faults

``tests/fourstate/run.sh cases`` caught both planted faults of the rate output. The new case
``hrdata_unconnected`` leaves the slave's read data open at the top and is reported in every
read::

    FOURSTATE UNKNOWN ahb_hrdata = zzzzzzzzzzzzzzzzzzzzzzzzzzzzzzzz reading 000 at 357.370 ns

3. New checks on bad inputs
===========================

Each new check was seen to fail once on a copy of the bench with a fault put into the
checker or the stimulus. None of these faults is committed.

================================  ==================================  ====================================================================
Check                             Fault                               First failure
================================  ==================================  ====================================================================
Beat order, ``ready``             1,000th beat not passed to the      ``unexpected beat lanes 1111 qp1238=1414060 ...; expected event 405
                                  scoreboard                          on record 190``
Repeated beat, ``ready``          1,000th beat passed twice           ``unexpected beat lanes 1111 qp1513=1642828 ...; expected event 405``
No beat before a command after    first commands after each reset of  ``rate_valid 337 cycles after core reset, before any command``
a core reset                      ``ready`` not counted
Throttling, ``ready``             first hold 110 cycles long          ``events still taken at the end of 110 cycles with rate_ready low``
Lost cycles, workload             ``rate_ready`` low for one cycle    ``1 cycles without the update that was due`` at both periods, and
                                  in the stream                       ``449.97 M updates/s at 1.111 ns, below 450.00``
Minimum rate, workload            ``+min_update_rate_mps=451``        ``450.05 M updates/s at 1.111 ns, below 451.00``
``ahb_hrdata`` unknown            read data open at the top           see section 2
================================  ==================================  ====================================================================

4. Open
=======

The revision B RTL (``REVISION`` and the rebuilt beat buffer) was not yet available. Six runs
fail until it is, and the value check of ``REVISION`` has been seen to pass only against the
alias described in section 1. Coverage and mutants were not run.
