Full passes of the 4-state derivative
=====================================

The derivative's RTL (commit 6622e1a) went through the whole flow twice with
eight threads: first on the provisional core of 2,733.12 by 1,821.96 um taken
from synthesis, then on the outline fixed from that pass's placement (commit
0e6b602). Both passes used option west of the floorplan.

First pass
----------

Synthesis gave 162,989 cells and 15,299 registers, 2,741,463 um2 with the
SRAMs, and its layout estimate missed the clock by 0.08 ns (the prefilter's
and whitener's pipelines had been deepened after the first synthesis). The
flow ended with one failing endpoint:

::

    final | 0 | 19 | 0 | 0 | 0 | +0.0% | -0.015 | -0.0 | 1 | u_whitener/u_mem_w0/read_data[12]

The read of W0 missed by 15 ps on the flow's own timing of sign-off's
extraction. The sign-off command's timing check of that layout
(``signoff run --only slack``) passed all 39 items, with setup +0.028 ns and
hold +0.109 ns, so the miss was the flow's margin and not the design's.
Placement sat at 60.46% of the provisional core, under the 62% of the rule.

Freeze and outline
------------------

The RTL was frozen with 6622e1a. The placed cell area of that pass, 3,010,595
um2 with every flop a scan flop and the SRAMs included, gives at 62% a core
of 4,855,798 um2, which on the site and row grid is 5,623 sites by 476 rows,
2,699.04 by 1,799.28 um (61.99%), and with the supply ring's margins a die of
2,739.36 by 1,844.64 um, 5,053,133 um2. This die area is a goal of
signoff/mignonette_eq.toml, and the state units' region is sized from the
netlist (41,731 cells, a 908.74 um square).

Second pass
-----------

================ ========== ========== ========== ============ =========
stage            WNS (ns)   TNS (ns)   hold (ns)  utilization  cells
================ ========== ========== ========== ============ =========
placement        +0.029     0.0        ideal      62.07%       176,399
clock tree       -0.026     -0.055     +0.051     63.35%       179,045
routing          +0.092     0.0        +0.061     63.55%       179,730
final            +0.052     0.0        +0.090     63.66%       180,467
================ ========== ========== ========== ============ =========

Global routing left 21 gcell edges over the adjusted capacity by 27 tracks,
all with free physical tracks, and detailed routing no DRC violation. On the
final layout the floorplan check passed (62.1% at placement, every macro on
its edge and orientation, 15 clk chains of 1,009 or 1,010 flops and the
cfg_clk chain of 161), the flow gate passed, the early constraint check
passed (constrained 19, exceptions 3, sdc 23 items), and both equivalences
were proved (final netlist against the synthesis netlist register by
register, synthesis netlist against the RTL).

On the flow's slow and fast extraction of the final layout, the loop report
gives the state metric loop at +0.052 ns and the survivor path at +0.122 ns
at the slow corner (cell delay 5.5 to 5.8 ns, wire 0.03 to 0.10 ns), and no
exception touches either; the clock report gives insertion between 2.343 and
2.564 ns and a skew of 0.221 ns at the slow corner. On placement estimates
alone the same final DEF reads -0.190 ns for the loop and 3.293 ns of
insertion, so these two reports must be read with extracted wires, as the
own checks of ``make signoff`` do.

Open
----

The mutant check on this RTL caught 23 of 30 in all (76.7%, bar 85%) and 17
of 20 in control; the survivors stand in signoff/pending with their numbers.
