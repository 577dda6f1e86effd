==========================================
Samtsel-CCR integration notes
==========================================

1. Block
========

``samtsel_ccr`` is one hardened block of the NIC's transmit path, with ten SRAM macros
inside, in ASAP7 on the restricted libraries. It is delivered as the views below, all built
from the routed database by this repository. The interface specification defines the ports,
registers and reset behaviour. Figures in this document come from run signoff-13 (commit
30ce380), the signed-off build of release 1.6 (revision D), unless the text names
another run.

=========================  =====================================  ===========================
View                       File (``build/samtsel_ccr/views``)     Make target
=========================  =====================================  ===========================
Layout                     ``samtsel_ccr.gds``                    ``make views``
Abstract                   ``samtsel_ccr.lef``                    ``make views``
Timing model, late         ``samtsel_ccr_<corner>.lib``           ``make views``
Timing model, early        ``samtsel_ccr_<corner>_early.lib``     ``make views``
Netlist                    ``samtsel_ccr.v``                      ``make views``
Parasitics, SS TT FF       ``samtsel_ccr_<corner>.spef``          ``make views``
Constraints, by mode       ``samtsel_ccr_<mode>.sdc``             ``make views``
Netlist with supplies      ``samtsel_ccr_power.v``                ``make views``
Read-back comparison       ``../reports/check_views.txt``         ``make check-views``
=========================  =====================================  ===========================

2. Outline and pins
===================

The outline is a rectangle, 4:3 taller than wide, fixed at RTL freeze.

=====================  =============================================
Figure                 Value
=====================  =============================================
Die                    151.47 x 201.96 um (30,591 um2), origin at 0
Core                   149.31 x 199.80 um, 1.08 um inside the die
Signal layers          M2 to M7 (pins on M4, M5, M6 and M7)
Supply layers          M8 and M9, block pins on M9
=====================  =============================================

The pins stand on the edges below. Bus bit ``i`` (``bus_*_data[i]`` for i below 1,024 and
``bus_*_side[i-1024]`` above) enters on the west edge and leaves on the east edge at the same
height, bit 0 at the south. Even bits are on M4 and odd bits on M6. The bits share the core
height, except for power bands of 2.8 um every 12.96 um, so neighbouring bits stand about
0.17 um apart. The other pins stand at least 0.192 um apart on M5 (north and south edges)
and M7.

==========  =====================================================================
Edge        Ports
==========  =====================================================================
West        ``bus_in_data``, ``bus_in_side``
East        ``bus_out_data``, ``bus_out_side``
North       Clocks and resets (east end of channel 1), ``evt_*``, ``mbr_*``, ``ahb_*``
South       ``rate_*`` (channel 2), ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
==========  =====================================================================

The LEF abstract was compared pin by pin with the final layout (``make check-views``).

3. Supply
=========

``VDD`` and ``VSS`` are block pins on M9 straps, 2.0 um wide, every 8.64 um on each net, with
the two nets 4.32 um apart. The chip's grid connects to these straps. The static drop
analysis assumed the chip's supply bumps on a 50 um grid for each net, the ``VSS`` grid offset
by half a pitch, each bump a 16 um pad that feeds the straps of its net under it at points
2 um apart (``signoff/samtsel_ccr.sources.toml``, generated from the grid by
``scripts/power_sources.tcl``). The static drop limit of 3% on each net belongs wholly to this
block, since nothing below it is hardened. A chip that places its bumps otherwise must run
the analysis again with its own sources.

=====================  ==================
Figure                 Value
=====================  ==================
Worst drop on VDD      2.69% (18.8 mV), at the event buffer
Worst drop on VSS      2.61% (18.2 mV), by the south-west corner
=====================  ==================

4. Clocks
=========

``core_clk`` (1.176 ns, 850 MHz) and ``fabric_clk`` (2.5 ns, 400 MHz) are asynchronous to
each other. Both enter on the north edge. The port budgets of section 5 count from the mean
clock arrival at the block's registers, so the chip's tree must deliver the block's clock
pin so that this mean falls where the chip's own registers expect it. The insertion delay
from the clock pin to the registers' mean, and the largest distance of a register on a port
path from that mean, are given below for the functional mode.

