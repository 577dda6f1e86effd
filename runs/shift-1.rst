========================================================
shift-1: shift-mode timing on every endpoint in the flow
========================================================

The flow's shift-mode stages timed 8,329 setup and 8,022 hold endpoints, while sign-off
times 16,838 and 16,371 in that mode (run signoff-8). The kit's sequential Liberty gives each
clock gate two falling CLK to GCLK arcs under ``when`` conditions, one for the open gate
(``ENA + !ENA * SE``) and one for the closed gate, beside an unconditional arc with both
edges. With ``scan_en`` held at 1, the timer takes the open-gate arc alone and drops the
unconditional one, so GCLK carries no rising edge and every register behind the 35 clock
gates goes untimed. The functional mode leaves ENA free, so it is not affected.

1. Change
=========

The restricted-library script now writes each clock gate with the condition of its
open-gate arc removed, and checks that every gate has exactly one such arc. The closed-gate
arc keeps its condition. No cell, pin or function changes, so the library check of the
script and ``make test-restricted-lib`` pass unchanged, and synthesis on the new libraries
gave a netlist equal byte for byte to that of release 1.1.

Every timing stage now counts the endpoints that it times for setup and for hold, prints
them beside sign-off's counts of run signoff-8, and stops when either is lower. A stage times
one mode: placement, the tree and repair steps, global and detailed routing, and the
functional ECO steps time ``func``, and the shift steps of the tree stage and of the ECO time
``shift``. The placement stage prints its count only, because the scan inputs are tied until
the chains are stitched.

2. Runs
=======

The shift step of the tree stage was run on the repair checkpoint of signoff-8
(``4_2_cts.odb`` and its parasitics), once with the libraries of release 1.1 and once with the
new ones, at 4 threads. With the old libraries the step stopped::

    cts: shift mode, endpoints timed for setup 8329 (sign-off 16838), for hold 8022 (sign-off 16371)
    Error: cts.tcl, 37 cts: the shift mode times fewer endpoints than sign-off (max and min)

With the new libraries::

    cts: shift mode, endpoints timed for setup 16838 (sign-off 16838), for hold 16371 (sign-off 16371)
    cts: shift mode, before hold repair: setup WNS 110.8 ps, TNS 0.0 ps; hold WNS 4.6 ps, TNS 0.0 ps
    cts: shift hold repair added 27 buffers
    cts: shift mode, after hold repair: setup WNS 107.5 ps, TNS 0.0 ps; hold WNS 9.8 ps, TNS 0.0 ps

The functional mode counts 16,829 and 16,362 with either library, equal to sign-off's. The
endpoint names of the new shift count were compared with those of sign-off's shift report
at SS, and the two sets are equal.

The shift-mode hold repair of the tree stage before and after the change is compared below.

==========================================  ==================  ==================
Shift step of the tree stage (signoff-8)    Old libraries       New libraries
==========================================  ==================  ==================
Hold endpoints timed                        8,022               16,371
Worst hold before repair                    +10.6 ps            +4.6 ps
Hold buffers added                          0                   27
Worst hold after repair                     +10.5 ps            +9.8 ps
==========================================  ==================  ==================

3. Not checked
==============

The shift steps of the ECO and the whole build with the new libraries are in the record of
the release 1.2 build. The trial above used 4 threads, so its buffer count is not that of
the 8-thread build.
