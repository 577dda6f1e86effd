==========================================
Samtsel-CCR design review findings
==========================================

1. Findings
===========

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it. A second set of cases was raised later against the plan and the
requirements. Every finding below holds for the plan as first written. The table gives the
failing case, its severity, the fix now in the specification, and the testbench run or flow
run that covers it. Testbench runs are named as in the verification document. Findings R1,
R8 and S2 also give a case that revision B still failed, with the fix of revision C.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stream of events to records of one bank takes every read slot of that bank, so the
       scanner never reads it, its other records never decay or recover, and the 12-bit stamps
       wrap and hide overdue records. Revision B still took a timer as expired when
       ``(now - stamp) mod 4096`` reached its period, so an expired timer looked young again
       after the wrap. At a ``TICK_DIVIDER`` of 1 and a rate period of 4,000 ticks it looked
       expired for 96 cycles in every 4,096. On an idle block the scanner reads a record every
       512 cycles, a divisor of 4,096, so a window that fell between two of its reads was
       missed at every wrap and the record never recovered.
     - Serious
     - Every operation applies its own record's timers. The scanner reads a bank in a read
       slot whose operation neither reads that bank nor takes its words from the bypass on
       it. After 63 read slots of a bank without a scan read, the engine issues no operation
       on that bank in the next read slot, bypassed ones included, so the scanner reads every
       bank at least once in 64 read slots (plan 4.6). Revision C takes a timer as expired once
       its period has passed since its stamp, however long ago, from the lap count and the lap
       fields ``stamp_lap`` and ``lap_split`` in record bits [127:123] (plan 4.3, interface
       6.1). A scan read that finds ``stamp_lap`` 6 laps or more behind writes the record back
       with its laps up to date in a free write slot. One register serves both banks, and a
       bank kept free for the scanner is swept alone, so a read in that slot always gets it.
       A read that loses the register does not count as a sweep read and is made again, so
       plan 4.6 bounds the lap distance at 14 laps at every divider.
     - Run ``scanner,timers``, whose test ``timers`` keeps timers expired across wraps of the
       tick count, and run ``workload`` for the throughput with both banks in use
   * - R2
     - A lone member of weight 2 gets a share of 2 x 0x8000, which wraps to 0 in 16 bits, so
       the QP is paced at rate 0 (weights 1, 4 and 8 alike).
     - Serious
     - Shares are Q1.16 (17 bits), lanes multiply 24 x 17, and a member whose weight equals
       the sum gets the record rate exactly (plan 5.1).
     - Run ``split``
   * - R3
     - Two joins on QPs of one QP-map word: the second reads the word before the first
       writes it and writes the old entry back, so the first QP is lost from the map.
     - Serious
     - One command at a time to its end, QP-map write included. Lookups in read slots, command
       reads and writes in write slots (plan 6).
     - Run ``membership``
   * - R4
     - A register on the macro outputs moves the write to a read slot, where it collides with
       the operation two slots later.
     - Serious
     - The macro outputs feed the loop unregistered and only the distance-1 bypass exists
       (plan 4.2). A change needs a new review.
     - Run ``bypass``; placed timing of the loop (runs table)
   * - R5
     - A synchronous reset does not reach flops behind a closed clock gate, so ``rate_valid``
       keeps its power-up value when ``rate_ready`` is low through reset.
     - Serious
     - ``ccr_clock_gate`` ORs the synchronized reset into its enable. The reset length covers
       the synchronizer, the gate's latch and one more edge (interface 8.1).
     - Run ``reset`` with ``rate_ready`` low through reset; four-state simulation;
       gate-level runs from random starts
   * - R6
     - A core reset loses a queued indirect access and ``ind_busy`` stays set for ever. A
       fabric reset during an access lets its late answer be taken for the next access.
     - Serious
     - The core's reset state crosses into the fabric domain and aborts a lost access. After
       a fabric reset or an abort, ``ind_busy`` clears only when the core has no access
       outstanding, and answers that no access waits for are discarded (plan 7.3).
     - Run ``indirect``: each reset in every cycle of an indirect read and write, with
       ``rate_ready`` low
   * - R7
     - A fabric reset during a parameter transfer changes the data under the core's capture,
       and a core reset alone returns the core to defaults while the registers read other
       values.
     - Serious
     - The send register has no reset and loads only while idle. After either reset the fabric
       side sends its whole set again, and the event port stays closed until the core holds a
       set (plan 7.3).
     - Run ``params``: each reset alone and both together, in every cycle of a parameter
       transfer
   * - R8
     - The slave's logic leaves reset two fabric cycles after ``fabric_rst_n`` rises, and an
       AHB address phase can't be stalled, so a first transfer in those cycles is answered
       OKAY and lost. Revision B held ``ahb_hreadyout`` low until then, which stalls only a
       bus whose HREADY is that output. On a bus with other slaves HREADY is high after an
       address phase that selected no slave, so a transfer at the first or second fabric edge
       after the release still completed OKAY without effect (a write was dropped, a read
       returned the ID word).
     - Serious
     - Revision C takes an address phase at every edge with ``ahb_hready`` high, also in
       reset. A transfer taken at the first or second edge after the release waits until the
       logic has left reset and completes at the fourth edge with its effect (interface 8.3).
       No waiting rule is needed.
     - Run ``reset``: a transfer in the first cycle after ``fabric_rst_n`` rises. Run
       ``revision,ahb_reset``: transfers at edges 1 and 2 on a multiplexed bus
   * - R9
     - The scanner reads a record whose write is still pending and queues a timer operation
       that would raise the rate one slot after a cut.
     - Minor
     - A timer operation checks expiry again on its own read with the bypass (plan 4.6).
     - Run ``scanner``: a CNP and a timer operation on one record in adjacent slots
   * - R10
     - ``evt_ready`` is still high at the first edge after ``core_rst_n`` falls, so an event is
       accepted and lost.
     - Minor
     - Ready outputs are forced low by the asynchronously asserted reset (plan 7.2).
     - Run ``reset``: no transfer completes at or after the asserting edge
   * - R11
     - A first-rank x1 or x2 scan flop drives about 24 fF across the die, 346 ps of slew against
       the 320 ps limit at SS.
     - Minor
     - An ``SDFHx3`` first rank, one repeater per bit at the west edge of channel 2, and a
       straight M6 guide for each half (floorplan document, section 4.1).
     - Electrical check of the routed runs and ``make corridor-report``. In run signoff-8 the
       worst corridor load reads 189.0 ps at SS, and the electrical check passes
   * - R12
     - A placed WNS of -59 ps on the record loop leaves it no room, because the loop can take
       no further stage.
     - Minor
     - The loop itself must have no negative placed slack, besides the 5% gate on the design.
     - Placement run record: the loop's worst path
   * - R13
     - The unit table sums to about 39,000 placed cells at four lanes, so the sizing rule always
       picks four, and fewer lanes miss the throughput goal.
     - Minor
     - ``LANES`` is 4. The planned size is corrected from the first synthesis count.
     - First synthesis count in the runs table
   * - R14
     - The floorplan strip widths left out the 2 um macro halos.
     - Minor
     - Widths restated with halos and scaled to the real outline.
     - Floorplan check script in CI
   * - R15
     - Issue happens in read slots only, so the uncontended latency is one cycle longer on the
       other parity.
     - Minor
     - Budget restated for both parities (plan 5.3).
     - Run ``latency``: the worst of both parities

