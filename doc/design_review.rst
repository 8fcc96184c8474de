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
       Decisions are also checked against the transmitted symbols.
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
     - Open. The fix is the direct (Forney) metric after an all-pass prefilter
       per half (minimum phase on the right, maximum phase on the left), which
       changes the whitener and the trellis and needs its own review.
     - check_model.py prints the rates; listed in signoff/pending
