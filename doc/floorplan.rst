==========================================
Samtsel-CCR floorplan
==========================================

1. Outline
==========

The floorplan follows the data flow given in the Samtsel-CCR specification, section 9. The
transmit bus crosses the die from west to east, the ten macros stand in three columns across
its path, and the logic fills the two channels between the columns. The flow scripts find
every object by query (macro masters and instance names, port names, pin heights), so the
floorplan follows the netlist without a list of coordinates.

The die is 3 by 4 units of whole rows (0.27 um), so its height to width ratio is exactly 4:3,
and the core sits a margin m of 1.08 um (four rows, twenty sites) inside it on every side.
The unit u was sized at RTL freeze for 52% utilization at the floorplan, with the macros
counted, as the smallest whole number of rows for which (3u - 2m)(4u - 2m) reaches the
netlist's area over 0.52. The area is that of the synthesized netlist after the scan swap of
section 5, so the scan flops and their temporary SI tie cells are counted. That gave 187
rows, and the outline is fixed there with its pins (section 9.1), within the sign-off limit
on the die area (at most 30,600 um2). A later netlist keeps the outline, and the floorplan
check (section 9) holds its utilization within one point of 52%.

The figures of the frozen netlist, from the floorplan stage of run signoff-3, and of
revision C (commit 9fee75a, run revc-2) are given below.

=================================  ======================  ======================
Figure                             RTL freeze              Revision C
=================================  ======================  ======================
Cell area after the scan swap      6,556 um2               6,714.1 um2
Macro area                         8,895 um2               8,895.0 um2
Core                               149.31 x 199.80 um      149.31 x 199.80 um
Die                                151.47 x 201.96 um      151.47 x 201.96 um
Die area                           30,591 um2              30,591 um2
Utilization, taps counted          51.8%                   52.98%
Planned estimate                   145 x 193 um core
=================================  ======================  ======================

2. Macro columns
================

Each column is one macro wide plus a 2 um halo on each side (20.72 um). The strips and
channels share the rest of the core width in the ratio of the planned widths. The strips of
the frozen outline are these.

==============  =============  ==============  ================================================
Strip           Planned (um)   Current (um)    Contents
==============  =============  ==============  ================================================
West strip      7              7.1             Bus pins, port buffers, first pass-through rank
Column W        20.7           20.7            QP map 0, records 0, statistics 0 (mirrored)
Channel 1       42             42.6            Intake, membership, engine, statistics, AHB
Column C        20.7           20.7            QP map 1, records 1, statistics 1
Channel 2       30             30.4            Splitter, member-list port, rate output
Column E        20.7           20.7            Member lists 0 and 1
East strip      7              7.1             Second pass-through rank, port buffers, pins
==============  =============  ==============  ================================================

Every macro has its pins on the left edge of its M4 layer. Column W is mirrored (MY) so that
its pins face east into channel 1, and columns C and E are unmirrored, facing west into
channels 1 and 2. Each column is a stack from the core's south edge, north to south QP map,
records and statistics (member list 1 over member list 0 in column E), with 4 um between
macros, so the two halos fill the gap and no short row is left between or under them. The
event buffer (mirrored) and the command buffer stand at the north end of channel 1, flush
with the core's north edge, with three equal gaps across the channel.

A macro origin lies on an M4 track in y (a multiple of 0.048 um), which puts every pin on a
track, and on the site grid in x. The halo is recorded on each instance. Rows are cut 2 um
around each macro, and the taps (``TAPCELL_ASAP7_75t_R``) stand at both ends of every row
segment and at most 25 um apart, so the short segments beside the macros are tapped too.

Channels narrower than 8 um between the halos of two macros side by side carry those macros'
pin wiring. The placer would fill them with logic and overflow routing at their mouths, so a
soft placement blockage covers each. The current outline has three, beside and between the
two register files. The floorplan is shown below with its M8 straps.

.. image:: img/floorplan.png
   :width: 50%

3. Pins
=======

