==========================================
Samtsel-CCR verification
==========================================

1. Testbench
============

The self-checking testbench ``ccr_tb`` (``tb/ccr_tb.sv``) holds the design once as ``dut``
with the project's models of the three macro types, and drives it only through its ports.
It was written from the interface specification and the specification (plan), without
reference to the RTL. Verilator builds it with ``--binary --timing``. Each run is chosen by
``+test=NAME`` and may take ``+seed=N``. The core period comes from ``+period_ns``, which
comes last on the command line, unless ``+core_period_ns`` gives another. Every random
choice comes from one generator of the bench, seeded by ``+seed`` or, without it, by the
simulator's seed. The fabric clock runs at 2.5 ns with a random phase to the core clock.
Every run starts with both resets low for exactly 40 ns, ends with ``BENCH PASS`` as its last
line or prints ``BENCH FAIL`` with the time and the expected and seen values, and stops at a
watchdog (60 us for ``workload``, 150 us for ``scanner``, 500 us for ``timers``, 600 us for
``expiry`` and ``burst_latency``, 400 us otherwise).

Sign-off takes at most twelve runs, so one run may hold several tests (``+test=A,B``). Between
two tests both resets are held low for 40 ns and the power-up sequence runs again, which
returns the block to its power-up state (interface specification, section 8.4). Each test
therefore starts as it would alone, and the watchdogs of the tests add up.

The bench holds the register map of interface specification section 5.2, with ``REVISION``
at 0x008 (read-only, 0x000000C0 for revision C) beside ``ID``. Every read of a register is
compared with the map, and every transfer to an address outside it must get the ERROR
response.

The AHB-Lite master shares its bus with other slaves. ``ahb_hready`` is the output of the
bus multiplexor, which routes ``ahb_hreadyout`` while the last address phase taken selected
the slave and is high after an address phase that selected no slave (``ahb_hsel`` low or a
transfer type other than NONSEQ and SEQ). The multiplexor is not reset by ``fabric_rst_n``.
With ``+ahb_alone`` the slave is alone on its bus and ``ahb_hready`` is ``ahb_hreadyout``.
The runs ``indirect`` and ``reset`` use that wiring, and ``ahb_reset`` switches between the
two. In both wirings the bench can hold ``ahb_hready`` low as another slave's wait state.

The reference model ``ccr_model_pkg`` (``tb/ccr_model.sv``) is written from the same two
documents. It holds the 512 records, member lists and statistics words, the 2,048 QP-map
entries, the counter word and the parameter set, and applies events, membership commands,
timer increases and indirect writes as plan sections 4 to 6 define them. It computes each
member rate from the share table of plan section 5.1 and checks every update against the
sum bound of plan section 5.2. The tick stamps of a record word (bits [121:98]) and the lap
states of its two timers (bits [126:123]) are not modelled, because the tick of an operation
is not visible at the ports, and they are left out of every record comparison. The active
bit between them (bit 122) is compared.

1.1 Checks in every cycle
-------------------------

The checks below run in every run at every rising edge of their clock, from 5 ns on, when
the power-up reset has acted.

=========================  ====================================================================
Output                     Check
=========================  ====================================================================
``bus_out_*``              Every bit equals its input bit two ``core_clk`` edges earlier, from
                           the third edge after power-up, also during resets
``scan_out``               Zero in functional mode
``evt_ready``,             Low during a core reset, from its assertion (checked 1 ps later),
``mbr_ready``              and for 256 cycles after its release
``rate_valid``             Low during a core reset, and after it until a membership command
                           has been taken, since the reset clears every table. Once high, it
                           stays high with unchanged lanes until the beat is taken
rate beats                 Each taken beat matches the next update of the model in issue
                           order, lane for lane (valid bits, QP, rate). No update may be
                           missing when the block goes idle
``ahb_hreadyout``,         While the slave's logic is in reset, up to the second fabric edge
``ahb_hresp``              after the release, ``ahb_hresp`` is low and ``ahb_hreadyout`` is low
                           from the assertion until an edge with ``ahb_hready`` high takes an
                           address phase that is no transfer to the slave, then high until
                           such an edge takes a transfer. From the third edge, OKAY with no
                           wait state in idle cycles and for valid transfers (a transfer held
                           over the release completes there), and the two-cycle ERROR for a
                           size other than word, a misaligned or unmapped address, a data
                           phase cut by a reset, and a transfer taken during one. A fault in
                           the reset window is reported once for each reset
