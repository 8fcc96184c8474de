First synthesis
===============

The full RTL at 8 states was synthesized flat at the slow corner
(1.08 V, 125 C) with the technology LEF read, every register kept and the
clock at 6.41 ns. The first run (commit ab965cf with the first trellis) gave
160,524 cells and missed the clock by 1.15 ns by the tool's layout estimate,
on a path inside the trellis matched filter (``taps`` to ``partial``). The
matched filter was pipelined further and the state units reworked, which gave
the counts below (flow synthesis of commit d483a9c).

=============== ========= =========
unit            cells     share
=============== ========= =========
u_trellis       93,892    63%
u_whitener      24,721    17%
u_estimator     13,609    9%
u_factorizer    12,566    8%
u_traceback     2,243     2%
u_registers     1,059     1%
u_ingest        842       1%
top             63
total           148,995
=============== ========= =========

Registers number 12,207. The area is 2.48 mm2 with the SRAMs (0.565 mm2).

Decision
--------

The count is 42% over the requirements' 105,000. The trellis alone is 94,000
cells: each state unit computes 64 saturated branch metrics a step (about
7,800 cells a unit) and the matched filter forms twelve complex products a
step (about 26,000 cells). The requirements' figure for 4 states, about 40% of
the cells fewer, would give about 89,000, which is nearer 105,000. Only the
8-state trellis is implemented, so ``TRELLIS_STATES`` stays 8, the planned
size in the specification is corrected to 150,000, and the 4-state trellis is
listed as open (signoff/pending, ``trellis_states``). The size check allows
210,000 cells.

Not checked here: timing with wires (see placement.rst).

The 4-state derivative
----------------------

The first synthesis of the whole block at 4 states, with the direct metric in
its residual form and the prefilter, ran on the integrated RTL before the
prefilter's and the whitener's pipelines were deepened for timing (flow
synthesis, the same settings as above). The RTL that landed was synthesized
again; its figures are in the runs table.

=============== ========= ========= =====================
unit            cells     share     release 1.0 (172,097)
=============== ========= ========= =====================
u_prefilter     61,113    37%       none
u_trellis       41,417    25%       115,129
u_whitener      30,241    19%       26,226
u_estimator     13,757    8%        14,006
u_factorizer    12,424    8%        13,095
u_traceback     2,057     1%        2,263
u_registers     1,059     1%        1,062
u_ingest        847       1%        854
top             164
total           163,079
=============== ========= ========= =====================

Registers number 14,423, and the area is 2,713,551 um2 with the SRAMs.
Synthesis's layout estimate missed the clock by 0.69 ns, on a path in the
prefilter's recursion.

The 4-state trellis takes 41,417 cells, near the 46,000 that the plan
expected and 36% of the 8-state trellis of release 1.0. The block as a whole
is 5% smaller than release 1.0, because the prefilter, which the 8-state
design did not have, takes 61,113 cells for its matched filter at the
whitener's rate, its recursion of six complex products a sample and its
Cholesky engine, where the plan had estimated 10,000 to 20,000. The block is
therefore still off the requirements' 105,000; the specification corrects the
planned size to about 165,000 with this reason, and nothing was padded or
cut. The first RTL of the derivative, at wider formats and with the expanded
metric, was far larger (runs/derivative_trial.rst).

Prefilter and whitener by sub-block
-----------------------------------

The flow synthesis of the derivative's RTL (commit 6622e1a,
build/synth/mignonette_eq.v, 162,989 cells) flattens each unit, and inside a
unit only the registers, clock gates and SRAMs keep their RTL names. The cells
of u_prefilter and u_whitener were therefore counted by cone. A register,
clock gate or SRAM belongs to the row whose names it falls under. A
combinational cell belongs to the rows whose registers, SRAMs or unit outputs
it reaches before the next register. A cell that reaches several rows goes to
the datapath row among them, or, where none is a datapath row, to the table
among them, and is otherwise counted as shared. This rule places 2,247 of the
prefilter's cells and 349 of the whitener's, and leaves 1,306 and 105 shared.
The cones of the control registers and of the unit's outputs are counted under
control and muxes. Area is the cell area of the slow Liberty.