Bus bit i (``bus_*_data[i]`` for i below 1,024, ``bus_*_side[i-1024]`` above) enters on the
west edge and leaves on the east edge at the same height, bit 0 at the south. Even bits use
M4 and odd bits M6, so each layer holds a pin every other bit. The bits share the core height
evenly, except for power bands of 2.8 um every 12.96 um that take the M8 straps of section 6.
A pin lies on a track of its layer, and an M4 pin keeps 0.048 um from the M2 rails, whose via
stacks to M5 take the M4 tracks beside them. The other pins are placed by the pin placer in
the regions below, on M5 and M7, at least 0.192 um apart.

======================================  ======  ===============================================
Ports                                   Edge    Region
======================================  ======  ===============================================
``bus_in_*``                            West    Whole core height, outside the power bands
``bus_out_*``                           East    Same heights as ``bus_in_*``
``evt_*``                               North   Channel 1, westmost part, over the event buffer
``mbr_*``                               North   Channel 1, next part east
``ahb_*``                               North   Channel 1, next part east
Clocks and resets                       North   Channel 1, east end, nearest the die's centre
``rate_*``                              South   Channel 2
``scan_*``, ``test_mode``               South   Channel 1
======================================  ======  ===============================================

Every switching port drives or is driven by its own ``BUFx2`` port buffer, which the flow
adds before placement.

4. Pass-through ranks
=====================

The first rank stands in the west strip and the second in the east strip. Each flop and its
port buffer are placed by query on the row at their bit's pin height (or at most two rows
away where the taps leave no room), buffer outermost, and locked, so that every bus wire can
run straight across the die.

4.1 Corridor drive
------------------

Each bus bit runs about 140 um from its first-rank flop to its second-rank flop. Because the
scan flops have only QN, synthesis puts one inverter on every one of these wires. The first
plan sized the first rank alone from a lumped 26 fF load (151 ps for ``SDFHx3`` at the slow
corner) and left that inverter to the placer. The placer put it beside one of the ranks, and
the placement repair then drove the whole wire from a ``BUFx2`` that it added. On the routed
wires of run signoff-3 the worst bit read 319.7 ps against the 320 ps slew limit, and 324.7 ps
in run signoff-2 of the same inputs.

The extracted wires of run signoff-3 give the figures below (``make corridor-rc``, which
reads the routed parasitics and takes each bit's longest segment). Even bits (pins on M4,
then M6 over the macros) and odd bits (M6 throughout) differ by less than 3%.

======================  ===============  ===============
Figure                  Even bits        Odd bits
======================  ===============  ===============
Longest segment, mean   113.5 um         114.0 um
Capacitance             0.190 fF/um      0.188 fF/um
Resistance, mean        18.3 ohm/um      17.8 ohm/um
Resistance, 90th pct.   28.5 ohm/um      26.9 ohm/um
Resistance, worst       61.8 ohm/um      51.7 ohm/um
RC product, mean        45 ps            44 ps
RC product, worst       193 ps           180 ps
======================  ===============  ===============

The bit at the limit (1068) has 4.5 kohm and 27.9 fF over 140 um, an RC product of 125 ps,
and the worst product is 193 ps (bit 330, 6.3 kohm and 30.5 fF). The far-end slew grows with
the square of the length. A stronger driver shortens
only the edge at the driver, not the wire's own part of the slew, so the wire is split. The
bit's inverter becomes its repeater (``INVx3`` LVT), placed by query at the first free site
east of the midpoint between the ranks. Wherever column C stands, that site is on the west
edge of channel 2, where column C has no pins. North of column C the site lies at the
midpoint itself. ``SDFHx3`` then drives about 91 um, with about 40% of the full wire's RC,
and the inverter drives the last 55 um, with about 15%. Both halves of every wire are
dont_touch, and the inverters are locked, so that placement and clock-tree repair leave them
as planned. Hold repair at the tree stage may release them, since a rank flop's scan input
can need a buffer, and that input hangs on the corridor net of the flop before it. The
global-route stage keeps them locked, so its hold repair cannot pad such a scan link. At the
start of the stage, before the first global route, each scan input on a corridor net with
less than 30 ps of hold slack on the tree stage's parasitics is therefore moved to a
``BUFx2`` of its own, placed at the pin and fed from the corridor net, and the hold repairs
pad the link behind the buffer. The corridor keeps its trunk, with the buffer's input in
place of the scan pin. In run revc-2 such a link lost 24 ps from those parasitics to
sign-off and missed hold by 0.1 ps at FF. In run signoff-13, 6 scan inputs on corridor nets
moved (10 of the 1,087 in run signoff-12).

