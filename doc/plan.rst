==========================================
Samtsel-CCR specification
==========================================

1. Design
=========

Samtsel-CCR is the congestion-control rate coalescer of one 800G port of an AI-training NIC,
built in ASAP7 for an 850 MHz core clock. A training job opens many queue pairs (QPs) to one
remote endpoint. The block groups those QPs into one destination record, runs one DCQCN
recursion per record and splits the record's rate among its members by weight. The same
outline carries the port's 1,088-bit transmit bus from the west edge to the east edge through
two scanned register stages.

The block is one hardened level, ``samtsel_ccr``, laid out flat. Its ports, registers and
table words are given in the Samtsel-CCR interface specification. This document gives the
function as implemented, the pipeline, the units and their interfaces, the clocking, and the
floorplan with its main sizes and margins.

2. Units and memories
=====================

2.1 Units
---------

The RTL has one module per file. The units are listed below.

=========================  ===================================================================
Module                     Function
=========================  ===================================================================
``samtsel_ccr``            Top level, instances and wiring only
``ccr_passthru``           Two ranks of 1,088 flops for the transmit bus
``ccr_evt_intake``         Input register, event buffer with empty bypass, QP-map lookup
``ccr_qpmap``              QP-map banks, lookup port and command port
``ccr_membership``         Command buffer, one command at a time, QP-map read-modify-write
``ccr_rate_engine``        Issue arbiter, record and member-list read-modify-write, DCQCN
``ccr_mul``                Two-stage unsigned multiplier
``ccr_stats``              Per-record counters, read-modify-write with bypass
``ccr_timer_scan``         Tick and lap counters, record sweep, timer operation queue
``ccr_stamp_age``          Wraps since a timer stamp, from the record's lap fields
``ccr_splitter``           Update buffer, weight sum, reciprocal table, four lanes, beat buffer
``ccr_indirect``           Core side of indirect table access
``ccr_init``               Table clearing after a core reset, slot parity, port opening
``ccr_ahb_regs``           AHB-Lite slave, registers, fabric side of the crossings
``ccr_cdc_handshake``      Four-phase crossing with held data
``ccr_sync``               Two-flop synchronizer
``ccr_reset_sync``         Reset synchronizer, asynchronous assertion
``ccr_clock_gate``         Clock gate wrapper
``ccr_sram_256x128``       Wrapper of ``fakeram_256x128``
``ccr_sram_256x64``        Wrapper of ``fakeram_256x64``
``ccr_rf_64x64``           Wrapper of ``fakeregfile_64x64``
=========================  ===================================================================

2.2 Memories
------------

The ten macros are the ASAP7 fake SRAMs of the installed flow platform. The 256x128 and
256x64 parts are single-port (one access per cycle, read data in the next cycle, no write
mask). The 64x64 register file has a read port and a write port with a write mask. Every
macro has only a typical Liberty view, so its timing carries a 10% derate and every figure
that rests on it is an estimate.

==================  ======================  =====  ===================================  ==================================
Table               Macro                   Count  Instances                            Address
==================  ======================  =====  ===================================  ==================================
Records             ``fakeram_256x128``     2      ``u_engine/u_record_bank{0,1}``      record r in bank r[0] at r[8:1]
Member lists        ``fakeram_256x128``     2      ``u_engine/u_member_bank{0,1}``      as records
Statistics          ``fakeram_256x64``      2      ``u_stats/u_bank{0,1}``              as records
QP map              ``fakeram_256x64``      2      ``u_qpmap/u_bank{0,1}``              QP q in bank q[2] at q[10:3]
Event buffer        ``fakeregfile_64x64``   1      ``u_intake/u_event_buffer``          FIFO
Command buffer      ``fakeregfile_64x64``   1      ``u_membership/u_command_buffer``    FIFO
==================  ======================  =====  ===================================  ==================================

Each wrapper holds its macro as instance ``u_macro``. The project keeps its own behavioural
model of each macro type in ``models/``, matching the macros' LEF pins, because the kit's
models do not match the register file's pins and OR their writes.

The single-port models update ``rd_out`` only on a read (``ce_in`` high, ``we_in`` low) and
hold it otherwise. The register file model writes the masked bits at the ``wclk`` edge when
``wen_in`` is high and loads ``rdata_out`` at the ``rclk`` edge when ``ren_in`` is high. A
read and a write of one address at one edge return the old word. The design never relies on
read data other than that of a read in the previous cycle.

3. Clocks and slots
===================

Each single-port table alternates between read slots and write slots. ``ccr_init`` drives
``read_slot``, which toggles every core cycle from the first cycle after the core reset.
Record, member-list and statistics banks read in read slots and write in write slots, so an
operation that reads in its issue slot (a read slot) writes three cycles later (a write
slot), and a read never meets a write. QP-map lookups by events use read slots, and the
membership manager reads and writes the QP map in write slots.

4. Rate engine
==============

4.1 Operations
--------------

Four classes of operation reach the engine, each from a queue:

- events (CNP or byte count) with the record and slot from the QP map;
- timer operations from the timer scanner;
- membership operations (join, leave) from the membership manager;
- indirect table accesses to records, member lists, statistics and counters.

The arbiter serves the classes round-robin and issues at most one operation in each read
slot, so at most one every two cycles. It issues an operation that can emit rates only when
the splitter's update buffer has room for every such operation in flight.

4.2 Read-modify-write loop
--------------------------

An operation issued in read slot t reads its record, member-list and statistics words in
bank ``record[0]``. The words arrive in cycle t+1. Cycles t+1 and t+2 compute the new words,
with the multiplier's register between them. The new words are registered at the end of t+2,
written in write slot t+3 and pushed, with the new rate and member list, into the splitter.

The operation issued in slot t+2 reads its bank before the write of slot t+3, so when both
name the same record the engine takes the words from the write registers instead of the macro
outputs (the distance-1 bypass). The operation issued in slot t+4 reads after that write, so
no other distance needs a bypass. Every operation writes its three words back, changed or not.
The macro outputs feed the loop unregistered, because a register there would move the write
to a read slot.

4.3 Event and timer recursion
-----------------------------

The current tick ``now``, the lap count ``lap`` and every parameter are sampled when the
operation issues, so a parameter change takes effect at an operation boundary. A timer has
expired when its period is not zero and at least that many ticks have passed since its
stamp, however long ago that was. It stays expired until an operation renews the stamp.
``clamp(x)`` is ``MIN_RATE`` when x is below ``MIN_RATE``, otherwise ``LINE_RATE`` when x is
above ``LINE_RATE``, and otherwise x. Sums are formed without overflow and then limited, so no field
wraps at either end of its range.

