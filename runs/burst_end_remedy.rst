Burst-end remedy in the model
=============================

Review finding P11 is the one known functional defect of release 3.0:
noise-free six-tap bursts are decided wrong at right-half symbols 142 to 144
in 3 of 1,000 bursts of the late profile and 1 of 1,000 of the equal profile
(``check_model.py --edge-rate``, seed 31), at 4 and 8 states alike. The
continuation past sample 147 leaves out g_4 x(144) + g_5 x(143) in sample 148
and g_5 x(144) in sample 149, and the backward recursion spreads that error
over u_R(141) to u_R(149) before the trellis has decided those symbols. The
fix reaches the block as a functional ECO on release 3.0's routed database
(release 3.1). This record gives the remedy that the model chose, before any
RTL. The model, its check and README changes are eco/model.patch, applied
by ``make eco-model-check``, which runs the patched check.

Remedy
------

The known tail moves to the observation side. Its response is taken off
whitened samples 145 to 147, the samples past 147 are zero, and the right
half's tail steps add nothing to the metric. The autocorrelation of the data
symbols then differs from the stationary one only in the corner of x(143)
and x(144), by the squares of g_4 and g_5, the square of g_5 and conj(g_4) g_5, which the
whitener's cross-product steps already form. Rows 141 to 144 get their own
factor rows from the first four columns of the Cholesky of that truncated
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

Four end rows (141 to 144) are the fewest without an error on 6,000 draws.
Three rows fail equal-profile burst 775 of seed 31 at symbols 141, 143 and
144.

Acceptance
----------

Patched model, four end rows (``make eco-model-check``, 48 s, and
``check_model.py --edge-rate`` in the patched copy, 96 s):

================================================ ================ ================
check                                            4 states         8 states
================================================ ================ ================
edge-rate draw, late, seed 31, bursts with error 0 of 1,000       0 of 1,000
edge-rate draw, equal, seed 31                   0 of 1,000       0 of 1,000
review burst P1                                  right            right
review burst P11 (late, seed 15, burst 7)        right            right
ensemble 8PSK symbol errors                      126 of 2,784     126 of 2,784
ensemble GMSK symbol errors                      0 of 2,784       0 of 2,784
every noise-free check                           pass             pass
================================================ ================ ================

Release 3.0 gives 127 of 2,784 on the 8PSK ensemble and decides P11 wrong.
The patched check passes 3,332 items. Its new checks were seen to fail on
release 3.0's arithmetic (P11 at both state counts, the end-row residual
ratio of 5.33 and 2.32 against 1.5, and 3 and 1 bursts in the draw), on the
patched model with the stationary taps in the end rows (P1, P11, residual,
and the end rows' float comparison off by up to 678,623 LSB), and with three
end rows (equal burst 775).

P1's whitened taps and the symbols x(143) = 5 and x(144) = 1 are those of
the review. Its other data symbols were not recorded there and are drawn
from seed 1; without the step-144 tables release 3.0 decides 143 and 144
wrong on that burst, as the review reported.

Cost
----

The figures are estimates from release 3.0's synthesis by sub-block
(runs/synthesis.rst) and from register bits. Nothing of the remedy has been
synthesized yet.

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

The budget is about 5,000 cells added, with removed cells credited. The
end chain adds about 224 real products and four roots on the factorizer's
engine, against about 40 products of the step-144 tables that it removes.

Latency
-------

The end rows' roots are needed before the filter pass, because the right
half's recursion starts at n = 144 and its slot q needs end root q. On the
specification's estimate of 56 cycles a row and 37 a root, one root unit
with the end roots between the stationary ones puts them at cycles 91, 165,
239 and 313 of the front pass and y_5 at about 406, against the budget of
355 and the bound of 368 that the specification derives from the stage
budgets. Each end root takes 18 cycles more than the gap of the stationary
chain that it fills, 72 in all, so on the frozen RTL's measured y_5 of 331
and latency of 1,413 the latency would come to about 1,485 cycles against
the 1,500 limit. The two figures differ because the bound of 368 counts the
estimator and factorizer stage at its budget of 459 cycles, where the RTL
measures 408. With a second root unit the end roots end near 54, 110, 166
and 222 and y_5 stays near 336, less the multiplier's contention, which
was not modelled. Review row E2 keeps a second root unit out of the budget.
The schedule of the end chain is fixed in the specification's revision and
measured on the patched RTL.

Not checked
-----------

- Four rows rest on 6,000 draws of two synthetic profiles. The worst
  residual on the sent path at the end rows is still 254 on the late
  profile, against 115 in the middle rows.
- The end rows lie within 29.8 LSB of the float Cholesky, against a limit
  of 32.
- No cell or cycle figure above has been synthesized or simulated.
- The state units switch tap tables at steps 141 to 144, which touches the
  survivor to branch-metric path (+0.260 ns in release 3.0's loop report).
