Burst-end remedy in the model
=============================

Review finding P11 is the one known functional defect of release 3.0:
noise-free six-tap bursts are decided wrong at right-half symbols 142 to 144
in 3 of 1,000 bursts of the late profile and 1 of 1,000 of the equal profile
(``check_model.py --edge-rate``, seed 31), at 4 and 8 states alike. The
continuation past sample 147 leaves out g_4 x(144) + g_5 x(143) in sample 148
and g_5 x(144) in sample 149, and the backward recursion spreads that error
over u_R(141) to u_R(149) before the trellis has decided those symbols. The
fix was planned as a functional ECO on release 3.0's routed database
(release 3.1). This record gives the remedy that the model chose, its cost
in RTL and in the layout, and the outcome: no form of the remedy that the
review accepts fits the ECO's cell and latency budgets, so it waits for a
new RTL release. The model, its check
and README changes are eco/model.patch, applied by ``make eco-model-check``,
which runs the patched check.

Remedy
------

The known tail moves to the observation side. Its response is taken off
whitened samples 145 to 147, the samples past 147 are zero, and the right
half's tail steps add nothing to the metric. The autocorrelation of the data
symbols then differs from the stationary one only in the corner of x(143)
and x(144), by the squares of g_4 and g_5, the square of g_5 and conj(g_4) g_5, which the
whitener's cross-product steps already form. Rows 139 to 144 get their own
factor rows from the first six columns of the Cholesky of that truncated
matrix, run from x(144) backwards in the engine's arithmetic. Each end row
has its own root, six taps with their rotated tables, and five recursive
coefficients. The right half's recursion starts at n = 144. The
continuation, u_R(148) and u_R(149), the three step-144 tables, the tail
cross term and the trellis's edge table are removed.

The remedy is not exact in the strict sense. The truncated Cholesky
converges to the stationary factor only geometrically, so a mismatch is left
where row 140 meets the end rows. In a float study of 200 late-profile draws
the worst deviation from the converged factor, in phi LSB, for rows 0 to 7
from the end was 272, 202, 91, 93, 63, 44, 23 and 29 with the tail on the
observation side, and 415, 411, 355, 304, 260, 123, 110 and 77 with the tail
among the unknowns. Moving the tail therefore needs fewer rows, as review
row E1 expected, but not two.

Rows needed
-----------

Bursts with a symbol error in 1,000 noise-free six-tap draws at 4 states:

========= ============ ============ ============ ============ ============ ============
end rows  late, 31     equal, 31    late, 32     equal, 32    late, 33     equal, 33
========= ============ ============ ============ ============ ============ ============
0         211          not run      not run      not run      not run      not run
1         18           not run      not run      not run      not run      not run
2         4            0            9            not run      not run      not run
3         0            1            2            not run      not run      not run
4         0            0            0            0            0            0
5         0            0            0            0            0            0
6         0            0            not run      not run      not run      not run
========= ============ ============ ============ ============ ============ ============

Four end rows (141 to 144) were the fewest without an error on 6,000 draws,
and three rows fail equal-profile burst 775 of seed 31 at symbols 141, 143
and 144. The design review of the specification's revision then found a
channel that four rows do not serve (review finding B1, doc/design_review.rst):
one whitened component with taps 128, 0, 0, 0, 128 and -255. On 12
noise-free bursts from seed 1 the bit-exact model gives:

============================== ============ ============
model                          4 states     8 states
============================== ============ ============
release 3.0                    7 of 12      not run
four end rows                  10 of 12     10 of 12
six end rows                   0 of 12      0 of 12
============================== ============ ============

The entries are bursts with a symbol error, at symbols 134 to 144. The model
therefore takes six end rows (139 to 144), and the patched check runs these
12 bursts at both state counts.

Acceptance
----------

Patched model, six end rows (``make eco-model-check``, 54 s, and
``check_model.py --edge-rate`` in the patched copy, 110 s):