2. Second review cases
======================

The cases below were raised against the plan after the first review. The table gives the
outcome for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After the init sweep a record has rate, target and alpha 0, so the first member of a new
       job is paced at 0, and a reused record keeps the last job's reduced rate and old stamps.
     - Serious
     - A join to an empty member list initialises the record from ``LINE_RATE`` and
       ``ALPHA_INIT`` with zero counters and fresh stamps, and a record whose last member
       leaves becomes inactive (plan 4.4).
     - Run ``membership``
   * - S2
     - ``ahb_hreadyout`` is high during the two cycles in which the slave's logic is still in
       reset, so a master's first transfer completes OKAY and is lost. In revision B a
       transfer at the first or second fabric edge after the release on a bus with other
       slaves was still lost in the same way (R8), and a transfer given while
       ``fabric_rst_n`` was low, or whose data phase the reset cut, was also completed OKAY
       without effect.
     - Serious
     - Revision C carries out a transfer taken at the first or second edge after the release
       (R8), and ends a transfer whose address phase came while ``fabric_rst_n`` was low with
       the two-cycle ERROR and no effect. A zero-wait data phase that the assertion meets still
       completes OKAY, and a write there has no effect, because the response changes only at
       clock edges (C12) and the reset returns every register to its reset value at that edge
       (interface 8.3).
     - Run ``reset``, and run ``revision,ahb_reset`` with the slave alone and on a
       multiplexed bus
   * - S3
     - An indirect QP-map write enters through the engine while a join holds a copy of the same
       QP-map word, and the join's write-back undoes it.
     - Serious
     - The QP map and member lists are read-only through the indirect port, and QP-map reads
       are served by the membership manager between commands (interface 5.5).
     - Run ``membership``: a write to table 3 is refused, reads race commands
   * - S4
     - The clock gate's reset term opens the gate of a send register without reset during a
       fabric reset, so the register loads new data under a pending request.
     - Serious
     - Registers without reset use ``ccr_clock_gate`` with ``RESET_OPEN`` = 0 and keep their
       load enable low during reset (plan 7.2).
     - Run ``indirect``: a fabric reset in every cycle of a pending indirect write

3. Revision 1.3 review
======================

