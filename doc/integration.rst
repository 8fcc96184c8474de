mignonette-eq integration notes
===============================

``mignonette_eq`` is the interference-rejection combining equalizer of the
uplink baseband, delivered as one flat hard block in IHP SG13G2. It takes
GSM and EDGE normal bursts from two receive antennas on a sample stream and
returns three 6-bit soft values per symbol on a soft-value stream. The
datapath runs at 156 MHz from ``clk`` and the register port at 50 MHz from
``cfg_clk``. The baseband carries two instances. Each serves 24 carriers
and receives at most one burst per 3,000 ``clk`` cycles.

These notes describe release 4.3 (commit 9ee7fab). Its RTL is that of
release 4.2 (commit e7a0f8d), which is the RTL of release 4.0 (commit
dee8ef5) with one repair in the register block. Each reset reaches the other
clock domain only through two flip-flops on that domain's clock and clears
that side's crossing registers there as a synchronous clear, so no port or
register of the other domain changes between its clock edges (Resets). The
unused prefix adder is left out of the sources. Function, ports, stream
protocol, register map, clocks, modes, port budgets, pins, outline and scan
chain order are those of release 4.2, and so are the soft values, the
latency and the burst interval. The layout is new. It was made again so that
the first cell of every signal input and the driver of every signal output
stand within 100 um of their pin, which release 4.2 missed at ``scan_in[0]``
(Port timing). The 2,954 spare cells keep their 190 islands and their places
(Spare cells and late fixes), and every view of the hand-off is new. The
earlier releases have their own notes, those of release 4.2 in commit
29d4604. The figures below come from the whole sign-off run of 9ee7fab on a
fresh clone with an empty build folder, which ended SIGNOFF PASS with 29
checks passed, from the project's own checks in the same run, and from the
hand-off views and the views check built from the same final DEF (sha256
1a66befb...). The release run of a fresh clone of 8ac7fd8, which keeps
9ee7fab's flow, built the same final DEF and passed 30 checks with every
recorded figure equal, and its hand-off views and views check gave the
same results.

The ports, streams, registers and resets are specified in the interface
specification (doc/interface.rst) and the block itself in the block
specification (doc/plan.rst).

Changes from release 4.2
------------------------

A chip that integrates release 4.2 keeps its port connections, constraints,
register software, reference soft values, the block's outline and placement
slot, and the scan chain order, since the chain list of release 4.3 equals
that of release 4.2 byte for byte (Scan). The block reads the same samples
and returns the same soft values in the same cycles (1,362 cycles from the
last sample to the last soft value, 1,185 between bursts offered back to
back, release 4.3 sign-off). The integrator must still change the following.

- Every view of the hand-off is new (GDS, abstract, netlist, both SPEF
  files, both timing models, the written constraints, the loop and clock
  reports and the chain list), and each must be taken from release 4.3 as
  a set.
- The abstract has the size and obstructions of release 4.2, and all 212
  pins, the supply pins included, have its layers and rectangles (compared
  pin by pin with the abstract of release 4.2). Only the antenna figures of
  the pins differ. A chip flow that compares pins should find them equal,
  and its antenna check must read the new abstract.
- The workload power falls from 45.81 to 45.45 mW, and the clock network
  takes 14.00 mW of it against 14.13 mW. The specification's limit of
  46.34 mW is met (Power).
- The mean ``clk`` arrival inside the block falls by 0.097 ns to 2.287 ns
  at the slow corner and its skew by 0.145 ns to 0.155 ns, and the mean
  ``cfg_clk`` arrival rises by 0.015 ns to 0.471 ns. The balance of the
  front end's and the decoder's clocks against the block must be taken
  again (Clocks).
- The port timing must be taken again by corner from the new timing models.
  The worst input setup slack at the slow corner falls from +0.800 ns
  (``soft_ready``) to +0.347 ns (``sample_valid``). Both models agree with
  the block within the views check's tolerance at every port, bare and
  behind the specification's driver, and the views check passes (Port
  timing, Hand-off views).

====================================== ============================= ============================= =====================
figure                                 release 4.2                   release 4.3                   run
====================================== ============================= ============================= =====================
setup slack, functional, slow          +0.184 ns                     +0.217 ns                     sign-off
hold slack, functional, fast           +0.108 ns                     +0.121 ns                     sign-off
setup slack, shift, slow               +2.641 ns                     +2.608 ns                     sign-off
recovery slack, shift, slow            +1.138 ns                     +0.846 ns                     sign-off
hold slack, shift, fast                +0.108 ns                     +0.121 ns                     sign-off
state-metric loop, setup, slow         +0.579 ns                     +0.151 ns                     loop report, hand-off
survivor to branch metric, setup, slow +0.579 ns                     +0.155 ns                     loop report, hand-off
``clk`` mean arrival, slow             2.384 ns                      2.287 ns                      sign-off
``clk`` skew, slow                     0.300 ns                      0.155 ns                      sign-off
workload power, typical                45.81 mW                      45.45 mW                      sign-off
clock network power, typical           14.13 mW                      14.00 mW                      sign-off
IR drop, VDD / VSS                     0.095% / 0.077%               0.092% / 0.080%               sign-off
placed cells                           165,970                       165,540                       sign-off
cell area                              2,450,852 um2                 2,415,839 um2                 sign-off
utilization of the core                63.70%                        62.96%                        sign-off
chains 0 to 14, chain 15               1,025 or 1,026, 161           1,025 or 1,026, 161           chain list, hand-off
shift cycles for a chain load          1,026                         1,026                         chain list, hand-off
input setup, worst port, slow          +0.800 ns (``soft_ready``)    +0.347 ns (``sample_valid``)  sign-off
output setup, worst port, slow         +1.025 ns (``sample_ready``)  +0.903 ns (``sample_ready``)  sign-off
input hold, worst port, fast           +0.134 ns (``reg_wdata[16]``) +0.121 ns (``scan_in[2]``)    sign-off
output hold, worst port, fast          +0.154 ns (``reg_rdata[19]``) +0.155 ns (``reg_rdata[19]``) sign-off
slow model against the block           -0.0037 ns, fail              -0.0061 ns, pass              views check
fast model against the block           -0.0036 ns, fail              -0.0040 ns, pass              views check
====================================== ============================= ============================= =====================

