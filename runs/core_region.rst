Compare-select cores in their own region (not adopted)
======================================================

On the second pass (commit 84a0ea4) the state-metric loop still missed by
about 1 ns at placement. The worst path ran from a ``metric`` register of one
state unit to the ``partial`` register of another:

::

    0.31 ns  clock to Q
    0.83 ns  buffers and wire of the metric to the eight units
    3.19 ns  candidate add and compare, 22 cells
    1.59 ns  fan-out of the one-hot winner to 124 select gates, 14 buffer levels
    0.79 ns  select and the wire to the register
    slack -1.008 ns

The plan places the eight compare-select cores together in the middle of the
trellis region, but the flow's region held all 71,000 cells of the state units
in one square of 1,205 um, so each core lay among its branch-metric logic. A
trial placement (same floorplan database, 6 threads) found the cores by
netlist traversal, as every cell of the state units that the ``metric`` and
``branch`` registers reach before the next register, and gave them a square
of 869 um (28,501 cells at a density of 0.55) inside a ring of the remaining
42,549 cells.

============================ ============ ============
placement                    one square   core square
============================ ============ ============
WNS, slow corner             -1.008 ns    -1.893 ns
state-metric loop            about -1.0   -1.760 ns
worst path                   loop         survivor to T word register
============================ ============ ============

The loop became worse, with 7.47 ns of cell delay in 31 cells: the cores
take in the 384 option bits of each unit from the ring, and the buffers on
those wide buses filled the square. The T word registers, which sit outside
the state units, also moved further from the survivors. The region script was
not kept. The loop needs a shorter logic depth in the RTL, not a tighter
placement.
