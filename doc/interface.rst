==========================================
Samtsel-CCR interface specification
==========================================

1. Overview
===========

Samtsel-CCR serves one 800G port of an AI-training NIC. Congestion notifications and
byte-count events from the receive path name a queue pair (QP). The block maps each QP to
a destination record, runs one DCQCN recursion per record and sends each member QP its
share of the record rate to the transmit pacer. Membership commands add QPs to records and
remove them. An AHB-Lite slave on the fabric clock holds the recursion parameters and gives
indirect access to the tables. The port's 1,088-bit transmit bus crosses the block through
two register stages.

This document states what is seen at the ports and registers. The recursion, the split
arithmetic and the pipeline are defined in the Samtsel-CCR specification (plan), sections 4
to 6. A testbench built from these two documents needs nothing else.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The two clocks are asynchronous to each other. Each reset is asserted asynchronously and
released synchronously inside the block.

=================  =====  =====  ====================================================
Port               Dir    Bits   Function
=================  =====  =====  ====================================================
core_clk           in     1      Core clock, 850 MHz (1.176 ns)
fabric_clk         in     1      Fabric clock for AHB-Lite, 400 MHz (2.5 ns)
core_rst_n         in     1      Core reset, active low, asynchronous
fabric_rst_n       in     1      Fabric reset, active low, asynchronous
scan_en            in     1      Scan shift enable, 0 in functional mode
test_mode          in     1      Test mode, 0 in functional mode
scan_in            in     9      Scan chain inputs (chains 0 to 7 core_clk, 8 fabric_clk)
scan_out           out    9      Scan chain outputs, low while scan_en is low
=================  =====  =====  ====================================================

2.2 Pass-through bus
--------------------

Bus bit i is ``bus_in_data[i]`` for i below 1,024 and ``bus_in_side[i-1024]`` above. Each
output bit equals its input bit exactly two ``core_clk`` edges earlier. The stages have no
reset and no enable, so their content is unknown for two cycles after power-up.

=================  =====  =====  ====================================================
Port               Dir    Bits   Function
=================  =====  =====  ====================================================
bus_in_data        in     1024   Transmit data from the packet buffer (west edge)
bus_in_side        in     64     Sideband (west edge)
bus_out_data       out    1024   Transmit data to the MAC (east edge)
bus_out_side       out    64     Sideband (east edge)
=================  =====  =====  ====================================================

2.3 Event, membership and rate links
------------------------------------

All three links use valid/ready on ``core_clk``. A transfer takes place at a rising edge at
which valid and ready are both high. Valid, once high, stays high with stable data until the
transfer. Ready may change at any cycle.

=================  =====  =====  ====================================================
Port               Dir    Bits   Function
=================  =====  =====  ====================================================
evt_valid          in     1      Event offered
evt_ready          out    1      Event accepted
evt_data           in     64     Event word (section 3.1)
mbr_valid          in     1      Membership command offered
mbr_ready          out    1      Membership command accepted
mbr_data           in     32     Command word (section 3.2)
rate_valid         out    1      Rate beat offered
rate_ready         in     1      Rate beat accepted by the pacer
rate_lane_valid    out    4      Lane i carries a member rate
rate_qp            out    44     Lane i QP at bits [11i+10:11i]
rate_value         out    96     Lane i rate at bits [24i+23:24i]
=================  =====  =====  ====================================================

2.4 AHB-Lite slave
------------------

The slave follows AMBA 3 AHB-Lite on ``fabric_clk``. ``ahb_hready`` is the bus's HREADY
input. On a bus with other slaves it comes from the bus multiplexor, and in a system with
this slave alone it is wired to ``ahb_hreadyout``. The slave takes an address phase at every
``fabric_clk`` edge with ``ahb_hready`` high, also while its logic is in reset (section
8.3). ``ahb_hreadyout`` and ``ahb_hresp`` are register outputs and change only at
``fabric_clk`` edges.

=================  =====  =====  ====================================================
Port               Dir    Bits   Function
=================  =====  =====  ====================================================
ahb_hsel           in     1      Slave select
ahb_haddr          in     12     Byte address
ahb_htrans         in     2      Transfer type (NONSEQ and SEQ start a transfer)
ahb_hwrite         in     1      Write
ahb_hsize          in     3      Transfer size, only word (2) is accepted
ahb_hwdata         in     32     Write data, one cycle after the address phase
ahb_hready         in     1      Bus HREADY
ahb_hreadyout      out    1      Slave ready
ahb_hrdata         out    32     Read data
ahb_hresp          out    1      Error response
=================  =====  =====  ====================================================

