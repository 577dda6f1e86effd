# Samtsel-CCR

Samtsel-CCR is the congestion-control rate coalescer of one 800G port of an AI-training NIC,
built in ASAP7 for an 850 MHz core clock. It maps queue pairs to 512 destination records,
runs one DCQCN recursion per record, and splits each record's rate among up to eight member
queue pairs by weight, four member rates per cycle. The port's 1,088-bit transmit bus
crosses the same outline west to east through two scanned register stages. The block holds
ten SRAM macros and about 48,000 placed cells.

<img src="doc/img/placement.png" width="300" alt="Placed samtsel_ccr: three macro columns and two logic channels">

## Status

The RTL, testbench, constraints and flow are complete, and the flow reaches a routed GDS
with no router violation. The block is **not signed off**. A sign-off run of timing, layout
and decks on the routed database of commit 3fe8336 (run route-1s) passed placement, macros,
grid, routing, structure, crossings, corners, parasitics, power, DRC, LVS, sdc, constrained
and exceptions, and missed setup in the record loop, clock-pin slew, signal slew on the
`scan_en` net and static IR drop. No whole `signoff run` has been made yet, the RTL is not
frozen, and every open item is listed in `signoff/pending`. Figures come from the runs
named, whose commits are in `runs/runs.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 425 M updates/s | 425.2 M updates/s | bench `workload`, CI on 3fe8336 |
| Event latency | at most 16 cycles | 14 cycles (worst parity) | bench `latency`, CI on 3fe8336 |
| Coverage, lines / branches | 90% / 90% | 99.7% / 99.0% | `make function`, CI on 3fe8336 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 19 of 20 | `make function`, CI on 3fe8336 |
| Placed setup slack, SS, OCV 5% | within 59 ps of the period | +27.1 ps, TNS 0 | place-2 |
| Record loop, placed, SS | not negative | +44.5 ps | place-2 |
| Routed setup slack, SS | 0 | -127.7 ps, 220 endpoints | route-1s |
| Routed hold slack, SS and FF | 0 | +1.3 ps | route-1s |
| Port registers, skew to their mean | 30 ps (5% of the period) | 29.7 ps | route-1s |
| Clock-pin slew at TT | 60 ps | 99.4 ps on 15 pins | route-1s |
| Static IR drop | 3% per rail | 5.70% VDD, 6.11% VSS | route-1s |
| DRC, LVS, routing | clean | clean | route-1s |
| Scan shift, nine chains | every chain shifts | 802 to 807 flops each, no mismatch | route-1s netlist |
| Utilization at floorplan | 52%, 4:3 taller than wide | 52.4%, 151.47 x 201.96 um die | ci-2 |
| Cell list and SLVT share | no cell off the list, SLVT at most 25% | 0 off the list, SLVT 0.0% (placed) | ci-2, `runs/audit-ci-2.txt` |
| Power on the workload | | 62.6 mW (39.7 mW stated for the macros) | route-1s |

Routed figures rest on typical-only SRAM views with a 10% derate and on the macros' stated
power, so they are estimates.

## Build

The project needs the installed tools: `signoff` (the project's sign-off, `signoff help`),
Yosys, OpenROAD with OpenROAD-flow-scripts' asap7 platform in `$FLOW_HOME`, Verilator,
Icarus Verilog and KLayout. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI (about 17 minutes on 8 threads): testbench, coverage and mutants in signoff, four-state check, flow through global placement with the floorplan check, early sign-off, and the own checks on planted faults |
| `make place` | Restricted libraries, synthesis, floorplan, power grid, scan swap and placement |
| `make finish` | Scan stitching, clock tree, routing, fill and GDS |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | Everything from a clean checkout to GDS, the whole `signoff run` and the project's own checks |

Stages are redone when the content of their inputs changes. `NUM_THREADS` sets the threads
of synthesis and timing; layout stages use 8.

## Documents

- `doc/plan.rst`: the specification (function as implemented, pipeline, units, clocking,
  floorplan, budgets).
- `doc/interface.rst`: ports, registers, table words, ordering and reset.
- `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst`,
  `doc/design_review.rst`.
- `runs/`: the runs table and a record of each run that decided something.
