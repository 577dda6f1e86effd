=====================================================
eco-2: final step stopped on a point with extension
=====================================================

With the fixes of eco-1 the route step wrote the 36 routed nets, 7,884 opcode lines with 123
patches, in 2 min 3 s at 3.7 GB. The final step reads ``eco_edit.odb`` and encodes each wire
again with the wire encoder. It stopped at the first point with an explicit extension::

    Error: leave_record.tcl, 522 Wrong number or type of arguments for overloaded function
    'dbWireEncoder_addPoint'.
      Possible C/C++ prototypes are:
        odb::dbWireEncoder::addPoint(int,int,uint32_t)
        odb::dbWireEncoder::addPoint(int,int)
        odb::dbWireEncoder::addPoint(int,int,int,uint32_t)
        odb::dbWireEncoder::addPoint(int,int,int)

A probe showed that the three-argument call takes the third argument as the extension (the
decoder reads ``POINT_EXT 200 100 0`` back), while four arguments match no prototype. The
step now passes three. The 23 points with an extension in this routing all have 0.

Not reached: timing and sign-off.