The rows of release 4.2 come from its fresh-clone sign-off, hand-off and
views check (commit e7a0f8d), and those of release 4.3 from the runs of
9ee7fab named above. The slack rows of a mode include the checks at the
output ports. The cell rows count the standard cells without fill. The
model rows give the worst difference of model slack less block slack over
the bare port checks, and the views check's result for the model. Release
4.2's models failed only behind the specification's driver, at
``scan_in[0]``.

Placement in the baseband
-------------------------

Data flows west to east through the block. The front end abuts the west
edge, where the samples enter. The soft values leave on the east edge
towards the channel decoder, which sits across the die to the east. The
register port, both resets and the scan ports are on the south edge, and
``clk`` enters at the south-west corner, next to the chip's clock pad at
that die corner. The north edge carries no pin.

The block is characterized only as drawn (R0). Its views, its clock tree and
the figures in this document belong to that orientation, and the abstract
declares no symmetry. A mirrored second instance would move its pins as
below, with heights measured from the instance's lower edge as placed.

============ ================================ ================================ ======================================
orientation  sample pins                      soft-value pins                  south-edge group and ``clk``
============ ================================ ================================ ======================================
R0           west edge, 276.26 to 748.54 um   east edge, 270.38 to 376.00 um   south edge, ``clk`` 24.0 um from the
                                                                               south-west corner
MY           east edge, 276.26 to 748.54 um   west edge, 270.38 to 376.00 um   south edge in reverse order, ``clk``
                                                                               24.0 um from the south-east corner
MX           west edge, 1,073.42 to 1,545.70  east edge, 1,445.96 to 1,551.58  north edge, ``clk`` 24.0 um from the
             um, in reverse order             um, in reverse order             north-west corner
============ ================================ ================================ ======================================

Under MY the front end would have to abut the east edge and the decoder lie
to the west of the instance. Under MX the streams keep their sides, but the
register port, the resets and the scan ports face north. In either case the
clock pin is no longer at the south-west corner, where the clock pad is.

Outline and pins
----------------

The outline was fixed at the freeze of release 4.0's RTL (commit dee8ef5)
from that RTL's placed area and set in the flow by commit 6173de9. The die
is 8.0% larger in area than that of release 3.0 (2,603.04 by 1,753.92 um).
The SRAMs keep the arrangement of release 3.0.

====== ========================= ==================================================
item   size                      note
====== ========================= ==================================================
die    2,705.28 by 1,821.96 um   4,928,912 um2, the SIZE of the abstract
core   2,664.96 by 1,776.60 um   470 rows, lower-left corner at (20.16, 22.68) um
====== ========================= ==================================================

===== ======= ===== ======================================================= ====================================
edge  layer   pins  ports                                                   span along the edge
===== ======= ===== ======================================================= ====================================
west  Metal3  63    ``sample_valid``, ``sample_ready``, ``sample_data``,    276.26 to 748.54 um north of the
                    ``sample_tag``, ``sample_last``                         south-west corner
east  Metal3  34    ``soft_valid``, ``soft_ready``, ``soft_data``,          270.38 to 376.00 um north of the
                    ``soft_tag``, ``soft_first``, ``soft_last``             south-east corner
south Metal2  113   ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,         23.90 to 1,900.42 um east of the
                    ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``,     south-west corner
                    ``scan_out``
north         0
===== ======= ===== ======================================================= ====================================

The spans are those of the abstract of the release 4.3 hand-off, which is
the reference for the pin positions. The floorplan places every signal pin
from the list flow/mignonette_eq/pins.csv, written from release 4.1's final
DEF, and does not let the pin placer follow the netlist, so the pins keep
their layers and rectangles from one layout to the next.
Signal pins are 0.20 by 0.72 um shapes on the die boundary, at least one
track apart (0.48 um on Metal2, 0.42 um on Metal3). No pin is placed behind
an SRAM. The south pins therefore lie in the gaps of the south SRAM row, the
outermost of them level with an SRAM's edge, and the east pins between the
two rows. The west pins lie between the south row and the SRAM stack at
mid-west. The supply pins are described under Power.

``clk`` is a Metal2 pin centred 24.0 um east of the south-west corner. The
closest other pin is ``reg_wdata[24]``, centred 28.32 um east of the corner
and so 4.32 um from ``clk``.

No halo or keep-out around the block is specified.

Clocks
------

=========== ======================= ================================== ===============
clock       pin                     functional mode                    shift mode
=========== ======================= ================================== ===============
``clk``     south-west corner       156 MHz (6.41 ns)                  25 MHz (40 ns)
``cfg_clk`` south edge              50 MHz (20 ns)                     25 MHz (40 ns)
=========== ======================= ================================== ===============

``clk`` comes from the clock pad at the south-west die corner. ``cfg_clk`` is
the control processor's clock and may have any phase and frequency relation
to ``clk``. The crossings between the two are handshakes inside the block.

Insertion is the delay from the clock pin to the clock pins of the registers
and SRAMs, timed with propagated clocks and without the on-chip variation
derates. Each arrival is the mean of its early and late value. Skew is the
latest less the earliest sink of the clock, and the mean is taken over all
its sinks (15,394 for ``clk`` and 161 for ``cfg_clk``, the spare flops
included). The limits are the specification's and apply at the slow corner.

