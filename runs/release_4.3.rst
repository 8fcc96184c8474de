Release 4.3
===========

Release 4.3 is release 4.2's RTL laid out again, so that every signal pin
keeps a cell of its own beside it and both timing models agree with the
block behind the specification's driver. Every result below was built on
this machine from a fresh clone of 9ee7fab, with the locked limits copied
in (they equal the committed copies) and an empty build folder:

::

    git clone <repository> release && cd release
    rsync -rl --exclude pending <locked limits>/ .
    make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make check-views
    signoff run signoff/mignonette_eq.toml --release --out build/signoff/release -j 6

Cause
-----

On release 4.2's views the check failed at one port::

    FAIL port scan_in[0] hold behind sg13g2_buf_4: model slack 0.6998 ns, block 0.6736 ns, off by +0.0262 ns
    FAIL port scan_in[0] hold behind sg13g2_buf_4: model slack 0.2084 ns, block 0.1945 ns, off by +0.0139 ns

``scan_in[0]`` feeds the first flop of chain 0, which the stitching by
location took 1,850 um from the pin. The timing-driven placement buffered
that long net and left its first buffer 1,208 um from the pin. The port
buffering then passed over the port, because its net already held a
buffer, and no later step put one at the pin. Behind the driver the block
sees the wire's resistance, while the model gives the driver one pin
capacitance. The floorplan check's new rule on port cells (below) lists
every pin of release 4.2's layout whose cell lies over 100 um away, and on
the placed and the final layout that was ``scan_in[0]`` alone (1,211 um on
both, and ``rst_n`` at 181 um on the placed layout, which the final
repair had given a buffer).

Fix
---

Three changes to the placement step and one check:

- After the port buffering, flow/port_buffers.tcl puts a buffer at every
  signal pin whose net still has logic behind it or a cell more than 100
  um from the pin, inputs and outputs alike. In release 4.3's placement it
  adds one, at ``scan_in[0]``.
- The nets between the pins and their cells are kept out of the repairs,
  so that no repair takes a port's buffer away or rebuilds its net from a
  far cell.
- At the end of the placement stage the cell at each pin keeps its size
  and place. A first trial without this step left the buffers free to
  move, and the legalization of the hold cells that the clock-tree stage
  adds at the inputs pushed them up to 139 um from their pins
  (``scan_in[9]``). The final repair then tried to move cells off a net
  that the placement kept, and stopped.
- The floorplan check fails when an input pin's first cell or an output
  pin's driver lies more than 100 um from the pin. It fails on release
  4.2's final layout (``FAIL pin scan_in[0]: its cell rebuffer3395 lies
  1211.2 um from it``) and passes on release 4.3's placed and final
  layouts, the farthest cell being ``cfg_rst_n``'s at 62.0 um, among the
  70 pins of the register port and the resets. Behind the driver both
  models now agree with the block within 0.007 ns at every port (Views).

Clock tree
----------

The first layout with these changes (commit 2091d2b) met timing and passed
the views check, but its workload power was 47.24 mW, over the
specification's allowance of 3% over release 4.0 (46.34 mW). Its clock
network drew 15.90 mW against release 4.2's 14.13 mW. The tree had 516
``sg13g2_buf_16`` against release 4.2's 122, with about as many clock
buffers in all. The tree builder had only ``sg13g2_buf_16`` for the upper
levels, and the tree repair's sizing round that follows it sizes about 450
of them down. That round is kept only if the skew does not grow. On
release 4.2 it went from 443.7 to 440.5 ps and was kept; on 2091d2b, whose
placement differs by the port cells, it went from 418.0 to 443.5 ps and
was undone::

    [INFO CTS-0902] This round changed 445 clock cells and connections.
    [INFO CTS-0905] Round 1 undone: skew of clk 443.5 ps, slew 100.1 ps, setup slack -1708.9 ps, hold slack -2128.2 ps, 0 pins over a limit.

Rounds judged by total slack or four rounds gave the same. With
``sg13g2_buf_8`` and ``sg13g2_buf_16`` both in its list the builder sizes
each level by its load: the tree of the same placement has 176
``sg13g2_buf_16`` and 2,398 ``sg13g2_buf_8``, a skew of 363 ps and a latest
sink 0.10 ns later at the tree stage (2.381 against 2.279 ns). This is
commit 9ee7fab, release 4.3.

