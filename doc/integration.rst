mignonette-eq integration notes
===============================

``mignonette_eq`` is the interference-rejection combining equalizer of the
uplink baseband, delivered as one flat hard block in IHP SG13G2. It takes
GSM and EDGE normal bursts from two receive antennas on a sample stream and
returns three 6-bit soft values per symbol on a soft-value stream. The
datapath runs at 156 MHz from ``clk`` and the register port at 50 MHz from
``cfg_clk``. The baseband carries two instances. Each serves 24 carriers
and receives at most one burst per 3,000 ``clk`` cycles.

These notes describe release 4.0 (commit 0e45442, whose RTL, constraints and
flow are those of b4fe895). It gives the last six rows of the right
half-burst a factor of their own, the remedy for review finding P11, and
keeps the ports, stream protocol, register map, clocks, modes, port budgets
and pin sides of release 3.0 (commit 593c7e3). The netlist is larger
(142,160 cells at synthesis against 135,297, the SRAMs aside) and sits on a
larger outline. Releases 3.0, 2.0 (commit 7e34722) and 1.0 (commit 7d209f9,
the 8-state block) have their own notes in those commits. The figures below
come from the whole sign-off run of b4fe895 on a fresh clone with an empty
build folder, which ended SIGNOFF PASS with 29 checks passed, from the
project's own checks in the same run, and from the hand-off views and the
views check built from the same final DEF. The sign-off record is committed
in 0e45442 (runs/signoff.csv).

The ports, streams, registers and resets are specified in the interface
specification (doc/interface.rst) and the block itself in the block
specification (doc/plan.rst).

Changes from release 3.0
------------------------

A chip that integrates release 3.0 keeps its port connections, constraints
and register software. The hard block itself is new, so every view of the
hand-off must be replaced, the placement slot grown to the new outline and
the pins taken again from the abstract (Outline and pins). The timing of
the streams changes as below.

=================================================== ============ ============ ==========================================
figure                                              release 3.0  release 4.0  run
=================================================== ============ ============ ==========================================
last sample to last soft value, ``soft_ready`` high 1,413        1,362        workload and throughput runs, release 4.0
                                                                              sign-off
bursts offered back to back, cycles between bursts  1,160        1,185        throughput run, release 4.0 sign-off
first-sample hold, end after the previous burst's   1,012        1,037        doc/plan.rst, Burst flow and throughput
last sample
``soft_ready`` low in the backpressure run, from    5,597        5,375        backpressure run, release 4.0 sign-off
the first accepted sample
=================================================== ============ ============ ==========================================

The figures are ``clk`` cycles. The last soft value of a burst leaves 51
cycles earlier than in release 3.0, and the latency is the same for a burst
alone and for bursts offered back to back. Bursts offered back to back are
accepted 25 cycles further apart. Both remain well inside the limits of
1,500 cycles of latency and one burst per 3,000 cycles.

``sample_ready`` stays low at a burst's first sample until the burst ahead
has left the factorizer, which happens when its last engine job, a tap of
the end rows, ends. With every unit free that is 1,037 cycles after the
previous burst's last sample, so the next first sample is accepted 1,038
cycles after it at the earliest (doc/interface.rst, Streams). A front end
that offers bursts closer than that holds the samples while
``sample_ready`` is low, as with release 3.0, now for up to 25 cycles
longer. A chip-level test that holds ``soft_ready`` low to check this hold
takes 5,375 cycles from the first accepted sample, derived in doc/plan.rst
(Burst flow and throughput).

For the same samples, release 4.0 gives other soft values than release 3.0
at the end of the right half. Rows 139 to 144 of the right half have their
own factor rows, roots and filter coefficients, taken from the truncated
autocorrelation at the burst's end, and the right half's recursion starts
from them at row 144 (review finding P11, doc/design_review.rst). The
expected outputs of the testbench's case sets (tests/cases), which the
bit-exact model writes, differ between 593c7e3 and 0e45442 in 96 of the
3,944 beats of the eight 4-state sets whose samples are unchanged. Every
difference lies at right-half symbols 105 to 144, 50 of them at symbols 139
to 144, and one soft value changes its sign. Reference soft values taken
from release 3.0 must therefore be generated again from the model of release
4.0 (model/equalizer.py).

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

