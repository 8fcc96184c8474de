Release 4.2
===========

Release 4.2 is release 4.0's RTL with the register block's reset crossings
repaired, laid out again in release 4.0's outline with release 4.1's pins
and spare islands. Every result below was built on this machine from a
fresh clone of e7a0f8d, with the locked limits copied in (they equal the
committed copies) and an empty build folder:

::

    git clone <repository> release && cd release
    rsync -rl --exclude pending <locked limits>/ .
    make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make check-views
    signoff run signoff/mignonette_eq.toml --release --out build/signoff/release -j 6

Cause
-----

In release 4.1 a reset of one clock domain cleared registers that the other
domain reads, at once and without that domain's clock edge. ``rst_n`` and
``cfg_rst_n`` together drove a reset synchronizer on ``clk``
(``u_reset_link``) whose stages clear on the fall of their input, so a fall
of ``cfg_rst_n`` cleared ``cfg_loaded`` and the clk-side copy of CONTROL
and LOAD between two ``clk`` edges. Ingest forms ``sample_ready`` from
``cfg_loaded`` without a register, so the port fell between edges, and at a
fall inside a capture window the front end and ingest's own registers could
take the same edge differently. On the ``cfg_clk`` side the synchronizers
of ``rst_n`` cleared ``pending``, ``synced``, ``clk_running`` and the
snapshot of the counters between ``cfg_clk`` edges while ``reg_rdata``
captured them. A zero-delay simulation shows the first only as a port that
moves between edges, and the second not at all.

Fix
---

Each reset now reaches the other domain through two flip-flops on that
domain's clock (``u_sync_cfg_reset`` on ``clk``, ``u_sync_clk_reset`` on
``cfg_clk``), whose output clears that side of both handshakes and
``cfg_loaded`` synchronously, through a ``clear`` input of the
synchronizer, sender and receiver modules. Each domain's own reset keeps its
asynchronous assertion. The pair is cleared by the raw reset of its own
domain, so the clear ends on the same edge as the release through a reset
synchronizer did, and every count of the release table stands: the locked
testbench's resets and registers runs pass at 6.41 and at 30 ns. After
``cfg_rst_n`` falls, ``sample_ready`` falls after the third ``clk`` edge;
after ``rst_n`` falls, ``STATUS`` reads 0 from the third ``cfg_clk`` edge
and the counters zero from the fourth (interface specification, Resets).
``STATUS`` bit 0 now also reads 0 whenever bit 1 does. The unused
prefix adder is removed.

The further bench tests/reset_crossing_tb.sv (``make
bench-reset-crossing``, in ``make test``) lowers ``cfg_rst_n`` 30 times at
random ``clk`` phases, idle, in mid-input and during output, and ``rst_n``
28 times at random ``cfg_clk`` phases with reads presented around the fall
(tb/README.rst). On release 4.1's register block it fails at the first fall
of each kind::

    clk-side outputs moved 1.327 ns after the clk edge: sample_ready 1 -> 0
    read_value moved to 00000001 19.946 ns after the cfg_clk edge (address 03, rst_n 0)

and it passes on release 4.2's RTL at seeds 1 and 2 (1 to 40 tried).

Synthesis gives 144,462 cells against release 4.1's 142,167: 30 in the
register block and 2,265 from operator choices of unchanged units that the
flat map makes differently (runs/synthesis.rst).

Layout
------

The first layout of the repaired RTL (commit 8637936) passed the whole
sign-off from a fresh clone (SIGNOFF PASS, 29 checks) but showed three
faults that the sign-off does not judge, each traced and fixed before this
release:

- The pin optimizer follows the netlist and moved 183 of the 210 signal
  pins, so a chip built on release 4.1 would have had to route the block
  again. The floorplan now places every signal pin at release 4.1's layer,
  place and shape from the committed list flow/mignonette_eq/pins.csv, and
  the floorplan check holds the layout to it (0 pins moved now; 183
  reported on that layout).
- The register block's own ``cfg_clk`` spare flops depend on the unit that
  an island takes by the count of cells around it after the first
  placement, which ran without the pins. On the first layout no island
  took the register block, so no spare flop was on ``cfg_clk``. A rule that
  gives the register block the two grid points nearest its ``cfg_clk``
  registers was added, and then, with the pins from the list, the first
  placement put the register block in the north-west: five islands there
  took its unit, and the final placement left their ``cfg_clk`` flops 1.3
  mm from the registers (a ``cfg_clk`` tree of 7 levels and 1.04 ns). The
  first placement now sees the fixed pins, so the register block lies
  beside them from the start.