=========== ====== ============= ============= ========= ========= =========================================
clock       corner earliest (ns) latest (ns)   mean (ns) skew (ns) run
=========== ====== ============= ============= ========= ========= =========================================
``clk``     slow   2.188         2.357         2.284     0.169     clock report, release 4.3 hand-off
``clk``     fast   0.953         1.044         1.005     0.091     clock report, release 4.3 hand-off
``cfg_clk`` slow   0.465         0.474         0.471     0.009     clock report, release 4.3 hand-off
``cfg_clk`` fast   0.197         0.208         0.203     0.011     clock report, release 4.3 hand-off
limit       slow                 2.7                     0.6
=========== ====== ============= ============= ========= ========= =========================================

The hand-off writes the clock report of each corner (see Hand-off views).
The spare flops stand at the top level of the netlist, so each of them
appears there as a unit of one sink (``spare_<island>_flop_0``). The port
budgets below count from the mean arrival inside the block, so the clocks of
the front end and the decoder are balanced against that arrival. Sign-off
puts that mean at 2.287 ns for ``clk`` and 0.471 ns for ``cfg_clk`` at the
slow corner. The clock of the 319 ``clk`` registers at the ports arrives
within 0.058 ns of it, and that of the 59 ``cfg_clk`` registers within
0.005 ns (release 4.3 sign-off).

The earliest ``clk`` sink of the clock report is the clock pin of the
factorizer's SRAM (2.188 ns at the slow corner) and the latest a register
of the trellis (2.357 ns). Sign-off takes the skew over the registers alone
and gives 0.155 ns, from 2.204 to 2.359 ns.

Port timing
-----------

A budget counts from the mean arrival of the port's clock over the
registers of that clock in the block. An input budget is the delay that the
chip may take from that edge to the pin. An output budget is the delay that
the chip needs from the pin to the capturing edge. The minimum delay of the
clocked ports is 0.0 ns in both modes. The inputs are driven by an
``sg13g2_buf_4`` and the outputs loaded with 15 fF, in both modes. The
constraints carry a setup uncertainty of 0.19 ns, a hold uncertainty of
0.05 ns and a 5% on-chip variation derate on cells and nets.

================================================ ========= ===== ================ ===============
ports                                            clock     dir   func (ns)        shift (ns)
================================================ ========= ===== ================ ===============
``sample_valid``, ``sample_data``,               clk       in    2.6              10.0
``sample_tag``, ``sample_last``
``sample_ready``                                 clk       out   3.2              10.0
``soft_valid``, ``soft_data``, ``soft_tag``,     clk       out   3.2              10.0
``soft_first``, ``soft_last``
``soft_ready``                                   clk       in    2.6              10.0
``reg_req``, ``reg_write``, ``reg_addr``,        cfg_clk   in    8.6              10.0
``reg_wdata``
``reg_ack``, ``reg_rdata``                       cfg_clk   out   8.6              10.0
``scan_in[14:0]``                                clk       in    2.564            10.0
``scan_out[14:0]``                               clk       out   2.564            10.0
``scan_in[15]``                                  cfg_clk   in    8.0              10.0
``scan_out[15]``                                 cfg_clk   out   8.0              10.0
``scan_en``, ``test_mode``                       clk       in    2.564, held at 0 held at 1
``rst_n``, ``cfg_rst_n``                         none      in    6.0 at most      6.0 at most
================================================ ========= ===== ================ ===============

In functional mode the scan ports have 40% of their clock's period (6.41 or
20 ns). The resets are asynchronous, so the constraints bound the delay from
each reset pin to the registers at 6.0 ns, without clock latency, and check
no hold on them. The crossings between ``clk`` and ``cfg_clk`` inside the
block are bounded the same way.

The release 4.3 sign-off timed the block with these constraints at the
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners. Setup and hold include the checks at the output ports. Removal is
checked in functional mode only.

========= ====== ========== ========== ========== ===========================
check     mode   slow (ns)  typ (ns)   fast (ns)  run
========= ====== ========== ========== ========== ===========================
setup     func   +0.217     +1.611     +2.237     release 4.3 sign-off
hold      func   +0.304     +0.196     +0.121     release 4.3 sign-off
recovery  func   +0.822     +2.927     +4.151     release 4.3 sign-off
removal   func   +1.065     +0.623     +0.375     release 4.3 sign-off
setup     shift  +2.608     +3.974     +4.736     release 4.3 sign-off
hold      shift  +0.304     +0.196     +0.121     release 4.3 sign-off
recovery  shift  +0.846     +2.854     +4.016     release 4.3 sign-off
========= ====== ========== ========== ========== ===========================

The worst setup path of the functional mode at the slow corner is internal,
from an SRAM of ingest to its read register. At the ports the worst
functional setup slacks are +0.903 ns at an output (``sample_ready``) and
+0.347 ns at an input (``sample_valid``), at the slow corner. The worst hold
slacks are +0.121 ns at an input (``scan_in[2]``, to the scan input of a
register) and +0.155 ns at an output (``reg_rdata[19]``), at the fast
corner, and the first of them is also the block's worst hold slack. In
shift mode the worst setup and recovery paths start at ``rst_n``, which is
bounded at 6.0 ns as above.

The chip must time the ports with the timing models of release 4.3, one
corner at a time (Hand-off views). Both models agree with the block at every
port within the views check's tolerance of 0.010 ns, at the bare ports and
behind the specification's driver. At the bare ports the slow model lies at
most 0.0061 ns below the block (``rst_n`` setup) and the fast model at most
0.0040 ns below it (``reg_req`` setup), and neither is measurably above it.
Behind the driver the inputs lie between 0.0068 ns below and 0.0008 ns
above the block at the slow corner and between 0.0042 ns below and
0.0003 ns above it at the fast corner.

