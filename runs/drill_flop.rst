Drill: a new register on a spare flop
=====================================

The flop drill delays an enable of the trellis by one cycle, which needs a
new register, and carries it on a spare flop of release 4.1's final
database (the final layout of commit f35225b) by metal alone.

Change
------

The trellis's ``finish`` strobe, which ends a burst's add-compare-select
pass, is raised one cycle later through a new register ``finish_pending``
on the trellis's gated clock, reset by ``rst_n`` like ``finish``
(eco/drills/flop/change.patch):

::

    finish_pending <= word_valid && word_control[7] && word_step == 7'd60;
    finish <= finish_pending;

The edit list takes the nearest free spare flop whose clock comes from the
same clock gate as ``finish`` (``u_trellis/u_clock_gate``), puts its D on
the net of ``finish``'s D, moves ``finish``'s D onto the spare's Q, and puts
the spare's reset on ``finish``'s reset net in place of its tiehi
(eco/drills/flop/edits.txt):

::

    add finish_pending flop near u_trellis/finish$_DFF_PN0_/D clock u_trellis/finish$_DFF_PN0_/CLK
    join u_trellis/finish$_DFF_PN0_/D finish_pending/D
    join finish_pending/Q u_trellis/finish$_DFF_PN0_/D
    join u_trellis/finish$_DFF_PN0_/RESET_B finish_pending/RESET_B

The first choice of this drill, a delayed framing count in the ingest unit,
found no spare flop on its clock. The ingest unit has no clock gate, and the
final layout's only two spare flops outside a gated clock are on cfg_clk.

Layout
------

The stage took ``spare_137_flop_0`` (island 137, at 1562.40 and 1273.86 um,
about 300 um of Manhattan distance from ``finish``), on the leaf
``clknet_leaf_232_u_trellis__0647_`` and at place 700 of scan chain 8. Its
Q stays on the chain's net ``scan_144357``, which now also feeds
``finish``, so the chain file is unchanged. Five nets were changed and
routed again (``net9142``, ``scan_144357``, ``net23805``, ``spare_137_low_0``
and ``spare_137_high``), with no router or antenna violation, and no other
wire moved. No cell was added, moved, resized or removed. The worst path
through the changed nets is a recovery path of ``rst_n``, and the worst
slacks stay the release's, in the stage's report (the flow's timer on the
layout's own extraction) and in sign-off's slack check:

========== ======= =========== =========== =========== ===========
corner     check   stage,      stage,      sign-off,   sign-off,
                   release     drill       release     drill
========== ======= =========== =========== =========== ===========
slow       setup   +0.182 ns   +0.182 ns   +0.199 ns   +0.199 ns
slow       hold    +0.258 ns   +0.258 ns   +0.272 ns   +0.272 ns
fast       setup   +2.019 ns   +2.019 ns   +2.139 ns   +2.139 ns
fast       hold    +0.097 ns   +0.097 ns   +0.108 ns   +0.108 ns
========== ======= =========== =========== =========== ===========

Sign-off's frozen check gives 0 cells added, removed, resized and moved,
and 5 nets rerouted.

``make scan-shift`` on the drill's netlist with release 4.1's chain file
shifts all 16 chains end to end (chain 8: 1,026 flops, pass).

Equivalence
-----------

A plain synthesis of the changed RTL builds the estimator's complex
multiply-accumulate otherwise than the release did, although its RTL is
unchanged, and sign-off's equiv check left 247 registers' next states
undecided against it (``u_estimator.complex_imag_term`` and others). The
drill is therefore synthesized with ``DRILL_LIKE=1``, which builds the
operators as the release's synthesis built them (419 of 428 operators,
144,050 cells). ``make drill DRILL=flop DRILL_LIKE=1`` gives that netlist.
Against it, sign-off's equiv check passed in 513 s, and its rtl check
passed with 1,877 of 48,211 compare points resting on 20,000 random cycles
(``u_estimator.complex_imag_term`` and others). The project's two-job proof
(``make drill-equiv``) fails here: its layout job pairs registers by name
and ends without an answer (exit 2, unmatched registers), because the
taken spare keeps its name ``spare_137_flop_0`` where the changed RTL's
synthesis names the register ``finish_pending``. This is listed as a
weakness of the stage; sign-off's check, which also pairs by behaviour, is
the judge.

Sign-off
--------

``make drill-signoff DRILL=flop DRILL_BASE=<release 4.1 final>
DRILL_JOBS=3``:

::

    PASS  structure    7 of 7 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 137 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  crossings    5 of 5 items passed, 256 s
    PASS  placement    3 of 3 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 493 s
    PASS  electrical   19 of 19 items passed, 495 s
    PASS  slack        39 of 39 items passed, 510 s
    PASS  corners      12 of 12 items passed, 511 s
    PASS  equiv        6 of 6 items passed, 513 s
    PASS  frozen       3 of 3 items passed, 571 s
    PASS  macros       15 of 15 items passed, 591 s
    PASS  clocks       16 of 16 items passed, 1012 s
    PASS  constrained  19 of 19 items passed, 1012 s
    PASS  exceptions   3 of 3 items passed, 1012 s
    PASS  sdc          23 of 23 items passed, 1012 s
    PASS  routing      6 of 6 items passed, 1700 s
    PASS  drc          3 of 3 items passed, 2048 s
    PASS  lvs          12 of 12 items passed, 2071 s
    PASS  rtl          7 of 7 items passed, 2363 s
    SIGNOFF PARTIAL drill-flop (not signed off): 20 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, power, ir, rebuilt, levels, goals, faults, record
