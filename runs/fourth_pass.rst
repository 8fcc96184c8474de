Fourth pass: the clock tree, the extraction and the last repair
================================================================

The fourth pass took the frozen RTL of ce9246b through three flows. The
first (commit d9cf5d8) removed the placement region of the state units after
timing-driven placement, buffered every port, and fixed the outline. The
second (commit be5d38d) rebuilt the clock tree from stronger buffers and
moved the last repair onto sign-off's extraction. The third (commit 107b002)
gave that repair sign-off's corner capacitance and propagated clocks. Each
ran with ``make flow THREADS=8`` from synthesis to GDS in under ten
minutes.

Clock tree
----------

In the third pass the state-unit region kept every clock buffer out of the
1,200 um square that holds the eight state units, so their gated branches
were built from outside it, and skew reached 2.6 ns. Removing the region once
the global placement has placed its group (d9cf5d8) let the tree builder put
buffers among the state units. The first flow's tree then had 13 levels,
with ``sg13g2_buf_2`` and ``sg13g2_buf_4`` cells on the long upper nets from
the south-west corner: the path to the farthest SRAM went from the root
``sg13g2_buf_16`` through a ``sg13g2_buf_4`` driving 118 fF (0.34 ns) and
zigzagged between (1,200, 813) and (2,137, 181) um.

Four trees were built from the same placement, with the own clock report on
placement estimates (latest sink, skew, utilization after the tree):

=============================================== ======== ====== ======
buffers of the tree                             latest   skew   util
=============================================== ======== ====== ======
buf_8, buf_4, buf_2 (d9cf5d8)                   3.425    0.598  62.5%
buf_16 and buf_8                                3.004    0.555  63.0%
buf_16 only                                     2.915    0.428  63.7%
buf_16, with buf_8 driving the sink clusters    3.008    0.330  63.1%
=============================================== ======== ====== ======

Two more trials were judged by the tree builder's own latency to the first
level of sinks: a 300 um buffer spacing with buf_16 and buf_8 took its
latest sink from 2.28 to 3.24 ns, and an 80 ps slew aim with the first
buffer list from 2.41 to 2.45 ns, so neither was kept. The last row was taken (be5d38d). On the
final layout with sign-off's parasitics the clock report gives:

::

    clock     sinks  earliest    latest      mean      skew
    clk       12646     1.952     2.227     2.123     0.275
    cfg_clk     161     0.580     0.589     0.585     0.009

Every SRAM is within 0.112 ns of its registers. On the first flow's final
layout the same report gave 2.281 to 2.783 ns (skew 0.501), over the 2.7 ns
limit.

Extraction
----------

The first flow's repair stage ended at +0.006 ns on the router's own
extraction, while ``signoff run --only slack,electrical,clocks`` on that
layout found setup at -0.265 ns (250 endpoints, -15.02 ns in all) and 66
pins over the slew limit. The worst path ended in a single 2,511 um net from
a ``sg13g2_buf_4`` to ``u_trellis/t_write_data[83]``, which sign-off read as
519 fF and 0.85 ns of wire delay. A comparison of the two SPEF files of the
same layout over all nets showed equal capacitance and two to five times the
resistance in sign-off's (median ratio 4.65 over 50,476 nets above 200 ohm;
the same net 3,112 ohm against 1,297). The router's option to take
resistance from the technology LEF narrowed that to a median of 2.06, not
enough. OpenRCX with the kit's rules, run from the open tools, reproduced
sign-off's file exactly (every ratio 1.00), in 87 s.

The last repair therefore runs on that file (``flow/extract.tcl`` and
``flow/final.tcl``): extraction of the repaired layout, a repair of slew,
setup and hold on it, an incremental route, and a second extraction for the
final report and the flow gate. A trial of that repair on the first flow's
layout took sign-off from -0.265 to -0.158 ns, where the router's timer read
-0.036 ns on the same file, so the repair keeps 0.15 ns in hand
(``final_setup_margin``).

The whole sign-off of be5d38d (run at da8fafa, with the open list
emptied of the rows that had passed) ended SIGNOFF PASS with 29 checks
passed, but the own loop report, which reads sign-off's slow and fast SPEF
files, failed:

::

    state metric loop, slow corner   -0.141 ns  u_state[6].unit/metric[0] -> u_state[2].unit/branch[91]
    survivor to branch metric, slow  -0.041 ns

Sign-off's own timing of that same path gave +0.086 ns, its worst setup
slack. Sign-off's slow file carries the capacitance of the nominal
extraction times 1.12 (``*C_UNIT 1.12 PF``) and the fast one times 0.88,
because the kit's rules hold one nominal model; the flow had read the
nominal file at both corners. On the same slow file the router's timer reads
0.23 ns less slack than sign-off's. The third flow writes the two corner
files the same way and repairs on them with 0.05 ns in hand, so that the
loop report passes on the router's timer while sign-off keeps its margin.