The first cell of every signal input and the driver of every signal output
lie within 100 um of the pin, the farthest 62.0 um from it (``cfg_rst_n``,
floorplan check of the final layout in the release 4.3 sign-off run). The
pin capacitance of the models therefore stands for the whole net at the
port. The eight inputs ``reg_wdata[31:24]`` drive no cell.

Power
-----

The supplies are ``VDD`` and ``VSS``. Their pins are the vertical TopMetal1
straps and the TopMetal1 sides of the ring, which run the height of the
block.

====================== ===================== ============ ============ ==========================================
element                layer                 width (um)   pitch (um)   arrangement
====================== ===================== ============ ============ ==========================================
rails                  Metal1                0.44         one row      along the cell rows
horizontal straps      Metal5                1.6          98.28        VDD and VSS alternating, 18 VDD and
                                                                       18 VSS straps, joined to TopMetal1
SRAM straps            Metal5                2.0          10.08        across each SRAM to its Metal4 supply
                                                                       pins, joined to TopMetal1
vertical straps, pins  TopMetal1             2.2          75.6         VDD and VSS alternating, 35 VDD and
                                                                       35 VSS straps
ring                   TopMetal1             5.0          2.0 spacing  west and east sides only, 4.5 um outside
                                                                       the core, VDD outside VSS
====================== ===================== ============ ============ ==========================================

TopMetal2 is left to the chip. The chip's grid runs on TopMetal2 over the
block and connects by TopVia2 vias onto the TopMetal1 pins, which are the
only shapes of the block that it may reach. The grid is that of release 4.0.

================================ ============== ============ =============================
figure                           value          limit        run
================================ ============== ============ =============================
IR drop, VDD                     0.092%         3%           release 4.3 sign-off
IR drop, VSS                     0.080%         3%           release 4.3 sign-off
workload power                   45.45 mW       46.34 mW     release 4.3 sign-off
clock network                    14.00 mW                    release 4.3 sign-off
================================ ============== ============ =============================

The IR drop is static and counts from the block's TopMetal1 pins, 37 shapes
on each net, taken as ideal supplies. The worst drop is 1.10 mV on VDD, at a
buffer of the ``clk`` tree, and 0.954 mV on VSS, at a hold buffer. The 3%
per rail is the specification's limit for the block alone. The drop of the
chip's grid up to those pins adds to that of the block, so the budget of
each rail is shared between the two levels, and the chip's share must leave
room for the block's.

The power figure is that of the workload run at the typical corner (1.20 V,
25 C). Its activity comes from a simulation without cell delays, so glitch
power is left out. Release 4.3 draws 45.445 mW. The specification allows the
spare cells 3% of release 4.0's figure of 44.992 mW, 1.350 mW, which sets
the limit of 46.34 mW (block specification, Spare cells). Of that allowance
it gives at most 158.7 uW to the clocks of the spare flops and about 0.44 uW
to the spares' leakage, and leaves the rest to the clock tree and repair
buffers built again around the islands. Release 4.3 lies 0.453 mW above
release 4.0 and meets the limit with 0.89 mW to spare.

================================ ============= ============= ==========
part                             release 4.2   release 4.3   change
================================ ============= ============= ==========
clock network                    14.13 mW      14.00 mW      -0.13 mW
registers                        22.95 mW      22.92 mW      -0.03 mW
combinational cells              8.04 mW       7.85 mW       -0.19 mW
SRAMs                            0.68 mW       0.68 mW       0
total                            45.81 mW      45.45 mW      -0.36 mW
leakage, in the total            0.034 mW      0.033 mW      -0.001 mW
================================ ============= ============= ==========

The clock network takes 30.8% of the workload power.

Current density
~~~~~~~~~~~~~~~

Sign-off does not judge current density, so the grid is set against the
kit's limits in an analysis of the currents of sign-off's static IR drop
run. That run gives the average current of every wire segment and via of
each supply net in amperes, at the workload power above, which is 37.87 mA
on each net at 1.20 V. ``make current-density``
(scripts/current_density.py) reads the currents of both nets from a
sign-off folder (``SIGNOFF_DIR``, by default build/signoff/mignonette_eq).
It takes the width of each segment from the drawn shape of the final DEF
that holds it along its length, and the cuts of each via from the via's
definition, and writes the worst density of each layer to
build/reports/current_density.txt. A missing or empty current file, or a
line that it cannot parse, stops it with an error. The figures below were
taken with it from the sign-off folder of the release 4.3 run.

The limits are those of the SG13G2 Process Specification, Rev. 1.2, section
2.15 (Maximum Current Densities). They were estimated for less than 0.01%
failures in 11 years at 105 C. The DCCURRENTDENSITY values of the
technology LEF are the same for every layer of the grid. Note that the slow
corner's 125 C lies above 105 C, and the specification gives no limit for
it. The limits hold for average current, which is what the analysis gives,
so peak and RMS currents are not covered. The ratio is the worst figure
over the limit.

========================= ======= ======== ============== ============ ====== ====================
layer                     width   worst    worst density  limit        ratio  run
                                  current
