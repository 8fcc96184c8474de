mignonette-eq integration notes
===============================

``mignonette_eq`` is the interference-rejection combining equalizer of the
uplink baseband, delivered as one flat hard block in IHP SG13G2. It takes
GSM and EDGE normal bursts from two receive antennas on a sample stream and
returns three 6-bit soft values per symbol on a soft-value stream. The
datapath runs at 156 MHz from ``clk`` and the register port at 50 MHz from
``cfg_clk``. The baseband carries two instances. Each serves 24 carriers
and receives at most one burst per 3,000 ``clk`` cycles.

These notes describe release 3.0 (commit 593c7e3, whose layout is that of
52c5787), the area revision of the 4-state block. It keeps the ports, registers, clocks, modes and constraints
of release 2.0 (commit 7e34722) with a smaller netlist (135,297 cells at
synthesis, the SRAMs aside) on a smaller outline. Release 2.0 and release
1.0 (commit 7d209f9, the 8-state block) have their own notes in those
commits. The figures below come from the whole sign-off run of release 3.0
on a fresh clone, which ended SIGNOFF PASS in the whole sign-off and in the
release run, and from the hand-off views built from the same final DEF
(runs/release_3.0.rst).

The ports, streams, registers and resets are specified in the interface
specification (doc/interface.rst) and the block itself in the block
specification (doc/plan.rst).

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
R0           west edge, 427.04 to 740.98 um   east edge, 347.66 to 467.14 um   south edge, ``clk`` 24.0 um from the
                                                                               south-west corner
MY           east edge, 427.04 to 740.98 um   west edge, 347.66 to 467.14 um   south edge in reverse order, ``clk``
                                                                               24.0 um from the south-east corner
MX           west edge, 1,012.94 to 1,326.88  east edge, 1,286.78 to 1,406.26  north edge, ``clk`` 24.0 um from the
             um, in reverse order             um, in reverse order             north-west corner
============ ================================ ================================ ======================================

Under MY the front end would have to abut the east edge and the decoder lie
to the west of the instance. Under MX the streams keep their sides, but the
register port, the resets and the scan ports face north. In either case the
clock pin is no longer at the south-west corner, where the clock pad is.

Outline and pins
----------------

The outline was fixed at the freeze of the area revision's RTL (commit
71f2015) and set in the flow by commit 7f04298. The die is 9.6% smaller in
area than that of release 2.0 (2,739.36 by 1,844.64 um).

====== ========================= ==================================================
item   size                      note
====== ========================= ==================================================
die    2,603.04 by 1,753.92 um   4,565,524 um2, the SIZE of the abstract
core   2,562.72 by 1,708.56 um   452 rows, lower-left corner at (20.16, 22.68) um
====== ========================= ==================================================

===== ======= ===== ======================================================= ====================================
edge  layer   pins  ports                                                   span along the edge
===== ======= ===== ======================================================= ====================================
west  Metal3  63    ``sample_valid``, ``sample_ready``, ``sample_data``,    427.04 to 740.98 um north of the
                    ``sample_tag``, ``sample_last``                         south-west corner
east  Metal3  34    ``soft_valid``, ``soft_ready``, ``soft_data``,          347.66 to 467.14 um north of the
                    ``soft_tag``, ``soft_first``, ``soft_last``             south-east corner
south Metal2  113   ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,         23.90 to 1,798.18 um east of the
                    ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``,     south-west corner
                    ``scan_out``
north         0
===== ======= ===== ======================================================= ====================================

The spans are those of the abstract of the release 3.0 hand-off, which is the
reference for the pin positions. Signal pins are 0.20 by 0.72 um shapes on
the die boundary, at least one track apart (0.48 um on Metal2, 0.42 um on
Metal3). No pin is placed behind an SRAM. The south pins therefore lie in the
gaps of the south SRAM row and the east pins between the two rows. The west
pins lie between the south row and the SRAM stack at mid-west. The supply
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
latest less the earliest sink of the clock. The limits are the
specification's and apply at the slow corner.

