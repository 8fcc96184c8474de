Release 4.1
===========

Release 4.1 is release 4.0's frozen RTL (dee8ef5) in release 4.0's outline,
laid out again with 2,989 spare cells in 189 islands, so that a late fix can
reach the block by a change of metal and vias alone (Specification, Spare
cells; runs/spare_cells.rst). Every result below was built on this machine
from a fresh clone of f35225b, with the locked limits copied in (they equal
the committed copies) and an empty build folder:

::

    git clone <repository> release && cd release
    rsync -rl --exclude pending <locked limits>/ .
    make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make check-views
    signoff run signoff/mignonette_eq.toml --release --out build/signoff/release -j 6

The run wrote the sign-off record, runs/signoff.csv, which a later commit
holds. The commits after f35225b change documents, the record, the pending
list, the ECO stage and the synthesis script, which now also writes its
operator choices, and no RTL, test, constraint or flow setting. The clone's
final DEF equals that of the flow runs in the working tree and of a clean
CI run of a37f09d, after the script's change (SHA-256 140d385c...), so the
flow rebuilds the layout exactly at eight threads, synthesis included.

Two earlier starts of the same sign-off were stopped by the machine's
memory limit while a drill's sign-off ran beside them (the kernel ended the
sign-off's process at about 15 GB), and the third ran with five jobs beside
it and a swap file.

Sign-off
--------

``make signoff`` took 40 minutes and ended:

::

    PASS  mutants      2 of 2 items passed, 2222 s
    PASS  rtl          7 of 7 items passed, 2284 s
            note: not a full proof: 1871 of 48208 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mignonette_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    xcheck: 399 clk and 129 cfg_clk edges after reset, 0 unknown outputs, sample_ready 1
    scan shift: pass
    loop report: pass
    clock report: pass
    spares: 2989 cells in 189 islands, every placed cell within 155.4 um of one's centre
    check_floorplan: passed

The record check was not applicable, because the figures moved from
release 4.0's and ``--record`` wrote them. The own checks ran in the same
make: the four-state reset check, the crossing and sample assertions, scan
shift through all 16 chains (1,025 or 1,026 flops on ``clk``, 163 on
``cfg_clk``, the 114 spare flops among them), the loop and clock reports on
sign-off's extraction, the floorplan check on the placed and the final
layout, and the spare list against the one the layout gives. Sign-off's
equiv and rtl checks needed no setting for the spares, and its structure
check passed them as unloaded cells.