========================= ======= ======== ============== ============ ====== ====================
Metal1, rails             0.44 um 0.074 mA 0.168 mA/um    1 mA/um      0.17   release 4.3 sign-off
Via1 to Via4, rail stacks 5 cuts  0.054 mA 0.011 mA a cut 0.4 mA a cut 0.03   release 4.3 sign-off
Via1 to Via4, ring stacks 12 cuts 0.032 mA 0.032 mA a cut 0.4 mA a cut 0.08   release 4.3 sign-off
Metal5, straps            1.6 um  0        0              2 mA/um      0      release 4.3 sign-off
Metal5, SRAM straps       2.0 um  0.002 mA 0.001 mA/um    2 mA/um      0.0005 release 4.3 sign-off
TopVia1, rail stacks      2 cuts  0.054 mA 0.027 mA a cut 1.4 mA a cut 0.02   release 4.3 sign-off
TopVia1, ring stacks      5 cuts  0.022 mA 0.022 mA a cut 1.4 mA a cut 0.02   release 4.3 sign-off
TopMetal1, straps, load   2.2 um  1.828 mA 0.831 mA/um    15 mA/um     0.06   release 4.3 sign-off
TopMetal1, ring, load     5.0 um  1.086 mA 0.217 mA/um    15 mA/um     0.01   release 4.3 sign-off
========================= ======= ======== ============== ============ ====== ====================

The worst rail segment lies on VSS between (53.69, 756.00) and (53.95,
756.00) um. Each stack from a rail to a TopMetal1 strap carries Via1 to
Via4 with 5 cuts and TopVia1 with 2, and the worst of them lies on VDD at
(464.34, 1062.18) um. The analysis joins the cuts of such a stack into one
connection and shares its current evenly. It splits the wider stacks under
the ring into groups of cuts that its file does not name, so there each
connection is counted as one cut, which bounds the figure from above. The
worst of these lies on VSS at (2689.87, 1655.64) um on Via2, and the worst
TopVia1 connection of the ring on VDD at (2699.12, 1651.18) um. The same
holds for 81 TopVia1 connections whose nodes the analysis moved off their
via, which carry at most 0.004 mA. The pads of the ring stacks on Metal2 to
Metal4 and the fill beside them on Metal5 carry at most 0.006 mA, below 1%
of their limits.

The analysis feeds each net at its 37 TopMetal1 pin shapes along their
whole length, as the IR drop does, so the TopMetal1 straps and the ring
carry no current in it. Their rows give the load of the worst strap
instead, the current that its vias pass down into the block (VSS at x =
1031.34 um, and the VSS ring side at x = 2692.12 um). A strap that the chip
feeds from one end alone carries that load at that end. The Metal5 straps
join only TopMetal1 straps, which the analysis holds at one voltage, so they
carry no current in it either.

The connections from the rails into the cells' own Metal1 pin shapes are
not part of the grid. The largest of them carries 0.061 mA, 0.383 of the
0.16 mA of the narrowest Metal1 line at the LEF's density and below the
specification's 0.36 mA for a line up to 0.36 um wide. The Metal4 supply
pins of the SRAMs carry at most 0.002 mA. The worst ratio of the grid is
0.17, on the Metal1 rails.

Routing layers
--------------

Signals inside the block are routed on Metal2 to Metal5. Metal1 carries the
cell rails and TopMetal1 the supply straps. The abstract blocks Metal1 to
Metal5 and TopMetal1 over the whole outline, so the chip reaches TopMetal1
only at the supply pins and the signal pins only at the die edge. TopMetal2
is free over the whole block for the chip's grid and for chip signals that
cross it. The sign-off's routing check found no signal net above Metal5 and
none open (163,950 nets).

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low, asserted asynchronously and released through a
two-stage synchronizer inside the block. A pulse must last at least the
minimum of the interface specification (Resets), 160 ns at the rated clocks
with both clocks running, for either reset alone or both together. Either reset may be pulsed alone, and the two may be asserted and
released in any order.

============== ================================================= ===================================================
reset alone    its domain                                        the other domain
============== ================================================= ===================================================
``rst_n``      The bursts in flight, the counters and the         The ``cfg_clk`` registers keep their values and are
               ``clk``-side copies of the registers are           sent to the ``clk`` side again, so software need not
               cleared. A burst in mid-output ends without        write them again. ``sample_ready`` stays low until
               ``soft_last``. ``sample_ready`` and                that reload is complete.
               ``soft_valid`` are low during the reset.
``cfg_rst_n``  ``CONTROL`` and ``LOAD`` return to their reset     The ``clk`` side keeps running and the bursts in
               values and a register request in progress is       flight finish. The reset values are sent across and
               abandoned. ``reg_ack`` is low during the reset.    used by the bursts that start after they arrive.
                                                                  ``sample_ready`` falls after the third ``clk`` edge
                                                                  after the reset falls and stays low until that
                                                                  reload is complete, which can stall a burst in
                                                                  mid-input.
============== ================================================= ===================================================

After either reset the counters read as zero until the first new snapshot
arrives. ``STATUS`` reads 3 once the ``clk`` side is out of reset and holds
every value written.

The release is counted in edges of both clocks. The register port takes its
first request a few ``cfg_clk`` edges after ``cfg_rst_n`` rises, ``STATUS``
bit 1 shows the ``clk`` side out of reset a few ``cfg_clk`` edges after
``rst_n`` rises, and ``sample_ready`` rises a few ``clk`` edges after that,
once the reload is complete, no burst is in flight and ``CONTROL`` enables.
The chip need not wait before it presents a request or a sample. One
presented in the first cycle after the release is taken once the block has
left reset. The counts are given in the interface specification
(doc/interface.rst, Resets).

Each reset reaches the other domain only through a synchronizer on that
domain's clock, so no port of the other domain changes between its clock
edges. With ``test_mode`` at 1 the reset synchronizers are bypassed, and each
reset reaches the registers of its own domain directly from its pin.

Soft-value stream
-----------------

A committed burst leaves as 116 beats on ``soft_valid`` and ``soft_ready``,
in the order in which the bursts were committed. ``soft_first`` marks the
first beat and ``soft_last`` the 116th. ``soft_tag`` is constant over the
burst and equals the tag of its first sample. ``soft_valid`` does not depend
on ``soft_ready`` in the same cycle, and the decoder may hold ``soft_ready``
low for as long as it needs without losing a beat.