3. Words at the ports
=====================

3.1 Event word
--------------

An event of a reserved type is dropped at intake and counted (section 6.5), whether or not
its QP is mapped.

==========  =======  ========================================================
Bits        Field    Meaning
==========  =======  ========================================================
[63:62]     type     0 congestion notification (CNP), 1 byte count, 2 and 3 reserved
[61:43]              Ignored
[42:32]     qp       QP number, 0 to 2,047
[31:0]      bytes    Bytes sent since the previous byte-count event (type 1)
==========  =======  ========================================================

3.2 Membership command word
---------------------------

==========  =======  ========================================================
Bits        Field    Meaning
==========  =======  ========================================================
[31:30]     op       0 join, 1 leave, 2 and 3 reserved (rejected)
[29:21]     record   Record to join or to leave, 0 to 511
[20:17]     weight   Member weight 1 to 15 (join only), 0 rejects a join
[16:11]              Ignored
[10:0]      qp       QP number
==========  =======  ========================================================

A join is rejected when the QP is already a member of any record, when the weight is 0 or
when the record has eight members. Every rejected command is counted in
``rejected_commands`` (section 6.5) and changes nothing else.

A leave is rejected when the QP is a member of no record, or when the record field differs
from the record that the QP map names for the QP in any of its nine bits. Software can so
refuse a stale or mistargeted leave rather than apply it to another record. The rule is
checked against the QP-map word that the command reads, so a leave is accepted or rejected
at the same point of the command and an accepted leave keeps its timing.

The check compares the record alone. A repeated leave that names the record of a later
join of the same QP is therefore accepted and removes that membership. Software learns the
outcome of a command from the QP-map entry of its QP and from the counter word once the
command has run. The block has no status of a single command.

The leave rule of each release is given in the table below. Joins, QP-map reads, the rate
engine and the ports are the same in all of them. The ``REVISION`` register (section 5.2)
tells revision B and later apart, and the integration notes, section 11, say how software
tells the earlier releases apart.

=====================  ========================================================================
Release                A leave is rejected when
=====================  ========================================================================
1.0 to 1.2             the QP is a member of no record. An accepted leave removes the QP from
                       the record that the QP map names, whatever the record field holds.
1.3 (metal-only)       as stated above.
1.4 (revision B)       as stated above.
1.5 (revision C)       as stated above.
1.6 (revision D)       as stated above.
=====================  ========================================================================

3.3 Rate beat
-------------

A record update with member rates produces one or two beats. Beat 0 carries member-list
slots 0 to 3 in lanes 0 to 3, beat 1 slots 4 to 7. ``rate_lane_valid[i]`` is high where the
slot holds a member. A beat whose four slots are all empty is not sent, so an update of a
record whose members all sit in slots 0 to 3 is one beat. Beats of one update are
consecutive, with no beat of another update between them, and ``rate_valid`` may fall
between them. Updates leave in the order in which the rate engine issued them. Lanes that
are not valid carry unspecified values.

4. Behaviour
============

4.1 Records and members
-----------------------

The block holds 512 records and 2,048 QPs. A record has up to eight members, each in one of
eight member-list slots with a weight of 1 to 15. A join places the QP in the lowest free
slot. A record with at least one member is active, and only active records run timers.

A join to a record with no members first initialises the record: current and target rate to
``LINE_RATE``, alpha to ``ALPHA_INIT``, byte counter and both stage counters to 0, and both
timer stamps to the current tick. A record that loses its last member keeps its fields but
becomes inactive, so a later first join starts from line rate again.

4.2 Which operations produce rates
----------------------------------

Every change to a record goes through one ordered issue stage. The following operations
emit the member rates of the record after the operation, through the splitter:

- a congestion notification;
- any operation in which the rate-increase timer expired or the byte counter crossed its
  threshold (a rate increase);
- a join that is accepted;
- a leave that is accepted, when members remain.

A byte-count event that causes no increase, a timer operation that only decays alpha, an
indirect table access and a dropped or rejected request emit nothing.

4.3 Throughput and latency
--------------------------

The engine issues one operation every two core cycles. With ``rate_ready`` high, a stream
of congestion notifications to records of eight members, spread over both record banks
(even and odd record numbers), is sustained at one update every two cycles, which is
425 M updates/s at 850 MHz.

