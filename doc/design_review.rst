Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below is a failing case worked through the plan, with the fix that
was made and the test or run that covers it. Findings D1 to D12 are serious,
D13 and D14 minor. Cases R1 to R4 came from a second reading of the plan and
the requirements.

Test names refer to the testbench runs (``+test=NAME``, tb/README.rst), to the
model's self-check (model/check_model.py) and to the flow's reports under
runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The loop in the order select, add, compare tree, select counts about
       6.3 ns of slow-corner cells plus wire, about 7.5 ns with derate,
       against 6.22 ns.
     - serious
     - Each state unit selects its own metric and next eight branch metrics
       with its own winner at the end of a step, so the loop holds only the
       carry-save compare, the winner and the select. Budgeted stage by stage
       in the specification.
     - placed and routed timing at both corners, loop report (runs/)
   * - D2
     - Terms clamped one by one and added inside the loop reach 8,190 or more,
       so candidates compare wrongly in 14-bit modulo arithmetic.
     - serious
     - Every branch metric is complete and saturated to [0, 4095] before the
       loop, and the loop adds only the state metric.
     - ``metrics`` run (case set ``maxmetric``), RTL assertion on the
       candidate spread, spread check in check_model.py
   * - D3
     - The older survivor symbols of q feed a table select, add and
       saturation in one cycle, and a second register stage would cancel the
       wrong symbol.
     - serious
     - The survivor-to-branch-metric path is a loop-class path, budgeted and
       placed with the loop and listed in the loop report.
     - ``metrics`` run (case set ``oldtaps``), loop report
   * - D4
     - With the covariance over symbols n-1 and n the innovation carries the
       5th tap one symbol later, so the whitened channel has 6 taps.
     - serious
     - The whitener keeps the last two rows of the inverse factor and the
       trellis uses six whitened taps per component.
     - ``metrics`` run (case set ``correlated``), check_model.py
   * - D5
     - Back-to-back bursts overrun the single training copy, and a load written
       between bursts reaches a different burst depending on the pacing.
     - serious
     - Ingest holds ``sample_ready`` at the next burst's sample 61 while the
       copy is busy; tag, load and modulation are latched at the first sample.
     - ``throughput`` and ``loadchange`` runs
   * - D6
     - A burst cut short by ``sample_last`` is dropped after the estimator has
       used its training, so later bursts use the wrong channel.
     - serious
     - Each burst gets a commit or discard verdict, and the estimator drops a
       discarded burst's result.
     - ``framing`` run
   * - D7
     - ``cfg_rst_n`` in the capture window tears the crossing data, and after
       ``cfg_rst_n`` alone nothing reloads the clk copy.
     - serious
     - Crossing data waits in holding registers without reset; every value is
       sent again after either reset alone.
     - ``resets`` run (each reset alone in each cycle of a transfer, both
       together, minimum length, reads afterwards)
   * - D8
     - An all-zero burst with load 0, or a rank-one covariance, gives a pivot
       of 0 or below and an undefined reciprocal square root.
     - serious
     - Every pivot is clamped to a floor of 256 (2^-14 of full scale) before
       the root; floored bursts are counted; the load resets to 0x400.
     - ``limits`` run with the floored-pivot counter
   * - D9
     - In GMSK, holding only the branches into the six non-real states lets a
       non-real state win into a real one when both real branches saturate.
     - serious
     - Branches into and out of the six states are held at 4095, and ties go
       to the lower state.
     - ``gmsk`` run, RTL assertion on GMSK survivors, check_model.py
   * - D10
     - 768 branch-metric registers per unit as scan flops exceed the trellis
       region, and a larger region stretches the loop's wire.
     - serious
     - Branch metrics of the next step are computed in the step before and only
       the selected eight per unit are registered; the trellis region is sized
       from its cell area.
     - first placement: trellis region, loop wire delay (runs/)
   * - D11
     - At 4 states the outline is narrower than one SRAM row, and the SRAMs
       total 0.565 mm2, not 0.53.
     - serious
     - The number of states is fixed at the first synthesis, before the
       floorplan.
     - first synthesis cell count by unit (runs/)
   * - D12
     - Sized from the synthesized area, the outline starts near 68% once the
       scan swap adds about 0.22 mm2.
     - serious
     - The outline is sized with every flop at its scan-flop area.
     - floorplan check at placement (utilization)
   * - D13
     - SRAM inputs need 0.9 to 1.05 ns of hold at the slow corner on about 900
       pins.
     - minor
     - Every macro input is driven from a register beside the macro, and hold
       repair adds delay cells along the pin edges.
     - hold at both corners in sign-off
   * - D14
     - ``rst_n`` alone in mid-output ends a burst without ``soft_last``, so a
       decoder framing by ``soft_last`` merges two bursts.
     - minor
     - See R3: ``soft_first`` marks every burst's first beat.
     - ``resets`` run (reset in mid-output)
   * - R1
     - Over a flat channel the left half, run backwards from the midamble in
       the direct (Forney) metric, would see the newest symbol on the weakest
       whitened tap and decide its symbols almost at random, while a matching
       model hides the error.
     - serious
     - The branch metric is the matched-filter (Ungerboeck) form, in which each
       decision collects the energy of all six taps on either half.
       Decisions are also checked against the transmitted symbols. The 4-state
       derivative replaces it by the direct metric after a minimum-phase
       prefilter per half, which puts the channel's energy on the newest
       symbol on either half (V1).
     - check_model.py (case set ``flat``, symbol errors of both halves)
   * - R2
     - One stored metric difference per state cannot give three soft values a
       symbol.
     - serious
     - T0 and T1 form one 128-bit word a step with a 4-bit margin for each of
       the three bits of each state's predecessor.
     - every run compares soft values bit-exact with the model
   * - R3
     - After ``rst_n`` in mid-output, a decoder that drops a burst only when
       the tag changes joins two bursts with the same tag.
     - serious
     - A ``soft_first`` output marks each burst's first beat, and the decoder
       discards an unfinished burst when it sees it.
     - ``resets`` run with identical tags
   * - R4
     - The restart rule after a short burst skips the next good burst.
     - serious
     - After an early ``sample_last`` framing restarts at the next sample;
       only a burst without ``sample_last`` on sample 147 skips samples
       through the next ``sample_last``.
     - ``framing`` run
   * - R5
     - On 8PSK bursts over dispersive channels the matched-filter metric
       leaves the interference of the symbols after each decision in the
       compare, because the state holds one symbol. The model's self-check
       measured a symbol error rate of 0.084 on 48 8PSK bursts at 24 dB SNR
       and 12 dB SIR (delay spread 0.5), and about 35 errors a burst on the
       channel 1, 0.7, 0.5, 0.3, 0.2 at 45 dB; GMSK and two-tap channels give
       none.
     - serious
     - Open in release 1.0. The 4-state derivative takes the direct metric
       after a minimum-phase prefilter per half at both state counts, reviewed
       below (V1).
     - check_model.py prints the rates; listed in signoff/pending