A split wire still needs a straight route. In run signoff-4 the global router took 211 of
the 1,088 first halves more than a quarter longer than straight, around a macro or through
the 4 um gap between two macros of a column on M2 to M5, and seven bits (738 to 809) read 348
to 391 ps at their repeater's input at SS. M6 was not full: over column W it carried mostly 15 to
30 wires in each 5 um of height, against 78 tracks. The global-route stage therefore ends by
giving every corridor net guides of its own: an M6 trunk three routing tiles (1.7 um) high
along its driver's row, a stack from M1 to M6 over three by three tiles at each pin, and an
M3 and M5 jog to any pin off the trunk, such as a scan link along the rank. The detailed
router keeps to them.

The figures below compare the first halves of runs signoff-4 and signoff-5, measured in the
routed DEF against the straight distance from flop to repeater, the worst slew at a corridor
load (``make corridor-report``) and the worst signal slew of sign-off.

========================================  ================  ================
Figure                                    signoff-4         signoff-5
========================================  ================  ================
First halves > 1.25 x straight + 10 um    211               2
Share of their length on M6               65.5%             97.0%
Share on M2 and M3                        10.3%             0.9%
Worst corridor load slew at SS            390.8 ps          188.4 ps
Worst signal slew at SS, any net          390.8 ps          309.9 ps
========================================  ================  ================

The two long first halves of signoff-5 (bits 743 and 745) each carry a scan link 48 to 61 um
along the first rank on M3.

Routed with the rest, the corridor's own global routes still took about half of the wiring in
the gap between records 1 and QP map 1, and a third of the nets that cross column C took the
long way round (run trace-1). Since revision B the corridor nets are left out of every global
route of the stage. Each one reserves one M6 track along its trunk, which is 34.8% of M6
across column C, and its timing in the stage's repairs rests on a straight-wire estimate with
M6's resistance and capacitance. The strip under statistics 1 is blocked to the router as
well. From release 1.2's tree checkpoint, the nets that round an end of column C fell from 39
to 4, and the worst signal slew at global route from 466.9 to 254.4 ps (run grt-10).
``make crossing-report`` lists the crossings of column C after global routing.

.. image:: img/placement.png
   :width: 50%

5. Scan swap
============

``scan_replace`` crashes on ASAP7, so a short odb script rebuilds each flop as its scan twin:
``DFFHQNx<n>`` becomes ``SDFHx<n>`` of the same threshold flavour, and ``DFFLQNx<n>``
becomes ``SDFLx<n>``, the first rank at x3 or more. The synchronizer stages (register
``stage_q`` of ``ccr_sync`` and ``ccr_reset_sync``) keep their plain flops. SE is tied to the
``scan_en`` port net. Until the chains are stitched, each SI pin has a tie-low cell of its
own beside it.

Both twins have only QN, so a ``DFFHQN`` swap keeps its function unchanged. A flop with a Q
output (``DFFHQx4``, ``DFFLQx4``) gets an inverter ahead of D, so that its QN gives the old
Q. The restricted libraries leave out those flops, so the current netlist has none. The swap
was checked on a small netlist of one flop of each kind, a first-rank flop and a
synchronizer stage by a bounded equivalence check (Yosys ``sat``, 12 cycles from an
undefined state, ``scan_en`` low, the first three cycles not compared). It passed, and a copy
with the inverter left out failed.

6. Power grid
=============

The grid runs from the M1 and M2 rails up to M8 and M9 straps, which stand for the chip's
supply bumps. M6 and M7 carry no straps, so that the bus crosses the columns on M6 and signals
keep M7. Signals route on M2 to M7 and clocks on M4 to M7. The supply nets are ``VDD`` and
``VSS``, with block pins on M9. The layers are set out below.