======================================= ================= =================
figure                                  release 4.0       release 4.1
======================================= ================= =================
setup slack, func, slow                 +0.162 ns         +0.199 ns
hold slack, fast                        +0.091 ns         +0.108 ns
worst shift check (recovery), slow      +0.544 ns         +0.892 ns
state-metric loop, slow                 +0.173 ns         +0.418 ns
survivor to branch metric, slow         +0.219 ns         +0.458 ns
loop exceptions                         none              none
clk insertion, slow (clock report)      2.094 to 2.328 ns 2.194 to 2.460 ns
clk skew, slow                          0.234 ns          0.267 ns
throughput, back to back                1,185 cycles      1,185 cycles
last sample to last beat                1,362 cycles      1,362 cycles
cells at synthesis (sign-off's count)   142,160           142,160
placed cells (sign-off's count)         (not recorded)    163,394
cell area                               2,363,240 um2     2,412,599 um2
workload power                          44.99 mW          45.37 mW
static IR drop, VDD and VSS             0.086%, 0.085%    0.093%, 0.071%
coverage, lines and branches            98.7%, 97.8%      98.7%, 97.8%
mutants, all and control                86.7%, 90%        86.7%, 90%
DRC, LVS, antennas                      clean             clean
======================================= ================= =================

Against release 4.0, setup slack moved by +0.037 ns and hold slack by
+0.017 ns, within the 0.05 ns that the revision allows, and the loops are
positive with no exception. Workload power is 0.83% higher, within the
specification's allowance of 3%; the spare flops' clocks account for
about 0.17 mW of the 0.37 mW by the specification's count. Cell area grew by
49,359 um2, of which the spares are 34,143 um2 and the rest buffers of the
repairs.

The kit's extra DRC rules
-------------------------

One run with the kit's extra rules (``signoff run
signoff/mignonette_eq_extra_rules.toml --only drc -j 4``) on the same final
layout, whose DEF equals the clone's, took 75 minutes (4,506 s) and ended::

    PASS  drc          3 of 3 items passed, 4506 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 rules against 590 without them, and no rule was broken, so
nothing had to be fixed. The longest deck, the first of the extra ones,
took 4,129 s. Density was not checked, and the SRAMs stay black boxes.

Views
-----

The views are in build/handoff/ and are not committed. Their sizes and
digests:

================================= ======================= =========== ================================================================
file                              view                    bytes       SHA-256
================================= ======================= =========== ================================================================
``mignonette_eq.gds``             layout                  192,014,870 5dfa0782d14a79d6059cd5755deca2aa4395ac82f6377d71f98519fde22292d1
``mignonette_eq.lef``             abstract                111,292     a4d1e0f42ca666cb8580db2a7538845753f3f51c8840639018885e562b03774f
``mignonette_eq.v``               final netlist with scan 36,685,356  0ba7cdfa95075132d727978e05bca08af4bd77e368deba10894239e7ea09c89d
``mignonette_eq_slow.spef``       parasitics, slow        171,534,912 1d501c37a63212a9736ea68d02bacae41c212642cbf8e7f7f0f2dc86f1d35166
``mignonette_eq_fast.spef``       parasitics, fast        171,534,912 7bbff70b3e45e2464b7010e327a8529f0f8249527164122478de1b32d442a303
``mignonette_eq.func.sdc``        constraints, func       87,938      963dc8eb82183fbf6345e42e3fc0854b784aa4bc5dd5f713b5b3dd37db04af09
``mignonette_eq.shift.sdc``       constraints, shift      87,599      9bc3c2243d4af0a874bc870f5e649a935ea98fbae9be103c115c78f936cae4ad
``mignonette_eq_slow.lib``        timing model, slow      673,461     7e262eda1448e6c60cace8c85ce5fda2e394741e5b886ff42a58220f651973e8
``mignonette_eq_fast.lib``        timing model, fast      701,487     01e2655befb9ea151b76fd2618307c370c08beab40d39dfdc86b88ffe1a96ae5
``mignonette_eq.loop_report.txt`` loop report             4,285       1a3add359194eb6e535cd82331aa814162abc804c74f4dec1b2964d94a39fd72
``mignonette_eq.clock_slow.txt``  clock report, slow      9,189       964a48fbc4a3b630288884e102c93b431a13c83d875c68da24e5fcb2ea57966c
``mignonette_eq.clock_fast.txt``  clock report, fast      9,189       747641eb2172b55e0ee5ebcf8643395cec7afa9ab631d8e19fe490a36c166b87
``mignonette_eq.scan_chains.txt`` scan chain order        684,442     c0e02f9427f25ece7485a54b2199a2d22cf3a24d449a0830a189e099bdf62f13
================================= ======================= =========== ================================================================

The GDS and SPEF files carry time stamps, so a rebuild gives other digests
for those three; the others depend on the layout alone. The clock reports
list each spare flop as a unit of its own, since the report groups sinks by
the first part of their name.

Views against the layout
------------------------

``make check-views`` failed on one item of the slow model::

    FAIL port soft_ready hold: model slack 0.6343 ns, block 0.6544 ns, off by -0.0201 ns
    FAIL port soft_ready hold behind sg13g2_buf_4: model slack 0.7269 ns, block 0.7409 ns, off by -0.0140 ns
    model_slow: fail
    model fast behind sg13g2_buf_4: 228 input checks, -0.0069 to +0.0003, worst at reg_addr[7] setup
    model_fast: pass
    check views: fail

This is the offset that release 3.0's slow model showed on the same port
(-0.0200 ns), which runs/soft_ready_model.rst traces to the router's model
writer: it gives the data paths into ``u_traceback/queue_count[0]`` up to
0.020 ns less delay than its own timer. Release 4.0's layout put the port
within 0.007 ns. The trace was not repeated on this layout. The model errs
on the safe side (less hold slack than the block), the fast model is within
0.0083 ns, and the item stands in signoff/pending as a tool row. The
abstract, both constraint files and every other port of both models pass.

Release run
-----------

``signoff run --release`` on the same build folder, with the record that
the sign-off had written, took 34 minutes and ended::

    PASS  drc          3 of 3 items passed, 1429 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1854 s
    PASS  rtl          7 of 7 items passed, 2004 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release counts coverage and mutants by the testbench alone: 98.7% of
lines and 97.8% of branches, 86.7% of the whole draw and 90% of the
control draw, with the survivors of release 4.0 (4, 6, 15 and 34; 91 and
98). The extra rules that the release run leaves out passed in their own
run above.

Not run
-------

Density rules were not run, and the SRAMs are black boxes in DRC and LVS,
as in every release. The drills' layouts (runs/drill_control.rst,
runs/drill_datapath.rst, runs/drill_flop.rst) were made in build folders of
their own and are not part of the release.