``ahb_hrdata``             Equal to the register or table word that the run expects
=========================  ====================================================================

1.2 Scoreboard and ordering
---------------------------

Events and membership commands issue in arrival order within their class, but the order
between the classes, and between a timer operation and the rest, is free. The scoreboard
therefore keeps the accepted events and commands in two queues and applies them to the
model only when a beat shows which came first. A beat is matched against the next event
that emits, then the next command that emits, then a timer increase of its record where the
run has live timers. Events and commands that emit nothing are applied when a later update
of their class is seen, or when the block is idle. A record write whose place among the
events of its record is free is placed by the first beat that needs it.

The random traffic keeps an event and a command on one record or one QP from being in flight
together, so that the model's order is the engine's. A sequence number counts as issued
once an update of a later operation of its class has been seen. The races themselves are
tested in directed runs, where the bench accepts every outcome that interface section 7
allows.

While a new parameter set crosses to the core, the scoreboard holds it as pending. The first
update that the old set cannot explain moves the model to the new set, at that event and for
every later one, since the core never runs on a mix of the two sets.

Timer operations need the same care, because the core starts them by itself. One can issue on
the new set as soon as it lands, before the bench sees ``param_pending`` fall, and one issued
on the old set can still emit after that. From the start of a parameter write, each timer
increase is therefore tried on the old set and then on the new one. The first that only the new
set explains moves the model to it, and the old set is no longer tried once the block has been
idle. A set whose ``RATE_PERIOD`` is 0 explains no timer increase. The timer runs change both
periods together, or let the block go idle after the write, so the alpha decay of a timer
increase is never in doubt.

In ``timers`` a rate increase must also come no earlier than the period after the last renewal
of its record (its notification, its first join or its previous increase). For P ticks of D
core cycles that is (P - 1) x D + 1 cycles, since the tick count can step one cycle after the
renewal. The bench measures the gap between beats. With ``rate_ready`` high and at most one
beat every two cycles, each beat follows its issue by the same number of cycles.

2. Runs
=======

The twelve sign-off runs of ``design.json`` hold eighteen tests, as listed below. The run
names follow the plusargs.

====  =================================================================  =====================================
Run   Plusargs                                                           Tests
====  =================================================================  =====================================
1     ``+test=workload``                                                 workload at 1.176 ns
2     ``+test=workload +core_period_ns=1.111 +min_update_rate_mps=450``  workload at 1.111 ns
3     ``+test=latency,bypass,split,burst_latency``                       latency, bypass, split, burst_latency
4, 5  ``+test=random +seed=1``, ``+test=random +seed=2``                 random
6     ``+test=membership,leave``                                         membership, leave
7     ``+test=scanner,timers,expiry``                                    scanner, timers, expiry
8     ``+test=params``                                                   params
9     ``+test=indirect +ahb_alone``                                      indirect, slave alone
10    ``+test=reset +ahb_alone``                                         reset, slave alone
11    ``+test=revision,ahb_reset``                                       revision, ahb_reset
12    ``+test=ready``                                                    ready
====  =================================================================  =====================================

