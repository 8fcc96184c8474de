mignonette-eq specification
===========================

mignonette-eq is the uplink interference-rejection combining equalizer of the
base-station baseband. It takes GSM and EDGE normal bursts from two receive
antennas, estimates a 5-tap channel per antenna and a 4x4 spatial-temporal
noise covariance from the training sequence, whitens the burst with the
Cholesky factor of that covariance, and runs an 8-state reduced-state trellis
with per-survivor decision feedback over the 6-tap whitened channel. Three
6-bit soft values per symbol leave on a valid/ready stream with the burst's
tag.

The block is hardened flat in IHP SG13G2 (level and top module
``mignonette_eq``) and runs at 156 MHz (6.410 ns) from ``clk``. The register
port runs from ``cfg_clk`` at 50 MHz, asynchronous to ``clk``. The ports and
registers are specified in the interface specification (doc/interface.rst);
this document specifies the arithmetic, the burst flow, the clocks and resets,
the timing budget of the trellis loop and the floorplan.

Units
-----

Each unit is one module with one instance under the top.

============================= ===================================================== ==========================
unit (instance)               function                                              memories
============================= ===================================================== ==========================
ingest (``u_ingest``)         frames bursts, writes raw bursts, copies the          I0, I1 (256x48)
                              training samples, gives each burst a verdict
estimator (``u_estimator``)   taps, training residuals, covariance, diagonal load    none
factorizer (``u_factorizer``) normalization, Cholesky with reciprocal square        F (64x64)
                              root and pivot floor, last two rows of the inverse
whitener (``u_whitener``)     whitened taps and samples, tap normalization,         W0, W1 (256x64)
                              tap cross-products
trellis (``u_trellis``)       matched-filter correlations, eight state units        none
                              (``u_state[0..7]``), one trellis step per cycle
traceback (``u_traceback``)   traceback of each half, soft values, output stream    T0, T1 (256x64, one word)
registers (``u_registers``)   register port on cfg_clk, crossings to clk            none
============================= ===================================================== ==========================

The SRAMs are the kit's single-port ``RM_IHPSG13_1P_256x48_c2_bm_bist``,
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and ``RM_IHPSG13_1P_64x64_c2_bm_bist``.
Each stands behind a wrapper (``mem_sp_256x48``, ``mem_sp_256x64``,
``mem_sp_64x64``) that ties the BIST inputs off and A_DLY to 1. Read data is
captured in a register beside the macro with no logic in front of it, and
every macro input is driven from a register. Clock gates stand behind
``clock_gate`` (``sg13g2_slgcp_1``) and synchronizers behind ``sync_2ff``.

Notation
--------

All quantities are integers. Complex values are pairs of integers (real and
imaginary part), and each operation below acts on both parts.

- ``rnd(x, k)`` for k > 0 rounds x / 2^k to the nearest integer with ties away
  from zero: ``sign(x) * floor((|x| + 2^(k-1)) / 2^k)``. For k <= 0 it is
  ``x * 2^(-k)``, exact.
- ``satW(x)`` clamps x to [-2^(W-1), 2^(W-1) - 1].
- ``bitlen(x)`` for x > 0 is the number of bits of x, floor(log2 x) + 1.
- ``conj(a)`` negates the imaginary part. A complex product is
  (ar br - ai bi) + j(ar bi + ai br), computed exactly.
- Unless a saturation is written, every intermediate value is exact. An
  implementation may use any width or order of operations that gives the same
  integers.

Burst format
------------

A normal burst is 148 samples at one sample per symbol, indexed 0 to 147:
tail 0-2, data 3-60, training 61-86, data 87-144, tail 145-147. Sample n of
antenna a is r_a(n), with 12-bit two's-complement real and imaginary parts
(``sample_data`` bits 11:0 antenna 0 I, 23:12 antenna 0 Q, 35:24 antenna 1 I,
47:36 antenna 1 Q).

The tag is taken from the burst's first sample: carrier (bits 4:0), timeslot
(7:5), training code (10:8) and modulation (bit 11, 0 for GMSK and 1 for
8PSK). The diagonal load is also taken at the first sample, so each burst is
equalized with the load and modulation it started with, and consecutive bursts
may differ.