A congestion notification changes the record as follows, with every right side taken from
the record as read:

===============  ===============================================================
Field            New value
===============  ===============================================================
target           rate
rate             clamp(rate - ((rate x alpha) >> 17))
alpha            alpha + ((0xFFFF - alpha) >> G_SHIFT)
bytes            0
time_stage       0
byte_stage       0
rate_stamp       now
alpha_stamp      now
===============  ===============================================================

Every other operation on an active record applies these steps in order:

1. Alpha timer. If it has expired, alpha becomes ``alpha - (alpha >> G_SHIFT)`` and
   ``alpha_stamp`` becomes ``now``.
2. Rate timer. If it has expired, ``time_stage`` counts up (saturating at 31),
   ``rate_stamp`` becomes ``now``, and an increase is due.
3. Byte count (byte-count events only). ``bytes`` grows by ``event bytes >> 6``,
   saturating at 0xFFFFFF. If ``BYTE_THRESHOLD`` is not zero and ``bytes`` has reached it,
   ``byte_stage`` counts up (saturating at 31), ``bytes`` returns to 0, and an increase is due.
4. Increase. With the stage counters after steps 2 and 3 and F = ``FAST_STAGES``:

   - both below F: fast recovery, target unchanged;
   - both at least F: hyper increase, target = min(target + ``RATE_HAI``, ``LINE_RATE``);
   - otherwise: additive increase, target = min(target + ``RATE_AI``, ``LINE_RATE``);

   and then rate = clamp((rate + target) >> 1).

One operation applies each timer at most once, and at most one increase, however long the
timer has been expired. An operation that applies no timer and renews no stamp leaves an
expired timer expired, for example an indirect access, a dropped event or a leave from an
inactive record. When a period of 0 is changed to a non-zero period, a timer whose stamp is
older than the new period has already expired.

The tick count has 12 bits, so a stamp alone gives the age of a timer only modulo 4,096.
``ccr_timer_scan`` therefore keeps the lap count of the interface specification, section
5.4, which counts the wraps of the tick count modulo 16. Two fields of the record word
(interface specification, section 6.1) give the lap of each stamp. ``stamp_lap`` holds the
lap of the older stamp, and ``lap_split`` is set when the two stamps lie in different laps.
The stamp with the smaller value then lies in the later lap, ``stamp_lap + 1``. Two equal
stamps both lie in ``stamp_lap``.

The wraps W since a stamp are ``(lap - stamp_lap) mod 16`` for a stamp that lies in
``stamp_lap``. For the stamp in the later lap they are one less, but not below 0.
``ccr_stamp_age`` decodes W for the engine and for the scanner. W is exact while the older
stamp lies fewer than 16 laps behind the lap count. Section 4.6 gives how far behind the
words that the block writes can fall. A timer with a non-zero period P has expired as the table below
gives.

=============  ==============================  ==============================
W              ``now`` at or above the stamp   ``now`` below the stamp
=============  ==============================  ==============================
0              ``now - stamp >= P``            ``now + 4096 - stamp >= P``
1              Expired                         ``now + 4096 - stamp >= P``
2 or more      Expired                         Expired
=============  ==============================  ==============================

The table is the rule ``4096 x W + now - stamp >= P``, in which a stamp above ``now`` counts
at least one wrap. A stamp above ``now`` with W of 0 comes only from an indirect record
write.

Every record write by an operation, except an indirect record write, stores both stamps with
their laps as of the operation, from the ``now`` and ``lap`` of its issue. A stamp that the operation renews becomes ``now``
in lap ``lap``. A stamp that stays and is 4,096 ticks old or more (W of 2 or more, or W of 1
with ``now`` at or above the stamp) moves to ``now + 1`` modulo 4,096, which is 4,095 ticks
before ``now``. It then lies in lap ``lap - 1``, or in lap ``lap`` when ``now`` is 4,095.
Any other stamp keeps its value, in lap ``lap - 1`` when it lies above ``now`` and in lap
``lap`` otherwise. The operation then writes ``stamp_lap`` as ``lap - 1`` when either stamp
lies in that lap and as ``lap`` otherwise, and sets ``lap_split`` when exactly one stamp
does.

A moved stamp is 4,095 ticks old, which is at least every 12-bit period, so its timer stays
expired and its lap stays within reach of the lap count. The stamp of an expired timer that
is not applied (on an inactive record, with a period of 0, or in an operation that applies no
timer) can therefore move forward while its timer stays expired. Since every operation writes
its record back (section 4.2), an operation that changes nothing else can still rewrite the
stamps and the lap fields, never the expiry that they give. An indirect record write stores
the word that it is given, lap fields included.

4.4 Membership operations
-------------------------

A join finds the lowest free slot of the member-list word and writes {1, weight, qp} there.
If the list was empty, the record is initialised as the interface specification states in
section 4.1 (rate and target ``LINE_RATE``, alpha ``ALPHA_INIT``, counters and stages 0,
stamps ``now``, active) and no timer is applied. Otherwise steps 1, 2 and 4 of section 4.3
apply first. A join to a full list is refused and changes nothing.

A leave clears its slot when the slot still holds the QP, applies steps 1, 2 and 4, and
clears ``active`` when the list is left empty. A leave whose slot no longer holds the QP is
refused and changes nothing. A join to a list that has members but an inactive record (only
an indirect record write can leave it so) applies no timer and sets ``active``. A leave from
it applies no timer and leaves it inactive. The engine returns the outcome and the slot to
the membership manager.

4.5 Events
----------

An event names the record and slot that the QP map gave at lookup. If that slot is not valid
or holds another QP, the event is dropped and counted in the record's ``stale_drops``, and
nothing else changes. A CNP is applied as in section 4.3. A byte-count event applies steps 1
to 4. An event that meets an inactive record is dropped as stale, even in the rare case of an
indirect record write that left the slot holding its QP.

4.6 Timer operations and the scanner
------------------------------------

Every operation checks both timers of its record, so a record under a steady event stream
still decays and recovers. The timer scanner sweeps the records of each bank in address order
to find the others. It reads a bank's record word only in a read slot whose issued operation
does not use that bank, which means that the operation neither reads the bank nor takes its
words from the bypass on it. Both banks are free when nothing issues or when an indirect
access reads the counter word. The word arrives in the write slot after the read, and the
scanner judges it with the ``now`` and ``lap`` of that cycle.