The tests are described below. Findings R1 to R15, G1 to G7 and cases S1 to S4 are those of
the design review document.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - 256 joins give 16 even and 16 odd records of eight members each. 3,000 congestion
       notifications then alternate between the banks with ``rate_ready`` high, every beat
       checked. The update rate is measured from the first to the last update of the
       stream and must reach ``+min_update_rate_mps`` (425 unless given). A cycle in which
       no update retired two cycles after the one before is a lost cycle, and the run fails
       on any. Statistics, counters and records are read back. The second run takes a core
       period of 1.111 ns and a minimum of 450 M updates/s
     - R1 (throughput with both banks in use), R13, G6, power activity
   * - ``latency``
     - 48 single events on an idle block, with gaps of 30 to 32 cycles so that both slot
       parities occur, to records of one, five and eight members and to a record whose
       members all sit in slots 4 to 7 (one beat). Latency counts from the event transfer
       to the first ``rate_valid`` of its update
     - R15, interface 4.3
   * - ``burst_latency``
     - Both resets, then ``TICK`` 1 with both timers off and the other parameters at their reset
       values. QP 1000 joins record 300 and QP 1001 record 301, weight 1 each. Single
       notifications follow every 17 to 19 cycles, seven in eight to QP 1001, through the first
       four sweep write-back bursts (6, 11, 16 and 21 laps after the core reset, to cycle
       88,600), and again at ``TICK`` 8 through the first burst (to cycle 199,200). Two more
       passes at ``TICK`` 1 leave one bank behind. A stream to records 2 and 4 (3 and 5 in the
       second pass) runs for 11 laps, so about a third of that bank's records are 11 laps behind
       when it stops, just as the other bank starts its write-backs. Single notifications then go
       to the other bank's record, six in eight, for one lap. The first of them issues in read
       slot 64 after the last streamed issue, where a bank that lost every write-back would be
       kept free. Every single notification must take 13 or 14 cycles, and the stream itself is
       not judged
     - Interface 4.3, plan 4.6 and 5.3, design review C19
   * - ``random +seed=1``, ``random +seed=2``
     - Random parameters with timers off. Three phases of 3,000 cycles mix events of every
       type (including reserved types and unmapped QPs), joins, leaves and rejected
       commands, random ``rate_ready`` and long back-pressure bursts, and random indirect
       reads and writes of records and statistics, QP-map reads and refused accesses. One
       fabric step in ten is a short burst of reads and writes of ``ID``, ``REVISION``, the
       ``IND_DATA`` words and addresses outside the map, at any size and alignment, each read
       checked against the register map. Every record, list, statistics word, QP-map word of
       the pool and the counter word are compared after each phase
     - Model agreement under back-pressure, interface 4.4, 5.1, 5.2 and 5.5
   * - ``split``
     - A lone member at every weight 1 to 15, in slot 0 and in slot 2. A record of eight
       members whose weights rise one at a time from 1 to 15 (sums 1 to 120), with
       notifications between the steps. Record rates 0xFFFFFF, 0xFFFFFE, 0x800000, 1 and
       120 set by indirect writes, and 24 random member sets. Every member rate is checked
       exactly and every update against the sum bound
     - R2
   * - ``membership``
     - First join to a cleared record, leave of the last member and rejoin (record, list,
       QP map and statistics read back). Joins and leaves back to back on QPs of one
       QP-map word, then events for each QP. Every rejection rule and reserved operation
       code. Refused indirect accesses (tables 1, 3 and 4 written, tables 5 to 7, an access
       while busy). QP-map reads racing a command at 25 offsets. Notifications racing a
       join or leave on their record at 21 offsets, and racing the leave or join of their
       own QP, with the stale or unmapped drop read back
     - R3, S1, S3, membership race rule, interface 7
   * - ``bypass``
     - 60 notifications to one record back to back (distance 1), to records 20 and 22
       alternating (distance 2) and to records 20 and 21 alternating. 400 mixed
       notifications and byte counts over four records with random ``rate_ready``. Record
       reads and record writes in the middle of a stream to the same record. A statistics
       write during a stream to the other record of its bank
     - R4
   * - ``scanner``
     - Notifications alternate between records 2 and 4 so that bank 0 is busy in every read
       slot. Timers of 32 ticks of 16 cycles are switched on, and each of eight other
       records of bank 0 and three of bank 1 must show a timer increase within
       32 x 16 + 32 + 32,768 + 200 cycles. Joins and leaves on record 98 and reads of
       record 96 (both bank 0) run during the stream, and each command's update must come
       within 300 cycles. Then timers of 40 ticks of one cycle run with ``rate_ready`` low
       for 1,500 cycles, so that the timer queue fills and drops hints, and every active
       record must show an increase within 1,800 cycles after ``rate_ready`` returns.
       Finally 25 notifications are aimed at the scanner's next increase of record 300 from
       -12 to +12 cycles. No increase may follow a notification by fewer than 37 cycles, and
       every increase must match the model. Last, a timer flood on records 128 to 255 with
       one-tick periods, during which every notification must leave within 18 cycles
     - R1, R9, round-robin issue (plan 4.1)
   * - ``timers``
     - ``TICK`` 1 and ``RATE_PERIOD`` 4,000, with ``ALPHA_PERIOD`` and ``BYTE_THRESHOLD`` 0.
       Records 400 to 431 each get a lone member (QPs 1,800 to 1,831, weight 1) and one
       notification, 5 to 300 cycles apart. For the next 120,000 cycles only the timers act,
       and each record must get at least 25 increases (about 29 are due, one at the first scan
       read after each period) and none before its period. Then ``ALPHA_PERIOD`` 4,000 with
       the rate timer off. The alpha timers, expired since the notifications, must decay alpha
       at once and again within every 10,000 cycles, at most once a period, as read from eight
       records five times. Last, a tick of three cycles and ``RATE_PERIOD`` 4,000 (12,000
       cycles, while the tick count wraps 2.7 times between two scan reads of a busy bank)
       under a stream of notifications to records 10 and 12. Six records of bank 0 and one of
       bank 1 must each see an increase within 12,000 + 32,768 + 200 cycles of their
       notification. Record words are read back after the rate timer and the stream
     - Timer expiry (plan 4.3 and 4.6), interface 5.4 and 6.1
   * - ``params``
     - Register reset values, masks, read-only registers and bits, ERROR for every bad size
       and address, IDLE and BUSY transfers, a deselected slave, another slave's wait
       state, SEQ transfers and reads right behind writes. Then a parameter write followed
       by a core reset, a fabric reset or both, at 40 ns, starting in each core cycle of
       the transfer as the run measures it, plus four (26 offsets each on the RTL). After
       each, the registers are read and a probe
       record (join, two notifications, byte counts below and at the threshold, record
       read) shows that the core holds exactly the set the registers read. Last, byte
       counts stream to 48 records while ``LINE_RATE`` changes twelve times, and every
       update must have run on the old set or the new one, never on a mix
     - R7, interface 5
   * - ``indirect``
     - An indirect read and an indirect write, each followed by a core or a fabric reset at
       40 ns starting in each core cycle of the access as the run measures it, plus six (41
       offsets each on the RTL), every second one
       with ``rate_ready`` held low and the splitter full. After a core reset the access
       has either completed with the right word or set ``ind_abort``, and the tables are
       clear. After a fabric reset the registers hold their reset values, the answer is
       discarded, the target holds the old or the new word exactly, and records 0, 50 and
       61 and their statistics are unchanged
     - R6, S4
   * - ``reset``
     - Random traffic, then a core reset alone at a random moment with ``rate_ready`` low
       before, during and 300 cycles after it. An event and a join offered during the reset
       must be taken in the first cycle their ready output is high, and ``core_ready`` must
       read 0 during the reset and 100 cycles after it. Random traffic, then a fabric reset
       alone in mid-traffic with a write in the first fabric cycle after release, which must
       read back, while the core's traffic is checked throughout. Random traffic, then both
       resets together at 40 ns at a random moment, after which registers, counters and
       tables read their reset values and the probe runs on the default set
     - R5, R8, R10, S2, interface 8
   * - ``leave``
     - Leaves of mapped QPs with the right and a wrong record field. After each case the
       counter word, the QP-map word, the member list and the record are read back, and a
       notification must show, or lack, the QP's member rate. A leave 0 to 12 cycles after
       its join, leaves with ``rate_ready`` low, a core reset in each cycle of a wrong and a
       right leave, QP-map reads between and racing leaves, and each record bit wrong alone.
       Records 0, 511, 0x155, 0x0AA and the walking ones and zeros, each left with its
       complement and then with itself. One leave word repeated after a rejoin to its record
       (accepted) and to another record (rejected). A notification to the QP with a wrong
       or right leave from 12 cycles before to 15 cycles after it. After a wrong leave the
       notification's update must hold the QP and ``stale_drops`` must not move. Leaves
       with weight 0. A join and a wrong leave of two QPs of one QP-map word back to back,
       in both orders
     - Leave rule (interface 3.2), interface 7, interface 8.2
   * - ``revision``
     - Eight members on record 5 and three on record 6, with notifications and a byte
       count. ``REVISION`` is written with all ones, zero, its complement, 0xC1 and random
       data, each write read back at once, then at every other size and at the three
       misaligned addresses, which must get ERROR. ``STATUS`` must read ``core_ready`` alone,
       and every register, the counter word and both records must be unchanged, with a
       notification after. This follows a core reset alone, a fabric reset alone and both
       together, three times each, each held for exactly 40 ns from a falling fabric edge.
       ``REVISION`` and then ``ID`` are read in the first fabric cycle after the release,
       and during a core reset alone as well
     - Interface 5.1, 5.2 and 8.2 to 8.4, R8, G4
   * - ``ahb_reset``
     - Fourteen passes, four times over, each around a fabric reset of exactly 40 ns that is
       released at a random point between two fabric edges while the core runs. On the
       multiplexed bus, whose last address phase before the release selected no slave, a
       word write of 0x333333 to ``LINE_RATE`` and a word read of ``TICK`` start at edge 1
       and at edge 2 after the release. Each must complete at the third edge, OKAY and with
       its effect (``LINE_RATE`` reads 0x00333333, ``TICK`` 0x00000352). A misaligned
       write at edge 1 must get the ERROR that ends at edge 4. A write and a read whose address
       phase comes during the reset, and a write and a read whose data phase the assertion
       cuts, must end with the two-cycle ERROR at edges 3 and 4 and have no effect. With the
       slave alone, ``ahb_hreadyout`` and ``ahb_hresp`` must read 00, 00, 01 and 11 at edges
       1 to 4. A transfer offered from the release, or during the reset, is then taken at
       edge 4 and completes at edge 5 with its effect, and a cut data phase gets the ERROR.
       After the first pass a probe record shows that the core runs on the written line rate,
       and every register is read after each pass
     - Interface 2.4, 8.1 and 8.3, integration notes 6
   * - ``ready``
     - Sixteen records of eight members, eight in each bank, and streams of notifications
       that alternate between the banks, so every update is two beats. ``rate_ready`` low
       for one cycle after high runs of 1 to 12 cycles. Low for 400 to 1,500 cycles from a
       first and from a second beat, while the stream goes on, after which no event may
       have been taken in the last 100 cycles. Toggling every cycle, starting high and
       starting low. Random at 50%, 90% and 15%, and in random runs of 1 to 40 cycles. Last,
       six core resets at 40 ns with ``rate_ready`` low and a beat waiting, from a first or
       a second beat; ``rate_ready`` then stays low for 300 cycles, rises at the release or
       turns random, and new records take a stream with random runs. Every stream must give
       exactly one update of two beats per notification, in order, each matching the model
     - G1, interface 2.3, 3.3, 4.4, 8.1 and 8.2, R5