Symbols are the eight 8PSK points x = exp(j pi m / 4), m = 0 to 7. A symbol
carries three bits (d0, d1, d2) by the Gray map below, where d0 is the first
bit on air. The training and tail symbols are the real points m = 0 and m = 4.

=== ============ ========
 m   (d0 d1 d2)   GMSK bit
=== ============ ========
 0   1 1 1        0
 1   0 1 1
 2   0 1 0
 3   0 0 0
 4   0 0 1        1
 5   1 0 1
 6   1 0 0
 7   1 1 0
=== ============ ========

Training code c selects the GSM normal-burst training sequence below (bits
b(0) to b(25) from left to right). Training symbol j is m = 0 for b(j) = 0 and
m = 4 for b(j) = 1, so t(j) = 1 - 2 b(j). Tail symbols are m = 0.

==== ============================
code sequence
==== ============================
0    00100101110000100010010111
1    00101101110111100010110111
2    01000011101110100100001110
3    01000111101101000100011110
4    00011010111001000001101011
5    01001110101100000100111010
6    10100111110110001010011111
7    11101111000100101110111100
==== ============================

Every sequence repeats its middle 16 bits cyclically (b(0..4) = b(16..20),
b(21..25) = b(5..9)), and the periodic autocorrelation of the middle 16 bits
is 16 at lag 0 and 0 at lags 1 to 5. With the 16 equations of training
positions 9 to 24, the least-squares channel estimate is therefore exactly the
correlation below divided by 16.

Framing and verdict
-------------------

Ingest counts the samples of a burst from 0. Its verdict is given at
``sample_last`` or at sample 147, whichever comes first:

- ``sample_last`` on sample 147: the burst is committed.
- ``sample_last`` on an earlier sample: the burst is discarded, the framing
  error counter is incremented, and the next sample starts a new burst.
- Sample 147 without ``sample_last``: the burst is discarded, the framing error
  counter is incremented, and every following sample up to and including the
  next one with ``sample_last`` is accepted and dropped. The sample after it
  starts a new burst.

A discarded burst releases its raw buffer, and the estimator drops its result,
so results and raw buffers stay paired. The committed-burst counter counts
committed bursts. A burst whose verdict is a discard produces no output.

Ingest holds ``sample_ready`` low while the clk side is in reset or waits for
its register reload, before a burst's first sample while the enable bit is 0
or no raw buffer is free, and at a burst's sample 61 while the training copy
still holds the previous burst's training samples.

Estimator
---------

Let j = 0 to 25 index the training samples, r_a(61 + j), and t(j) the training
symbols of the burst's training code.

Taps, per antenna a and tap k = 0 to 4 (16 h in units of the sample LSB)::

    H_a,k = sat16( sum over j = 9..24 of t(j - k) * r_a(61 + j) )

Residuals, for j = 4 to 25 (in quarter sample LSBs)::

    E_a(j) = sat14( rnd( 16 r_a(61 + j) - sum over k = 0..4 of t(j - k) H_a,k , 2) )

Covariance of v(j) = (E_0(j-1), E_1(j-1), E_0(j), E_1(j)), j = 5 to 25, for
u >= w in 0 to 3::

    R_u,w = sum over j = 5..25 of v_u(j) * conj(v_w(j))

Each product is exact. The real and imaginary parts accumulate in the order
j = 5, 6, ... 25, and each partial sum is saturated to 32 bits. The diagonal
is real. The load L (register LOAD, 24-bit unsigned) is added to the diagonal:
R'_u,u = sat32(R_u,u + L). The off-diagonal R'_u,w = R_u,w.

Factorizer
----------