The leave rule of revision 1.3 (interface specification, section 3.2, and plan section 11)
was reviewed before any work on the layout, against the interface specification, the
membership manager's section of the plan and the RTL change alone. The cases worked through
were a leave right after a join of the same QP, a leave while ``rate_ready`` is low, a core
reset at each step of a command, a QP-map read between commands, and each of the nine record
bits differing alone. The comparison of the gate-level description with the RTL was also
worked through for every op value. The table gives each finding, with the fix and the run
that covers it. Runs are those of the revision 1.3 testbench, which the patches in ``eco/``
give.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ID register reads the same in both revisions. Software written for the base
       revision may leave the record field of a leave at 0. On revision 1.3 such a leave of a
       QP in record 37 is rejected, the QP stays a member and goes on receiving rates, and
       only the counter moves.
     - Serious
     - None in the layout, since the change leaves the ID register and every other register
       as they are. The integration notes (section 11) state that software for revision 1.3
       must give every leave its record, and how the revision is told apart. Revision B
       adds the read-only ``REVISION`` register (interface specification, section 5.2).
     - Runs ``random`` and ``reset``, whose leaves carry a wrong record in 25% of cases, and
       ``leave``; run ``revision`` of revision B
   * - E2
     - The rejected-command count was cited to the indirect access section, not to the counter
       word.
     - Minor
     - Interface 3.2 cites section 6.5.
     - Document only
   * - E3
     - A leave repeated after the QP has rejoined the same record is accepted and removes the
       new membership, so not every stale leave is refused.
     - Minor
     - Interface 3.2 states that the check compares the record alone.
     - Run ``leave``: leave, rejoin and the same leave again
   * - E4
     - The ordering table said that two commands on one QP-map word both take effect, which
       is false when one is rejected (a join of QP 4 and a wrong leave of QP 5).
     - Minor
     - Interface 7: each takes effect or is rejected as if it ran alone.
     - Run ``leave``: a join and a wrong leave on one QP-map word
   * - E5
     - A QP-map read can be served before a queued leave, so software cannot tell a rejected
       leave from one that has not run.
     - Minor
     - Interface 3.2 states that the outcome is read from the QP-map entry and the counter
       word once the command has run, and that no status of a single command exists.
     - Run ``leave``: QP-map read after a right and a wrong leave
   * - E6
     - The weight field said "0 is rejected", while only a join with weight 0 is rejected.
     - Note
     - Interface 3.2: 0 rejects a join.
     - Run ``leave``: a leave with weight 0
   * - E7
     - The gate-level change is right only if each input has the polarity that plan section
       11.2 gives. An inverted input turns the comparison into its complement, which the nine
       single-bit cases catch only in part.
     - Note
     - The ECO script traces each ``op_q[0]`` input back to its register with its polarity.
       The ECO layout is proved equal to the patched RTL by the equivalence and RTL checks of
       its sign-off.
     - ECO sign-off ``equiv`` and ``rtl``; run ``leave``: accepted leaves of records with
       many bits set or clear
   * - E8
     - The new logic adds stages in front of the counter's clock-gate enable, which has a
       shorter budget than a flop input.
     - Note
     - Spares are taken beside the QP-map entry cells. The first trial, with spares from
       three islands, missed setup by 22.4 ps there (run eco-3), and the next reached +83.1 ps
       in the flow's timing of the new paths (run eco-4).
     - ECO sign-off ``slack``, and the ECO timing report of paths through the new logic
   * - E9
     - A leave of a record's last member while ``rate_ready`` is low emits nothing, and
       interface 4.4 does not say whether it waits behind the held beats.
     - Note
     - None. The behaviour is that of the base revision, which the change leaves as it is.
     - Run ``leave``: leaves while ``rate_ready`` is low

4. Revision B review
====================

4.1 Plan review
---------------

The first plan for a 900 MHz grade made the grade and revision B one release, with the
testbench locked before the new RTL. It was reviewed against the requirements and the plan
alone. The plan was then split into revision B (release 1.4, 850 MHz) and the grade, which
is planned for release 1.6. The findings are listed below with the fix and the run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The worst path of release 1.2 runs from ``rate_ready`` through the beat buffer's
       ``pop``, tail pointer, six clock-gate enables and 720 mux selects into capture leaves
       up to 47 ps early. At 1,111 ps it is about 53 ps short, and a skid buffer in front of
       the buffer does not cut it.
     - Serious
     - The beat buffer is an output register and a five-entry store, so ``rate_ready`` reaches
       one gate, the output register's enable, the read pointer, the counts and
       ``rate_valid`` (specification 5.3). The tree keeps the flops that capture
       ``rate_ready`` out of the early class.
     - Trials trial-1111-1 and trial-1111-2 (``rate_ready`` class +3.7 to +84.2 ps, 733 to 13
       endpoints); runs ``ready`` and ``workload``
   * - G2
     - The reset bound applies in shift mode, where the reset bypasses its synchronizer. The
       worst reset path of release 1.2 had +38.7 ps at 1,176 ps, -26.3 ps at 1,111 ps.
     - Serious
     - Global routing leaves the corridor out, reserves its M6 tracks and blocks the south end
       of column C, so the reset nets cross the gap between records 1 and QP map 1. Placement
       repairs the shift-mode reset paths in a step of their own.
     - Runs grt-10 (reset nets round an end 7 to 0 on release 1.2's tree), signoff-11 (1
       round an end, shift-mode setup +309.9 ps at 1,176 ps) and trial-1111-2 (reset class
       in shift mode +291.5 ps at 1,111 ps)
   * - G3
     - A locked 900 MHz limit or testbench would make older releases fail their own lock
       check in the development checkout.
     - Serious
     - The grade's limits are locked only when the grade starts. Older releases are rebuilt
       in a clone that stands alone.
     - README, rebuild steps of each release
   * - G4
     - A testbench locked at revision 1.3 fixes the ID value and expects an error at every free
       address, so no revision mark and no RTL change could be tested.
     - Serious
     - Revision B takes the RTL changes and the revision mark with the testbench open.
     - Runs ``revision`` and ``ready``; coverage and mutants of the revision B testbench
       (run bench-b-2)
   * - G5
     - The clock alone raises the static drop to about 2.85% at 900 MHz, so threshold swaps
       to SLVT soon use the rest of the 3%.
     - Minor
     - Left to the grade: M8 straps before the threshold mix changes, M5 left alone.
     - The drop in the grade's sign-off
   * - G6
     - At 1,111 ps one update every two cycles is 450.05 M updates/s, and two lost cycles in
       the workload take it below 450.
     - Minor
     - The workload counts lost cycles and fails on any. A run at 1.111 ns fails below
       450 M updates/s, in sign-off and CI.
     - Runs ``workload`` at 1.176 and 1.111 ns (425.2 and 450.05 M updates/s, 0 lost
       cycles, bench-b-2)
   * - G7
     - The port-register window at 1,111 ps was given as 55.6 ps, but 5% of the period is
       55.55 ps.
     - Minor
     - Stated as 55.5 ps for the grade.
     - Document only

4.2 Change review
-----------------

