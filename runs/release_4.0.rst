Release 4.0
===========

Release 4.0 hands chip integration the block with the burst-end remedy of
review finding P11: the last six rows of the right half-burst have their own
factor rows. Its RTL was frozen at commit dee8ef5 and its outline fixed from
that RTL's placement (runs/release_4.0_outline.rst). Every result below was
built on this machine from a fresh clone of b4fe895, with the locked limits
copied in (they equal the committed copies) and an empty build folder:

::

    git clone <repository> release && cd release
    rsync -rl --exclude pending <locked limits>/ .
    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make check-views
    signoff run signoff/mignonette_eq.toml --release --out build/signoff/release -j 8

The run wrote the sign-off record, runs/signoff.csv, which commit 0e45442
holds. The commits after b4fe895 change documents, the record and the
pending list, and no RTL, test, constraint or flow script. The final DEF and
netlist of this clone equal those of the flow runs made for the outline and
in CI on the same RTL (DEF SHA-256 8497588a..., netlist acecd446...), so the
flow rebuilds the layout exactly at eight threads.

Sign-off
--------

``make signoff`` took 37 minutes, the flow included, and ended:

::

    PASS  mutants      2 of 2 items passed, 1589 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  lvs          12 of 12 items passed, 1668 s
    PASS  rtl          7 of 7 items passed, 1882 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mignonette_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    xcheck: 399 clk and 129 cfg_clk edges after reset, 0 unknown outputs, sample_ready 1
    scan shift: pass
    loop report: pass
    clock report: pass

The record check was not applicable in this run, because the figures moved
from release 3.0's and ``--record`` wrote them. The die-area goal,
4,928,912 um2, stands in the project's configuration until the locked
limits take it. The own checks ran in the same make: the four-state reset
check, the crossing and sample assertions, scan shift through all 16 chains
(1,018 or 1,019 flops each on ``clk``, 161 on ``cfg_clk``), the loop report
and the clock report on sign-off's extraction.

======================================= =============================
figure                                  value
======================================= =============================
setup slack, func, slow                 +0.162 ns
hold slack, fast                        +0.091 ns
worst shift check (recovery), slow      +0.544 ns
state-metric loop, slow                 +0.173 ns, no exception
survivor to branch metric, slow         +0.219 ns, no exception
both loops, fast                        +3.736 ns
clk insertion, slow                     2.094 to 2.328 ns
clk skew, slow                          0.234 ns
throughput, back to back                1,185 cycles a burst
last sample to last beat                1,362 cycles
cells at synthesis                      142,160 (sign-off's count)
die                                     2,705.28 by 1,821.96 um
workload power                          45.0 mW
static IR drop, VDD and VSS             0.086% and 0.085%
coverage, lines and branches            98.7% and 97.8%
mutants, all and control                86.7% and 90%
DRC, LVS, antennas                      clean (without the extra rules)
======================================= =============================

Sign-off's synthesis count (142,160) leaves out the seven SRAMs, which the
flow's count of 142,167 includes. The mutant survivors are 4, 6, 15 and 34
of the whole draw and 91 and 98 of the control draw, each listed with its
reason in tb/README.rst. Against the RTL, 13,558 of the 15,433 registers'
next states are proved and the rest pass 64 random runs of 20,000 cycles;
the final netlist is proved equal to the synthesis netlist register by
register.

Views
-----

The views are in build/handoff/ and are not committed. Their sizes and
digests:

================================= ======================= =========== ================================================================
file                              view                    bytes       SHA-256
================================= ======================= =========== ================================================================
``mignonette_eq.gds``             layout                  200,916,094 5f9d6732dc5753d9d91c9986f02feaa916ecfc3ced6584bace9113f949c49d41
``mignonette_eq.lef``             abstract                105,659     d3007ce2fe8395d7ca415b9a39a68d9465423b847f781a1bbd932a5450c084d6
``mignonette_eq.v``               final netlist with scan 38,299,509  acecd446aea81dcec15937d0431926693f9061a5ad3dcc5cd09fd8a7880f1c4a
``mignonette_eq_slow.spef``       parasitics, slow        177,809,818 3557cca52f0afe49d81988162fd7011ae9a30c249fc9d8b0fdc8786e0bc0e043
``mignonette_eq_fast.spef``       parasitics, fast        177,809,818 fc1c2140db0fae777bc3523feecd541df2b414601507860cecd11340aa3a6cec
``mignonette_eq.func.sdc``        constraints, func       95,246      1889f31d3f2bdfd3330b658970f7e0cc54c7b507842e7ce5dd49db5b3e8def7b
``mignonette_eq.shift.sdc``       constraints, shift      94,851      3aefc9d087ef9b44c0df3644f13aee72fe4d654aad9c05ecd56f24d6facc804b
``mignonette_eq_slow.lib``        timing model, slow      669,745     84ebe706d26159cadf1496b6ac1c4da16b8805d8021dd69b2ecc963191d9fd74
``mignonette_eq_fast.lib``        timing model, fast      704,988     9363ba298111d9d73addae907cbb857949f1bf20c9966c882b0900e95f8a9e1d
``mignonette_eq.loop_report.txt`` loop report             4,280       3c81ac82cce17162e3f19603945af0f2bb186e4a8e25ab6153e4653855e28449
``mignonette_eq.clock_slow.txt``  clock report, slow      1,797       8e037c2cf12635945457060ac882c21f4d86a9ea825f01a5d631e4fc5120dfa1
``mignonette_eq.clock_fast.txt``  clock report, fast      1,797       df7031e1e17478fd5162633febb65fbff346b1e4119cb257c3ceb3e44032164d
``mignonette_eq.scan_chains.txt`` scan chain order        682,344     6276adc24307a91de925ffa5a7299dd46b34165536e5736acfab8038f91a2459
================================= ======================= =========== ================================================================

The GDS and SPEF files carry time stamps, so a rebuild gives other digests
for those three; the others depend on the layout alone.

Views against the layout
------------------------

``make check-views`` passed on every check of both models::

    abstract: macro 2705.280 x 1821.960 um, die 2705.280 x 1821.960 um
    pins: 212 in the DEF, 212 in the abstract, 212 with equal layers and rectangles
    model slow behind sg13g2_buf_4: 228 input checks, -0.0066 to +0.0008, worst at soft_ready hold
    model fast behind sg13g2_buf_4: 228 input checks, -0.0049 to +0.0003, worst at soft_ready hold
    check views: pass

The hold of ``soft_ready``, on which release 3.0's slow model was 0.020 ns
tight, is within 0.007 ns here (runs/soft_ready_model.rst).

Release run
-----------

``signoff run --release`` on the same build folder, with the record that
the sign-off had written, took 28 minutes and ended::

    PASS  mutants      2 of 2 items passed, 1537 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  rtl          7 of 7 items passed, 1650 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release counts coverage and mutants by the testbench alone: 98.7% of
lines and 97.8% of branches, 86.7% of the whole draw and 90% of the
control draw. It did not run the kit's extra DRC rules, as it notes for a
design of over 10,000 cells.

Not run
-------

The ECO stage's stand-in run was made on the same final database in a
build folder of its own (eco/README.rst); its layout is not part of the
release. DRC ran without the kit's extra rules and density, and the SRAMs
are black boxes in DRC and LVS, as in every release.