========================================= ================= ================= =================
figure                                    e7a0f8d (4.2)     2091d2b           9ee7fab (4.3)
========================================= ================= ================= =================
port cells over 100 um from their pin     1 (1,211 um)      0 (62.0 um)       0 (62.0 um)
``clk`` tree, ``sg13g2_buf_16``           122               516               176
final setup, hold (router's timer)        +0.155, +0.099 ns +0.060, +0.093 ns +0.099, +0.084 ns
sign-off setup, hold                      +0.184, +0.108 ns +0.185, +0.099 ns +0.217, +0.121 ns
workload power                            45.81 mW          47.24 mW          45.45 mW
clock network power                       14.13 mW          15.90 mW          14.00 mW
views check                               fails, 1 port     passes            passes
========================================= ================= ================= =================

The figures of 2091d2b come from its flow and from ``signoff run --only
slack,electrical,clocks,power`` on it, not from a whole sign-off.

Sign-off
--------

``make signoff`` took 71 minutes and ended::

    PASS  rtl          7 of 7 items passed, 3639 s
            note: not a full proof: 1866 of 48202 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 3561 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS mignonette_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    xcheck: pass
    scan shift: pass
    loop report: pass
    clock report: pass
    pins against the list: 0 moved
    port cells: the farthest lies 62.0 um from its pin (cfg_rst_n), 100 um allowed; 8 inputs feed nothing
    spares: 2954 cells in 190 islands, every placed cell within 108.2 um of one's centre (u_traceback/u_mem_t1/macro_24607)
    check_floorplan: passed

The record check was not applicable, because the figures moved from
release 4.2's and ``--record`` wrote them (runs/signoff.csv). The own
checks ran in the same make: the four-state reset check, the crossing and
sample assertions, scan shift through all 16 chains (1,025 or 1,026 flops
on ``clk``, 161 on ``cfg_clk``), the loop and clock reports on sign-off's
extraction, the floorplan check with the pin list and the port cells on
the placed and the final layout, and the spare list against the layout.
The clone's final DEF equals that of the flow in a working folder (SHA-256
1a66befb...). The chain list equals release 4.2's, and the spare cells
stand where release 4.2's stood.

======================================= ================= =================
figure                                  release 4.2       release 4.3
======================================= ================= =================
setup slack, func, slow                 +0.184 ns         +0.217 ns
hold slack, fast                        +0.108 ns         +0.121 ns
worst shift check (recovery), slow      +1.138 ns         +0.846 ns
state-metric loop, slow                 +0.579 ns         +0.151 ns
survivor to branch metric, slow         +0.579 ns         +0.155 ns
loop exceptions                         none              none
clk insertion, slow (clock report)      2.224 to 2.524 ns 2.188 to 2.357 ns
clk skew, slow                          0.299 ns          0.169 ns
throughput, back to back                1,185 cycles      1,185 cycles
last sample to last beat                1,362 cycles      1,362 cycles
cells at synthesis (sign-off's count)   144,455           144,455
placed cells (sign-off's count)         165,970           165,540
cell area                               2,450,852 um2     2,415,839 um2
workload power                          45.81 mW          45.45 mW
clock network power                     14.13 mW          14.00 mW
static IR drop, VDD and VSS             0.095%, 0.077%    0.092%, 0.080%
coverage, lines and branches            98.7%, 97.8%      98.7%, 97.8%
mutants, all and control                90.0%, 90%        90.0%, 90%
DRC, LVS, antennas                      clean             clean
======================================= ================= =================

Workload power is 1.01% over release 4.0's 44.99 mW, within the
specification's allowance of 3% (46.34 mW). The loops lost 0.43 ns of
slack (Loops, below). Both stay closed at both corners with no exception.
The worst recovery check of the shift
mode, from ``rst_n`` within its 6.0 ns bound, fell from +1.138 ns (at
``u_whitener/token1_phase``) to +0.846 ns (at ``u_ingest/write_pending``)
with the rebuilt reset buffering.

Loops
-----

The worst loop paths of both layouts were read cell by cell on the eco
stage's extraction at the slow corner, where the loop report gives the same
worst slacks as on sign-off's (+0.579 ns for release 4.2, +0.151 ns for
4.3). Release 4.2's worst path stays inside state unit 1 (``residual_imag[5]``
to ``bundle[94]``, 33 cells, most of them of drive 2, with two repair
buffers). Release 4.3's runs from state unit 2's ``bundle[13]`` to state
unit 0's ``residual_imag[1]`` and keeps three cells of the smallest size on
long nets:

=============================================== ========= ======= ========
cell on release 4.3's worst loop path            fanout    load    delay
=============================================== ========= ======= ========
``u_state[0].unit/_11740_`` (``sg13g2_a21o_1``)  4         63 fF   0.435 ns
``u_state[0].unit/_15603_`` (``sg13g2_a21o_1``)  2         65 fF   0.410 ns
``u_state[0].unit/_15604_`` (``sg13g2_inv_1``)   5         25 fF   0.338 ns
=============================================== ========= ======= ========

These three alone take 1.18 ns, and the path carries 5.54 ns of cell delay
in 28 cells against 5.16 ns in 33. The clock takes nothing from it: it
reaches the trellis about 0.13 ns earlier at both ends (launch 2.472
against 2.601 ns, capture 8.565 against 8.697 ns). The repairs size only
paths under their setup margin (0 at placement and global route, 0.05 ns
in the final stage), so a loop path at +0.15 ns keeps the sizes that
placement gave it, and which unit pairs end up far apart follows the
placement. A margin on the loop paths alone would need a new layout and is
not part of this release.

Ports
-----