Review of the 4-state revision
------------------------------

The revision that sets the trellis to 4 states was reviewed against the
requirements, the plan and the specification of the 8-state design, with
each case worked by hand from the specification's formulas. V1 and V2 are
serious, V3 moderate. The plan was changed as the fix column gives.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - One whitened component with taps 128, 128, 128, 128, 0, 0, no noise,
       right half, m0 sent and then m4 three times. With the matched-filter
       metric Psi_0 is +256, so B(p, 0) = 2,304 and B(p, 4) = 1,791, and the
       parallel select keeps m4 by a full margin before any compare. The next
       step then takes m6. At 8 states both symbols survive and m0 wins by
       37. Every channel whose later cross-products exceed s0 fails the same
       way, such as (1, 0.7, 0.5, 0.3, 0.2), and so does the right half's
       tail, where z is zero, so that tracing from state 0 no longer fixes
       the tail symbol.
     - serious
     - The direct metric after a minimum-phase prefilter for each half, at 4
       and 8 states. The tail symbols are forced on the last three steps of
       each half.
     - check_model.py: noise-free bursts over the channel set at 4 and 8
       states, decisions against the transmitted symbols on both halves, and
       the dispersive 8PSK rate against the matched-filter figure; ``v1`` run
   * - V2
     - Flat channel with g = 255 and a received point midway between m0 and
       m1 (z = 236 + j98). m1 beats m0 by 1, so d0 is a coin toss, and the
       8-state field is 0 (soft value +1). With the margin of a bit that
       differs between k and k + 4 taken from the parallel select alone, the
       margin is 1,881, the field 15 and the soft value +31, so near the
       nominal level d0 and d1 always read at full confidence.
     - serious
     - For those bits the field is the smaller of the parallel margin, carried
       with the survivor, and the margin over the competing predecessors
       whose symbol differs in that bit. GMSK takes the margin between its
       two states.
     - ``v2`` run (directed: received points on the decision boundaries of
       each bit, soft values against the model and against the expected
       small magnitudes), ``gmsk`` run
   * - V3
     - With a core of 2,260 by 1,510 um and F at (0.30, 0.50), a stack of
       I0/I1 at mid-west (x 0 to 596, y 636 to 874) overlaps F (x 286 to
       1,070, y 723 to 787), and a stack of T0/T1 at mid-east contains the
       centre of the state units' region.
     - moderate
     - F moves to the north-west, beside the factorizer. The region's centre
       and size are stated for each option and checked against every halo
       before global route.
     - floorplan check of the derivative's floorplan, wire share in the loop
       report at placement

Second review of the 4-state revision
-------------------------------------