=====  ==========  ===========  ==============================================  ===============
Layer  Direction   Width (um)   Pitch                                           Connects to
=====  ==========  ===========  ==============================================  ===============
M1     Horizontal  0.018        Every row edge                                  M2
M2     Horizontal  0.018        Every row edge                                  M5
M5     Vertical    0.12         2.7 um each net, VDD and VSS 1.35 um apart      M8
M5     Vertical    0.12         0.9 um each net over every macro                Macro M4, M8
M8     Horizontal  0.8          One strap of each net in every power band,      M9
                                1.0 um apart, bands 12.96 um apart
M9     Vertical    2.0          8.64 um each net, VDD and VSS 4.32 um apart     Block pins
=====  ==========  ===========  ==============================================  ===============

The via arrays from M5 to M8 use a cut pitch of 0.078 um and at most eight rows, and those from
M8 to M9 a cut pitch of 0.114 um. The default arrays break the deck's V6, V7 and V8 spacing,
and taller arrays would land M6 shapes over the deck's 0.64 um limit across M6. The two M8
straps of a band stand 1.0 um apart, the deck's spacing for long edges. The floorplan stage
checks that every macro, tap and pin reaches the grid, and placement repeats the check once
every cell stands on a row.

The strap pitches were set by OpenROAD's static drop analysis of a placed database at the slow
corner (0.63 V), with an input activity of 0.1, the macro powers of the requirements (1.5 mW
for a 256x128 macro, 0.8 mW for a smaller one) and 16 um bumps 50 um apart on each net. The
figures are estimates that rest on the typical-only macro views, and sign-off repeats the
analysis with the workload's activity. The worst drop on ``VDD`` for each grid tried is
listed below, against the 3% limit.

=====================================================================  ==============
Grid                                                                   Worst drop
=====================================================================  ==============
M5 every 10.8 um each net, one M8 net a band (1.6 um), macros 3.6 um   13.6%
M8 straps of both nets in every band                                   9.2%
Then M5 every 5.4 um each net                                          4.7%
Then M5 every 2.7 um each net, macros every 0.9 um (this grid)         2.4%
=====================================================================  ==============

On the placement of the current netlist this grid gives 2.7% on ``VDD`` and 2.3% on ``VSS``.

Sign-off of the first routed layout (run route-1s) read 5.70% on ``VDD`` and 6.11% on ``VSS``
with one feed point a bump, and 4.95% and 3.02% with points along the strap under each 16 um pad
(run grid-1). Most of the drop lay along the 1.6 um M9 straps, whose sheet resistance in
sign-off's rules equals M8's. M9 now uses the deck's widest strap, 2 um, every 8.64 um on each
net. With a uniform activity of 0.15 on the placed database of run grid-1, the own estimate of
the worst drop fell from 25.6 mV to 14.7 mV on ``VDD`` and from 16.1 mV to 11.2 mV on ``VSS``.
The worst points of both nets then sit on the register file in the north-west, whose
current climbs through its own M5 straps to the nearest power band.
Sign-off of the routed layout with this grid (run signoff-2) read 2.76% (19.3 mV) on ``VDD``,
at the event buffer's register file, and 2.65% (18.5 mV) on ``VSS``, at a clock balance buffer
by the south-west corner.

7. Decap
========

Decap cells (``DECAPx1``, ``x2``, ``x4``, ``x6`` and ``x10``, RVT) are placed after global
routing and before detailed routing, since their M1 shapes must be in place before any wire
is drawn. The stage reads the global-route checkpoint, keeps its routing guides and adds no
net, and the detailed router starts from its database. Every free site that the decap stage
leaves takes a plain filler after routing. Decap goes into three regions, each found by query.

==========================  ==================================================  ====================================
Region                      Anchors                                             Sites within reach
==========================  ==================================================  ====================================
Clock tree and gates        Every buffer, inverter and clock gate that drives   The anchor's row and the rows above
                            a clock net                                         and below, 20 sites (1.08 um) past
                                                                                its edges
Pass-through ranks          The locked flops of the two edge strips             As for the clock tree
Macro supply pins           The signal-pin edge of each macro                   Every row beside the macro and its
                                                                                halo, 56 sites (3.02 um) out from
                                                                                the halo
==========================  ==================================================  ====================================