A quarter of the random leaves in ``random`` and ``reset`` name a wrong record.

Every run also covers the first transfers after power-up. An unmapped event and a rejected
command are offered during the power-up reset and must be taken in the first cycle their
ready output is high, and a register write is started in the first fabric cycle after
``fabric_rst_n`` rises and must read back. On the multiplexed bus the write is taken at the
first edge and held to the third. With the slave alone it waits out the ERROR of the reset
window and is taken at the fourth edge.

3. Figures
==========

The runs print the figures below. The sign-off reads them as ``bench_`` figures. The
workload run at 1.111 ns prints no ``FIGURE`` line, so that the figures and the power window
come from the run at the design's own period. It prints its rate as
``workload: 450.05 M updates/s at 1.111 ns`` instead. Both workload runs print their lost
cycles, and ``ready`` prints the events taken while ``rate_ready`` was held low.

========================  ========  ==================================================================
Line                      Run       Meaning
========================  ========  ==================================================================
``update_rate_mps``       workload  Updates per second in millions: (updates - 1) / (cycles from the
                                    first to the last update x core period)
``workload_start_ns``     workload  Time of the first update of the stream, start of the power window
``workload_end_ns``       workload  Time of the last update of the stream, end of the power window
``event_latency_cycles``  latency   Worst event latency over both slot parities
========================  ========  ==================================================================

