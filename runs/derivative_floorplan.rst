Floorplan options of the 4-state derivative
===========================================

Both floorplan options of the derivative were taken through the flow with
the first synthesis of the whole block at 4 states (163,079 cells, before the
prefilter's pipelines were deepened), each in a build folder of its own with
five threads, on the provisional core of 2,733.12 by 1,821.96 um. Option east
stacks T0/T1 at mid-east, option west stacks I0/I1 at mid-west; F stands in
the north-west in both.

Option east did not get through placement. After the timing repair the
detailed placement left 58 cells overlapping (the placement check failed),
and the worst path at that point was the read of I0 (macro clock to its read
register, -0.730 ns, which asks for a period of 7.140 ns): with T0/T1 in the
stack the row of I0, W0 sits far west and the read registers of I0 were
pulled away from the macro by the logic they feed. The cause of the overlaps
was not traced further, because option west met every criterion.

Option west placed at 61.68% utilization with the worst setup slack at
+0.047 ns (placement estimates, ideal clocks). Its global route left 57 gcell
edges over the adjusted capacity by 71 tracks in all, every one with free
physical tracks, so there was no overflow. The loop report at placement gave:

=========================== ========== ============ ========== =========
loop, slow corner           slack (ns) arrival (ns) cell (ns)  wire (ns)
=========================== ========== ============ ========== =========
state metric loop           +0.289     5.564        5.515      0.050
survivor to branch metric   +0.289     5.564        5.515      0.050
=========================== ========== ============ ========== =========

The state units sit together in their region, so the loop's wire share is
under 1%. Option west was taken.

The same trial was carried on to the end of the flow. After the repair on
sign-off's extraction the worst setup slack was -0.015 ns on one endpoint,
the recovery of ``u_trellis/read_control`` from the ``rst_n`` port through its
buffer tree, with hold at +0.098 ns at the fast corner; detailed routing left
no DRC violation, and the floorplan check passed on the final DEF (utilization
62.59%, 15 chains of 1,009 to 1,010 flops on clk and the cfg_clk chain of
161).

Not checked in this trial: sign-off, and the option east's overlaps.