=========== ====== ============== ============== ============== =========================================
clock       corner earliest (ns)  latest (ns)    skew (ns)      run
=========== ====== ============== ============== ============== =========================================
``clk``     slow   1.898          2.133          0.235          clock report, release 3.0 hand-off
``clk``     fast   0.907          1.033          0.126          clock report, release 3.0 hand-off
``cfg_clk`` slow   0.525          0.533          0.008          clock report, release 3.0 hand-off
``cfg_clk`` fast   0.219          0.228          0.008          clock report, release 3.0 hand-off
limit       slow                  2.7            0.6
=========== ====== ============== ============== ============== =========================================

The hand-off writes the clock report of each corner (see Hand-off views).
The port budgets below count from the mean arrival inside the block, so the
clocks of the front end and the decoder are balanced against that arrival.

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

The release 3.0 sign-off timed the block with these constraints at the
slow, typical and fast corners. The worst setup and recovery slacks are those
of the slow corner (1.08 V, 125 C), and the worst hold slacks those of the
fast corner (1.32 V, -40 C).

========= ====== ========== ===========================
check     mode   slack (ns) run
========= ====== ========== ===========================
setup     func   +0.186     release 3.0 sign-off
hold      func   +0.093     release 3.0 sign-off
recovery  func   +1.085     release 3.0 sign-off
setup     shift  +2.026     release 3.0 sign-off
hold      shift  +0.093     release 3.0 sign-off
recovery  shift  +0.880     release 3.0 sign-off
========= ====== ========== ===========================

Power
-----

The supplies are ``VDD`` and ``VSS``. Their pins are the vertical TopMetal1
straps and the TopMetal1 sides of the ring, which run the height of the
block.

====================== ===================== ============ ============ ==========================================
element                layer                 width (um)   pitch (um)   arrangement
====================== ===================== ============ ============ ==========================================
rails                  Metal1                0.44         one row      along the cell rows
horizontal straps      Metal5                1.6          98.28        VDD and VSS alternating, 17 VDD and
                                                                       17 VSS straps, joined to TopMetal1
SRAM straps            Metal5                2.0          10.08        across each SRAM to its Metal4 supply
                                                                       pins, joined to TopMetal1
vertical straps, pins  TopMetal1             2.2          75.6         VDD and VSS alternating, 33 VDD and
                                                                       34 VSS straps
ring                   Metal5 and TopMetal1  5.0          2.0 spacing  4.5 um outside the core, VDD outside
                                                                       VSS
====================== ===================== ============ ============ ==========================================

TopMetal2 is left to the chip. The chip's grid runs on TopMetal2 over the
block and connects by TopVia2 vias onto the TopMetal1 pins, which are the
only shapes of the block that it may reach.

================ ============== ============ =============================
figure           value          limit        run
================ ============== ============ =============================
IR drop, VDD     0.076%         3%           release 3.0 sign-off
IR drop, VSS     0.074%         3%           release 3.0 sign-off
workload power   44.4 mW                     release 3.0 sign-off
================ ============== ============ =============================

The IR drop is static and counts from the block's TopMetal1 pins. The 3% per
rail is the specification's limit for the block alone. The drop of the
chip's grid up to those pins adds to that of the block, so the budget of
each rail is shared between the two levels, and the chip's share must leave
room for the block's. The power figure is that of the workload run at the
typical corner (1.20 V, 25 C). Release 2.0 drew 43.5 mW on the same run.

Routing layers
--------------

Signals inside the block are routed on Metal2 to Metal5. Metal1 carries the
cell rails and TopMetal1 the supply straps. The abstract blocks Metal1 to
Metal5 and TopMetal1 over the whole outline, so the chip reaches TopMetal1
only at the supply pins and the signal pins only at the die edge. TopMetal2
is free over the whole block for the chip's grid and for chip signals that
cross it.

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