When every operation uses one record bank, the timer scanner takes one read slot of that
bank in 64, and the engine keeps at least 63 of every 64 issue slots (plan section 4.6). A
stream of back-to-back updates to one record keeps 63 of every 64, which is 418.4 M
updates/s at 850 MHz, less one slot for each timer operation that the sweep queues for that
record from a stale read, at most one in each sweep of its bank. The figure of 425 M
updates/s holds for a workload spread over records of both banks.

Event latency is counted from the cycle of the event transfer to the first cycle in which
``rate_valid`` is high with the first beat of its update, on an idle block with
``rate_ready`` high. The block is idle when, at the event transfer, no other operation waits
to issue or is in the engine, the timer queue is empty, and every earlier update has left
the port. It is 13 or 14 cycles, by the parity of the event's cycle, at every
``TICK_DIVIDER`` and also during a burst of sweep write-backs, against the bound of 16
(plan sections 4.6 and 5.3).

4.4 Back-pressure
-----------------

``rate_ready`` low holds the beat on the port. The splitter's buffers fill, the engine stops
issuing operations that can emit, and the event and command buffers then fill and drop
their ready outputs. No update is lost or reordered. Indirect table accesses are still
served while ``rate_ready`` is low, except QP-map reads queued behind a command that waits
for the engine.

5. Registers
============

5.1 Access rules
----------------

Every register is 32 bits wide at a word address. A transfer with ``ahb_hsize`` other than
word, with ``ahb_haddr[1:0]`` not zero, or to an address not in the table of section 5.2
gets a two-cycle ERROR response and changes nothing. Writes to read-only registers and bits
are ignored with an OKAY response. Every other transfer completes with no wait state, except
a transfer taken while the slave's logic is in reset (section 8.3). The slave answers
indirect table accesses through a busy bit rather than wait states.

5.2 Register map
----------------

The registers are listed below. Rates are in units of 100 kb/s, so the default line rate of
8,000,000 stands for 800 Gb/s. Times are in ticks of the timer (section 5.4).

========  ===============  ======  =================================================  ==========
Address   Name             Access  Fields                                             Reset
========  ===============  ======  =================================================  ==========
0x000     ID               RO      [31:0] block identifier                            0x43435231
0x004     STATUS           RO/W1C  see section 5.3                                    see 5.3
0x008     REVISION         RO      [7:4] layout revision, [3:0] metal revision        0x000000D0
0x010     LINE_RATE        RW      [23:0] line rate, also the first rate of a record  0x7A1200
0x014     MIN_RATE         RW      [23:0] lowest current rate                         0x0003E8
0x018     RATE_AI          RW      [23:0] additive increase step                      0x000190
0x01C     RATE_HAI         RW      [23:0] hyper increase step                         0x000FA0
0x020     ALPHA            RW      [15:0] ALPHA_INIT, [19:16] G_SHIFT                 0x0008FFFF
0x024     STAGES           RW      [4:0] FAST_STAGES                                  0x00000005
0x028     TIMERS           RW      [11:0] RATE_PERIOD, [27:16] ALPHA_PERIOD           0x00370037
0x02C     BYTE_THRESHOLD   RW      [23:0] threshold in 64-byte units, 0 disables      0x02625A
0x030     TICK             RW      [15:0] TICK_DIVIDER, core cycles per tick          0x0352
0x040     IND_CTRL         RW      [2:0] table, [3] write, [24:16] index              0
0x050     IND_DATA0        RW      bits [31:0] of the table word                      0
0x054     IND_DATA1        RW      bits [63:32]                                       0
0x058     IND_DATA2        RW      bits [95:64]                                       0
0x05C     IND_DATA3        RW      bits [127:96]                                      0
========  ===============  ======  =================================================  ==========

Bits not named read 0. A period of 0 disables its timer. A ``TICK_DIVIDER`` of 0 acts as 1.

``REVISION`` names the layout that the die carries. Revision D reads 0x000000D0 from every
reset, and the value depends on no clock or reset. Revision B, the first layout with the
register, reads 0x000000B0, and revision C reads 0x000000C0. A revision made in the metal
layers alone changes the metal field, or any bit of the register, as the integration notes, section 10, describe. A write
to ``REVISION`` is ignored with an OKAY response. Releases 1.0 to 1.3 have no such register,
and a transfer to 0x008 gets there the two-cycle ERROR response of an address outside the
map.