================  ======  ==============  ==============================
Clock             Corner  Mean arrival    Port registers, farthest from
                          at registers    the mean
================  ======  ==============  ==============================
``core_clk``      SS      387.5 ps        49.8 ps (2,411 registers)
``core_clk``      TT      286.0 ps        34.2 ps
``core_clk``      FF      229.5 ps        30.6 ps
``fabric_clk``    SS      258.2 ps        37.7 ps (367 registers)
``fabric_clk``    TT      188.7 ps        26.6 ps
``fabric_clk``    FF      150.3 ps        20.3 ps
================  ======  ==============  ==============================

The sign-off limit of that distance is 58.8 ps for ``core_clk`` and 125 ps for ``fabric_clk``
(5% of the period). The registers at the ports and the SRAM clocks stand apart from the mean
on purpose, to trade setup slack for hold (specification, section 7.1). The clock report of
the final layout (``make clock-report``) gives the spread of each group, as below.

===========================================  ==================  ==================
Registers                                    SS                  FF
===========================================  ==================  ==================
First pass-through rank (1,088)              -49.8 to -5.0 ps    -25.9 to +1.7 ps
Second pass-through rank (1,088)             +16.0 to +35.3 ps   +11.9 to +30.6 ps
Other port registers of ``core_clk`` (235)   -43.6 to +25.5 ps   -23.9 to +13.3 ps
SRAM and register-file clock pins            -70.3 to -31.9 ps   -40.4 to -15.9 ps
===========================================  ==================  ==================

The clocked registers are balanced only inside the block. Each clock port is assumed to be
driven like every other input, by a ``BUFx2_ASAP7_75t_R``, and each output to drive 5 fF.

The hand-off SDC of each mode is written at the slow corner with these references resolved:
every port delay names the register clock pin whose arrival equals the registers' mean
(``-reference_pin``), so it reads into a fresh session with the netlist and libraries alone.

5. Port budgets
===============

Each input and output has the budget below outside the block, counted from the mean clock
arrival of its clock at the block's registers. The least input and output delay is 0.

====================================  ===========  ===========  ===============
Interface                             Clock        Functional   Scan shift
====================================  ===========  ===========  ===============
Pass-through bus, in and out          core_clk     530 ps       2.5 ns
Events and membership commands        core_clk     470 ps       2.5 ns
Rate output                           core_clk     590 ps       2.5 ns
AHB-Lite slave                        fabric_clk   1.0 ns       2.5 ns
====================================  ===========  ===========  ===============

Each corner (SS, TT and FF) has a late and an early Liberty model of the functional mode,
which are read together, the late one for max and the early one for min analysis::

    read_liberty -corner SS -max samtsel_ccr_SS.lib
    read_liberty -corner SS -min samtsel_ccr_SS_early.lib

The two models hold the same arcs. The late model gives the setup constraints and the latest
clock-to-output delays, and the early model gives the hold constraints and the earliest
clock-to-output delays, so hold at the chip level is checked through the models. Neither
model carries port delays, port loads, drivers or derates, since the chip sets its own. The
resets ``core_rst_n`` and ``fabric_rst_n`` have setup arcs alone, since the block has no hold
or removal check on them.

The read-back check times 31 sampled ports through the models in a wrapper and compares them
with flat timing of the final layout at the same corner. The bounds and the largest
differences (model less flat) are given below.

=========================  ======  ==============  ===========================
Arc                        Model   Bound           Largest difference SS/TT/FF
=========================  ======  ==============  ===========================
Setup constraint           late    -1 to +1 ps     0.0 / 0.0 / 0.0 ps
Clock to output            late    -8 to +1 ps     -4.5 / -4.0 / -3.5 ps
Hold constraint            early   -1 to +1 ps     0.0 / 0.0 / 0.0 ps
Clock to output            early   -8 to +1 ps     -4.6 / -4.0 / -3.5 ps
=========================  ======  ==============  ===========================

