===========================================
closure-1: tree, corridor and margin trials
===========================================

The trials below ran in a work copy on the placed and scanned database of the frozen netlist
(RTL of ee28165, flow of f9fa99e up to placement), one change at a time, and were judged on
the clock report of the tree stage (placement parasitics, slow corner, functional mode) and
on global routing. They decided the flow of commit 362a41b.

1. Port skew and clock-pin slew at the tree
===========================================

Run signoff-3 ended with one clock pin at 72.3 ps at TT (``u_engine.record_high_q[78]``) and
the port registers of ``core_clk`` within 57.1 ps of their mean at SS, against a window of
58.8 ps. The routed clock report of signoff-3 split the port registers as follows::

    port group u_passthru.rank1          1088 registers,  -26.4 to  +10.6 ps from the mean
    port group u_passthru.rank2          1088 registers,  -22.1 to  +43.9 ps from the mean
    port group u_splitter                 728 registers,  -23.3 to  +57.1 ps from the mean
    port register  +57.1 ps  u_splitter.g_beat[1].data_q[55]$_DFF_P_/CLK

The late end is the rate output registers behind the beat clock gates. Their path from the
clock port passed two of the builder's latency buffers (``delaybuf_14_core_clk`` and
``delaybuf_15_core_clk``) before the gate, and then the gate and three levels of its own
tree. The builder balances a gated tree as one sink, so it delayed the deepest branch of the
clock. The flop of 72.3 ps hung on a tree net that also drove four leaf buffers, 45 um from
its driver, and the leaf balance step had put two buffers in front of that whole net.

The trials, with the port-register spread of the tree stage (placement parasitics; signoff-3's
tree read 40.1 ps there and 57.1 ps once routed):

=====  ===============================================================  =========  ==============
Trial  Change                                                           Port skew  Outside window
=====  ===============================================================  =========  ==============
cts-1  Every flop on a mixed tree net to a leaf of its own (237 nets);   70.0 ps    128
       late gates clocked one to three levels up
cts-2  Only flops over 15 um from their driver to a leaf of their       60.3 ps    81
       own (50 nets); no gate moves
cts-3  cts-2, and latency buffers above gates over 20 ps late           40.9 ps    0
       taken out (3 buffers)
cts-4  cts-3, and late gates one level up where the driver is near      40.9 ps    0
       (no gate qualified)
cts-5  cts-4, and leaf balance buffers in front of the flops of a       25.8 ps    0
       mixed net alone, not the whole net
=====  ===============================================================  =========  ==============

In cts-1 the extra level made the beat trees 26 ps later still, and moving a gate up several
levels put it on long trunk wires (77 ps slew at a gate's clock pin). In cts-3 the intake and
membership input registers were 41 ps late: the leaf balance had put two buffers in front of a
mixed net and one more in front of a leaf below it. cts-5 cured that. Its worst register
clock pin read 41.9 ps at SS on placement parasitics, and the hold repair of the tree stage
added 5,572 buffers (signoff-3: 6,241).

2. Corridor at global route
===========================

With the corridor repeaters of floorplan section 4.1, global routing of cts-5 read::

    route: global route, before repair: setup WNS -79.9 ps, TNS -4073.6 ps; hold WNS -32.7 ps
    route: global route, after repair: setup WNS -44.4 ps, TNS -2091.6 ps; hold WNS 9.7 ps

with 13 repeater inputs over the 320 ps slew limit (worst 401.9 ps at ``_51708_/A``, bit 800),
because the corridor nets were dont_touch and the slew repair left them. The route of bit 800
left the west strip northward on M2 and M3, crossed above QP map 0 at y = 179 um and came
back, about twice the straight length on the most resistive layers. The slew repair of the
global-route stage was therefore allowed onto the corridor nets, without SLVT. It put 49
buffers on them, and::

    route: global route, after repair: setup WNS -3.8 ps, TNS -4.1 ps; hold WNS 10.0 ps

with no slew or capacitance miss and no overflow (M6 44.9%, M2 35.0%, M3 38.9%). The worst
path was the enable of a beat clock gate, whose clock now comes 40 ps earlier.

3. First clean build and the routed preview
============================================

The first clean build of the flow (f4, commit 67ff601) repeated placement exactly but took
another course from the scan stage on, since the tie order of that stage had changed (see
runs/repeat-1.rst). Its global routing ended::

    route: the slew repair put 37 buffers on the 2176 corridor nets
    route: hold repair on the new routes added 614 buffers
    route: global route, after repair: setup WNS -73.1 ps, TNS -1809.6 ps; hold WNS 9.8 ps

The setup repair had reached +0.3 ps, and the 614 hold buffers of the last incremental
route, with the routes around them, took it back to -73.1 ps on the lane multipliers of the
splitter. A last setup repair by sizing and threshold alone was added after them (commit
4147536), and the same database then read::

    route: global route, after repair: setup WNS 0.1 ps, TNS 0.0 ps; hold WNS 9.8 ps

Meanwhile the work copy of section 2 was routed in detail (46 minutes at 6 threads, no
violation), its ECO and finish stages were run by hand, and ``signoff run --only
timing,layout`` was run on it (the preview). The flow's own extraction read setup +6.9 ps and
hold +4.0 ps before the ECO (signoff-3's build: -55.8 ps), and the ECO ended at +22.1 ps and
+6.6 ps. In the preview, sign-off passed electrical (no bus wire over its limit), clocks (no
clock pin over 60 ps at TT, port skew inside the window) and every layout check, and read
setup +23.0 ps, but failed hold at FF by 0.6 ps::

    fail hold/func/FF: -0.000634 ns (at least 0), scan_in[1] to u_passthru.rank1_q[193]$_DFF_P_/SI

The first ECO form also swapped three clock-tree buffers to RVT for hold, and a fresh session
of its result read -0.3 ps where the swapping session had read +6.4 ps. Cells that drive a
clock net are now never swapped (commit 4147536).

4. Reference register of the port budgets
=========================================

The flow's sessions read the hold of that path 16 ps better than sign-off. The SDC takes
the register whose clock arrival lies nearest the mean as the reference of every port delay,
at the moment it is read. Sign-off reads its parasitics first. The flow read the SDC first,
so the register was picked on timing without wires. Read in that order on the same database
and SPEF, the path's hold was::

    SDC, then SPEF (the flow):   reference u_splitter.stage_rate_q[10], slack +15.76 ps
    SPEF, then SDC (sign-off):   reference u_splitter.update_space[2],  slack  -0.63 ps

Estimating the parasitics before the SDC in the same session builds the timing graph, and the
SDC's ``set_load`` on the supply ports then crashes OpenSTA (a trial of the tree's repair step
stopped with signal 11 in ``delaysInvalidFromFanin``). Each step of the tree stage therefore
writes the placement parasitics of its checkpoint, the next stage reads them before its SDC,
and the ECO reads its routed SPEF first (commit 8d56246). On the trial database the repair
step then added 6,827 hold buffers in place of 5,572, mostly on input ports at FF.

5. Not checked here
===================

These trials ran on placement and global-route parasitics, and the preview on a work copy
whose scan stage predates the fix of runs/repeat-1.rst. The release figures come from the
clean build recorded in runs/route-3.rst.