The RTL change of revision B was reviewed before the layout was built, against the
interface specification, the plan and the change alone. The cases worked through cycle by
cycle were back-to-back updates of one record, ``rate_ready`` low for one cycle, for longer
than the buffer holds, toggling every cycle and low through a core reset, a core reset in
mid-update, the latency run and the steady workload, and reads and writes of ``REVISION``
after each reset. The buffer was also modelled from the change and proved with a property
check: the store never overflows or is read empty, no beat is lost, repeated or reordered,
and a beat not taken holds its data. No fault was shown. The notes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The specification listed the enable, the read pointer and the counts as all that
       ``rate_ready`` reaches, and left out the ``rate_valid`` register.
     - Note
     - Specification 5.3 names it.
     - Document only
   * - B2
     - The steady workload needs all six beats of the buffer. A launch one cycle further
       ahead of its push loses two updates in 21.
     - Note
     - None needed now, since the change keeps the six beats and the pop timing. The
       workload fails on any lost cycle, so a stage added to the lanes later is caught.
     - Runs ``workload`` at 1.176 and 1.111 ns
   * - B3
     - The metal-only change of a revision bit relies on one named tie cell for each bit,
       and the flow's tie repair would replace tie cells with new ones named after their loads.
     - Note
     - The flow keeps the eight revision ties whole and places them beside a spare island;
       the spare stage and the spare report stop unless all eight are found.
     - Run revtie-1; ``make spare-report`` of release 1.4

5. Revision C review
====================

The two fixes of revision C (plan section 13) were reviewed against the requirements and the
specification alone: the slot, bypass, timer and sweep rules of plan sections 3 and 4.2 to
4.6, the lap count of interface section 5.4, the record word of interface section 6.1, the
ordering rules of interface section 7, and the AHB-Lite slave at a fabric reset in interface
sections 2.4, 5 and 8, plan section 7.2 and integration notes section 6. The RTL and the
testbench were not read. Findings C1 to C10 were raised earlier against a first design of the
timer fix, which kept a wrap counter for each record in flops, and were judged again against
the current specification. That review had a write-back register for each bank. The single
register that the banks now share, the sweep of a kept-free bank alone and the judging of a
swept word at the cycle of its read data (commit 9fee75a), with a read that loses the register
made again (commit e47853a), came later. They were reviewed in turn against plan sections 4.2
to 4.6 and 13 and interface sections 4.3, 5.4, 6.1 and 7 alone, and gave findings C19 to C22.

5.1 Findings
------------

