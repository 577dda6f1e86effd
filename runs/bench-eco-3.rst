=======================================================
bench-eco-3: tests for the survivors of the second draw
=======================================================

The second draw of mutants (``--seed 2``) on the release 1.3 bench caught 22 of 30 over all
modules, under the bar of 26. Its eight survivors lie in base logic that the revision does not
change. Three directed cases, written from the interface specification and the plan, now
catch four of them. They are in the testbench patch of commit 9a925e8, and the runs below used
that commit on 4 cores.

1. Cases
========

The cases are listed below with the run that holds them and the outcome that the run
requires.

==========================  ========  ==================================================  ===================================
Case                        Run       Stimulus                                            Required outcome
==========================  ========  ==================================================  ===================================
Access started during a     indirect  Core reset held for 400 ns. Six fabric cycles       ``ind_abort`` and ``ind_busy`` set
core reset                            after assertion a read of a record starts, and      right after the start.
                                      STATUS is read at once and 20 cycles later          ``ind_busy`` stays set while the
                                                                                          core is in reset, then clears with
                                                                                          ``ind_abort`` still set
Rate timer on a slow tick   scanner   ``TICK_DIVIDER`` 2,560, ``RATE_PERIOD`` 1,          First timer increase within one
                                      ``ALPHA_PERIOD`` 0 on an idle block. A              tick and one worst sweep (35,528
                                      notification to record 302, then two record         cycles) of the notification or of
                                      writes                                              the parameter write
Byte stage one below        scanner   Record 302 written with ``byte_stage`` = F - 1,     The timer increase holds the
``FAST_STAGES``                       ``time_stage`` 0 and then F - 1, rate 1,000,000,    model's rates, fast recovery and
                                      target 2,000,000 (F = 3)                            then additive increase
Raw resets in test mode     reset     ``test_mode`` high with both reset pins high,       STATUS reads ``core_ready`` alone,
                                      then low again                                      and every register keeps its value
==========================  ========  ==================================================  ===================================

The slow tick puts 16 ticks (40,960 cycles) beyond the plan's worst sweep of 32,768 cycles,
so a scan compare that reads bit 4 of the period wrongly gives an increase past the bound.
The timers stop before each new parameter set, because a timer increase of a record at line
rate gives the same beat under either set and the model could not tell which set decayed its
alpha. The first try without that stop failed on four watched records by one step of alpha::

    BENCH FAIL 65467.008 ns scanner: timed record: table 0 word 0 reads 040000001f000000008d7a12007a1200, expected 040000001f00000000857a12007a1200

On the patched RTL the cases pass::

    scanner: record 302: slow tick case 0, timer increase after 2853 cycles
    scanner: record 302: slow tick case 1, timer increase after 389 cycles
    scanner: record 302: slow tick case 2, timer increase after 389 cycles

2. Second draw
==============

``signoff run signoff/samtsel_ccr_eco.toml --only lock,design,bench,mutants --seed 2 -j 4``
was run on the sources before (build/signoff/eco_mutants_seed2_before) and after the change
(build/signoff/eco_mutants_seed2)::

    FAIL  mutants      1 of 2 items passed, 227 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 175 s

The four mutants that the new cases catch, with the first failure of each, are listed below.

======  ==========================================================  ========  =======================================================
Number  Mutant                                                      Run       First failure
======  ==========================================================  ========  =======================================================
1       ``~source_abort`` stuck at 1 in the request crossing's      indirect  ``STATUS 0000000a: ind_busy cleared while the core is
        ``source_idle``                                                       in reset``
7       Bit 4 of the rate period inverted in the scanner's compare  scanner   ``record 302: no timer increase within 35528 cycles``
14      ``~reset_n_in`` inverted in the fabric reset synchronizer   reset     ``idle bus: hresp 0 hreadyout 0``
30      ``byte_cross`` stuck at 1 in the engine's ``byte_high``     scanner   ``unexpected beat lanes 0011 qp215=402660
                                                                              qp216=1107316; expected timer increase on record 302``
======  ==========================================================  ========  =======================================================

3. Survivors
============

Four mutants of the draw remain. None of them can be caught by a test that the specification
supports:

- Number 3 (``write_data`` stuck at 1 in the ``IND_DATA`` word select). The data register's
  clock gate opens only for a bus write to ``IND_DATA`` or for a read answer, and both take the
  same value with or without the mutant. Only ``scan_en`` high opens the gate otherwise, and
  the specification defines ``scan_en`` as 0 in functional mode.
- Number 11 (bit 27 of ``reserved_events`` stuck at 0). It needs 2^27 reserved events, about
  158 ms of simulation at one event per cycle.
- Number 12 (``read_slot`` reset value inverted). Every unit reads the same slot parity, so the
  mutant moves the slot pattern by one core cycle against the release of the core reset.
  Events arrive at any phase of that pattern, and the specification bounds the latency at 16
  cycles without fixing the phase.
- Number 22 (receive gate enable of the response crossing inverted). The receive register then
  loads in every cycle but the capture, and holds the same word when the valid pulse is taken,
  because the send register is stable for the whole handshake. ``response_data`` is read only
  with that pulse.

4. Before and after
===================

The figures of the two rounds are compared below.

=======================================  ==========================  ==========================
Figure                                   bench-eco-2                 bench-eco-3
=======================================  ==========================  ==========================
Mutants of the second draw, all          22 of 30 (FAIL, bar 26)     26 of 30 (PASS)
``scanner`` run length                   61 us                       66 us
``indirect`` run length                  135 us                      136 us
``reset`` run length                     18 us                       18 us
Simulation of the twelve runs            3.8 s                       4.1 s
Sign-off bench check with its build      38 s                        37 s
Coverage, lines / branches               99.7% / 99.0%               99.7% / 99.2%
Mutants of the default draw, all         28 of 30                    28 of 30
Mutants of the default draw, control     19 of 20                    19 of 20
=======================================  ==========================  ==========================

5. Locked checks
================

``make eco-bench`` (build/signoff/eco_bench) passed every run::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 37 s

``make eco-function`` under ``taskset -c 0-3`` (build/signoff/eco_function) passed. The
default draw keeps the verdicts and the three survivors of bench-eco-2, and the new cases
reach one more branch of the scanner::

    PASS  coverage     3 of 3 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 209 s

A Verilator build of the patched bench outside sign-off, without ``--x-initial unique``, ran
``scanner``, ``indirect`` and ``reset`` with simulator seeds 1 to 8
(``+verilator+seed+N``), and all 24 runs passed (build/work).

6. Not checked
==============

Gate-level simulation was not run, so the case with ``test_mode`` high has not been seen on
the scan-inserted netlist. The sign-off lock was not compared, because no lock folder is
present beside the checkout. Each mutant was judged only by the sign-off draw, and no bench
was run by hand on a mutated copy.
