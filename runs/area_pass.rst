Pass of the area revision
=========================

The RTL of the area revision was frozen at commit 71f2015 once it passed the
locked testbench bit-exact and its placement on a provisional core met the
clock within 5% (runs/synthesis.rst gives the cell counts). This record
covers the outline, the first full flow on it, the fault that flow showed
and the floorplan change that closed it.

Outline
-------

A provisional core of 2,574.24 by 1,716.12 um, the outline that the
floorplan check's rule gave for the netlist of c69b1d1, took the frozen
netlist to placement at -0.063 ns (59.68% utilization). On that placement
the rule (every flop at the area of ``sg13g2_sdfrbp_1``, the SRAMs included,
62%, 3:2 on the site and row grid) gives 2,708,469 um2 and a core of
2,562.72 by 1,708.56 um, 5,339 sites by 452 rows. With the ring margins the
die is 2,603.04 by 1,753.92 um (4,565,524 um2, against 5,053,133 for release
2.0). It is ``core_size`` in flow/mignonette_eq/setup.tcl and the die-area
goal in signoff/mignonette_eq.toml.

The floorplan keeps option west: I0 and I1 stacked at mid-west, W0 and T0 in
the north row, W1 and T1 in the south row, F in the north-west at 25% of the
core width. The factorizer, which now also runs the prefilter's jobs, placed
its cells around (848, 856) um, between F and the W row macros, without a
region of its own. The state units' region, 906.68 um square at the netlist's
mean cell area, is centred at (1,711.56, 876.96) um and stands 164.94 um
clear of F's keep-out and 264.98 um of the row macros'.

First flow on the outline
-------------------------

The flow (``make flow THREADS=8``) ended at the final repair on sign-off's
extraction with setup -0.021 ns and hold +0.084 ns, no DRC. All three
failing paths ran from W0 to its read registers:

::

   5.55    7.90 ^ u_whitener/u_mem_w0/macro/A_DOUT[16] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.19    8.09 ^ rebuffer24129/X (sg13g2_buf_8)
   0.06    8.15 v rebuffer3876/Y (sg13g2_inv_8)
   0.07    8.22 ^ rebuffer3877/Y (sg13g2_inv_8)
   0.01    8.23 ^ u_whitener/u_mem_w0/read_data[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          -0.02   slack (VIOLATED)

The register stood at x = 1,679.52 um, 573 um east of its pin and 171 um
past W0's east edge. The wrapper registers are placed before global
placement in the rows on the pin side of their macro, each within 30 um of
its pin for the first six rows and anywhere along the row after that. F's
keep-out reached up to the north row's keep-out line and covered the rows
under W0's western 372 um, so W0's 123 registers needed 7 rows, and 18 of its
48 read registers landed 100 to 570 um east of their pins. In release 2.0
the overlap was 316 um and the read path closed.

Fix
---

F now stands eight rows (30.24 um) below the north row's keep-out
(``island_rows_below`` in the setup, used by flow/floorplan.tcl), which
leaves whole rows under W0 for its registers. W0's registers then fit in 5
rows within reach of their pins, as W1's do. F's keep-out stays clear of the
stack and of the state units' region.

======================================= ================ ================
figure                                  F at the line    F 8 rows lower
======================================= ================ ================
W0's register rows                      7                5
placement, setup (ideal clocks)         -0.063 ns        +0.329 ns
clock tree, setup / hold                -0.151 / +0.050  +0.183 / +0.050
routing, setup / hold                   +0.004 / +0.063  +0.184 / +0.060
final repair, setup                     -0.021 ns        +0.070 ns
final repair, hold (worse corner)       +0.084 ns        +0.085 ns
router DRC                              0                0
======================================= ================ ================

With F lower, global routing left 43 gcell edges over the
adjusted capacity by 56 tracks, all with free physical tracks. Utilization at
placement is 60.59% (band 57% to 67%).

On the final layout the floorplan check and the flow gate pass, both
equivalence checks end EQUIVALENT (the final netlist register by register
against synthesis, and the RTL against synthesis with registers free), and
sign-off's early check on the placed DEF passes. On the flow's own
extraction the loop report gives +0.120 ns for the state-metric loop and
+0.260 ns for the survivor path at the slow corner (+3.770 ns at the fast),
with no exception on either, and the clock report an insertion of 1.898 to
2.133 ns and a skew of 0.235 ns. The whole sign-off is recorded with the
release.

First whole sign-off
--------------------

The whole sign-off (``make signoff``) of commit bd9037e, from a fresh clone
with the locked limits copied in and an empty build folder, ended SIGNOFF
FAIL with 26 checks passed and three failed:

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_rst_n, rst_n
   ERROR coverage     1 of 2 items passed
           error run: the bench does not build: tests/unit_checks.sv:229:29: Unknown $display-like format code: '%+'
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The placement's setup repair had taken the port buffers of ``rst_n`` and
``cfg_rst_n`` away to speed their recovery paths, so each port drove an
inverter and an and2 in ``u_registers`` directly. The final stage now puts a
buffer back between every input port and its logic where one is missing
(flow/port_buffers.tcl): ``rst_n``, ``cfg_rst_n``, ``scan_in[11]`` and
``scan_in[12]``. The final repair keeps setup at +0.070 ns and hold at
+0.085 ns with no DRC, and the electrical check then passed 19 of 19. The
first names of these buffers carried the bus bit in brackets
(``port_buffer_scan_in[11]``), which sign-off's power and IR runs could not
match between its parasitics and the layout; named ``port_buffer_scan_in_11``
they passed (44.4 mW). The
further bench's checkers used a print format that the coverage build's
compiler does not read; printed as pairs, the coverage check passed (98.1%
of lines and 96.9% of branches by the locked testbench alone).

The new survivor 0 of the mutant draw clears the lowest bit of the
imaginary parts of e_148 and e_149 (rtl/prefilter.v:438). The locked
testbench's sets never turn a soft value on that bit. The case set
``edge_bits``, which the case generator draws so that the last soft value of
each of its three bursts changes with that bit, makes the further bench
catch it at the ports, and the mutant check gives 26 of 30 (86.7%) with the
further bench. Survivor 25 (the root unit's operand registers reloading in
every idle cycle) changes no port value for any input, because the registers
that differ are loaded again on the start cycle before they are read, but
the check's proof does not decide it within its time. By the locked
testbench alone the draw stays at 25 of 30, which is what binds at a
release.