The same flow found that the last repair had read the repair stage with
ideal clocks, because the stage reader set propagated clocks only for the
tree, route and final stages. In be5d38d that repair therefore found
nothing to mend. With propagated clocks it resized 200 cells and added 486
hold buffers.

The whole sign-off of 107b002 (``make signoff SIGNOFF_JOBS=5
SIGNOFF_FLAGS=--record``) took 45 minutes and wrote runs/signoff.csv:

::

    PASS  slack        39 of 39 items passed
          setup/func/slow_1p08V_125C  0.15316 ns, u_factorizer/word_count[2] to u_factorizer/u_mem_f/write_data_q[21]
          hold/func/fast_1p32V_m40C   0.10145 ns, u_whitener/u_mem_w0/read_q to u_whitener/u_mem_w0/macro/A_REN
          recovery/shift/slow_1p08V_125C  0.35027 ns, rst_n to u_whitener/token1_phase
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed (slew 65.268 ps at most 150, typical)
    PASS  ir           drop/VDD 0.070083 %, drop/VSS 0.08025 % (at most 3)
    PASS  drc          ran 590 KLayout rules
    PASS  lvs          compared 459829 instances, 199383 nets and 212 ports
    SIGNOFF PASS mignonette_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of the same run (xcheck, scan shift through all 16 chains of
the final netlist, loop report and clock report, on sign-off's slow and fast
parasitics) all passed. The clock report gave insertion 2.035 to 2.316 ns and
skew 0.281 ns, with every SRAM within 0.110 ns of its registers.

Slew
----

Of the 66 slew misses, 59 hung on one tie cell that drives 12,249 reset pins
of registers without reset through a tree of 2,461 buffers, which timing
repair in placement builds, and 7 on the ``test_mode`` tree. The router's
timer treats both as constant and gives them no slew, while sign-off times
them. In be5d38d the flow leaves ``test_mode`` free, with a false path from
it, so its tree is repaired like any net; sign-off still holds it by case
analysis. The tie tree is still built, and passes on this layout (see the
open weaknesses below).

Results
-------

====================== ======== ======== ========= ========= ======= =======
stage                  WNS (ns) TNS (ns) hold slow hold fast cells   util
====================== ======== ======== ========= ========= ======= =======
d9cf5d8 placement      +0.219   0.0      ideal     ideal     189,877 61.0%
d9cf5d8 clock tree     +0.105   0.0      +0.142    +0.051    194,524 62.5%
d9cf5d8 routing        -1.005   -162.3   +0.148    +0.057    195,798 62.4%
d9cf5d8 repair (a)     +0.006   0.0      +0.215    +0.078    196,383 62.5%
d9cf5d8 sign-off       -0.265   -15.02             +0.074
be5d38d placement      +0.223   0.0      ideal     ideal     191,164 61.4%
be5d38d clock tree     +0.152   0.0      +0.162    +0.051    198,126 63.9%
be5d38d routing        +0.130   0.0      +0.155    +0.064    198,095 63.2%
be5d38d final (b)      +0.100   0.0      +0.234    +0.053    198,360 63.3%
be5d38d sign-off (c)   +0.086                      +0.093
107b002 final (d)      +0.051   0.0      +0.280    +0.095    198,854 63.3%
====================== ======== ======== ========= ========= ======= =======

(a) on the router's extraction. (b) on sign-off's extraction at nominal
capacitance, read by the router's timer. (c) the whole sign-off, SIGNOFF
PASS. (d) on sign-off's extraction with its corner capacitance, read by the
router's timer. Routing figures are on global-route estimates. Both flows
routed with 0 router violations and 0 antenna violations, and every gcell
edge over its adjusted capacity still had free tracks (1,165 edges in
be5d38d). The d9cf5d8 sign-off row comes from ``signoff run --only
slack,electrical,clocks``. On be5d38d the same run passed slack, electrical
and clocks, and failed only on their open rows, which were then removed.

The loop report on the final layout of 107b002, with the corner files of
the flow's own OpenRCX extraction:

::

    state metric loop, slow corner    worst setup slack 0.052 ns, worst hold slack 1.182 ns
    survivor to branch metric, slow   worst setup slack 0.051 ns, worst hold slack 1.124 ns
    state metric loop, fast corner    worst setup slack 3.487 ns, worst hold slack 0.389 ns
    survivor to branch metric, fast   worst setup slack 3.707 ns, worst hold slack 0.409 ns
    exceptions touching the loop paths: none

Open weaknesses
---------------

- Constant nets still reach the reset pins of registers without reset
  through a buffer tree, which the flow's timing cannot see. Removing the
  synthesis buffers behind the tie cells before timing-driven placement and
  giving every pin its own tie cell removed the tree in a trial placement,
  but added 13,615 tie cells and 1.8 points of utilization (63.2% at
  placement), so it was not taken while this layout passes.
- The router's timer and sign-off's disagree on identical parasitics: on
  the worst loop path of be5d38d the router's read 0.23 ns less slack. The
  loop report and the flow gate use the router's timer, so they are the
  stricter of the two on that path; whether that holds on every path was
  not checked.