A stream to records of one bank, one record included, leaves that bank no free slot. Each
bank therefore has a counter of read slots without a scan read. After 63 such slots in a row,
the engine issues no operation that uses that bank in the next read slot, so the scanner
reads each bank at least once in every 64 read slots. The hold-off covers a bypassed
operation as well, because a bypassed operation still writes the bank three cycles later.
The bank kept free is swept alone in that read slot, and the other bank is not read then. A
sweep of 256 addresses then takes at most 256 x 64 x 2 = 32,768 cycles (39 us). The forced
slot costs at most one slot in 64, so a stream in which every operation uses one bank keeps
at least 63 of every 64 read slots. A workload that leaves each bank at least two free read
slots in every 62 never triggers it, because a bank that loses a tie for the write-back
register (below) wins the next one. On
an idle block the scanner reads every record once in 512 cycles, and once in up to 1,024
cycles during a burst of write-backs (below).

After a core reset the tick count, the lap count, the sweep addresses, the slot counters and
the timer queue stay at 0 until ``open`` rises, once the init sweep has cleared the tables and
the core holds a parameter set (``ccr_init``). The engine makes no scan read while the init
sweep runs. A scan read between the end of the init sweep and ``open`` reads the cleared word
at address 0, which is 0 laps behind a lap count of 0, so it queues nothing and writes nothing
back. The sweep therefore starts at address 0 of each bank in the first read slot after
``open``, with the tick and lap counts at 0, and never meets a write of the init sweep.

When a scan read finds ``stamp_lap`` 6 laps or more behind the lap count, on an active or an
inactive record, the engine writes the record back. The word keeps its contents, and its
stamps and lap fields are written by the rule of section 4.3 with the ``now`` and ``lap`` of
the cycle in which the word arrives and no stamp renewed. The write takes the bank's write
slot three cycles after the read. The operation issued in the read slot of the scan read
does not use the bank, so that write slot is free and the write-back costs no issue slot.
The operation issued two cycles before the scan read writes in the cycle after it. When that
write is to the same record, it replaces the write-back, which would otherwise restore the
word that the scanner read. An operation that reads the record in the read slot between the
scan read and the write-back reads the word as it was before the write-back, which gives the
same expiry.

The two banks share one write-back register. A word that needs a write-back loads it at the
end of the cycle in which the word arrives, and the register is written in the write slot two
cycles later, at whose end the word of the next scan read can load it again. It therefore
serves one write-back for each read slot. Only a read slot that sweeps both banks can find
two words that need a write-back. The banks then take the register in turn: a one-bit turn
register names the bank that wins the next such tie and passes to the other bank at each
tie. The other read does not count as a scan read: its bank's sweep address stays, it queues
no timer operation, and the bank's count of read slots without a scan read goes on, so the
record is read again at the bank's next scan read. A bank that loses a tie wins the next one,
and a scan read in a slot that keeps its bank free is alone, so its write-back never competes.
A record that needs a write-back therefore gets it within 64 read slots (128 cycles) of its
first read that needs one, and within two read slots when no operation uses its bank.

Records that were last written in the same lap fall 6 laps behind together, after a core
reset for example, when every record keeps the laps of the init sweep. Every scan read of
both banks then needs a write-back, and the two banks share the register slot for slot, so
each bank is swept at half its idle rate and goes at most one read slot without a scan read.
Such a burst takes about 1,024 cycles at any divider, each record waits up to 1,024 cycles
between two reads, and each write-back leaves its word 1 lap behind, so the burst comes back
every 5 laps while nothing else writes the records. On an idle block a bank's count of read
slots without a scan read stays far below 63 throughout, so no slot is kept free for the
scanner and an event keeps its latency of 13 or 14 cycles (section 5.3). Slots are kept free
only when operations take a bank's read slots, as a stream to one bank does.

At a ``TICK_DIVIDER`` of 0 or 1 the tick count advances every core cycle and wraps every
4,096 cycles, so at most 32,768 / 4,096 = 8 laps pass between two scan reads of a record. A
larger divider gives fewer laps between reads. A write by an operation or a write-back
leaves ``stamp_lap`` at most 1 lap behind the lap count, and a scan read that needs no
write-back leaves it at most 5 laps behind. The next scan read of the record then finds it at
most 5 + 8 = 13 laps behind, and a write-back that this read loses comes within 128 cycles,
at most one more wrap, so the distance stays at 14 or less and never reaches 16. While the
distance stays below 16, the sweep bound sets how late an expiry is applied, not whether it
is. An expired timer is found at the next read of its record, however many times the tick
count has wrapped. An indirect record write stores the lap fields that it is given, and the
interface specification, section 6.1, states when software keeps them within the bound.

A scan read that finds an active record with an expired timer queues a timer operation
(four entries, a full queue drops the hint, and the next sweep finds the record again). The
scan read is only a hint. The timer operation checks expiry again on its own read with the
bypass, so a stale scan read never causes a second increase.

4.7 Statistics
--------------

``ccr_stats`` follows the engine's slots with its own two banks and the same distance-1
bypass. The engine reports what each operation did (CNP, increase, byte event, stale drop),
and the counters add one each, saturating at 0xFFFF. An indirect write replaces the word.

5. Splitter and output
======================

5.1 Shares
----------

For each update the splitter adds the weights of the valid slots to the sum s (0 to 120).
With ``R(s) = floor(2^24 / s)`` from a 128-entry table, the share of slot i with weight w is

- ``0x10000`` (1.0) when w equals s,
- ``floor(w x R(s) / 2^8)`` otherwise,

a 17-bit value (Q1.16). The member rate is ``floor(rate x share / 2^16)``, 24 bits. A lone
member therefore receives the record rate exactly, and a share never exceeds w/s.

5.2 Bound on the sum
--------------------

For n members, the member rates r_i of a record rate R satisfy

    0 <= R - sum(r_i) < n + R x (n + s/256) / 2^16,

which is below 2,177 for any 24-bit rate. The lower bound holds because each share is at most
w/s. The upper bound follows from ``R(s) > 2^24/s - 1`` and the two truncations.

5.3 Pipeline and latency
------------------------

