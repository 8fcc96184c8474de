Hand-off views of the 4-state derivative
========================================

``make handoff THREADS=8`` wrote the hand-off views of the derivative's final
layout, and ``make check-views`` compared them with that layout. The layout
is the one that the flow makes from commits 0e6b602 to 47c002c, which share
the RTL, constraints and flow scripts. The same layout was judged by the whole
sign-off run of 79de4ed (runs/derivative_signoff.rst). Each timing model was
written in a session of its own, with only its corner loaded.

The views check passed:

::

   abstract: macro 2739.360 x 1844.640 um, die 2739.360 x 1844.640 um
   pins: 212 in the DEF, 212 in the abstract, 212 with equal layers and rectangles
   supply VDD: 37 shapes on TopMetal1
   supply VSS: 38 shapes on TopMetal1
   model slow: tolerance 0.010 ns on the slack of 392 port checks (model less block, ns)
     input  setup 113 ports: -0.0025 to +0.0000, worst at reg_addr[0]
     output hold   83 ports: -0.0028 to +0.0000, worst at soft_data[1]
   model fast: tolerance 0.010 ns on the slack of 392 port checks (model less block, ns)
     input  setup 113 ports: -0.0049 to +0.0000, worst at reg_addr[0]
   check views: pass

Both constraint views read without a warning. Their only unconstrained
inputs are ``rst_n`` and ``cfg_rst_n``, which the constraints bound by a
maximum delay instead of an input delay, and ``reg_wdata[31:24]``, which
drive nothing.

The reports of the hand-off read the final DEF with sign-off's parasitics:

=============================== ============ ============
figure                          slow         fast
=============================== ============ ============
clk insertion, earliest         2.343 ns     0.981 ns
clk insertion, latest           2.564 ns     1.085 ns
clk skew                        0.221 ns     0.105 ns
cfg_clk skew                    0.011 ns     0.008 ns
state-metric loop, setup slack  +0.052 ns    +3.720 ns
survivor path, setup slack      +0.122 ns    +3.720 ns
state-metric loop, hold slack   +0.504 ns    +0.166 ns
survivor path, hold slack       +0.601 ns    +0.209 ns
=============================== ============ ============

Not done: the views were not read into a chip-level run, and the GDS was not
checked again beyond the sign-off run's DRC and LVS of the same layout, which
used the kit's deck without its extra rules and treated the SRAMs as black
boxes.