Normalization. Let D = max over u of R'_u,u. If D = 0, e = 14. Otherwise
e = min(14, floor((29 - (bitlen(D) - 1)) / 2)), which is -1 for D >= 2^30.
Every real component is scaled to 24 bits::

    Rw_u,w = sat24( rnd( R'_u,w * 4^e , 8) )        for e >= 0
    Rw_u,w = sat24( rnd( rnd(R'_u,w, 2) , 8) )       for e = -1

so the largest diagonal entry lies in [2^20, 2^22). Rw is read as a fraction
with 22 fractional bits.

Cholesky, for i = 0 to 3, with ``sq(v) = rnd(vr^2 + vi^2, 22)`` and
``mul22(a, b)`` the complex product of a and b with each part rounded by
``rnd(., 22)``::

    p_i = Rw_i,i - sum over k < i of sq(L_i,k)
    floored_i = (p_i < 256);  d_i = max(p_i, 256)
    y_i = isqrt( floor(2^54 / d_i) )               (the reciprocal square root)
    for r = i+1 .. 3:
        L_r,i = sat24( rnd( (Rw_r,i - sum over k < i of mul22(L_r,k, conj(L_i,k))) * y_i , 16) )

``isqrt`` is the integer square root (the largest y with y^2 <= argument), so
y_i is the largest integer with y_i^2 d_i <= 2^54. y_i has 16 fractional bits
and lies in [2^16, 2^23]. The pivot floor, 256 (2^-14 of full scale), keeps an
all-zero or singular covariance finite. A burst with any floored pivot
increments the floored-pivot counter once.

Inverse rows. V = L^-1 is formed with 16 fractional bits, V_k,k = y_k, and for
i > j in the order (1,0), (2,0), (2,1), (3,0), (3,1), (3,2)::

    T_i,j = sat24( sum over k = j..i-1 of mul22(L_i,k, V_k,j) )
    V_i,j = sat24( -rnd( T_i,j * y_i , 16) )

V_k,k = y_k is not saturated, so it can reach 2^23 when a pivot is floored.
The whitening matrix is the last two rows, with 8 fractional bits::

    G_c,u = sat16( rnd(V_2+c,u , 8) )      c = 0, 1;  u = 0..3;  V_2,3 = 0

Whitener
--------

Column u of G applies to (r_0(n-1), r_1(n-1), r_0(n), r_1(n)) for u = 0 to 3,
with r_a(-1) = 0. The full-precision whitened taps, k = 0 to 5, and samples,
n = 0 to 147, of component c are::

    gf_c,k = sum over a of G_c,a H_a,k-1 + G_c,2+a H_a,k      (H_a,-1 = H_a,5 = 0)
    zf_c(n) = sum over a of G_c,a r_a(n-1) + G_c,2+a r_a(n)

Tap normalization. Let P be the largest magnitude among the 24 real parts of
gf (0 if all are zero) and t = bitlen(P) - 8 (t = 0 for P = 0). Then::

    g_c,k = sat9( rnd(gf_c,k , t) )
    z_c(n) = sat11( rnd(zf_c(n) , t - 4) )

The factor 16 in H is why the samples are shifted 4 fewer places. The
normalization puts the largest tap part in [128, 255] and keeps the signal to
noise ratio of the whitened burst.

Tap cross-products and metric scale, for lags l = 1 to 5::

    s0 = sum over c, k of |g_c,k|^2
    s_l = sum over c and k = 0..5-l of conj(g_c,k) g_c,k+l
    r = max(0, bitlen(s0) - 9)        (r = 0 for s0 = 0)

so s0 / 2^r lies in [256, 512).

Rotation coordinates. For a complex v, with ``dsc(u) = rnd(46341 u, 15)``
(46341 is 2^15 sqrt 2 rounded)::

    C_0(v) = 2 Re v
    C_1(v) = dsc(Re v + Im v)
    C_2(v) = 2 Im v
    C_3(v) = dsc(Im v - Re v)
    C_j+4(v) = -C_j(v)

C_j(v) approximates 2 Re(v exp(-j pi j / 4)). A value rotated by symbol m has
the coordinates ``C_j(v x_m) = C_(j - m) mod 8 (v)``, which is the definition
used below, so the rotation costs only a selection and a sign.

The per-burst coordinates, for l = 1 to 5 and j = 0 to 3::

    SR_l[j] = rnd( C_j(s_l) , r )          right half
    SL_l[j] = rnd( C_j(conj(s_l)) , r )    left half

Because abs(s_l) <= s0, each lies within [-1024, 1024].

Whitened samples go to W0 or W1 (the bursts alternate) in trellis order. The
word holds z_0 real, z_0 imaginary, z_1 real and z_1 imaginary in bits 15:0,
31:16, 47:32 and 63:48, each sign-extended. Address i = 0 to 65 holds
z(65 - i), for the left half. Address 128 + i holds z(87 + i) for i = 0 to 60
and zero for i = 61 to 65, for the right half.

Trellis
-------

The trellis runs the right half first, symbols 87 to 147 in increasing order,
then the left half, symbols 60 down to 0. Step i = 0 to 60 of a half decides
symbol n_i (87 + i on the right, 60 - i on the left). In what follows x_(i-l)
is the symbol decided l steps before step i; before the first step these are
training symbols: 86, 85, 84, 83, 82 on the right and 61, 62, 63, 64, 65 on the
left.

Matched filter. For the symbol n of each step, with z_c(m) = 0 for m > 147::

    Y(n) = sum over k = 0..5 and c = 0, 1 of conj(g_c,k) z_c(n + k)
    YC[j] = -rnd( C_j(Y(n)) , r )           j = 0..3

This is the matched-filter (Ungerboeck) form of the metric, in which the
decision of every symbol collects the energy of all six whitened taps, on
either half.

Branch metric. The trellis has eight states, the newest symbol. The branch
from state p to state s at step i, on a path whose decided symbols are
x_(i-1) = p and x_(i-2) to x_(i-5) (the four newest symbols of p's survivor),
is formed from::

    Psi_j = YC[j] + sum over l = 1..5 of S_l[(j - m(x_(i-l))) mod 8]      j = 0..3

where S_l is SR_l on the right half and SL_l on the left, and S_l[k + 4] =
-S_l[k]. The complete branch metric, an integer in [0, 4095], is::

    B(p, s) = 2048 + sat12(Psi_s)           s = 0..3
    B(p, s) = 4095 - B(p, s - 4)            s = 4..7

In GMSK bursts every branch into or out of a state other than 0 and 4 is held
at 4095, so no survivor holds a non-real symbol.

Add, compare and select. State metrics are 14-bit modulo integers. For each
state s, the eight candidates M(p) + B(p, s) are compared by the sign (bit 13)
of their 14-bit difference, and the smallest wins; a tie goes to the lower p.
The winner's candidate becomes M(s), and s's survivor becomes the winner's
survivor with p appended. Before the first step of a half, M is 0 for the
state of the last training symbol (m(x_(-1))) and 4095 for the others, and every
survivor holds the training symbols.

Because every branch metric is complete and saturated to [0, 4095] before the
loop, the state metrics never spread by more than 4,095 and the candidates by
more than 8,190, which is under 2^13, so the modulo compare is exact.

Bit margins. For each state s and bit b (d0, d1, d2) of the winning
predecessor w, the margin is the smallest candidate difference
M(p) + B(p, s) - (M(w) + B(w, s)) over the predecessors p whose bit b differs
from w's. Its 4-bit field is ``min(floor(margin / 32), 15)``.

The trellis writes one 128-bit word a step into T0 (bits 63:0) and T1 (bits
127:64) at address 64 h + i, with h = 0 for the right half and 1 for the left.
Bits 3 s + 2 to 3 s hold state s's winning predecessor. Bits 24 + 12 s + 4 b +
3 to 24 + 12 s + 4 b hold the margin field of bit b of state s. Bits 127:120
are zero.

Traceback and soft values
-------------------------

Each half is traced back from state 0 (the tail symbol) at its last step. At
step i the traced state s gives the symbol of step i - 1 (its winning
predecessor) and that symbol's three margin fields q_b. Soft value b of a
symbol is::

    soft_b = +(2 q_b + 1)   if bit b of the traced symbol is 0
    soft_b = -(2 q_b + 1)   if it is 1

as a 6-bit two's-complement number, so its sign is always the hard decision.
In GMSK bursts the first field carries the GMSK bit (0 for m = 0, 1 for m = 4)
with the margin of d0 and the other two fields are zero.

The soft values of data symbols 3 to 60 and then 87 to 144 leave in that order,
116 beats a burst, with ``soft_data`` bits 5:0, 11:6 and 17:12 holding fields
d0, d1 and d2. ``soft_first`` marks the first beat and ``soft_last`` the 116th.
The trellis and traceback of one burst run in sequence, because T0 and T1 are
written and read as one word.

Loop timing budget
------------------

The add-compare-select loop and the survivor-to-branch-metric path must both
close in one 6.41 ns cycle at the slow corner (1.08 V, 125 C) with no
multicycle or false-path exception. The budget below is 6.41 ns less 0.19 ns
of setup uncertainty, 6.22 ns, against the stage delays times 1.05 for the
late derate. The cell delays are read from the slow Liberty at 0.15 ns input
slew and 10 fF load (flip-flop clock to output 0.40 ns, XOR 0.25 ns, AOI and
OAI 0.20 ns, 2:1 multiplexer 0.24 ns, 4-input AND 0.29 ns). A full-adder level
counts as two XOR delays and a 14-bit carry-propagate sum or sign as a
logarithmic carry tree of four AOI/OAI levels and an XOR.

======================================================= ===========
loop stage (state unit s)                                ns
======================================================= ===========
M(p) and B(p, s) registers, clock to output              0.40
wire from unit p across the core region (600 um)         0.50
four-operand difference in carry-save form, 2 levels     0.96
sign of the 14-bit difference                            1.10
one-hot winner, AND of 7 signs                           0.41
winner fan-out to about 130 select bits, 2 buffers       0.40
one-hot select of M, 8 branch metrics and survivor       0.45
wire inside the unit                                     0.30
setup                                                    0.30
sum                                                      4.82
with 5% derate, against 6.22                             5.06
======================================================= ===========

The naive order (select, add, compare tree, select) counts about 6.3 ns of
cells, which is why the branch metrics are selected at the end of the
previous step.

======================================================= ===========
survivor stage (unit q to unit p)                        ns
======================================================= ===========
survivor register, clock to output                       0.40
term selection and sign (4:1 multiplexer, XOR)           0.50
four terms in carry-save form, 2 levels                  0.96
wire to the eight units                                  0.50
add YCp (one level) and carry-propagate, 14 bits         1.58
saturation to 12 bits                                    0.45
select by the winner                                     0.45
setup                                                    0.30
sum                                                      5.14
with 5% derate, against 6.22                             5.40
======================================================= ===========

The q-only terms are formed once in unit q and sent to every unit, so each
state unit adds only its own per-step term and saturates. The winner reaches
the select at about 4.0 ns, after the branch metrics are ready.

Size
----

The first synthesis of the full design at 8 states gave 148,995 cells, of
which 12,207 are registers, against the 105,000 of the requirements' plan
(runs/synthesis.rst). The trellis holds 94,000 of them, because its eight
state units compute 512 saturated branch metrics a step and its matched
filter forms twelve complex products a step. Synthesis now aims 0.7 ns inside
the clock to leave room for the trellis loop's wires, and the candidates are
added and compared in Sklansky prefix adders, which gives 172,697 cells
(trellis 115,129, whitener 26,226, estimator 14,006, factorizer 13,095,
traceback 2,263, registers 1,062, ingest 854). The planned size of the block
is therefore 173,000 cells, within the 210,000 that the size check allows.
The requirements estimate that 4 states take about 40% of the cells off,
which would come nearer 105,000. Only the 8-state trellis is implemented, so
``TRELLIS_STATES`` is 8 and the 4-state trellis stays an open item.

Floorplan
---------

The outline is a 3:2 rectangle sized for 62% utilization at placement, with
every flop counted at the area of ``sg13g2_sdfrbp_1``. It was fixed at RTL
freeze from the placed cell area of the frozen RTL (commit ce9246b), which
is 3,112,272 um2 with every flop a scan flop and the SRAMs included, where
the synthesized area alone misses the 23,000 buffers and tie cells that
placement adds. At 62% this gives a core of 2,744.16 by 1,829.52 um (484
rows), and with margins of 20.16 and 22.68 um for the supply ring a die of
2,784.48 by 1,874.88 um (5,220,566 um2).

Data flows west to east. The SRAMs stand in two rows along the north and
south core edges with their pins facing the core, because the macros block
Metal1 to Metal4 and rows along the edges leave the middle whole.

====== ======== ======== ========
row    west     middle   east
====== ======== ======== ========
north  I0 (R0)  W0 (R0)  T0 (R0)
south  I1 (MX)  W1 (MX)  T1 (MX)
====== ======== ======== ========

The six row macros take 2,165 um of each row, and the remaining width is
left in gaps that carry the south pins. F is an island at 30% of the width
and mid-height with a 40 um halo, beside the factorizer. The trellis state
units are placed in a region in the east centre between W0/W1 and T0/T1,
sized from their cell area, with the matched filter and the traceback around
it. The region is removed once the timing-driven placement has placed them,
because it would keep clock and repair buffers out from among them.
The sample pins are on the west edge, the soft-value pins on the east edge,
and the register port, resets and scan ports on the south edge. The clock
pin is at the south-west corner.

The clock tree is built of ``sg13g2_buf_16`` at every level, with
``sg13g2_buf_8`` driving the sink clusters of at most eight pins (the
Liberty fanout limit), and the upper half of its levels routed with a
non-default rule. Clock gates are placed at the centroid of their registers and copied
per cluster. Weaker buffers on the long nets from the south-west corner cost
about 0.4 ns of insertion. An SRAM whose clock arrives more than 0.1 ns before
its registers' mean gets delay buffers in front of its clock pin, up to four,
because the read path has only about 0.25 ns to spare.

Signals route on Metal2 to Metal5 (Metal1 carries the cell rails). The grid
uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps,
which are the block's supply pins. Metal5 straps cross every SRAM to reach
its Metal4 supply pins. TopMetal2 is left to the chip.

Burst flow and throughput
-------------------------

Ping-pong buffers let several bursts be in flight: one in ingest, one in
estimation, factorization and whitening, and one in the trellis and traceback.
Backpressure runs from ``soft_ready`` back to ``sample_ready`` through the
buffers, and no sample or soft value is dropped.

=============================================== ==================
stage after the burst's last sample              cycles (budget)
=============================================== ==================
estimator (training ended 61 samples earlier)    50
factorizer                                       500
whitener, taps and 148 samples at two a cycle    340
trellis, 2 x 61 steps and pipeline               140
traceback and 116 soft-value beats                200
total, against the 1,500-cycle limit             1,230
=============================================== ==================

No stage takes more than about 500 cycles of a burst, so the block accepts a
burst far more often than the required one per 3,000 cycles.

Clocks, resets and crossings
----------------------------

=========== =========== =================================== ====================
clock       port        frequency                           use
=========== =========== =================================== ====================
``clk``     ``clk``     156 MHz (6.410 ns), 25 MHz in shift equalizer datapath
``cfg_clk`` ``cfg_clk`` 50 MHz (20 ns), 25 MHz in shift     register port
=========== =========== =================================== ====================

Each reset (``rst_n`` for clk, ``cfg_rst_n`` for cfg_clk) is active low,
asserted asynchronously and released through a two-stage synchronizer. The
minimum reset pulse is 160 ns (8 cfg_clk cycles, 25 clk cycles), which covers
both synchronizers and a handshake in flight. The reset behaviour is specified
in the interface specification.

Register values cross from cfg_clk to clk by a request/acknowledge handshake.
The data waits in a holding register without reset in the cfg_clk domain,
loaded only when the request rises, so a reset in mid-transfer cannot tear it.
Counter snapshots cross back the same way.

Modes
-----

=========== ========== ============= ==========================
mode        scan_en    test_mode     clocks
=========== ========== ============= ==========================
``func``    0          0             clk 6.41 ns, cfg_clk 20 ns
``shift``   1          1             both 40 ns
=========== ========== ============= ==========================

Full scan covers every register, in 16 chains. Chain 15 holds the cfg_clk
registers and the others the clk registers, so no chain mixes clocks, and no
chain ends on a synchronizer's first stage. In test_mode the reset synchronizers
are bypassed and the clock gates are enabled.