================================================ ================ ================
check                                            4 states         8 states
================================================ ================ ================
edge-rate draw, late, seed 31, bursts with error 0 of 1,000       0 of 1,000
edge-rate draw, equal, seed 31                   0 of 1,000       0 of 1,000
review burst P1                                  right            right
review burst P11 (late, seed 15, burst 7)        right            right
review channel B1, 12 bursts with error          0                0
ensemble 8PSK symbol errors                      126 of 2,784     126 of 2,784
ensemble GMSK symbol errors                      0 of 2,784       0 of 2,784
every noise-free check                           pass             pass
================================================ ================ ================

Release 3.0 gives 127 of 2,784 on the 8PSK ensemble and decides P11 wrong.
The patched check passes 3,654 items. Its new checks were seen to fail on
release 3.0's arithmetic (P11 at both state counts, the end-row residual
ratio of 5.33 and 2.32 against 1.5, and 3 and 1 bursts in the draw), on the
patched model with the stationary taps in the end rows (P1, P11, residual,
and the end rows' float comparison off by up to 678,623 LSB), with three
end rows (equal burst 775), and with four end rows (channel B1, 10 of 12 at
both state counts). With six rows the largest residual on the sent path at
the end rows is 125 on the late profile, against 254 with four.

P1's whitened taps and the symbols x(143) = 5 and x(144) = 1 are those of
the review. Its other data symbols were not recorded there and are drawn
from seed 1; without the step-144 tables release 3.0 decides 143 and 144
wrong on that burst, as the review reported.

Cost before RTL
---------------

The model's choice of four rows was first costed from release 3.0's
synthesis by sub-block (runs/synthesis.rst) and from register bits:

=============================================================== ======================
item                                                            cells
=============================================================== ======================
four sets of six taps and their rotated tables, 4 x 950         +3,800
four sets of five recursive coefficients, 4 x 619               +2,476
four 24-bit roots                                               about +340
tap select by step, the recursion's coefficient and gain select about +1,000 to +2,000
prefilter's edge terms (u_148, u_149, edge operands)            -1,140
trellis edge table, 704 register bits                           about -2,500
prefilter's right Y edge registers, Y(148) to Y(152)            about -830
total, one reciprocal square root                               about +3,100 to +4,100
second reciprocal square root, if taken                         +1,377
=============================================================== ======================

The budget is about 5,000 cells added, with removed cells credited. On the
specification's estimate of 56 cycles a row and 37 a root, the four end
roots between the stationary ones put y_5 at about cycle 406 of the front
pass, against 331 in release 3.0, and the latency at about 1,485 cycles.

RTL attempts
------------

The specification was revised for four end rows and an RTL written to it,
twice. Both RTLs were bit-exact to the patched model of four rows in every
run of the testbench at 4 states and in the 8-state run, on cases written by
that model. The first put the end roots into the stationary chain's idle
root time, the left half of the filter pass first so that the right half
needs the end rows only from tick 139, the rotated tables into the
prefilter, and a tap register into the trellis. The engine issues its words
in order and is busy through most of the stationary chain, so each end word
between stationary words delayed y_5 almost cycle for cycle, and the root
unit's idle time was not the limit. The second runs the engine's second
program as two streams, the stationary one first and the end stream in its
waits, with a sequencer that issues a scale in one cycle, and replaces the
first attempt's shifters over the tap and coefficient tables by plain
multiplexers. The end chain of four rows is 172 products on the one
multiplier.

=============================================== ============ =========== ===========
figure                                          release 3.0  first RTL   second RTL
=============================================== ============ =========== ===========
last sample to last soft value, workload run    1,413        1,624       1,455
y_5, cycles into the front pass                 331          503         322
filter pass, from the whitener's end            333          559         394
interval, bursts back to back                   1,160        1,448       1,233
block cells at synthesis (flow's count)         135,304      144,096     139,283
prefilter                                       33,504       38,683      38,363
factorizer                                      16,341       18,721      18,923
trellis                                         46,065       47,401      42,644
whitener                                        21,070       21,024      21,153
=============================================== ============ =========== ===========

The second RTL meets the budgets with four end rows: 45 cycles under the
latency limit and +3,979 cells, within the run-to-run spread of about 1,300
cells that its trial syntheses showed. It does not serve channel B1, on
which four rows decide 10 of 12 bursts wrong. Six end rows need the end
chain's six columns down to its row 10: 310 products on the multiplier
instead of 172, and twelve roots. On a cycle model of the second RTL's
engine, which reproduces its 1,455 cycles, the best of four placements of
the end roots completes the end rows at tick 357 of the filter pass, for a
latency of about 1,612 cycles; with the multiplier busy in every cycle after
y_5 the latency could not fall under about 1,546. The end coefficients
formed outside the engine and a second multiplier together would give about
1,486, and the multiplier alone costs about 5,700 cells. Scaled from the
second RTL's synthesis by sub-block, six end rows cost about +8,100 cells.
No RTL of six rows was written. None of these RTLs is in the repository.

ECO trial
---------

The ECO stage (flow/eco_diff.py, flow/functional_eco.tcl) was run on the
second RTL of four rows, to see the layout that such an ECO gives. The
patched synthesis changed the function of 1,961 register and macro inputs,
mostly in the prefilter, the factorizer and the trellis, whose logic
synthesis rebuilt: 28,607 cells were added (2,152 of them registers), 1,231
registers removed and 19,865 cells swept, and only 2,606 existing nets could
be reused. With the new cells spread by the placer among the locked old ones
the layout routed with no DRC violation, and the chains held all 14,271
flops, but after one round of repair setup stood at -3.03 ns (worst paths
into the new end-tap registers, behind up to five hold delay cells) with
4,539 hold buffers and 3,206 cells resized, and utilization rose from 62% to
68%.

The equivalence check then rejected that layout against the patched
synthesis: a net of the removed edge table
(``u_trellis/u_edge_table/entries[331]``) was left without a driver in
logic that the stage had kept,
because the inputs that read it had the same values on all 1,024 random
patterns, the step that selects the table being rare among them. A second
run, which also compared the sources that each net depends on, still reused
old nets of resembling function for new cones, and the check found 268
registers differing. The stage now copies each changed input's whole cone
from the patched netlist and reuses no existing net. Run so, it changed
2,655 inputs, added 63,207 cells and swept 50,440, and the check found 26
registers of the prefilter's recursion history differing: their inputs had
passed as unchanged, with the same values and sources, but differ in rare
control states. That layout missed setup by 14.2 ns. A change of this size
is a new layout, not an ECO, and the stage needs a proof-guided loop (the
registers that the proof names rebuilt, and proved again) before it serves
one. On the one-bit stand-in change it adds 485 cells and is proved equal.

Outcome
-------

No remedy fits the ECO. The four-row remedy, which fits the cell and
latency budgets in its second RTL, does not decide the review's channel B1
right, and there does worse than release 3.0. Six end rows, which decide it
right, need about 1,612 cycles on the one multiplier and about +8,100 cells,
against 1,500 and about 5,000. By the revision's rule a new RTL release is
planned instead of ECO attempts. It keeps the truncated observation and the
six end rows of this model, and needs from the specification, before RTL:

- the end chain's products served at two a cycle (a second multiplier on
  the engine's sequencer) or formed outside the engine, with its line in the
  latency chain counted from the engine's issue order;
- the end rows' taps and coefficients held where they cost less than in
  registers, since the factorizer's F memory has 13 words free;
- a full flow with a new outline at its RTL freeze, since about 20% of the
  block's cells change.

Not checked
-----------

- Six rows rest on 6,000 draws of two synthetic profiles and the 12 bursts
  of one constructed channel; no sweep of channels with most energy in the
  late taps was run.
- The end rows lie within 29.8 LSB of the float Cholesky, against a limit
  of 32.
- The cost and latency of six end rows are estimates from a cycle model of
  the engine and from the second RTL's synthesis; no RTL of six rows was
  written.
- The ECO trial was one round; its timing was not taken further.