The splitter takes updates into a four-entry buffer, computes the sum and the reciprocal,
then the eight shares, and multiplies four members a cycle in four lanes of ``ccr_mul``
(24 x 17, two stages). Beats go into an output buffer of six beats: an output register that
drives the rate port, and a circular store of five entries behind it. Every beat is written
to the store at its write pointer, and a beat that goes straight to the output register is
consumed in the same cycle. The output register's next value is selected by registers
alone, so ``rate_ready`` reaches only the output register's enable, the read pointer, the
counts and the ``rate_valid`` register. The splitter launches an update only when the output buffer has room for all of its
beats. With ``rate_ready`` high it sustains one beat a cycle, two beats for each update of
eight members.

The stages of the event latency (interface specification, section 4.3) are given below.

=====  =============================================================================
Cycle  Stage
=====  =============================================================================
0      Event taken into the input register
1      QP-map lookup from the input register in a read slot
2      Entry checked, event written into the engine queue
3      Event at the head of the engine queue, read slot without a grant
4      Grant in the write slot
5      Issue in the read slot, record, member-list and statistics reads
6      Read data, bypass select, multiply first half
7      Multiply second half, new words registered
8      Write slot, update pushed into the splitter
9      Weight sum and reciprocal
10     Shares
11     Lane multiply first half
12     Lane multiply second half, beat into the output buffer
13     First beat on the port
=====  =============================================================================

An event whose first cycle in the input register is a write slot goes into the head
register and is looked up in the next cycle, so the latency is 13 or 14 cycles against the bound of 16, at every ``TICK_DIVIDER`` and during
bursts of sweep write-backs as well (section 4.6). The loop of section 4.2 takes no stage
from this margin, and the two cycles left are kept as margin rather than spent.

6. Membership manager
=====================

The membership manager runs one command at a time to its end, QP-map write included. The
QP map has no write mask, so a command rewrites a whole word, and two commands in flight on
one word would lose an entry. A command goes through these steps:

1. Read the QP-map word of its QP (write slot), check the rules of the interface
   specification, section 3.2, and reject the command if it breaks one.
2. Hand a membership operation to the engine and wait for its outcome.
3. If the engine accepted it, write the word back with the QP's entry set to
   {1, record, slot, 0} for a join or cleared for a leave (write slot).

The join's QP-map write follows the engine's member-list write, and a leave's follows its
member-list clear. An event looked up before a join's QP-map write is therefore dropped as
unmapped, and an event looked up before a leave's QP-map write finds its slot cleared and is
dropped as stale. Either way the command takes effect wholly before or wholly after every
event. Indirect QP-map reads are served between commands.

7. Clocking, resets and crossings
=================================

7.1 Clocks
----------

``core_clk`` (1.176 ns) clocks everything but the AHB slave and the fabric side of the
crossings, which run on ``fabric_clk`` (2.5 ns). The two are asynchronous. In ``shift`` mode
both run at 10 ns with ``scan_en`` and ``test_mode`` high.

Port budgets count from the mean clock arrival of a clock's registers, and every input has a
minimum delay of 0. A register that captures an input port therefore needs hold delay equal to
its clock's lateness against the mean, plus the late and early derates on the whole tree,
the hold uncertainty and its own hold time. The registers at the ports and the macros are
clocked apart from the mean for that reason, as the table below gives. The offsets are late
arrivals at the slow corner against the mean late arrival of all flops of the clock, on
placement parasitics.

=================================  ======  ============================================================
Registers                          Aim     Reason
=================================  ======  ============================================================
Capture input ports only (early)   -50 ps  Hold at the input ports, paid from setup slack of 430 ps
Launch output ports only (late)    +50 ps  Moves the mean later, paid from setup slack of 470 ps
Everything else                    0       Balanced to the median leaf
SRAM and register-file clocks      -50 ps  50 ps macro hold time, and the record loop starts at the read data
=================================  ======  ============================================================

The offsets are derived as follows, from the tree stage before any hold repair (runs cts-7
and signoff-6). With the release 1.0 tree, a first-rank flop stood 2 ps after the mean at SS
and 7 ps after it at FF, and its bus input missed hold by 34 ps at FF (median of the 1,088
bits, 44 ps at worst) with 470 ps of setup slack at SS. Each picosecond that the register
moves ahead of the mean at FF gains one picosecond of hold. Hold without a buffer, with the
10 ps repair margin of the tree stage, thus needs the first rank about 37 ps ahead of the mean
at FF. An offset that the tree builds from buffer stages keeps only 0.35 to 0.45 of its
slow-corner size at FF, because the wires that it adds are as slow at FF as at SS. The FF
figure would therefore need 80 ps or more at SS, while every port register must stand within
the port-skew window (5% of the period, 58.8 ps) at every corner and the aim is 50 ps. The
early class aims at -50 ps at SS and reaches about -33 ps (-14 ps at FF), since its leaves
can move up by only one buffer stage. The input ports keep a smaller hold repair, about 2.4
buffers a bus bit in place of 4.1 (runs signoff-8 and signoff-6). A register that launches
to an output has over 470 ps of setup slack at SS and over 50 ps of hold slack at FF, so the
late class aims at +50 ps and reaches about +28 ps. It moves the mean, which every port budget uses, a few picoseconds
later and so adds to the early offset.

The macros' input pins need 50 ps of hold and 50 ps of setup at every corner, with a 10%
derate, and their inputs had over 300 ps of setup slack at SS. Their read data, 240 ps after
the clock at SS, starts the record read-modify-write loop, which is the critical setup path.
A macro clock 50 ps ahead of the flops moves 50 ps from the input side, which has slack to
spare, to the read side, and the 30 ps that this is worth at FF covers most of the macro pins'
hold need.

The tree stage builds the early registers' leaves one buffer stage higher in the tree, adds
buffers ahead of the late leaves, and picks each macro's clock source by its arrival. It then
checks every port-register leaf against the port-skew window and stops if one is outside it.

7.2 Resets
----------