The findings that hold for the current specification are listed below, serious ones first,
with the fix as built or the reason for none, and the run that covers each. C5 to C10 keep
their numbers with the case restated for the current design. C19 to C22, from the review of
the shared write-back register, follow in the same order. C19 is fixed in revision D, and
C20 to C22 stand as documented.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C6
     - The slave is alone on its bus and its master is reset with it, so ``fabric_rst_n`` is
       the bus reset. In reset the master drives IDLE, and every slave must drive HREADYOUT
       high (AMBA 3 AHB-Lite Protocol Specification, section 7.1.2), but interface 8.1 holds
       ``ahb_hreadyout`` low. After the release the slave holds HREADY low to edge 3 and ends
       the data phase of the reset, which carries no transfer, with the two-cycle ERROR,
       while section 3.2 of the protocol requires a zero-wait OKAY for every IDLE. On a bus
       with other slaves an IDLE whose HSEL selects the slave (a parked address) at the
       assertion is held for the whole reset and ends in ERROR the same way. A bus protocol
       checker fails at every fabric reset.
     - Serious
     - Fixed in the revision C RTL (commit 08f85e4). ``ahb_hreadyout`` is high and
       ``ahb_hresp`` low outside a data phase of the slave, also while ``fabric_rst_n`` is low
       and while the logic is in reset, so every IDLE gets a zero-wait OKAY. A transfer taken
       at edge 1 or 2 after the release still waits and completes at edge 4. No ERROR follows a
       reset for an idle master, on either bus (interface 8.1 and 8.3).
     - Run ``revision,ahb_reset`` (test ``ahb_reset``), with the slave alone and on a
       multiplexed bus: an idle master through the reset and after it, with the bus checks of
       every cycle
   * - C11
     - The block's fabric side is reset alone, for 1 ms, on an AHB-Lite bus with other
       slaves, and the one master keeps running. The master reads ``STATUS`` while
       ``fabric_rst_n`` is low. Interface 8.3 takes the address phase and holds the data
       phase with ``ahb_hreadyout`` low until the logic has left reset, so the master and
       every other slave wait for the whole millisecond. Where the release is written by that
       master to a reset controller on the same bus, it never comes and the bus deadlocks.
       A parked IDLE with HSEL high at the assertion (C6) stalls the bus in the same way with
       no transfer to the block at all.
     - Serious
     - Fixed in commit 08f85e4. An address phase taken while ``fabric_rst_n`` is low waits two
       edges and then gets the two-cycle ERROR, so its data phase ends at the fourth edge after
       it, however long the reset. The response registers take the synchronized reset as data
       rather than as their reset (plan 7.2).
     - Run ``revision,ahb_reset``: a read and a write whose address phase comes during the
       reset, each ended with ERROR four edges later and without effect
   * - C12
     - The master keeps running through a fabric reset of the slave, the case that the
       response to a data phase cut by the assertion (interface 8.3) is written for. A read
       of ``ID`` is in its zero-wait data phase, and ``fabric_rst_n`` falls 20 ps before the
       ``fabric_clk`` edge that ends it. ``ahb_hreadyout`` is the AND of its register with the
       inverse of the asynchronously asserted reset (plan 7.2), so HREADY changes inside the
       setup window of every flop on the bus that samples it. The master can take the
       transfer as ended while the other slaves take it as waited, or go metastable.
       Interface 8.1 allows the assertion at any time.
     - Serious
     - Fixed in commit 08f85e4 for the AHB outputs, which come from registers without reset and
       change only at ``fabric_clk`` edges. A data phase that the assertion meets keeps the
       response given. A zero-wait transfer completes OKAY, and a write there has no effect
       because the reset returns every register to its reset value at that edge. The core's
       ready outputs still fall at the assertion of ``core_rst_n``, since a registered ready
       would take a transfer at the asserting edge (R10).
     - Run ``revision,ahb_reset``: the assertion in the data phase of a read and of a write.
       The clock-domain crossing check of sign-off
   * - C5
     - ``TICK_DIVIDER`` is 1, and a stream of CNPs to record 0 keeps the scanner to one read
       of bank 0 in 64 read slots, so record 2 (bank 0, address 1) is scanned every 32,768
       cycles, 8 laps. An event on record 2 in lap 3 stores ``stamp_lap`` 3, and the scan read
       in lap 8 finds 5 laps and writes nothing back. Software reads record 2 in lap 16, just
       before the next scan read, gets ``stamp_lap`` 3 (13 laps behind) and writes the word
       back 2 us later with a new target. In lap 19 an event on record 2 finds
       (19 - 3) mod 16 = 0 laps, with the tick 10 ticks past ``rate_stamp``. A 55-tick rate
       timer that is 65,546 ticks old is taken as 10 ticks old and applied 45 ticks late
       (up to 4,095 ticks for other tick values). Interface 6.1 accepts this at a divider of
       0 or 1 for any interval between the read and the write, so no software
       read-modify-write of a record is safe there.
     - Minor
     - Fixed in commit 08f85e4. An indirect record read returns the word as the read writes it
       back, with the stamps moved and the laps as of the read, at most 1 lap behind. A
       read-modify-write within 20,480 ticks (5 laps) keeps the timers' ages, since the word
       is then at most 15 laps behind at the next scan read, which a lost write-back register
       only delays by 128 cycles (interface 6.1).
     - Run ``indirect``: a record read and written back at a divider of 1 with its timer
       overdue, which must stay expired
   * - C13
     - A stream of CNPs to one record of eight members with ``rate_ready`` high. Revision B
       gave the scanner the read slot of a bypassed operation and issued in every read slot,
       425 M updates/s at 850 MHz. Revision C holds off one read slot in 64, which gives
       63/64 of that, 418.4 M updates/s. The requirements give 425 M updates/s for a record
       update with eight members, and a stream to one record is the block's main case (many
       QPs to one endpoint). Plan 13 states the lost slot, and the throughput that it calls
       unchanged is that of the workload over both banks.
     - Minor
     - None in the design. The forced scan slot keeps the sweep bound of R1 under a stream to
       one record, as under any one-bank stream. Interface 4.3 and plan 13 give 418.4 M
       updates/s for a stream to one record and 425 M updates/s for a workload spread over
       both banks.
     - Run ``workload`` for the two-bank figure. No run measures the one-record figure, which
       follows from the slot count
   * - C14
     - ``TICK_DIVIDER`` is 1 and ``RATE_PERIOD`` 1. A CNP on record 4 issues at tick 100 and
       sets both stamps to 100. A timer operation for record 4, queued from an earlier scan
       read, issues two cycles later at tick 102, finds 2 ticks since the stamp and applies an
       increase right after the cut. Plan 4.3 requires it. Interface 7 says that the timer
       operation finds the stamps renewed and changes nothing, and that no increase follows
       the cut, so a testbench built from interface 7 fails a correct design.
     - Minor
     - Interface 7 states that every operation judges the timers on the word that the operation
       before it on the record wrote, with its own tick, and gives the timer increase two
       cycles after a CNP at a divider of 0 or 1 and a period of 1 or 2.
     - Run ``scanner,timers``: ``RATE_PERIOD`` 1 at a divider of 1, where an increase two
       cycles after a CNP is allowed
   * - C15
     - Software written for revision B may store anything in record bits [127:123], which
       that revision kept as written. Such software writes record 21 at the default divider
       in lap 9 (37 ms after a core reset) with stamps copied from a read and bits [127:123]
       cleared. Revision C reads ``stamp_lap`` 0, 9 laps behind, so both timers have expired,
       and the next operation decays alpha and raises the rate although the stamps are 3
       ticks old. On revision B the same write left the timers' ages as they were. Plan 13
       lists no change in behaviour apart from the two fixes and ``REVISION``.
     - Minor
     - None in the design, since the bits hold the laps. Interface 6.1 and integration notes
       10.3 state that a record write carries bits [127:123] as a read of the same record
       returned them, and that software for revision B that writes them as 0 must be changed.
     - Run ``indirect``: records written back with bits [127:123] as read keep their timers
   * - C16
     - A core reset in lap 12, with record 9 (bank 1) holding ``stamp_lap`` 9. After the
       release the lap count is 0. Plan 4.6 calls a read slot free when nothing issues, which
       holds in every read slot of the 256-cycle init sweep. A scan read of record 9 in the
       first read slot finds (0 - 9) mod 16 = 7 laps and schedules a write-back three cycles
       later, when the init sweep writes zero at address 3 of the same single-port bank, and
       the scan read itself meets an init write. The specification says neither which access
       the bank takes nor that the sweep waits for ``open``. If the write-back takes the
       bank, record 7 (address 3) keeps its old word after the reset.
     - Minor
     - Plan 4.6 states that the tick, the lap count, the sweep and its counters stay at 0 until
       ``open``, that no scan read is made during the init sweep, and that the sweep starts at
       address 0 of each bank after ``open``. The RTL holds the scanner while ``open`` is low
       (``ccr_timer_scan``) and makes scan reads only after the init sweep.
     - Run ``indirect``: core resets in every cycle of an indirect access, after which the
       tables read clear
   * - C7
     - The master of a bus with other slaves runs through a fabric reset of the slave. A read
       of 0x00C gets the ERROR response, and ``fabric_rst_n`` asserts in its first ERROR
       cycle. ``ahb_hreadyout`` stays low through the reset, and the table of interface 8.3
       gives ``ahb_hresp`` low there, so the master sees OKAY wait states after a first ERROR
       cycle, then a new two-cycle ERROR after edge 2. An assertion in the second ERROR cycle
       pulls ``ahb_hreadyout`` low in it. Section 5.1.3 of the protocol allows only the second
       ERROR cycle, with HREADY high, right after the first. Interface 8.3 gives neither
       ``ahb_hresp`` in reset nor these cases.
     - Minor
     - Fixed in commit 08f85e4. An ERROR in progress at the assertion completes its two cycles,
       and ``ahb_hresp`` is low outside a data phase of the slave, in reset too (interface 8.1
       and 8.3).
     - Run ``revision,ahb_reset``: the assertion in the first and in the second ERROR cycle of
       a bad transfer
   * - C8
     - After a fabric reset alone, with the core ready and no indirect access outstanding, a
       read of ``STATUS`` at edge 1 completes at edge 3. Interface 5.3 says that ``ind_busy``
       reads 1 until the core reports, but not the latest edge by which it clears, and gives
       no reset value for ``core_ready`` or ``param_pending``, for which the register map
       refers to section 5.3. Both depend on synchronizers and a handshake of the fabric side
       that the reset restarts. The read has no stated outcome, and a testbench can't tell a
       ``ind_busy`` that never clears from one that is late.
     - Minor
     - Interface 5.3 gives the value of each ``STATUS`` bit in a read completed at edge 4, the
       edge at which ``ind_busy`` clears (edge 3 with nothing outstanding) and the latest edge
       at which ``param_pending`` clears (edge 10). Integration notes section 6 tells software
       to wait for ``ind_busy`` low before it writes ``IND_CTRL`` after a fabric reset.
     - Run ``revision,ahb_reset``: reads of ``STATUS`` and every register at edges 1 and 2
       after the release
   * - C9
     - Plan 7.2 says that while the slave's logic is in reset ``ahb_hreadyout`` is high only
       when the slave holds no data phase, which allows it high. Interface 8.1 says that it
       stays low. A testbench built from the plan accepts a slave that drives it high in
       reset.
     - Note
     - Fixed in commit 08f85e4. Plan 7.2 and interface 8.1 both state that ``ahb_hreadyout`` is
       high outside a data phase of the slave, also in reset.
     - Run ``revision,ahb_reset``: the bus checks of every cycle
   * - C10
     - Another slave holds HREADY low over edges 1 and 2 and raises it at edge 3, where an
       address phase selects this slave. The slave drove the first cycle of its post-reset
       ERROR after edge 2. Interface 8.3 ends that data phase at the first edge with
       ``ahb_hready`` high, so the new transfer gets OKAY with its effect. The specification
       is complete here, but no stated case covers it.
     - Note
     - None needed. With the fix of C6 no ERROR follows the release, and the data phase of a
       transfer taken after edge 2 has no wait state.
     - Run ``revision,ahb_reset``: HREADY held low by another slave across the release and
       raised with a transfer to the slave
   * - C17
     - The expiry test now takes the lap difference, a 12-bit comparison of the two stamps
       to find the one in the later lap, and the terms for W of 1 and 2 or more, ahead of the
       existing 12-bit compare, on the path from the macro outputs and from the bypass. That
       path starts the record loop, which had +32.8 ps at 1,111 ps in revision B
       (trial-1111-2) and must have no negative placed slack (R12). Plan 13 gives the latency
       and the throughput of revision C but no slack for its loop.
     - Note
     - None in the design. The lap decode lies ahead of the 12-bit compare on the record loop,
       and the sign-off of revision C times it.
     - Run signoff-12, the sign-off of revision C: the worst path of the design, +17.1 ps at
       SS, is the record loop's slot check from the bypassed member word
       (``member_write_q[79]`` to ``record_high_q[0]``); none of the five worst core_clk paths
       in the sign-off report at SS passes the lap decode
   * - C18
     - The fix of R1 in section 1 still describes the dropped design, a lap state for each
       timer and a wrap counter for each record, and says that a bypassed operation gives its
       read slot to the scanner, which revision C no longer does.
     - Note
     - R1's fix in section 1 is restated for the lap fields, the scanner's read slots with the
       hold-off of bypassed operations, and the sweep write-back.
     - Document only
   * - C19
     - ``TICK_DIVIDER`` is 1, one QP is joined to record 1 (bank 1), and nothing else follows a
       core reset, so every other record keeps the cleared word with ``stamp_lap`` 0. At the
       wrap to lap 6, 24,576 cycles after ``open``, every scan read of both banks needs a
       write-back and the distances tie. Bank 0 takes the register in every read slot, and
       bank 1's count of read slots without a scan read reaches 63. Bank 1 is then kept free
       in the next read slot, and again every 64 slots until bank 0 has been swept, four times
       in all. A CNP to the QP of record 1 whose issue falls in such a slot waits one read
       slot, and its first beat comes 15 or 16 cycles after the event. Plan 13 gives 13 or 14
       cycles, unchanged, and with a register for each bank an idle block was never kept
       free. The limit of 16 cycles is met with no margin.
     - Minor
     - Fixed in revision D (plan sections 4.6 and 14): when both swept words need a
       write-back, the banks take the register in turn, so a bank that loses one tie wins the
       next and no burst keeps a bank free. An event on an idle block takes 13 or 14 cycles at
       every divider, bursts included (interface 4.3). The count of 32 proposed here was not
       taken, since it would still let a bank lose 31 ties in a row.
     - Bench ``burst_latency``: fails on the RTL of release 1.5 (run bench-d-1), passes on
       revision D (run signoff-13)
   * - C20
     - The schedule of C19, with record 511 (bank 1, address 255) the only active record and
       the sweep of bank 1 at address 0 at the wrap. In revision C bank 1 read addresses 0 to
       3 in the kept-free slots 64, 128, 192 and 256, while bank 0 wrote back its 256 words,
       and addresses 4 to 255 in slots 261 to 512. In revision D the banks take the register
       in turn and each reads one address in two slots, so bank 1 reaches address 255 at
       about slot 512 as well. Either way record 511 is read 512 read slots (1,024 cycles)
       after its previous read, so a rate timer that expires after that read waits up to
       1,024 cycles for the next. Plan 4.6 gives 512 cycles between reads on an idle block.
       Each write-back leaves a word 1 lap behind, so the burst returns every 5 laps while
       the records were last written in one lap.
     - Minor
     - Documented. No arbitration avoids it, because the register serves one write-back in
       each read slot and the burst needs 512. Plan 4.6 states that an idle block reads every
       record once in 512 cycles, and once in up to 1,024 cycles during a write-back burst,
       which lasts about 1,024 cycles.
     - None yet. Needs a case in run ``scanner,timers``: the time from expiry to the timer
       operation of record 511 across the wrap to lap 6 at a divider of 1
   * - C21
     - ``TICK_DIVIDER`` is 1, ``ALPHA_PERIOD`` is 0, and a stream of events to record 0 keeps
       bank 0 to one scan read in 64 read slots. Software reads record 4 (bank 0, address 2)
       at tick 4,094 of lap L. The read moves the old alpha stamp to 4,095 in lap L - 1 and
       returns ``stamp_lap`` L - 1. Software writes the word back 20,479 ticks later, at tick
       4,093 of lap L + 5, so the word is 6 laps behind. The kept-free slot two cycles after
       the write issues sweeps address 2 and reads the word from before the write, whose
       write-back the indirect write replaces. The sweep next reads record 4 32,768 cycles
       later. Its data arrives 32,771 cycles after the write issued, at tick 0 of lap L + 14
       after 9 wraps, with the word 15 laps behind. Interface 6.1 and the fix of C5 give 8
       laps and 14. The decode still holds below 16, with one lap of margin instead of two.
     - Note
     - Documented. Interface 6.1 gives 9 laps between the write and the scan read that
       reads the written word, and 15 laps behind, still below 16.
     - Document only. The outcome at 15 laps is correct, and the lap count is not visible at
       the ports
   * - C22
     - ``TICK_DIVIDER`` is 1, ``RATE_PERIOD`` is 4, and back-to-back CNPs go to record 0,
       each renewing both stamps. Once in each sweep of bank 0 (32,768 cycles) the kept-free
       slot sweeps address 0. The word read there is the one that the CNP four cycles earlier
       wrote, since the CNP two cycles earlier writes only in the next cycle. Its rate stamp
       is 5 ticks old in the cycle of its data, so the scan read queues a timer operation.
       That operation takes a read slot of the stream, finds the stamps of the CNP before it
       2 ticks old, and changes nothing. That window of 64 read slots keeps 62 for the CNPs,
       where interface 4.3 gives exactly 63. At the default divider a byte-count stream to
       one record meets the same case whenever a timer expires within those 5 cycles.
     - Note
     - Documented. Interface 4.3 gives 63 of every 64 read slots less one for each timer
       operation that the sweep queues for the record from a stale read, at most one in each
       sweep of its bank. That is below 0.01% of 418.4 M updates/s.
     - None yet. Needs a count of issue slots in run ``workload`` for a one-record CNP stream
       at a divider of 1 and ``RATE_PERIOD`` 4 over 32,768 cycles

