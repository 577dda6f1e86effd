==========================================
place-1 and place-2: placed timing
==========================================

1. place-1
==========

The first placement on the real netlist ended repair with a large miss at SS::

    final |  +0.0% | 369 | 41 | 4 | -666.291 | -19975.9 | -308091.2 | 2930 | ahb_hreadyout

The worst paths started at ``test_mode`` and ``scan_en``. The flow had read the SDC with
both test inputs free, as the scan notes suggest, so they carried a 590 ps input delay at the
functional period. ``test_mode`` selects each raw reset around its synchronizer and so
reaches every synchronous reset and the ready outputs, and ``scan_en`` reaches every SE pin.
Neither input switches at the functional clock. Repair spent itself on these paths, and the
record loop was left at -57.9 ps.

2. Fix
======

The SDC now holds both test inputs by case analysis in every mode (0 in ``func``, 1 in
``shift``), and the flow repairs the shift paths' hold after the clock tree with the
``shift`` mode read. Register paths were not changed.

3. place-2
==========

The clean build of commit 486a3b7 (the CI form, 8 threads) placed and repaired as below.

=================================  ==============  ==============
Figure                             place-1         place-2
=================================  ==============  ==============
Worst setup slack, SS              -666.3 ps       +27.1 ps
Total negative slack, SS           -308,091 ps     0
Record loop, from the macro read   -57.9 ps        +44.5 ps
Record loop, engine registers      not reported    +65.5 ps
Standard cells                     47,224          47,892
Utilization after placement        53%             53.3%
SLVT share                         0.5%            0.0%
=================================  ==============  ==============

The worst register path of place-2 runs in the splitter (``stage_reciprocal_q`` to
``share_q``, +38.0 ps). The trial target, placed slack within 59 ps of the period with the
loop not negative, is met. Parasitics are placement estimates, and the macro views are
typical only with a 10% derate, so these figures are estimates.