The decoder must keep to the following rules.

- It discards an unfinished burst when it sees ``soft_first``.
- A burst that was being output when ``rst_n`` was pulsed ends without
  ``soft_last``. The next burst starts with ``soft_first``.
- Tags may repeat. The tag holds the carrier, timeslot, training code and
  modulation but no frame number, so the burst after a reset, or any later
  burst, can carry the same tag as the one before it. A decoder that frames
  bursts by a change of tag can join two bursts.

``soft_data`` holds the soft values of bits d0, d1 and d2 in bits 5:0, 11:6
and 17:12. Each is a 6-bit two's-complement number whose sign is the hard
decision (positive for a 0 bit) and whose magnitude is an odd number from 1
to 31. In GMSK bursts d0 carries the GMSK bit and d1 and d2 are zero.

Scan
----

Full scan covers the 15,431 registers and the 110 spare flops in 16 chains,
chain k running from ``scan_in[k]`` to ``scan_out[k]``. Chain 15 holds the
``cfg_clk`` registers and chains 0 to 14 the ``clk`` registers, so no chain
mixes clocks. The spare flops are stitched by the same rule, 108 of them on
``clk`` into chains 0 to 14 (5 to 17 in a chain) and 2 on ``cfg_clk`` into
chain 15. No chain ends on the first stage of a synchronizer.

================================ =========== ========== =================================
chains                           clock       flops      source
================================ =========== ========== =================================
0, 1, 3, 4, 6, 7, 9, 10, 12, 13  ``clk``     1,025 each chain list, release 4.3 hand-off
2, 5, 8, 11, 14                  ``clk``     1,026 each chain list, release 4.3 hand-off
15                               ``cfg_clk`` 161        chain list, release 4.3 hand-off
================================ =========== ========== =================================

Scan shift uses the shift mode, with ``scan_en`` and ``test_mode`` at 1 and
both clocks at 25 MHz (40 ns), against the shift budgets of the port timing
table. ``test_mode`` opens the clock gates and bypasses the reset
synchronizers. ``scan_out[k]`` repeats ``scan_in[k]`` delayed by as many
shift cycles as chain k has flops, so a load of all chains takes 1,026
cycles (41.04 us). The scan-shift check of the sign-off run of release 4.3
shifted all 16 chains of the final netlist in this way, with both resets
released, and passed on every chain.

In functional operation ``scan_en`` and ``test_mode`` are held at 0. The
constraints define only the functional and shift modes, so no capture mode
has been timed.

The chains are stitched by location, so their flop order changes with the
layout. The hand-off gives the order of this layout in
mignonette_eq.scan_chains.txt, one chain after the other from ``scan_in[k]``
to ``scan_out[k]``. A spare flop appears there as
``spare_<island>_flop_0``. A metal-only fix keeps every flop's chain place,
so the chain list and the chain lengths of the release hold after it.

Hand-off views
--------------

``make handoff`` writes the views and reports of the final layout into
build/handoff/, and runs the flow stages that are out of date first.

================================== ============================================= =================================================
file                               contents                                      made from
================================== ============================================= =================================================
``mignonette_eq.gds``              merged layout                                 the final DEF, streamed by KLayout with the kit's
                                                                                 standard-cell and SRAM layouts in place of their
                                                                                 abstracts
``mignonette_eq.lef``              abstract (CLASS BLOCK) with the signal and    the final database, by the place-and-route
                                   supply pins, antenna figures on the pins,     tool's abstract writer
                                   and Metal1 to TopMetal1 blocked over the
                                   outline
``mignonette_eq.v``                flat netlist of one module, with the seven    the final database, in the same session as the
                                   SRAM instances and the filler cells, without  abstract
                                   supply ports
``mignonette_eq_slow.spef``        parasitics, capacitance times 1.12            OpenRCX on the final DEF with the kit's rules and
                                                                                 the cut resistances of the technology LEF
``mignonette_eq_fast.spef``        parasitics, capacitance times 0.88            the same extraction
``mignonette_eq.func.sdc``         functional-mode constraints                   constraints/func.sdc, read on the final database
                                                                                 with propagated clocks and written out
``mignonette_eq.shift.sdc``        shift-mode constraints                        constraints/shift.sdc, in the same way
``mignonette_eq_slow.lib``         timing model, 1.08 V, 125 C                   the final database, the slow SPEF and
                                                                                 constraints/func.sdc without its driving cell
``mignonette_eq_fast.lib``         timing model, 1.32 V, -40 C, with the SRAMs   the final database, the fast SPEF and
                                   at the kit's 1.32 V, -55 C models             constraints/func.sdc without its driving cell
``mignonette_eq.loop_report.txt``  timing of the trellis loops at both corners   the final DEF, both SPEF files and
                                                                                 constraints/func.sdc
``mignonette_eq.clock_slow.txt``   insertion, skew and SRAM clock offsets at     the final DEF and the slow SPEF
                                   the slow corner
``mignonette_eq.clock_fast.txt``   the same at the fast corner                   the final DEF and the fast SPEF
``mignonette_eq.scan_chains.txt``  the flops of each chain in shift order        the chain stitching of placement
================================== ============================================= =================================================

The kit's extraction rules hold one nominal model, so the corner files scale
its capacitance as sign-off does. In the written constraints the mean clock
arrival is resolved into the clock pin of the register whose arrival lies
nearest that mean at both corners (``-reference_pin``).

