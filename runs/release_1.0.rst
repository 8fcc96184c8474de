Release 1.0
===========

Release 1.0 hands the 8-state block, as signed off, to chip integration. It
is made from commit 7d209f9, whose whole sign-off ended SIGNOFF PASS
(runs/fifth_pass.rst). The commits after it change records, documents and
one comment of the flow's stage library only. Every view below was built on this machine from a fresh clone of
7d209f9 with an empty build folder:

::

    git clone <repository> release && cd release
    make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    make check-views
    signoff run signoff/mignonette_eq.toml --release --out build/signoff/release -j 5

Views
-----

The views are in build/handoff/ and are not committed. Their sizes and
digests:

=================================== ======================== ============ ================================================================
file                                view                     bytes        SHA-256
=================================== ======================== ============ ================================================================
``mignonette_eq.gds``               layout                   253,324,414  2685f75289038b7c3822d9ce36bd42b21ef6f4150c61d0b051c4502b13a51ebc
``mignonette_eq.lef``               abstract                 107,840      9f9fb40c07b0e93c27ffc93d2710af4d0f48d8339b9dd44604b00809acf2f71a
``mignonette_eq.v``                 final netlist with scan  43,882,826   70f909d7dcffc2ac900c0d4aed3b1dbe0c8bf17ac5018d807e2ff78fb97d4e30
``mignonette_eq_slow.spef``         parasitics, slow         225,841,569  f7cbdb89917c1895991dc1303333c03c78681c96a4b6b2ac53a5739a8c91f1a2
``mignonette_eq_fast.spef``         parasitics, fast         225,841,569  d29c18f7d35e4fce567738b12a857dd7bff669dfd778d371b3e0f055f5c3f261
``mignonette_eq.func.sdc``          constraints, func        99,016       1ce216ce825c249dccb41c1ef1f71789514ca5f7a4c78c226928fb6f5ab6e898
``mignonette_eq.shift.sdc``         constraints, shift       98,553       ce9f3b15da25e69c6436de65351ade812e72c8e6a732b6b8c5ea20272e642e69
``mignonette_eq_slow.lib``          timing model, slow       687,507      1a1f5d7679611a6032a4a4b35eacd9aba9d8781497ee98e51675d95193d3e068
``mignonette_eq_fast.lib``          timing model, fast       692,135      323040dbfe189c29a252b2e8dc5dda46ef1211a8f6ed0aa1e6c22625905e77ef
``mignonette_eq.loop_report.txt``   loop report              4,251        95a645e818ef89d3f1819b209c67fca583ce75743613115d35f28f02736488dc
``mignonette_eq.clock_slow.txt``    clock report, slow       1,995        f866ee9e0f6d0117001baf97da1653c3803092cc038315a2dfd9b6122ce68306
``mignonette_eq.clock_fast.txt``    clock report, fast       1,995        1d8ee819a2a5bb5cc4d32b3993feae24726e3ba496819b771cb461dd62cc5424
``mignonette_eq.scan_chains.txt``   scan chain order         555,087      0077e9919325bf9875f4f9e0b916363e5ec1bbfa0ff508e49e189979dcfa885f
=================================== ======================== ============ ================================================================

The synthesis, place-and-route, simulation and equivalence tools and their
versions are those of tools/README.rst, and the versions on this machine
were checked against that table at the release. The open tools were
OpenROAD 26Q2 (OpenRCX and the pictures), KLayout 0.30.8 (GDS merge, DRC and
LVS under sign-off), Yosys 0.69 and Verilator 5.046 (under sign-off), the
sign-off command 1.6d and the IHP SG13G2 kit 0.3.0.

Views against the layout
------------------------

``make check-views`` (scripts/README.rst, Hand-off views) passed on the
release views in about 15 seconds. It had failed on each of nine damaged
copies of the views before (a moved and a renamed pin, an obstruction on
TopMetal2, an unknown LEF statement, a setup value changed by 0.5 ns, a
Liberty syntax error, an SDC port that does not exist, a malformed SDC
command and a missing Liberty file).

