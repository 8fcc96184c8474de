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
the same 25 of 30. The survivors were then compared port by port with the
unchanged RTL on hand-made copies, at other seeds and at slower ``clk``
periods. One of them, the holding register of the configuration crossing
loading in every cycle, changed ``sample_ready`` at a ``clk`` period of 30
ns, where the receiver captures after the next ``cfg_clk`` edge. Its earlier
reasoning in tb/README.rst held only at 6.41 ns.

Closing run
-----------

The interface specification now states that each transfer of the crossing
carries the values held at its start and that the clk side holds every
transfer's values for at least one cycle, at any ratio of the clock periods
(commit 6f389b9). The registers run pulses the enable through the crossing
at ``clk`` periods of 6.41, 30 and 23 ns (commit 6ab64e4), which fails on the
faulty holding register and passes on the RTL. The RTL, constraints and flow
did not change.

The same command on a fresh clone of 6ab64e4 with an empty build folder:

::

    PASS  mutants      2 of 2 items passed, 2636 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mignonette_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================== ============== ==============
figure                      79de4ed        6ab64e4
=========================== ============== ==============
mutants, all modules        25 of 30       26 of 30
mutants, control            19 of 20       19 of 20
setup, func                 +0.124 ns      +0.124 ns
hold                        +0.098 ns      +0.098 ns
coverage, lines / branches  97.7 / 96.6%   97.7 / 96.6%
static IR drop              0.109%         0.109%
workload power              43.5 mW        43.5 mW
=========================== ============== ==============

The own checks passed in the same run: the four-state reset check (0 unknown
outputs), the crossing and sample assertions, scan shift through all 16
chains, the loop report and the clock report with the figures above.
runs/signoff.csv was written again with the same figures.

Not checked: DRC ran without the kit's extra rules and with the SRAMs as
black boxes, as before. The five survivors that remain (4, 7, 16, 25 and,
in control logic, 91) are argued unobservable in tb/README.rst.
