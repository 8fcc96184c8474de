Runs
====

Every figure below comes from the stage reports of the flow (``make flow
THREADS=8``) at the commit named, at the slow corner with 5% OCV and 190 ps
of uncertainty, and hold at both corners. Placement slack is on placement
estimates with ideal clocks, the tree's on placement estimates with the built
tree, routing's on global-route estimates, and the repair stage's on
extracted wires. Overflow is counted against the physical tracks; the tracks
over the adjusted capacity (Metal2 at 0.65, Metal3 at 0.5) are given in the
records. Area is the cell area with the SRAMs.

========== ============== ========== =========== =========== ========== ======= ======= =========
commit     stage          WNS (ns)   TNS (ns)    hold (ns)   overflow   DRC     cells   area mm2
========== ============== ========== =========== =========== ========== ======= ======= =========
d483a9c    synthesis                                                            148,995 2.48
0700f25    placement      -1.031     -701.1      ideal                          191,350 3.15
0700f25    clock tree     -1.999     -563.7      +0.051                         203,752 3.22
0700f25    routing        -3.106     -2011.0     -0.387      0          0       214,756 3.40
0700f25    repair, fill   -2.601     -1275.1     +0.025      0          0       214,821 3.40
c927902    synthesis                                                            169,709 2.75
84a0ea4    placement      -1.008     -830.8      ideal                          197,394 3.16
84a0ea4    placement (a)  -1.893     -1848.6     ideal                          189,180
84a0ea4    clock tree     -1.520     -1370.8     +0.029                         201,790 3.27
84a0ea4    routing        -1.626     -1357.0     -0.014      0          0       204,921 3.31
84a0ea4    repair, fill   -1.103     -1070.3     +0.056      0          0       206,267 3.32
ce9246b    synthesis                                                            172,697 2.76
ce9246b    placement      +0.046     0.0         ideal                          195,325 3.11
ce9246b    clock tree     -0.547     -132.3      +0.022                         202,839 3.28
ce9246b    routing        -1.281     -913.4      -0.370      0          0       203,387 3.27
ce9246b    repair, fill   -1.752     -466.2      +0.051      0          0       205,602 3.28
ce9246b    sign-off       -1.401                 -0.168                 (b)
d9cf5d8    placement      +0.219     0.0         ideal                          189,877 3.06
d9cf5d8    clock tree     +0.105     0.0         +0.051                         194,524 3.14
d9cf5d8    routing        -1.005     -162.3      +0.057      0          0       195,798 3.13
d9cf5d8    repair, fill   +0.006     0.0         +0.078      0          0       196,383 3.14
d9cf5d8    sign-off (c)   -0.265     -15.02      +0.074
be5d38d    synthesis                                                            172,097 2.76
be5d38d    placement      +0.223     0.0         ideal                          191,164 3.08
be5d38d    clock tree     +0.152     0.0         +0.051                         198,126 3.21
be5d38d    routing        +0.130     0.0         +0.064      0          0       198,095 3.17
be5d38d    final (d)      +0.100     0.0         +0.053      0          0       198,360 3.18
be5d38d    sign-off (b)   +0.086                 +0.093
107b002    final (e)      +0.051     0.0         +0.095      0          0       198,854 3.18
107b002    sign-off (f)   +0.153                 +0.101                 0
7d209f9    synthesis                                                            172,097 2.76
7d209f9    placement      +0.223     0.0         ideal                          191,164 3.08
7d209f9    clock tree     +0.152     0.0         +0.051                         198,126 3.21
7d209f9    routing        +0.130     0.0         +0.064      0          0       198,095 3.17
7d209f9    final (e)      +0.051     0.0         +0.095      0          0       198,854 3.18
7d209f9    sign-off (f)   +0.153                 +0.101                 0
6622e1a    synthesis                                                            162,989 2.74
6622e1a    placement (g)  -0.013     -0.013      ideal                          175,912 3.01
6622e1a    clock tree (g) -0.171     -1.080      +0.050                         179,530 3.11
6622e1a    routing (g)    +0.035     0.0         +0.065      0          0       181,156 3.11
6622e1a    final (g)      -0.015     -0.015      +0.098      0          0       181,935 3.12
0e6b602    placement      +0.029     0.0         ideal                          176,399 3.01
0e6b602    clock tree     -0.026     -0.055      +0.051                         179,045 3.08
0e6b602    routing        +0.092     0.0         +0.061      0          0       179,730 3.09
0e6b602    final          +0.052     0.0         +0.090      0          0       180,467 3.09
79de4ed    sign-off (h)   +0.124                 +0.098                 0
6ab64e4    sign-off (i)   +0.124                 +0.098                 0
7e34722    sign-off (j)   +0.124                 +0.098                 0
71f2015    synthesis                                                            135,304 2.40
71f2015    placement (k)  -0.063     -0.275      ideal                          146,710 2.64
71f2015    final (l)      -0.021     -0.041      +0.084      0          0
7f04298    placement      +0.329     0.0         ideal                          145,991 2.65
7f04298    clock tree     +0.183     0.0         +0.050                         149,230 2.73
7f04298    routing        +0.184     0.0         +0.060      0          0       149,602 2.73
7f04298    final          +0.070     0.0         +0.085      0          0       150,742 2.74
bd9037e    sign-off (m)   +0.186                 +0.093                 0
52c5787    final          +0.070     0.0         +0.085      0          0       150,746 2.74
52c5787    sign-off (n)   +0.186                 +0.093                 0
593c7e3    sign-off (o)   +0.186                 +0.093                 0
6eebefb    ECO (p)        -14.232    -11567.7    -1.386      0          0       180,787 3.14
dee8ef5    synthesis                                                            142,167 2.56
dee8ef5    placement (q)  +0.330     0.0         ideal                          154,527 2.85
6173de9    placement      +0.241     0.0         ideal                          154,274 2.85
6173de9    clock tree     +0.173     0.0         +0.050                         157,830 2.92
6173de9    routing        +0.179     0.0         +0.053      0          0       158,438 2.92
6173de9    final          +0.079     0.0         +0.085      0          0       159,995 2.93
b4fe895    sign-off (r)   +0.162                 +0.091                 0
f35225b    placement (s)  +0.330     0.0         ideal                          158,187 2.89
f35225b    clock tree     +0.189     0.0         +0.050                         161,836 2.97
f35225b    routing        +0.134     0.0         +0.057      0          0       162,520 2.97
f35225b    final          +0.182     0.0         +0.097      0          0       163,401 2.98
f35225b    sign-off (c)   +0.199                 +0.108
f35225b    sign-off (t)   +0.199                 +0.108                 0
8637936    synthesis                                                            144,462 2.58
8637936    placement      +0.330     0.0         ideal                          159,570 2.89
8637936    clock tree     +0.259     0.0         +0.050                         163,426 2.99
8637936    routing        +0.263     0.0         +0.058      0          0       164,665 3.00
8637936    final          +0.266     0.0         +0.089      0          0       166,046 3.01
8637936    sign-off (u)   +0.282                 +0.098                 0
e7a0f8d    placement (v)  +0.330     0.0         ideal                          159,864 2.89
e7a0f8d    clock tree     +0.188     0.0         +0.050                         163,503 3.00
e7a0f8d    routing        +0.201     0.0         +0.064      0          0       164,179 3.00
e7a0f8d    final          +0.155     0.0         +0.099      0          0       165,977 3.02
e7a0f8d    sign-off (w)   +0.184                 +0.108                 0
2091d2b    placement (x)  +0.330     0.0         ideal                          159,656 2.89
2091d2b    clock tree     +0.138     0.0         +0.050                         163,375 2.98
2091d2b    routing        +0.121     0.0         +0.062      0          0       163,862 2.97
2091d2b    final          +0.060     0.0         +0.093      0          0       165,337 2.98
2091d2b    sign-off (y)   +0.185                 +0.099
9ee7fab    placement      +0.330     0.0         ideal                          159,656 2.89
9ee7fab    clock tree     +0.200     0.0         +0.050                         163,018 2.97
9ee7fab    routing        +0.202     0.0         +0.064      0          0       164,095 2.97
9ee7fab    final          +0.099     0.0         +0.084      0          0       165,547 2.98
9ee7fab    sign-off (z)   +0.217                 +0.121                 0
8ac7fd8    release (aa)   +0.217                 +0.121                 0
========== ============== ========== =========== =========== ========== ======= ======= =========