The models leave out the resistance of the output port net, so their clock-to-output delays
are early by up to 4.6 ps at SS. A setup check through an output
is optimistic by that amount, and a hold check is pessimistic by it.

6. Resets
=========

Each reset must be held low for at least 40 ns with both clocks running (16 fabric cycles,
34 core cycles). The two resets may be asserted and released in any order. Both are
asserted asynchronously and released through a two-flop synchronizer. ``evt_ready``,
``mbr_ready`` and ``rate_valid`` are low from the moment ``core_rst_n`` asserts. After
``core_rst_n`` rises the core clears its tables in 256 cycles and waits for the parameter
set that the fabric side sends again, and ``evt_ready`` and ``mbr_ready`` rise after both.

The AHB-Lite slave takes an address phase at every fabric edge with ``ahb_hready`` high,
also while its logic is in reset, and its logic leaves reset at the second fabric edge after
``fabric_rst_n`` rises. A master may start a transfer in the first fabric cycle after
``fabric_rst_n`` rises, on any bus. Counting fabric edges from the first after the release,
a transfer taken at edge 1 or 2 waits until edge 3 and completes at edge 4 with its effect,
and transfers from edge 3 on have no wait state. A transfer whose address phase comes while
``fabric_rst_n`` is low ends four edges later with the two-cycle ERROR response and no
effect, so it holds the bus for at most four cycles, however long the reset.

``ahb_hreadyout`` and ``ahb_hresp`` change only at ``fabric_clk`` edges, never at the
assertion of ``fabric_rst_n``. Outside a data phase of this slave they read 1 and 0, during
the reset too. A master that is reset with the bus drives IDLE through the reset and sees no
wait state and no ERROR from the slave, whether the slave is alone on its bus
(``ahb_hready`` wired to ``ahb_hreadyout``) or not. A reset asserted during a data phase
leaves the response that the slave has given. A write in its data phase without wait state
at that moment therefore completes OKAY but has no effect, since the reset returns every
register to its reset value. Interface specification section 8.3 gives the response cycle by
cycle.

The two response registers are cleared to OKAY at every fabric edge in reset at which
neither that edge nor the four before it selected the slave (interface specification,
section 8.1). Where the response is already OKAY, as it is in every state that the slave can
reach, this changes nothing. It gives a known response after power-up in either wiring of
interface specification section 2.4. In a four-state simulation with the bus idle through a
reset, ``ahb_hreadyout`` reads 1 and ``ahb_hresp`` 0 from the fifth fabric edge of the reset
on, with ``ahb_hready`` wired to ``ahb_hreadyout`` or driven by a bus multiplexor.

After a fabric reset software reads ``STATUS`` until ``ind_busy`` is low before it writes
``IND_CTRL``, because a write while ``ind_busy`` is set starts nothing and sets
``ind_error``. With no indirect operation outstanding in the core, ``ind_busy`` is already
low in a read taken at edge 1 (interface specification, section 5.3).

The release of ``fabric_rst_n`` must meet its setup time to ``fabric_clk`` for a transfer at
the first edge to complete OKAY. A release inside that window can give that transfer the
ERROR response instead, never OKAY without its effect.

7. Test
=======

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns
(100 MHz). ``test_mode`` routes each raw reset around its synchronizer. The nine chains run
from ``scan_in[k]`` to ``scan_out[k]``. Each link from a flop to the next inverts the shifted
bit, because the ASAP7 scan flops have only an inverted output, and so does the last link to
``scan_out``. ``scan_out`` is ANDed with ``scan_en`` and is low in functional mode. The
synchronizer stages are not on a chain.

The chains are listed below, with the level that ``scan_out`` shows against the bit that
entered at ``scan_in``.