The macros' ``VDD`` and ``VSS`` pins are M4 stripes across the whole macro width, each net
every 0.768 um (1.536 um on the register files), so they end on both side edges. Decap stands on
the edge that also holds the signal pins, where the cells that drive and capture the macro's
buses switch on the macro's clock edge. The other side edges of columns W and E face the
pass-through strips, which carry decap of their own.

Within reach, each run of free sites between cells, taps, halos, placement blockages and the
ends of the row is filled from its west end with the widest cell that fits. A run shorter
than ``DECAPx1`` (4 sites) is left to the filler. The regions are filled in the order of the
table, so a site within reach of two regions counts in the first. Each cell takes its row's
orientation, is FIRM and joins ``VDD`` and ``VSS`` by global_connect. The stage stops on a
supply pin off its net, on any fault of check_placement, and on a decap cell inside a macro
halo or a placement blockage. No site is kept free beside the cells' signal pins. Pin access
on the decap database found the same access points as the detailed route of run signoff-8
(172,156 pins, none without access, run decap-1). With decap, the detailed route of that run
ended with no violations and its antenna check found none, as in run signoff-8.

The cells placed in the trial on the global route of release 1.1 (run decap-1) and in the
build of release 1.2 (run signoff-9) are listed below. In the trial they took 12.1% of the
row area and 20.8% of the area that the cells and taps left free.

==========================  =====================  =====================
Region                      decap-1                signoff-9
==========================  =====================  =====================
Clock tree and gates        9,199, 1,286.4 um2     9,164, 1,280.7 um2
Pass-through ranks          1,153, 167.0 um2       1,084, 158.5 um2
Macro supply pins           4,066, 730.2 um2       4,109, 735.4 um2
Total                       14,418, 2,183.6 um2    14,357, 2,174.7 um2
==========================  =====================  =====================

The kit gives the decap cells a layout and LEF view but no Liberty, so neither the
capacitance that they add nor their leakage is analysed, and sign-off's power and static drop
leave them out. OpenROAD's ``insert_decap`` needs a capacitance for each cell and is not used.
Dynamic supply drop is not analysed: OpenROAD's ``analyze_power_grid`` is static, and no
installed tool computes it.

8. Spare cells
==============

The routed layout carries spare cells for a later metal-only change. They stand in islands
spread over both channels and both strips, so that a change of some tens of gates near any
register (a wide compare, a saturating counter, a mux ahead of a register, a new register) can
be wired from cells already in place. The islands are added after global placement and stand
FIRM from then on.

8.1 Mix
-------

Every spare is an RVT cell of the approved list. The gates are x1, the smallest drive that
the list allows for them, and the reach of section 8.3 is worked out for that drive. Two
buffers and one ``INVx2`` per channel island can drive a longer wire or a select line that
fans out across a byte. The flops are ``SDFHx1``, the design's own register type, so a new
register times and scans like the others. The two island kinds hold the cells below.

===========================  ==============  ============  ================================
Cell (``_ASAP7_75t_R``)      Channel island  Strip island  Serves
===========================  ==============  ============  ================================
``SDFHx1``                   4               2             New register, counter bit
``INVx1``                    3               2             Polarity, select
``INVx2``                    1               0             Wider fanout
``BUFx2``                    2               1             Longer wire
``NAND2x1``                  4               2             Mux, enable, counter carry
``NOR2x1``                   3               1             Mux, clear
``AOI21x1``, ``OAI21x1``     2 each          0             Saturation, set and hold
``AOI22x1``                  2               2             Two-input mux
``OAI22x1``                  1               1             Two-input mux
``XOR2x1``                   1               0             Counter sum
``XNOR2x1``                  3               1             Bitwise compare
``AND4x1``                   2               1             Compare reduction
``OR4x1``                    1               0             Any-bit detect
``TIEHIx1``, ``TIELOx1``     1 each          1 each        Ties of the island's inputs
Cells                        33              15
===========================  ==============  ============  ================================

A strip island serves the pass-through bits, where a change is a gate or a mux ahead of a
rank flop, or a new flop. A compare wider than four bits, or a counter longer than four,
draws on two or three neighbouring islands, which the distance of section 8.3 allows.

