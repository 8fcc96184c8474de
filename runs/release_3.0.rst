Release 3.0
===========

Release 3.0 hands the area revision of the 4-state block to chip
integration. It was first made from commit 52c5787, and completed at commit
593c7e3, whose testbench plays the ``edge_bits`` set in its metrics run and
the case of review finding A2 in its backpressure run, so that the testbench
alone meets the mutant bar of a release (tb/README.rst). Every result below
was built on this machine from a fresh clone of 593c7e3, with the locked
limits copied in (they equal the committed copies) and an empty build
folder:

::

    git clone <repository> release && cd release
    rsync -rl --exclude pending <locked limits>/ .
    make signoff THREADS=8 SIGNOFF_JOBS=5
    make handoff THREADS=8
    make check-views
    signoff run signoff/mignonette_eq.toml --release --out build/signoff/release -j 5

The RTL is the frozen RTL of 71f2015. The layout is that of the flow at
52c5787, whose final stage puts back the port buffers that the placement's
repair removed (runs/area_pass.rst). The commits from 52c5787 to 593c7e3
change no RTL, constraint or flow script, and the rebuilt layout is the
same: the final netlist has the digest that the views table below records
for 52c5787's build (130b660e...), and the final DEF of the fresh clone
(cf23f26a8120a5e7754770494f47a0adb11128aff8edc687dae78a16d3d61c97) equals
that of 52c5787's layout as rebuilt in the earlier build folder.

Sign-off
--------

``make signoff`` took 37 minutes, the flow included, and ended:

::

    PASS  mutants      2 of 2 items passed, 1941 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    xcheck: 399 clk and 129 cfg_clk edges after reset, 0 unknown outputs, sample_ready 1
    scan shift: pass
    loop report: pass
    clock report: pass

The record check compared the run's figures with runs/signoff.csv, which
52c5787's run wrote with ``--record``, and found all 17 within 2%, so no
figure moved and the file was not written again. The die-area goal is now
one of the locked limits. The own checks ran in the same make: the
four-state reset check, the crossing and sample assertions, scan shift
through all 16 chains (879 or 880 flops each on ``clk``, 161 on
``cfg_clk``), the loop report and the clock report.

======================================= =============================
figure                                  value
======================================= =============================
setup slack, func, slow                 +0.186 ns
hold slack, fast                        +0.093 ns
worst shift check (recovery), slow      +0.880 ns
state-metric loop, slow                 +0.120 ns, no exception
survivor to branch metric, slow         +0.260 ns, no exception
both loops, fast                        +3.770 ns
clk insertion, slow                     1.898 to 2.133 ns
clk skew, slow                          0.235 ns
throughput, back to back                1,160 cycles a burst
last sample to last beat                1,413 cycles
cells at synthesis                      135,297 (sign-off's count)
die                                     2,603.04 by 1,753.92 um
workload power                          44.4 mW
static IR drop, VDD and VSS             0.076% and 0.074%
coverage, lines and branches            98.1% and 96.9%
mutants, all and control                86.7% and 95%
DRC, LVS, antennas                      clean (see below)
======================================= =============================

Sign-off's synthesis count (135,297) leaves out the seven SRAMs, which the
flow's count of 135,304 includes. The mutant figures are those of the
testbench alone (26 of 30 and 19 of 20); at 52c5787 the testbench caught 25
of 30 and the further bench brought the whole sign-off to 26. Against the
RTL, 1,737 of 41,956 compare points of sign-off's equivalence check rest on
20,000 random cycles, and the final netlist is proved equal to the
synthesis netlist register by register. The die-area goal of the locked
limits, 4,565,524 um2, is met.

Views
-----

The views are in build/handoff/ and are not committed. Their sizes and
digests, as 52c5787's build wrote them:

================================= ======================= =========== ================================================================
file                              view                    bytes       SHA-256
================================= ======================= =========== ================================================================
``mignonette_eq.gds``             layout                  189,981,064 7c8fb3edeabdd06b3bbd692d38b605c8eefa998ccc7a92187cb972d4ad5968dc
``mignonette_eq.lef``             abstract                106,134     5cfdea8c41bad4539be97e89c2c6036ff082f78810f6244c959c6b3226fc6269
``mignonette_eq.v``               final netlist with scan 35,884,941  130b660e383e67c2b2060eff7342fffba185a77961505b20593eb14c40396995
``mignonette_eq_slow.spef``       parasitics, slow        167,171,351 ea131ead1f9541349c3240edf39acc3993a1121672b13ccba40d88af2a26b5eb
``mignonette_eq_fast.spef``       parasitics, fast        167,171,351 f0379cc1af39bb52657a6efa906cee6d03aad66a2a6efa636eb157a963a4558d
``mignonette_eq.func.sdc``        constraints, func       98,450      eff13bf9df411a7e23a3af06c7b1927d036474037c2ad51a11dff7f790883c32
``mignonette_eq.shift.sdc``       constraints, shift      97,991      2be9dbd1f5146602d74eb8afe349bab6c82d2f28c4d7704936d5a2113342643b
``mignonette_eq_slow.lib``        timing model, slow      673,080     861bf5d73c92d9b7aea7eb0750becbdef445ac32b1eb972bf144ea0c48f1e5c8
``mignonette_eq_fast.lib``        timing model, fast      691,216     52563fb501864e93773016d9a5d21ba6fc2c0cb2a6d73bc3642fba1b5d47c72b
``mignonette_eq.loop_report.txt`` loop report             4,281       9db15337e7123ab24260d0929a770511002a16f9fed8af1c93c3f7479198a3f3
``mignonette_eq.clock_slow.txt``  clock report, slow      1,797       4da479e73930cfb8e6162c629f3e44a38694aa378371c78c3a5ac961c7a67f0c
``mignonette_eq.clock_fast.txt``  clock report, fast      1,797       e6cb0d5e743ef2ae1cd2806a02974d751a75b7b715ee4a63679b603781706e46
``mignonette_eq.scan_chains.txt`` scan chain order        555,373     c0139cdc997bc5dcc33dde5ac8d2e2c37048d63c7da7fc8f1127acf5f80f3e22
================================= ======================= =========== ================================================================

The views that 593c7e3's fresh clone built have the same digests, but for
the GDS and the two SPEF files. The SPEF files differ in their ``*DATE``
line alone. The GDS files differ in 1,506 bytes of the cells' time stamps
and are equal by a layout comparison of all 250 cells (KLayout's
LayoutDiff).

The tools and their versions are those of tools/README.rst, with the
sign-off command at 1.6d.

Views against the layout
------------------------

``make check-views`` failed on one of the 394 port checks of the slow
model, in 52c5787's build and again in 593c7e3's, with the same figures:

::

    abstract: macro 2603.040 x 1753.920 um, die 2603.040 x 1753.920 um
    pins: 212 in the DEF, 212 in the abstract, 212 with equal layers and rectangles
    model slow: tolerance 0.010 ns on the slack of 394 port checks (model less block, ns)
      input  hold  113 ports: -0.0200 to +0.0000, worst at soft_ready
      bound cfg_rst_n  setup model   4.8107 block   4.8114 difference -0.0008
      bound rst_n      setup model   4.8304 block   4.8309 difference -0.0005
    FAIL port soft_ready hold: model slack 0.6310 ns, block 0.6511 ns, off by -0.0200 ns
    model fast: tolerance 0.010 ns on the slack of 394 port checks (model less block, ns)
      input  hold  113 ports: -0.0083 to +0.0000, worst at soft_ready
    check views: fail

The slow model is 0.020 ns tighter than the block on the hold of
``soft_ready``, so it errs on the safe side, but by twice the tolerance.
The block's worst hold path from ``soft_ready`` runs through a hold buffer
and the port's input buffer to ``u_traceback/queue_count[0]`` (0.6511 ns
falling, about 0.67 ns rising), whose clock passes the traceback's clock
gate and arrives at 2.0544 ns; neither edge gives the model's 0.6310 ns.
runs/soft_ready_model.rst traces the difference to the model writer, which
gives the paths into ``u_traceback/queue_count[0]`` 0.014 to 0.020 ns less
delay than the timer does. Every other port of both models lies within
-0.0083 and +0.0001 ns of the block, the resets included.