5.3 STATUS
----------

==========  ==============  ======  ===========================================================
Bit         Name            Access  Meaning
==========  ==============  ======  ===========================================================
0           core_ready      RO      The core is out of reset, has cleared its tables and holds
                                    a parameter set
1           param_pending   RO      A parameter write has not yet reached the core
2           ind_busy        RO      An indirect access is in progress
3           ind_abort       W1C     An indirect access was lost to a core reset
4           ind_error       W1C     An indirect access was refused (busy, bad table or write)
==========  ==============  ======  ===========================================================

A fabric reset sets ``param_pending`` and ``ind_busy`` and clears bits 3 and 4.
``core_ready`` comes from the core through a synchronizer that the fabric reset does not
touch, so it goes on following the core. Counting edges after the release of
``fabric_rst_n`` as section 8.3 does, ``ind_busy`` clears at the first edge from edge 3 on
at which the core has reported for two edges that no indirect operation is outstanding and
no request is crossing. With nothing outstanding that is edge 3. The fabric side sends the
parameter set at edge 3, and ``param_pending`` clears when the core has taken it, at edge
10 at the latest.

A read of ``STATUS`` taken at edge 1 or 2 completes at edge 4. After a fabric reset alone it
returns the values below.

=================  ==========================================================================
Bit                Value in a read completed at edge 4
=================  ==========================================================================
core_ready         As the core reports it, 1 when the core was ready before the reset
param_pending      1
ind_busy           0 when the core had no indirect operation outstanding from edge 1 on,
                   otherwise 1
ind_abort          0
ind_error          0
=================  ==========================================================================

5.4 Parameters
--------------

A write to any register from 0x010 to 0x030 marks the parameter set for sending. The
fabric side then sends the whole set to the core as one transfer, so the core never runs on
a mix of old and new values. ``param_pending`` stays high until the core holds the set that
the registers read. A parameter change takes effect at an operation boundary in the core.

The timer ticks once every ``TICK_DIVIDER`` core cycles (850 gives 1 us). A new
``TICK_DIVIDER`` also applies to the tick in progress, which ends at once if it has already
run as long. Stamps and periods are 12-bit tick counts. The tick count wraps from 4,095 to
0, and a 4-bit lap count advances at each wrap. Both start again at 0 after a core reset
(section 8.2). A timer expires once its period has passed since its stamp, however long ago
that was, and stays expired until an operation renews the stamp (plan section 4.3).

5.5 Indirect table access
-------------------------

A write to ``IND_CTRL`` starts an access to one 128-bit table word and sets ``ind_busy``. A
write takes the word that ``IND_DATA0`` to ``IND_DATA3`` hold when ``IND_CTRL`` is written.
When the access ends, ``ind_busy`` clears and, for a read, ``IND_DATA0`` to ``IND_DATA3``
hold the word. A write to ``IND_CTRL`` while ``ind_busy`` is set, a write to a read-only
table, or a table number above 4 starts nothing and sets ``ind_error``. ``IND_CTRL`` then
keeps the last access that started. An access started while the core is in reset is aborted
at once. Every access gets an answer from the core, and the answer of a write leaves
``IND_DATA0`` to ``IND_DATA3`` as they are. When an answer arrives in the cycle of a bus
write to ``IND_DATA``, the answer wins.

The tables are listed below. Word layouts are in section 6.

======  ===============  ==========  ========  ==============================================
Table   Name             Index       Access    Word
======  ===============  ==========  ========  ==============================================
0       Records          record      RW        record word (128 bits)
1       Member lists     record      RO        member-list word (128 bits)
2       Statistics       record      RW        statistics word in bits [63:0], bits [127:64] 0
3       QP map           qp[10:2]    RO        QP-map word in bits [63:0], bits [127:64] 0
4       Counters         ignored     RO        block counters (section 6.5)
======  ===============  ==========  ========  ==============================================

A record or statistics access is one operation of the rate engine, ordered with events,
timers and membership changes. A record write replaces the word exactly. A record read
returns the word as the read operation writes it back, with the stamps and their laps
brought up to date (section 6.1). No indirect access applies a timer. QP-map reads are served by the membership manager between commands.
Member lists and the QP map change only through membership commands, so their consistency
can't be broken from the bus.

6. Table words
==============

6.1 Record word
---------------

