Sign-off of the 4-state derivative
==================================

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` ran on a
fresh clone of commit 79de4ed with an empty build folder: the flow in about 7
minutes, the sign-off and the own checks in 46 minutes in all. The final DEF
is byte-identical to that of the pass on the fixed outline (0e6b602).

::

    OPEN  mutants      1 of 2 items passed, 2270 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mignonette_eq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed in both modes at the slow, typical and fast
corners: setup +0.124 ns and hold +0.098 ns in func, setup +1.347 ns in
shift, static IR drop 0.109%, 43.5 mW on the workload, coverage 97.7% of
lines and 96.6% of branches, DRC, LVS, antennas, routing, macros, grid,
equivalence and the gate-level runs, and the die-area goal (5,053,133 um2
against 5,053,134). runs/signoff.csv was rewritten with the derivative's
figures.

The own checks passed in the same run: the four-state reset check (0
unknown outputs after reset), the crossing and sample assertions, scan shift
through all 16 chains of the final netlist, the loop report (state metric
loop +0.052 ns and survivor path +0.122 ns at the slow corner, +3.720 ns at
the fast, no exception touching either) and the clock report (insertion
2.343 to 2.564 ns, skew 0.221 ns).

The mutant check is the one miss. A longer patience (8 instead of 2) gave
the same 25 of 30. The five survivors are shown in tb/README.rst to change
no port under any input the specification allows, so no test can catch them;
the row stays in signoff/pending and the derivative is not signed off.