4. Results on the RTL
=====================

All eleven runs were run on the RTL with the core period of 1.176 ns, through
``signoff run --only design,bench,coverage`` and by hand. Each passed. Before the scoreboard
change of section 1.2, every run also passed by hand with eight further bench seeds, and
``random``, ``reset``, ``membership``, ``bypass`` and ``split`` with 31 more. Those runs were
not repeated after it. Every run passed from random initial values of the design and the
bench with simulator seeds 1 to 8 (``+verilator+rand+reset+2 +verilator+seed+N``) and from
all-ones initial values (``+verilator+rand+reset+1``), 99 runs in all. The figures and the
lengths of the runs are given below.

==================  ======  ===========  ===============================================
Run                 Result  Core cycles  Figures and notes
==================  ======  ===========  ===============================================
workload            PASS    10,863       425.2 M updates/s, 3,000 updates in 5,998 cycles
latency             PASS    4,201        14 cycles worst, 13 best
random +seed=1      PASS    25,529       1,606 updates
random +seed=2      PASS    25,785       1,622 updates
split               PASS    11,624       723 updates
membership          PASS    13,068       127 updates
bypass              PASS    3,716        709 updates
scanner             PASS    52,088       sweep of an idle bank 536 cycles
params              PASS    61,400       parameter transfer seen in 21 core cycles
indirect            PASS    114,683      read seen in 30, write in 34 core cycles
reset               PASS    15,326       1,972 updates
==================  ======  ===========  ===============================================