The spans are those of the abstract of the release 4.0 hand-off, which is the
reference for the pin positions. Signal pins are 0.20 by 0.72 um shapes on
the die boundary, at least one track apart (0.48 um on Metal2, 0.42 um on
Metal3). No pin is placed behind an SRAM. The south pins therefore lie in the
gaps of the south SRAM row, the outermost of them level with an SRAM's
edge, and the east pins between the two rows. The west pins lie between the
south row and the SRAM stack at mid-west. The supply
pins are described under Power.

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
its sinks (15,286 for ``clk`` and 161 for ``cfg_clk``). The limits are the
specification's and apply at the slow corner.

=========== ====== ============= ============= ========= ========= =========================================
clock       corner earliest (ns) latest (ns)   mean (ns) skew (ns) run
=========== ====== ============= ============= ========= ========= =========================================
``clk``     slow   2.094         2.328         2.218     0.234     clock report, release 4.0 hand-off
``clk``     fast   0.896         1.009         0.942     0.113     clock report, release 4.0 hand-off
``cfg_clk`` slow   0.429         0.442         0.436     0.013     clock report, release 4.0 hand-off
``cfg_clk`` fast   0.185         0.195         0.190     0.011     clock report, release 4.0 hand-off
limit       slow                 2.7                     0.6
=========== ====== ============= ============= ========= ========= =========================================

The hand-off writes the clock report of each corner (see Hand-off views).
The port budgets below count from the mean arrival inside the block, so the
clocks of the front end and the decoder are balanced against that arrival.
Sign-off puts that mean at 2.221 ns for ``clk`` and 0.436 ns for
``cfg_clk`` at the slow corner. The clock of the 319 ``clk`` registers at the
ports arrives within 0.103 ns of it, and that of the 59 ``cfg_clk`` registers
within 0.007 ns (release 4.0 sign-off).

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

The release 4.0 sign-off timed the block with these constraints at the
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners. Setup and hold include the checks at the output ports. Removal is
checked in functional mode only.

========= ====== ========== ========== ========== ===========================
check     mode   slow (ns)  typ (ns)   fast (ns)  run
========= ====== ========== ========== ========== ===========================
setup     func   +0.162     +1.607     +2.128     release 4.0 sign-off
hold      func   +0.265     +0.168     +0.091     release 4.0 sign-off
recovery  func   +1.073     +3.035     +4.144     release 4.0 sign-off
removal   func   +0.877     +0.518     +0.321     release 4.0 sign-off
setup     shift  +1.921     +3.451     +4.321     release 4.0 sign-off
hold      shift  +0.265     +0.167     +0.091     release 4.0 sign-off
recovery  shift  +0.544     +2.627     +3.797     release 4.0 sign-off
========= ====== ========== ========== ========== ===========================

The worst setup path of the functional mode at the slow corner is internal,
from an SRAM of ingest to its read register. At the ports the worst
functional setup slacks are +0.668 ns at an output (``sample_ready``) and
+0.812 ns at an input (``soft_ready``), at the slow corner. The worst hold
slacks are +0.098 ns at an input (``scan_in[7]``) and +0.148 ns at an output
(``reg_rdata[20]``), at the fast corner. In shift mode the worst setup and
recovery paths start at ``rst_n``, which is bounded at 6.0 ns as above.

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
only shapes of the block that it may reach.

================ ============== ============ =============================
figure           value          limit        run
================ ============== ============ =============================
IR drop, VDD     0.086%         3%           release 4.0 sign-off
IR drop, VSS     0.085%         3%           release 4.0 sign-off
workload power   44.99 mW                    release 4.0 sign-off
================ ============== ============ =============================