Each reset enters a ``ccr_reset_sync`` of its domain: asserted asynchronously and released
after two edges. Logic uses the synchronized reset synchronously, because ASAP7 scan flops
have no asynchronous reset. The ready outputs of the core are the AND of their register with
the synchronized reset's inverse, so they fall at assertion. The AHB-Lite response is
different. ``ahb_hreadyout`` and ``ahb_hresp`` come from two registers of ``ccr_ahb_regs``
that change only at ``fabric_clk`` edges and are timed like any other output of that clock.
The synchronized reset enters them as data, so the assertion of ``fabric_rst_n`` does not
act on them. They are cleared to OKAY in reset only at an edge where neither that edge nor
the four before it brought an address phase that selects the slave, which a four-bit history
of ``ahb_hsel`` and ``ahb_htrans[1]`` shows whatever ``ahb_hready`` is. The history takes one
bit at every ``fabric_clk`` edge and has no reset, so a transfer taken in reset is still
seen for the four edges of its response. Every response ends
within four edges of its address phase, so the clear never changes a response, and it gives
a known response after reset where ``ahb_hready`` is fed back from ``ahb_hreadyout``.
Outside a data phase of the slave ``ahb_hreadyout`` is high and ``ahb_hresp`` low, also
while the slave's logic is in reset (interface specification, sections 8.1 and 8.3). In
``test_mode`` the raw reset bypasses the synchronizer so that scan can control it.

``ccr_clock_gate`` (parameter ``RESET_OPEN`` = 1) ORs the synchronized reset into its enable,
so a register behind a closed gate still sees the reset. Registers without reset, such as the
send registers of the crossings, use ``RESET_OPEN`` = 0 and keep their load enable low during
reset, so a reset never changes data under a pending request. The test enable of every gate
is ``scan_en``.

7.3 Crossings
-------------

Three ``ccr_cdc_handshake`` instances cross data between the domains. Each holds its data in
a send register without reset, loaded only while the handshake is idle, and moves a request
and an acknowledge through ``ccr_sync`` in four phases. The receiving side captures the data
when it sees the request, which the data precede by at least two receiving cycles, so the
data path is bounded (at most one core period) and needs no hold check.

==========================  ============  =====  ==========================================================
Instance                    Direction     Bits   Word
==========================  ============  =====  ==========================================================
``u_param_crossing``        fabric>core   185    Parameter set (section 7.4)
``u_request_crossing``      fabric>core   141    {data[127:0], index[8:0], table[2:0], write}
``u_response_crossing``     core>fabric   128    Read data
==========================  ============  =====  ==========================================================

Three level signals cross from the core into the fabric domain through ``ccr_sync``:
``core_reset`` (the core's synchronized reset), ``core_ready`` (tables cleared and a
parameter set held) and ``indirect_outstanding``.

A sender whose receiving side is in reset drops its request and waits for the acknowledge
to fall before it starts again. A receiver that must not act on a request from before its
own reset (the request crossing) waits after reset until it has seen the request low. These
two rules, with the reset length of the interface specification (section 8.1), make every
handshake finish or restart cleanly after a reset on either side:

- The fabric side marks the parameter set for sending at its own reset and whenever it sees
  a core reset, and sends it once the core is out of reset.
- An indirect access lost to a core reset is aborted (``ind_abort``). ``ind_busy`` comes out
  of a fabric reset set, and after an abort stays set, until the core is out of reset with no
  indirect operation outstanding. An answer that arrives while no access waits is discarded.

7.4 Parameter word
------------------

The parameter set crosses as one 185-bit word, from bit 0 upwards:
``LINE_RATE`` [23:0], ``MIN_RATE`` [47:24], ``RATE_AI`` [71:48], ``RATE_HAI`` [95:72],
``ALPHA_INIT`` [111:96], ``G_SHIFT`` [115:112], ``FAST_STAGES`` [120:116], ``RATE_PERIOD``
[132:121], ``ALPHA_PERIOD`` [144:133], ``BYTE_THRESHOLD`` [168:145], ``TICK_DIVIDER``
[184:169]. The core keeps the last word received in the crossing's receive register.

7.5 Scan
--------

Every flop is a scan flop except the synchronizer stages in ``ccr_sync`` and
``ccr_reset_sync``, which must stay plain flops to keep their resolution time. There are nine
chains, eight on ``core_clk`` and one on ``fabric_clk``, so no chain changes clock, balanced
within 10%. The pass-through flops are on chains 0 to 7 like the rest and are not gated. The
scan ports stand in the RTL from the start, with ``scan_out`` tied low until the chains are
stitched in the layout. The chains are stitched by location after placement and ordered again
once the clock tree is built, so that every clock leaf lies whole in one chain half. A link
between two flops of one leaf sees no skew, so only the links between leaves can need hold
delay. Whole leaves move between chains of one clock to keep the balance.

8. Unit interfaces
==================

Every core-domain unit has ``clk`` (``core_clk``) and ``reset`` (the synchronized core reset,
active high). Units that gate clocks have ``test_enable`` (``scan_en``). A valid/ready pair
transfers at an edge where both are high. Signal names below are the module ports.

8.1 Shared core signals
-----------------------

``ccr_init`` has outputs ``read_slot``, ``init_active`` (high for the 256 cycles of the
sweep), ``init_address[7:0]`` and ``open`` (sweep done and a parameter set held), and input
``param_valid`` (a one-cycle pulse when a parameter word arrives). Each unit that owns a
single-port bank writes zero at ``init_address`` while ``init_active`` is high.

8.2 Event intake
----------------

======================  ====  ==================================================================
Port                    Dir   Function
======================  ====  ==================================================================
evt_valid, evt_data     in    Event port
evt_ready               out   Registered. The top ANDs it with the reset's inverse
open                    in    Ready may rise only while open is high
lookup_valid            out   QP-map lookup of lookup_qp[10:0], only in read slots
lookup_entry[15:0]      in    The QP's entry, in the cycle after lookup_valid
event_valid/ready       out   Mapped event to the engine, with event_cnp (1 CNP, 0 byte),
                              event_bytes[31:0], event_qp[10:0], event_record[8:0],
                              event_slot[2:0]
unmapped_events[31:0]   out   Counters of the counter word
reserved_events[31:0]   out
accepted_events[31:0]   out
======================  ====  ==================================================================

8.3 QP map
----------

``ccr_qpmap`` serves ``lookup_valid``/``lookup_qp`` in read slots, answering
``lookup_entry[15:0]`` in the next cycle, and the command port in write slots:
``command_read``, ``command_write``, ``command_index[8:0]`` (word q[10:2]: bank index[0],
address index[8:1]) and ``command_write_data[63:0]``, answering
``command_read_data[63:0]`` in the next cycle.

8.4 Membership manager
----------------------

=======================  ====  ==================================================================
Port                     Dir   Function
=======================  ====  ==================================================================
mbr_valid, mbr_data      in    Command port
mbr_ready                out   Registered. The top ANDs it with the reset's inverse
open                     in    Ready may rise only while open is high
command_*                out   QP-map command port (section 8.3)
member_valid/ready       out   Operation to the engine, with member_leave, member_record[8:0],
                               member_slot[2:0] (leave), member_qp[10:0], member_weight[3:0]