The revised specification was reviewed again against the requirements. Each
case was worked through the formulas and through a bit-level model of the
prefilter and the 4-state trellis written from the specification text alone.
P10 came from the trial synthesis of the first derivative RTL
(runs/derivative_trial.rst). P1 to P4 and P10 are serious, P5 to P7 and P11
moderate, P8, P9 and P12 minor. P11 came from a larger noise-free draw of the
model after the freeze, and P12 from the testbench at a slow ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Noise-free 8PSK burst, training code 1, whitened taps
       g_0 = (21-41j, -10+34j, -6-30j, 20+145j, 94-126j, -48+250j) and
       g_1 = (2+6j, -7+61j, 46+18j, -101+109j, 73+80j, 248-202j). The
       continuation past sample 147 holds only the tail, so Y(143) to Y(149)
       miss g_4 x(144) + g_5 x(143) and g_5 x(144), and the backward
       recursion carries the error into u_R(142) and earlier. Symbol 143
       (sent 5) is decided 4 and symbol 144 (sent 1) is decided 3, with
       fields up to 15. Of 60 bursts, 14 with a late profile (tap powers 0.09,
       0.25, 0.49, 1, 1, 1) and 1 with an equal profile had errors at 142 to
       144.
     - serious
     - Step 144 of the right half adds three per-burst tables, formed from
       u_R(148), u_R(149), phi, g_4 and g_5, which restore the terms of
       x(143) and x(144) that the continuation and the end of the trellis at
       step 147 leave out. The claim that the continuation alone keeps those
       decisions right was removed.
     - check_model.py, noise-free six-tap whitened channels at 4 states, 60
       bursts each of the late and the equal profile: 0 bursts with a symbol
       error, 14 and 2 without the step-144 tables. The errors of this kind
       that remain are P11.
   * - P2
     - Burst A's last sample at cycle 0, its factorizer from 50 to 460. Burst
       B follows back to back, has its last sample at 148, waits for the
       factorizer until 460 and ends at 1,840, a latency of 1,692 cycles
       against the 1,500 limit. The interface bounded the latency only for
       one burst per 3,000 cycles, which the requirements do not ask.
     - serious
     - Ingest counts the committed bursts that have not yet left the
       factorizer and holds ``sample_ready`` at a burst's first sample while
       that count is not zero. A burst leaves the factorizer at the end of
       the whitener's sample pass, 785 cycles after its last sample, and B's
       first sample waits until then. B then finds the factorizer and every
       later unit free. The rule follows the factorizer itself, not a count
       of cycles. Back to back, no burst took more than 1,417 cycles, and
       the bursts left every 933 cycles, far above one burst per 3,000.
     - ``throughput`` run, which checks the latency of every burst against
       1,500 as well as the interval (1,417 and 933 cycles)
   * - P3
     - In the schedule of P2, A's recursions read g, r, beta and y_5 from
       cycle 790 to 1,090 and its trellis uses phi until 1,240, while B's tap
       pass and Cholesky produce new values from 870 to 1,200. The
       specification gave the W buffer an owner but not these values, so one
       register set would equalize A partly with B's channel.
     - serious
     - The prefilter holds its per-burst outputs (phi and its rotations,
       beta, the step-144 tables and the tag) from the moment it offers the
       burst until the trellis has finished that burst's last step, and
       writes no later burst's results to them before then. The next burst's
       factor work, matched filter and recursion may proceed in working
       registers and the other W buffer. The ownership of W and of the
       outputs is specified under Prefilter.
     - the prefilter's back-to-back unit runs, ``throughput`` run
   * - P4
     - The last step of the survivor path, recomputed from the stated delays,
       came to 5.71 ns, 6.00 ns with the derate against 6.22 ns. The same
       method underestimated the 8-state survivor path of release 1.0 by 0.50
       to 0.77 ns, so the expected slack was -0.28 ns or worse.
     - serious
     - The trellis interleaves the right and left halves slot by slot, so
       each step takes a metric slot (offset subtraction and the eight
       rounded squares, ending in the unit's bundle) and a select slot
       (clamp, parallel pick, candidate sums, compares, one-hot select),
       while one step still finishes every cycle and no path is multicycle.
       Both slots are budgeted in the specification against 5.30 ns. The
       metric slot meets synthesis's estimate at 5.28 ns, and the zero-wire
       slacks are +0.90 ns (metric slot) and +1.03 ns (select slot), beyond
       the 0.70 ns held back for wires.
     - synthesis's estimate and zero-wire timing of the trellis, and the
       wire share in the loop report of the first placed run, with both
       slots listed stage by stage
   * - P5
     - The parallel field P(p, s) needs both clamped parallel metrics. Both
       sums at 4.96 ns, the clamp, a 12-bit difference, the limit to 15, the
       winner select and setup came to 7.66 ns (8.04 ns derated) in one
       cycle, and the budget did not list the path.
     - moderate
     - P(p, s) is first used one step after its branch, so it may be formed
       in a later cycle from held values of D0 and D1, as long as every step
       word stays as defined. The definition stays the clamped difference.
       The trial RTL forms it one step late from held candidates.
     - bit-exact comparison of the soft values with the model in every run,
       loop report
   * - P6
     - On equal-power six-tap channels, the last row of the 6-row Cholesky
       with the load of 1/32 leaves residual interference of up to 0.86 of
       the 8PSK half-distance, against 0.17 with 12 rows and a load of
       1/256.
     - moderate
     - None. On the ensemble, 6 or 12 rows with a load of 1/32 or 1/256 give
       125 to 129 8PSK symbol errors in 2,784, and no noise-free error on the
       six-tap bursts (model/README.rst, measured at the formats before
       P10). 6 rows need the fewest reciprocal square roots.
     - check_model.py, ensemble and six-tap bursts
   * - P7
     - The prefilter's 300 cycles were not derived. Six serial reciprocal
       square roots of about 60 cycles each take about 360 cycles beside a
       sample pass of about 250, and one recursion sample per cycle needs
       about 7.1 ns with the derate, so the single-port W must interleave
       the reads and writes of the halves.
     - moderate
     - The schedule that is built is specified: the matched filter on the
       whitener's writes with Y stored in the free W cycles, the Cholesky
       beside the sample pass on one complex multiplier and a reciprocal
       square root, the recursion at one slot every two cycles over 132
       slots on three complex units, and the tables formed while it runs.
     - workload run: 287 cycles from the whitener's end to the trellis's
       start, latency 1,417 cycles
   * - P8
     - After ``cfg_rst_n`` alone in mid-input, the release table raised
       ``sample_ready`` only when no burst was in flight. The burst in ingest
       is in flight and cannot finish without it.
     - minor
     - ``sample_ready`` rises on the same count, subject only to ingest's
       holds, and the stalled burst continues.
     - ``resets`` run (each reset alone while a burst is input); a directed
       case at samples 30 and 61 that checks the edge is not yet in it
   * - P9
     - 160 ns is 24.96 clk periods, so a 160-ns pulse holds 24 or 25 rising
       clk edges, not 25 as the specification stated.
     - minor
     - The specification gives 8 cfg_clk cycles, which hold at least 24
       rising clk edges. Nothing in the clk domain needs more than the edges
       of its synchronizer.
     - ``resets`` run (160-ns pulses at random phases)
   * - P10
     - Trial synthesis of the first derivative RTL, with the expanded direct
       metric at the formats then specified: trellis 206,866 cells at 4
       states (front end 52,360, each state unit about 35,000) and 789,600 at
       8 states, prefilter 85,841, against the planned 46,000 and 10,000 to
       20,000. The block would come to about 340,000 cells, beyond the
       210,000 of the size check and beyond what the sign-off machine takes.
     - serious
     - The taps were narrowed to 11 bits, the filtered samples to 13 and the
       recursive coefficients to 15, and each path's branch metric is the
       rounded square of its complex residual in place of the 21 expanded
       terms, in the model and in the specification. The residual form
       rounds differently, so the model's rates were measured again (127
       8PSK errors in 2,784, 125 before). In the RTL the trellis came from
       206,866 to 41,417 cells and the prefilter, whose multipliers are now
       time-shared, from 85,841 to 61,113. The first synthesis of the whole
       block at 4 states gave 163,079 cells, 14,423 of them registers, and
       2,713,551 um2 with the SRAMs. That is still off the requirements'
       105,000 but within the size check's 210,000, and the planned size was
       corrected to about 165,000 cells.
     - synthesis cell count by unit of the whole block
   * - P11
     - Noise-free six-tap burst of check_model.py's late profile, seed 15,
       burst 7. Symbol 144 (sent 1) is decided 0 at 4 and at 8 states,
       although the sent sequence leaves a squared error of 41 on the
       burst's own 148 samples against 37,598 for the decided one. The
       continuation past sample 147 still leaves out g_4 x(144) + g_5
       x(143) and g_5 x(144), and the backward recursion spreads that error
       over u_R(141) to u_R(149), as residuals of up to 338 on the sent path
       against about 40 elsewhere. The step-144 tables restore only rows 148
       and 149, and rows 141 to 143 depend on x(143) and x(144) before the
       trellis reaches them. The sent path meets tail state 0 at step 145
       13 metric units behind the decided one, and would have led by 60 at
       step 147. In 1,000 bursts each, 3 of the late profile and 1 of the
       equal profile have one or two errors at symbols 142 to 144, the same
       bursts at 4 and at 8 states. With the true samples past the burst
       every such burst is decided right, so the cause is the prefilter's
       handling of the burst's end, in the model and the RTL alike, and not
       the 4-state search.
     - moderate
     - None in releases 2.0 and 3.0, whose model check keeps the draw as a
       listed miss. Release 4.0 factors the truncated observation at the
       burst's end, with the known tail on the observation side and six
       end rows of their own factor (Review of the burst-end remedy, E1 to
       E4 and B1, and Review of release 4.0). The remedy did not fit as an
       ECO on release 3.0 (runs/burst_end_remedy.rst).
     - ``make model-check``: the burst decided right at 4 and 8 states,
       and the edge-rate draw (1,000 bursts of each profile, seed 31) with
       no error at 4 states; ``check_model.py --edge-rate`` at 4 and 8
       states
   * - P12
     - ``clk`` at 30 ns, slower than ``cfg_clk``. Both resets are released at
       258.39 ns. The third cfg_clk edge is at 306.6 ns and the second clk
       edge at 315 ns, so the clk side of the register crossing is still in
       reset when the reload request rises, and ``sample_ready`` rises after
       405 ns. The interface specification counted three clk edges from the
       third cfg_clk edge, which gives 375 ns. The testbench's resets run
       failed at this order of edges (10 of 108 releases over its seeds at
       30 and 23 ns) and passed at 6.41 ns, where the order never occurs.
     - minor
     - The specification counts the three clk edges from the later of the
       third cfg_clk edge and the second clk edge. The RTL is unchanged.
     - ``resets`` run at 30 ns in ``make bench-slow-clk``, with a seed that
       has releases in both orders

