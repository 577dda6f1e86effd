=============================================================
synth-d: synthesis of revision D against the frozen outline
=============================================================

Revision D adds a turn bit to the sweep write-back arbitration of the rate engine, drops its
lap-distance comparison, and adds a four-bit history of address phases to the AHB-Lite slave
(plan section 14). The outline is frozen at 151.47 x 201.96 um, and the floorplan check
holds the netlist to 52 +/- 1% of its core. The first synthesis of revision D landed outside
that band, and the arbitration was rewritten in an equivalent form that fits.

1. Run
======

``make synth`` (flat Yosys with ABC at a 1,176 ps target, 1 thread) on each form below, in
clones of d89c201 with the library of the same commit. The floorplan figure is the check's
utilization at ``2_floorplan.odb``: cell area with taps, scan flops and their tie cells plus
the macros, over the core of 29,832.1 um2. The scan swap, taps and ties add 1,097.3 um2 to
the synthesized cell area in every run, so the band ends at 5,818.7 um2 of synthesized area.

The forms synthesized, with their synthesized cell area, are listed below.

=====================================================  =============  =============
RTL                                                    Cell area      Floorplan
=====================================================  =============  =============
808514a (release 1.5)                                  5,814.8 um2    52.99%
AHB history alone (revision C arbitration)             5,817.0 um2
Turn bit alone (revision C slave)                      5,858.6 um2
d89c201, both changes                                  5,848.2 um2    53.10%
Turn bit in a block of its own, updated every cycle    5,824.3 um2
The same, turn reset to 1                              5,829.0 um2
The same, update written as ``if`` on the tie          5,829.3 um2
The same, update as a select of the pick               5,858.8 um2
Pick written from bank 0                               5,853.4 um2
Turn updated with the read-slot gate, own block        5,835.1 um2
Update written from the inverted pick                  5,815.8 um2
Tie named, pick as ``tie ? turn : needed1`` (13d5c25)  5,811.2 um2    52.98%
=====================================================  =============  =============

2. Diagnosis
============

All forms give one function: the banks take the register in turn on a tie. The turn bit and
the four history bits cost about 2 um2 as scan flops, and the comparison that the change
removes saved about as much. The spread of 47.6 um2 between the forms comes from ABC, which
maps the flattened design as one network, so a change of form in one place moves the
mapping of the whole. Release 1.5 stood 3.9 um2 inside the band, so any RTL change of
revision D can miss it by chance.

3. Result
=========

Commit 13d5c25 takes the last form, 5,811.2 um2 and 45,686 standard cells, 52.98% at the floorplan
check, and the layout of revision D starts from it. The search stopped at the first form
inside the band. The margin left, 7.5 um2, is stated in the README as an open item, since
the next RTL change of the frozen outline can meet the same spread.