The eleven runs take about 2.5 s together on the RTL, and the sign-off bench check, with its
build, about 40 s. The sign-off coverage check reached 99.7% of the RTL's lines and 99.0% of
its branches (run signoff-2). Not reached are the test-mode branch of ``ccr_reset_sync``, which
functional runs never select, and two lines of ``ccr_timer_scan``.

The revision 1.3 bench passed all twelve runs on the patched RTL in 3.8 s, ``leave`` in
149,267 core cycles with 739 updates (run bench-eco-2). On that RTL the coverage check reached
99.7% of the lines and 99.0% of the branches, and the mutant check caught 28 of 30 mutants
over all modules and 19 of 20 in control logic, with the three survivors listed below (run
function-eco-2). On the base RTL, ``leave``, ``random`` and ``reset`` fail (run bench-eco-2b).
Three more cases (an access started during a core reset, a rate timer on a slow tick with the
byte stage one below ``FAST_STAGES``, and raw resets in test mode) raise the second draw
(``--seed 2``) from 22 to 26 of 30, with coverage at 99.7% of the lines and 99.2% of the
branches (runs bench-eco-3 and function-eco-3).

From random starts, ``scanner`` first failed in its timer flood for 45 of 64 simulator seeds
(seed 3 at 59,467 ns, a notification on record 143 gave 7,794,007 where the model expected
7,780,274). The engine was right. A timer operation on that record had issued on the new
one-tick set before the bench saw the write finish, and the scoreboard had applied its increase
with the old set, whose alpha period was 0, so the model missed one alpha decay. With timer
increases tried on both sets (section 1.2), all 64 seeds pass.

The sign-off mutant check first failed with no mutant on, because Verilator 5.046 reads the
Yosys form of a left-side indexed select with a variable base (the QP-map entry edit in
``ccr_membership``) as if the base were always 0. The entry edit now merges four fixed fields
with a one-hot select. ``signoff run --only design,bench,coverage,mutants`` then caught 27 of
30 mutants over all modules (two more were proved equivalent) and 19 of 20 in control logic.
A frozen round-robin pointer in the engine survived the first draw and is now caught by a
timer flood at the end of ``scanner``, which activates records 128 to 255 with one-tick
periods and requires every notification's latency to stay within 18 cycles (the correct
design gives 13 to 15, the mutant 239).

The gate of the engine's parameter snapshot held open (``u_engine.u_param_gate``) survived
that draw as well. The snapshot then reloads in the cycle after the issue, so an operation
that issues just as a new set lands computes its target with the old line rate and clamps its
rate with the new one. It is now caught at the end of ``params``. Byte counts to 48 records of
one member each stream at one issue every two cycles while ``LINE_RATE`` falls from 8,000,000
to 7,000,000, twelve times. With a threshold of 1 and ``FAST_STAGES`` at 0, every event is a
hyper increase whose update shows which set it ran on, and the first record on the new set is
read back. The mutant leaves that record with the new line rate as its rate and the old target
above it. The mutant check then caught 28 of 30 mutants over all modules (two more proved
equivalent) and 19 of 20 in control logic.

The three survivors are listed below. None of them changes what the ports show in a way that
the specification constrains.

- QP-map bank 1 ``wd_in[34]`` stuck at 0: bit 34 is bit 2 of entry 2, one of the three low
  bits that every QP-map entry holds at 0. The table is cleared after every core reset, and a
  command writes back the word it read with one entry replaced. The bit is therefore never
  written as 1.
- Event buffer ``ren_in`` held high: the intake takes the read data only in the cycle after a
  read that it asked for, and a read with ``ren_in`` held high returns the same word at that
  edge. The extra reads load data that nothing uses.
- Inverted acknowledge in the parameter capture: the receive register loads one core cycle
  later, and again while request and acknowledge are both high, always with the same held
  word. ``param_valid`` only sets a flag that stays set. The parameter transfer is therefore
  one core cycle longer, which lies within the receiving synchronizer's own uncertainty, and
  the specification gives no latency for it.

The revision B bench was first run on the RTL before revision B (run bench-b-1). There the
six runs that access 0x008 failed on its ERROR response and the other six passed. On the
revision B RTL (run bench-b-2) every run passed, with the figures below.