The IR drop is static and counts from the block's TopMetal1 pins, 37
shapes on each net, taken as ideal supplies. The worst drop is 1.03 mV on
VDD and 1.02 mV on VSS. The 3% per rail is the specification's limit for the
block alone. The drop of the chip's grid up to those pins adds to that of the
block, so the budget of each rail is shared between the two levels, and the
chip's share must leave room for the block's.

The power figure is that of the workload run at the typical corner
(1.20 V, 25 C). Its activity comes from a simulation without cell delays, so
glitch power is left out. The clock network takes 13.64 mW of it and leakage
0.03 mW. Release 3.0 drew 44.4 mW on the same run.

Current density
~~~~~~~~~~~~~~~

Sign-off does not judge current density, so the grid is set against the
kit's limits in an analysis of the currents of sign-off's static IR drop
run. That run gives the average current of every wire segment and via of
each supply net in amperes, at the workload power above, which is 37.49 mA
on each net at 1.20 V. ``make current-density``
(scripts/current_density.py) reads the currents of both nets from a
sign-off folder (``SIGNOFF_DIR``, by default build/signoff/mignonette_eq).
It takes the width of each segment from the drawn shape of the final DEF
that holds it along its length, and the cuts of each via from the via's
definition, and writes the worst density of each layer to
build/reports/current_density.txt. A missing or empty current file, or a
line that it cannot parse, stops it with an error.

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
Metal1, rails             0.44 um 0.083 mA 0.190 mA/um    1 mA/um      0.19   release 4.0 sign-off
Via1 to Via4, rail stacks 5 cuts  0.055 mA 0.011 mA a cut 0.4 mA a cut 0.03   release 4.0 sign-off
Via1 to Via4, ring stacks 12 cuts 0.031 mA 0.031 mA a cut 0.4 mA a cut 0.08   release 4.0 sign-off
Metal5, straps            1.6 um  0        0              2 mA/um      0      release 4.0 sign-off
Metal5, SRAM straps       2.0 um  0.002 mA 0.001 mA/um    2 mA/um      0.0005 release 4.0 sign-off
TopVia1, rail stacks      2 cuts  0.055 mA 0.028 mA a cut 1.4 mA a cut 0.02   release 4.0 sign-off
TopVia1, ring stacks      5 cuts  0.017 mA 0.017 mA a cut 1.4 mA a cut 0.01   release 4.0 sign-off
TopMetal1, straps, load   2.2 um  1.848 mA 0.840 mA/um    15 mA/um     0.06   release 4.0 sign-off
TopMetal1, ring, load     5.0 um  1.051 mA 0.210 mA/um    15 mA/um     0.01   release 4.0 sign-off
========================= ======= ======== ============== ============ ====== ====================

The worst rail segment lies on VSS at (306.25, 1481.76) um, and the worst
on VDD carries 0.071 mA at (329.26, 1477.98) um. Each stack from a rail to
a TopMetal1 strap carries Via1 to Via4 with 5 cuts and TopVia1 with 2, and
the worst of them lies on VSS at (2316.54, 173.88) um. The analysis joins
the cuts of such a stack into one connection and shares its current evenly.
It splits the wider stacks under the ring into groups of cuts that its file
does not name, so there each connection is counted as one cut, which bounds
the figure from above. The worst of these lies on VSS at (2689.87,
1655.64) um. The same holds for 81 TopVia1 connections whose nodes the
analysis moved off their via, which carry at most 0.004 mA. The pads of the
ring stacks on Metal2 to Metal4 and the fill beside them on Metal5 carry at
most 0.005 mA, below 1% of their limits.