8.2 Islands
-----------

The islands are found by query as the floorplan finds its columns: a column is a stack of two
or more macros at one x, and the strips and channels lie between the columns' halos and the
core edges. Each region gets a fixed number of islands up the core height, evenly spaced,
as set out below.

===========  ======================  =======  ================  ===========
Region       Across                  Up       Kind              Islands
===========  ======================  =======  ================  ===========
West strip   Middle                  4        Strip             i00 to i03
Channel 1    At 1/4 and 3/4 width    6 each   Channel           i04 to i15
Channel 2    Middle                  6        Channel           i16 to i21
East strip   Middle                  4        Strip             i22 to i25
===========  ======================  =======  ================  ===========

That gives 26 islands of 714 cells (88 flops, 574 gates and 52 ties), 1.3% of the 54,190
placed cells of release 1.1. The two northmost islands of channel 1 fall on the register
files and are placed in the free rows beside them. In run spares-1 every island held its
cells within 2.6 um of its centre.

8.3 Reach and the largest distance
----------------------------------

A spare gate that replaces or adds logic near a register drives a wire from its island to
that register. The largest distance from any placed logic cell to its nearest island is set
so that the weakest x1 spare still meets the 320 ps slew limit at SS with 60 ps to spare,
the margin aimed at on the corridor. The figures of the derivation are listed below.

==========================  ==================  ==============================================
Figure                      Value               Source
==========================  ==================  ==============================================
Wire capacitance            0.19 fF/um          Extracted corridor wires, section 4.1
Wire resistance             18 ohm/um           Their mean, section 4.1
Routed length               1.25 x distance     Manhattan distance, detour as in section 4.1
Far-end load                3 fF                Three x1 inputs
Input slew                  160 ps              Half the limit
Slew target                 260 ps              320 ps limit less 60 ps
==========================  ==================  ==============================================

The far-end slew is taken as the root of the sum of squares of the cell's output slew (SS
Liberty table at the total load) and ln 9 times the wire's Elmore delay.

The output slew of each x1 spare gate at SS and its reach to 260 ps follow. The slope of
every x1 gate is near 13 ps/fF, so the wire's own part (26 ps at 55 um) matters little.

==============  ====================  ====================  ===========  ================
Cell            Output slew, 11.5 fF  Output slew, 23.0 fF  Reach        Slew at 55 um
==============  ====================  ====================  ===========  ================
``OAI22x1``     199.2 ps              347.4 ps              55.3 um      258.9 ps
``NAND2x1``     194.2 ps              346.2 ps              56.4 um      255.5 ps
``AOI22x1``     195.9 ps              343.4 ps              56.5 um      255.4 ps
``OAI21x1``     192.4 ps              340.3 ps              57.5 um      252.1 ps
``XNOR2x1``     192.0 ps              338.9 ps              57.8 um      251.3 ps
``INVx1``       188.2 ps              338.2 ps              58.6 um      248.7 ps
``SDFHx1`` QN   175.2 ps              334.1 ps              61.2 um      239.3 ps
``BUFx2``       89.1 ps               168.9 ps              124.4 um     123.3 ps
==============  ====================  ====================  ===========  ================

The limit is therefore 55 um from any placed logic cell to the centre of its nearest island.
With the 90th percentile of the corridor resistance (28.5 ohm/um) the weakest gate reads
260.9 ps at 55 um, and with the worst (61.8 ohm/um) 272.6 ps, both under the limit. On the
placement of run spares-1 the largest distance was 31.6 um, at the west edge of channel 2
beside column C, so a change can draw on more than one island.

8.4 Placement
-------------

The spares stage reads the global placement (``3_1_place_gp``) and writes ``3_2_spares``,
which the detailed placement step reads. Each island is built around its planned centre on
free legal sites, widest cells first, each on the site nearest the centre that no fixed cell
(tap, rank flop, port buffer, corridor repeater) or blockage holds. The search reaches 8 um
in a channel and 20 um up and down a strip, whose rows are crowded with the locked ranks.
The spares are then set FIRM, and the legalizer moves the movable cells under them.