====================================  ========================================================
Figure                                Revision B RTL (bench-b-2)
====================================  ========================================================
Update rate at 1.176 ns               425.2 M updates/s, 3,000 updates in 5,998 cycles
Update rate at 1.111 ns               450.05 M updates/s (450 required)
Lost cycles in the workload           0 at both periods
Event latency                         13 to 14 cycles
Events taken with ``rate_ready`` low  41 in each of the four holds of ``ready``
Coverage, lines and branches          99.7% and 99.2%
Mutants, all and control              28 of 30 and 19 of 20, with the three survivors above
====================================  ========================================================

Each new check of the bench was seen to fail once on a bad input, none of which is
committed: a beat dropped or taken twice by the checker, the first command after a core reset
left uncounted, a hold too short to fill the buffers, ``rate_ready`` low for one cycle in the
workload, a minimum rate of 451, and a model that expects 0x000000B1. The four-state check
fails on the planted faults in ``tests/cases/fourstate``, which CI runs.

4.1 Revision C bench
--------------------

The bench of revision C, with the slave's response registers predicted in every cycle, the
multiplexed HREADY and the tests ``timers``, ``expiry`` and ``ahb_reset``, was run on the
revision B RTL, which has neither fix (run bench-c-2). Every run failed at its error limit on
the slave's response during the power-up fabric reset, before its tests. A copy of the bench
kept outside the repository, with the error limit raised, ``REVISION`` expected at 0x000000B0
and the new tests run alone (run bench-c-2b), showed each new test failing on the defect
itself, as listed below. An earlier draft of the bench, with other AHB expectations, failed
the same way (run bench-c-1).

========================================  ==================================================
Case                                      Revision B RTL (bench-c-2b)
========================================  ==================================================
Rate timer, 120,000 idle cycles           32 of 32 records under 25 increases (0 or 1 each)
Alpha timer, five reads 10,000 apart      No new decay at any read
Rate timer under a stream to bank 0       Records with no increase within 44,968 cycles
Software rewrite of an overdue record     No increase within 3,000 cycles of ``rate_ready``
Write of ``LINE_RATE`` at edge 1          Completed OKAY at edge 3, ``LINE_RATE`` left at
                                          0x007A1200
Read of ``TICK`` at edge 1                Returned 0x43435231, the ID word
========================================  ==================================================

On the revision C RTL the whole bench passes (run signoff-12): 16 of 16 bench items, coverage
99.7% of lines and 99.3% of branches, 27 of 30 mutants over all modules and 19 of 20 in
control logic, and 24 of 24 gate-level runs. The survivors are the three above and
``u_timer_scan.g_bank[0].u_alpha_age.distance[3]`` stuck at 1, which makes the sweep queue
timer operations for the alpha timer that find nothing to apply; no test observes the extra
operations.

4.2 Write-back bursts
---------------------

The test ``burst_latency`` was run with the whole bench on the RTL of release 1.5 (808514a),
in which the bank further behind takes the sweep write-back register and bank 0 takes it on a
tie (run bench-d-1), and on the repaired RTL, in which the banks take it in turn (run
bench-d-2). On release 1.5 the run ``latency,bypass,split,burst_latency`` failed on the four
events listed below, and the other eleven runs passed. On the repaired RTL every run passed.
The workload kept 425.2 M updates/s at 1.176 ns and 450.05 M updates/s at 1.111 ns with no
lost cycle, ``latency`` gave 13 to 14 cycles, and both one-bank streams of ``expiry`` kept 63
of every 64 issue slots.

====================  ==============================================  ========================
Case                  Release 1.5 RTL (bench-d-1)                     Repaired RTL (bench-d-2)
====================  ==============================================  ========================
``TICK`` 1, 4 bursts  4,891 events, two of 16 cycles on record 301,   4,891 events, 13 to 14
                      taken 25,609 and 66,327 cycles after the        cycles
                      core reset
``TICK`` 8, 1 burst   11,036 events, 13 to 14 cycles                  11,036 events, 13 to 14
                                                                      cycles
Bank 0 behind         223 events, the aimed one on record 301 of      223 events, 13 to 14
                      16 cycles, 45,947 cycles after the core         cycles
                      reset
Bank 1 behind         222 events, the aimed one on record 300 of      222 events, 13 to 14
                      16 cycles, 45,959 cycles after the core         cycles
                      reset
