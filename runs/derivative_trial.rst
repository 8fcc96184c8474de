First RTL of the 4-state derivative
===================================

The first RTL of the 4-state derivative implemented the direct metric as the
specification then stated it: taps of 16 bits, filtered samples of 18 bits,
recursive coefficients of 19 bits, and each branch metric formed from 21
coordinate terms (six per-step correlations of the filtered sample with the
taps and fifteen per-burst pair tables) plus the sample's energy. It was
written for the model of commit 237b227 and did not land; this record keeps
what it showed. Nothing of it is on main.

Function
--------

The prefilter (with the whitener's changes) and the trellis with its
traceback were each checked bit for bit against the model in unit testbenches
of their own, and then together in the block's testbench.

================================================ ===============================
check                                            result
================================================ ===============================
prefilter and whitener, 102 bursts (case sets,   every W word, taps, coefficients,
ensemble, noise-free, extremes), one at a time,  pair tables and energy equal to
back to back, and with a reset at a random       the model; five seeded faults
point of each burst                              caught
trellis and traceback, 17 bursts at 4 states and 2,074 of 2,074 step words and
17 at 8 states, with backpressure and bursts     1,972 of 1,972 soft values equal
back to back                                     at each state count; a flipped
                                                 bit caught
block testbench, 12 runs at 4 states             12 of 12 passed
workload run, last sample to last soft value     1,431 cycles (limit 1,500)
throughput run, mean interval between bursts     579 cycles (limit 3,000)
8-state run (top parameter changed by hand)      passed, 464 beats
================================================ ===============================

The prefilter took 290 cycles from the whitener's end to the trellis's start:
its Cholesky ran beside the whitener's sample pass, and its recursion took
one slot every two cycles over 132 slots.

Size
----

Each unit was synthesized alone at the slow corner with the project's
synthesis settings.

================================ ============ ========== ========================
unit                             cells        registers  timing estimate
================================ ============ ========== ========================
trellis at 4 states              206,866      7,030      misses 6.41 ns by 0.30 ns
  front end (six products)       52,360
  each state unit                about 35,000
trellis at 8 states              789,600      14,546     misses by 1.61 ns
prefilter                        85,841       6,261      misses by 0.45 ns
================================ ============ ========== ========================

With the rest of the block (about 55,000 cells) the derivative would have
been near 340,000 cells, twice release 1.0 and beyond the 210,000 that the
size check allows. The plan had estimated the trellis at about 46,000 and the
prefilter at 10,000 to 20,000.

Cause
-----

In the expanded form, every branch metric sums 21 table terms whose values
are far larger than the metric itself and cancel one another, so each sum
needs about 21 bits, and each state unit kept about 120 such adders for its
four candidate predecessors and the steps computed ahead. The front end formed
six full-width complex products a step with their rotations. In the
prefilter, six 19 by 18 bit complex products in the recursion, 24 products in
the matched filter, eight 25 by 13 bit products in the Cholesky and the
16-bit products of the pair tables made up most of the cells.

Decision
--------

The model (commit 262c64d) now forms the branch metric as the rounded square
of the path's complex residual, the filtered sample less the taps rotated by
the path's symbols, taken from per-burst tables. Only residual parts below
about 1,620 need their exact square, because a larger one clamps the metric.
The taps were narrowed to 11 bits, the filtered samples to 13 and the
coefficients to 15. On the model's ensemble the 8PSK error count moved from
125 to 127 of 2,784, and every noise-free check still passes. The prefilter
is to time-share its multipliers. The next RTL is written for that model, and
its synthesis decides the planned size.

Not checked
-----------

Nothing of this RTL was placed, routed, checked for equivalence, scan or hold,
or simulated at gate level.
