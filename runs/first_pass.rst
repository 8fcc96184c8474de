First pass to GDS
=================

The full flow ran from synthesis to the merged GDS on commit 0700f25
(``make flow THREADS=8``), with the clock gates moved to the centroid of their
registers before the tree and the repair stage on the routed design. Every
stage completed. Detailed routing ended with no violation, and antenna repair
left none. Timing did not close.

=========== ======== ========== ========= ========= =========== =========
stage       WNS (ns) TNS (ns)   hold slow hold fast cells       util
=========== ======== ========== ========= ========= =========== =========
synthesis   (est.)              ..        ..        163,916
placement   -1.031   -701.1     ideal     ideal     191,350     66.5%
clock tree  -1.999   -563.7     +0.144    +0.051    203,752     68.1%
route       -3.106   -2011.0    +0.101    -0.387    214,756     71.9%
eco         -2.601   -1275.1    +0.025    +0.050    214,821     71.9%
=========== ======== ========== ========= ========= =========== =========

Slack is at the slow corner with 5% OCV and 190 ps uncertainty, from the
stage reports (placement estimates before routing, global-route estimates
after it, extraction after the repair stage).

Placement
---------

The worst paths were the two trellis paths. The loop report on the placed
DEF gave:

::

    state metric loop, slow corner   -1.017 ns  35 cells, 6.64 ns cell, 0.23 ns wire
      u_state[0].unit/metric[1] -> u_state[0].unit/branch[91]
    survivor to branch metric        -1.007 ns  41 cells
      u_state[2].unit/tail[0] -> u_state[5].unit/branch[55]

The survivor path started at the ``tail`` registers, went through the
eight-way select by the one-hot ``newest`` register of the picking unit
(0.79 ns and 0.71 ns on two cells driving the wire across the trellis region)
and then through the adder of the branch metric. The tail is now picked by the
winner at the end of the step that decides it and registered as the
``partial`` (commit 69e7e50), which is the same value a step later and takes
the select and its long wire out of the path. The bench passes bit for bit
after the change.

The metric loop spent 3 ns in the candidate add and compare, which synthesis
had built as a ripple chain of 12 ``a22oi``/``o21ai`` levels because its own
estimate met the clock, and 2 ns in the winner's fan-out to the select. The
synthesis constraints now aim 0.7 ns inside the clock (constraints/synth.sdc),
the delay that placement added on this loop. A trial synthesis with that
margin gave 172,234 cells against 163,916 and moved the worst estimated path
from the loop to the matched filter.

Clock tree
----------

The own clock report on the tree (placement estimates, no derates):

::

    clock     sinks  earliest    latest      mean      skew
    clk       12710     2.901     4.518     3.532     1.617

The latest sinks are the state units. Each had one clock gate for about 370
registers, so behind the gate (0.44 to 0.66 ns on ``sg13g2_slgcp_1``) the tree
built four more levels. The tree builder placed the gates at the depth of the
free leaves and could not balance them, and hold repair after routing then put
delay cells on loop paths between units. Each state unit now has seven gates,
one for each group of about fifty registers, so a gated branch is one level of
leaf buffers. Every SRAM is clocked 0.2 to 0.44 ns before its registers, over
the 0.2 ns target.

Routing
-------

Global routing left 15,910 tracks over the adjusted capacity (Metal2 at
0.65, Metal3 at 0.5) on 13,067 gcell edges, with free tracks on all of them,
and detailed routing finished with no violation. The repair stage on the
extracted design took the WNS from -3.106 to -2.601 ns and stopped on its
area price (RSZ-9933).

Not run on this pass: the sign-off command, equivalence and the scan-shift
simulation.
