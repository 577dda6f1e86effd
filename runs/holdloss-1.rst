===========================================
holdloss-1: hold lost after global routing
===========================================

Run signoff-6 ended with hold +2.0 ps at FF against the +3 ps aimed at. This run measured,
endpoint by endpoint, how much hold slack each view of the flow gives away to sign-off, to
set the hold margin of the global-route repairs and the hold threshold of the ECO from a
measurement. ``make hold-loss`` (scripts/hold_loss.tcl, commit 13221c6) read the databases
of signoff-6 (build f7, commit c100ef3) and the parasitics of its sign-off run. It ran 28
timing sessions, four at a time on one thread each, and a report, in 3.6 minutes. No
database was changed.

1. Views
========

Each view gives the worst hold slack of every endpoint, in the functional and the shift
mode. The views below are timed one corner a session, as sign-off times them, and each reads
its parasitics before the SDC, which picks the reference register of the port delays.

=========  ===============  =======================================================
View       Database         Parasitics
=========  ===============  =======================================================
grt        5_grt.odb        tree stage, then estimated on the global routes
cells      5_grt.odb        sign-off extraction
eco        6_final.odb      the ECO's own extraction (5_route.spef)
final      6_final.odb      sign-off extraction
=========  ===============  =======================================================

Two more views time SS and FF in one session, as the stages do: ``grt_stage`` as the
global-route stage times it, and ``eco_stage`` as the ECO times it. Their reference register
is the one nearest the mean at both corners, so their port paths differ from the
one-corner views. The views reproduce the figures of the stages and of sign-off::

    hold_loss: final FF func, 16362 endpoints, worst 1.99 ps
    hold_loss: final TT func, 16362 endpoints, worst 11.86 ps
    hold_loss: final SS func, 16362 endpoints, worst 20.28 ps
    hold_loss: eco_stage FF func, 16362 endpoints, worst 1.75 ps

Sign-off read +1.99, +11.86 and +20.28 ps, and the ECO's last step read 1.8 ps. Away from
the corridor, ``grt_stage`` reads ``rank1_q[5]/D`` at 10.00 ps and ``lookup_bytes_q[17]/SI``
at 10.07 ps at FF, as the global-route report. The corridor nets got straight guides after
the last timing of that stage, and 296 of their pins have no route in those guides, so
their global-route figures are not those that the repair saw. Every endpoint whose sign-off
path crosses a corridor net is left out (two at FF in each mode).

2. Loss
=======

The loss of an endpoint is its slack in a view less its slack in sign-off. The table below
gives it over the endpoints with less than 30 ps of hold slack in sign-off, functional mode.
The rows ``grt - cells`` and ``cells - final`` split the loss into detailed routing (same
cells) and the ECO's threshold swaps (same parasitics).

======  ===================  =========  =====  =====  =====  =====
Corner  Loss                 Endpoints  Mean   p99    p99.9  Worst
======  ===================  =========  =====  =====  =====  =====
SS      grt_stage - final    12         16.08  24.93  24.93  24.93
SS      grt - cells          12         8.13   24.24  24.24  24.24
SS      cells - final        12         8.10   25.93  25.93  25.93
SS      eco_stage - final    12         0.02   0.23   0.23   0.23
TT      grt - final          662        2.33   17.44  24.09  24.09
TT      eco - final          662        0.00   0.00   0.00   0.00
FF      grt_stage - final    7,115      0.13   9.00   14.88  20.17
FF      grt - final          7,115      0.48   9.01   14.88  20.17
FF      grt - cells          7,115      0.37   6.11   14.69  20.17
FF      cells - final        7,115      0.11   7.00   10.70  13.17
FF      eco - final          7,115      0.00   0.00   0.00   0.00
FF      eco_stage - final    7,115      -0.03  0.00   0.00   0.00
======  ===================  =========  =====  =====  =====  =====

In the shift mode at FF, 2,473 endpoints lie under 30 ps, with a loss of 6.42 ps at the 99th
percentile and 12.70 ps at worst (``grt_stage``). No endpoint of the shift mode is under
30 ps at SS.

The ECO's extraction is the sign-off extraction. Its SPEF differs only in the filler names
and in the masters of the swapped cells, and the ``eco`` view equals sign-off to 0.01 ps at
every endpoint. The ECO's own two-corner session reads at most 0.54 ps less than sign-off at
FF, on paths from the AHB-Lite inputs, and 0.23 ps more on one SS endpoint at +20.3 ps.

