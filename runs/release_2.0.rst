Release 2.0
===========

Release 2.0 hands the 4-state block to chip integration. It is made from
commit 7e34722. Every result below was built on this machine from a fresh
clone of that commit, with the locked limits copied in (they equal the
committed copies) and an empty build folder:

::

    git clone <repository> release && cd release
    rsync -rl --exclude pending <locked limits>/ .
    make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make check-views
    signoff run signoff/mignonette_eq.toml --release --out build/signoff/release -j 5

The RTL is the frozen RTL of 6622e1a, and the flow scripts are those of the
sign-off of 6ab64e4 apart from the hand-off's reset arcs
(runs/reset_arcs.rst). The layout is therefore the same, and every figure of
the sign-off repeats.

Sign-off
--------

``make signoff`` took 49 minutes, the flow included, and ended:

::

    PASS  mutants      2 of 2 items passed, 2493 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mignonette_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    xcheck: 399 clk and 129 cfg_clk edges after reset, 0 unknown outputs, sample_ready 1
    scan shift: pass
    loop report: pass
    clock report: pass

The record written by ``--record`` equals the committed runs/signoff.csv.
The own checks ran in the same make: the four-state reset check, the
crossing and sample assertions, scan shift through all 16 chains, the loop
report and the clock report.

======================================= =============================
figure                                  value
======================================= =============================
setup slack, func, slow                 +0.124 ns
hold slack, fast                        +0.098 ns
worst shift check (recovery), slow      +1.347 ns
state-metric loop, slow                 +0.052 ns, no exception
survivor to branch metric, slow         +0.122 ns, no exception
both loops, fast                        +3.720 ns
clk insertion, slow                     2.343 to 2.564 ns
clk skew, slow                          0.221 ns
throughput, back to back                933 cycles a burst
last sample to last beat                1,417 cycles
cells at synthesis                      162,982 (sign-off's count)
die                                     2,739.36 by 1,844.64 um
workload power                          43.5 mW
static IR drop, VDD and VSS             0.084% and 0.109%
coverage, lines and branches            97.7% and 96.6%
mutants, all and control                86.7% and 95%
DRC, LVS, antennas                      clean (see below)
======================================= =============================

Sign-off's synthesis count (162,982) leaves out the seven SRAMs, which the
flow's count of 162,989 includes. Against the RTL, 2,027 of 47,806 compare
points of the equivalence check rest on 20,000 random cycles, and the final
netlist is proved equal to the synthesis netlist register by register.

Views
-----

The views are in build/handoff/ and are not committed. Their sizes and
digests:

=================================== ======================== ============ ================================================================
file                                view                     bytes        SHA-256
=================================== ======================== ============ ================================================================
``mignonette_eq.gds``               layout                   218,256,242  197b0ffbd0fce09abdbc7333400a2a413c927ba40f5c29c707b01de3a8e8b339
``mignonette_eq.lef``               abstract                 102,495      19f6c1fb1b2a9d825c3c509051b7d57446dbb397d8d4cca17e2333805f68a8a7
``mignonette_eq.v``                 final netlist with scan  40,023,605   eec4891be5e41feeb7ebdf5aa8435de9bdeddbe1e865266e1dcfa0cfe2d771d2
``mignonette_eq_slow.spef``         parasitics, slow         193,194,579  095d89a35e27bf38f03f585543cac03c4b1895efe64ffb5611fc9d8ec28f2b66
``mignonette_eq_fast.spef``         parasitics, fast         193,194,579  4237ce348ba812b51f82c9580251c9fa087569bd65e1e67d70450430419870a9
``mignonette_eq.func.sdc``          constraints, func        98,450       9fa1b3028fee75db895a8b2991f26bf669d82c2800632713a3ef37537cbae26e
``mignonette_eq.shift.sdc``         constraints, shift       97,991       0fe4f7a60503e98ba0cf9e077d37f1b0d0f24f2621917444ec5b1124003b385e
``mignonette_eq_slow.lib``          timing model, slow       670,555      c6bae4e302d44da3a747877d9096277d041ae8fea990010212e5d818160cf5a6
``mignonette_eq_fast.lib``          timing model, fast       686,326      746c8513a43818f1aca45386fb30afc2a02b968985c100760f0bd4ffe41e820d
``mignonette_eq.loop_report.txt``   loop report              4,283        42c3dd9a2197e1c472de02dd575a4a6cd28865380cb2b2492b427889392790b2
``mignonette_eq.clock_slow.txt``    clock report, slow       1,797        83f59e0b8edb4b9f8ba0a0af5f56682eef68bc8cfb78707a7efe5e27ce55d7d9
``mignonette_eq.clock_fast.txt``    clock report, fast       1,797        a456a2341b5e626dddb228c54b7ebda3ef6d476ca4bd0567dc49953c4d254401
``mignonette_eq.scan_chains.txt``   scan chain order         635,025      967b3444cd6930ef5240aacf542fb0fc4c46d17584527ca5946a1e3bb901a521
=================================== ======================== ============ ================================================================

The tools and their versions are those of tools/README.rst. The open tools
were those of release 1.0 (runs/release_1.0.rst), with the sign-off command
at 1.6d.

Views against the layout
------------------------

``make check-views`` passed in 16 seconds. It now compares the two resets
too, which it had exempted before. The extended check failed on the models
written before the reset arcs were fixed (runs/reset_arcs.rst).

::

    abstract: macro 2739.360 x 1844.640 um, die 2739.360 x 1844.640 um
    pins: 212 in the DEF, 212 in the abstract, 212 with equal layers and rectangles
    func: 0 unconstrained endpoints, besides 8 input ports that drive nothing
    shift: 0 unconstrained endpoints, besides 8 input ports that drive nothing
    model slow: tolerance 0.010 ns on the slack of 394 port checks (model less block, ns)
      bound cfg_rst_n  setup model   5.1537 block   5.1607 difference -0.0070
      bound rst_n      setup model   5.1611 block   5.1677 difference -0.0066
    model fast: tolerance 0.010 ns on the slack of 394 port checks (model less block, ns)
      bound cfg_rst_n  setup model   5.6588 block   5.6595 difference -0.0007
      bound rst_n      setup model   5.6630 block   5.6634 difference -0.0005
    check views: pass

Every compared port of both models lies within -0.0070 and +0.0001 ns of the
block (model slack less block slack), so no model is looser than the block by
more than 0.0001 ns at any port, and on the resets both are tighter.

Release verdict
---------------

``signoff run signoff/mignonette_eq.toml --release`` on the release build
took 41 minutes and ended:

::

    PASS  mutants      2 of 2 items passed, 2365 s
    PASS  drc          3 of 3 items passed, 2410 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the sign-off run, and its record check compared
17 of them with runs/signoff.csv. signoff/pending is empty, and no item of
the project's own is open in it.

What was not checked
--------------------

- The views check compares the timing models only at 0 ns input transitions
  and at the 15 fF load, and exempts the clocks, the two test ports held by
  case analysis and the eight unused ``reg_wdata`` inputs.
- DRC ran without the kit's extra rules and without density, and the SRAMs
  are black boxes in DRC and LVS, as in every sign-off of this block.
- 2,027 compare points of the equivalence against the RTL rest on random
  simulation.
- The views were not read into a chip-level run. No capture mode is
  constrained or timed.
- The testbench does not check the release count in mid-input after
  ``cfg_rst_n`` alone (tb/README.rst).

Summary and targets
-------------------

The summary, targets table and open items below stood in the README while
release 2.0 was the newest release.

Release 2.0 sets ``TRELLIS_STATES`` to 4 (set partitions of 8PSK) and
replaces the matched-filter metric of release 1.0 by a direct metric after a
minimum-phase prefilter per half. Its specification is doc/plan.rst and
doc/interface.rst, its design review doc/design_review.rst, and its bit-exact
model model/. In the model check (``make model-check``) it decides every
noise-free burst right over flat, exponential, typical-urban and
hilly-terrain channels at 4 and 8 states, and its 8PSK symbol error rate at
delay spread 0.5, 24 dB SNR and 12 dB SIR is 0.0456 (127 of 2,784 symbols,
95% interval 0.0385 to 0.0540) against 0.0844 for release 1.0's metric on the
same bursts (model/README.rst). The RTL is bit-exact to the model in the
testbench at 4 states and, in a short run, at 8.

Its first synthesis gave 163,079 cells (runs/synthesis.rst). The trellis came
down to 41,417 cells from release 1.0's 115,129, but the prefilter adds about
56,000, so the planned size is corrected to about 165,000. The floorplan
option with I0/I1 stacked at mid-west was chosen at global route
(runs/derivative_floorplan.rst). The RTL is frozen at commit 6622e1a, and the
outline was fixed from that RTL's placed cell area (3,010,595 um2): a 3:2 core
of 2,699.04 by 1,799.28 um at 62% and a die of 2,739.36 by 1,844.64 um
(5,053,133 um2), the die-area goal of the locked limits.

The figures below are from the whole sign-off run of 7e34722 and the
own checks of that run (runs/release_2.0.rst, runs/signoff.csv), unless a row
names another run. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 190 ps of uncertainty, hold at the fast corner (1.32 V, -40 C) too.

========================= ==================== =================== =====================
target                    limit                measured            run
========================= ==================== =================== =====================
setup, clk at 6.41 ns     slack >= 0           +0.124 ns           sign-off, 7e34722
hold, fast corner         slack >= 0           +0.098 ns           sign-off, 7e34722
scan shift, 25 MHz        slack >= 0           +1.347 ns (b)       sign-off, 7e34722
state-metric loop         closed, no exception +0.052 ns, none     loop report, 7e34722
survivor path             closed, no exception +0.122 ns, none     loop report, 7e34722
clock insertion           2.7 ns at most       2.564 ns            clock report, 7e34722
clock skew                0.6 ns at most       0.221 ns            clock report, 7e34722
throughput                3,000 cycles a burst 933 cycles          bench, 7e34722
last sample to last beat  1,500 cycles         1,417 cycles        bench, 7e34722
soft values               bit-exact to model   bit-exact           bench, 7e34722
8PSK symbol error rate    below 0.084          0.0456 (model)      model check, 7e34722
coverage, lines/branches  90%                  97.7% / 96.6%       sign-off, 7e34722
mutants, all/control      85% / 70%            86.7% / 95%         sign-off, 7e34722
equivalence to RTL        proved               proved (c)          sign-off, 7e34722
cells                     165,000 planned      162,989 (synthesis) flow, 7e34722
utilization at placement  62%                  62.07%              flow, 0e6b602
workload power                                 43.5 mW             sign-off, 7e34722
static IR drop per rail   3% at most           0.084% / 0.109%     sign-off, 7e34722
DRC, LVS, antennas        clean                clean (a)           sign-off, 7e34722
timing models             within 0.010 ns      -0.0070 to +0.0001  views check, 7e34722
die area                  5,053,134 um2        5,053,133 um2       sign-off, 7e34722
========================= ==================== =================== =====================

(a) The kit's DRC deck without its extra rules, which sign-off leaves out over
10,000 cells; the SRAMs are black boxes in DRC and LVS. The loop and clock
reports read sign-off's slow and fast parasitics. (b) The worst shift check
is the recovery of a register reset by ``rst_n``. (c) The final netlist is
proved equal to the synthesis netlist register by register. Against the RTL,
2,027 of 47,806 compare points rest on 20,000 random cycles instead
of a proof, with the scan ports in functional mode. Five mutants survive, each
shown in tb/README.rst to give the same value on every port for every allowed
input. The timing-model row gives model slack less block slack in ns over
every compared port of both corners. The picture is drawn by ``make picture`` from the final DEF of
0e6b602, which equals that of 7e34722.

Open items at the release
-------------------------

- The block is 162,989 cells at synthesis against the requirements' 105,000,
  because the prefilter takes 55,654 cells where the plan estimated 10,000 to
  20,000 (runs/synthesis.rst gives it by sub-block).
- Noise-free bursts on six-tap channels with strong late taps can be decided
  wrong at symbols 142 to 144, at 4 and 8 states alike: 3 of 1,000 bursts of
  the late profile and 1 of 1,000 of the equal profile. The prefilter's
  continuation past the burst leaves out the last data symbols' terms, and
  the fix changes the state units' tables (review finding P11,
  model/README.rst). The model check keeps one such burst as a listed miss.
- The floorplan option with T0/T1 stacked at mid-east was dropped at global
  route, and its placement overlaps were not traced
  (runs/derivative_floorplan.rst).
- DRC runs without the kit's extra rules and without density, and the SRAMs
  are black boxes in DRC and LVS.
- Against the RTL, 2,027 of 47,806 compare points of the equivalence
  check rest on random simulation, not on a proof.
- The timing models are compared with the block at 0 ns input transitions and
  the 15 fF load only.