5.2 Findings removed by the current design
------------------------------------------

The findings of the first design that the current one removes are listed below.

=====  ========================================================================================
No.    Reason
=====  ========================================================================================
C1     The laps live in the record word, so the word from the bypass carries its own laps.
C2     A write stores the laps as of its issue, so a later wrap is counted from the lap count.
C3     The lap fields take the unused record bits [127:123] and add no flop per record.
       Revision C adds 171.9 um2 (3.0%) of cell area at synthesis, 5,811.5 um2
       (``make synth`` of commit 9fee75a) against 5,639.6 um2 for revision B (run revc-1).
       Its netlist has 6,714.1 um2 of cells at the floorplan and starts at 52.98% of the
       frozen outline at the floorplan check (run revc-2).
C4     The expiry table and the write rule of plan 4.3 now give both outcomes.
=====  ========================================================================================

5.3 Cases worked through
------------------------

For the timers, ``TICK_DIVIDER`` values of 0, 1, 2, 3 and 65,535 and a change from 65,535 to
1, periods of 1, 55 and 4,095 and a period of 0 made non-zero, a write window across a wrap,
operations on one record at distance 1 across a wrap, a stale scan read with the write-back
replaced by the operation two cycles before it, an operation in the read slot between a scan
read and its write-back, indirect record writes with arbitrary lap fields and indirect
reads, the init sweep and a core reset, a join and a leave on an inactive record, the
one-bank stream for 32,768 cycles at a divider of 1, and one operation meeting a
long-expired timer were worked through. Apart from the cases of C5, C14, C15 and C16, the
rule gave the exact age in each case and no operation applied a timer twice. After every
write by an operation or by the sweep, a stamp kept above ``now`` lies in the previous lap
and the stamp in the later lap has the smaller value, so ``lap_split`` decodes without
ambiguity. At most 32,768 ticks, so 8 wraps, pass between two scan reads of a record
whatever the divider and its changes, so the older stamp of a word that the block wrote lies
at most 13 laps behind. The next paragraph gives what the single register leaves of that
bound.