Review of the area revision
---------------------------

The revision that takes area out of the prefilter and the whitener was
reviewed twice, each time against the requirements and the plan alone, with
each case worked from the plan's own figures. A1 to A3 came from the first
reading, before any RTL of the revision, and A4 to A10 from the second,
which read the revised plan while its RTL was being written. A1, A2, A4 and A5 are
serious, A3, A6 and A9 moderate, A7, A8 and A10 minor. The plan was changed
as the fix column gives, and the RTL was checked against it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Filtering the left half in the front pass. y_5 comes from a strictly
       serial pivot chain (six reciprocal square roots of 37 cycles each),
       about 300 cycles into the front pass, where 66 slots would need it by
       about 149. The W port already carries 127 whitener writes and 122 Y
       writes in the pass's 289 cycles, and the recursion's units form taps
       0 to 2 on every stream cycle. The filter pass keeps its 132 slots, so
       fewer recursion products (two complex units, 3 cycles a slot) give
       396 cycles against 264 and a latency of 1,549.
     - serious
     - Direction withdrawn. The recursion keeps three complex products a
       cycle, and both halves stay in the filter pass.
     - ``workload`` run (latency at most 1,500: 1,413 on the frozen RTL,
       71f2015) and ``make stage-latency`` for the chain by stage
   * - A2
     - Shared engine under backpressure. Bursts X, Y, Z, A, B back to back
       with ``soft_ready`` low: Z's trellis waits, A's filter pass waits, A
       has left the factorizer at 785, so B is accepted over 786 to 933 and
       factored over about 1,230 to 1,379. When ``soft_ready`` rises A's
       filter pass starts near 1,248, and its step-144 table jobs, which need
       u_R(148) and u_R(149), fall inside B's Cholesky. Without arbitration
       B's G or A's tables are corrupted.
     - serious
     - A burst counts as in the factorizer until its last engine job ends,
       and ingest holds the next burst's first sample until then.
     - ``make bench-backpressure`` (16 bursts back to back with
       ``soft_ready`` held low past the point where the next burst would be
       factored, every beat bit-exact): passes on the frozen RTL, and fails
       on a copy of ingest without the factorizer's hold
   * - A3
     - The first targets (prefilter 20,000, whitener 22,000, block 125,000)
       do not add up. The prefilter rows that no direction removes sum to
       13,238, taps 0 to 2 need three complex products at the whitener's
       pace, and without A1's direction the prefilter lands near 33,000. The
       whitener without its cross-products is 21,283 before the serial
       multiply-accumulate and its eleven 23-bit accumulators.
     - moderate
     - Targets from a sub-block budget per direction: prefilter 33,000,
       whitener 23,000, block 135,000. Further sources were examined and
       are listed with their findings (matched-filter taps 3 to 5, the
       whitener's third multiplier and rounding, the factorizer's and the
       estimator's datapaths).
     - cells by unit and by sub-block of the flow synthesis at RTL freeze
       (runs/synthesis.rst): block 135,304 and prefilter 33,504, over their
       targets of 135,000 and 33,000, whitener 21,070 under its 23,000
   * - A4
     - The outline was fixed at release 2.0 for a placed area of 3,010,595
       um2 in a core of 4,856,329 um2 (61.99%). The revision takes about
       29,000 cells out. At release 2.0's mean of 15.2 um2 a cell the placed
       area falls to about 2,566,000 um2, 52.8% of the core, and any mean
       above 8.3 um2 a cell puts it under the floorplan check's 57% floor.
     - serious
     - The outline, macro positions, region, pin spans, strap offsets and
       clock distances are derived again by the plan's rule from the placed
       area of the revision's frozen RTL, and the Floorplan section is
       replaced from the new floorplan.
     - floorplan check at placement on the new outline: 60.6%, within the
       band of 57% to 67% (runs/area_pass.rst)
   * - A5
     - T_0 = shat_0 + rnd(shat_0, 5) reaches 2,162,687, over the 22 bits
       signed that the plan gave it. Taps g_0,0 = 180 and g_0,1 = 17 + 5j,
       the others zero, give s0 = 32,714, r = 6 and T_0 = 2,159,124, which
       22 bits read as -2,035,180. y_0 is then 2^23, every L saturates, and
       every soft value of the burst is wrong. T_0 reaches 2^21 from
       s0 / 2^r of about 496.5 up.
     - serious
     - T_0 is 22 bits unsigned (23 signed), and the load path carries it
       unsigned in 24 bits into the pivot sum. T_l stays 22 bits signed.
     - the locked case sets: 4 of their 51 committed bursts lie in the
       range (``workload`` burst 5, ``framing`` burst 1, ``flat`` burst 7,
       ``maxmetric`` burst 3, s0 / 2^r from 497.65 to 509.38), in the
       ``workload``, ``throughput``, ``framing`` and ``metrics`` runs. With
       T_0 wrapped to 22 bits signed the model changes 113 to 116 of the
       116 soft values of each.
   * - A6
     - The second program forms beta_1 to beta_5, f_0, phi and A_k[1] right
       after y_5 and waits for nothing else. Under the backpressure case of
       the plan, A's y_5 is known at 4,353 and its phi and A_k[1] would be
       written by about 4,400, while Z's set must stay valid through Z's
       trellis at 7,001 to 7,134. Z is then decoded with A's taps.
     - moderate
     - The engine waits for the filter pass to start after beta_5 and before
       its first write to the per-burst set. The filter pass starts only
       when the engine has reached that wait.
     - ``make bench-backpressure`` (Z's soft values bit-exact behind the
       hold)
   * - A7
     - The plan let the prefilter take r with g at the start of the front
       pass, but r is known only with s0. Burst Z with r = 6 followed by A
       with r = 12 would give A's Yhat and X_pair Z's scale.
     - minor
     - The prefilter and the factorizer take r with s0, 8 cycles into the
       front pass. Nothing needs r before the filter pass, because the
       matched filter stores Y.
     - ``workload`` and ``throughput`` runs (bursts of different r back to
       back, bit-exact)
   * - A8
     - The rounder's shifts (9, 15, 16, 22, 27, r - 1) leave out the 12 of
       phi and the 11-bit and 15-bit saturations, and the list claimed to
       cover both programs.
     - minor
     - The rounder takes 9, 15, 16, 22, 27 and r, or none, and the first
       part of X_pair is formed with r on twice or four times the operand.
       The prefilter's write port forms phi's rnd(f, 12) and sat11 and
       beta's sat15, and the load path forms T_0's rnd(shat_0, 5).
     - bit-exact soft values in every run of the locked testbench
   * - A9
     - The unit budgets sum to 134,919, 28% above the requirements' plan of
       about 105,000 cells, and the plan named no limit that the 135,000
       answers to.
     - moderate
     - The Size section states the deviation (about 30,000 cells) and what
       limits it: the latency, which keeps the recursion's three complex
       units, the matched filter's own multipliers and the separate
       estimator and factorizer, and the trellis loop, which keeps the four
       state units. The size check's 210,000 remains the sign-off limit.
     - cells by unit of the flow synthesis at RTL freeze (runs/synthesis.rst):
       135,304 (141,025 at the first synthesis of the revised RTL)
   * - A10
     - Small figures: the interval with y_5 at its release 2.0 time is 1,081
       cycles, not 1,075. u_R(148) exists at tick 18, not 16. The tail cross
       term's F write and the root of row 0's F round trip did not follow
       the plan's own rules. The A1 latency and the cycles the latency leaves
       still rested on release 2.0 timing.
     - minor
     - Figures corrected. The lags and the tail cross term are not stored in
       F, and T_0 goes from the whitener's register into the pivot sum. The
       A1 latency is about 1,545 and the free cycles 87 on the first RTL of
       the revision. Every beta_k is held before the filter pass starts.
     - ``throughput`` run for the interval (1,160 cycles on the frozen
       RTL), ``make stage-latency`` for the chain

Review of the burst-end remedy
------------------------------

The remedy for finding P11 was planned as a functional ECO on release 3.0
(release 3.1). The plan's revision was read once against the requirements
alone, with each case worked from the block specification's figures (E1 to
E4, all serious). The specification's revision for the remedy, written
after the model had chosen four end rows, was then given with the
requirements to one fresh reviewer, who worked its formulas, schedule and
budgets by hand and in floating point (B1 to B7: B1 serious, B2 moderate,
B3 to B7 minor). The remedy was changed in the model for B1. The
specification's revision and its RTL did not land, because the remedy does
not fit the ECO's budgets (runs/burst_end_remedy.rst), so the fixes of B2 to
B7 stand for the specification of the new RTL release that takes the
remedy, and the tests named for them are that release's: none has run on a
landed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Cost of the exact remedy. One set of six rotated taps counts 950
       cells in release 3.0 and one set of five recursive coefficients 619,
       so a row with its own factor costs about 1,570 cells before its root
       and step select. With the tail symbols among the unknowns, rows 142
       to 147 differ, about 9,400 cells, against the plan's headroom.
     - serious
     - The remedy is costed per row in cells and roots before the model
       chooses it, against about 5,000 cells added with removed cells
       credited, and the tail symbols move to the observation side so that
       fewer rows change.
     - runs/burst_end_remedy.rst (cost per row); trial syntheses of two
       RTLs of four end rows: +8,792 and +3,979 cells
   * - E2
     - Latency of the end factor. The recursion reads the end rows early in
       the filter pass, so their roots must run in the front pass beside the
       six stationary ones; twelve roots of 37 cycles end near cycle 456 and
       the latency rises from 1,413 to about 1,512 cycles.
     - serious
     - The end rows' roots get their own line in the latency chain; a
       remedy with fewer rows is preferred, and a second root unit is kept
       out of the budget.
     - stage latencies of two RTLs of four end rows: 1,624 and 1,455
       cycles; about 1,612 for six rows on a cycle model of the engine
   * - E3
     - A new factor alone is not exact: the recursion filters Y with the
       continuation z(148) = g_1 + g_2 + g_3 and z(149) = g_2 + g_3 + g_4,
       so rows 143 and 144 keep terms of g alone (12% and 32% of s0 on P1's
       taps, against a decision distance of 38%), and step-144 tables kept
       beside the new rows add back terms that the truncated observation
       leaves out.
     - serious
     - The truncated observation is used throughout: the tail's response is
       taken off samples 145 to 147, nothing follows sample 147, and the
       step-144 tables and the edge table are removed.
     - ``make model-check``: the edge-rate draw (1,000 bursts of each
       profile, seed 31) with no error at 4 and at 8 states, P1 and P11
       decided right
   * - E4
     - The model has no place in the ECO: release 3.0's model check keeps
       P11's burst as a listed miss, and the remedy changes u_R(141) to
       u_R(147) in nearly every burst, so changing the model in place would
       leave release 3.0 without a model of its RTL.
     - serious
     - The remedy's model, model check and README are a patch in eco/,
       applied to a copy of the tree by ``make eco-source``; release 3.0's
       model and cases stay.
     - ``make model-check`` and ``make eco-model-check`` at release 3.0's
       commit; the remedy's model became the model in place for release
       4.0 (G6)
   * - B1
     - Four end rows stop before the truncated factor has settled. One
       whitened component with taps 128, 0, 0, 0, 128 and -255: rows 140 and
       139 keep the stationary taps although their own factor would give
       phi'_1 = -18 for -187 and phi'_0 = 373 for 570. In the bit-exact
       model 10 of 12 noise-free bursts from seed 1 are decided wrong at
       symbols 134 to 144 with four end rows, against 7 of 12 in release
       3.0.
     - serious
     - Six end rows (139 to 144) in the model, which decide all 12 right at
       4 and at 8 states and keep the edge-rate draw, P1, P11 and the
       ensemble (126 of 2,784) as with four. Six rows need 310 products on
       the multiplier instead of 172, about 1,612 cycles and +8,100 cells,
       so the remedy no longer fits the ECO's budget.
     - ``make model-check``: review channel B1, 12 bursts at 4 and 8
       states
   * - B2
     - The rule for the trellis's tap register named the row of the slot's
       own step, while the slots of step n form the residual of step n + 1.
       Read literally, step 141 takes the stationary taps and step 145 the
       taps of row 144, so the tail step's metric is not zero.
     - moderate
     - The rule is stated by step: the slots of step n take row n + 1, and
       the zero replaces the reads of u(145) to u(147). The first RTL, which
       is bit-exact to the model on every case set, already loads row n + 1.
     - bit-exact soft values of the first RTL (not landed) on every case
       set of the patched model
   * - B3
     - The last engine job was said to end 39 cycles later than release
       3.0's tables; the text's own example gives 31.
     - minor
     - 31 cycles.
     - ``throughput`` run (interval)
   * - B4
     - z' on samples 145 to 147 was given 13 bits, but lies within -1,789
       and 1,791.
     - minor
     - The model saturates z' to 11 bits, as every other whitened sample,
       so the matched filter keeps its 11-bit operand. The specification
       follows the model (G7), which replaces this row's first fix of 12
       bits.
     - ``make model-check``, bit-exact cases of release 4.0
   * - B5
     - FLOORED_PIVOTS counts a floored pivot "in the factorizer", but only
       the 4x4 job counts it; an all-zero burst at the reset LOAD floors
       every stationary and end pivot and no 4x4 pivot.
     - minor
     - The interface defines the counter by the factorization of the noise
       covariance alone.
     - directed all-zero burst at the reset LOAD, counter read before and
       after
   * - B6
     - With the left half first, the recursion's history holds u_L(56) to
       u_L(60) when the right half starts, and the slot rule did not say
       that coefficients with n + k > 144 are zero or that the history is
       cleared.
     - minor
     - Both stated in the slot rule.
     - bit-exact filtered samples across the halves' boundary
   * - B7
     - The cell items of the prefilter and the factorizer exceeded their
       unit budgets, and the Size text still described release 3.0's
       program.
     - minor
     - Budgets set from the items, with the added program words costed.
     - trial synthesis by unit