=======  ============  =======  ===============
Chain    Clock         Flops    ``scan_out``
=======  ============  =======  ===============
0        core_clk      829      Inverted
1        core_clk      829      Inverted
2        core_clk      829      Inverted
3        core_clk      828      In phase
4        core_clk      829      Inverted
5        core_clk      828      In phase
6        core_clk      829      Inverted
7        core_clk      836      In phase
8        fabric_clk    809      Inverted
All                    7,446
=======  ============  =======  ===============

A shift of every chain through the final netlist (``make scanshift``) found no mismatch in
2,556 shift cycles.

8. Power
========

The power on the sustained workload of the testbench (425 M record updates per second) at the
typical corner is given below. The macros' share is their stated power, so the figure is an
estimate. The spare cells are counted, and the decap, which has no Liberty view, is not.

================================  ==========
Figure                            Value
================================  ==========
Total                             63.57 mW
Macros (stated)                   39.68 mW
Clock network                     7.28 mW
Leakage                           1.32 mW
================================  ==========

9. ECO readiness
================

The routed layout is prepared for a functional change made in the metal layers alone. It
holds islands of spare cells, whose inputs are tied and outputs open, and decap in the free
sites where current is switched. The rest of the free sites hold plain fill. The floorplan
document (sections 7 and 8) derives both.

9.1 Spare islands
-----------------

The 26 islands stand in both channels and both port strips, so that every placed logic cell
lies within 55 um of an island's centre, the reach of the weakest x1 spare at SS within the
slew limit with 60 ps to spare. Every spare is an RVT cell of the approved list. The two kinds
of island hold the cells below.

===========================  ==============  ============
Cell (``_ASAP7_75t_R``)      Channel island  Strip island
===========================  ==============  ============
``SDFHx1``                   4               2
``INVx1``                    3               2
``INVx2``                    1               0
``BUFx2``                    2               1
``NAND2x1``                  4               2
``NOR2x1``                   3               1
``AOI21x1``, ``OAI21x1``     2 each          0
``AOI22x1``                  2               2
``OAI22x1``                  1               1
``XOR2x1``                   1               0
``XNOR2x1``                  3               1
``AND4x1``                   2               1
``OR4x1``                    1               0
``TIEHIx1``, ``TIELOx1``     1 each          1 each
===========================  ==============  ============

Islands ``i00`` to ``i03`` stand in the west strip, ``i04`` to ``i15`` in channel 1,
``i16`` to ``i21`` in channel 2 and ``i22`` to ``i25`` in the east strip, 714 cells in all
(88 flops, 574 gates, 52 ties). No spare is in use, and the placed logic cell farthest from
an island lies 32.7 um from its centre (``make spare-report``).

9.2 Finding and connecting the spares
-------------------------------------

Every spare is named ``spare_<island>_<cell>_<n>``, for example ``spare_i07_nand2_1``, and
its island's ties ``spare_<island>_tiehi`` and ``spare_<island>_tielo`` drive the nets
``spare_<island>_tie_high`` and ``spare_<island>_tie_low``. A query such as
``get_cells spare_i07_*`` in the timer, or a name match over the database's instances, finds
an island. ``make spare-report`` lists each island with its place, its cells by type and the
free sites around it, the spares in use with their nets and the spares left by island and
type, and checks the largest distance.

A spare gate has every input on its island's tie net, its output unconnected, and
dont_touch set, as do the ties and tie nets. NOR, OR and OAI gates are tied high and the others
low, which turns off the series stack of the first stage. A change that uses a gate moves its
inputs from the tie net to the new logic and connects its output. OpenROAD refuses to move a
pin of a dont_touch cell or on a dont_touch net (ODB-0370, ODB-0372), so the change clears
dont_touch on the spare and its tie net first, and sets it again on the tie net afterwards.

A spare flop (``SDFHx1``) takes its clock from a leaf of the ``core_clk`` tree like any
register, so a change that uses one needs no clock change, and its arrival is within the
tree's spread. Its D, SI and SE are on the island's low tie net and its QN is open. The spare
flops stand outside the nine scan chains (section 7). A change that uses one and wants it
scanned moves one SI link of a chain to it and ties its SE to the scan-enable net of its
neighbours. Spare flops are not dont_touch, because a dont_touch flop cannot join the clock
tree.

