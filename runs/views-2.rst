==========================================
views-2: early Liberty models
==========================================

The hand-off views were built again from the final database of the signoff-6 layout, with the
flow and checks of commit 4c8fea8. The run was ``make views check-views test-check-views
NUM_THREADS=4`` in a copy of a clean build of commit 46379df, whose layout is that of
signoff-6. Only the views stage reran, since ``flow/views.tcl`` had changed and every earlier
stage kept its content stamp. It took 383 s, of which the nine view sessions took 256 s.

1. Cause
========

``write_timing_model`` (OpenROAD 26Q2) records for each output only the latest arrival from
each clock edge. Its hold constraints do come from the min analysis. With one Liberty model a
corner, the timer at the level above used the late clock-to-output table for min analysis as
well, so a hold check on a path from an output of the block was optimistic. The check of the
signoff-6 views, in the same build before this run, reported::

    note liberty: SS: the model has no early clock-to-output arc, so its early arrival is up to 457.2 ps later than the flat timing's
    note liberty: TT: the model has no early clock-to-output arc, so its early arrival is up to 307.5 ps later than the flat timing's
    note liberty: FF: the model has no early clock-to-output arc, so its early arrival is up to 233.1 ps later than the flat timing's

2. Fix
======

OpenSTA reads a late and an early library for each corner with ``read_liberty -max`` and
``read_liberty -min``, and takes delays and check constraints for min analysis from the
early one. The model session of each corner now also writes ``samtsel_ccr_<corner>_early.lib``.
It is the late model with each clock-to-output table moved by the earliest less the latest
arrival at the port, and each transition table by the earliest less the latest slew, both
taken by the timer in the same session, without port delays, loads, drivers or derates. The
setup and hold constraints are those of the late model. The late models are byte for byte
those written before. The sessions reported::

    views: early model SS, 1269 outputs, clock to output 16.8 to 478.6 ps below the late model
    views: early model TT, 1269 outputs, clock to output 11.5 to 330.0 ps below the late model
    views: early model FF, 1269 outputs, clock to output 8.8 to 249.3 ps below the late model

The transition tables moved by 0.7 ps at most (SS).

The read-back session now reads both models of its corner and times the sample in a wrapper.
An early model that lacks an arc of the late one reads with a warning, and the timer then
falls back to the late arc::

    [WARNING STA-1111] cell samtsel_ccr_SS/samtsel_ccr core_clk -> evt_valid timing group hold not found in cell samtsel_ccr_SS_early/samtsel_ccr.

The comparison was therefore split in three. ``arcs`` requires a read without warning, the same
arcs in both models and every sampled arc of the flat timing in them. ``liberty`` compares the
late figures (setup, clock to output) and ``early`` the early ones (hold, earliest clock to
output), each with its own bounds. The report reads, for SS::

    PASS arcs: SS: late and early models read without warning and hold the same arcs (1222 hold_rising, 2 max_clock_tree_path, 2 min_clock_tree_path, 1269 rising_edge, 1224 setup_rising), and the 220 sampled arcs of the flat timing are all in them
    note arcs: SS: inputs with a setup arc and no hold arc: core_rst_n, fabric_rst_n
    PASS liberty: SS: 110 late arcs (setup and clock to output) as the flat timing, largest difference +0.000 ps on inputs (bounds -1 to +1 ps) and -5.431 ps on outputs (bounds -8 to +1 ps)
    PASS early: SS: 110 early arcs (hold and clock to output early) as the flat timing, largest difference +0.000 ps on inputs (bounds -1 to +1 ps) and -5.432 ps on outputs (bounds -8 to +1 ps)

The SDC has no hold or removal check on the two resets, so their missing hold arcs are
expected. The hold path through the model to ``rate_valid`` at 5.76 fF reads::

       5.94   31.47  556.93  556.93 v u_block/rate_valid (samtsel_ccr)

The flat timing gives 557.25 ps for that arc. The late table, which the timer used for it
before, gives 774.05 ps.

The figures before and after are listed below. A difference is the model's figure less the
flat one.

===========================================  ======================  ==================
Figure                                       Before (signoff-6)      After (views-2)
===========================================  ======================  ==================
Earliest clock to output, SS                 up to +457.2 ps         -5.4 to -0.1 ps
Earliest clock to output, TT                 up to +307.5 ps         -4.3 to -0.1 ps
Earliest clock to output, FF                 up to +233.1 ps         -4.2 to -0.1 ps
Latest clock to output, SS / TT / FF         -5.4 / -4.3 / -4.2 ps   unchanged
Setup and hold constraints                   0.000 ps                0.000 ps
``rate_valid`` fall at 5.76 fF, min, SS      774.05 ps               556.93 ps
Planted views, each failing alone            3                       5
===========================================  ======================  ==================

3. Planted views
================

Two planted views were added, and all five failed their own comparison alone.

=============================================  ===============================================
Planted fault                                  Failure
=============================================  ===============================================
``bus_in_data[0]`` moved north by 0.048 um     ``FAIL lef``, the pin at y 1.200 against 1.152 um
``rate_valid`` late rise at SS times 1.05      ``FAIL liberty``, SS, 839.69 against 799.82 ps
``rate_valid`` early tables at SS made late    ``FAIL early``, SS, fall 763.80 against 546.79 ps
Hold arc of ``evt_valid`` removed, SS early    ``FAIL arcs``, the read warning above and the
                                               arc in the late model alone
``evt_valid`` -max input delay 470 to 490 ps   ``FAIL sdc``, func, port slack 343.1 against
                                               363.1 ps
=============================================  ===============================================

The removed hold arc left every value within its bounds, because the timer fell back to the
late model's arc, whose hold constraint is the same.

4. Not checked
==============

These were not compared or not run:

- the transition tables, pin capacitances and clock-tree arcs of both models, and every port
  outside the sample of 31;
- the early tables away from the port's own load, which assume that the driver's delay
  rises with load as at the latest input slew (the sampled arcs agree with the flat timing
  at 1.44, 5.76 and 23.04 fF);
- a chip-level session with several corners loaded, since each check session reads one;
- models of the shift mode, which are not written;
- the setup arcs of the two resets, which are not in the sample.

``make signoff`` was not run. It now also runs ``make test-check-views``.