Review of release 4.0
---------------------

The remedy is built as a new RTL release, release 4.0, from release 3.0's
RTL. The plan of that release was read by one fresh reviewer against the
requirements, the block specification, the remedy's run record and the
six-row model, with each case worked by hand (G1 to G5: G1 and G2
serious, G3 to G5 moderate; G6 to G8 minor). Each finding was checked
against the model or the RTL of the four-row attempt.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The end chain takes six roots, not twelve (twelve is the whole second
       program). Counted with twelve, a second root unit seems to end near
       cycle 710 and is rejected, but with six it ends near 374. With the
       count right the one multiplier binds: about 460 products lie between
       y_0 (cycle 54) and the last end coefficient, which the right half
       needs about tick 150 of a filter pass that takes the left half
       first, so the pass cannot start before about cycle 364.
     - serious
     - Six end roots. Every latency direction is counted against the root
       unit and the multiplier from the engine's issue order, and the
       chosen one is given with its latency chain by stage and at least 40
       cycles of reserve.
     - latency chain by stage in the specification; ``make stage-latency``
       and the workload run's latency on the RTL
   * - G2
     - One tap register loaded a step ahead cannot serve halves that
       alternate cycle by cycle. At right-half step 138 the metric stage
       needs phi_0 and q of row 138 and taps 2 to 5 of row 139, while the
       select stage, on a left-half step, needs the stationary tap 1. On
       channel B1 row 138's phi_0 is 373 against 570, so the residual moves
       by about 76 and steps 138 to 144 are not bit-exact.
     - serious
     - A metric-stage tap register (tap 0 of row n, taps 2 to 5 of row
       n + 1, with the offsets) and a select-stage tap register (tap 1 of
       row n + 1), each loaded every cycle for the half that enters its
       stage, with its multiplexer in front of the register. Nothing is
       added between the select of one step and the metric of the next.
     - bit-exact soft values on the testbench's end-row set; loop report
   * - G3
     - Without the tail cross term the corner of the truncated matrix is
       wrong: on B1 the stationary T_1 is -522,240 and the scaled cross term
       -522,240, so the corner entry is 0, while without the term it stays
       at a third of T_0 on every burst with g_4 and g_5 nonzero.
     - moderate
     - The cross term stays, the tail powers are captured beside it, and
       only its use in the step-144 tables goes.
     - bit-exact end rows against the model on cases with g_4 and g_5
       nonzero
   * - G4
     - F cannot hold or deliver the end sets: about 2,628 bits against about
       1,280 free, one 64-bit port against a row every two cycles, and
       under backpressure the next burst's end chain would overwrite the
       taps of the burst held in the trellis.
     - moderate
     - End sets in registers: the recursion's in the prefilter, the
       trellis's six rows in a 6 by 264-bit register file in the trellis,
       written only after the burst's own filter-pass wait. F holds only
       the end Cholesky's working entries, in words that the 4x4 job leaves
       unused during the second program.
     - the backpressure run's case of bursts back to back behind a long
       ``soft_ready`` hold, every beat bit-exact; cells by sub-block
   * - G5
     - The P11, B1 and edge-rate bursts exist only in the whitened domain,
       so the testbench, which drives the ports, cannot carry them.
     - moderate
     - They stay in the model check. The testbench takes port-level bursts
       that the case generator draws and keeps only where the end rows
       decide them, at least one per profile and one with most energy in
       the late taps.
     - ``make model-check``; the testbench's end-row set, seen to fail on
       an RTL with the stationary taps in the end rows
   * - G6
     - Once the model changes in place, release 3.0's ECO patch no longer
       applies and its check in the test command would fail.
     - minor
     - The patch and its check retire, and release 3.0 keeps its model at
       its own commit.
     - ``make test``
   * - G7
     - Row B4 gave z' on samples 145 to 147 12 bits, while the model
       saturates it to 11.
     - minor
     - The specification follows the model, and B4 is corrected.
     - ``make model-check``
   * - G8
     - Six rows and the cheapest latency fix leave about 200 cells under a
       cap of 145,000, against a spread of about 1,300 cells between
       syntheses of nearly the same RTL, before the tap registers.
     - minor
     - The cap is 148,000 cells at synthesis, and the budget is set from
       the chosen items.
     - cells by unit and sub-block from the flow's synthesis