member_done              in    One-cycle outcome pulse, with member_accepted and
                               member_done_slot[2:0]
qpread_valid/ready       in    Indirect QP-map read of word qpread_index[8:0]
qpread_done              out   One-cycle pulse with qpread_data[63:0]
rejected_commands[31:0]  out   Counter of the counter word
=======================  ====  ==================================================================

8.5 Rate engine
---------------

======================  ====  ==================================================================
Port                    Dir   Function
======================  ====  ==================================================================
parameters              in    line_rate, min_rate, rate_ai, rate_hai [23:0], alpha_init[15:0],
                              g_shift[3:0], fast_stages[4:0], rate_period, alpha_period [11:0],
                              byte_threshold[23:0]
now_tick[11:0]          in    Current tick
now_lap[3:0]            in    Current lap count
event_*                 in    From the intake (section 8.2)
member_*                in    From the membership manager (section 8.4)
timer_valid/ready       in    Timer operation on timer_record[8:0]
ind_valid/ready         in    Indirect access: ind_write, ind_table[2:0] (0, 1, 2 or 4),
                              ind_index[8:0], ind_write_data[127:0]
ind_done                out   One-cycle pulse with ind_read_data[127:0]
counter inputs          in    The four 32-bit counters of the counter word
stats_issue             out   Read slot: statistics read of stats_record[8:0], with
                              stats_bypass (same record as the previous operation)
stats_read_data[63:0]   in    The statistics word after bypass, in the cycle after stats_issue
stats_update            out   Write slot three cycles after stats_issue, with stats_cnp,
                              stats_increase, stats_byte_event, stats_stale_drop,
                              stats_replace and stats_replace_data[63:0]
scan_address0/1[7:0]    in    The scanner's next address in each bank
scan_force[1:0]         in    Keep that bank free in the next read slot
scan_taken[1:0]         out   Registered. The scanner's read of that bank took place in the
                              previous cycle, and record_data0/1[127:0] hold its word now
scan_laps0/1[3:0]       in    Wraps since the stamps of that word: bits 0 and 1 one or more
                              and two or more for rate_stamp, bits 2 and 3 for alpha_stamp
update_valid            out   Write slot: update_rate[23:0] and update_members[127:0]
update_space[2:0]       in    Free entries of the splitter's update buffer, registered
======================  ====  ==================================================================

8.6 Statistics, timer scanner, splitter and indirect unit
---------------------------------------------------------

``ccr_stats`` has the engine's ``stats_*`` ports turned round, with the bypass taken from
its own write register. ``ccr_timer_scan`` has ``tick_divider``, ``rate_period`` and
``alpha_period`` in, ``now_tick``, ``now_lap``, ``scan_address0/1`` and ``scan_force``
out, takes ``scan_taken`` and ``record_data0/1`` from
the engine, returns ``scan_laps0/1`` to it, and offers
``timer_valid``/``timer_record`` to it. ``ccr_splitter`` takes ``update_valid``,
``update_rate`` and ``update_members``, gives ``update_space``, and drives the rate port,
with ``rate_valid`` registered and ANDed with the reset's inverse at the top.

``ccr_indirect`` takes the request crossing's received word and its one-cycle
``request_valid`` pulse, hands tables 0, 1, 2 and 4 to the engine and table 3 to the
membership manager, gives the answer to the response crossing, and drives
``indirect_outstanding`` from the request until the response handshake has ended.

8.7 Crossing
------------

``ccr_cdc_handshake`` has parameters ``WIDTH`` and ``WAIT_LOW_AFTER_RESET``. Its source side
has ``source_clk``, ``source_reset``, ``source_load`` (load ``source_data`` and start, taken
only while ``source_idle``), ``source_idle`` and ``source_abort`` (the receiving side is in
reset). Its destination side has ``destination_clk``, ``destination_reset``,
``destination_valid`` (a one-cycle pulse when a word has been captured) and
``destination_data``, which holds the last word. It takes ``test_enable`` for its clock
gates.

9. Floorplan
============

The outline is a rectangle, taller than wide at 4:3, sized at RTL freeze for 52% utilization
at the floorplan with the macros counted, and fixed since then. The macros stand in three
columns with 2 um halos. From west to east the strips are: the bus pins and the first
pass-through rank; column W (QP map 0, records 0, statistics 0, mirrored so their pins face
east); channel 1 (intake, membership, engine, statistics logic, scanner, AHB slave, with the
two register files at its north end); column C (QP map 1, records 1, statistics 1, pins
facing west); channel 2 (splitter, member-list port, rate output at the south end); column E
(member lists 0 and 1, pins facing west); and the second pass-through rank with the bus
pins.

The macros block M1 to M4, so the bus crosses them on M6 and uses M4 and M6 in the channels.
Bus bit i enters and leaves at the same height on both edges, bit 0 at the south, with pins
alternating between M4 and M6, and each rank's flops are placed at their bit's height. The
power grid uses M1 and M2 rails, M5 straps and M8 and M9 straps, and leaves M6 and M7 to the
bus and signals. Signals route on M2 to M7. The floorplan document gives the sizes, and its
section 1 how the outline was fixed.

The routed layout is ready for a functional change in the metal layers alone. Islands of
spare gates and scan flops stand in both channels and both strips, within 55 um of every
placed logic cell, and decap fills free sites beside the clock tree, the two ranks and the
macros' pin edges (floorplan document, sections 7 and 8).

10. Budgets
===========

At the slow corner the 1,176 ps period loses 35 ps of uncertainty and 5% OCV, which leaves
about 1,050 ps for logic and wire. The macro clock-to-output is 218 ps typical, 240 ps with
the 10% derate, and the loop of section 4.2 starts there. Port budgets count from the mean
clock arrival: 530 ps for the bus, 470 ps for events and membership, 590 ps for the rate
output and 1.0 ns for AHB-Lite, and 2.5 ns for every port in ``shift`` mode. A port driver
is ``BUFx2_ASAP7_75t_R`` and a port load is 5 fF. Registers on port paths, the 2,176
pass-through flops among them, are clocked within the kit's port-skew window of the mean, so
the clock tree is balanced across the whole width of the die.

11. Revision 1.3: record check on a leave
=========================================