::

    abstract: macro 2784.480 x 1874.880 um, die 2784.480 x 1874.880 um
    pins: 212 in the DEF, 212 in the abstract, 212 with equal layers and rectangles
    supply VDD: 38 shapes on TopMetal1
    supply VSS: 39 shapes on TopMetal1
    TopMetal2 and TopVia2: 0 shapes in the abstract's pins and 6 obstructions
    func constraints: 0 warnings or errors in reading mignonette_eq.func.sdc
    func: 0 unconstrained endpoints, besides 8 input ports that drive nothing
    shift: 0 unconstrained endpoints, besides 8 input ports that drive nothing
    model slow: tolerance 0.010 ns on the slack of 392 port checks (model less block, ns)
      input  setup 113 ports: -0.0073 to +0.0000, worst at reg_addr[4]
      output hold   83 ports: -0.0021 to +0.0001, worst at soft_data[10]
    model fast: tolerance 0.010 ns on the slack of 392 port checks (model less block, ns)
      input  setup 113 ports: -0.0047 to +0.0000, worst at reg_addr[4]
    check views: pass

The line on TopMetal2 counts 0 shapes on TopVia2 or TopMetal2 among the
pins and the abstract's 6 obstructions, which cover the outline on Metal1 to
TopMetal1, one a layer. The
eight inputs that drive nothing are ``reg_wdata[31:24]``. The resets are timed
by their 6.0 ns bound alone, and their setup arcs in the models fold in the
capture latency (0.40 ns slow and 0.19 ns fast above the block's slack), so
the chip keeps its own bound on them. The models are compared only at 0 ns
input transitions and at the 15 fF load.

Loop report
-----------

``make handoff`` writes the loop report of the final layout on its slow and
fast wires (build/handoff/mignonette_eq.loop_report.txt). The worst paths of
each loop at the slow corner, with the arrival split into cell and wire
delay (ns):

::

    state metric loop, slow corner, 880 start and 880 end registers
         slack  arrival   launch     cell     wire  cells
         0.052    7.917    2.419    5.333    0.165     30  u_state[5].unit/metric[7] -> u_state[2].unit/metric[3]
         0.053    8.015    2.336    5.504    0.175     27  u_state[7].unit/branch[40] -> u_state[3].unit/branch[82]
    survivor to branch metric, slow corner, 496 start and 1216 end registers
         0.051    7.931    2.446    5.428    0.057     24  u_state[5].unit/survivor[3] -> u_state[3].unit/partial[27]
         0.061    7.990    2.406    5.398    0.186     25  u_state[0].unit/partial[18] -> u_state[6].unit/branch[17]
    exceptions read from constraints/func.sdc: 6
    exceptions touching the loop paths: none

======================== ====== ================ ================
loop                     corner setup slack (ns) hold slack (ns)
======================== ====== ================ ================
state metric loop        slow   +0.052           +1.182
survivor to branch       slow   +0.051           +1.124
state metric loop        fast   +3.487           +0.389
survivor to branch       fast   +3.707           +0.409
======================== ====== ================ ================

Of the 5.5 ns from the launching clock pin to the capturing D pin on the
worst loop paths, wire delay is 0.06 to 0.24 ns. The report times the wires
with the router's timer, which read 0.23 ns less slack than sign-off on the
worst loop path of be5d38d.

Release verdict
---------------

``signoff run signoff/mignonette_eq.toml --release`` on the release build
took about 40 minutes and printed:

::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS mignonette_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the sign-off run, and its record check compared
17 of them with runs/signoff.csv. The two rows of signoff/pending are items
of the project's own, not checks of the command, so the release bars do not
judge them and they stay open: only the 8-state trellis is built (172,097
cells at synthesis against the planned 105,000), and 8PSK bursts on
dispersive channels show a symbol error rate of 0.084 at delay spread 0.5,
24 dB SNR and 12 dB SIR.

What was not checked
--------------------

- The views check compares the timing models only at 0 ns input transitions
  and at the 15 fF load, and exempts the resets, the clocks, the two test
  ports held by case analysis and the eight unused ``reg_wdata`` inputs.
- DRC ran without the kit's extra rules, and the SRAMs are black boxes in
  DRC and LVS, as in every sign-off of this block.
- The loop report and the views check time with the router's timer, whose
  agreement with sign-off's on identical wires was measured on one path
  only.
- No capture mode is constrained or timed; the modes are func and shift.

Summary and targets
-------------------

The summary and targets table below stood in the README while release 1.0 was the newest release.

Release 1.0 is the 8-state block with the matched-filter metric. Its RTL was
frozen at commit ce9246b, and its outline was fixed then from the placed cell
area of that RTL (3,112,272 um2 with every flop a scan flop and the SRAMs): a
3:2 core of 2,744.16 by 1,829.52 um at 62%, and a die of 2,784.48 by 1,874.88
um (5,220,566 um2). At its release two items stood in signoff/pending,
neither of them a sign-off check: the block was 172,097 cells at synthesis
where the requirements plan 105,000, and 8PSK bursts on dispersive channels
showed an error floor (0.084). Release 2.0 addresses both. The release run
(``signoff run --release``) on 7d209f9 also ended SIGNOFF PASS.

Figures are from the whole sign-off run of commit 7d209f9 and the own checks
of that run (runs/fifth_pass.rst, and runs/signoff.csv in that commit), unless a row names
another run. The layout is byte-identical to that of 107b002, and every
figure repeats. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and
190 ps of uncertainty, hold at the fast corner (1.32 V, -40 C) too.

========================= ==================== =================== =====================
target                    limit                measured            run
========================= ==================== =================== =====================
setup, clk at 6.41 ns     slack >= 0           +0.153 ns           sign-off, 7d209f9
hold, fast corner         slack >= 0           +0.101 ns           sign-off, 7d209f9
scan shift, 25 MHz        slack >= 0           met (b)             sign-off, 7d209f9
state-metric loop         closed, no exception +0.052 ns, none     loop report, 7d209f9
survivor path             closed, no exception +0.051 ns, none     loop report, 7d209f9
clock insertion           2.7 ns at most       2.316 ns            clock report, 7d209f9
clock skew                0.6 ns at most       0.281 ns            clock report, 7d209f9
SRAM clock to registers   0.2 ns at most       0.110 ns            clock report, 7d209f9
clock slew, typical       150 ps at most       65 ps               sign-off, 7d209f9
throughput                3,000 cycles a burst 460 cycles          bench, 7d209f9
last sample to last beat  1,500 cycles         1,117 cycles        bench, 7d209f9
soft values               bit-exact to model   bit-exact           bench, 7d209f9
coverage, lines/branches  90%                  97.4% / 95.9%       sign-off, 7d209f9
mutants, all/control      85% / 70%            90% / 95%           sign-off, 7d209f9
equivalence to RTL        proved               proved (c)          sign-off, 7d209f9
cells                     105,000 planned      172,097 (synthesis) flow, 7d209f9
utilization at placement  62%                  61.4%               flow, 7d209f9
workload power                                 35.7 mW             sign-off, 7d209f9
static IR drop per rail   3% at most           0.070% / 0.080%     sign-off, 7d209f9
DRC, LVS, antennas        clean                clean (a)           sign-off, 7d209f9
slew, load, fanout, ports within limits        within limits       sign-off, 7d209f9
die area                  5,220,566 um2        5,220,566 um2       sign-off, 7d209f9
========================= ==================== =================== =====================

(a) The kit's DRC deck without its extra rules, which sign-off leaves out over
10,000 cells; the SRAMs are black boxes in DRC and LVS. (b) Recovery +0.350
ns, setup +1.167 ns and hold +0.101 ns in shift mode. (c) Against the RTL,
11,730 of 12,793 registers are proved and the rest rest on 64 random runs of
20,000 cycles; the final netlist is proved equal to the synthesis netlist
register by register. The loop and clock reports read
sign-off's slow and fast parasitics; the loop report times them with the
router's timer, which reads less slack than sign-off on the worst loop path.

The picture of release 1.0 was drawn from the final DEF of 107b002, which
equals that of 7d209f9.