Each island has its own ``TIEHIx1`` and ``TIELOx1``. A spare gate's inputs are tied to the
level that turns off the series stack of its first stage, for the least leakage, high on
NOR, OR and OAI gates and low on the rest, and its output stays open. Spare gates, ties and
tie nets are dont_touch. Spare flops are not, because a dont_touch flop cannot join the clock
tree (ODB-0370): their clock pins are on ``core_clk`` before the tree is built, so the tree
clocks them like any register, and their D, SI and SE are tied low. Spares are FIRM and not
LOCKED, because every stage marks its locked cells dont_touch. The tree stage leaves spare
flops out of the early and late port classes of its leaves. Names start with
``spare_`` and carry the island, for example ``spare_i03_nand2_1`` and ``spare_i03_tielo``.

8.5 Scan
--------

Spare flops stay out of the scan chains, with SI and SE tied low. In a chain, an unused
flop would add a shift cycle and a hold path to each of the nine chains and upset their
balance and the scan order by clock leaf (specification, section 7.5). A
change that uses a spare flop can join it to a chain in metal, by moving one SI link to it,
wiring its QN to the next flop's SI and its SE to the scan-enable net of the neighbours. The
stitching step and the floorplan check leave
out every flop named ``spare_*`` and nothing else. The scan shift check counts them apart
and fails when a spare flop is on a chain or has D, SI or SE untied, and still fails for any
other scan flop that is on no chain. Its self-test holds a clean netlist with one spare flop
and three planted faults for these cases: the spare flop stitched into a chain, its SE on
``scan_en``, and a plain scan flop left off the chains.

8.6 Report
----------

``make spare-report`` reads a database (the final one unless ``SPARE_ODB`` names another)
and lists each island with its place, its cells by type and the free sites within 10 um of
its centre in x and y, fill counted as free. It then lists the spares in use, each with its
island, master and the net on every pin, and counts the spares left by island and type, and
the used and left ones by type.

A spare is left while its inputs are tied to its own island, its output is open and a gate or
tie is dont_touch. It is used once any pin other than a flop's clock is on another net, an
input on a signal net or the output on a net with loads. A used spare keeps its name, place
and master and still counts toward its island, but it no longer needs dont_touch. The report
fails in the cases below.

==========  ===================================================================================
Check       Fails when
==========  ===================================================================================
Islands     An island of the plan is missing, or lacks a planned cell that is left or used
Used        A used spare has an input open, or its output shares a net with another driver
Distance    A placed logic cell (not fill, tap, tie, spare or macro) lies more than 55 um from
            the centre of the nearest island with a gate or flop left
Revision    Fewer or more than eight revision ties, or one more than 10 um from the centre of
            its nearest island (section 8.7)
==========  ===================================================================================

A used spare whose output drives a net while one of its inputs is still on a tie net gets a
warning line and no failure, because the tie can be intended (a ``NAND2x1`` with one input
high is an inverter). A used spare whose output drives nothing is also a warning. A spare
flop that joins no chain keeps SI and SE tied, so only its D is looked at. The distance
leaves out an island with every gate and flop used, because it serves no later change.

On the final database of run signoff-9 the report finds every island complete, no spare used,
all 714 left and the largest distance 32.6 um, from a hold buffer at the north edge of
channel 1. ``make test-spare-report`` makes two copies of the placed database that the report
must reject. One lacks island i07. In the other an ``XNOR2x1`` of i07 has input A open and
drives a new net, and a ``NAND2x1`` of i07 drives the net of input port ``evt_valid``, so the
used check must fail on both while the islands check passes. A third copy has one revision
tie moved 12 um north and another removed, and the revision check must fail on both while
the islands and used checks pass. Both targets run with the own checks of sign-off.

8.7 Revision ties
-----------------

The eight tie cells of the revision register (integration notes, section 10) are found by
master (``TIEHI*`` or ``TIELO*``) and by name (``*g_revision_bit*u_tie*u_cell*``), and the
spare stage stops unless exactly eight match. After the islands are set, the stage takes the
centre of the ties' loads at global placement, picks the island whose placed cells centre
nearest to it, and puts the eight ties in the free sites nearest that island's centre, with
the search of section 8.4. They are FIRM and dont_touch like the spare gates, and the
legalizer moves the movable cells under them. The stage prints the island and each tie's
place and distance.

