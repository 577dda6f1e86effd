=====================================================
trial-1111-1: placed timing at 1,111 ps by path class
=====================================================

The RTL and flow of commit 2d4cae4 were built through placement with ``make place
CORE_PERIOD_PS=1111`` in a clone of that commit, at 8 layout threads. Synthesis gave 45,010 standard
cells, and placement with its repair gave 48,345 standard cells, 10 of them SLVT, at 53.7%
utilization. ``make path-classes`` of commit 6ecca15 then read that ``3_place.odb`` in the
functional and the shift mode, at SS with placement parasitics, ideal clocks, 5% OCV and the
SDC's uncertainty. Every figure below is from this run. The SRAM views are typical only with
a 10% derate, so the figures are estimates.

1. Classes
==========

Each timed path falls in exactly one class, taken in the order reset, rate_ready, ports,
record loop, splitter, macro, register. The report fails when the SDC raises a warning, when
a class has no endpoint or when an endpoint falls in no class. Both modes timed 9,551
endpoints (the chains are stitched after placement), all of them classed.

The record loop is found by query. Its macros are the ``fakeram_256x128`` and
``fakeram_256x64`` instances of the engine and the statistics unit (records, member lists and
statistics, 6 macros). Its registers are the 500 registers of those units that stand one or
two register steps after the macros' read data and at most two before their write pins
(``finish_*`` of the read cycle, ``u_cut_mul`` sum and carry, ``record_high_q``,
``record_low_q``, ``member_write_q`` and the statistics ``old_q``). A loop path starts at a
loop macro or loop register and ends at a loop macro input or a loop register. The bypass
selects and the issue registers start no loop path, so their paths are in the register
class.

The worst slack of each class and its endpoints below 0, in each mode, are listed below.

=============  ===========  ===========  ===========  ===========  ===================
Class          Func worst   Func below   Shift worst  Shift below  Endpoints
=============  ===========  ===========  ===========  ===========  ===================
reset          +1,070.7 ps  0            -97.0 ps     65           4 (751 in shift)
rate_ready     +3.7 ps      0            +6,973.3 ps  0            733
ports          +55.5 ps     0            +6,624.5 ps  0            2,788
record loop    +30.9 ps     0            +8,919.8 ps  0            1,140
splitter       +7.9 ps      0            +8,898.9 ps  0            1,532
macro          +62.1 ps     0            +8,941.9 ps  0            1,247
register       +27.1 ps     0            +936.9 ps    0            4,665 (4,637 in shift)
=============  ===========  ===========  ===========  ===========  ===================

The functional mode has no negative path. The shift mode fails on the reset bound alone.
Against the trial's acceptance (no class below -55 ps at SS, the record loop not negative),
the record loop passes at +30.9 ps, and the reset class misses by 42.0 ps.

2. Worst paths
==============

The worst ``rate_ready`` path runs from the port through ``pop`` and the tail compare into
the take-new select of a middle entry of the beat buffer::

    590.0  590.0 ^ input external delay
     47.7  637.7 ^ rate_ready (in)
     25.5  699.5 ^ _42073_/Y (AND2x2_ASAP7_75t_L)
     60.1  805.8 ^ _42083_/Y (XOR2x2_ASAP7_75t_R)
     48.4  899.7 ^ _43476_/Y (AND2x2_ASAP7_75t_R)
     46.2  945.9 ^ place14115/Y (BUFx10_ASAP7_75t_L)      fanout 22
     35.8 1050.1 v _43488_/Y (AO21x1_ASAP7_75t_R)
           1050.1 v u_splitter.g_beat[4].data_q[139]$_DFF_P_/D
              3.7   slack (MET)

The worst record loop path reads the member list and ends in the record word's upper field,
through the slot match that decides whether the operation is refused::

      0.0    0.0 ^ u_engine.u_member_bank0.u_macro/clk (fakeram_256x128)
    239.8  239.8 v u_engine.u_member_bank0.u_macro/rd_out[4]
     73.3  553.4 v _46167_/Y (OR5x1_ASAP7_75t_L)
     54.9  740.3 v _46465_/Y (NOR2x1_ASAP7_75t_L)
     51.6  983.4 ^ _47526_/Y (AOI22x1_ASAP7_75t_R)
            984.6 ^ u_engine.record_high_q[20]$_DFF_P_/D
             30.9   slack (MET)

The worst splitter path runs from the beat-half select ``pending_q`` through the weight
times reciprocal product and the sum compare into ``share_q``, 28 cells::

     76.0   76.0 v u_splitter.pending_q[0]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_R)
     68.7  282.9 ^ place15013/Y (BUFx2_ASAP7_75t_L)       fanout 8
     53.2  809.9 ^ _60945_/Y (XOR2x2_ASAP7_75t_L)
     30.6 1004.3 ^ place13079/Y (BUFx6f_ASAP7_75t_L)
           1018.2 ^ u_splitter.share_q[30]$_SDFF_PP0_/D
              7.9   slack (MET)

