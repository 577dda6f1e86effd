=====================================================================
bench-b-2: revision B testbench on the revision B RTL
=====================================================================

The testbench of run bench-b-1 was run on the revision B RTL: the beat buffer rebuilt as an
output register and a five-entry store (commit dc9e1c8) and the ``REVISION`` register from
eight tie cells (commit 0740dea). The sources are those of commit 97c2309, which merges both
into the testbench, and the runs used 4 threads.

1. Bench, coverage and mutants
==============================

``signoff run signoff/samtsel_ccr.toml --only lock,design,bench,coverage,mutants -j 4`` gave::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  mutants      2 of 2 items passed, 191 s
    figures: bench_update_rate_mps=425.2 bench_workload_start_ns=4938 bench_workload_end_ns=11992 bench_event_latency_cycles=14

The runs are listed below. Together they took 4.4 s of simulation.

=================================================================  ======  ===========  ===============================================
Run                                                                Result  Core cycles  Figures and notes
=================================================================  ======  ===========  ===============================================
``test=workload``                                                  PASS    10,852       425.2 M updates/s, 3,000 updates in 5,998 cycles, 0 lost cycles
``test=workload,core_period_ns=1.111,min_update_rate_mps=450``     PASS    10,895       450.05 M updates/s at 1.111 ns, 0 lost cycles
``test=latency,bypass,split``                                      PASS    20,022       event latency 13 to 14 cycles, 1,532 updates
``test=random,seed=1``                                             PASS    25,177       1,815 updates
``test=random,seed=2``                                             PASS    25,162       1,728 updates
``test=membership,leave``                                          PASS    162,815      864 updates
``test=scanner``                                                   PASS    56,079       sweep of an idle bank 536 cycles
``test=params``                                                    PASS    61,596       parameter transfer seen in 21 core cycles
``test=indirect``                                                  PASS    115,365      2,158 updates
``test=reset``                                                     PASS    14,457       1,902 updates
``test=revision``                                                  PASS    9,686        129 updates
``test=ready``                                                     PASS    39,319       6,772 updates, 41 events taken in each hold
=================================================================  ======  ===========  ===============================================

Coverage reached 99.7% of the lines (735 of 737) and 99.2% of the branches (395 of 398).
Not reached are two lines and three branches of ``ccr_timer_scan``, as before. The mutant
check caught 28 of 30 over all modules, with two more proved equivalent, and 19 of 20 in
control logic. Thirteen of the draw lie in the splitter and the register slave, and every
one of them was caught or proved equivalent. The three survivors are those that section 4 of
the verification document explains (QP-map bit 34, the event buffer's read enable and the
parameter capture's acknowledge).

``revision``, ``ready`` and the run at 1.111 ns also passed from random initial values with
simulator seeds 1 to 8 (``+verilator+rand+reset+2``) and from all ones.

2. Four-state simulation
========================

``tests/fourstate/run.sh rtl`` passed, with both reads after every reset known::

    FOURSTATE read of 008 gives 000000b0
    FOURSTATE read of 000 gives 43435231
    fourstate rtl: PASS, 13924 core samples, 6548 fabric samples, 726 reads, 0 unknown, 0 traffic faults

``tests/fourstate/run.sh cases`` caught all four planted faults: the two of the new beat
buffer (``rate_valid`` and the stored count without reset), the read data left open at the
top, and revision tie cells that drive nothing, which leaves only the ``REVISION`` reads
unknown::

    FOURSTATE UNKNOWN ahb_hrdata = 000000000000000000000000zzzzzzzz reading 008 at 352.370 ns
    fourstate cases: PASS, all 4 planted faults were caught

3. New checks on bad inputs
===========================

The faults of bench-b-1, section 3, were put into a copy of this bench and failed in the
same way on this RTL. A model that expects 0x000000B1 fails at the first read::

    BENCH FAIL 1269.508 ns revision: after power-up: REVISION reads 000000b0, expected 000000b1

4. Not run
==========

Gate simulation, and the placement of the revision B RTL at 1,111 ps that finding G1 also
asks for, were not run here.
