=========================================================
signoff-13: revision D (release 1.6), signed off
=========================================================

Revision D fixes the event latency of 15 or 16 cycles that revision C gave during bursts of
sweep write-backs, and the unknown AHB-Lite response of a four-state simulation of the slave
alone (plan section 14). The RTL was laid out anew in every layer in the frozen outline, with
the flow scripts of release 1.5 unchanged.

1. Run
======

In a clean clone, on 8 threads:

- ``make views NUM_THREADS=8`` at e0168a1 built every stage from the restricted libraries
  to the hand-off views in one make (synthesis 30 s, placement 12 min, tree 5 min, global
  route 7 min, detailed route 47 min, 0 violations). The stage printed::

      route: global route, after repair: setup WNS 2.5 ps, TNS 0.0 ps; hold WNS 7.3 ps, TNS 0.0 ps
      eco: func, func step, after: setup WNS 15.3 ps, TNS 0.0 ps; hold WNS 7.1 ps, TNS 0.0 ps

- ``make -k signoff NUM_THREADS=8 SIGNOFF_RECORD=--record`` at 30ce380 in the same folder,
  with ``signoff/pending`` empty, redid no stage and ended::

      SIGNOFF PASS samtsel_ccr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  and every own check of the make passed (status 0).

The commits from e0168a1 to 30ce380 change the testbench, the documents and the run
records, none of them a stage input. ``signoff lock`` passes in the checkout. ``signoff run --release -j 8`` on the layout, in
the same folder (run signoff-13r), ended::

    SIGNOFF PASS samtsel_ccr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check at 19 of 19.

2. Figures
==========

The sign-off figures of release 1.5 and of this run are compared below.

===================================  ====================  ====================
Figure                               signoff-12            signoff-13
===================================  ====================  ====================
Setup, func SS / TT / FF             +17.1 / +229.2 /      +15.3 / +226.4 /
                                     +295.1 ps             +307.6 ps
Setup, shift SS                      +290.4 ps             +311.5 ps
Hold, FF / TT / SS                   +1.5 / +17.6 /        +7.1 / +17.5 /
                                     +30.1 ps              +31.3 ps
Port registers from the mean, SS     50.5 ps               49.8 ps
Clock-pin slew, TT                   21.4 ps               23.5 ps
Signal slew, SS                      302.7 ps              289.1 ps
Pass-through loads, SS               188.0 ps              189.8 ps
Static drop, VDD / VSS               2.70% / 2.58%         2.69% / 2.61%
Power, leakage                       63.15, 1.319 mW       63.57, 1.320 mW
Synthesized cells, cell area         45,694, 5,814.8       45,686, 5,811.2
Cell area at sign-off                7,686.9 um2           7,720.2 um2
Floorplan check                      52.99%                52.98%
Hold buffers (scan, port, register,  1,096, 2,643, 299,    1,131, 2,793, 184,
other, all)                          270, 4,308            180, 4,288
Decap                                14,627, 2,141.1       14,885, 2,158.7
Coverage, lines / branches           99.7% / 99.3%         99.8% / 99.3%
Mutants, all / control               27 of 30, 19 of 20    28 of 30, 19 of 20
Scan shift cycles                    2,547                 2,556
Spares, largest distance             36.4 um               32.7 um
===================================  ====================  ====================

Every margin aimed at is met. Hold at FF is +7.1 ps against the +3 ps aimed at, on
``u_engine.member_write_q[67]`` to the scan input of a splitter update entry. The worst
signal slew is 289.1 ps at SS and 295.3 ps at FF against 300 ps, and the port registers stand at most 49.8 ps from the
mean at SS against 50 ps (``u_passthru.rank1_q[173]``). The worst setup path at SS runs from
``u_engine.finish_record_q[7]`` to the timer queue of the scanner. The bench reads 425.2 M
updates/s, 450.05 M updates/s at 1.111 ns, and an event latency of 14 cycles in its worst
parity, with ``burst_latency`` passing in the RTL and gate simulations (gatesim 24 of 24).
The four-state test passed in both wirings on the RTL, the synthesized netlist and the final
netlist, each with 0 unknown.

The survivors of the mutant check are the QP-map write data bit, the event buffer's read
enable and the parameter crossing's acknowledge, as in release 1.5. The alpha-age mutant
that survived signoff-12 is caught.

3. Not checked
==============

The dynamic drop and the decap's capacitance are not analysed, as in release 1.2. The
settling of the AHB-Lite response registers at an assertion of ``fabric_rst_n`` just before
a fabric edge (design review D6) is not timed. No second clean build of this commit was made.