For the shared write-back register, these schedules were worked slot by slot: a stream to
records of one bank, a bypassed stream to one record, operations that alternate between the
banks, an idle block at the wrap at which every record of both banks needs a write-back, a
stream that leaves its bank free once in 64 read slots while the words of the other bank tie
with it, dividers of 0, 1 and 65,535, a core reset with the init sweep, and indirect record
reads and writes on either side of a write-back. In every read slot at least one bank makes
a scan read that counts, because a bank is either swept alone or takes the register. The two
counts of read slots without a scan read therefore cannot both reach 63, and the kept-free
slots of the two banks do not meet. The counted scan reads of one bank are at most 64 read
slots apart whatever reads are lost, so the sweep bound of 32,768 cycles holds, and a record
gets its write-back within 64 read slots of its first read that needs one. A stream to one
bank does not sweep both banks in one slot, so it loses no read to the register and keeps 63
of every 64 read slots. A stream to bank 1 that leaves one slot in 64 free loses the read of
that slot to bank 0 on a tie, so its bank is still kept free once in 64 slots, the cost that
the plan gives for a one-bank stream. When the word that takes the register has its
write-back replaced by the write of the operation two cycles before, the other read is lost
all the same, which costs a read but no bound. Because lost reads do not move the counted
reads of a bank apart, a word that the block wrote is at most 13 laps behind at a counted
scan read. An operation in the read slot between that read and its write-back reads the word
from before it, at most 14 laps behind after one more wrap, so the bound of 14 in plan 4.6
holds. At a divider of 2 or more fewer laps pass between reads, so dividers of 0 and 1 set
the bounds. A write-back does not restore an older word, since the only write that reaches
the bank between the scan read and the write-back replaces it. A word judged in the cycle of
its data keeps every expiry, because a moved stamp is then 4,095 ticks old and older at every
later read. A core reset restarts the lap count at 0 with every word cleared, which lines the
words up for the burst of C19 and C20 at lap 6. Apart from C19 to C22, each outcome was the
one that the plan gives.

