===========================================
closure-2: corridor routes, leaf split, ECO
===========================================

Run signoff-4 left two items open: seven corridor bits over the 320 ps slew limit at SS and
one clock pin at 73.05 ps at TT. The diagnosis below was read from the routed and
global-routed databases of signoff-4 (build f5, commit 8d56246). The fixes went into commits
190d16a, 43ce542 and 3667bd5 and were built together in run signoff-5 (runs/route-4.rst).

1. Corridor routes
==================

Each bus bit is cut in two by its repeater on the west edge of channel 2 (floorplan section
4.1). The first halves were measured in the final DEF of signoff-4, wire by wire and layer by
layer, against the straight distance from the first-rank flop to the repeater (about 90 um).
211 of the 1,088 first halves were more than a quarter longer than straight, and the worst
six were twice as long::

    first halves 1088 detoured 211 routed total 110473 um M6 share 65.5% M2+M3 share 10.3%
    bit 797 routed 192.1 straight 89.4 {'M2': 55.3, 'M3': 94.6, 'M4': 34.5, 'M5': 7.7}
    bit 738 routed 180.5 straight 89.4 {'M2': 38.4, 'M3': 48.4, 'M4': 45.6, 'M5': 39.2, 'M6': 4.9}
    bit 781 routed 180.1 straight 89.4 {'M2': 37.3, 'M3': 60.1, 'M4': 52.7, 'M5': 30.0}

Bit 781 left its flop southward, crossed column W on M2 through the 4 um gap between records
0 and QP map 0, wandered north through channel 1 on M2 and M3, and crossed column C on M4
above QP map 1 at y = 178.7 um, never touching M6. Its global-route guides in 5_grt.odb
take the same course, so the global router chose it and the detailed router followed. M6 was
not full: over column W (x = 18 um) it carried mostly 15 to 30 wires in each 5 um of height against
78 tracks, fewer wires than there are corridor bits, since some bits went around. The
global-route slew repair had been allowed onto the corridor to buffer such wires (32
buffers), but it judged the global routes, and the detailed routes of bits 738 to 809 were
worse.

The fix holds the route instead of repairing it. At the end of the global-route stage every
corridor net gets guides of its own (flow/route.tcl, section "Corridor guides"): an M6 trunk
three tiles high along its driver's row, a stack from M1 to M6 over three by three tiles at
each pin, and an M3 and M5 jog where a pin lies off the trunk. The slew repair of that stage
leaves the corridor nets alone again. Nine corridor nets also carry a scan link along a rank,
5 to 61 um long (for example ``rank1_q[743]`` to ``rank1_q[1086]``), and their jogs are that
long.

A trial of the guides on the global-route database of signoff-4 converged in the detailed
router in four iterations (10,503, 1,259, 671, 7, 0 violations, against eight iterations in
signoff-4), but its database was lost: the trial ran the checkout's route.tcl, which was
edited while it ran, and the session, which evidently reads its script as it runs, stopped
after routing on a line of the new text (``can't read "row_high"``). Trials now run from a copy of the script.

2. Leaf split
=============

The tree stage split a leaf whose loads span more than 20 um once, so the far half of
``clknet_flops_14`` kept two flops 28 um apart on both sides of column C, and the pin read
73.05 ps at TT. The first try of a repeated split stopped in its second pass on "invalid
command name NULL": the second split of a buffer asked for the name of the first twin again,
and the database returns no instance for a name that exists. Each pass now names its twins
apart and the split repeats until no leaf spans over 20 um. On the scan database of
signoff-4 the tree stage read::

    cts: 46 spread leaves split in 3 passes, 69 leaf buffers moved to their loads
    cts: hold repair added 6867 buffers

against 30 leaves split and 6,827 hold buffers before.

3. ECO slew drivers
===================

Sign-off read ``place13803/A`` at 327.0 ps, and the ECO's own report listed it as a miss at
the same figure, but the ECO said::

    eco: 0 drivers of slew or capacitance misses, 0 swapped to a faster twin

The ECO looked up each driver by the timer's full name, which has no escapes, while the
database names an instance ``u_splitter.share_q\[46\]$_SDFF_PP0_``. Every instance with an
index in its name was missed: the drivers of all eight slew misses, and every flop on a
near-critical path in the setup swaps. Instances now come from the timer's own objects, and
a twin must have a view in the restricted Liberty, which holds no SLVT flop. On the routed
database of signoff-4 the ECO then read::

    eco: 8 nets over their slew or capacitance limit, 8 drivers, 1 swapped to a faster twin
    eco: 59 cells kept on a faster twin, 0 taken back for hold

and ``place13803/A`` left the list (its driver, an RVT ``SDFHx2`` 92 um from the buffer,
took its LVT twin). The other seven drivers are first-rank flops, which are dont_touch.
Setup (+17.8 ps) and hold (+5.4 ps) were unchanged.