Notes to the table: (a) trial with the compare-select cores in a region of
their own, not kept. (b) the whole sign-off run, with its own extraction;
runs/third_pass.rst gives its other checks. (c) ``signoff run --only
slack,electrical,clocks``. (d) the last repair on sign-off's extraction
(OpenRCX), read by the router's timer; from be5d38d on, the repair on the
router's own extraction comes before it and is not reported. (e) as (d),
with sign-off's corner capacitance (1.12 slow, 0.88 fast). (f) the whole
sign-off, SIGNOFF PASS. The rows of 7d209f9 come from a fresh clone with an
empty build folder, and every report equals that of 107b002. (g) the 4-state
derivative on the provisional core of 2,733.12 by 1,821.96 um, before its
outline was fixed from this placement; the rows of 0e6b602 are on the fixed
outline. Hold is the worse of the two corners. (h) the whole sign-off of the
derivative, SIGNOFF OPEN on the mutant check. (i) the same layout after the
testbench's crossing pulses, SIGNOFF PASS. (j) release 2.0, the same
layout built again from a fresh clone, SIGNOFF PASS. (k) the area revision's
frozen RTL on a provisional core of 2,574.24 by 1,716.12 um, from which its
outline was fixed. (l) the fixed outline with F against the north row's
keep-out, not committed; F was then moved eight rows lower
(runs/area_pass.rst). (m) the whole sign-off, SIGNOFF FAIL on the port buffers of
the resets, the further bench's build for coverage and the mutant bar
(runs/area_pass.rst). (n) release 3.0, the whole sign-off from a fresh
clone, SIGNOFF PASS; the release run fails on the mutant bar alone
(runs/release_3.0.rst). (o) release 3.0 completed, the same layout from a
fresh clone, SIGNOFF PASS in the whole sign-off and in the release run.
(p) the functional ECO stage on release 3.0's final database with an RTL of
the burst-end remedy that is not in the repository (runs/burst_end_remedy.rst);
the router's timer on the router's extraction, hold at the slow corner
(-0.953 ns at the fast one); the proof rejected it. (q) release 4.0's frozen
RTL on a provisional core of 2,636.64 by 1,757.70 um, from which its outline
was fixed; the rows of 6173de9 are on the fixed outline
(runs/release_4.0_outline.rst). (r) release 4.0, the whole sign-off from a
fresh clone, SIGNOFF PASS (runs/release_4.0.rst); the layout equals
6173de9's. (s) release 4.1, release 4.0's RTL and outline with 2,989 spare
cells in 189 islands (runs/spare_cells.rst). (t) release 4.1, the whole
sign-off from a fresh clone, SIGNOFF PASS, and the release run, SIGNOFF
PASS (runs/release_4.1.rst). (u) release 4.0's RTL with the register block's
reset crossings repaired, the whole sign-off from a fresh clone, SIGNOFF
PASS; its pins had moved and its clock tree drew 2.3 mW more, so it was not
released (runs/release_4.2.rst). (v) the same RTL with the pins of release
4.1 from the pin list and the first placement against them. (w) release
4.2, the whole sign-off from a fresh clone, SIGNOFF PASS
(runs/release_4.2.rst). (x) the same RTL with a cell kept beside every
signal pin through the repairs; its clock tree drew 1.8 mW more, so it was
not released (runs/release_4.3.rst). (y) ``signoff run --only
slack,electrical,clocks,power``, passed, with 47.24 mW of workload power.
(z) release 4.3, the tree sized by load, the whole sign-off from a fresh
clone, SIGNOFF PASS (runs/release_4.3.rst). (aa) the release run of a fresh
clone of 8ac7fd8 on a new machine, the same final DEF as 9ee7fab's, SIGNOFF
PASS with every recorded figure equal (runs/release_4.3.rst).

