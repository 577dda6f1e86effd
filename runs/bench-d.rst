==============================================================
bench-d and fourstate-d: the revision D tests on both RTLs
==============================================================

Each defect of revision C got a test that was run on the RTL of release 1.5 (808514a) and on
the repaired RTL (d3d6ff3, whose arbitration 13d5c25 rewrites in an equivalent form).

1. Runs
=======

- bench-d-1: ``signoff run --only lock,design,bench`` on a clone of 808514a with the bench
  of f071006 and its ``design.json``.
- bench-d-2 and function-d-2: the same, and ``--only lock,design,bench,coverage,mutants``,
  on d3d6ff3 with that bench.
- fourstate-d-1: ``tests/fourstate/run.sh rtl`` of 8f692cb on the RTL of 808514a.
- fourstate-d-2: the same on d3d6ff3.

2. Results
==========

On release 1.5 the run ``latency,bypass,split,burst_latency`` failed, and the other eleven
runs passed (bench 15 of 16 items)::

    event 2491 on record 301 took 16 cycles, outside 13 to 14 (taken at cycle 45647, 25609 after core reset, TICK 1)
    event 4756 on record 301 took 16 cycles, outside 13 to 14 (taken at cycle 86365, 66327 after core reset, TICK 1)
    event 39278 on record 301 took 16 cycles, outside 13 to 14 (taken at cycle 353948, 45947 after core reset, TICK 1)
    event 61748 on record 300 took 16 cycles, outside 13 to 14 (taken at cycle 403953, 45959 after core reset, TICK 1)

The first two come from the reported case at ``TICK`` 1 (one idle block, two records), the last two from the
aimed events after one bank was left behind by an 11-lap stream. ``TICK`` 8 showed no event
above 14 cycles in its one burst. The four-state run of the slave alone failed::

    FOURSTATE FAULT idle bus gives ahb_hreadyout x, ahb_hresp x at 41.670 ns
    FOURSTATE idle bus after power-up reset: 246 fabric samples, 246 not OKAY
    fourstate rtl alone: FAIL, 13926 core samples, 6550 fabric samples, 0 reads, 13100 unknown, 9 traffic faults

On the repaired RTL every bench run passed (16 of 16 items) and both four-state wirings
passed. The figures are compared below.

================================  ===========================  ===========================
Figure                            808514a                      d3d6ff3
================================  ===========================  ===========================
Events above 14 cycles, TICK 1    2 of 4,891                   0 of 4,891
Events above 14 cycles, TICK 8    0 of 11,036                  0 of 11,036
Aimed events, bank 0 / 1 behind   16 / 16 cycles               13 to 14 cycles
Four-state, slave alone           13,100 unknown, 0 reads      0 unknown, 723 reads
Four-state, multiplexor           0 unknown, 748 reads         0 unknown, 748 reads
Workload, 1.176 / 1.111 ns        425.2 / 450.05 M updates/s   425.2 / 450.05 M updates/s
Coverage, lines / branches                                     99.8% / 99.3%
Mutants, all / control                                         28 of 30 / 19 of 20
================================  ===========================  ===========================

3. Notes
========

The unaimed cases catch release 1.5 by chance: with bench seeds 1 to 12 they failed in 11 of
12 runs, while the aimed events failed with every seed. A copy of the RTL in which the banks
take turns only on an exact tie passed the unaimed cases and failed the aimed ones. The seed
runs and that copy were made by hand and are not kept. The planted four-state case
``response_no_clear`` fails in the slave-alone wiring as it must, and the four older cases
fail in both wirings.
