Drill: control change on spares
===============================

The control drill changes a handshake condition of the ingest unit, in the
clk domain, and carries it on spare cells of release 4.1's final database
(the final layout of commit f35225b, DEF sha256 140d385c...) by metal alone.

Change
------

``sample_ready`` now also holds at the first training sample while the last
training sample is still valid (eco/drills/control/change.patch):

::

    wire training_held = (index == 8'd61) & (train_busy | train_valid);

In the routed netlist, ``training_held`` is formed by the nand3
``remap28781`` from ``train_busy`` (net ``net28700``, an or2 of the
estimator's front state) and the index decode. The edit list puts
``train_busy | train_valid`` on that pin through a spare nor2 and inverter
(eco/drills/control/edits.txt):

::

    add held_busy or2 near remap28781/A u_ingest/train_valid$_DFF_PN0_/Q
    cut remap28781/A
    join net28700 held_busy/A
    join u_ingest/train_valid$_DFF_PN0_/Q held_busy/B
    join held_busy_out held_busy/X remap28781/A

Layout
------

``make drill DRILL=control DRILL_BASE=<release 4.1 final>`` took
``spare_65_nor2_0`` and ``spare_65_inv_0`` (island 65, at 378.24 and 384.00,
680.40 um). Their inputs left the island's tielo nets ``spare_65_low_0`` and
``spare_65_low_1``, whose ties stay in place. Six nets were changed and
routed again (``_2817_``, ``net28700``, ``held_busy_inner``,
``held_busy_out`` and the two tie nets), with no router or antenna
violation, and no other net's wire moved. No cell was added, moved, resized
or removed. A first route of the same edits on the provisional database,
before the stage held the other nets, had moved the wires of two more nets
beside them.

The stage's report times the layout on its own extraction in the flow's
timer, and sign-off's slack check on its own. In the flow's timer the new
path from the estimator's front state to the ``sample_ready`` port is the
block's worst at the slow corner. Sign-off, which budgets the ports by its
own rules, leaves the worst slack where it was (+0.199 ns), and at the fast
corner the path is the worst in both. The release's sign-off figures come
from sign-off's timing checks on the same final DEF.

========== ======= =========== =========== =========== ===========
corner     check   stage,      stage,      sign-off,   sign-off,
                   release     drill       release     drill
========== ======= =========== =========== =========== ===========
slow       setup   +0.182 ns   +0.126 ns   +0.199 ns   +0.199 ns
slow       hold    +0.258 ns   +0.258 ns   +0.272 ns   +0.272 ns
fast       setup   +2.019 ns   +1.887 ns   +2.139 ns   +2.011 ns
fast       hold    +0.097 ns   +0.097 ns   +0.108 ns   +0.108 ns
========== ======= =========== =========== =========== ===========

Sign-off's frozen check gives 0 cells added, removed, resized and moved,
and 6 nets rerouted.

Equivalence
-----------

The changed RTL was synthesized as the release was (143,266 cells against
the release's 142,167, since synthesis builds the whole design again).
Sign-off's equiv check proved the drill's final netlist equal to that
netlist, and its rtl check the final netlist against the changed RTL, with
1,880 of 48,208 compare points resting on 20,000 random cycles
(``u_estimator.complex_imag_term`` and others). The project's two-job proof
(``make drill-equiv``), with the free spare flops left out of the layout's
copy, passed too: layout job 4 s, rtl job 42 s.

Sign-off
--------

``make drill-signoff DRILL=control DRILL_BASE=<release 4.1 final>
DRILL_JOBS=3``:

::

    PASS  structure    7 of 7 items passed, 80 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  placement    3 of 3 items passed, 134 s
    PASS  grid         7 of 7 items passed, 195 s
    PASS  crossings    5 of 5 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 418 s
    PASS  parasitics   3 of 3 items passed, 543 s
    PASS  electrical   19 of 19 items passed, 545 s
    PASS  slack        39 of 39 items passed, 562 s
    PASS  corners      12 of 12 items passed, 578 s
    PASS  frozen       3 of 3 items passed, 606 s
    PASS  macros       15 of 15 items passed, 730 s
    PASS  drc          3 of 3 items passed, 1867 s
    PASS  routing      6 of 6 items passed, 1958 s
    PASS  rtl          7 of 7 items passed, 2096 s
    PASS  clocks       16 of 16 items passed, 2208 s
    PASS  exceptions   3 of 3 items passed, 2208 s
    PASS  constrained  19 of 19 items passed, 2208 s
    PASS  sdc          23 of 23 items passed, 2208 s
    PASS  lvs          12 of 12 items passed, 2442 s
    SIGNOFF PARTIAL drill-control (not signed off): 20 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, power, ir, rebuilt, levels, goals, faults, record
