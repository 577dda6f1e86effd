==========================================
Samtsel-CCR integration notes
==========================================

1. Block
========

``samtsel_ccr`` is one hardened block with ten SRAM macros inside. It is delivered as a
routed GDS with its LEF abstract, a Liberty timing view per corner, the final Verilog netlist,
SPEF per corner and the SDC of each mode, all built by ``make views`` from this repository.
Ports, registers and reset behaviour are defined in the interface specification.

2. Outline and pins
===================

The outline is a rectangle 4:3 taller than wide, sized at 52% utilization from the
synthesized netlist. The floorplan document gives the current figures. Pins stand on the
edges below, and bus bit i enters and leaves at the same height, bit 0 at the south.

==========  ==================================================================
Edge        Ports
==========  ==================================================================
West        ``bus_in_data``, ``bus_in_side`` (M4 and M6 in turn)
East        ``bus_out_data``, ``bus_out_side`` (M4 and M6 in turn)
North       clocks, resets, event, membership and AHB-Lite ports
South       rate output, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
==========  ==================================================================

Signals use M2 to M7 inside the block. M8 and M9 carry the supply straps, and the chip's
grid connects to the M9 straps. The static drop limit of 3% per rail belongs wholly to this
level, since no partition below it is hardened.

3. Clocks and resets
====================

``core_clk`` (1.176 ns) and ``fabric_clk`` (2.5 ns) are asynchronous. The port budgets
count from the mean clock arrival at the block's registers: 530 ps for the bus, 470 ps for
the event and membership links, 590 ps for the rate output and 1.0 ns for AHB-Lite, each
given to the outside of the block as input and output delay. The registers on port paths
are balanced to the kit's port-skew window of their mean.

Each reset must be held low for at least 40 ns with both clocks running. A master may start
an AHB-Lite transfer in the first fabric cycle after ``fabric_rst_n`` rises, since the slave
holds ``ahb_hreadyout`` low until it can take the transfer. ``ahb_hready`` must be the bus's
HREADY, which is ``ahb_hreadyout`` when this slave is alone on the bus.

4. Test
=======

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns. The
nine chains run from ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 7 on ``core_clk`` and
chain 8 on ``fabric_clk``. Each link from a flop to the next inverts the shifted bit, because
the ASAP7 scan flops have only an inverted output. ``scan_out`` is ANDed with ``scan_en``
and is low in functional mode. ``test_mode`` routes each raw reset around its synchronizer.