====================  ==============================================  ========================

Whether an event of the first two cases meets a kept-free slot is a matter of chance, and
with bench seeds 1 to 12 these cases caught release 1.5 in 11 of the 12 runs. The aimed
events of the last two cases took 16 cycles on release 1.5 with every one of those seeds.
They also fail on a copy of the RTL kept outside the repository in which the banks take
turns only on a tie and the bank further behind wins otherwise, which passes the first two
cases. These seed and copy runs were made by hand.

``burst_latency`` simulates 408,000 core cycles in about 3 s. The twelve runs take about
12 s together, and the sign-off bench check with its build 67 s (run bench-d-2). On the
repaired RTL the coverage check reached 99.8% of lines and 99.3% of branches, and the mutant
check caught 28 of 30 mutants over all modules (two more proved equivalent) and 19 of 20 in
control logic (run function-d-2). The survivors are the three of section 4. The alpha-age
mutant that survived signoff-12 is now caught by ``expiry``, and a mutant of the write-back
arbitration (``needed0`` inverted in the choice of bank) is caught by ``burst_latency``.

4.3 Four-state test of the slave alone
--------------------------------------

The four-state test (``tests/fourstate``) runs the RTL, the synthesized netlist and the
netlist of the final layout in both wirings of interface specification section 2.4. In the
first, ``ahb_hready`` is wired to ``ahb_hreadyout``, both clocks run from the start, every
input other than the resets is known, and both resets are low from 1 ns for 40 ns. In the
second, HREADY comes from a bus multiplexor that is reset with the bus, and the clocks, the
data and handshake inputs and ``scan_in`` start unknown. In both, the response must be OKAY
at every fabric sample from the release of the power-up reset to the first transfer, no
control output may be unknown from the second edge after each release, every OKAY read must
return known data, and ``REVISION`` and ``ID`` are read after each reset. Traffic runs after
the power-up reset, a core reset, a fabric reset and both resets. A wiring that fails or does
not reach its end line fails the test.

On the RTL of release 1.5 the slave-alone wiring failed, with the response unknown from the
release to the end and no transfer taken (run fourstate-d-1)::

    FOURSTATE idle bus after power-up reset: 246 fabric samples, 246 not OKAY
    fourstate rtl alone: FAIL, 13926 core samples, 6550 fabric samples, 0 reads, 13100 unknown, 9 traffic faults
    fourstate rtl multiplexor: PASS, 13924 core samples, 6548 fabric samples, 748 reads, 0 unknown, 0 traffic faults

On the repaired RTL both wirings passed (run fourstate-d-2), with 0 unknown in 13,942 and
13,924 core samples and 723 and 748 reads. Five planted faults in ``tests/cases/fourstate``
must each be reported as an unknown output. Four run in both wirings. The fifth,
``response_no_clear``, removes the clear of the response registers and runs in the
slave-alone wiring only, because behind the multiplexor HREADY is known and the response
settles without it.

5. Limits
=========

The following are not checked by this testbench:

- The tick stamps and lap states of the record word, whose values depend on the tick at
  which an operation issues. Timers are checked by bounds in ``scanner`` and ``timers``, and
  by the gap rule of section 1.2 in ``timers`` alone.
- Alpha decays outside ``timers``. A decay emits nothing, and the model applies one only with
  a rate increase.
- The timer steps of joins, leaves and byte counts. The model applies timers only in timer
  operations. In ``scanner`` the joins and leaves on record 98 meet live timers, but that
  record stays at the line rate, so their updates do not show it, and it is not read back.
- Changes of ``TIMERS`` and ``TICK_DIVIDER`` across a reset in ``params``, since the probe
  record cannot show them within a run. Their registers are read back.
- The exact cycle at which ``ind_busy`` clears after a fabric reset, which the specification
  leaves open.
- A release of ``fabric_rst_n`` inside its input timing window to ``fabric_clk``. The RTL runs
  without delays, and every release in the bench lies at least 50 ps from a rising fabric
  edge.
- Scan shift, which its own simulation covers, and unknown values, which the four-state
  simulation covers. That simulation reads ``REVISION`` and ``ID`` first after every reset
  and fails on any unknown bit of ``ahb_hrdata`` in an OKAY read.
- Timing at 1.111 ns. The RTL runs without delays, so the workload at that period shows the
  cycles of the design and its rate at that clock, not whether its paths meet it.