The specification of release 4.0, revised for the chosen latency direction,
was then given with the requirements to one fresh reviewer, who worked its
formulas at their extremes, the engine's schedule and the budgets by hand
and with small exact computations of the formulas (H1 and H2 serious, H3 to
H6 moderate, H7 minor). The RTL was checked against each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Gauss's form with the conjugate folded into the operand overflows a
       25-bit pre-sum: with L_i,k = -2^23 - 2^23 j, conj gives b = (-2^23,
       +2^23) and b1 - b0 = 2^24. Legal training samples reach it (code 1,
       LOAD 0x400, a floored pivot, L_2,1 = (-8388608, -8388608)), and
       L_3,2 then comes out wrong.
     - serious
     - The RTL applies each product's sign at the pair-sum adder and never
       negates an operand, so every pre-sum of two 24-bit entries, or of an
       entry and a root of at most 2^23, fits 25 bits and the multiplier
       stays 25 by 25. The specification states the operand bound.
     - ``limits`` set: the reviewer's burst, whose generator asserts L_2,1
       = (-8388608, -8388608), bit-exact
   * - H2
     - With the left half first, the recursion would start the left half
       from the previous pass's u_R(87) to u_R(91), which puts u_L(-5) off
       on every burst but the first after reset.
     - serious
     - The RTL clears the recursion's history at the start of each pass,
       and slots 66 to 69 carry zeros between the halves. The start
       condition is stated so.
     - ``workload`` and ``throughput`` runs, six and more bursts in a row,
       bit-exact
   * - H3
     - The latency chain's estimate could not be derived from the schedule
       given, which still held the figures of the direction before the
       chosen one.
     - moderate
     - The chain is given with the measured figures of the RTL by stage and
       its engine trace.
     - ``make stage-latency``; the workload run's latency (1,362 cycles)
   * - H4
     - An odd hold of the filter pass would let a held read fall on the
       tick of an earlier slot's write on the single-port W buffer.
     - moderate
     - The RTL holds the whole pass at tick 139, between the halves. Every
       slot's timing stops with the tick, no read issues while the pass
       waits, and the write of slot 65 repeats with the same data, so a read
       and a write never meet for any length of hold. Stated in the
       schedule.
     - backpressure runs (full release and random pulses), whose filter
       passes start at varying points of the end chain, bit-exact
   * - H5
     - The size budget costed the direction before the chosen one and left
       the factorizer about 1,000 cells short.
     - moderate
     - Budget re-split from the chosen items with the factorizer at its
       synthesized size.
     - cells by unit and sub-block from the flow's synthesis
       (runs/synthesis.rst)
   * - H6
     - If both streams' next words are squares, the rule that no scale or
       square starts while the other stream's next word is a square lets
       neither start, and the engine stops.
     - moderate
     - No change to the RTL. Up to the stationary stream's last square
       both streams run from the front pass's start with waits that do not
       depend on data or on other units, so one burst shows the only
       interleaving that the program can take, and in it the state does not
       arise. A program that reached it would stop every run. The
       specification states the rule, the reason and this limit on any new
       program order.
     - every testbench run (watchdog), with the program of the frozen RTL
   * - H7
     - The largest diagonal can be exactly 2^22 (D = 2^30 - 1 with e = 0),
       while the text gave d below 2^22.
     - minor
     - d lies in [256, 2^22], and both root units take any 23-bit d.
     - ``make bench-root``: 50,000 pivots with 256, 2^22 and 2^23 - 1,
       against the integer formula

