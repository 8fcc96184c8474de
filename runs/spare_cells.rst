Spare cells in release 4.0's outline
====================================

Release 4.1 places release 4.0's frozen RTL (dee8ef5) again in release 4.0's
outline, with islands of spare cells added by flow/spare_cells.tcl after the
first global placement (Specification, Spare cells). The flow was run with
``make flow THREADS=8`` and the timing judged by ``signoff run --only
slack,electrical,clocks``.

First attempts
--------------

The first insertion stopped in the script: the router's database takes the
placement status FIRM for a fixed cell and refuses FIXED, which the DEF then
writes as FIXED. The second placed all 216 grid points but failed
``check_placement`` with 362 overlaps and 2,902 padding faults. The islands
had been kept clear of the macros and their keep-outs, but not of the SRAM
wrappers' registers, which sram_registers.tcl fixes beside the macro pins
before the first placement, and the island's cells stood one site apart
where the placement padding asks for one site on each side. With the fixed
registers among the keep-outs and two sites between spares, 189 islands
were placed, 8 of them moved off their grid point, and 27 grid points
inside the macro rows and the I0/I1 stack have none.

A first complete pass ended at +0.138 ns in the router's timer and +0.197
ns at sign-off. In it one island of the register block had its flop on
``clk``, the clock of the nearest register, where the specification asks
for ``cfg_clk``. With that rule written into the script the flop moved to
chain 15 (163 flops), and every later pass gave the same final DEF (sha256
140d385c...), also after the floorplan check's settings changed the flow's
input hash, and so did the fresh clone of release 4.1.

Result
------

The spares add 2,989 cells (1,929 gates, 114 flops, 719 ties and 227
diodes), 34,143 um2, and the layout ends with 3,406 more cells
than release 4.0's, the rest buffers of the repairs around the islands.

======================== ================== ==================
figure                   release 4.0        spare layout
======================== ================== ==================
placement WNS            +0.330 ns (q)      +0.330 ns
clock tree WNS / hold    +0.173 / +0.050 ns +0.189 / +0.050 ns
routing WNS / hold       +0.179 / +0.053 ns +0.134 / +0.057 ns
final WNS / hold         +0.079 / +0.085 ns +0.182 / +0.097 ns
sign-off setup           +0.162 ns          +0.199 ns
sign-off hold            +0.091 ns          +0.108 ns
sign-off clock latency   2.221 ns           2.146 ns
sign-off clock skew      0.234 ns           0.236 ns
cells, final             159,995            163,401
cell area, final         2.93 mm2           2.98 mm2
utilization, final       (not recorded)     62.89%
chains 0 to 14 / 15      1,018-1,019 / 161  1,025-1,026 / 163
======================== ================== ==================

Release 4.0's placement row (q) is its provisional core. The sign-off rows
of the spare layout are the partial run above, not the whole sign-off. The
floorplan check passes on the placed and the final layout, with the 114
spare flops in its count of scan flops in chains, and every placed cell
within 155.4 um of an island's centre.

Not checked here: power, IR drop and the views, which the whole sign-off
of release 4.1 gives (runs/release_4.1.rst).
