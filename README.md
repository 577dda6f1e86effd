# Samtsel-CCR

Samtsel-CCR is the congestion-control rate coalescer of one 800G port of an AI-training NIC,
built in ASAP7 for an 850 MHz core clock. It maps queue pairs to 512 destination records,
runs one DCQCN recursion per record, and splits each record's rate among up to eight member
queue pairs by weight, four member rates per cycle. The port's 1,088-bit transmit bus
crosses the same outline west to east through two scanned register stages. The block holds
ten SRAM macros and 54,190 placed standard cells, taps and fill aside (run signoff-8).

<img src="doc/img/layout_final_small.png" width="300" alt="Routed samtsel_ccr: macros magenta, pass-through ranks yellow, bus corridor blue; supply, fill and other routing hidden">

## Results

Every figure below comes from run signoff-8, `make signoff` on a clean checkout of commit
649c89a (release 1.1, RTL frozen at ee28165), unless the row names another run. The runs are
listed in `runs/runs.csv`, and the record of this one is `runs/signoff-8.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 425 M updates/s | 425.2 M updates/s | signoff-8, bench `workload` |
| Event latency | at most 16 cycles | 14 cycles (worst parity) | signoff-8, bench `latency` |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.0% | signoff-8 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 19 of 20 | signoff-8 |
| Setup slack, func, SS / TT / FF | 0 (+10 ps aimed at) | +15.4 / +162.5 / +237.5 ps | signoff-8 |
| Setup slack, shift, SS | 0 (+10 ps aimed at) | +102.9 ps | signoff-8 |
| Hold slack, every corner and mode | 0 (+3 ps aimed at) | +7.9 ps (FF), +14.8 ps (TT), +25.6 ps (SS) | signoff-8 |
| Port registers from their mean, core_clk, SS | 58.8 ps (5% of the period), 50 ps aimed at | 44.8 ps | signoff-8 |
| Clock-pin slew at TT | 60 ps (54 ps aimed at) | 38.8 ps | signoff-8 |
| Signal slew at SS | 320 ps | 286.8 ps; pass-through wires 189.0 ps (260 ps aimed at) | signoff-8, `make corridor-report` |
| Static IR drop | 3% per rail | 2.68% VDD (18.8 mV), 2.60% VSS (18.2 mV) | signoff-8 |
| DRC, LVS, routing | clean | clean, 0 router violations | signoff-8 |
| Equivalence, RTL and netlist to final layout | proved | equiv and rtl pass | signoff-8 |
| Gate simulation, every run, four starts | pass | 22 of 22 | signoff-8 |
| Power on the workload | | 62.0 mW (39.7 mW stated for the macros) | signoff-8 |
| Outline | 4:3, at most 30,600 um2 | 151.47 x 201.96 um, 30,591 um2 | signoff-8 |
| Cell list and SLVT share | no cell off the list, SLVT at most 25% | 0 off the list, SLVT 0.3% (150), none on clock or corridor nets | signoff-8, `make audit` |
| Scan shift, nine chains | every chain shifts | 802 to 813 flops each, 0 mismatches in 2,487 shift cycles | signoff-8, `make scanshift` |
| Four-state, control outputs after reset | no X | 0 unknown in 13,944 core samples, RTL and both netlists | signoff-8, `make fourstate-final` |
| Hand-off views against the final database | equal within the stated tolerances | 2,534 LEF pins equal; late and early Liberty arcs of 31 ports within bounds at SS, TT and FF; SDC slack equal at all 2,532 ports in both modes | signoff-8, `make check-views` |
| Repeatable build | two builds give the same databases | every checkpoint equal (to the ECO in signoff-8b, to the GDS, but for date stamps, in signoff-7b) | signoff-8 and signoff-8b, signoff-7 and signoff-7b |

Routed figures rest on typical-only SRAM views with a 10% derate and on the macros' stated
power, so timing, power and drop are estimates. The routed layout and the congestion map of
its global routing are shown below.

<img src="doc/img/layout_final.png" width="400" alt="Routed samtsel_ccr"> <img src="doc/img/congestion_final.png" width="300" alt="Congestion map of global routing">

## Release 1.1

Release 1.1 is the routed database of run signoff-8: `make signoff` on a clean checkout of
commit 649c89a, with `signoff/pending` empty. It ended **SIGNOFF PASS** with 27 checks
passed, and every own check of the make passed. `signoff run --release` on the same layout
ended SIGNOFF PASS with 28 checks passed, the recorded figures among them (signoff-8r). The
design is one level with no hardened block, so the run's timing is its flat timing. A second
clean build of the same commit (signoff-8b) gave the same databases up to the ECO. The
commits after 649c89a change only records and documents, so `make signoff` on them rebuilds
the same layout. The RTL, the testbench, the port budgets and their minimum delays are those
of release 1.0. Only the clock tree, the scan order, the hold repair and the views changed:

- The tree stage clocks the first pass-through rank and every other register that only
  captures input ports early, one buffer stage higher in the tree, and the registers that
  only launch to outputs late (specification, section 7.1). It checks every port-register
  leaf against the port-skew window by query (`runs/cts-7.rst`).
- Each SRAM and register-file clock is taken from the tree buffer whose arrival is nearest
  50 ps ahead of the flops, since the macro inputs need 50 ps of hold and have over 300 ps of
  setup slack.
- The scan order puts every clock leaf whole in one chain half (`runs/scan-1.rst`).
- The hold margin of the global-route repair (18 ps) and the ECO's hold threshold (3 ps) come
  from the detailed router's loss as measured by `make hold-loss` (`runs/holdloss-1.rst`).
  The paths from the data inputs, which lose far less, are repaired to 4 ps
  (`runs/route-6t.rst`, `runs/signoff-8.rst`).
- Each corner has an early Liberty model beside the late one, and `make check-views` holds
  both to flat timing (`runs/views-2.rst`).

The figures of the two releases are compared below. Run signoff-7 (commit 423e722, without
the class margin) is in `runs/signoff-7.rst`.

| Figure | Release 1.0 (signoff-6) | Release 1.1 (signoff-8) |
|---|---|---|
| Hold buffers, input ports | 4,746 | 2,878 |
| Hold buffers, scan links | 1,057 | 1,105 |
| Hold buffers, register to register | 140 | 394 |
| Hold buffers, other (mostly into macros) | 1,752 | 212 |
| Hold buffers, all | 7,695 | 4,589 |
| Links between scan flops on different clock leaves | 2,102 | 1,246 |
| Placed cells | 57,329 | 54,190 |
| Cell area | 7,612.3 um2 | 7,377.9 um2 |
| Power on the workload | 62.84 mW | 61.98 mW |
| Leakage | 1.320 mW | 1.319 mW |
| Worst hold slack, FF | +2.0 ps | +7.9 ps |
| Worst setup slack, SS | +26.1 ps | +15.4 ps |
| Earliest clock to output in the hand-off models, SS | up to 457 ps late | within 5 ps |

Closed in this release: every sign-off limit; hold at +3 ps or more in every corner and mode;
the macro-pin hold buffers (1,752 to 212); early arcs in the hand-off models, with their
read-back check; every margin of release 1.0 (setup +10 ps, clock-pin slew 54 ps, corridor
260 ps with no SLVT cell, repeatable builds, the outline).

Open, inside the sign-off limits:

- Input-port hold buffers stand at 2,878 against the 500 aimed at, 2.4 a bus bit, all from
  the tree stage. The first rank reaches -45 ps from the mean at SS but only -24 ps at FF,
  because an offset built from the tree's buffers and wires keeps 0.35 to 0.45 of its
  slow-corner size at FF, and hold without a buffer needs about -37 ps at FF. Three kinds of
  branch were tried (`runs/cts-7.rst`).
- The 18 ps margin at global route, which brought hold to +3 ps, put 995 buffers on scan
  links and register paths there, against 342 in release 1.0, so the scan order's saving at
  the tree stage (803 to 453 scan-link buffers) is not seen in the final count (1,057 to
  1,105).
- The first-rank inputs lost up to 3.25 ps after global route in signoff-8 (0.39 ps in
  signoff-7), so their 4 ps margin holds only with the tree stage's 10 ps repair above it.
- The flow's own shift-mode timing sees 8,022 endpoints against the 16,371 that sign-off
  times, because the kit's sequential Liberty puts a condition on the clock-gate arcs
  (`runs/holdloss-1.rst`). Sign-off passed both modes.

## Release 1.0

Release 1.0 is the routed database of run signoff-6: `make signoff` on a clean checkout of
commit c100ef3, with `signoff/pending` empty, which ended SIGNOFF PASS with 27 checks
passed, and `signoff run --release` on it passed (signoff-6r). Its figures are in
`runs/route-4.rst` and in the table above. It stays buildable from its commit: in a clean
clone, `git checkout c100ef3`, link `build/` to an empty folder, and run
`make signoff NUM_THREADS=8`. Its testbench and macro models are those of release 1.1.

**RTL freeze:** the RTL is frozen at commit ee28165. An RTL change needs a reason from a
report, a review finding or a failing test.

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
| `make ci` | The test command of CI: testbench, coverage and mutants in signoff, four-state check, flow through global placement with the floorplan check, early sign-off, and the own checks on planted faults |
| `make signoff` | Everything from a clean checkout to GDS, the whole `signoff run` and the project's own checks; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make hold-report`, `make hold-loss` | The hold buffers by stage and class, and the hold slack lost after global route against sign-off (run with `make signoff`) |

## Documents

- `doc/plan.rst`: the specification (function as implemented, pipeline, units, clocking,
  floorplan, budgets).
- `doc/interface.rst`: ports, registers, table words, ordering and reset.
- `doc/integration.rst`: the datasheet for chip integration.
- `doc/floorplan.rst`, `doc/vt_mix.rst`, `doc/verification.rst`, `doc/design_review.rst`.
- `runs/`: the runs table and a record of each run that decided something.