In the shift mode the worst reset path passes the test-mode bypass of the core reset
synchronizer. Its NAND2x1 stands at the north end (71, 191 um) and drives seven loads down
to (92, 47 um), 42.8 fF with 38.9 fF of wire, at a slew of 734.5 ps::

     18.4   18.4 v core_rst_n (in)
     37.6   56.0 v input8486/Y (BUFx2_ASAP7_75t_L)
    235.9  291.9 ^ _44487_/Y (NAND2x1_ASAP7_75t_R)        42.8 fF, slew 734.5 ps
     66.5  358.4 v _44489_/Y (NAND2x1_ASAP7_75t_R)
     93.3  966.8 ^ place13615/Y (BUFx5_ASAP7_75t_L)       fanout 33
           1173.2 v u_membership.state_q[0]$_SDFFE_PP0P_/D
   1111.0 1111.0   max_delay
            -97.0   slack (VIOLATED)

All 65 negative reset endpoints pass this NAND (40 in the timer scanner, 22 in the engine,
3 in the membership manager). In the functional mode ``test_mode`` is 0, the net is
constant, and the placement repair, which reads the functional SDC alone, sees neither its
slew nor this path.

3. Threshold mix and RTL
========================

For each class the report also gives the slack of its worst path with every standard cell
on it at the fastest approved threshold (SLVT for logic, LVT for flops), cells put back
after, sizes and buffers kept. It is a bound for that one path and says nothing of the
other endpoints or of routing.

=============  ==========  ==================  =============================================
Class          Worst (ps)  Bound (ps)          Reading
=============  ==========  ==================  =============================================
reset (shift)  -97.0       +245.1 (20 cells)   flow fix, no RTL
rate_ready     +3.7        +97.1 (12 cells)    RTL change of the plan (finding G1)
record loop    +30.9       +107.4 (18 cells)   no change
splitter       +7.9        +77.6 (30 cells)    no change; one stage remains allowed
=============  ==========  ==================  =============================================

The reset path needs no RTL. A buffer on the bypass net, or slew and setup repair at
placement with the shift-mode SDC as well, closes it. The thresholds alone would too. The
slew of 734.5 ps is also over the 320 ps limit in that mode.

The ``rate_ready`` class is the one that needs the RTL change. Its +3.7 ps is read with
ideal clocks, and the beat buffer's capture leaves were clocked up to 47 ps ahead of the
mean in release 1.2 (design review, finding G1). A separate session on the same database
counted 674 ``rate_ready`` endpoints within 47 ps of failing, with 1,442 logic cells on
their worst paths, and 282 within 20 ps. A threshold mix could lift the worst path alone past
that offset, but it would need most of those cells, about a quarter of the swaps that the
static drop leaves (finding G5), before routing parasitics are known.

The record loop has +30.9 ps placed, so finding R12 is met at this stage. Its paths into the
macros have +333.0 ps and its bypass paths from the write registers +92.4 ps (same
session). The macro clocks are taken ahead of the flops at the tree stage, which favours
the read paths.

The splitter's +7.9 ps is the worst register path of the design. A threshold mix can add
about 70 ps to that path, and one more splitter stage stays allowed (implementation plan,
section 10).

4. The flow's own report
========================

The placement stage's ``3_place_summary.txt`` gives the functional mode only::

    Worst setup slack, SS                   3.7 ps
    Worst register path, SS                 7.9 ps  u_splitter.pending_q[0]... -> u_splitter.share_q[30]...
    Loop, record read                      48.4 ps  u_engine.u_record_bank1.u_macro/rd_out[57] -> u_engine.u_cut_mul.sum_q[30]...
    Loop, engine register                  33.5 ps  u_engine.op_class_q[3]... -> u_engine.op_qp_q[5]...
    Loop, record write                    335.7 ps  u_init.init_active... -> u_engine.u_record_bank0.u_macro/wd_in[48]

Its worst slack and worst register path equal the ``rate_ready`` and splitter classes. Its
loop lines differ from the record loop class. The record-read line looks through the record
macros only and misses the member-list read, which is the loop's worst path (+30.9 ps). The
engine-register line is an issue-stage path outside the loop, and the record-write line
starts at the init sweep. It has no shift-mode figure, so it does not show the reset class
at -97.0 ps.

5. Not checked
==============

Clock tree, routing, hold, the FF corner and the scan chains were not built or timed. The
threshold bounds rest on placement parasitics estimated again after each swap. The counts
of section 3 beyond the report (``rate_ready`` endpoints within 47 ps and 20 ps, loop
paths into the macros and from the write registers) came from one extra OpenSTA session on
the same database and settings. ``make test-path-classes`` was run on the placed database
and stopped the report both on a splitter name that matches nothing and on an SDC that
names a missing port.
