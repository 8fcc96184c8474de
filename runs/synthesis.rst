First synthesis
===============

The full RTL at 8 states was synthesized flat at the slow corner
(1.08 V, 125 C) with the technology LEF read, every register kept and the
clock at 6.41 ns. The first run (commit ab965cf with the first trellis) gave
160,524 cells and missed the clock by 1.15 ns by the tool's layout estimate,
on a path inside the trellis matched filter (``taps`` to ``partial``). The
matched filter was pipelined further and the state units reworked, which gave
the counts below (flow synthesis of commit d483a9c).

=============== ========= =========
unit            cells     share
=============== ========= =========
u_trellis       93,892    63%
u_whitener      24,721    17%
u_estimator     13,609    9%
u_factorizer    12,566    8%
u_traceback     2,243     2%
u_registers     1,059     1%
u_ingest        842       1%
top             63
total           148,995
=============== ========= =========

Registers number 12,207. The area is 2.48 mm2 with the SRAMs (0.565 mm2).

Decision
--------

The count is 42% over the requirements' 105,000. The trellis alone is 94,000
cells: each state unit computes 64 saturated branch metrics a step (about
7,800 cells a unit) and the matched filter forms twelve complex products a
step (about 26,000 cells). The requirements' figure for 4 states, about 40% of
the cells fewer, would give about 89,000, which is nearer 105,000. Only the
8-state trellis is implemented, so ``TRELLIS_STATES`` stays 8, the planned
size in the specification is corrected to 150,000, and the 4-state trellis is
listed as open (signoff/pending, ``trellis_states``). The size check allows
210,000 cells.

Not checked here: timing with wires (see placement.rst).

The 4-state derivative
----------------------

The first synthesis of the whole block at 4 states, with the direct metric in
its residual form and the prefilter, ran on the integrated RTL before the
prefilter's and the whitener's pipelines were deepened for timing (flow
synthesis, the same settings as above). The RTL that landed was synthesized
again; its figures are in the runs table.

=============== ========= ========= =====================
unit            cells     share     release 1.0 (172,097)
=============== ========= ========= =====================
u_prefilter     61,113    37%       none
u_trellis       41,417    25%       115,129
u_whitener      30,241    19%       26,226
u_estimator     13,757    8%        14,006
u_factorizer    12,424    8%        13,095
u_traceback     2,057     1%        2,263
u_registers     1,059     1%        1,062
u_ingest        847       1%        854
top             164
total           163,079
=============== ========= ========= =====================

Registers number 14,423, and the area is 2,713,551 um2 with the SRAMs.
Synthesis's layout estimate missed the clock by 0.69 ns, on a path in the
prefilter's recursion.

The 4-state trellis takes 41,417 cells, near the 46,000 that the plan
expected and 36% of the 8-state trellis of release 1.0. The block as a whole
is 5% smaller than release 1.0, because the prefilter, which the 8-state
design did not have, takes 61,113 cells for its matched filter at the
whitener's rate, its recursion of six complex products a sample and its
Cholesky engine, where the plan had estimated 10,000 to 20,000. The block is
therefore still off the requirements' 105,000; the specification corrects the
planned size to about 165,000 with this reason, and nothing was padded or
cut. The first RTL of the derivative, at wider formats and with the expanded
metric, was far larger (runs/derivative_trial.rst).
