============================================
mutants-1: mutant baseline on the Yosys form
============================================

The first mutant check stopped before any mutant::

    error run: with no mutant on, run test=workload of ccr_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL 4940.964 ns workload: unexpected beat lanes 1111 ...

The plain RTL passed every run. Keeping ``ccr_membership`` out of the draw made the baseline
pass, and the two simulations matched up to the first join, where the QP-map word stayed 0
in the Yosys form. The entry edit ``word_q[16 * qp_q[1:0] +: 16] <= new_entry`` becomes a
mask and an indexed select with a negative base in the Yosys form, and Verilator 5.046
returns the entry at offset 0 for every such base. Every join to entries 1 to 3 of a word was
lost there.

The edit now merges four fixed 16-bit fields under a one-hot select, with the same function.
The same check then passed (run in ``build/mutfix/so3``, later again in CI form):

==========================  ===============  ===============
Figure                      Before           After
==========================  ===============  ===============
Baseline                    fails            passes
Mutants caught, all         not run          27 of 30
Mutants caught, control     not run          19 of 20
Coverage, lines / branches  99.7% / 99.5%    99.7% / 99.0%
==========================  ===============  ===============

A frozen round-robin pointer in the engine survived the first draw. A timer flood at the end
of the ``scanner`` run now catches it. The four survivors left are listed in the
verification document.