Each timing model is written in a separate session. With both corners loaded
the fast model would take the slow clock-to-output times and hide hold
misses at the chip level. The driving cell is left out because it would be
counted into each arc. The models cover the functional mode only and leave
out path exceptions with ``-to`` or ``-through``, which can only make them
tighter. The resets ``rst_n`` and ``cfg_rst_n`` appear as setup arcs to both
clocks. An arc of that kind counts from the model's clock pin, so the model
writer takes the capture latency off it, which the block's 6.0 ns bound on
the resets does not do. The hand-off adds the latency of the worst register
back to these arcs, so that under the same bound the chip sees each reset
with at most the block's slack (runs/reset_arcs.rst). On release 4.3 the
models' reset slack equals the block's to 0.0000 ns, except that the slow
model gives ``rst_n`` 0.0061 ns less. Against the chip's clock at the
model's clock pin, these arcs are pessimistic by that latency (about 2.07 ns
slow for ``clk``).

``make check-views`` compares the abstract with the final DEF (size, and the
layers and rectangles of every pin), checks that the supply pins lie on
TopMetal1 alone and that nothing in the abstract reaches TopMetal2, and reads
both written constraint files on the routed block to look for unconstrained
endpoints. An endpoint that the timer reports as unconstrained passes when
its worst path carries the resets' 6.0 ns bound. The check then compares the
models with the routed block within 0.010 ns at every port except the
clocks, ``scan_en`` and ``test_mode`` (held by case analysis) and the eight
inputs that drive nothing (``reg_wdata[31:24]``), at 0 ns input transitions
and the 15 fF load, and compares every input again behind the
specification's driver, sg13g2_buf_4, with the clocks at an ideal edge. The
resets are compared on their 6.0 ns bound, over their paths to ends with a
capture clock. A reset's path to the bypass multiplexer of its synchronizer
has no capture clock and no arc in the model, so it is listed apart.

On the release 4.3 hand-off the check passes on every item (``check views:
pass``). Neither constraint file leaves an endpoint unconstrained besides
the eight unused inputs. The timer reports the D pins of the first stages of
the synchronizers that carry each reset into the other domain
(``u_registers/u_sync_cfg_reset`` and ``u_registers/u_sync_clk_reset``) as
unconstrained, because no clock launches their paths, but their worst paths
carry the 6.0 ns bound, so the check counts them as timed. The 394 port
checks of the slow model lie between -0.0061 and +0.0000 ns of the block,
the lower end at ``rst_n`` setup, and those of the fast model between
-0.0040 and +0.0000 ns, the lower end at ``reg_req`` setup. Behind the
driver the inputs lie between -0.0068 and +0.0008 ns at the slow corner and
between -0.0042 and +0.0003 ns at the fast corner. The reset paths to the
bypass multiplexers have 5.606 ns (``rst_n``) and 5.896 ns (``cfg_rst_n``)
of slack at the slow corner, more than the block figures of the resets.

======================= ====== ======== ================================================
comparison              corner result   detail
======================= ====== ======== ================================================
abstract against DEF           pass     size equal to the die, 212 pins with equal
                                        layers and rectangles, 37 ``VDD`` and 37 ``VSS``
                                        shapes on TopMetal1, none on TopMetal2
functional constraints         pass     no unconstrained endpoint besides the eight
                                        unused inputs, and the D pins of the first
                                        stages of the two reset synchronizers timed by
                                        the 6.0 ns bound alone
shift constraints              pass     the same
timing model            slow   pass     worst -0.0061 ns (``rst_n`` setup), next
                                        -0.0039 ns (``reg_req`` setup)
timing model            fast   pass     worst -0.0040 ns (``reg_req`` setup), next
                                        -0.0026 ns (``reg_addr[1]`` setup)
inputs behind driver    slow   pass     228 input checks, -0.0068 to +0.0008 ns,
                                        worst at ``rst_n`` setup
inputs behind driver    fast   pass     228 input checks, -0.0042 to +0.0003 ns,
                                        worst at ``reg_req`` setup
reset bounds            slow   pass     ``cfg_rst_n`` -0.0000 ns, ``rst_n`` -0.0061 ns,
                                        block 5.175 and 5.371 ns
reset bounds            fast   pass     ``cfg_rst_n`` -0.0000 ns, ``rst_n`` +0.0000 ns,
                                        block 5.681 and 5.756 ns
======================= ====== ======== ================================================

The differences are model slack less block slack.

The release 4.3 sign-off found the layout clean in DRC, LVS and antenna
checks. Its DRC ran the kit's deck (590 rules) without the extra rules,
which sign-off leaves out above 10,000 cells, and did not check density. A
run of their own (signoff/mignonette_eq_extra_rules.toml) on the final
layout of the release run ran all 862 rules and found no violation. Every
DRC and LVS
run treated the SRAMs as black boxes. LVS compared 418,832 instances,
166,083 nets and 212 ports. The same run proved the final netlist equal to
the synthesis netlist register by register (15,431 registers). Against the
RTL, 1,866 of 48,202 compare points rest on 20,000 random cycles and the
rest are proved.

The loop report times the state-metric loop and the survivor to
branch-metric path against one 6.41 ns cycle in functional mode. For the
five worst setup paths of each loop at each corner it gives the slack and
the arrival, split into cell delay and wire delay, with the number of cells,
and it gives the worst hold slack. It fails on negative slack and on any
exception that reaches a loop path. It uses the place-and-route tool's
timer, which read 0.23 ns less setup slack than sign-off on the worst loop
path of be5d38d with the same parasitics.

========================== ====== ================ ================ ====================================
loop                       corner setup slack (ns) hold slack (ns)  run
========================== ====== ================ ================ ====================================
state-metric loop          slow   +0.151           +0.528           loop report, release 4.3 hand-off
survivor to branch metric  slow   +0.155           +0.684           loop report, release 4.3 hand-off
state-metric loop          fast   +3.748           +0.183           loop report, release 4.3 hand-off
survivor to branch metric  fast   +3.748           +0.238           loop report, release 4.3 hand-off
========================== ====== ================ ================ ====================================