For the AHB-Lite slave, a release in each phase of the fabric cycle, transfers at edges 0
to 3 on both kinds of bus, back-to-back transfers at edges 1 and 2, HREADY held low by
another slave across the release, a reset asserted during a held data phase and in each
ERROR cycle, a read of each register after the reset, and power-up with unknown flop states
were worked through. Apart from C6 to C12, each outcome is the one that interface 8.3 gives.
No transfer completes before edge 3, so none is accepted while the logic behind the port is
in reset. The claim that a release inside the setup window never gives OKAY without its
effect depends on how the RTL tells edge 1 from the last edge in reset, and was taken as
stated.

6. Revision D review
====================

The two fixes of revision D (plan section 14) were reviewed against the requirements and plan
sections 3, 4.2 to 4.6, 5.3, 7.2 and 14 and interface sections 2.4, 4.3, 5.4, 6.1, 7 and 8
alone. The RTL and the testbench were not read, and no case was simulated. No serious fault
was found. The findings are listed below with the fix and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D1
     - The stage table of plan 5.3 put the QP-map lookup in a read slot at cycle 2 and the
       grant in a write slot at cycle 4, two cycles of one parity, so the 13 or 14 cycles
       rested on a slot phase that no section stated.
     - Minor
     - Plan 5.3 restated: the lookup of the faster parity is made from the input register in
       the read slot of cycle 1, the event waits at the head of the engine queue in the read
       slot of cycle 3 and is granted in cycle 4. The other parity passes through the head
       register and takes one cycle more.
     - Bench ``latency`` (worst of both parities, 14 cycles) and ``burst_latency``
   * - D2
     - A history of address phases that is reset, loaded only with ``ahb_hready`` high or
       gated would clear the WAIT of a transfer taken in reset at the next edge, and the
       transfer would end OKAY with no effect at k+2 instead of ERROR at k+4.
     - Minor
     - Plan 7.2 now states that the history takes one bit at every ``fabric_clk`` edge,
       whatever ``ahb_hready`` is, and has no reset.
     - Bench ``ahb_reset`` (transfers taken during the reset end at k+4 with ERROR); four-state
       case ``response_no_clear``
   * - D3
     - Interface 8.1 gave OKAY outside a data phase also while ``fabric_rst_n`` is low, but
       after power-up the response is unknown up to the fifth edge of the reset.
     - Note
     - Interface 8.1 and 8.3 state the first four edges after power-up.
     - Four-state test, slave-alone wiring
   * - D4
     - The idle block of the latency figure was not defined. A stream of 62 events to bank 1
       in a write-back burst can leave bank 1 kept free in the slot after the stream, and an
       event taken while the stream's last event waits to issue then takes 15 or 16 cycles.
       A timer operation ahead of an event also delays it one slot.
     - Note
     - Interface 4.3 defines the idle block: no other operation waiting or in the engine, an
       empty timer queue, and every earlier update out of the port. Both cases lie outside it
       and within the bound of 16.
     - Document only
   * - D5
     - "A workload spread over both banks never triggers" the kept-free slot was not exact:
       runs of 64 operations on each bank in turn lose one slot per run.
     - Note
     - Plan 4.6 gives the condition: each bank keeps at least two free read slots in every 62.
     - Document only
   * - D6
     - The synchronized fabric reset asserts asynchronously and enters the response registers
       as data, so an assertion just before a ``fabric_clk`` edge with a transfer in its
       address phase can leave ``ahb_hreadyout`` metastable. This holds since revision C and
       is not changed by revision D.
     - Note
     - Not changed in revision D, which holds the two fixes alone. Either outcome
       at that edge (WAIT or OKAY) is one that interface 8.3 allows. The settling of the
       register at that edge is not timed or analysed.
     - None