The tables are written by scripts/cells_by_block.py, which reads
build/synth by default. It compares the netlist as read with the cell count and
area that synthesis reports, and each unit's rows with the unit's count in
cells_by_unit.txt, and it stops on a register that no row names, a row that
names no register, and a cell that drives nothing. The rows add up to 55,654
and 31,489 cells, the units' totals. A netlist without the prefilter's cells
failed with ``107334 cells read, synthesis reports 162989``, and one with a
register renamed failed with ``u_prefilter/spare[5]$_DFFE_PP_ matches no
sub-block, or more than one``.

A second synthesis, with reciprocal_sqrt and complex_multiplier kept as modules
and the same script and settings otherwise (165,060 cells), shows how close the
cones come to the module boundaries. There they put 1,381 of the 1,384 cells of
u_reciprocal_sqrt in its row (3 shared) and all 7,143 cells of u_multiplier_x
and u_multiplier_y in theirs, with one cell more. In the flow netlist the same
rows hold 1,327 and 6,949 cells, as synthesis optimizes across the boundaries
of a module that it flattens.

================================ ======= ===== ========== ======================================================
sub-block                        cells   share area (um2) registers
================================ ======= ===== ========== ======================================================
matched filter, taps 3 to 5        5,779   10%     75,415 ``tap_z``, ``tap_g``, ``z_sum``, ``g_sum``,
                                                          ``g_difference``, ``shared_product``,
                                                          ``imag_cross_product``, ``real_cross_product``,
                                                          ``product_real``, ``product_imag``
matched filter, window and sum     2,443    4%     39,097 ``window``, ``tap_sum_*``, ``partial_*``,
                                                          ``stream_write_data``
recursion, pair and near units    18,183   33%    213,969 ``pair_*``, ``near_*``, ``slot_partial_*``,
                                                          ``history_*``
engine, multiply-accumulate       15,426   28%    173,548 ``operand_a_*``, ``low_b_*``, ``part_b_*``,
                                                          ``fetched_b``, ``engine_*``, ``high_*``,
                                                          ``result_real``, ``result_imag``,
                                                          ``result_shift_held``, ``column_*``, ``pivot``,
                                                          ``last_pivot``, ``load_diagonal``, ``shift_held``