The analysis feeds each net at its 37 TopMetal1 pin shapes along their
whole length, as the IR drop does, so the TopMetal1 straps and the ring
carry no current in it. Their rows give the load of the worst strap
instead, the current that its vias pass down into the block (VDD at x =
1069.14 um, and the VSS ring side at x = 2692.12 um). A strap that the chip
feeds from one end alone carries that load at that end. The Metal5 straps
join only TopMetal1 straps, which the analysis holds at one voltage, so they
carry no current in it either.

The connections from the rails into the cells' own Metal1 pin shapes are
not part of the grid. The largest of them carries 0.062 mA, below the 0.16
mA of the narrowest Metal1 line at the LEF's density and the
specification's 0.36 mA for a line up to 0.36 um wide. The Metal4 supply
pins of the SRAMs carry at most 0.002 mA.

Routing layers
--------------

Signals inside the block are routed on Metal2 to Metal5. Metal1 carries the
cell rails and TopMetal1 the supply straps. The abstract blocks Metal1 to
Metal5 and TopMetal1 over the whole outline, so the chip reaches TopMetal1
only at the supply pins and the signal pins only at the die edge. TopMetal2
is free over the whole block for the chip's grid and for chip signals that
cross it. The sign-off's routing check found no signal net above Metal5 and
none open (160,529 nets).

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low, asserted asynchronously and released through a
two-stage synchronizer inside the block. A pulse must last at least 160 ns
(8 ``cfg_clk`` cycles, 25 ``clk`` cycles), for either reset alone or both
together. Either reset may be pulsed alone, and the two may be asserted and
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
                                                                  ``sample_ready`` is low until that reload is
                                                                  complete, which can stall a burst in mid-input.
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

With ``test_mode`` at 1 the reset synchronizers are bypassed, and each reset
reaches the registers directly from its pin.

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

Full scan covers the 15,433 registers in 16 chains, chain k running from
``scan_in[k]`` to ``scan_out[k]``. Chain 15 holds the ``cfg_clk`` registers
and chains 0 to 14 the ``clk`` registers, so no chain mixes clocks. No chain
ends on the first stage of a synchronizer.

======================== =========== ========== =================================
chains                   clock       flops      source
======================== =========== ========== =================================
0 to 6, 8 to 13          ``clk``     1,018 each chain list, release 4.0 hand-off
7, 14                    ``clk``     1,019 each chain list, release 4.0 hand-off
15                       ``cfg_clk`` 161        chain list, release 4.0 hand-off
======================== =========== ========== =================================

Scan shift uses the shift mode, with ``scan_en`` and ``test_mode`` at 1
and both clocks at 25 MHz (40 ns), against the shift budgets of the port
timing table. ``test_mode`` opens the clock gates and bypasses the reset
synchronizers. ``scan_out[k]`` repeats ``scan_in[k]`` delayed by as many
shift cycles as chain k has flops. The scan-shift check of the sign-off run
of release 4.0 shifted all 16 chains of the final netlist in this way, with
both resets released, and passed on every chain.

In functional operation ``scan_en`` and ``test_mode`` are held at 0. The
constraints define only the functional and shift modes, so no capture mode
has been timed.

The chains are stitched by location, so their flop order changes with the
layout. The hand-off gives the order of this layout in
mignonette_eq.scan_chains.txt, one chain after the other from ``scan_in[k]``
to ``scan_out[k]``.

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

Each timing model is written in a separate session. With both corners
loaded the fast model would take the slow clock-to-output times and hide
hold misses at the chip level. The driving cell is left out because it would
be counted into each arc. The models cover the functional mode only and
leave out path exceptions with ``-to`` or ``-through``, which can only make
them tighter. The resets ``rst_n`` and ``cfg_rst_n`` appear as setup arcs to
both clocks. An arc of that kind counts from the model's clock pin, so the
model writer takes the capture latency off it, which the block's 6.0 ns
bound on the resets does not do. The hand-off adds the latency of the worst
register back to these arcs, so under the same bound the chip sees each reset
with at most the block's slack (runs/reset_arcs.rst). The models'
reset slack is at most 0.0009 ns below the block's at either corner.
Against the chip's clock at the model's clock pin, these arcs are
pessimistic by that latency (about 2.07 ns slow for ``clk``).