Records
-------

============================ ===================================================
record                       decided
============================ ===================================================
synthesis.rst                size at 8 states, ``TRELLIS_STATES`` kept at 8;
                             the area revision by step, unit and sub-block
first_pass.rst               registered partial sums, seven clock gates a state
                             unit, synthesis margin, SRAM clock delay
core_region.rst              the loop needs a shorter logic depth, not a tighter
                             placement
second_pass.rst              the second pass to GDS and the first whole sign-off,
                             which could not read the DEF; the prefix adder
third_pass.rst               timing met at placement; the clock tree's skew and
                             the hold repair behind it undo it after routing;
                             the whole sign-off of this layout
fourth_pass.rst              the tree of strong buffers; the last repair on
                             sign-off's extraction, since the router's reads
                             two to five times less resistance
fifth_pass.rst               the functional constraints by case analysis alone,
                             with the flow's relaxations in its settings; the
                             surviving mutants; the whole sign-off of 7d209f9
release_1.0.rst              the hand-off views of 7d209f9, their check against
                             the layout, the loop report and the release verdict
derivative_trial.rst         the first RTL of the 4-state derivative, bit-exact
                             but three times the planned size; the residual form
                             of the branch metric and narrower formats
derivative_floorplan.rst     the floorplan options of the derivative at global
                             route; I0/I1 stacked at mid-west