- Workload power rose from 45.37 to 47.96 mW, 2.32 mW of it in the clock
  network (16.08 against 13.76 mW). The tree of that layout used 560
  ``sg13g2_buf_16`` against release 4.1's 88, in every gated branch, and a
  trial of the same netlist without the two added islands used 148, so the
  tree builder's result moved with the placement. With the pins seen in the
  first placement the tree has 122.

The same RTL before and after these fixes, in the flow's own reports
(``make flow THREADS=8``, the router's timer on its own extraction) and in
the whole sign-off from a fresh clone:

======================================= ================= =================
figure                                  8637936           e7a0f8d
======================================= ================= =================
signal pins off release 4.1's place     183               0
register islands, their flops' places   2, south          2, south
``clk`` tree, ``sg13g2_buf_16``         560               122
``cfg_clk`` tree levels, tree latency   3, 0.50 ns        3, 0.47 ns
final setup, hold (router's timer)      +0.266, +0.089 ns +0.155, +0.099 ns
sign-off setup, hold                    +0.282, +0.098 ns +0.184, +0.108 ns
workload power                          47.96 mW          45.81 mW
clock network power                     16.08 mW          14.13 mW
views check                             fails (a)         fails on one port
======================================= ================= =================

(a) The two endpoints on the D pins of the new synchronizers, which
``check_setup`` calls unconstrained, and a reset figure set by a path to a
synchronizer's bypass multiplexer, which the model cannot hold; the check
now treats both as scripts/README.rst states, and on 8637936's views it
then fails only on ``scan_in[0]`` as below.

Sign-off
--------

``make signoff`` took 67 minutes and ended::

    PASS  rtl          7 of 7 items passed, 2532 s
            note: not a full proof: 1867 of 48202 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 3317 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS mignonette_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    xcheck: pass
    scan shift: pass
    loop report: pass
    clock report: pass
    pins against the list: 0 moved
    spares: 2954 cells in 190 islands, every placed cell within 112.2 um of one's centre
    check_floorplan: passed

The record check was not applicable, because the figures moved from
release 4.1's and ``--record`` wrote them (runs/signoff.csv). The own
checks ran in the same make: the four-state reset check, the crossing and
sample assertions, scan shift through all 16 chains (1,025 or 1,026 flops
on ``clk``, 161 on ``cfg_clk``, the 110 spare flops among them), the loop
and clock reports on sign-off's extraction, the floorplan check with the pin
list on the placed and the final layout, and the spare list against the
layout. The clone's final DEF equals that of the flow in the working tree
(SHA-256 727798d5...).

======================================= ================= =================
figure                                  release 4.1       release 4.2
======================================= ================= =================
setup slack, func, slow                 +0.199 ns         +0.184 ns
hold slack, fast                        +0.108 ns         +0.108 ns
worst shift check (recovery), slow      +0.892 ns         +1.138 ns
state-metric loop, slow                 +0.418 ns         +0.579 ns
survivor to branch metric, slow         +0.458 ns         +0.579 ns
loop exceptions                         none              none
clk insertion, slow (clock report)      2.194 to 2.460 ns 2.224 to 2.524 ns
clk skew, slow                          0.267 ns          0.299 ns
throughput, back to back                1,185 cycles      1,185 cycles
last sample to last beat                1,362 cycles      1,362 cycles
cells at synthesis (sign-off's count)   142,160           144,455
placed cells (sign-off's count)         163,394           165,970
cell area                               2,412,599 um2     2,450,852 um2
workload power                          45.37 mW          45.81 mW
clock network power                     13.76 mW          14.13 mW
static IR drop, VDD and VSS             0.093%, 0.071%    0.095%, 0.077%
coverage, lines and branches            98.7%, 97.8%      98.7%, 97.8%
mutants, all and control                86.7%, 90%        90.0%, 90%
DRC, LVS, antennas                      clean             clean
======================================= ================= =================

Workload power is 1.81% over release 4.0's 44.99 mW, within the
specification's allowance of 3% (46.34 mW). The mutant survivors are 4, 6
and 16 over all modules and 91 and 98 in control logic (tb/README.rst).

Views
-----

``make handoff`` took 4 minutes. ``make check-views`` passed the abstract
(212 pins with equal layers and rectangles, every signal pin at release
4.1's place), both constraint files and both block steps, and failed on one
port of each model::

    bound rst_n      setup model   5.2871 block   5.2871 difference +0.0000
    bound cfg_rst_n  setup model   5.3260 block   5.3260 difference -0.0000
    FAIL port scan_in[0] setup behind sg13g2_buf_4: model slack 2.1253 ns, block 2.1537 ns, off by -0.0283 ns
    FAIL port scan_in[0] hold behind sg13g2_buf_4: model slack 0.6998 ns, block 0.6736 ns, off by +0.0262 ns
    model_slow: fail
    FAIL port scan_in[0] setup behind sg13g2_buf_4: model slack 3.0585 ns, block 3.0748 ns, off by -0.0163 ns
    FAIL port scan_in[0] hold behind sg13g2_buf_4: model slack 0.2084 ns, block 0.1945 ns, off by +0.0139 ns
    model_fast: fail

``scan_in[0]``'s net runs about 1,190 um on Metal3 and Metal5 from its pin
at x 1,892 um to its first cell, a ``sg13g2_buf_1`` that the timing repair
placed at (704, 23) um in place of the port buffer. Bare, the port agrees
within 0.010 ns. Behind the driver the block sees that wire's resistance,
while the model offers the driver one pin capacitance, so the model's hold
slack is 0.026 ns larger than the block's, on the unsafe side, against 0.67
ns of slack. The item stands in signoff/pending (views_scan_in_hold) and
was not mended in this layout. Release 4.1's ``soft_ready`` offset, a tool
row until now, does not show on these views (output hold within 0.0001
ns).

================================= ======================= =========== ================================================================
file                              view                    bytes       SHA-256
================================= ======================= =========== ================================================================
``mignonette_eq.gds``             layout                  193,941,470 19ef83420678c71082a6de62dc83a2913e2ff0d306c6dab852c2d7b06d2fd5b5
``mignonette_eq.lef``             abstract                106,763     32abc3c61de94e04b9e1f6f51e746dfdc891711c11194ce3730f52ca591ee77e
``mignonette_eq.v``               final netlist with scan 37,054,018  42d6fc57ecaab5d4f87d5510739ea8f247ff5dd7fbbe0a71df1ab45819c6eb3c
``mignonette_eq_slow.spef``       parasitics, slow        173,209,020 248293eb88cd6349db0e35a243e56f49beafd384699ca579fc11b60c618848cb
``mignonette_eq_fast.spef``       parasitics, fast        173,209,020 cb6a288e5c86bd0bca1d30dab06228d64c700f47d50633e520a7b283136d1f0d
``mignonette_eq.func.sdc``        constraints, func       93,976      ab2e3b4934e576b1e0ebb9a72f5cbca5016b07a3e68220c95a86a5284c2801ab
``mignonette_eq.shift.sdc``       constraints, shift      93,541      290b2836c7b093048edfac7e06a3e2db96ee65b09b810d6410153657125d01e4
``mignonette_eq_slow.lib``        timing model, slow      679,625     dde19005745e813a7340ca26b1dab93a69eb4a8669bd5da128db5b288df83ce1
``mignonette_eq_fast.lib``        timing model, fast      698,802     74b5106abc548f97546b86b267b4dc68d607c8d2737bca0ec0bd9bdfc9b36867
``mignonette_eq.loop_report.txt`` loop report             4,290       c913d06f5afe2a256f5b8cbbbc8f07634d52e5113d66ae60f122e371925a233a
``mignonette_eq.clock_slow.txt``  clock report, slow      8,925       5e95106af5833860df27d3763f3df5d8aa66506e7b7115ff35f12b371e0c9405
``mignonette_eq.clock_fast.txt``  clock report, fast      8,925       2520124ab4ff7a301c7c5a72a19f185757c737a4727f64d77ae28406dd79e787
``mignonette_eq.scan_chains.txt`` scan chain order        684,273     6b1473e316f4fd4e9f29e8b7ff63967583163296686241684395ed50236bbab7
================================= ======================= =========== ================================================================

The GDS and SPEF files carry time stamps, so a rebuild gives other digests
for those three.

Release run
-----------

``signoff run --release`` on the same build folder, with the record that
the sign-off had written, took 65 minutes beside the hand-off and a CI run
and ended::

    PASS  drc          3 of 3 items passed, 2888 s
    PASS  mutants      2 of 2 items passed, 3557 s
    PASS  rtl          7 of 7 items passed, 3837 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release counts coverage and mutants by the testbench alone: 98.7% of
lines and 97.8% of branches, 90.0% of the whole draw and 90% of the
control draw. The kit's extra rules, which the release run leaves out for a
design of this size, were not run on this layout.

Not run
-------

Density rules were not run, the SRAMs are black boxes in DRC and LVS, and
the kit's extra DRC rules, which release 4.1 passed in a run of their own,
were not run on this layout. The drills of the ECO stage name nets of
release 4.1's layout and run at its commit (15aea07). Of them the control
drill's stage was run again there in this round and gave release 4.1's
record (0 cells added or moved, 6 nets rerouted, no router or antenna
violation); its sign-off was not run again.
