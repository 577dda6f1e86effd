# Samtsel-CCR

Samtsel-CCR is the congestion-control rate coalescer of one 800G port of an AI-training NIC,
built in ASAP7 for an 850 MHz core clock. It maps queue pairs to 512 destination records,
runs one DCQCN recursion per record, and splits each record's rate among up to eight member
queue pairs by weight, four member rates per cycle. The port's 1,088-bit transmit bus
crosses the same outline west to east through two scanned register stages. The block holds
ten SRAM macros and 57,329 placed standard cells, taps and fill aside (run signoff-6).

<img src="doc/img/layout_final_small.png" width="300" alt="Routed samtsel_ccr: macros magenta, pass-through ranks yellow, bus corridor blue; supply, fill and other routing hidden">

## Results

Every figure below comes from run signoff-6, `make signoff` on a clean checkout of commit
c100ef3 (RTL frozen at ee28165), unless the row names another run. The runs are listed in
`runs/runs.csv`, and the record of this one is `runs/route-4.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 425 M updates/s | 425.2 M updates/s | signoff-6, bench `workload` |
| Event latency | at most 16 cycles | 14 cycles (worst parity) | signoff-6, bench `latency` |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.0% | signoff-6 |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 19 of 20 | signoff-6 |
| Setup slack, func, SS / TT / FF | 0 | +26.1 / +169.0 / +236.1 ps | signoff-6 |
| Setup slack, shift, SS | 0 | +65.3 ps | signoff-6 |
| Hold slack, every corner and mode | 0 | +2.0 ps (FF, below the +3 ps margin aimed at), +11.9 ps (TT), +20.3 ps (SS) | signoff-6 |
| Port registers from their mean, core_clk, SS | 58.8 ps (5% of the period) | 22.0 ps | signoff-6 |
| Clock-pin slew at TT | 60 ps | 34.4 ps | signoff-6 |
| Signal slew at SS | 320 ps | 309.9 ps; pass-through wires 188.4 ps | signoff-6, `make corridor-report` |
| Static IR drop | 3% per rail | 2.70% VDD (18.9 mV), 2.83% VSS (19.8 mV) | signoff-6 |
| DRC, LVS, routing | clean | clean, 0 router violations | signoff-6 |
| Equivalence, RTL and netlist to final layout | proved | equiv and rtl pass | signoff-6 |
| Gate simulation, every run, four starts | pass | 22 of 22 | signoff-6 |
| Power on the workload | | 62.8 mW (39.7 mW stated for the macros) | signoff-6 |
| Outline | 4:3, at most 30,600 um2 | 151.47 x 201.96 um, 30,591 um2 | signoff-6 |
| Cell list and SLVT share | no cell off the list, SLVT at most 25% | 0 off the list, SLVT 0.3% (197), none on clock or corridor nets | signoff-6, `make audit` |
| Scan shift, nine chains | every chain shifts | 802 to 810 flops each, 0 mismatches in 2,478 shift cycles | signoff-6, `make scanshift` |
| Four-state, control outputs after reset | no X | 0 unknown in 13,944 core samples, RTL and both netlists | signoff-6, `make fourstate-final` |
| Hand-off views against the final database | equal within the stated tolerances | 2,534 LEF pins equal; Liberty arcs of 31 ports within bounds at SS, TT and FF; SDC slack equal at all 2,532 ports in both modes | signoff-6, `make check-views` |

Routed figures rest on typical-only SRAM views with a 10% derate and on the macros' stated
power, so timing, power and drop are estimates. The routed layout and the congestion map of
its global routing are shown below.

<img src="doc/img/layout_final.png" width="400" alt="Routed samtsel_ccr"> <img src="doc/img/congestion_final.png" width="300" alt="Congestion map of global routing">

## Release 1.0

Release 1.0 is the routed database of run signoff-6: `make signoff` on a clean checkout of
commit c100ef3, with `signoff/pending` empty. It ended **SIGNOFF PASS** with 27 checks
passed, and every own check of the make passed. `signoff run --release` on the same layout
ended SIGNOFF PASS with 28 checks passed, the recorded figures among them (signoff-6r). The
design is one level with no hardened block, so the run's timing is its flat timing. Two
clean builds (signoff-5 of 3667bd5 and signoff-6) gave the same databases. The commits after
c100ef3 change only records and documents, so `make signoff` on them rebuilds the same
layout.

Closed in this release: every sign-off limit, with setup +26.1 ps at SS, clock-pin slew
34.4 ps at TT (limit 60), port skew 22.0 ps (window 58.8), the pass-through wires at 188.4 ps
at SS (limit 320) with no SLVT cell on them, repeatable builds, and the hand-off views with
their read-back checks.

Open, inside the sign-off limits (`runs/route-4.rst`):

- Hold slack is +2.0 ps at FF, below the +3 ps margin aimed at, on one input path
  (`scan_in[1]` to the scan input of `u_passthru.rank1_q[193]`). Every cell on it is RVT, so
  the threshold ECO cannot slow it; a larger hold margin for input ports at global route is
  the next step.
- The worst signal slew is 309.9 ps at SS (limit 320 ps), on the net from the `scan_out[7]`
  gate to its port buffer.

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
| Routed GDS and hand-off views (GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC by mode) | `build/samtsel_ccr/views/` | `make views`, checked by `make check-views` |
| Threshold mix and cell-list audit | `doc/vt_mix.rst` | `make audit` |
| Sign-off | `signoff/`, `runs/signoff.csv` | `make signoff` (about 2 hours on 8 threads) |
| Layout picture | `doc/img/layout_final.png` | `make final-image` |

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: testbench, coverage and mutants in signoff, four-state check, flow through global placement with the floorplan check, early sign-off, and the own checks on planted faults |
| `make signoff` | Everything from a clean checkout to GDS, the whole `signoff run` and the project's own checks; `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |

## Documents

- `doc/plan.rst`: the specification (function as implemented, pipeline, units, clocking,
  floorplan, budgets).
- `doc/interface.rst`: ports, registers, table words, ordering and reset.
- `doc/integration.rst`: the datasheet for chip integration.
- `doc/floorplan.rst`, `doc/vt_mix.rst`, `doc/verification.rst`, `doc/design_review.rst`.
- `runs/`: the runs table and a record of each run that decided something.
