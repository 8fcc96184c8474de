Release 4.0: RTL freeze and outline
===================================

Release 4.0's RTL was frozen at commit dee8ef5: six end rows of their own
factor, the engine's end stream on a second root unit, the complex
multiply-accumulate in three products and root units of 18 cycles. The
flow's synthesis gives 142,167 cells (runs/synthesis.rst), 5,833 under the
revision's limit of 148,000, and its estimate misses the clock by 0.14 ns on
ingest's sample index to ``sample_ready``, the path family that release 3.0
missed by 0.09 ns at synthesis and met after placement.

Outline
-------

The frozen RTL was placed on a provisional core of 2,636.64 by 1,757.70 um,
release 3.0's core grown by the cell count. Scan flops, clock gates, 5% OCV
and 190 ps of uncertainty are in at placement, and the worst setup slack at
the slow corner was +0.330 ns. The floorplan check gave the outline rule for
that placement::

    utilization 61.5% (band 57% to 67%)
    area 2931487 um2 with every flop a sg13g2_sdfrbp_1: 63% of this core, core at 62% 2664.96 x 1776.60 um

The fixed outline is that core, 5,552 sites by 470 rows, and a die of
2,705.28 by 1,821.96 um (4,928,912 um2) with the ring's margins. It is the
die-area goal in signoff/mignonette_eq.toml until the locked limits take it.
The macro arrangement of release 3.0 stays (option west: I0/I1 stacked at
mid-west, F in the north-west eight rows below the north row's keep-out, W
and T in the rows), derived from the new core by the floorplan script.

Pass on the fixed outline
-------------------------

``make flow THREADS=8`` at 6173de9, then the floorplan check on the placed
and on the final layout:

=============== ========== ========== ========== ======== ===== =========
stage           WNS (ns)   TNS (ns)   hold (ns)  overflow DRC   cells
=============== ========== ========== ========== ======== ===== =========
placement       +0.241     0.0        ideal                     154,274
clock tree      +0.173     0.0        +0.050                    157,830
routing         +0.179     0.0        +0.053     0        0     158,438
final           +0.079     0.0        +0.085     0        0     159,995
=============== ========== ========== ========== ======== ===== =========

::

    utilization 60.2% (band 57% to 67%)
    region u_trellis/u_state: 37289 cells of 12.37 um2, centre (1779.03, 910.98), 876.77 um square
      clear of u_factorizer/u_mem_f/macro   by   221.93 um
    chain 0: 1018 flops ... chain 15: 161 flops
    check_floorplan: passed

The state-metric loop and the survivor path at placement, by the loop report
on the placed DEF (placement estimates, ideal clocks)::

    state metric loop, slow corner, 936 start and 936 end registers
         slack  arrival   launch     cell     wire  cells  startpoint -> endpoint
         0.415    5.438    0.000    5.417    0.021     35  u_trellis/u_state[0].unit/residual_real[2]$_DFF_P_/Q -> u_trellis/u_state[0].unit/bundle[125]$_DFF_P_/D
    survivor to branch metric, slow corner, 168 start and 760 end registers
      worst setup slack 0.415 ns, worst hold slack 0.760 ns
    state metric loop, fast corner: worst setup slack 3.753 ns, worst hold slack 0.187 ns

Release 3.0's placement had +0.329 ns at placement and +0.070 ns at the
final stage, so the end rows cost nothing at the clock. No sign-off run, no
equivalence proof and no loop or clock report on extracted wires was made
on this layout yet; they belong to the release's closure.