9.3 Decap
---------

Decap cells (``DECAPx1`` to ``DECAPx10``, RVT) stand beside the clock-tree buffers and
clock gates, beside the two pass-through ranks, and on the pin edge of each macro. They are
placed before detailed routing, because their M1 shapes must be there before any wire is
drawn, and are FIXED. The netlist view leaves them out, as it leaves out fill and taps, and
the netlist with supplies holds them. The count and area by region are given below.

==========================  ========  ===========
Region                      Cells     Area (um2)
==========================  ========  ===========
Clock tree and gates        10,061    1,376.35
Pass-through ranks          1,154     167.41
Macro pin edges             3,670     614.98
Total                       14,885    2,158.74
==========================  ========  ===========

The kit gives the decap cells no Liberty view, so neither the capacitance that they add nor
their leakage is in the power and drop figures, and the dynamic drop is not analysed.

9.4 Views
---------

The netlist view holds every spare cell with its master, and the netlist with supplies every
spare and decap cell. ``make check-views`` compares both with the final database and fails
on a missing or changed cell.

10. Revision register
=====================

Revision B (release 1.4) adds a read-only register that gives the revision of the layout.
Software reads it with a word read at bring-up. The ID register keeps its value.

========  ==========  ======  ==========================================  ==========
Address   Name        Access  Fields                                      Value
========  ==========  ======  ==========================================  ==========
0x008     REVISION    RO      [7:4] layout, [3:0] metal, [31:8] read 0    0x000000D0
========  ==========  ======  ==========================================  ==========

The same read gives the results below on the releases of the block. Releases 1.0 to 1.3
have no register at 0x008, so the read gets the two-cycle ERROR response and changes nothing
(interface specification, section 5.1). Those releases are told apart by the probe of section 11.1.

====================================  ======================================
Release                               Read of 0x008
====================================  ======================================
1.0, 1.1, 1.2 and 1.3                 ERROR response
1.4 (revision B)                      0x000000B0
Metal-only revision of revision B     0xB0 with the changed bits inverted
1.5 (revision C)                      0x000000C0
Metal-only revision of revision C     0xC0 with the changed bits inverted
1.6 (revision D)                      0x000000D0
Metal-only revision of revision D     0xD0 with the changed bits inverted
====================================  ======================================

10.1 Tie cells
--------------

Each bit of the register is driven by a tie cell of its own, ``TIEHIx1_ASAP7_75t_R`` for a
bit that reads 1 and ``TIELOx1_ASAP7_75t_R`` for a bit that reads 0. The cell of bit ``i`` is
``u_ahb_regs.g_revision_bit[i].u_tie.g_high.u_cell`` for a 1 and
``u_ahb_regs.g_revision_bit[i].u_tie.g_low.u_cell`` for a 0. Its output net goes to the
read logic of the register block alone. The cells of the value 0xD0 are listed below.

=====  =====  ===========
Bit    Value  Cell
=====  =====  ===========
7      1      ``TIEHIx1``
6      1      ``TIEHIx1``
5      0      ``TIELOx1``
4      1      ``TIEHIx1``
3      0      ``TIELOx1``
2      0      ``TIELOx1``
1      0      ``TIELOx1``
0      0      ``TIELOx1``
=====  =====  ===========

The eight cells stand in free sites beside one spare island, the island nearest the centre of
their loads, and are FIRM and dont_touch, so that no repair or resizing moves, replaces or
removes them. They are not spares and count in none of the spare figures of section 9.
``make spare-report`` names their island and gives, for each cell, its distance from the
island's centre (at most 10 um), its distance from the island's spare tie of the other
value, its pin layer and the layers of its routed net. They stand beside island i12 in
channel 1, at 1.40 to 1.53 um from its centre and 1.03 to 3.02 um from its spare tie of the
other value.

10.2 Changing a bit in the metal layers
---------------------------------------