derivative_pass.rst          the derivative's first full pass, its freeze and
                             outline, and the pass on the fixed outline
derivative_signoff.rst       the whole sign-offs of the derivative, open on the
                             mutant check, then SIGNOFF PASS at 6ab64e4
derivative_handoff.rst       the derivative's hand-off views and their check
reset_arcs.rst               the timing models' reset arcs get back the capture
                             latency; the views check compares the resets
release_2.0.rst              the sign-off, hand-off views, views check and release
                             verdict of 7e34722
area_pass.rst                the area revision's outline from its frozen RTL; F
                             eight rows below the north row's keep-out, so that
                             W0's read registers stand at their pins
release_3.0.rst              the sign-off, hand-off views, views check and release
                             verdict of 52c5787, and of 593c7e3, which meets the
                             release bar
soft_ready_model.rst         the slow model's hold of ``soft_ready``, 0.020 ns
                             tighter than the block, traced to the model writer
release_rebuilds.rst         the rebuild commands of releases 2.0 and 1.0 run
                             again from their commits
burst_end_remedy.rst         the remedy of finding P11 in the model, six end rows;
                             two RTLs and a layout trial of four; no accepted
                             form fits as an ECO, so a new RTL release is planned
release_4.0_outline.rst      release 4.0's RTL freeze, its outline from the placed
                             area, and the first pass on the fixed outline
release_4.0.rst              the sign-off, hand-off views, views check and release
                             verdict of release 4.0
spare_cells.rst              release 4.1's spare islands, clear of the SRAM
                             wrappers' fixed registers and two sites apart
release_4.1.rst              the sign-off, extra DRC rules, hand-off views,
                             views check and release verdict of release 4.1
release_4.2.rst              the register block's reset crossings, the pins held
                             to release 4.1's, the sign-off, views and release
                             verdict of release 4.2
release_4.3.rst              a cell kept beside every signal pin, the clock tree
                             sized by load, the sign-off, views and release
                             verdict of release 4.3
============================ ===================================================
