Reset arcs of the timing models
===============================

The block bounds ``rst_n`` and ``cfg_rst_n`` by a maximum delay of 6.0 ns to
the registers, without clock latency. The model writer turns each reset into
setup arcs against ``clk`` and ``cfg_clk``, and an arc of that kind counts
from the model's clock pin, so it takes off the capture latency of the
register at its end. Under the same 6.0 ns bound a chip-level run then gives
the reset as much more slack as that latency. The views check left the
resets out, so the hand-off of 47c002c passed with both models 0.42 ns
(slow) and 0.19 ns (fast) looser than the block on the resets.

Fix
---

The hand-off session now writes the model, and then, for each reset and
each clock, finds the register with the least slack from that reset and
reports its early clock arrival at the clock transitions of the model's
tables (flow/handoff.tcl). flow/reset_arcs.py adds that latency back to each
row of those setup arcs. The model's slack on a reset is then at most the
slack of the register that sets the block's figure, because the arc the
writer kept is at least as tight as that register's own path. The views
check (scripts/check_views.tcl) now compares the resets with the block like
every other timed port, within the same 0.010 ns.

Both runs below read the routed layout of the derivative (the flow of commit
6622e1a onwards, which the release build repeats) with the hand-off parasitics.

Before the fix, ``make check-views`` with the extended check on the models
written as before:

::

   bound rst_n      setup model   5.5899 block   5.1677 difference +0.4222
   bound cfg_rst_n  setup model   5.5825 block   5.1607 difference +0.4219
   FAIL port cfg_rst_n setup: model slack 5.5825 ns, block 5.1607 ns, off by +0.4219 ns
   FAIL port rst_n setup: model slack 5.5899 ns, block 5.1677 ns, off by +0.4222 ns
   model_slow: fail
   bound rst_n      setup model   5.8512 block   5.6634 difference +0.1878
   bound cfg_rst_n  setup model   5.8470 block   5.6595 difference +0.1875
   model_fast: fail
   check views: fail

After the fix, on models written by the new hand-off steps:

::

   reset_arcs: cfg_rst_n to cfg_clk: latency 0.34398 ns added at 0 ns
   reset_arcs: cfg_rst_n to clk: latency 2.18543 ns added at 0 ns
   model slow: tolerance 0.010 ns on the slack of 394 port checks (model less block, ns)
     bound cfg_rst_n  setup model   5.1537 block   5.1607 difference -0.0070
     bound rst_n      setup model   5.1611 block   5.1677 difference -0.0066
   model fast: tolerance 0.010 ns on the slack of 394 port checks (model less block, ns)
     bound cfg_rst_n  setup model   5.6588 block   5.6595 difference -0.0007
     bound rst_n      setup model   5.6630 block   5.6634 difference -0.0005
   check views: pass

====================  =========  =========  ==========  ==========
reset slack (ns)      block      model      model       model
                                 before     after       after less block
====================  =========  =========  ==========  ==========
``rst_n``, slow       5.1677     5.5899     5.1611      -0.0066
``cfg_rst_n``, slow   5.1607     5.5825     5.1537      -0.0070
``rst_n``, fast       5.6634     5.8512     5.6630      -0.0005
``cfg_rst_n``, fast   5.6595     5.8470     5.6588      -0.0007
====================  =========  =========  ==========  ==========

The worst reset paths end on the ``clk``-side synchronizer of the
configuration link (``u_registers/u_reset_link``), whose clock arrives 2.19
ns (slow) after the clock pin. With the latency added, the arcs to ``clk``
are the tighter ones, where before the fix the arcs to ``cfg_clk`` set the
models' figures.

Not covered: the check compares the models at 0 ns input transitions only.
At other clock transitions the added latency is that of the same register,
measured at the table's own transitions, and was not compared with the
block. Paths from the resets that end on multiplexer inputs without a
capture clock have no arc in the models, and none of them sets a port's
figure (their least slack is 5.396 ns at the slow corner).
