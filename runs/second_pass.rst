Second pass and the first whole sign-off
========================================

The second pass (commit 84a0ea4, ``make flow THREADS=8``) carried the
registered partial sums, seven clock gates a state unit, the synthesis margin
of 0.7 ns and the SRAM clock delay buffers. Synthesis gave 169,709 cells.
Every stage completed, detailed routing and the repair stage ended with no
router violation, and the repair stage left -1.103 ns at the slow corner.

=========== ======== ========== ========= ========= =========== =========
stage       WNS (ns) TNS (ns)   hold slow hold fast cells       util
=========== ======== ========== ========= ========= =========== =========
placement   -1.008   -830.8     ideal     ideal     197,394     65.4%
clock tree  -1.520   -1370.8    +0.119    +0.029    201,790     67.6%
route       -1.626   -1357.0    +0.076    -0.014    204,921     68.5%
eco         -1.103   -1070.3    +0.123    +0.056    206,267     68.8%
=========== ======== ========== ========= ========= =========== =========

Clock tree
----------

The SRAM clock delay buffers worked: every SRAM came within 0.17 ns of its
registers (two or three ``sg13g2_buf_2`` each), against 0.2 to 0.44 ns early
before. The split clock gates did not balance the tree. The own clock report
(placement estimates, no derates) gave:

::

    clock     sinks  earliest    latest      mean      skew
    clk       12646     2.826     5.182     3.449     2.356

    u_trellis/u_state[5].unit       364     3.467     5.182     4.032
    u_whitener                     1981     2.826     3.859     3.176

The tree builder put each of the 56 new gates at the depth of the free
leaves (seven levels, 1.03 ns at the fast corner) and still built three levels
behind a gate of 56 registers, one of them an ``sg13g2_buf_2``. Insertion
and skew stay open.

Sign-off
--------

The whole sign-off (``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``,
after the flow had run again on the same inputs) failed on every layout check
with the same error:

::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow read the kit's technology LEF, whose via rule from Metal5 to
TopMetal1 is ``viaTop1Array``, and sign-off reads the platform's copy, which
names it ``viagen56``. The CI's early check on the placed DEF failed the same
way. Synthesis, layout and the GDS merge now take the platform's LEF
(commit 9e39966). The function checks of that run passed: bench (14 of 14),
coverage, mutants, size and goals (``bench_latency_cycles`` 1117,
``bench_burst_cycles`` 460).

Placement and the loop
----------------------

The loop still missed by 1 ns at placement (runs/core_region.rst gives the
path). Its add and compare were 19 cells deep, a ripple structure that
synthesis had chosen because its estimate met the clock. The candidate sums
and the 28 compares now use a hand-written Sklansky prefix adder
(rtl/prefix_adder.v, commit ce9246b), which bounds the carry path at four
prefix levels whatever synthesis estimates. A trial placement of that RTL
gave -0.68 ns on the loop and a total negative slack of -283 ns against -831.