Revision 1.3 rejects a leave whose record field differs from the record that the QP map
names for its QP (interface specification, section 3.2). It is built as a change in the metal
layers alone on the release 1.2 layout, from spare cells, so every base cell keeps its place
and its master. Revision B carries the same rule in its RTL (section 12), and this section
describes how release 1.3 was built.

11.1 Change in the RTL
----------------------

In ``ccr_membership`` the leave term of the rejection gains the record comparison::

    leave_bad = op_q[0] & (~entry_valid | (entry[14:6] != record_q))

Here ``entry`` is the QP's 16-bit entry of the QP-map word held in ``word_q`` and
``record_q`` is the command's record field. Both hold their values from the ``CHECK`` state,
where ``reject`` is used, so the decision falls in the same cycle as before. A rejected
leave goes from ``CHECK`` back to ``IDLE`` and enables the counter's clock gate, exactly as a
leave of an unmapped QP does. ``member_record`` still loads in ``CHECK``, as it does for every
rejected command, and no other unit sees it while ``member_valid`` is low.

11.2 Nets read in the layout
----------------------------

The nets are found from register and instance names, by walking back from the register
pins. The ECO script stops if a cell on the way is not of the kind given below.

The table below lists the nets that the change reads. Names are those of the release 1.2
database, which every build of that release reproduces.

=========================  ==========================================================  =============================
Signal                     Found as                                                     Nets
=========================  ==========================================================  =============================
Entry record bit, leave    Output of the OAI21 on input B1 of the AOI22 that drives     ``_19574_``, ``_19570_``,
(inverted)                 ``member_record[i]``/D. It gives NOT(``op_q[0]`` AND         ``_19566_``, ``_19562_``,
                           entry bit 6+i). Its B input is traced back to ``op_q[0]``.   ``_19558_``, ``_19554_``,
                                                                                        ``_19550_``, ``_19546_``,
                                                                                        ``_37821_`` (bits 0 to 8)
Record field bit           QN of ``record_q[i]``, which is NOT(field bit i)             ``_01130_`` to ``_01137_``,
(inverted)                                                                              ``_00444_`` (bits 0 to 8)
Entry valid                Input of the inverter that drives input A2 of the AO21       ``_19650_``
                           that gives ``reject``. That AO21 drives input B2 of the
                           AO221 on the enable of ``u_rejected_gate``, and its A1 is
                           traced back to ``op_q[0]``.
=========================  ==========================================================  =============================

For a leave the first input is the inverted entry bit, so an XNOR of it with the inverted
field bit is high where the two bits agree. For a join the first input is high and the
comparison is ignored, since the AO21 takes the leave term only with ``op_q[0]`` high.

11.3 Logic added
----------------

The change uses 16 spare cells, all RVT, and adds no cell. The comparison stays beside the
QP-map entry cells, in islands i13 and i12 of channel 1, because the first trial, with the
bits spread over three islands, missed setup at the counter's clock-gate enable (runs
eco-3 and eco-4). A bit match is an XNOR2 where the island still has one, and otherwise a
NAND2 and an OAI21 of that island, since OAI21(a, b, NAND2(a, b)) is XNOR(a, b). Each spare
moves its inputs from the island's tie net to the nets in the table below.

==================  ===================  ===================================================  ===========================
Function            Cells                Inputs                                               Output net
==================  ===================  ===================================================  ===========================
Bit match           6 XNOR2, or 3 NAND2  Entry record bit and record field bit, both          ``eco_record_match[i]``
                    with 3 OAI21         inverted (NAND2 output for the OAI21's B input)
Match, bits 0-3     1 AND4               ``eco_record_match[3:0]``                            ``eco_record_match_low``
Match, bits 5-8     1 AND4               ``eco_record_match[8:5]``                            ``eco_record_match_high``
Valid and matching  1 AND4               Both matches, ``eco_record_match[4]``, entry valid   ``eco_leave_member``
Leave refused       1 INV                ``eco_leave_member``                                 ``eco_leave_refused``
==================  ===================  ===================================================  ===========================

``eco_leave_refused`` replaces the inverted entry-valid net on input A2 of the ``reject``
AO21, which is the only base pin that moves to another net. The inverted entry-valid net
keeps its other load, the join term. Bit 4, built from a NAND2 and an OAI21, enters the last
AND4 directly, so that no bit passes through more than four new stages. The new logic lies
between the QP-map word and two endpoints, the counter's clock-gate enable and the state
register of the membership manager.

11.4 Layout
-----------

The touched nets, 20 base nets, 16 new nets and the four tie nets of the two islands, are
routed again on M2 to M5 alone, while every other net is held as it was. M6 to M9 and their
vias keep their shapes, so the corridor, the clock trunks and the supply straps are those of
release 1.2. The ECO script, its steps and the sign-off of the revision are given in the
integration notes, section 11.

12. Revision B
==============

Revision B (release 1.4) is a new layout in every layer at 850 MHz, with the outline, the
pins, the macro columns, the spare islands and the decap regions of release 1.2. Its RTL
differs from release 1.2 in three ways, and its global routing in one.

12.1 RTL
--------

The changes and the reports that asked for them are listed below.

==========================  ================================================  =================================
Change                      Reason                                            Report
==========================  ================================================  =================================
Leave rule of section 11.1  The rule of revision 1.3, now in the RTL and the  Interface specification, 3.2
                            testbench
``REVISION`` at 0x008       No register told revision 1.3 from the base       Design review E1
                            (interface specification, 5.2)
Beat buffer as an output    ``rate_ready`` reached 733 endpoints through the  trial-1111-1: ``rate_ready`` class
register and a five-entry   tail pointer, six gate enables and 720 mux        +3.7 ps at 1,111 ps with ideal
store (section 5.3)         selects, into leaves clocked early                clocks; design review G1
==========================  ================================================  =================================

Each bit of ``REVISION`` comes from its own tie cell behind ``ccr_tie_cell``, which
synthesis keeps as a ``TIEHIx1`` or ``TIELOx1`` and the spare stage places, fixed, beside the
spare island nearest its loads (floorplan document, section 8.7). A revision in the metal
layers then changes a bit by moving its net to the island's tie cell of the other value.

The splitter's share stage is the worst splitter path at 1,111 ps (+7.9 ps in trial-1111-1,
+14.7 ps in trial-1111-2), and the fastest approved thresholds would give it +77.6 to
+122.2 ps. A threshold mix therefore closes it, and the stage that the latency margin allows
was not added. The record loop takes no stage and has +32.8 ps (trial-1111-2). The latency
stays 13 or 14 cycles, and the workload keeps one update every two cycles with no lost cycle
at 1.176 and 1.111 ns (run bench-b-2).