=============  ============  ==============================================================
Bits           Field         Meaning
=============  ============  ==============================================================
[23:0]         rate          Current rate RC
[47:24]        target        Target rate RT
[63:48]        alpha         Alpha, 0xFFFF stands for 1.0
[87:64]        bytes         Byte counter in 64-byte units
[92:88]        time_stage    Timer stage counter, saturates at 31
[97:93]        byte_stage    Byte stage counter, saturates at 31
[109:98]       rate_stamp    Tick of the last rate change by timer or CNP, or a later tick
                             (plan section 4.3)
[121:110]      alpha_stamp   Tick of the last alpha change by timer or CNP, or a later tick
[122]          active        The record has members
[123]          lap_split     The two stamps lie in different laps
[127:124]      stamp_lap     Lap of the older stamp
=============  ============  ==============================================================

The laps are values of the lap count (section 5.4). When ``lap_split`` is set, the stamp
with the smaller value lies in lap ``stamp_lap + 1``. Plan section 4.3 gives how the block
finds the age of each timer from these fields, and what every write of the record by an
operation stores in them. A stamp 4,096 ticks old or more can therefore be moved to a later
tick, while its timer stays expired. Bits [127:98] depend on the tick and the lap count at which
the block last wrote the record, which are not visible at the ports, and the sweep can write
a record back with no request on it (plan section 4.6).

An indirect record read writes the record back like every other operation, and returns the
word as it writes it. Its bits [127:98] are therefore up to date as of the read. The laps
are those of the lap count at the read, a stamp 4,096 ticks old or more is moved, and
``stamp_lap`` lies at most one lap behind the lap count. An indirect record write stores the
word exactly, lap fields included. A sweep write-back never replaces an indirect write. An
indirect read that meets a write-back of its record returns the word from before or after
it, and the two differ only in bits [127:98].

Software that writes a record must write bits [127:123] as it read them from the same
record, because the block takes the stamps to lie in the laps that those bits name. Revision
B kept these bits as written and gave them no meaning. Software written for it that writes
them as 0 places both stamps in lap 0 on revision C and later, so the next operation on the record can
take a recent stamp as 4,096 ticks old or more and apply the timer at once, or take an old
stamp as recent. Such software must be changed to carry the bits over from its read.

The block decodes a lap correctly only while the older stamp lies fewer than 16 laps behind
the lap count. Plan section 4.6 gives how far behind the words that the block writes itself
can fall, and the block takes the lap fields of an indirect write as given. Software that
reads a record and writes it back keeps the timers' ages when the engine issues the write
within 20,480 ticks (5 laps) of the read, which is 20.5 ms at the default ``TICK_DIVIDER``
and 24.1 us at a divider of 0 or 1. The word read is at most 1 lap behind, so it is at most
6 laps behind when it is written. The sweep reads the written word within 9 laps of the
write, when it is at most 15 laps behind, and writes it back up to date, within 128 cycles
if that read loses the write-back register to the other bank (plan section 4.6), so the
record never falls 16 laps behind.

6.2 Member-list word
--------------------

Slot s occupies bits [16s+15:16s] as {valid, weight[3:0], qp[10:0]}.

6.3 QP-map word
---------------