A metal-only revision inverts a bit by moving the load pin of the bit's net from the bit's
own tie cell to the island's spare tie of the other value. For bit ``i`` of island ``iNN``
the steps are as follows.

1. Clear dont_touch on the spare tie net, ``spare_iNN_tie_high`` for a bit that reads 0 and
   ``spare_iNN_tie_low`` for a bit that reads 1.
2. Disconnect the read-logic pin from the net of the bit's own tie cell and connect it to
   that spare tie net. The bit's own tie cell stays in place with its
   output open.
3. Route the changed net again while every other net is held, and set dont_touch on the
   spare tie net again.

Both tie pins are M1 shapes, reached through VIA12. The wire from the read logic can keep its
path, with only its end at the island redrawn, so the change is in VIA12, M2, VIA23 and M3
within a few microns of the island. No cell is added, removed or moved, and M1, the layers
below it and M4 to M9 keep their shapes. Changing bit 0, for example, gives the value 0xD1.
The nets of bits 2, 3 and 6 also run on M4 on their way to the read logic, those of bits 5
and 7 on M4 and M5, and the other three stay on M1 to M3 (``make spare-report``). No run
has made such a change yet.

10.3 Record writes on revision C and later
------------------------------------------

Revision C and later keep the laps of the two timer stamps in record bits [127:123] (interface
specification, section 6.1). Revision B kept these bits as written and gave them no meaning,
so software written for it may write them as 0. On revision C or D the block then takes both
stamps to lie in lap 0, and the next operation on the record can apply a timer at once
although its stamp is recent, or late although its stamp is old. Such software must be
changed before it runs on revision C or D. Every indirect record write must carry bits [127:123]
as an indirect read of the same record returned them, and must follow that read within the
interval that interface specification section 6.1 gives. Software written so runs unchanged
on revision B, which ignores the bits.

11. Revision 1.3
================

Revision 1.3 rejects a leave whose record field differs from the record that the QP map
names for its QP (interface specification, section 3.2). It is a change in the metal layers
alone on the release 1.2 layout, made from spare cells. Every base cell, the pins, the
outline, the clock tree and the M6 to M9 shapes are those of release 1.2.

11.1 Telling the revisions apart
--------------------------------

The ID register reads ``0x43435231`` in releases 1.0 to 1.3, and no other register of those
releases differs. Revision B and later answer at ``REVISION`` (section 10). The
revision is a property of the die's metal layers and goes with the chip's own revision
information. Software that fills the record field of every leave with the QP's record runs
unchanged on both revisions, since the base revision ignores the field.

Where software must find the revision from the block itself, it can run the following probe
at bring-up, before traffic, on a QP and a record that it does not otherwise use. The probe
sends rate beats for that record, because a join emits rates.

1. Join QP q to record r with weight 1.
2. Leave QP q with record field r XOR 1.
3. Read the counter word (indirect table 4) and the QP-map word of q.

On revision 1.3 ``rejected_commands`` has risen by one and the QP-map entry of q still names
r, so a leave with record field r then removes q. On the base revision the counter is
unchanged and q is no longer mapped.

11.2 Spares used
----------------

The table below lists the spare cells that the change connects on the release 1.2 layout
(run signoff-10). Every other spare kept its tied inputs, so 698 spares in 26 islands
remained there for a later change. ``make spare-report`` lists the spares used and those
left by island and type. Revisions C and D are each a new layout in every layer, and all
714 spares of revision D are unused.