Each cell at a pin keeps the size that the placement's own repairs gave it.
At the inputs the later repairs work behind it. The worst input setup slack
fell from +0.800 ns (``soft_ready``) to +0.347 ns (``sample_valid``), whose
cell at the pin stays a ``sg13g2_buf_2`` (release 4.2 ended with a
``sg13g2_buf_8`` there, behind a hold buffer). The worst input hold slack is
+0.121 ns at ``scan_in[2]``, which is also the block's worst hold slack.

Views
-----

``make handoff`` took 6 minutes. ``make check-views`` passed every step::

    pins: 212 in the DEF, 212 in the abstract, 212 with equal layers and rectangles
    model slow behind sg13g2_buf_4: 228 input checks, -0.0068 to +0.0008, worst at rst_n setup
    model_slow: pass
    model fast behind sg13g2_buf_4: 228 input checks, -0.0042 to +0.0003, worst at reg_req setup
    model_fast: pass
    check views: pass

At the bare ports the slow model lies at most 0.0061 ns below the block
(``rst_n`` setup) and the fast model 0.0040 ns (``reg_req`` setup).
Behind the driver ``scan_in[0]`` now agrees within 0.0004 ns at both
corners, and the pending row ``views_scan_in_hold`` was removed.

================================= ======================= =========== ================================================================
file                              view                    bytes       SHA-256
================================= ======================= =========== ================================================================
``mignonette_eq.gds``             layout                  205,653,206 aa1a0c5ed11a5945654cca73c98966b2ec994d2ce9e454991f5988dbc787cada
``mignonette_eq.lef``             abstract                105,356     a54b4f2fb414ddec0c2749bde18cc324bbdb161b60f7eb5326695b55a2762608
``mignonette_eq.v``               final netlist with scan 38,925,632  718a28d9dc48f3393d790387c17846283ec81490ff5da8f0ba2a0413330f12f0
``mignonette_eq_slow.spef``       parasitics, slow        181,810,911 4903987edd5b7b8c660ba50963f2ad99dd5420482b45bd48260a8284955c3851
``mignonette_eq_fast.spef``       parasitics, fast        181,810,911 b9d50b40dbc37034fdca535afae0cbb106bc26a703890df3ce2ecabc6df29bb7
``mignonette_eq.func.sdc``        constraints, func       98,258      5b3476465d49a929dec0c5e7298dd80b23ca8dc22c0faa37a9c8f92eabc4f070
``mignonette_eq.shift.sdc``       constraints, shift      97,759      d816090bd6ee152edcc086e8e94280bf799ba5bf2ff6c41c351f4192eaa9d289
``mignonette_eq_slow.lib``        timing model, slow      681,471     aadd134382d57c73d93ae3a43e458e0a33816827e1f41c252439083441a91767
``mignonette_eq_fast.lib``        timing model, fast      698,820     43db8aa6780be65d6cafc61bcc1c2861d037a48a4134534363f8a3f7747d3e97
``mignonette_eq.loop_report.txt`` loop report             4,283       a8e4307cb206ac6b527978eb4901b80f0463eeaca3299618f378d3f270cbbd60
``mignonette_eq.clock_slow.txt``  clock report, slow      8,925       a28f56333219402bb6a844059362e186859504a8c488f4504da2307b9cea28e1
``mignonette_eq.clock_fast.txt``  clock report, fast      8,925       4b746a44560c123c1792ddd7a81fc08161a2cdccf89085318d6af18d9380d2e9
``mignonette_eq.scan_chains.txt`` scan chain order        684,273     6b1473e316f4fd4e9f29e8b7ff63967583163296686241684395ed50236bbab7
================================= ======================= =========== ================================================================

The GDS and SPEF files carry time stamps, so a rebuild gives other digests
for those three. The chain list equals release 4.2's.

Release run
-----------

The release bars were applied on a new machine to a fresh clone of 8ac7fd8,
which after 9ee7fab changes only records and documents, with an empty build
folder::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff THREADS=8
    make check-views

Its final DEF equals the one above (SHA-256 1a66befb...). The sign-off took
34 minutes and compared its figures with the record of 9ee7fab's run::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=1362 bench_burst_cycles=1185 synth_cells=1.4446e+05 ... power_mw=45.445 period_ns=6.41 setup_slack_ns=0.21726 hold_slack_ns=0.12057 ...
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks of the same make passed with the figures above. The views
check passed with the same bounds (slow model -0.0068 to +0.0008 ns behind
the driver, fast -0.0042 to +0.0003 ns), and every hand-off file in the
table above but the GDS and SPEF files has the same SHA-256.

Extra DRC rules
---------------

The kit's extra rules, which sign-off leaves out at this size, ran on the
release run's final layout in a run of their own (``signoff run
signoff/mignonette_eq_extra_rules.toml --only drc -j 6``), beside the
hand-off steps. It took 92 minutes (5,498 s), the longest deck 5,140 s,
and ended::

    PASS  drc          3 of 3 items passed, 5498 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 rules and found no violation.

Not run
-------

Density rules were not run, and the SRAMs are black boxes in DRC and LVS.
The drills of the ECO stage name
nets of release 4.1's layout and run at its commit (15aea07); they were not
run again in this round.