Review of release 4.1
---------------------

Release 4.1 lays out release 4.0's RTL again with islands of spare cells, so
that a late fix can be made by a change of metal alone (Specification, Spare
cells). Its plan was read by one fresh reviewer against the requirements,
the whole plan, the sign-off command's pages on ECOs, equivalence, decks and
layout, and release 4.0's README, ECO stage, integration notes and
configuration. Nothing was run. K1 and K2 are serious, K3 to K5 moderate.
The plan was changed as the fix column gives.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A drill that misses setup or hold after its change is mended by
       upsizing a driver, as the plan then allowed. The larger cell is
       another master, in this kit mostly a wider one that pushes its
       neighbours or the fill aside, so the drill fails the [frozen] check
       with the base layers kept. The islands held one buffer and no delay
       cell, which left the hold repair little to work with.
     - serious
     - The metal-only form never resizes. Setup and hold are repaired with
       spare buffers and delay cells and by rerouting, and every island
       holds a delay cell (``sg13g2_dlygate4sd3_1``). A change that needs a
       resize goes to the all-layer form, which is judged with placement
       kept and its exceptions named.
     - each drill's [frozen] check with base layers kept, run after its
       timing repair, and its slack at both corners (runs/drill_control.rst,
       runs/drill_datapath.rst, runs/drill_flop.rst)
   * - K2
     - About 180 spare scan flops with every input tied and Q unloaded sit
       outside the chains, so the floorplan check's count of scan flops in
       chains fails on every CI run. Plain flops as spares would leave the
       register of a fix unscanned. With the clock pin tied, a fix has to
       hang the flop on a clock leaf that may already hold the limit's eight
       sinks, and "every input tied" contradicts leaving the flops free for
       the tree builder.
     - serious
     - A spare flop is the block's scan flop with reset
       (``sg13g2_sdfrbpq_1``), created before stitching and stitched into a
       chain of its own clock domain. CLK is on the tree, D is tied low and
       the reset held inactive, which the specification states as the
       exception to the tie rule. The spare list gives each flop's chain and
       place.
     - ``make check-floorplan`` on the placed and the final design, with the
       spare flops in its count of scan flops in chains; ``make scan-shift``
       through all 16 chains; the flop drill (runs/drill_flop.rst) with its
       flop in its chain
   * - K3
     - About 180 spare flops on the ungated clock draw about 5 uW each by
       the typical Liberty's clock-pin energy, 0.8 to 1 mW in all, which is
       the whole 2% power allowance before any other cost of the spares.
     - moderate
     - Spare flops stand only in the control islands and in every other
       datapath island, each on the gated clock of the unit around it. The
       allowance is 3% of release 4.0's workload power, derived again from
       the count in the specification.
     - workload power of release 4.1's sign-off against release 4.0's
       44.992 mW (runs/release_4.1.rst)
   * - K4
     - The drills were to pass the timing, layout and deck groups. The power
       check runs the workload bench on the final netlist, which compares the
       soft values with the release's model, and the IR drop check takes that
       power, so a stand-in that changes function fails both by design.
     - moderate
     - The drills name checks, not groups: frozen, equiv, rtl, structure,
       crossings, the timing checks, placement, macros, grid, routing,
       antenna, drc and lvs. Power and IR drop stand from release 4.1, whose
       cells and grid a metal-only change keeps.
     - each drill's ``signoff run --only`` on those checks, every one
       passing, with its verdict in the drill's record (runs/drill_*.rst)
   * - K5
     - A drill's new net from an island to loads 100 um away breaks an
       antenna rule. The flow's repair inserts a diode, a new cell, which
       fails the base-layer check, and the fill leaves it no room.
     - moderate
     - Every island holds one or two unconnected antenna diodes
       (``sg13g2_antennanp``), which a fix joins by metal. The antenna rules
       of the changed nets are met by a change of layer or a joined diode,
       and the antenna check runs before the [frozen] check.
     - each drill's antenna and [frozen] checks (runs/drill_*.rst)

The reviewer noted one case and did not count it. A hand-edited netlist of
the datapath drill may leave arithmetic points undecided against a fresh
synthesis of the changed RTL, and an undecided point fails equivalence, so
the drill's record states how its proof was closed.

Three points were checked and hold. The structure check does not flag
unloaded spares, because it flags constant outputs only at ports. The
spares add about 1.2% to release 4.0's utilization of 60.2%, and 0.72% on
the placement's count (Specification, Spare cells). The outline and its
die-area goal do not change.
