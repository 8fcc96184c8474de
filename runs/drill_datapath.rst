Drill: one-bit datapath change on ties
======================================

The datapath drill clears one bit at a register boundary of the prefilter
and carries it on release 4.1's final database (the final layout of commit
f35225b) by metal alone.

Change
------

Bit 0 of the turned sum, ``turned[11]`` (the low bit of
``rotation(turn_sum)``), is cleared where it is registered
(eco/drills/datapath/change.patch):

::

    wire [21:0] turned = {rotation(turn_sum) & ~11'd1, rotation(turn_difference)};

Six registers hold the bit: ``burst_taps`` bits 77, 121, 165, 209 and 253
and ``end_tap_value[33]`` (tap 0's copy, bit 33, is not in the netlist).
Each takes it through the data pin A2 of the o21ai of its load enable, which
reads the bit inverted from the net ``u_prefilter/_28553_``. The edit list
puts those six pins on tie-high nets, so each register loads 0, and the
rotation's bit drives nothing (eco/drills/datapath/edits.txt):

::

    tie u_prefilter/_58622_/A2 high
    tie u_prefilter/_58623_/A2 high
    tie u_prefilter/_59280_/A2 high
    tie u_prefilter/_59319_/A2 high
    tie u_prefilter/_59320_/A2 high
    tie u_prefilter/_59321_/A2 high

The old stand-in of the ECO stage cleared bit 0 of ``turn_sum`` itself,
ahead of the rotation. That bit is no net of the routed netlist, because
synthesis merged the sum into the rotation's constant multiplier, so it
cannot be carried by metal. This drill clears the bit one register stage
later, where a named register holds it.

Layout
------

The stage took no gate. ``spare_172_tiehi_0`` took four of the pins and
``spare_174_tiehi_0`` two, each beside the reset pin of its island's spare
flop (5 and 3 loads of the 8 allowed). Three nets were changed and routed
again (``u_prefilter/_28553_``, ``spare_172_high`` and ``spare_174_high``),
with no router or antenna violation, and no other wire moved. No cell was
added, moved, resized or removed. The registers now load a constant, so the
paths through the change are gone, and the worst slacks stay the release's
in the stage's report (the flow's timer on the layout's own extraction) and
in sign-off's slack check:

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
and 3 nets rerouted.

Equivalence
-----------

The changed RTL was synthesized as the release was (144,233 cells), without
the release's operator choices. Sign-off's equiv check proved the drill's
netlist equal to it in 283 s with no point left undecided, and its rtl check
passed with 1,867 of 48,208 compare points resting on 20,000 random cycles
(``u_estimator.complex_imag_term`` and others). The project's two-job proof
(``make drill-equiv``) passed too: layout job 4 s, rtl job 43 s.

Sign-off
--------

``make drill-signoff DRILL=datapath DRILL_BASE=<release 4.1 final>
DRILL_JOBS=4``:

::

    PASS  placement    3 of 3 items passed, 43 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  crossings    5 of 5 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  macros       15 of 15 items passed, 303 s
    PASS  parasitics   3 of 3 items passed, 382 s
    PASS  electrical   19 of 19 items passed, 386 s
    PASS  slack        39 of 39 items passed, 394 s
    PASS  corners      12 of 12 items passed, 397 s
    PASS  frozen       3 of 3 items passed, 555 s
    PASS  constrained  19 of 19 items passed, 589 s
    PASS  clocks       16 of 16 items passed, 590 s
    PASS  sdc          23 of 23 items passed, 590 s
    PASS  exceptions   3 of 3 items passed, 590 s
    PASS  routing      6 of 6 items passed, 1388 s
    PASS  drc          3 of 3 items passed, 1682 s
    PASS  lvs          12 of 12 items passed, 1935 s
    PASS  rtl          7 of 7 items passed, 1979 s
    SIGNOFF PARTIAL drill-datapath (not signed off): 20 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, power, ir, rebuilt, levels, goals, faults, record
