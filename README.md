# Samtsel-CCR

Samtsel-CCR is the congestion-control rate coalescer of one 800G port of an AI-training NIC,
built in ASAP7 for an 850 MHz core clock. It maps queue pairs to 512 destination records,
runs one DCQCN recursion per record, and splits each record's rate among up to eight member
queue pairs by weight, four member rates per cycle. The port's 1,088-bit transmit bus
crosses the same outline west to east through two scanned register stages. The block holds
ten SRAM macros and 55,933 placed standard cells, taps, fill and decap aside (run signoff-13).
The current layout is revision D (release 1.6), new in every layer: it fixes two defects of
revision C, an event latency of 15 or 16 cycles on an idle block during bursts of sweep
write-backs, and an AHB-Lite response that stayed unknown after reset in a four-state
simulation of the slave alone (section Release 1.6).

<img src="doc/img/layout_final_small.png" width="300" alt="Routed samtsel_ccr: macros magenta, pass-through ranks yellow, bus corridor blue; supply, fill and other routing hidden">

## Results

Every figure below is of revision D and comes from run signoff-13 (release 1.6, commit
30ce380), unless the row names another run. `make views` on a clean clone of e0168a1 built
the layout in one make, and `make -k signoff NUM_THREADS=8 SIGNOFF_RECORD=--record` at 30ce380
in the same folder, with `signoff/pending` empty, redid no stage, ended SIGNOFF PASS with 27
checks passed and passed every own check (status 0). The commits after e0168a1 change no stage
input. The runs are listed in `runs/runs.csv`, and the record of this one is
`runs/signoff-13.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 425 M updates/s | 425.2 M updates/s, 0 lost cycles | signoff-13, bench `workload` |
| Throughput at 1.111 ns (for the 900 MHz grade) | 450 M updates/s, no lost cycle | 450.05 M updates/s, 0 lost cycles | signoff-13, bench `workload +core_period_ns=1.111` |
| Event latency on an idle block | at most 16 cycles | 13 or 14 cycles (14 in the worst parity), also through sweep write-back bursts at `TICK` 1 and 8 | signoff-13, bench `latency` and `burst_latency` |
| Coverage, lines / branches | 90% / 90% | 99.8% / 99.3% | signoff-13 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 19 of 20 | signoff-13 |
| Setup slack, func, SS / TT / FF | 0 (+10 ps aimed at) | +15.3 / +226.4 / +307.6 ps | signoff-13 |
| Setup slack, shift, SS | 0 (+10 ps aimed at) | +311.5 ps | signoff-13 |
| Hold slack, every corner and mode | 0 (+3 ps aimed at) | +7.1 ps (FF), +17.5 ps (TT), +31.3 ps (SS) | signoff-13 |
| Port registers from their mean, core_clk, SS | 58.8 ps (5% of the period), 50 ps aimed at | 49.8 ps (0 of 2,411 outside the window) | signoff-13, `make clock-report` |
| Clock-pin slew at TT | 60 ps (54 ps aimed at) | 23.5 ps | signoff-13, `make clock-report` |
| Signal slew at SS | 320 ps (300 ps aimed at) | 289.1 ps; pass-through wires 189.8 ps (260 ps aimed at), no SLVT cell on them | signoff-13, `make corridor-report` |
| Static IR drop | 3% per rail | 2.69% VDD (18.8 mV), 2.61% VSS (18.2 mV) | signoff-13 |
| DRC, LVS, routing | clean | clean, 0 router violations | signoff-13 |
| Equivalence, RTL and netlist to final layout | proved | equiv and rtl pass | signoff-13 |
| Gate simulation, every run, four starts | pass | 24 of 24 | signoff-13 |
| Power on the workload | | 63.57 mW (39.68 mW stated for the macros), leakage 1.320 mW | signoff-13 |
| Outline | 4:3, at most 30,600 um2 | 151.47 x 201.96 um, 30,591 um2 | signoff-13 |
| Starting utilization | 52% | 52.98% of the frozen core at the floorplan check (52 +/- 1) | signoff-13, `make check-floorplan` |
| Pins | at their release 1.2 places and layers | 2,534 pins and the die equal to release 1.2's list | signoff-13, `make check-pins` |
| Cell list and SLVT share | no cell off the list, SLVT at most 25% | 0 off the list, SLVT 0.1% (45), none on clock or corridor nets | signoff-13, `make audit` |
| Scan shift, nine chains | every chain shifts | 0 mismatches in 2,556 shift cycles | signoff-13, `make scanshift` |
| Four-state, control outputs and register reads after reset | no X | 0 unknown on the RTL and both netlists in both bus wirings: slave alone (`ahb_hready` from `ahb_hreadyout`, 13,942 core samples, 723 reads) and behind a bus multiplexor (13,924 core samples, 748 reads) | signoff-13, `make fourstate-final` |
| Hand-off views against the final database | equal within the stated tolerances | 2,534 LEF pins equal; 110 sampled late and early Liberty arcs within bounds at SS, TT and FF; SDC slack equal at all 2,532 ports in both modes; every spare and decap cell in the netlist views | signoff-13, `make check-views` |
| Spare islands | every placed logic cell within 55 um of an island | 26 islands complete, 714 spares unused, largest distance 32.7 um; the revision ties 1.5 um from island i12 | signoff-13, `make spare-report` |

Routed figures rest on typical-only SRAM views with a 10% derate and on the macros' stated
power, so timing, power and drop are estimates. The routed layout and the congestion map of
its global routing are shown below.

<img src="doc/img/layout_final.png" width="400" alt="Routed samtsel_ccr"> <img src="doc/img/congestion_final.png" width="300" alt="Congestion map of global routing">

## Release 1.6 (revision D)

Revision D is revision C with two defects fixed, laid out anew in every layer at 850 MHz
against the same locked limits. Release 1.6 is commit 30ce380 (run signoff-13). The outline,
the 2,534 pins, the ten macros in their columns, the 26 spare islands and the decap regions
are those of release 1.2. `REVISION` reads 0x000000D0. It is rebuilt in a clean clone with
`git checkout 30ce380`, `build/` linked to an empty folder and `make signoff NUM_THREADS=8`.

Event latency in write-back bursts. In revision C the one sweep write-back register that the
two record banks share went to the word further behind, and to bank 0 on a tie. Records last
written in one lap (after a core reset, for example) fall 6 laps behind together, and every
5 laps after that, at every divider. In such a burst bank 1 lost every tie, its slot was kept
free for the scanner every 64 read slots, and an event to bank 1 that met that slot took 15
or 16 cycles on an idle block (2 of 4,891 events at `TICK` 1, and every aimed event after one
bank was left behind by a stream, run bench-d-1). In revision D the banks take the register
in turn whenever both swept words need it, so a bank that loses one tie wins the next and
no burst keeps a slot free. Every event on an idle block takes 13 or 14 cycles at every
divider, bursts included (bench `burst_latency`), and the sweep bound, the write-back
within 128 cycles and the lap distance of at most 14 hold (specification, sections 4.6 and
14).

AHB-Lite response after reset. In revision C the two response registers had no reset, so
with `ahb_hready` wired to `ahb_hreadyout`, as in a system with this slave alone, a
four-state simulation kept `ahb_hreadyout` and `ahb_hresp` unknown after reset and no
transfer was ever taken (run fourstate-d-1). In revision D they are cleared to OKAY at every
fabric edge in reset at which no address phase selects the slave at that edge or the four
before, which changes nothing in any reachable state, and the response is OKAY from the
fifth edge of the reset on in either wiring (interface specification, section 8.1). The
four-state test now runs the slave alone as well as behind a bus multiplexor, on the RTL and
both netlists.

Synthesis. The first synthesis of revision D gave 5,848.2 um2, which put the floorplan check
at 53.10% of the frozen core, outside its band of 52 +/- 1%. Equivalent forms of the same
arbitration spread over 47.6 um2 in ABC's mapping, and the delivered form gives 5,811.2 um2,
52.98% (run synth-d).

Sign-off. The layout was built in one make from a clean clone and signed off with `make -k
signoff`: SIGNOFF PASS with 27 checks passed, `signoff/pending` empty and every own check
passing (run signoff-13). `signoff run --release` on the same layout passed with 28 checks and
the record check at 19 of 19 (run signoff-13r), and CI (`.ci/run`, empty HOME) passed on a
clean clone of 75f9bea in 971 s (run ci-d2), inside the 20 minutes aimed at. Every margin
aimed at is now met, including the three that release 1.5 missed.

Review. Both changes were reviewed against the requirements and the specification alone
before sign-off (design review, section 6). No serious fault was found. The two minor
findings, a stage table of the event latency whose slot parities did not agree (D1) and a
history of address phases whose reset or gating would cut a transfer taken in reset (D2),
were fixed in the specification, and the RTL matches the corrected text.

The figures of revision C and revision D are compared below.

| Figure | Release 1.5 (signoff-12) | Release 1.6 (signoff-13) |
|---|---|---|
| Setup, func SS / shift SS | +17.1 / +290.4 ps | +15.3 / +311.5 ps |
| Hold, FF / TT / SS | +1.5 / +17.6 / +30.1 ps | +7.1 / +17.5 / +31.3 ps |
| Signal slew, SS | 302.7 ps | 289.1 ps |
| Port registers from their mean, SS | 50.5 ps | 49.8 ps |
| Event latency, idle block, in write-back bursts | 15 or 16 cycles (bench-d-1) | 13 or 14 cycles |
| Four-state, slave alone | response unknown (fourstate-d-1) | 0 unknown |
| Static drop, worst rail | 2.70% (VDD, 18.9 mV) | 2.69% (VDD, 18.8 mV) |
| Power on the workload, leakage | 63.15 mW, 1.319 mW | 63.57 mW, 1.320 mW |
| Synthesized cells, cell area | 45,694, 5,814.8 um2 | 45,686, 5,811.2 um2 |
| Utilization at the floorplan check | 52.99% | 52.98% |
| Cell area at sign-off | 7,686.9 um2 | 7,720.2 um2 |
| Hold buffers, input ports / scan / register / other / all | 2,643 / 1,096 / 299 / 270 / 4,308 | 2,793 / 1,131 / 184 / 180 / 4,288 |
| Spares, largest distance | 36.4 um | 32.7 um |
| Decap | 14,627 cells, 2,141.1 um2 | 14,885 cells, 2,158.7 um2 |
| Coverage, mutants | 99.7% / 99.3%, 27 of 30 / 19 of 20 | 99.8% / 99.3%, 28 of 30 / 19 of 20 |

Open:

- The floorplan check leaves 7.5 um2 of synthesized cell area inside its band, and
  equivalent forms of one RTL change spread over 47.6 um2 in synthesis (run synth-d), so a
  later change in the frozen outline can land outside the band by chance.
- Design review C20 to C22 stand as documented: a record can wait 1,024 cycles between
  reads during a write-back burst, a software rewrite can reach 15 laps behind, and a
  one-record stream can lose one more slot in a sweep to a stale hint. D6: the settling of
  the response registers at an assertion of `fabric_rst_n` just before a fabric edge is not
  timed or analysed, as in revision C.
- Mutant survivors: a QP-map write data bit, the event buffer's read enable and the
  parameter crossing's capture (`runs/signoff-13.rst`).
- The input ports took 150 more hold buffers and power rose by 0.42 mW on release 1.5;
  neither was traced. The decap capacitance and the dynamic drop stand as in release 1.2.
  No second clean build of this release was made. The 900 MHz grade is a later release
  (1.7).

## Release 1.5 (revision C)

Revision C is revision B with two defects fixed, laid out anew in every layer at 850 MHz
against the same locked limits. Release 1.5 is commit 808514a (run signoff-12). The
outline, the 2,534 pins, the ten macros in their columns, the 26 spare islands and the decap
regions are those of release 1.2. `REVISION` reads 0x000000C0. It is rebuilt in a clean
clone with `git checkout 808514a`, `build/` linked to an empty folder and `make signoff
NUM_THREADS=8`; the layout of signoff-12 was built in steps (section Results), and no second
clean build of this release was made.

Timers. Revision B tested expiry as (now - stamp) mod 4096 >= period, so a timer that had run
out looked young again once the 12-bit tick count wrapped. At a tick of one cycle the idle
sweep, which reads each record every 512 cycles, never met a rate timer of 4,000 ticks inside
its 96-tick window, and 32 of 32 records got no increase in 120,000 cycles (run bench-c-2).
Revision C keeps the lap of the older stamp and a flag for stamps in two laps in the record
word's spare bits [127:123] and a 4-bit lap count that advances at each wrap, so the wraps
since each stamp, and with them the age, are exact however late the sweep or an event reads
the record. Every record write stores the laps as of its operation, a stamp that stays while
4,096 ticks old or more moves to 4,095 ticks before the tick, and the sweep writes back a
record whose older stamp is 6 laps behind, in a write slot that no operation uses. The sweep
reads a bank only where the issued operation leaves it alone, so at most 8 laps pass between
two reads of a record even at a divider of 1, and no record falls 16 laps behind
(specification, sections 4.3 and 4.6). An indirect record read returns the laps up to date.
A first design with a two-bit wrap counter for each record in flops stopped at the scan stitch
and would have grown the die (run revc-1).

AHB-Lite slave. Revision B took an address phase only with its logic out of reset, so on a bus
with other slaves a transfer at the first or second fabric edge after `fabric_rst_n` rose
completed OKAY without its effect (a write of `LINE_RATE` was dropped, a read of `TICK`
returned the ID word). Revision C takes address phases in reset too and answers from
registers that change only at clock edges: a transfer at edge 1 or 2 waits and completes at
edge 4 with its effect, a transfer whose address phase comes while `fabric_rst_n` is low ends
with the two-cycle ERROR without holding the bus through the reset, and outside a data phase
`ahb_hreadyout` is high, in reset too (interface specification, section 8.3). The testbench
now drives HREADY from a bus multiplexor and runs some tests with the slave alone.

Layout. The first revision C layout (run revc-2) came out on a die of 30,919 um2, over the
locked 30,600, because the floorplan sized the die from the grown netlist, and one scan link
from a pass-through flop missed hold by 0.1 ps at FF. The outline is now fixed at the size it
took at RTL freeze, one sweep write-back register serves both banks, so that the netlist
starts at 52.98% of the frozen core (floorplan check, limit 53%), and the global-route stage
gives each scan input on a corridor net with less than 30 ps of hold slack a buffer of its
own. Sign-off of the delivered layout ended SIGNOFF PASS with 27 checks passed and
`signoff/pending` empty (run signoff-12); `signoff run --release` passed with 28 checks and the record
check at 19 of 19 (run signoff-12r), and CI (`.ci/run`, empty HOME) passed on a clean clone of
808514a in 1,266 s (run ci-c), over the 20 minutes aimed at.

Review. The plan of each design was reviewed before it was built (design review, section 5).
The findings on the AHB slave (hold of the bus through a reset, an ERROR after every reset for
an idle master, the asynchronous fall of `ahb_hreadyout`) were fixed in the RTL. Four
findings on the shared write-back register are documented and left open: during a burst of
write-backs on an idle block at a divider of 0 or 1, an event that meets a slot kept free for
the scanner takes 15 or 16 cycles (the limit is 16), and a record can wait 1,024 cycles
between reads (C19, C20); a software rewrite of a record can reach 15 laps behind (C21); a
one-record stream can lose one more slot in a sweep to a stale hint (C22).

The figures of revision B and revision C at 850 MHz are compared below.

| Figure | Release 1.4 (signoff-11) | Release 1.5 (signoff-12) |
|---|---|---|
| Setup, func SS / shift SS | +24.5 / +309.9 ps | +17.1 / +290.4 ps |
| Hold, FF / TT / SS | +6.2 / +18.1 / +34.5 ps | +1.5 / +17.6 / +30.1 ps |
| Signal slew, SS | 266.8 ps | 302.7 ps |
| Static drop, worst rail | 2.68% (VDD, 18.7 mV) | 2.70% (VDD, 18.9 mV) |
| Power on the workload, leakage | 63.02 mW, 1.318 mW | 63.15 mW, 1.319 mW |
| Synthesized cells, cell area | 44,192, 5,639.6 um2 (`make synth` of a9cbc0e) | 45,694, 5,814.8 um2 |
| Placed cells, cell area, utilization | 54,540, 7,484.9 um2, 55.6% | 55,819, 7,686.9 um2, 56.2% |
| Utilization at the floorplan check | not read | 52.98% |
| Hold buffers, input ports / scan / register / other / all | 3,237 / 1,115 / 336 / 93 / 4,781 | 2,643 / 1,096 / 299 / 270 / 4,308 |
| Port registers from their mean, SS | 41.6 ps | 50.5 ps |
| Spares, largest distance | 32.6 um | 36.4 um |
| Decap | 14,202 cells, 2,121.0 um2 | 14,627 cells, 2,141.1 um2 |
| Nets round an end of column C at global route | 3 | 2 (the enables of member list 1) |

Placed cells and cell area count the spares and the revision ties, and leave out fill, decap
and taps. The worst hold slack (+1.5 ps at FF), the worst signal slew (302.7 ps) and the port
registers' distance from the mean (50.5 ps) pass sign-off but miss the margins aimed at
(+3 ps, 300 ps and 50 ps) by 1.5 ps, 2.7 ps and 0.5 ps.


Open at release 1.5 (the latency of C19 and the four-state simulation of the slave alone
are closed in release 1.6, and so are the three margins):

- The margins above that sign-off passes but that miss their aims: hold +1.5 ps at FF
  (+3 ps aimed at), signal slew 302.7 ps (300 ps), port registers 50.5 ps from the mean
  (50 ps).
- Design review C19 to C22, documented but not changed in the RTL: during a burst of sweep
  write-backs on an idle block at a divider of 0 or 1 an event can take 15 or 16 cycles
  (the testbench does not measure it) and a record can wait 1,024 cycles between reads; a
  software rewrite of a record can reach 15 laps behind; a one-record stream can lose one
  more slot in a sweep.
- A four-state simulation of a bus that feeds `ahb_hreadyout` straight back to `ahb_hready`
  stays unknown, since the slave's response registers have no reset (integration notes,
  section 6); the project's four-state test drives HREADY from a bus multiplexor.
- Mutant survivors: the scanner's alpha-lap hint, a QP-map write data bit, the event
  buffer's read enable and the parameter crossing's capture (`runs/signoff-12.rst`).
- The input ports took 594 fewer hold buffers than in release 1.4, and power rose by
  0.13 mW; neither was traced. The decap capacitance and the dynamic drop stand as in
  release 1.2. The 900 MHz grade is a later release.

## Release 1.4 (revision B)

Revision B is a new layout in every layer at 850 MHz. Release 1.4 is commit f2aeddc (run
signoff-11). `make -k signoff` on a clean checkout of ac32320, with `signoff/pending` empty,
built the layout and ended SIGNOFF PASS, but stopped in one own report, `make hold-loss`,
which had no rule for a corner whose every hold slack lies above its 30 ps bound. The report
was fixed (f2aeddc, which changes no stage input), and the same make run again in the same
folder redid no stage and ended **SIGNOFF PASS** with 27 checks passed and every own check
passing (`runs/signoff-11.rst`). `signoff run --release` passed with 28 checks and the
record check at 19 of 19 (signoff-11r). CI (`.ci/run`, empty HOME) passed in 1,102 s on
7c71b3c. A second clean build (signoff-11b) gave the same databases. The outline, the 2,534
pins, the ten macros in their columns, the 26 spare islands and the decap regions are those
of release 1.2. The metal-only build of release 1.3 is retired at this commit.

Function. A leave whose record field differs from the record that the QP map names for its
QP is rejected, as in revision 1.3, now in `rtl/` and `tb/` (interface specification,
section 3.2). `REVISION` at 0x008 reads 0x000000B0 and ignores writes; releases 1.0 to 1.3
answer that address with an ERROR response. Each of its eight bits comes from its own tie
cell, kept through synthesis and placed FIRM beside spare island i12, so that a revision in
the metal layers can change a bit by moving one net to the island's tie of the other value
(integration notes, section 10). The ID register keeps 0x43435231.

RTL for a 900 MHz grade. The folded RTL was placed at 1,111 ps with scan flops, clock gates,
OCV and uncertainty, and read by path class (`make path-classes`). The rate output buffer was
rebuilt as an output register and a five-entry store, so `rate_ready` reaches one gate, the
output register's enable, the read pointer, the counts and `rate_valid` (733 endpoints before,
13 after), and the tree keeps those flops out of the early port class (design review G1). The
splitter's share stage was left as it is, since a threshold mix closes it, and the record
loop took no stage. The change was reviewed before it was built, with no fault found (design
review, section 4).

| Class, SS, placed at 1,111 ps | trial-1111-1 (release 1.3 RTL folded) | trial-1111-2 (revision B RTL) |
|---|---|---|
| `rate_ready` | +3.7 ps, 733 endpoints | +84.2 ps, 13 endpoints |
| Record loop | +30.9 ps | +32.8 ps |
| Splitter | +7.9 ps | +14.7 ps |
| Other ports | +55.5 ps | +60.9 ps |
| Macro paths | +62.1 ps | +89.5 ps |
| Register to register | +27.1 ps | +69.2 ps |
| Reset paths in shift mode, 1,111 ps bound | -97.0 ps, 65 endpoints | +291.5 ps |

The shift-mode reset paths missed because the functional repair cannot see the bypass gates
that `test_mode` opens. Placement now repairs them in a step of its own (specification,
section 12.2). The acceptance, no class below -55 ps and the record loop not negative, is met
by trial-1111-2. These trials have ideal clocks, so they are estimates.

Global routing. The 2,176 corridor nets take no part in global routing, each reserving one
M6 track, and get their straight guides at the end of the stage. The strip south of
statistics 1 is blocked, a slew and capacitance repair follows the last global route, and the
stage stops when an ordinary net is still over its limit (specification, section 12.3;
`make crossing-report`).

| Global route figure | Release 1.2 (signoff-9) | Release 1.4 (signoff-11) |
|---|---|---|
| Nets that cross column C round one of its ends | 39 (35 north, 4 south) | 3 (north) |
| Reset nets across column C | 7 round an end (grt-10 reading of signoff-9) | 12: 6 through the records 1 / QP map 1 gap, 4 over the macros on M6, 2 at the north end (1 round it) |
| Extra iterations, first and second full route | 11, 14 (grt-10 reading of signoff-9) | 3, 3 |
| Worst signal slew at SS, sign-off | 317.5 ps | 266.8 ps |
| Worst shift-mode setup at SS, sign-off | +38.7 ps | +309.9 ps |

Targets at 850 MHz against revision B, each from signoff-11:

| Target | Aimed at | Revision B |
|---|---|---|
| Setup, func and shift, SS | at least +10 ps | +24.5 and +309.9 ps |
| Hold, every corner and mode | at least +3 ps | +6.2 ps (FF), +18.1 ps (TT), +34.5 ps (SS) |
| Clock-pin slew, TT | at most 54 ps | 31.5 ps |
| Port registers from their mean, SS | within 50 ps | 41.6 ps |
| Pass-through loads, SS | at most 260 ps, no SLVT | 191.8 ps, no SLVT |
| Signal slew, SS | at most 300 ps | 266.8 ps |
| Spare islands | 26 with 714 spares unused, at most 55 um | 26, 714 unused, 32.6 um |
| Pins and outline | as release 1.2 | equal |

| Figure | Release 1.2 (signoff-9) | Release 1.4 (signoff-11) |
|---|---|---|
| Hold buffers, input ports | 2,976 | 3,237 |
| Hold buffers, scan links | 1,122 | 1,115 |
| Hold buffers, register to register | 376 | 336 |
| Hold buffers, other | 180 | 93 |
| Hold buffers, all | 4,654 | 4,781 |
| Placed cells | 55,014 | 54,540 |
| Cell area | 7,486.6 um2 | 7,484.9 um2 |
| Utilization of the core | 55.6% | 55.6% |
| Decap | 14,357 cells, 2,174.7 um2 | 14,202 cells, 2,121.0 um2 |
| Power on the workload | 62.25 mW | 63.02 mW |
| Leakage | 1.319 mW | 1.318 mW |
| Static drop, worst rail | 2.69% | 2.68% (VDD, 18.7 mV) |

Placed cells and cell area count the spares and the revision ties, and leave out fill, decap
and taps. The input ports took 261 more hold buffers, 316 more at the tree stage and 67 fewer
at global route. The flops that capture `rate_ready` now stand at the mean and the placement
moved with the new RTL, but the rise was not traced further. Power rose by 0.77 mW on the
workload. The rate output buffer now clocks a store entry as well as the output register for
each beat, which is a likely part of the rise; power by unit was not read.

Closed in this release: the leave rule in the RTL and testbench, the revision register and
its tie cells, the rate output buffer and the trial by class at 1,111 ps, the shift-mode
reset repair at placement, the global-route fix with its report and stop, every margin above
at 850 MHz, the pin and outline check (`make check-pins`, seen to fail on a moved pin, a
changed layer and a taller die), and the review findings G1 to G4, G6, G7 and E1. Finding G5, the
drop at 900 MHz, is left to the grade.

Open:

- Not every net across column C takes the gap. Three nets round its north end, a reset net
  whose pins lie near that end and two clock leaf nets of the engine's issue stage, and one
  more reset net crosses at the north end. The two reset nets have 76.4 and 110.0 um of
  guides against pins 69.1 and 76.3 um apart. No figure is limited by them, and no report
  asked for a wider gap.
- Input-port hold buffers rose to 3,237, against the 500 aimed at in release 1.1.
- The first-rank inputs' hold margin at global route, the decap's capacitance and the
  dynamic drop stand as in release 1.2.
- The 900 MHz grade itself, with its limits and a locked testbench, is a later release. The
  trials at 1,111 ps ran to placement only.

## Release 1.3

Release 1.3 is a functional change made in the metal layers alone on the routed database of
release 1.2. A leave whose record field differs from the record that the QP map names for
its QP is now rejected and counted in `rejected_commands`, so software can refuse a stale or
mistargeted leave (interface specification, section 3.2). Joins, QP-map reads, the rate
engine and the ports are unchanged. At its commit the RTL (frozen at ee28165), the
testbench, the macro models and the flow scripts that build release 1.2 stay as they were.
The RTL and testbench changes are patches in `eco/` that make applies to a copy, and
`eco/leave_record.tcl` rewires spare cells on the release 1.2 `6_final.odb` (specification,
section 11; integration notes, section 11).

`make signoff` on a clean checkout, with `signoff/pending` empty (run signoff-10), rebuilt
the base layout with every checkpoint equal to that of release 1.2 (signoff-9) and ended
**SIGNOFF PASS** for the base (27 checks passed), then built the ECO revision and ended
**SIGNOFF PASS** for it (28 checks passed, frozen among them). Every own check of the make
passed on both layouts. The ECO was built from commit aa88366. The make was restarted once,
after its detailed route, to take a fix of the ECO's make recipe, and no stage ran twice
(`runs/signoff-10.rst`). `signoff run --release` passed on both, with 28 and 29 checks and
the record check at 19 of 19 each (signoff-10r). A second build of the ECO revision from
another clean build of the base (signoff-10b) gave the same ECO database. It stays buildable
from its commit: in a clean clone, `git checkout aa88366`, link `build/` to an empty folder,
and run `make signoff NUM_THREADS=8`, which builds the release 1.2 layout and then the ECO
revision (`make eco`), signed off by `signoff/samtsel_ccr_eco.toml` at that commit against the
same limits, with the base layout as its frozen start. Revision B carries the same leave
rule in its RTL, and make at later commits no longer builds this revision. Its patches and
ECO script stay in `eco/` (`eco/README.rst`), outside the build and CI; they run at
aa88366.

<img src="doc/img/eco_leave_record.png" width="400" alt="Spare islands of the release 1.3 layout, with the spares that the change uses and the nets that it touched">

| Figure | Release 1.3 | Run |
|---|---|---|
| Change | leave rejected when its record field differs from the QP map's record for the QP | |
| Spares used, by type | 16: 6 XNOR2x1, 3 NAND2x1, 3 OAI21x1, 3 AND4x1, 1 INVx1, all RVT, 10 in island i13 and 6 in i12 | signoff-10, `make spare-report` |
| Spares left | 698 of 714, every one of the 26 islands with gates and flops left; largest distance to an island 32.6 um | signoff-10, `make spare-report` |
| Cells added, removed, moved, resized | 0, 0, 0, 0 | signoff-10, frozen |
| Nets rerouted | 40 (20 base nets, 16 new nets, 4 tie nets) | signoff-10, frozen |
| Layers changed | M2 to M5 and VIA12 to VIA45; M1 and M6 to M9 and their vias unchanged | signoff-10, frozen and the ECO's layer report |
| Setup slack, func SS / shift SS | +13.0 / +38.7 ps (release 1.2: +12.0 / +38.7 ps) | signoff-10 |
| Hold slack, FF / TT / SS | +7.8 / +16.1 / +28.4 ps (release 1.2: +7.7 / +16.4 / +28.8 ps) | signoff-10 |
| Worst setup and hold through the new logic | setup +82.9 ps at SS, `qp_q[1]` to the enable of the rejected-command clock gate; hold +140.0 ps at FF, `word_q[15]` to `state_q[2]` | signoff-10, ECO timing report |
| Clock-pin slew at TT | 38.5 ps (54 ps aimed at, 60 ps limit) | signoff-10, `make clock-report` |
| Pass-through wires at SS | 186.7 ps worst load, 0 of 3,288 over 260 ps, no SLVT cell | signoff-10, `make corridor-report` |
| Port registers from their mean, SS | 48.0 ps (50 ps aimed at) | signoff-10 |
| Signal slew at SS | 317.5 ps (limit 320 ps), the base net of release 1.2, which no touched net meets | signoff-10 |
| Power on the workload, leakage | 62.25 mW, leakage 1.319 mW (release 1.2: the same) | signoff-10 |
| Equivalence | equiv (final netlist against the resynthesised patched RTL) and rtl (against the patched RTL) pass | signoff-10 |
| Testbench of revision 1.3 | 16 of 16 bench items with the new `leave` run; coverage 99.7% lines and 99.2% branches; mutants 28 of 30 and 19 of 20 (and 26 of 30 on a second draw); gate simulation 24 of 24 | signoff-10 |

The spares stand in islands i13 and i12 of channel 1, beside the QP-map entry cells that
feed the comparison. The first complete trial took them from three islands and missed setup
by 22.4 ps at the counter's clock-gate enable (run eco-3). The edit step now builds a bit
match from a NAND2 and an OAI21 of the same island once its XNOR2 cells are used (eco-4).
The scratch router of the ECO does not apply corner-spacing and end-of-line rules against the
held wires, so the script runs the router's checker over the touched area afterwards and
routes again with a keep-out at each marker. Two rounds were needed in every build. Records:
`runs/eco-1.rst` to `runs/eco-4.rst`, `runs/bench-eco-1.rst` to `runs/bench-eco-3.rst`,
`runs/trace-1.rst` and `runs/signoff-10.rst`.

Closed in this release: the leave rule of the interface specification (revision 1.3), its
review (design review, section 3), the patches and their testbench cases, which fail on the
base RTL (bench-eco-1 and bench-eco-2), the ECO script and its make stage, the ECO sign-off
with a frozen base, every margin of release 1.2 on the ECO layout, the two figures that
release 1.2 left unexplained, and a second draw of mutants that had left eight survivors.

Open:

- The 317.5 ps slew and the shift-mode setup of the `core_rst_n` path (+38.7 ps) come from
  the base's second full global route, which took nets that cross column C round its north
  end and is followed by no slew repair (`runs/trace-1.rst`). The fix, leaving the corridor
  nets out of global routing and repairing slew after the last global route, changes the
  base and is listed for a later release.
- No register tells the revisions apart (design review E1). The integration notes, section
  11.1, give a probe, and a readable revision mark is listed for a later revision.
- Four mutants of the second draw survive: two change loads of clock-gated registers that
  no output can see, one needs 2^27 reserved events, and one shifts the slot phase, which the
  specification leaves free (`runs/bench-eco-3.rst`).
- The items that release 1.2 left open stand: input-port hold buffers (2,976 against 500),
  the first-rank inputs' hold margin at global route, and no analysis of the decap's
  capacitance or of dynamic drop.

## Release 1.2

Release 1.2 is the routed database of run signoff-9: `make signoff` on a clean checkout of
commit 9b12b39, with `signoff/pending` empty. It ended **SIGNOFF PASS** with 27 checks
passed, and every own check of the make passed. `signoff run --release` on the same layout
ended SIGNOFF PASS with 28 checks passed, the recorded figures among them (signoff-9r). A
second clean build of the same commit (signoff-9b) gave the same databases and DEF, and a GDS
that differs only in its date stamps. It stays buildable from its commit: in a clean clone,
`git checkout 9b12b39`, link `build/` to an empty folder, and run `make signoff NUM_THREADS=8`.
The base part of `make signoff` at the release 1.3 commit rebuilds the same layout
(signoff-10). The RTL (frozen at ee28165), the testbench,
the macro models and the port contract of the SDC are those of release 1.1. The release
readies the routed database for a later functional change made in the metal layers alone:

- Spare cells stand in 26 islands over both channels and both port strips, placed after
  global placement and held FIRM. Every placed logic cell lies within 55 um of an island,
  the reach of the weakest x1 spare at SS within the slew limit with 60 ps to spare. Spare
  gates have tied inputs, open outputs and dont_touch. Spare flops are clocked by the tree
  like any register and stay out of the scan chains (floorplan document, section 8;
  `make spare-report`; `runs/spares-1.rst`).
- Decap is placed before detailed routing beside the clock-tree buffers and clock gates, the
  two pass-through ranks and the macros' pin edges, and the other free sites take fill
  (floorplan document, section 7; `runs/decap-1.rst`).
- The restricted libraries write each clock gate's open-gate arc without its `when`
  condition, so the flow's shift mode times all 16,371 hold endpoints that sign-off times
  (8,022 before), and every timing stage stops when it times fewer endpoints than sign-off
  (`runs/shift-1.rst`).
- The integration notes gain a section on ECO readiness (section 9), and `make check-views`
  holds every spare and decap cell to the netlist views.

The figures of the three releases are compared below.

| Figure | Release 1.0 (signoff-6) | Release 1.1 (signoff-8) | Release 1.2 (signoff-9) |
|---|---|---|---|
| Spare cells | none | none | 714 in 26 islands: 88 SDFHx1, 70 INVx1, 18 INVx2, 44 BUFx2, 88 NAND2x1, 62 NOR2x1, 36 AOI21x1, 36 OAI21x1, 52 AOI22x1, 26 OAI22x1, 18 XOR2x1, 62 XNOR2x1, 44 AND4x1, 18 OR4x1, 26 TIEHIx1, 26 TIELOx1 |
| Decap | none | none | 14,357 cells, 2,174.7 um2 (clock tree 1,280.7, ranks 158.5, macro pin edges 735.4) |
| Hold buffers, input ports | 4,746 | 2,878 | 2,976 |
| Hold buffers, scan links | 1,057 | 1,105 | 1,122 |
| Hold buffers, register to register | 140 | 394 | 376 |
| Hold buffers, other (mostly into macros) | 1,752 | 212 | 180 |
| Hold buffers, all | 7,695 | 4,589 | 4,654 |
| Placed cells | 57,329 | 54,190 | 55,014 |
| Cell area | 7,612.3 um2 | 7,377.9 um2 | 7,486.6 um2 |
| Utilization of the core (cells, taps and macros) | not recorded | 55.2% | 55.6% |
| Power on the workload | 62.84 mW | 61.98 mW | 62.25 mW |
| Leakage | 1.320 mW | 1.319 mW | 1.319 mW |
| Worst setup slack, func SS / shift SS | +26.1 / +65.3 ps | +15.4 / +102.9 ps | +12.0 / +38.7 ps |
| Worst hold slack, FF | +2.0 ps | +7.9 ps | +7.7 ps |
| Port registers from their mean, SS | 22.0 ps | 44.8 ps | 47.9 ps |
| Flow's shift-mode hold endpoints | 7,975 (holdloss-1) | 8,022 | 16,371 |

Every figure of release 1.2 is from signoff-9. Placed cells and cell area count the spares
and leave out fill, decap and taps. The decap has no Liberty view, so its capacitance and
leakage are in no figure, and the dynamic supply drop is not analysed. The hold buffers rose
by 65. The input ports took 98 more, 45 at the tree stage and 53 at global routing, on a
placement that the islands moved and a tree with the spare flops among its sinks. The
shift-mode repair at the tree stage, which now sees the registers behind the clock gates,
added 29 (19 on scan links), where release 1.1 added none. Register and other paths took 18
and 32 fewer (`runs/signoff-9.rst`, section 3).

Closed in this release: spare islands with their report and check; decap by region; shift
mode timed on every endpoint in the flow, with a check that stops a stage below sign-off's
count; every margin of release 1.1 (setup +10 ps in both modes, hold +3 ps in every corner
and mode, clock-pin slew 54 ps, corridor 260 ps with no SLVT cell, port registers within
50 ps, repeatable builds, the outline).

Open, inside the sign-off limits:

- Input-port hold buffers stand at 2,976 against the 500 aimed at in release 1.1, for the
  cause given there (`runs/cts-7.rst`).
- The worst signal slew is 317.5 ps at SS against the 320 ps limit (286.8 ps in release
  1.1), on a placement-repair net from channel 2 to channel 1 across column C whose route
  detours to the north end of column C (232.7 um against 141.9 um in release 1.1, with the
  same cell places). Why global routing took the detour was not traced.
- The worst shift-mode setup path, from `core_rst_n` under its one-period bound, fell from
  +102.9 to +38.7 ps. It was not traced.
- The first-rank inputs' 4 ps class margin at global route still rests on the tree stage's
  10 ps repair, and the 18 ps margin still puts most of the scan and register hold buffers in
  at global route, as in release 1.1.

## Release 1.1

Release 1.1 is the routed database of run signoff-8: `make signoff` on a clean checkout of
commit 649c89a, with `signoff/pending` empty, which ended SIGNOFF PASS with 27 checks
passed; `signoff run --release` on it passed (signoff-8r), and a second build (signoff-8b)
gave the same databases up to the ECO. Its figures are in `runs/signoff-8.rst` and in the
table above. It stays buildable from its commit: in a clean clone, `git checkout 649c89a`,
link `build/` to an empty folder, and run `make signoff NUM_THREADS=8`. Against release 1.0
it changed the clock tree, the scan order, the hold repair and the views:

- The tree stage clocks the first pass-through rank and every other register that only
  captures input ports early, one buffer stage higher in the tree, and the registers that
  only launch to outputs late (specification, section 7.1), and checks every port-register
  leaf against the port-skew window by query (`runs/cts-7.rst`).
- Each SRAM and register-file clock is taken from the tree buffer whose arrival is nearest
  50 ps ahead of the flops.
- The scan order puts every clock leaf whole in one chain half (`runs/scan-1.rst`).
- The hold margin of the global-route repair (18 ps) and the ECO's hold threshold (3 ps) come
  from the detailed router's loss as measured by `make hold-loss` (`runs/holdloss-1.rst`).
  The paths from the data inputs are repaired to 4 ps (`runs/route-6t.rst`).
- Each corner has an early Liberty model beside the late one, and `make check-views` holds
  both to flat timing (`runs/views-2.rst`).

It left open the input-port hold buffers (2,878 against 500), the global-route margin's
buffers on scan and register paths, and the flow's shift-mode timing of 8,022 endpoints
against sign-off's 16,371, which release 1.2 closed.

## Release 1.0

Release 1.0 is the routed database of run signoff-6: `make signoff` on a clean checkout of
commit c100ef3, with `signoff/pending` empty, which ended SIGNOFF PASS with 27 checks
passed, and `signoff run --release` on it passed (signoff-6r). Its figures are in
`runs/route-4.rst` and in the table above. It stays buildable from its commit: in a clean
clone, `git checkout c100ef3`, link `build/` to an empty folder, and run
`make signoff NUM_THREADS=8`. Its testbench and macro models are those of releases 1.1 and
1.2.

**RTL freeze:** the RTL of releases 1.0 to 1.3 is frozen at commit ee28165, and that of
revision B at commit 79f81f0. An RTL change needs a reason from a report, a review finding or
a failing test.

## Deliverables

The project needs the installed tools: `signoff` (the project's sign-off, `signoff help`;
only its SIGNOFF PASS is signed off), Yosys, OpenROAD with OpenROAD-flow-scripts' asap7
platform in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout. `build/` holds every result
and is never committed. Stages are redone when the content of their inputs changes, and two
builds of the same commit give the same databases.

| Deliverable | Where | Make target |
|---|---|---|
| RTL and testbench | `rtl/`, `tb/`, `models/` | `make bench` |
| Constraints, by mode | `constraints/samtsel_ccr.sdc` | |
| Restricted libraries | `scripts/restricted_lib.tcl` | `make lib` |
| Flow scripts | `flow/` (one script per stage) | `make finish` |
| Routed GDS and hand-off views (GDS, LEF, late and early Liberty SS/TT/FF, netlist, SPEF, SDC by mode) | `build/samtsel_ccr/views/` | `make views`, checked by `make check-views` |
| Threshold mix and cell-list audit | `doc/vt_mix.rst` | `make audit` |
| Sign-off | `signoff/`, `runs/signoff.csv` | `make signoff` (about 2 hours on 8 threads) |
| Layout picture | `doc/img/layout_final.png` | `make final-image` |

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: testbench (with the workload at 1.111 ns, which fails below 450 M updates/s), coverage and mutants in signoff, four-state check, flow through global placement with the floorplan check, early sign-off, and the own checks on planted faults |
| `make signoff` | Everything from a clean checkout to GDS, the whole `signoff run` and the project's own checks; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make hold-report`, `make hold-loss` | The hold buffers by stage and class, and the hold slack lost after global route against sign-off (run with `make signoff`) |
| `make path-classes`, `make test-path-classes` | Worst placed setup slack and negative endpoints at SS by path class (reset bound, `rate_ready`, ports, record loop, splitter, macros, registers) in both modes; `PATH_CLASS_ODB` and `CORE_PERIOD_PS` point it at a trial build (`runs/trial-1111-1.rst`, `runs/trial-1111-2.rst`). The test shows the report stopping on an empty class and on an SDC warning |
| `make crossing-report` | The nets that cross column C, by the gap, macro or end where their global-route guides cross it, the nets that round an end, and the reset nets among them (run with `make global-route`) |
| `make spare-report` | The spare islands by place and cell type, the spares used and left, the largest distance from a placed logic cell to an island with spares left, and the eight revision ties beside their island (run with `make signoff`) |
| `make check-pins` | The die area and every pin of the final DEF (or `CHECK_DEF`) against those of release 1.2 in `tests/cases/pins/` (run with `make signoff`; `make test-check-pins` in CI) |

## Documents

- `doc/plan.rst`: the specification (function as implemented, pipeline, units, clocking,
  floorplan, budgets).
- `doc/interface.rst`: ports, registers, table words, ordering and reset.
- `doc/integration.rst`: the datasheet for chip integration.
- `doc/floorplan.rst`, `doc/vt_mix.rst`, `doc/verification.rst`, `doc/design_review.rst`.
- `runs/`: the runs table and a record of each run that decided something.