12.2 Shift-mode reset paths
---------------------------

In shift mode ``test_mode`` takes each reset around its synchronizer, and the bound of one
core period still applies. The functional repair cannot see these paths, because the bypass
gates hold a constant in the functional mode. Placement therefore repairs them in a step of
its own, in shift mode, before the functional repair. In trial-1111-1 one bypass NAND2 drove
42.8 fF at a 734 ps slew and left 65 endpoints at -97.0 ps at 1,111 ps; with the step the
same RTL read +76.2 ps.

12.3 Global routing
-------------------

Column C is crossed through the gap between records 1 and QP map 1 on M2 to M4, and over
the macros on M5 to M7. In release 1.2 the router's own routes of the corridor filled about
half of that gap, and its second full route sent the nets that cross the column round the
north end, with no slew repair after it (run trace-1). In revision B the 2,176 corridor nets
take no part in global routing. Each reserves one M6 track along its trunk while the router
runs and gets its straight guides at the end of the stage, as before. The strip south of
statistics 1 is blocked on M2, M4 and M6, so no crossing turns round the south end. A slew and
capacitance repair with an incremental route follows the last global route, and the stage
stops when an ordinary net is still over its limit. On the tree checkpoint of release 1.2
this took the nets that round an end of column C from 39 to 4 and the worst slew at global
route from 461.4 ps to 254.4 ps (run grt-10). Revision C adds a step for the scan links on
the corridor nets (section 13).


13. Revision C
==============

Revision C (release 1.5) is revision B with two defects fixed. It is a new layout in every
layer at 850 MHz, signed off against the same limits, with the outline, the pins, the macro
columns, the spare islands and the decap regions of release 1.4. Apart from the two fixes
and the effects of the timer fix given below, the only change in behaviour is the value of
``REVISION``, 0x000000C0 (interface specification, section 5.2).

The two fixes are listed below.

==========================  ===============================================  ======================
Fix                         Defect in revision B                             Sections
==========================  ===============================================  ======================
Timer expiry by elapsed     A timer was taken as expired when                4.3 and 4.6, interface
ticks, with the lap of the  ``(now - stamp) mod 4096`` reached its period,   specification 5.4 and
stamps in the record word   so an expired timer looked young again after     6.1
and a sweep write-back      the tick count wrapped, and a timer whose
                            window fell between two scanner visits was
                            never applied
AHB-Lite slave at a fabric  The slave took an address phase only with its    7.2, interface
reset                       logic out of reset. On a bus with other slaves   specification 2.4,
                            a transfer at the first or second fabric edge    5.1, 8.1 and 8.3
                            after the release completed OKAY without its
                            effect, as did a transfer given during the
                            reset
==========================  ===============================================  ======================

The lap fields take the record word's unused bits [127:123], so the tables and macros are
those of revision B and the timer fix adds no flop per record. Revision B kept these bits as
written, and revision C takes them as the laps of the stamps. Software that wrote them as 0
must now write them as it read them (interface specification, section 6.1).

The netlist of revision C starts at 52.98% of the fixed outline at the floorplan check,
within one point of 52% (floorplan document, section 1). At global routing, a scan input on a
corridor net with less than 30 ps of hold slack now gets a buffer of its own, so that the
hold repairs can pad it while the corridor nets stay locked (floorplan document, section
4.1).

The sweep no longer reads a bank in the slot of a bypassed operation on it, and the forced
scan slot now also holds off a bypassed operation and sweeps its bank alone. One write-back
register serves both banks (section 4.6). A stream of back-to-back updates to one
record therefore gives one slot in 64 to the scanner, as every one-bank stream does, and
keeps 63 of every 64 issue slots, 418.4 M updates/s at 850 MHz, where revision B issued it in
every read slot. The workload spread over records of both banks keeps one update every two
cycles (425 M updates/s at 850 MHz) with no lost cycle at 1.176 and 1.111 ns, and the sweep
bound of 32,768 cycles holds. In revision C the write-back register went to the word further
behind, and to bank 0 on a tie, so a burst of write-backs kept bank 1 without scan reads
until its slot was kept free, and an event to bank 1 that met that slot took 15 or 16
cycles. Revision D removes this (section 14).

The AHB-Lite slave answers from two registers that change only at ``fabric_clk`` edges
(section 7.2). A transfer taken at the first or second fabric edge after the release of
``fabric_rst_n`` completes at the fourth with its effect, and one whose address phase
comes while ``fabric_rst_n`` is low ends four edges later with ERROR (interface
specification, section 8.3).

14. Revision D
==============

Revision D (release 1.6) is revision C with two defects fixed, again a new layout in every
layer at 850 MHz against the same limits, with the outline, pins, macro columns, spare
islands and decap regions of release 1.5. ``REVISION`` reads 0x000000D0 (interface
specification, section 5.2), and nothing else changes at the ports or in the registers.

The two fixes are listed below.

==========================  ===============================================  ======================
Fix                         Defect in revision C                             Sections
==========================  ===============================================  ======================
Sweep write-back register   The register went to the word further behind     4.6 and 5.3, interface
taken by the banks in       and to bank 0 on a tie. In a burst of            specification 4.3
turn                        write-backs, at every divider, bank 1 then went
                            63 read slots without a scan read, its next
                            slot was kept free for the scanner, and an
                            event to bank 1 on an idle block that met it
                            took 15 or 16 cycles
AHB-Lite response cleared   The two response registers had no reset. With    7.2, interface
in reset on a quiet bus     ``ahb_hready`` wired to ``ahb_hreadyout``, as    specification 8.1 and
                            in a system with this slave alone, they stayed   8.3
                            unknown in a four-state simulation after reset
==========================  ===============================================  ======================

Neither fix changes a bound of section 4.6. A bank still goes at most 64 read slots without
a scan read, through the slot kept free for it, so the sweep bound of 32,768 cycles, the
write-back within 128 cycles of its first read and the lap distance of at most 14 hold, and
a stream to one bank still keeps at least 63 of every 64 read slots, because it leaves the
other bank alone and meets no tie. The clear of the response registers acts only where the
response is already OKAY, so every rule of interface sections 8.1 and 8.3 holds as in
revision C. The 900 MHz grade is planned for release 1.7.