``make check-views`` compares the abstract with the final DEF (size, and the
layers and rectangles of every pin), checks that the supply pins lie on
TopMetal1 alone and that nothing in the abstract reaches TopMetal2, and reads
both written constraint files on the routed block to look for unconstrained
endpoints. It then compares the models with the routed block within 0.010
ns at every port except the clocks, ``scan_en`` and ``test_mode`` (held by
case analysis) and the eight inputs that drive nothing
(``reg_wdata[31:24]``), at 0 ns input transitions and the 15 fF load, and
compares every input again behind the specification's driver, sg13g2_buf_4,
with the clocks at an ideal edge. The resets are compared on their 6.0 ns
bound.

On the release 4.0 hand-off the check passed at both corners. The 394 port
checks of each model lie between -0.0038 and +0.0000 ns of the block, and
the inputs behind the driver between -0.0066 and +0.0008 ns, all within the
tolerance. With bare inputs no model slack exceeds the block's, so the
models err on the safe side. The hold of ``soft_ready``, on which the slow
model of release 3.0 failed by 0.020 ns (runs/soft_ready_model.rst), is
within 0.0030 ns with bare inputs and 0.0066 ns behind the driver.

======================= ====== ======== ================================================
comparison              corner result   detail
======================= ====== ======== ================================================
abstract against DEF           pass     size equal to the die, 212 pins with equal
                                        layers and rectangles, 37 ``VDD`` and 37 ``VSS``
                                        shapes on TopMetal1, none on TopMetal2
functional constraints         pass     no unconstrained endpoint besides the eight
                                        unused inputs
shift constraints              pass     the same
timing model            slow   pass     worst -0.0027 ns (``reg_addr[6:4]`` setup),
                                        next -0.0026 ns (``sample_ready`` hold)
timing model            fast   pass     worst -0.0038 ns (``reg_addr[0]`` setup), next
                                        -0.0030 ns (``soft_ready`` hold)
inputs behind driver    slow   pass     228 input checks, -0.0066 to +0.0008 ns, worst
                                        at ``soft_ready`` hold
inputs behind driver    fast   pass     228 input checks, -0.0049 to +0.0003 ns, worst
                                        at ``soft_ready`` hold
reset bounds            slow   pass     ``cfg_rst_n`` -0.0009 ns, ``rst_n`` +0.0000 ns
reset bounds            fast   pass     ``cfg_rst_n`` -0.0008 ns, ``rst_n`` -0.0000 ns
======================= ====== ======== ================================================

The differences are model slack less block slack.

The release 4.0 sign-off found the layout clean in DRC, LVS and antenna
checks. Its DRC ran the kit's deck (590 rules) without the extra rules,
which sign-off leaves out above 10,000 cells, and did not check density.
Its DRC and LVS treated the SRAMs as black boxes. LVS compared 414,971
instances, 160,531 nets and 212 ports. The same run proved the final
netlist equal to the synthesis netlist register by register (15,433
registers). Against the RTL, 1,875 of 48,208 compare points rest on 20,000
random cycles and the rest are proved.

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
state-metric loop          slow   +0.173           +0.465           loop report, release 4.0 hand-off
survivor to branch metric  slow   +0.219           +0.696           loop report, release 4.0 hand-off
state-metric loop          fast   +3.736           +0.148           loop report, release 4.0 hand-off
survivor to branch metric  fast   +3.736           +0.245           loop report, release 4.0 hand-off
========================== ====== ================ ================ ====================================

No exception of the constraints touches a loop path (loop report, release
4.0 hand-off). The worst state-metric path at the slow corner passes 29
cells with 5.581 ns of cell delay and 0.055 ns of wire delay.
