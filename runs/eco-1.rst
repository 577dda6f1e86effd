=================================================
eco-1: first ECO trials, route step stopped twice
=================================================

The ECO script (``eco/leave_record.tcl``, commit b2e21f8 onwards, then edited between the
trials) ran by hand on the final database of run signoff-9, release 1.2, at 4 threads. The
edit step found the registers and nets, picked 13 spares (9 XNOR2, 3 AND4, 1 INV from
islands i12, i13 and i15) and wrote ``eco_edit.odb`` and ``eco_edit.def`` in 6 s::

    leave_record: reject term _54327_, entry valid on _19650_, entry absent on _19651_
    leave_record: 13 spares used, 36 nets touched

The route step reads that DEF in a scratch session, turns the 56,141 other signal nets into
special nets with their shapes as special wires, and routes the 36 touched nets. It stopped
twice, each time after the global route of the touched nets (897 um, 0 overflow).

eco-1a. The detailed router refused its layer options::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers -signal M2-M5`` alone.

eco-1b. The router finished (0 violations after 4 iterations, 1 min 21 s, 3.6 GB peak),
but the step stopped writing the wires out::

    Wrong number of arguments :odb::dbWireDecoder_getRect self deltaX1 deltaY1 deltaX2 deltaY2

The wire decoder of both Tcl and Python bindings gives a patch's opcode but no binding
returns its box. The step now reads the boxes, in order, from the wire's raw words (opcode 14
and its three operands), and takes every other opcode from the decoder.

Not reached in either trial: the final step, timing and sign-off.