Full scan covers the 13,349 registers in 16 chains, chain k running from
``scan_in[k]`` to ``scan_out[k]``. Chain 15 holds the ``cfg_clk`` registers
and chains 0 to 14 the ``clk`` registers, so no chain mixes clocks. No chain
ends on the first stage of a synchronizer.

======================== =========== ========== =================================
chains                   clock       flops      source
======================== =========== ========== =================================
0 to 3, 5 to 8, 10 to 13 ``clk``     879 each   chain list, release 3.0 hand-off
4, 9, 14                 ``clk``     880 each   chain list, release 3.0 hand-off
15                       ``cfg_clk`` 161        chain list, release 3.0 hand-off
======================== =========== ========== =================================

Scan shift uses the shift mode, with ``scan_en`` and ``test_mode`` at 1
and both clocks at 25 MHz (40 ns), against the shift budgets of the port
timing table. ``test_mode`` opens the clock gates and bypasses the reset
synchronizers. ``scan_out[k]`` repeats ``scan_in[k]`` delayed by as many
shift cycles as chain k has flops. The scan-shift check of the sign-off run
of release 3.0 shifted all 16 chains of the final netlist in this way, with
both resets released, and passed.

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
reset slack is 0.0005 to 0.0008 ns below the block's at both corners.
Against the chip's clock at the model's clock pin, these arcs are
pessimistic by that latency (about 1.82 ns slow for ``clk``).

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

On the release 3.0 hand-off the check failed on one of its 394 port checks
at the slow corner, where the model gives the hold check of ``soft_ready``
0.6310 ns of slack against the block's 0.6511 ns, which is outside the
tolerance, and behind the driver by the same 0.020 ns. The model errs on the
safe side there, since its slack is the smaller. The model writer gives the
paths into ``u_traceback/queue_count[0]`` 0.014 to 0.020 ns less delay than
the timer reports for them (runs/soft_ready_model.rst), so the chip sees up
to 0.020 ns less hold slack on ``soft_ready`` than the block has. No model
slack exceeded the block's by more than 0.0001 ns at either corner with bare
inputs, or by more than 0.0008 ns behind the driver.

======================= ====== ======== ================================================
comparison              corner result   detail
======================= ====== ======== ================================================
abstract against DEF           pass     size equal to the die, 212 pins with equal
                                        layers and rectangles, 35 ``VDD`` and 36 ``VSS``
                                        shapes on TopMetal1, none on TopMetal2
functional constraints         pass     no unconstrained endpoint besides the eight
                                        unused inputs
shift constraints              pass     the same
timing model            slow   fail     worst -0.0200 ns (``soft_ready`` hold), next
                                        -0.0030 ns (``reg_addr[6]`` setup)
timing model            fast   pass     worst -0.0083 ns (``soft_ready`` hold), next
                                        -0.0051 ns (``reg_addr[7]`` setup)
inputs behind driver    slow   fail     worst -0.0199 ns (``soft_ready`` hold), others
                                        -0.0036 to +0.0008 ns
inputs behind driver    fast   pass     worst -0.0083 ns (``soft_ready`` hold), others
                                        -0.0056 to +0.0003 ns
======================= ====== ======== ================================================

The differences are model slack less block slack.

The release 3.0 sign-off found the layout clean in DRC, LVS and antenna
checks. Its DRC used the kit's deck without the extra rules, which sign-off
leaves out above 10,000 cells, and did not check density. Its DRC and LVS
treated the SRAMs as black boxes. The same run proved the final netlist
equal to the synthesis netlist register by register (13,349 registers).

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
state-metric loop          slow   +0.120           +0.538           loop report, release 3.0 hand-off
survivor to branch metric  slow   +0.260           +0.719           loop report, release 3.0 hand-off
state-metric loop          fast   +3.770           +0.166           loop report, release 3.0 hand-off
survivor to branch metric  fast   +3.770           +0.246           loop report, release 3.0 hand-off
========================== ====== ================ ================ ====================================

No exception of the constraints touches a loop path (loop report, release
3.0 hand-off).