Two tie splits run before the chains are stitched, one at the floorplan for the scan inputs
and one at the scan stage for every tie. A split gives each load a new tie named after the
load and removes the old one, so the floorplan stage sets dont_touch on the revision ties for
its split alone, and the spare stage sets it for good. The supply connection of the power
grid stage skips dont_touch cells, which is why the floorplan stage clears it again.

The RTL with the register is not yet built. Release 1.2's own databases hold no revision
ties, so on them the spare stage stops and the revision check of the report fails. Run
revtie-1 therefore tried the placement on release 1.2's global placement, with eight ties of
the command buffer's macro pins standing in for the revision ties (``REVISION_TIE_PATTERN``).
Its figures are given below.

====================================  ================================================================================
Figure                                revtie-1
====================================  ================================================================================
Ties and their loads                  8 ``TIELOx1``, one macro pin each, loads centred at (59.4, 186.8) um
Island chosen                         i15, 9.7 um from the centre of the loads
Distance from the island centre       1.31 to 1.42 um
Distance to the spare ``TIEHIx1``     0.16 to 2.00 um
Spares                                714 in 26 islands, every island complete, none used
Cells moved by the legalizer          645, 376.8 um in all, largest 1.94 um (644, 373.7 um, 1.94 um without the ties)
Placement summary                     equal to that of release 1.2, setup +35.4 ps at SS
Scan stage                            the eight ties kept whole, chain lengths as in release 1.2
Clock tree and detailed routing       the eight ties kept in place, each M1 pin with one access point, 0 router violations
====================================  ================================================================================

9. Floorplan check
==================

The floorplan check holds a placed database and the flow's settings to the targets below, and
fails on any miss. CI runs it on the global placement, and a planted copy with one macro moved,
turned and taken off its tracks shows that it fails.

==========================  =====================================================================
Item                        Target
==========================  =====================================================================
Outline                     Height to width 4:3 within 0.1%, die origin at 0
Utilization                 52% at the floorplan checkpoint within 1 point, taps counted
Macros                      Ten, each inside the core, on the manufacturing grid, pins on M4
                            tracks, in its column and orientation (column W MY, the rest R0)
Keep-outs                   A halo of at least 2 um on each macro, no instance inside any halo
Pins                        Every signal pin on its edge, bus bit i level on both edges, rising
                            with i, M4 for even and M6 for odd bits
Routing layers              Signals M2 to M7, clocks within M2 to M7, pins within M2 to M7
Pass-through ranks          2,176 flops in their strips within two rows of their bit's height,
                            the first rank at x3 or stronger
Scan flops                  Every flop but the synchronizer stages a scan flop on ``scan_en``
Scan chains                 Before stitching every SI tied low, after it nine chains from
                            ``scan_in[k]`` to ``scan_out[k]``, every scan flop but the spares on
                            one, within 10%
==========================  =====================================================================

9.1 Pins and outline of release 1.2
-----------------------------------

Every pin must stay at its release 1.2 place and layer, and the die at 151.47 x 201.96 um.
``tests/cases/pins/release_1_2_pins.txt`` lists the die area and every pin shape of release
1.2 (commit 9b12b39, run signoff-9), read from its ``6_final.def`` by
``scripts/pin_list.tcl``: name, direction, use, layer, absolute rectangle, place and
orientation, in DEF units. ``make check-pins`` compares the final DEF (or ``CHECK_DEF``) with
the list and fails on a missing, added or changed pin, which it names, or on a changed die
area. It runs with the own checks of sign-off. ``make test-check-pins`` runs in CI on the DEF
of the global placement, since the pins and the die are set at the floorplan. That DEF must
pass, and three copies of it must fail: one with ``ahb_hsel`` moved 0.192 um, one with
``bus_in_data[5]`` on M4 instead of M6, and one with the die a row taller.

The check passed on the release 1.2 final DEF and on the DEF of its global placement
(2,534 pins, 2,567 shapes), and each of the three copies of either failed with the planted
pin or the outline named.