QP q is entry ``q[1:0]`` of word ``q[10:2]``. Entry e occupies bits [16e+15:16e] as
{valid, record[8:0], slot[2:0], 3'b000}.

6.4 Statistics word
-------------------

Each counter is 16 bits and saturates at 0xFFFF.

=========  ==============  ===========================================================
Bits       Name            Counts
=========  ==============  ===========================================================
[15:0]     cnp             Congestion notifications applied
[31:16]    increases       Rate increases (timer or byte counter)
[47:32]    byte_events     Byte-count events applied
[63:48]    stale_drops     Events dropped because their QP had left the slot
=========  ==============  ===========================================================

6.5 Counter word
----------------

Each counter is 32 bits and wraps. They reset with the core.

=========  ==================  ========================================================
Bits       Name                Counts
=========  ==================  ========================================================
[31:0]     unmapped_events     Events whose QP was a member of no record at lookup
[63:32]    reserved_events     Events of a reserved type
[95:64]    rejected_commands   Membership commands rejected
[127:96]   accepted_events     Events taken at the port
=========  ==================  ========================================================

7. Ordering where requests meet
===============================

Every operation that reads or changes a record is issued in one order by the rate engine,
and each takes effect wholly before or wholly after every other. The cases below state the
outcome wherever two requests can meet on one address or resource.

==================================  =====================================================================
Case                                Outcome
==================================  =====================================================================
Two events on one record            Applied in arrival order. The second sees the first's result.
Event and command on one record     Order free. An event whose operation issues after a leave of its QP
                                    is dropped and counted in ``stale_drops``. An event looked up before
                                    a join's QP-map write is dropped and counted in ``unmapped_events``.
Two commands on one QP-map word     Executed one at a time in arrival order, so each takes effect or
                                    is rejected as if it ran alone.
Indirect access and event on one    Order free. The access sees the record wholly before or wholly after
record                              the event.
Indirect QP-map read and command    The read is served between commands and returns the word before or
                                    after the whole command.
Timer expiry and event              The event's operation applies the expired timers itself. A timer
                                    operation that issues later judges expiry again (next row).
CNP and queued timer operation on   The timer operation judges expiry on the record that the CNP wrote,
one record                          with its own tick. It changes nothing unless the period has passed
                                    again since the CNP.
==================================  =====================================================================

Every operation judges the timers on the word that the operation before it on the record
wrote, with the tick of its own issue. At a ``TICK_DIVIDER`` of 0 or 1 and a ``RATE_PERIOD``
of 1 or 2, a timer operation that issues two cycles after a CNP on the same record finds the
rate timer expired again and raises the rate right after the cut.

8. Reset
========

8.1 Reset lengths and ready outputs
-----------------------------------

Each reset must be held low for at least 40 ns with both clocks running (16 fabric cycles,
34 core cycles). That covers the reset synchronizers, the clock-gate latches, the far side's
synchronizer that must see the reset, and the handshakes that the reset must clear. The two
resets may be asserted and released in any order and at any time.

``evt_ready``, ``mbr_ready`` and ``rate_valid`` are held low from the moment ``core_rst_n``
asserts, so no transfer is taken at the edge at which the reset asserts. ``evt_ready`` and
``mbr_ready`` rise again as section 8.2 gives.

The assertion of ``fabric_rst_n`` does not act on ``ahb_hreadyout`` or ``ahb_hresp``, which
change only at ``fabric_clk`` edges. Outside a data phase of this slave ``ahb_hreadyout`` is
high and ``ahb_hresp`` low, also while ``fabric_rst_n`` is low and while the slave's logic
is in reset, once the first four edges after power-up have passed, so an IDLE transfer or a transfer to another slave gets no wait state from this
one. Section 8.3 gives the response to each transfer that meets a fabric reset.

The two response registers are set to OKAY at every edge at which the slave's logic is in
reset and no address phase selects the slave, at that edge or at the four before it. An
address phase selects the slave when ``ahb_hsel`` is high with NONSEQ or SEQ, whatever
``ahb_hready`` shows. Every response ends within four edges of its address phase, so in
every state that the slave can reach the response is already OKAY at such an edge and a
master sees no change. The rule defines the response after power-up. With an idle bus and
every input known, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 from the fifth
``fabric_clk`` edge of a reset on, also in a four-state simulation of the slave alone with
``ahb_hready`` wired to ``ahb_hreadyout``.

8.2 Core reset alone
--------------------

A core reset empties the event and command buffers, the engine and the splitter, and loses
every event, command and rate beat in flight. After ``core_rst_n`` rises the core clears
every table (records, member lists, QP map and statistics) in 256 cycles and waits for a
parameter set, which the fabric side sends again unasked. ``evt_ready`` and ``mbr_ready``
rise once both have happened, and ``STATUS.core_ready`` follows. The tick count starts again
at 0 once both have happened. An indirect access in flight completes if its answer had left
the core. Otherwise it is aborted: ``ind_abort`` is set, and ``ind_busy`` clears once the
core has left reset with no indirect operation outstanding, so a late answer is never taken
for a later access. The AHB registers keep their values.

8.3 Fabric reset alone
----------------------

A fabric reset returns every register to its reset value and sends the default parameter
set to the core again, so the core runs on what the registers read. The core's tables and
traffic are not disturbed. An indirect access whose request had reached the core is
completed there, and its answer is discarded. ``ind_busy`` reads 1 until the core has no
indirect operation outstanding (section 5.3).

The slave's logic is in reset from the assertion of ``fabric_rst_n`` up to the second
``fabric_clk`` edge after it rises. Below, edges are counted from the first ``fabric_clk``
edge after the rise, edge 1, so an edge sees the logic in reset while ``fabric_rst_n`` is
low and at edges 1 and 2, and out of reset from edge 3 on. The slave takes an address phase
at every edge with ``ahb_hready`` high, also while its logic is in reset. A transfer taken
then waits until the slave can tell whether ``fabric_rst_n`` was still low at its address
phase. It is carried out if the reset had already been released, and otherwise ends with the
two-cycle ERROR response and no effect.

The response of the slave is in one of the four states below.

=====================  ===============  ===========
State                  ahb_hreadyout    ahb_hresp
=====================  ===============  ===========
OKAY                   1                0
WAIT                   0                0
ERROR, first cycle     0                1
ERROR, second cycle    1                1
=====================  ===============  ===========

At each ``fabric_clk`` edge the state changes as the table below gives. A transfer is one to
this slave (``ahb_hsel`` high with NONSEQ or SEQ), and a bad transfer is one that section 5.1
answers with ERROR. The first row comes before the others, and in every state that the slave
can reach it gives the state that they give.

=======================================================  =============================================
State and inputs at the edge                             Next state
=======================================================  =============================================
Any state, logic in reset, no address phase selecting    OKAY
the slave at this edge or the four before (section 8.1)
Any state, ``ahb_hready`` high, logic in reset           WAIT for a transfer, otherwise OKAY
Any state, ``ahb_hready`` high, logic out of reset       ERROR first cycle for a bad transfer,
                                                         otherwise OKAY
ERROR first cycle, ``ahb_hready`` low                    ERROR second cycle
WAIT, ``ahb_hready`` low, logic out of reset             OKAY for a valid transfer, ERROR first cycle
                                                         for a bad one
WAIT, ``ahb_hready`` low, logic in reset, second or      ERROR first cycle
later edge after the address phase
Any other, ``ahb_hready`` low                            Unchanged
=======================================================  =============================================

A valid transfer that leaves WAIT for OKAY takes effect at the edge that ends its data phase,
as a transfer without wait states does. The table gives the timelines below for a transfer at
edge 1 or edge 2 after the release. Either completes at edge 4, a valid word transfer with
OKAY and its effect. A bad transfer at edge 1 or 2 gets ERROR in the cycles after edges 3 and
4 and ends at edge 5.

=============  ==========================  ==========================
Cycle          Address phase at edge 1     Address phase at edge 2
=============  ==========================  ==========================
After edge 1   WAIT                        OKAY (no data phase of the
                                           slave)
After edge 2   WAIT                        WAIT
After edge 3   OKAY, data phase ends at    OKAY, data phase ends at
               edge 4                      edge 4
=============  ==========================  ==========================

A transfer whose address phase comes at an edge k while ``fabric_rst_n`` is low ends at edge
k+4 with ERROR and no effect, as the timeline below gives. It does not hold the bus for the
rest of the reset.

=============  ===============  ===========  ============================================
Cycle          ahb_hreadyout    ahb_hresp    State
=============  ===============  ===========  ============================================
After edge k   0                0            WAIT
After k+1      0                0            WAIT
After k+2      0                1            ERROR, first cycle
After k+3      1                1            ERROR, second cycle, data phase ends at k+4
=============  ===============  ===========  ============================================

A master may therefore start a transfer in the first cycle after ``fabric_rst_n`` rises, on
any bus. From edge 3 on, transfers have no wait state. A master that is reset with the bus
drives IDLE during the reset, and the slave then shows OKAY throughout the reset and after
it, with no ERROR, whether it is alone on its bus or not. After power-up this holds from the
fifth edge of the reset on (section 8.1).

A fabric reset asserted during a data phase does not change the response already given. A
transfer in its cycle without wait state completes OKAY at the next edge. A write then has no
effect, because the reset returns every register to its reset value at that edge, and a read
returns the value from before the reset. An ERROR in progress completes its two cycles. A
data phase in WAIT whose reset asserts again ends with ERROR, as the table of states gives.

The edges above count from a release of ``fabric_rst_n`` that meets its setup time to
``fabric_clk`` (integration notes, section 5). A release inside that window can give a
transfer at edge 1 the ERROR response instead, never OKAY without its effect.

8.4 Both resets
---------------

Both resets together return the block to its power-up state. The core then holds the
default parameter set once both have ended.
