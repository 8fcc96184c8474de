Rebuilds of releases 2.0 and 1.0
================================

The README keeps a rebuild command for each earlier release. Both were run
again after release 3.0, one after the other, each in a fresh clone checked
out at the release's commit, with an empty build folder and the command as
the README gives it:

::

    git checkout 7e34722 && make signoff THREADS=8 && make handoff THREADS=8 && make check-views
    git checkout 7d209f9 && make signoff THREADS=8 && make handoff THREADS=8 && make check-views

The tools were those of tools/README.rst, with the sign-off command at 1.6d.
No locked file was copied in. At 7e34722 the committed limits, testbench and
cases equal the locked ones. At 7d209f9 they are those of the 8-state
design, and the lock has since moved to the 4-state ones.

Release 2.0 (7e34722)
---------------------

The three commands ran in 42 minutes and passed:

::

    PASS  mutants      2 of 2 items passed, 1718 s
    PASS  rtl          7 of 7 items passed, 1951 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    xcheck: pass
    scan shift: pass
    loop report: pass
    clock report: pass
    check views: pass

The record check compared the run's figures with the runs/signoff.csv
committed at 7e34722 and passed on all 17 items. The release's own run had
written that file with ``--record`` and so left the check out (29 passed,
record not applicable), which is why this run counts 30.

Release 1.0 (7d209f9)
---------------------

``make signoff`` ran in 38 minutes and failed on the lock check alone, so
the make stopped before the hand-off:

::

    FAIL  lock         2 of 3 items passed, 1 s
            fail files: 45 of 61 locked files are missing or changed: signoff/mignonette_eq.limits.toml,
            tb/mignonette_eq_tb.sv, tests/cases/correlated_len.hex, tests/cases/correlated_out.hex,
            tests/cases/edges_in.hex and 40 more
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL mignonette_eq (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults

Every other check passed, and the record check passed on all 17 items
against the runs/signoff.csv of 7d209f9. The own checks in the same make passed
(four-state reset check, assertions, scan shift through all 16 chains, loop
report, clock report). The lock check compares the clone with today's lock,
which holds the limits, testbench and cases of the 4-state design, so a
rebuild of release 1.0 can no longer pass it. ``make handoff THREADS=8`` and
``make check-views`` were then run in the same clone, and passed in 2.7
minutes, with the models within -0.0073 and +0.0001 ns of the block on 392
port checks.

Figures
-------

Figures from the rebuilds' sign-off runs, equal to those of the releases:

========================= ============= =============
figure                    1.0 (7d209f9) 2.0 (7e34722)
========================= ============= =============
setup, func, slow         +0.153 ns     +0.124 ns
hold, func, fast          +0.101 ns     +0.098 ns
setup, shift, slow        +0.350 ns     +1.347 ns
synthesis cells           172,090       162,982
die area                  5,220,566 um2 5,053,133 um2
workload power            35.7 mW       43.5 mW
static IR drop            0.080%        0.109%
latency                   1,117 cycles  1,417 cycles
back-to-back interval     460 cycles    933 cycles
mutants caught            90.0%         86.7%
========================= ============= =============

The cell counts are sign-off's own count of the synthesis netlist, which
differs by a few cells from the flow's count in the README.

Hand-off views
--------------

Of the 13 views whose digests the release records list (runs/release_1.0.rst,
runs/release_2.0.rst), 11 are equal in both rebuilds: the abstract, the
netlist, both constraint files, both timing models, the loop report, both
clock reports and the scan chain order. The GDS and the two SPEF files
differ, because each carries the time it was written in its header (the
SPEF's ``*DATE`` line and the GDS library's time stamps). Their contents
were not compared, since the releases' own files were not kept.