Global routing gives away up to 20 ps. Its estimate carries more wire capacitance than the
extraction, so the data paths are slower at global route and hold reads better. The path
that ended at +2.0 ps shows it. The table below compares its one-corner global-route view
with sign-off at FF, with times after the clock arrival of the reference register.

=====================================  ============  ========
Item                                   Global route  Sign-off
=====================================  ============  ========
Load of ``scan_in_buffer_1/Y``         10.87 fF      5.68 fF
Delay of ``scan_in_buffer_1``          19.00 ps      16.06 ps
Slew at ``rank1_q[193]/SI``            51.92 ps      25.18 ps
Data arrival                           55.20 ps      44.15 ps
Capture clock arrival                  29.05 ps      30.48 ps
Library hold time                      1.38 ps       3.68 ps
Slack                                  16.77 ps      1.99 ps
=====================================  ============  ========

In the stage's own view the same endpoint reads 14.15 ps, so it lost 12.16 ps. The other
endpoint under +3 ps, ``u_command_buffer.u_macro/wdata_in[17]``, read 13.44 ps at global
route and lost 11.95 ps to routing. The ECO then gave 1.39 ps back by slowing one cell on
the path to RVT, to 2.88 ps.

3. Margins
==========

Each margin is the +3 ps aim plus the loss of the stage's own view at a quantile, rounded up
to 1 ps. It is taken at FF, where the margins reach the endpoints. At SS the 12 endpoints
under 30 ps read 22.0 to 53.2 ps at global route, and no margin under 22 ps lifts any of
them. The table below gives the candidates from the report.

=============================  ========  =====  ======  ==========================
Margin                         Quantile  Loss   Margin  Endpoints with more loss
=============================  ========  =====  ======  ==========================
Global route, hold repairs     99%       9.00   12 ps   70
Global route, hold repairs     99.9%     14.88  18 ps   7
Global route, hold repairs     100%      20.17  24 ps   0
ECO, hold threshold            99.9%     0.00   3 ps    0
=============================  ========  =====  ======  ==========================

The 99.9th percentile is proposed for both, which gives **18 ps** at global route (now
10 ps) and **3 ps** in the ECO (now 5 ps). The 99th percentile leaves out both endpoints
that missed the aim in signoff-6, which lost 12.16 and 10.56 ps. The seven endpoints
that the 99.9th percentile leaves out read 20.4 to 45.2 ps at global route, above the
margin, and ended at +4.3 ps or more in sign-off. The worst loss would lift 3,497 endpoints
at FF for none gained.

The report also estimates, for each margin, how many endpoints the repair would lift and how
many would still end below +3 ps, if each lifted endpoint lost what it lost in signoff-6.
At FF it read::

    corner margin  lifted  short
    FF         12     207      2
    FF         14     567      1
    FF         16    1069      0
    FF         18    1558      0
    FF         24    3497      0

At 18 ps, 1,558 endpoints are lifted and none ends short. The ECO can reach its threshold
only where a path has an LVT cell to slow, so the margin at global route must carry the
paths with none, as the one that ended at +2.0 ps.

4. Bad inputs
=============

The target stops when an input is missing, and the report stops when a view lacks an
endpoint that sign-off times. With an empty folder for the sign-off parasitics, and with
``rank1_q[193]/SI`` taken out of one view, they read::

    hold-loss: FAIL, .../none/SS.spef is missing
    Error: hold_loss.tcl, 225 hold_loss: u_passthru.rank1_q[193]$_DFF_P_/SI has no hold slack in grt_stage or final at FF in func mode

5. Not checked
==============

- No build ran with the new margins. The hold buffers that 18 ps adds, their routes and
  their cost in setup slack (+26.1 ps at SS in signoff-6) are not known.
- The loss of the corridor endpoints is not measured, because their global routes were
  replaced. Both at FF read more than 28 ps in sign-off.
- The shift-mode rows cover 7,975 endpoints, while sign-off times 16,371 in that mode. The
  kit's sequential Liberty gives the clock-gate arcs a ``when`` condition that the flow's
  timer applies in the shift mode, and the copy that sign-off reads has none. A session of
  the final view at FF with that copy timed 8,396 further endpoints, none under 3.3 ps.
  Each that the functional mode times has at least its functional slack there, and the
  other five are scan outputs at 63.9 ps or more. The functional mode gives the same slack
  with either copy at every endpoint and corner. The flow's shift-mode stages read the same
  Liberty as this run, so their hold repair sees the smaller set.
- The global-route stage never times TT, so the TT rows use the one-corner views only.