=================  =======  ======  =============  =========================
Cell               Master   Island  Place (um)     Output net
=================  =======  ======  =============  =========================
spare_i13_xnor2_1  XNOR2x1  i13     60.86, 151.60  ``eco_record_match[0]``
spare_i13_xnor2_2  XNOR2x1  i13     60.86, 149.99  ``eco_record_match[1]``
spare_i13_xnor2_3  XNOR2x1  i13     60.86, 151.88  ``eco_record_match[2]``
spare_i13_nand2_1  NAND2x1  i13     61.67, 150.53  ``eco_record_both[3]``
spare_i13_oai21_1  OAI21x1  i13     60.32, 151.60  ``eco_record_match[3]``
spare_i13_nand2_2  NAND2x1  i13     61.67, 151.34  ``eco_record_both[4]``
spare_i13_oai21_2  OAI21x1  i13     60.86, 149.72  ``eco_record_match[4]``
spare_i12_xnor2_1  XNOR2x1  i12     39.58, 151.60  ``eco_record_match[5]``
spare_i12_xnor2_2  XNOR2x1  i12     39.58, 149.99  ``eco_record_match[6]``
spare_i12_xnor2_3  XNOR2x1  i12     39.58, 151.88  ``eco_record_match[7]``
spare_i12_nand2_1  NAND2x1  i12     40.39, 150.53  ``eco_record_both[8]``
spare_i12_oai21_1  OAI21x1  i12     39.04, 151.60  ``eco_record_match[8]``
spare_i13_and4_1   AND4x1   i13     61.37, 150.25  ``eco_record_match_low``
spare_i12_and4_1   AND4x1   i12     40.09, 150.25  ``eco_record_match_high``
spare_i13_and4_2   AND4x1   i13     61.37, 151.60  ``eco_leave_member``
spare_i13_inv_1    INVx1    i13     61.64, 150.25  ``eco_leave_refused``
=================  =======  ======  =============  =========================

11.3 Build and views
--------------------

Release 1.3 is built from its own commit, aa88366, in a clone that stands alone. There
``make signoff`` builds the release 1.2 layout, applies the patches in ``eco/`` to a copy of
the RTL and testbench, synthesises the patched RTL and runs the ECO script on the release 1.2
``6_final.odb``. The script finds the registers and nets by query, picks spares island by
island, nearest first, moves their inputs off the tie nets, and routes the touched nets again
on M2 to M5 while every other net is held. It writes the database, DEF, GDS and views of the
revision under ``build/samtsel_ccr_eco``. Revision B carries the leave rule in its RTL, and
make at the revision B commit no longer builds the revision 1.3 layout.

12. Estimates and open items
============================

Every macro has only a typical Liberty view, so its timing carries a 10% derate at every
corner and every timing figure that rests on a macro is an estimate. The macro power and the
drop analysis use the stated macro power (1.5 mW for a 256x128 macro, 0.8 mW for a smaller
one).

Revision D (release 1.6) is signed off. Run signoff-13 ended SIGNOFF PASS with 27 checks
passed and ``signoff/pending`` empty, and every own check of ``make signoff`` passed. The
worst setup slack is +15.3 ps at SS in the functional mode and +311.5 ps in shift mode, where
the reset inputs keep their one-period bound. The worst hold slack is +7.1 ps at FF, on the
scan link from ``u_engine.member_write_q[67]`` to a splitter update entry. The worst signal
slew is 289.1 ps at SS and 295.3 ps at FF (limit 320 ps), and the worst clock-pin slew is
23.5 ps at TT (limit 60 ps). The pass-through wires reach 189.8 ps at their worst load at SS,
and none of their 3,270 loads is over 260 ps.

Release 1.2 had its worst signal slew (317.5 ps) and its worst shift-mode path (+38.7 ps)
on nets that global routing took round the north end of column C. Revisions B to D leave
the corridor out of global routing and repair slew after the last global route
(specification, section 12.3). Of the 409 nets outside the corridor that cross column C, 13
cross at its north end and none at its south end. One of them rounds the north end, a leaf
net of the ``core_clk`` tree (2 nets rounded an end in revision C, 3 in revision B and 39 in
release 1.2). Of the 10 reset nets that cross the column, 4 take a gap between macros alone
(2 of them the gap between records 1 and QP map 1), 3 cross over records 1 on M6, 2 cross
at the north end, and 1 crosses both at the north end and through the gap between records 1
and QP map 1. None rounds an end (``make crossing-report`` on ``5_grt.odb``).

The decap has no Liberty view, so its capacitance and leakage are in no figure, and the
dynamic supply drop is not analysed.