engine, entries                    3,443    6%     67,886 ``entries``, ``y_value``
reciprocal square root             1,327    2%     18,078 ``u_reciprocal_sqrt/*``
tables, Y edges                    1,659    3%     34,080 ``left_edge_*``, ``right_edge_*``
tables, phi and rotated            1,280    2%     21,830 ``burst_taps``
tables, beta                         598    1%     11,155 ``beta_*``
tables, edge terms and tail pair   2,731    5%     45,551 ``burst_edge``, ``edge_real``, ``edge_imag``,
                                                          ``cross_*``, ``diagonal_*``, ``u_148``, ``u_149``
registers                            255   <1%     12,523 ``event_*``, ``product?_*``, ``flush_*``,
                                                          ``stream_write_address``, ``stream_write_request``,
                                                          ``stream_done``, ``fetched``, ``tag``, ``burst_tag``,
                                                          ``burst_valid``, ``filter_*``, ``state``,
                                                          ``samples_seen``, ``tick``, ``pc``, ``instruction``,
                                                          ``stage_*``, ``y_valid``, ``entry_valid``,
                                                          ``root_row``, ``cholesky_done``, ``edges_done``,
                                                          ``edge_ready``, ``loaded``, ``shifted``,
                                                          ``mac_ready``, ``taps_written``
control and muxes                  1,224    2%     11,417 ``u_clock_gate/*``
shared                             1,306    2%     11,689
u_prefilter                       55,654          736,236
================================ ======= ===== ========== ======================================================

The recursion's pair and near units, twelve real products of 15 or 18 by 13
bits that also form taps 0 to 2 of the matched filter in the front pass, and
the engine's multiply-accumulate, four products of 25 by 14 bits with a 51-bit
rounder, take 33,609 cells, 61% of the prefilter and more than the plan's
estimate for the whole unit. The matched filter's own products of taps 3 to 5
take 10%. Most shared cells are the stream's input selects (``tail_sample``,
``next_window``, ``next_z``), which feed the window, the operands of taps 3 to
5 and the recursion units, and the sum of the pair units' outputs, which the
tap sum and the recursion both take.

================================ ======= ===== ========== ======================================================
sub-block                        cells   share area (um2) registers
================================ ======= ===== ========== ======================================================
complex multipliers                6,949   22%     72,668 ``u_multiplier_x/*``, ``u_multiplier_y/*``
multiplier operands                  321    1%      6,751 ``g_x_*``, ``g_y_*``, ``g_z_*``
third multiplier                   3,337   11%     36,381 ``z_product_?``
accumulation                       2,376    8%     35,939 ``sum_*``, ``hold_*``, ``value_*``
rounding and peak                  3,404   11%     35,151 ``round_*``, ``peak_bits``, ``tap_shift``
tap cross-products                10,206   32%    108,501 ``cross_real``, ``cross_imag``, ``products_shift``
operand latch                      1,650    5%     19,412 ``current_*``, ``previous_*``
tap tables                         1,780    6%     32,744 ``g_work``, ``cross_taps``
W buffers                            687    2%    202,312 ``u_mem_w0/*``, ``u_mem_w1/*``
registers                            182    1%      8,925 ``token?_*``, ``write_*``, ``z0_*``, ``tag_work``,
                                                          ``state``, ``cycle``, ``raw_buffer``, ``raw_release``,
                                                          ``w_target``, ``w_announced``, ``w_select``,
                                                          ``factor_ready``, ``samples_done``,
                                                          ``products_valid``, ``cross_active``, ``cross_count``
control and muxes                    492    2%      4,372 ``u_clock_gate/*``
shared                               105   <1%        925
u_whitener                        31,489          564,082
================================ ======= ===== ========== ======================================================

The tap cross-products (``cross_real``, ``cross_imag``) are the largest part
of the whitener, larger than the two complex multipliers, because all 24
products of 9 by 9 bits of the six lags are formed in parallel, although the
accumulation runs for only 12 cycles a burst. The W buffers are 687 cells but
202,312 um2, 36% of the whitener's area.

The area revision
-----------------

The revision runs the prefilter's Cholesky, beta, phi, rotated taps and
step-144 tables on the factorizer's multiplier and reciprocal square root,
forms the whitener's tap cross-products on one complex multiply-accumulate,
and narrows the two units' registers to the widths of the specification's
formulas (doc/plan.rst, Size). It was synthesized by the flow, with the same
settings as release 2.0, at each step that landed. The function is unchanged:
every step passed the locked testbench bit-exact, with 1,413 cycles from the
last sample to the last soft value (release 2.0: 1,417).

======================================== ========= ========== ============ ===========
step (commit)                            block     prefilter  factorizer   whitener
======================================== ========= ========== ============ ===========
release 2.0 (7e34722)                    162,989   55,654     12,842       31,489
shared engine, serial cross-products     141,025   33,822     18,438       24,807
(3d3e0fc)
engine table by names, registered unit   138,907   33,832     17,104       (a)
boundaries, shift-first rounder
(c69b1d1)
whitener rounding and tap operands       137,541   34,028     17,486       21,033
(70072f6)
29-bit accumulators, rounder split,      135,304   33,504     16,341       21,070
prefilter widths (71f2015, frozen)
======================================== ========= ========== ============ ===========

(a) Run with a whitener between 3d3e0fc's and 70072f6's; its own count was
not kept.

The counts of one unit move by several hundred cells from one run to the
next when only another unit's RTL changes, because synthesis maps the block
flat. Each figure is that step's whole-block run.

The frozen RTL (commit 71f2015) gives 135,304 cells by unit:

================ ========= ============ ========== ===================
unit             cells     release 2.0  budget     against budget
================ ========= ============ ========== ===================
``u_trellis``    46,065    44,779       44,779     +1,286 (unchanged)
``u_prefilter``  33,504    55,654       33,000     +504
``u_whitener``   21,070    31,489       23,000     -1,930
``u_factorizer`` 16,341    12,842       15,900     +441
``u_estimator``  14,109    14,027       14,027     +82 (unchanged)
``u_traceback``  2,043     2,089        2,089      -46
``u_registers``  1,068     1,061        1,061      +7
``u_ingest``     871       885          900        -29
top              233       163          163        +70
block            135,304   162,989      134,919    +385
================ ========= ============ ========== ===================

The block lies 304 cells over the revision's target of 135,000 and the
prefilter 504 over its 33,000, after three rounds of area work. The trellis,
which the revision does not change, came out 1,286 cells larger than in
release 2.0 from the same RTL. What limits the rest is given in the
specification (Size): the 1,500-cycle latency keeps the recursion's three
complex units (18,342 cells) and the matched filter's own multipliers
(5,661), and the trellis loop keeps the state units. Synthesis's layout
estimate misses the clock by 0.09 ns, on the path from ingest's sample index
to ``sample_ready`` (release 2.0: 0.08 ns, in the prefilter).

The sub-block tables of the frozen netlist follow, written by
scripts/cells_by_block.py with the rows of the revised units, for the
prefilter, the whitener and the factorizer in that order. In the prefilter
the engine's rows are gone, and "engine operand" holds the registers through
which the factorizer reads the table operands. In the factorizer,
"accumulators" holds the two complex accumulators and the pivot sum of the
shared engine, and "multiplier and rounding" its one multiplier and the
rounder of both programs.

================================ ======= ===== ========== ======================================================
sub-block                        cells   share area (um2) registers
================================ ======= ===== ========== ======================================================
matched filter, taps 3 to 5        5,661   17%     74,432 ``tap_z``, ``tap_g``, ``z_sum``, ``g_sum``,
                                                          ``g_difference``, ``shared_product``,
                                                          ``imag_cross_product``, ``real_cross_product``,
                                                          ``product_real``, ``product_imag``
matched filter, window and sum     2,413    7%     38,359 ``window``, ``tap_sum_*``, ``partial_*``,
                                                          ``stream_write_data``
recursion, pair and near units    18,342   55%    214,519 ``pair_*``, ``near_*``, ``slot_partial_*``,
                                                          ``history_*``
tables, Y edges                    1,658    5%     33,882 ``left_edge_*``, ``right_edge_*``
tables, phi and rotated              950    3%     18,470 ``burst_taps``
tables, beta                         619    2%     11,369 ``beta_*``
tables, edge terms                 1,140    3%     19,516 ``burst_edge``, ``u_148``, ``u_149``
registers                            175    1%      8,598 ``event_*``, ``product?_*``, ``flush_*``,
                                                          ``stream_write_address``, ``stream_write_request``,
                                                          ``stream_done``, ``fetched``, ``tag``, ``burst_tag``,
                                                          ``burst_valid``, ``filter_*``, ``state``,
                                                          ``samples_seen``, ``tick``, ``edges_done``,
                                                          ``edge_ready``, ``shifted``, ``shift_held``,
                                                          ``engine_start``, ``engine_filter``
engine operand                       680    2%      7,853 ``operand_real``, ``operand_imag``
control and muxes                    930    3%      8,872 ``u_clock_gate/*``
shared                               936    3%      8,432
u_prefilter                       33,504          444,302
================================ ======= ===== ========== ======================================================

================================ ======= ===== ========== ======================================================
sub-block                        cells   share area (um2) registers
================================ ======= ===== ========== ======================================================
complex multipliers                6,986   33%     73,246 ``u_multiplier_x/*``, ``u_multiplier_y/*``
multiplier operands                  322    2%      6,750 ``g_x_*``, ``g_y_*``, ``g_z_*``
third multiplier                   3,341   16%     36,553 ``z_product_?``
accumulation                       2,027   10%     30,994 ``sum_*``, ``hold_*``, ``value_*``
rounding and peak                  1,511    7%     16,484 ``round_*``, ``peak_bits``, ``tap_shift``
tap cross-products                 3,803   18%     50,678 ``cross_real``, ``cross_imag``, ``products_shift``,
                                                          ``products_cross``, ``s?_*``, ``lead_tap``,
                                                          ``partner_tap``, ``term_*``, ``cross_done*``,
                                                          ``cross_step``
operand latch                        903    4%     13,544 ``current_*``, ``previous_*``, ``earlier_*``
tap tables                           787    4%     15,199 ``g_work``
W buffers                            691    3%    202,255 ``u_mem_w0/*``, ``u_mem_w1/*``
registers                            163    1%      8,000 ``token?_*``, ``write_*``, ``z0_*``, ``tag_work``,
                                                          ``state``, ``cycle``, ``raw_buffer``, ``raw_release``,
                                                          ``w_target``, ``w_announced``, ``w_select``,
                                                          ``factor_ready``, ``samples_done``,
                                                          ``products_valid``, ``cross_active``
control and muxes                    446    2%      3,920 ``u_clock_gate/*``
shared                                90   <1%        708
u_whitener                        21,070          458,331
================================ ======= ===== ========== ======================================================

================================ ======= ===== ========== ======================================================
sub-block                        cells   share area (um2) registers
================================ ======= ===== ========== ======================================================
multiplier and rounding            5,339   33%     61,866 ``multiplier_a``, ``multiplier_b``, ``product``,
                                                          ``pair_sum``, ``round_base``, ``round_up``,
                                                          ``result_real``, ``result_imag``
accumulators                       4,493   27%     53,634 ``accumulator_*``, ``second_*``, ``pivot_sum``,
                                                          ``operand_a``, ``operand_a_fetch``, ``operand_b``,
                                                          ``exponent``
reciprocal square root             1,377    8%     18,599 ``u_reciprocal_sqrt/*``
roots                                500    3%      9,985 ``y_value``
outputs                            2,008   12%     39,137 ``factor_g``, ``factor_taps``, ``factor_tag``, ``tag``
F memory                           1,614   10%     71,647 ``u_mem_f/*``
registers                            224    1%     11,006 ``state``, ``pc``, ``step``, ``word_count``,
                                                          ``engine_pending``, ``engine_done``,
                                                          ``engine_front_done``, ``engine_result_valid``,
                                                          ``output_token``, ``load_*``, ``fetch_*``,
                                                          ``output_index``, ``product_*``, ``issue_*``,
                                                          ``multiply_*``, ``pair_valid``, ``pair_imag``,
                                                          ``pair_scale``, ``pair_dest``, ``pair_amount``,
                                                          ``pair_tag``, ``round_valid``, ``round_imag``,
                                                          ``round_scale``, ``round_dest``, ``round_tag``,
                                                          ``finish_*``, ``y_valid``, ``root_index``,
                                                          ``floored``, ``factor_valid``, ``count_floored``
control and muxes                    341    2%      3,007 ``u_clock_gate/*``
shared                               445    3%      3,798
u_factorizer                      16,341          272,679
================================ ======= ===== ========== ======================================================


Release 4.0
-----------

The frozen RTL of release 4.0 (commit dee8ef5), with six end rows of their
own factor, was synthesized by the flow's synthesis step (``make synth
THREADS=8``) with the same script and settings as release 3.0. It gives
142,167 cells, 15,433 of them registers, and 2,556,455 um2 with the SRAMs.
Synthesis's timing estimate misses the clock by 0.14 ns on ingest's sample
index to ``sample_ready``, the path that release 3.0 missed by 0.09 ns. The
placement of the fixed outline meets the clock with +0.241 ns (runs/README.rst).
The budget is the specification's (Size).

================ ========= ============ ============ ==============
unit             cells     release 3.0  budget 4.0   against budget
================ ========= ============ ============ ==============
u_trellis        45,179    46,065       47,000       -1,821
u_prefilter      33,714    33,504       34,600       -886
u_factorizer     24,994    16,341       25,200       -206
u_whitener       20,500    21,070       21,000       -500
u_estimator      13,679    14,109
u_traceback      2,047     2,043
u_registers      1,059     1,068
u_ingest         868       871
top              127       233
other units      17,780    18,324       18,200       -420
block            142,167   135,304      146,000      -3,833
================ ========= ============ ============ ==============

The block lies 5,833 cells under the 148,000 limit of the revision and
37,167 over the requirements' plan of about 105,000. The factorizer grows by
8,653 cells: the second root unit and the faster first one (3,695 together),
the end chain's accumulators (894), the end program and the two-stream issue
logic, most of which synthesis maps into logic shared with the datapath. The
prefilter holds the end rows' coefficients and the tap turn and write port
and no longer the edge terms or the right Y edges, and the trellis holds the
six end rows' taps and the stage tap registers and no longer the edge
table. The tables below are written by scripts/cells_by_block.py on the
same netlist, each sub-block counted by the registers that it drives.

============================= ======= ===== ==========
sub-block                     cells   share area (um2)
============================= ======= ===== ==========
multiplier and rounding         5,570   22%     66,846
accumulators                    1,584    6%     26,459
end chain accumulators            894    4%     16,215
second products and squares       546    2%      9,251
reciprocal square root          1,856    7%     22,619
end reciprocal square root      1,839    7%     22,412
roots                             504    2%     10,037
end roots                         512    2%     10,127
outputs                         2,014    8%     38,901
F memory                        2,098    8%     76,815
registers                         253    1%     12,449
control and muxes                 756    3%      7,250
shared                          6,568   26%     62,867
u_factorizer                   24,994          382,248
============================= ======= ===== ==========

=================================== ======= ===== ==========
sub-block                           cells   share area (um2)
=================================== ======= ===== ==========
matched filter, taps 3 to                 5            5,548
matched filter, window and sum        2,518    7%     39,345
recursion, pair and near units       19,056   57%    222,021
tables, Y edges                         831    2%     16,997
tables, phi and rotated                 834    2%     16,819
tables, beta                            552    2%     10,859
end rows, beta                          933    3%     44,355
end rows, tap turn and write port     1,466    4%     17,557
registers                               174    1%      8,557
control and muxes                       725    2%      7,443
shared                                1,077    3%      9,859
u_prefilter                          33,714          467,830
=================================== ======= ===== ==========

=================== ======= ===== ==========
sub-block           cells   share area (um2)
=================== ======= ===== ==========
state units          39,472   87%    465,176
tap registers         1,577    3%     24,303
end row taps          1,628    4%     72,409
registers               197   <1%      9,678
control and muxes     2,292    5%     23,792
shared                   13   <1%         94
u_trellis            45,179          595,452
=================== ======= ===== ==========

===================== ======= ===== ==========
sub-block             cells   share area (um2)
===================== ======= ===== ==========
complex multipliers     6,426   31%     68,719
multiplier operands       321    2%      6,827
third multiplier        3,294   16%     36,109
accumulation            2,012   10%     30,915
rounding and peak       1,503    7%     16,533
tap cross-products      3,882   19%     53,090
operand latch             891    4%     13,614
tap tables                789    4%     15,351
W buffers                 692    3%    202,253
registers                 163    1%      8,002
control and muxes         453    2%      4,006
shared                     74   <1%        548
u_whitener             20,500          455,967
===================== ======= ===== ==========

Release 4.2: the register block's reset crossings
-------------------------------------------------

Release 4.2 changes only the register block and its handshake and
synchronizer modules: each reset reaches the other clock domain through
two flip-flops on that domain's clock and clears the crossing registers
there synchronously. The flow's synthesis step (``make synth THREADS=8``,
commit 9593efa) gives 144,462 cells, 15,431 of them registers, and
2,579,272 um2 with the SRAMs. The same step on release 4.1's RTL (commit
15aea07), run again on the same machine, gives 142,167 cells and 2,556,455
um2, as recorded above.

================ ========= ============ ==============
unit             cells     release 4.1  difference
================ ========= ============ ==============
u_trellis        46,903    45,179       +1,724
u_prefilter      33,684    33,714       -30
u_factorizer     24,643    24,994       -351
u_whitener       21,053    20,500       +553
u_estimator      14,058    13,679       +379
u_traceback      2,044     2,047        -3
u_registers      1,089     1,059        +30
u_ingest         871       868          +3
top              117       127          -10
block            144,462   142,167      +2,295
================ ========= ============ ==============

The register block gains 30 cells, the synchronous clears in front of its
crossing registers less two flip-flops (two pairs of synchronizers replace
three reset synchronizers). The other 2,265 cells come from the units whose
RTL is unchanged: synthesis maps the block flat and chooses its operator
architectures by the timing of the whole netlist, so its choices for the
trellis, the whitener and the estimator differ from release 4.1's
(choices.txt of the two runs differ in most of their 429 lines). The block
stays within release 4.0's budget of 146,000 and the limit of 148,000
(signoff/pending, block_cells). Synthesis's own estimate misses the clock by
1.22 ns at ``u_whitener/cross_real[17]`` against 1.33 ns at
``u_prefilter/real_cross_product[5][19]`` for release 4.1's RTL; both are
before any repair, and the layout meets the clock (runs/release_4.2.rst).