After the release the views check was extended to compare every input a
second time behind the specification's driver, sg13g2_buf_4, with the clocks
at an ideal edge (scripts/README.rst, Timing model). Run on the same views,
rebuilt by ``make handoff`` from the release's layout with equal digests
apart from the time stamps of the GDS and SPEF, it gave:

::

    model slow behind sg13g2_buf_4: 228 input checks, -0.0199 to +0.0008, worst at soft_ready hold
    FAIL port soft_ready hold behind sg13g2_buf_4: model slack 0.6531 ns, block 0.6730 ns, off by -0.0199 ns
    model fast behind sg13g2_buf_4: 228 input checks, -0.0083 to +0.0003, worst at soft_ready hold

Behind the driver, every input but ``soft_ready`` lies within -0.0056 and
+0.0008 ns of the block, and ``soft_ready`` keeps the offset of the model
writer (runs/soft_ready_model.rst).

Release verdict
---------------

``signoff run signoff/mignonette_eq.toml --release`` on 593c7e3's release
build took 33 minutes and ended:

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1920 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release counts the locked testbench alone, without the further bench. At
52c5787 it caught 25 of 30 mutants and the release run failed on the bar of
85% (SIGNOFF FAIL, 29 passed, failed: mutants); the testbench of 593c7e3
catches survivor 0 at the ports with the ``edge_bits`` set and reaches 26
of 30. signoff/pending lists the two cell targets of the revision and the
views check's tool fault, which are the project's own items.

What was not checked
--------------------

- The views check fails on the hold of ``soft_ready`` in the slow model, as
  above (runs/soft_ready_model.rst).
- The views check compared the timing models only at 0 ns input transitions
  and at the 15 fF load, and exempts the clocks, the two test ports held by
  case analysis and the eight unused ``reg_wdata`` inputs. It was later
  extended to time every data input again behind sg13g2_buf_4 (above).
- DRC ran without the kit's extra rules and without density, and the SRAMs
  are black boxes in DRC and LVS.
- 1,737 compare points of sign-off's equivalence against the RTL rest on
  random simulation.
- The views were not read into a chip-level run.
- The rebuild commands of releases 2.0 and 1.0 were run again later, each
  from its own commit (runs/release_rebuilds.rst).