No exception of the constraints touches a loop path (loop report, release
4.3 hand-off). The worst state-metric path at the slow corner passes 28
cells with 5.537 ns of cell delay and 0.052 ns of wire delay.

Spare cells and late fixes
--------------------------

Release 4.3 carries 2,954 spare cells in 190 islands, so that a late fix
can be made in the block's metal and vias while its cells and their places
stay as signed off. The islands stand on a grid of 18 columns and 12 lines
over the core, 148.05 um apart in both directions, so that every placed cell
lies within 160 um of an island's centre (108.2 um at most, floorplan check
of the final layout in the release 4.3 sign-off run). Of the 216 grid
points, the 26 inside the SRAM rows and the ingest SRAM stack carry no
island, and an island whose point meets an SRAM or its keep-out stands at
the nearest free place within half a pitch. The register block takes the
two grid points nearest its ``cfg_clk`` registers at which an island fits,
so that both of its spare flops are on ``cfg_clk``. An island whose unit
is the factorizer, ingest, the register block or the traceback takes the
control mix, and every other island the datapath mix.

========== ======================== ======================= ==============
function   cell                     datapath island         control island
========== ======================== ======================= ==============
nand2      ``sg13g2_nand2_1``       1                       2
nor2       ``sg13g2_nor2_1``        1                       2
inv        ``sg13g2_inv_1``         1                       2
aoi21      ``sg13g2_a21oi_1``       1                       1
oai21      ``sg13g2_o21ai_1``       1                       1
xnor2      ``sg13g2_xnor2_1``       1                       1
xor2       ``sg13g2_xor2_1``                                1
mux2       ``sg13g2_mux2_1``        1                       1
buf        ``sg13g2_buf_2``         1                       2
delay      ``sg13g2_dlygate4sd3_1`` 1                       2
diode      ``sg13g2_antennanp``     1                       2
flop       ``sg13g2_sdfrbpq_1``     1, every other island   1
tielo      ``sg13g2_tielo``         3                       4
tiehi      ``sg13g2_tiehi``         1 with the flop         1
islands                             157 (77 with the flop)  33
========== ======================== ======================= ==============

The spares are 1,908 gates, 110 flops, 713 ties and 223 diodes, 33,621 um2
in all. Every input of a gate is tied to a ``sg13g2_tielo`` of its island,
every output is open, and the diodes are on no net. The spares are fixed in
the DEF and named ``spare_<island>_<function>_<k>``. The spare list
flow/mignonette_eq/spares.csv gives every spare with its island, function,
cell, place, orientation and the nets of its pins, and for a flop its chain,
chain place and clock net. It is written from the final layout and committed
with it.

A spare flop has its clock pin on the gated clock of the unit around it
(``cfg_clk`` in the register block; ingest, whose flops are on the ungated
``clk``, has no spare flop), its D on a tie low
and its reset held inactive by a tie high. In functional mode it holds 0
and drives only the scan input of the next flop of its chain. It is
stitched into the chains like any register, so the hand-off's chain list
names each one in its place (Scan). A fix that takes a spare flop joins its
D and Q to the fix's nets and keeps its clock and its chain place, so the
chain order and lengths stay.

A metal-only fix is written as a gate-level edit list on the routed netlist
of the release. The list names the gates to add, each by function and by
the pins it serves, the pins to cut from their nets, and the nets to join,
tie or give a diode. Its form is given in eco/README.rst. The ECO stage maps
every added gate onto the free spare of its function nearest those pins, or
builds it from NAND and NOR spares, and takes its inputs off their ties,
whose cells stay. It routes only the changed nets and holds every other
wire. Setup and hold are closed at both corners with spare buffers and delay
cells and by rerouting alone, and the antenna rules by a change of layer or
an island's free diode. No cell is added, moved, resized or removed, and the
fill stays.

The result is proved equal to the changed RTL and judged by ``signoff run
--only`` with an output folder of its own, on the checks frozen, equiv, rtl,
structure, crossings, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, placement, macros, grid, routing, antenna, drc and
lvs. Its configuration adds to the locked limits a ``[frozen]`` table that
starts from the final DEF of the release and keeps ``base_layers``, ``pins``
and ``outline``. Power and IR drop stand from the release, because a
metal-only change keeps the cells and the grid on which they were measured.
The records of the stage's three drills on the final database of release
4.1 are runs/drill_control.rst (a control change of a few gates in the
``clk`` domain), runs/drill_datapath.rst (a one-bit datapath change at a
register boundary) and runs/drill_flop.rst (a change that takes a spare
flop). Each passed all 20 checks, with no cell added, moved, resized or
removed and 6, 3 and 5 nets rerouted. Their edit lists name nets of release
4.1's database, which the layout of release 4.3 does not have, so the drills
run at release 4.1's commit (15aea07). A spare flop that a fix takes keeps
its instance name, so a proof that pairs registers by name needs the
mapping from the fix's register to the spare. No drill's layout is a
release.

For a metal-only fix the integrator receives a new GDS, abstract, netlist,
SPEF files and timing models, with the constraints, reports and chain list
of the changed layout. The base layers, the outline and the pins are those
of the release, so the block's place in the chip, the chip's placement
around it and the chip's base masks stay. The chip's metal and via masks
over the block change, and the chip must run its timing, LVS and antenna
checks again on the new views.

A change that the spares cannot carry, or that needs a resized cell, goes to
the all-layer form of the stage, which places new cells in the final
database. It keeps the outline and pins but changes the base layers, so the
chip's base masks over the block change too.
