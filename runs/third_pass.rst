Third pass: timing met at placement, and the whole sign-off
===========================================================

The third pass (commit ce9246b, ``make flow THREADS=8``) carried the
Sklansky prefix adder for the trellis candidates and compares, the
platform's technology LEF and, in the flow alone, no setup check from
``scan_en``. Synthesis gave 172,697 cells (trellis 115,129). Placement met
timing at the slow corner for the first time.

=========== ======== ========== ========= ========= =========== =========
stage       WNS (ns) TNS (ns)   hold slow hold fast cells       util
=========== ======== ========== ========= ========= =========== =========
placement   +0.046   0.0        ideal     ideal     195,325     63.9%
clock tree  -0.547   -132.3     +0.118    +0.022    202,839     67.3%
route       -1.281   -913.4     -0.288    -0.370    203,387     67.0%
eco         -1.752   -466.2     +0.184    +0.051    205,602     67.4%
=========== ======== ========== ========= ========= =========== =========

The loop report on the placed DEF (placement estimates, ideal clocks) passed:

::

    state metric loop, slow corner    worst setup slack 0.096 ns, worst hold slack 1.184 ns
    survivor to branch metric, slow   worst setup slack 0.064 ns, worst hold slack 1.339 ns
    state metric loop, fast corner    worst setup slack 3.353 ns, worst hold slack 0.458 ns
    survivor to branch metric, fast   worst setup slack 3.415 ns, worst hold slack 0.546 ns
    exceptions touching the loop paths: none

Clock tree
----------

The tree is what undoes it. The own clock report after the tree (placement
estimates, no derates):

::

    clock     sinks  earliest    latest      mean      skew
    clk       12646     2.877     5.440     3.318     2.563

Every SRAM is within 0.13 ns of its registers, by one or two delay buffers
each. The trellis gate reaches its registers at 2.75 ns and a state unit's
gate at 3.62 ns, so hold repair after routing put up to four
``sg13g2_dlygate4sd3_1`` (0.65 ns each) on the paths from the trellis
feedback registers into the state units, which are setup-critical too. The
worst path after the repair stage:

::

    u_trellis/feedback[53] (clock 2.75 ns) -> u_trellis/u_state[2].unit/branch[39] (clock 3.62 ns)
    4 delay cells, 2.33 ns; slack -1.75 ns

The next step is the tree itself: gated branches built and placed as sinks
of a balanced trunk, so that skew stays under the 0.6 ns target and the hold
repair has nothing to pad on the trellis paths.

Sign-off
--------

The whole sign-off (``make signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``)
ran on this layout in 78 minutes and wrote runs/signoff.csv. Its summary:

::

    PASS  lock, design, size, bench, placement, coverage, grid, antenna, equiv,
          parasitics, corners, gatesim, power, exceptions, constrained, sdc,
          macros, drc, ir, rtl, routing, lvs, mutants, goals
    FAIL  structure    unread_input: 8 unread inputs not listed: reg_wdata[24] ..
    FAIL  crossings    unlisted/func: 93 crossings with no [[crossing]] entry
    FAIL  electrical   slew: 71 pins over; worst rebuffer24097/A 3.517 ns (at most 2.507)
                       port_buffers: 130 ports meet logic with no buffer or pad between
    FAIL  clocks       slew/func/typ_1p20V_25C: 262.77 ps (at most 150), 36 of 12793 pins over
    OPEN  slack        setup/func/slow_1p08V_125C: -1.401 ns, 1409 of 26129 endpoints
                       hold/func/fast_1p32V_m40C: -0.168 ns, 169 endpoints
                       recovery/shift/slow_1p08V_125C: -10.547 ns, rst_n to 110 resets
    SIGNOFF FAIL mignonette_eq (not signed off): 24 passed

    power_mw=32.258  die_area_um2=5.0679e+06  IR drop VDD 0.10%, VSS 0.09%

The structure and crossings failures were omissions in the configuration:
the register map has no field above bit 23 of ``reg_wdata``, and the two
register handshakes are synchronized request and acknowledge with a held
data word. Both are now listed, and are not yet confirmed by a run. The slew
failures sit on reset nets that timing repair drove with ``sg13g2_inv_1`` and
``sg13g2_buf_1``; the shift-mode recovery misses are the same reset nets,
reached from ``rst_n`` through the test-mode bypass, which the flow never
times because it holds ``test_mode`` low. The flow also has no port
buffering step. DRC ran without the kit's extra rules (sign-off leaves them
out over 10,000 cells) and treats the SRAMs as black boxes, as LVS does. The
rtl check proved 39,234 of 40,288 compare points; 1,054 in the estimator rest
on 20,000 random cycles.

Own checks on the final layout: the four-state reset check and the scan-shift
simulation passed (16 chains, 12,646 flops, each shifted end to end). The
loop and clock reports failed, with the sign-off run's slow and fast SPEF:

::

    state metric loop, slow corner    worst setup slack -1.620 ns, worst hold slack 0.533 ns
    survivor to branch metric, slow   worst setup slack -1.399 ns, worst hold slack 0.192 ns
    state metric loop, fast corner    worst setup slack 2.806 ns, worst hold slack -0.080 ns
    survivor to branch metric, fast   worst setup slack 3.038 ns, worst hold slack -0.212 ns
    exceptions touching the loop paths: none

    clock     sinks  earliest    latest      mean      skew
    clk       12646     2.391     4.984     2.801     2.593

The make signoff run itself read all three SPEF files into one corner, so its
loop and clock figures were discarded; the own checks now read the slow and
fast SPEF into their corners (tests/test.mk), and the figures above are from
that rerun on the same layout.
