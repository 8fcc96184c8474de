mignonette-eq specification
===========================

mignonette-eq is the uplink interference-rejection combining equalizer of the
base-station baseband. It takes GSM and EDGE normal bursts from two receive
antennas, estimates a 5-tap channel per antenna and a 4x4 spatial-temporal
noise covariance from the training sequence, and whitens the burst with the
Cholesky factor of that covariance. A prefilter turns the 6-tap whitened
channel of each half of the burst into its minimum-phase form, and a 4-state
reduced-state trellis with per-survivor decision feedback decides the symbols
with the direct (Euclidean) metric. Its states are the set partitions of
8PSK into antipodal pairs. Three 6-bit soft values per symbol leave on a
valid/ready stream with the burst's tag.

The block is hardened flat in IHP SG13G2 (level and top module
``mignonette_eq``) and runs at 156 MHz (6.410 ns) from ``clk``. The register
port runs from ``cfg_clk`` at 50 MHz, asynchronous to ``clk``. The ports and
registers are specified in the interface specification (doc/interface.rst);
this document specifies the arithmetic, the burst flow, the clocks and resets,
the timing budget of the trellis loop and the floorplan.

The number of trellis states is the parameter ``TRELLIS_STATES``. The block
is built with 4. The value 8 stays legal, with the same metric, in the RTL,
the reference model and the testbench. Release 1.0 was built with 8 states
and the matched-filter metric, which this specification replaces.

Units
-----

Each unit is one module with one instance under the top.

============================= ===================================================== ============================
unit (instance)               function                                              memories
============================= ===================================================== ============================
ingest (``u_ingest``)         frames bursts, writes raw bursts, copies the          I0, I1 (256x48)
                              training samples, gives each burst a verdict
estimator (``u_estimator``)   taps, training residuals, covariance, diagonal load    none
factorizer (``u_factorizer``) normalization, Cholesky with reciprocal square        F (64x64)
                              root and pivot floor, last two rows of the inverse,
                              and on the same engine the prefilter's Cholesky,
                              the end rows' Cholesky with a root unit of its
                              own, beta, f_0, phi and the end rows' taps
whitener (``u_whitener``)     whitened taps and samples, tap normalization,         W0, W1 (256x64)
                              tap cross-products on one multiply-accumulate
prefilter (``u_prefilter``)   matched filter, recursive filter of each half with    W0, W1 (the whitener's)
                              the end rows' coefficients, per-burst taps and
                              rotated taps for the trellis
trellis (``u_trellis``)       branch metrics, four state units (``u_state[0..3]``), none
                              end rows' register file, tap registers by stage,
                              one trellis step per cycle
traceback (``u_traceback``)   traceback of each half, soft values, output stream    T0, T1 (256x64, alternating)
registers (``u_registers``)   register port on cfg_clk, crossings to clk            none
============================= ===================================================== ============================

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
- ``isqrt(x)`` is the integer square root, the largest y with y^2 <= x.
- ``sq(v) = rnd(vr^2 + vi^2, 22)``, and ``mul22(a, b)`` is the complex
  product of a and b with each part rounded by ``rnd(., 22)``.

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
its register reload, at a burst's first sample while the enable bit is 0, no
raw buffer is free or a committed burst has not yet left the factorizer
(Burst flow and throughput), and at a burst's sample 61 while the training
copy still holds the previous burst's training samples.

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

so the largest diagonal entry lies in [2^20, 2^22]. The upper end is
reached: D = 2^30 - 1 (e = 0) or D = 2^28 - 1 (e = 1) gives exactly 2^22
(design review, H7). Rw is read as a fraction with 22 fractional bits.

Cholesky, for i = 0 to 3::

    p_i = Rw_i,i - sum over k < i of sq(L_i,k)
    floored_i = (p_i < 256);  d_i = max(p_i, 256)
    y_i = isqrt( floor(2^54 / d_i) )               (the reciprocal square root)
    for r = i+1 .. 3:
        L_r,i = sat24( rnd( (Rw_r,i - sum over k < i of mul22(L_r,k, conj(L_i,k))) * y_i , 16) )

y_i is the largest integer with y_i^2 d_i <= 2^54. It has 16 fractional bits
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

Engine. The factorizer has one multiplier of 25 by 25 bits, which takes one
real product a cycle, a pair adder and rounder of 51 bits, two reciprocal
square root units of 18 cycles a root, five complex accumulators of 29 bits
a part (A and B, and C, D and E for the end chain) and two real pivot sums
(P and Q). Two programs run on them. The first factors the 4x4 covariance as
above in A. The second runs the prefilter's banded 6x6 Cholesky,
beta_k, f_0 and phi_0 to phi_5, and the six end rows with their roots,
coefficients and taps (Prefilter), by the same formulas, so every value is
the integer that the formulas define.

A complex multiply-accumulate takes three products. With c = 1 for a b and
c = -1 for a conj(b)::

    k1 = b0 (a0 + a1)      k3 = a1 (b0 + c b1)      k2 = a0 (b0 - c b1)
    real part = k1 - k3    imaginary part = k1 - k2

The products issue in the order k1, k3, k2, one a cycle. k1 is kept (51
bits) and the imaginary pair starts from it, so the real and imaginary
parts land in consecutive cycles. Each pair sum is exact before mul22 rounds
it, so the result is that of the four products of the formula. The sign of
a product, which includes the subtraction of a subtracting
multiply-accumulate, is applied at the pair adder as an inverted term with a
carry-in and never to an operand. The pre-sums are therefore a0 + a1 and
b0 + b1 or b0 - b1 of the stored parts. A pivot term, the real part of
L conj(L) subtracted from P or Q, takes k1 and k3 only. A square sq(L) takes
the two products of the parts of the entry that a scale has just formed, and
a scale the products of the two parts of an accumulator and a real factor (a
root, y_5, an end root or 1). The rounder takes the shifts 16, 22 and 27, or
none, and a scale's result is saturated to 24 bits.

Every operand of a multiply-accumulate is an F word written by a scale,
which saturates it to 24 bits, or a root y, 24 bits unsigned with a zero
imaginary part. No multiply-accumulate of either program reads a word that
a store or the 4x4 job's input writes. Every pre-sum therefore lies in
[-2^24, 2^24 - 1] and fits 25 bits (design review, H1). A scale takes its
accumulator part clamped to 25 bits. The clamp changes no result: it
engages only in the first program's scales by y_i (the operand Rw - sum
reaches 27 bits), where y_i >= 2^16 makes every operand at or beyond 2^24
saturate to the same 24-bit value after rnd(., 16). The scales by 1 and the
coefficients' scales take F words, and the gains' scales pivots of at most
2^22.

================================================ ==============================
value                                            bits
================================================ ==============================
entry part, the operand of a multiply-accumulate 24
root y or y', the factor of a scale              24, unsigned, 2^16 to 2^23
pre-sum a0 + a1, b0 + b1 or b0 - b1              25
scale operand, accumulator part clamped          25
product                                          50
kept k1, pair sum                                51
accumulator part, P and Q                        29
pivot d, input of a root unit                    23, unsigned, 256 to 2^22
================================================ ==============================

The load path from the whitener forms T_0, the lags and their conjugates,
and the three corner entries of the end matrix (Prefilter). It takes the
tail terms off before the shift to the lags' scale, which keeps them exact,
so one shifter serves each part of a lag and one the tail terms of the
diagonal. The prefilter's write port forms phi_k = sat11(rnd(f_k, 12)),
beta_k's sat15 and the conjugates, and the rotated taps A_k[1] from phi.

The first root unit serves the first program and the stationary chain, and
its registers hold y_0 to y_5, of which the first program uses four. The
second serves the end chain alone and holds the end roots y'_0 to y'_5.
Both are the same logic. A root unit divides 2^54 by d with three quotient
bits a cycle, MSB first, 48 quotient bits in 16 cycles, of which at most 47
are non-zero. It forms the integer square root of the quotient by the digit
recurrence at the same time, taking two quotient bits for each root bit as
soon as the divide has made them: two root bits in a cycle in which at least
four quotient bits wait, and one when two or three wait. The root's 24 bits
are known 18 cycles after the start, against 37 in release 3.0, where the
divide ended before the root began. d lies in [256, 2^22], and d = 2^22
gives y = 65,536. A test of the unit alone takes at least d = 256,
2^22 - 1 and 2^22.

Issue. The sequencer issues one word a cycle. A load, store, scale, square,
root start or wait takes one cycle. A multiply-accumulate takes two, one for
each F read, and the second needs no read when b is a root. Its products
issue from the cycle in which its second operand arrives, three cycles after
the read. A scale or a square issues its first product in its own cycle and
its second by itself in the next, while the sequencer goes on. After the
second cycle of a multiply-accumulate of three products the next
multiply-accumulate waits one cycle, so a run of them keeps the multiplier
busy in every cycle, and a pivot term does not wait. A scale's write to F
takes the port first, and a word that needs the port in that cycle waits. A
word issues when the conditions of its kind hold:

=================== ==========================================================================
word                issues when
=================== ==========================================================================
load                its lag, tail power or corner term is valid (Whitener), its accumulator
                    has no value on its way, and for an F read the port is free and no
                    scale's write to that word is in flight
multiply-           first cycle: the pacing above, the port free and no scale's write to
accumulate          word a in flight; second cycle: the same for word b unless b is a root
store               the port is free and its accumulator has no value on its way
scale               the multiplier is free (no products of a multiply-accumulate issuing
                    or arriving), no second product is pending, its factor is known, its
                    accumulator has no value on its way, and the other stream's next word
                    is not a square
square              the multiplier is free, no second product is pending, the scale before
                    it has its real part landed and its imaginary part in the rounder, and
                    the other stream's next word is not a square
root start          its own root unit is free and its pivot sum (A's real part in the first
                    program, P or Q in the second) has no value on its way
wait                front: beta_5 is written; rows: no word is in flight; filter pass: the
                    filter pass has started; mark: at once (Prefilter, Schedule)
=================== ==========================================================================

A square takes an entry that a scale has just formed. The end stream's
squares take it from the rounder's result register, which every scale
writes, so no scale may start while the end stream's next word is a square.
The stationary stream's squares take it from a register of their own,
loaded whenever an entry of the stationary chain (F words 36 to 50) lands,
because the end stream can scale between a stationary scale and its square.
The rule is applied to both streams alike: neither stream starts a scale or
a square while the other stream's next word is a square. Beside the end
square's operand, this keeps end scales from holding off the landing
condition of a stationary square.

If the next words of both streams are squares in the same cycle, neither
can start and the engine stops, because nothing breaks the tie (design
review, H6). The programs as built never meet this case. The stationary
stream's last square (its word 75) comes before beta_5, so a tie can arise
only before the end stream's front wait (end word 81), in a part of the
front pass whose timing does not depend on the data or on the other units.
No cycle of any testbench run, at 4 or at 8 states, has both next words
squares. Any change of a program, of an issue rule or
of the engine's timing needs this checked again. Letting the stationary
square win a tie would remove the case, since its operand is held apart.

The first program keeps its sequence and offers its result 366 cycles after
the burst's last sample, 42 earlier than in release 3.0 (stage-latency run).

The second program runs as two streams on the one multiplier:

=========== ====== ===========================================================================
stream      words  work
=========== ====== ===========================================================================
stationary  89     6x6 Cholesky and beta_1 to beta_5, then a wait for the filter pass
end         282    end chain (11 rows by 6 columns, six roots) and the 30 end coefficients,
                   with the release mark after its word 183, then a wait until no word is
                   in flight and a wait for the filter pass, then the taps f_0 to f_5 of
                   the stationary row and f'_0 to f'_5 of each end row
=========== ====== ===========================================================================

The stationary stream has priority. In a cycle in which no multiply-
accumulate holds the sequencer for its second cycle, the stationary word
issues if it can, and otherwise the end word issues if it can. A
multiply-accumulate keeps its stream to its second cycle. The end stream
therefore takes every cycle that the stationary stream leaves free, and a
stationary word is delayed only by a conflict with an end word that issued
before it (the F port, the multiplier, the pacing of multiply-accumulates, a
square). The start conditions of both streams' words are formed side by
side, and each program counter advances on its own stream's condition.

The end stream starts with the front pass. Its first word loads the corner
pivot B_0,0 once T_0 and the tail powers are valid, 8 cycles into the pass,
and its second starts y'_0 on the second root unit, a cycle after the root
of y_0 starts. Its other operands, the lags and the tail cross term, are
valid by cycle 38 (Whitener).

While the stationary stream runs, it uses A, B and P, and the end stream C,
D, E and Q. The stationary pivots are formed in P, which keeps d_5 for f_0
until the filter pass, and the end pivots in Q. The floored end pivot d'_q
is left in Q and stored to F for f'_0. Besides the end of its program, the
end stream has three waits and the mark:

=============== ======= ==================================================================
word            end pc  until
=============== ======= ==================================================================
front           81      beta_5 is written, after which the end stream also uses A and B
mark            183     no wait; it signals the prefilter that the right half may start
rows            195     no word is in flight, so every end coefficient has been written
filter pass     196     the filter pass has started, before the first write to the
                        trellis's end rows
=============== ======= ==================================================================

The stationary stream ends at its own wait for the filter pass, and the taps
of the stationary row are formed by the end stream after its wait. The
front pass ends when the stationary stream has reached its wait with beta_5
written. The end coefficients and gains have no valid bits. The right half
of the filter pass starts only once the end stream has passed the mark, and
the mark is placed so that every later end coefficient and gain is written
before the recursion reads it (Prefilter, Schedule). The engine's timing up
to the wait for the filter pass does not depend on the data or on the other
units, so one trace holds for every burst. The order of both streams was
found on a cycle model of the engine that issues every word of a workload
burst in the cycle that the RTL does (369 of 369 words). Any change to an
issue rule, a program or a wait needs the order and the mark to be found
again.

The second program keeps its entries in the F words, one complex value a
word with the real part in bits 31:0 and the imaginary part in bits 63:32.
The end chain takes words 0 to 35, which hold the 4x4 job's values only
until the first program has written G and the channel taps out. The next
burst's first program cannot start before this burst's last engine job has
ended (Burst flow and throughput), so no job of the next burst writes them
while the end chain needs them.

================ ============================================ ============================================
F words          4x4 job                                      second program
================ ============================================ ============================================
0 to 29          R' (0 to 7), channel taps H (8 to 12),       end chain, C_i,q at word 5 q + i - q - 1
                 L_10 to L_32 (16 to 21), V_10 to V_32        (q = 0 to 5, i = q + 1 to q + 5)
                 (24 to 29)
30 to 35         partial sums (32 to 35)                      end pivots d'_0 to d'_5
36 to 50                                                      L_i,j at word 36 + i(i - 1)/2 + j
================ ============================================ ============================================

Words 51 to 63 are not used. The lags T_0 to T_5, r, the tail powers and
the tail cross term are not stored in F. The second program loads them from
the whitener's registers, which hold them until the prefilter takes the next
burst's taps, after this burst's last engine job has ended. Partial sums stay
in the accumulators. The second program writes none of the factorizer's
output registers, which hold G and the channel taps for the whitener
throughout its sample pass. Its results go to the prefilter and the trellis
by target and row: beta_k and the end coefficients to the prefilter as soon
as they are formed, f_0 and phi to the prefilter's
per-burst set, and f'_0 and the end taps to the trellis's end rows, in the
filter pass. The recursion reads y_5 and y'_0 to y'_5 from the factorizer's
root registers, which only the next burst's second program overwrites, in a
front pass that starts after this burst's filter pass. A burst occupies the
factorizer from the start of its first program until the second program's
last job, a tap of an end row, has ended (Burst flow and throughput).

Latency of the end chain. The end chain needs 270 real products on the
multiplier (30 entry scales, 40 complex multiply-accumulates of three
products, 10 pivot terms and 5 squares of two, and 30 end coefficients of
two), the stationary chain 130, and the taps and gains written in the filter
pass 84 more. About 400 products therefore lie between y_0 and the last end
coefficient, and none can start before the first root is known (design
review, G1). With four products a complex multiply-accumulate they were
460, and the directions below were costed on that count. The right half of
the filter pass uses end coefficient (q, k) first at its slot 70 + q + k,
and takes the last one, (5, 5), at tick 163 (Prefilter, Schedule). The
directions were counted on the cycle model against both the root units and
the multiplier, in the engine's issue order, each with an order of both
streams found for it. Cycles count from the front pass's first cycle, the cells
against release 3.0 with six end rows (Size), and every figure is an
estimate made before the RTL. The cells of the 18-cycle root unit are from
its synthesis alone (1,638 against 1,377 for the unit of release 3.0), and
the other cell figures are scaled from the synthesis of the units that they
change.

=============================================== ======== ===== ====== ============ ======== =========
direction                                       cells    y_5   y'_5   last end     filter   latency
                                                                      coefficient  start
=============================================== ======== ===== ====== ============ ======== =========
one root unit, end roots in the stationary      0        323   595    701          347      1,612
chain's root waits (four-row engine)
second root unit, four-row issue rule           +1,377   321   603    702          342      1,594
second root unit, end stream in every free      +2,500   328   503    603          352      1,495
cycle from cycle 8
the same with the right half first              +2,500   328   503    603          352      1,627
the same, a third end accumulator               +3,300   357   495    594          391      1,483
the same, both root units of 19 cycles          +3,800   316   459    566          342      1,458
the same, end coefficients formed off the       +7,000   326   499    about 535    349      1,449
engine (roots of 37 cycles)
the same, engine at two products a cycle        +8,200   303   411    480          324      1,372
(roots of 37 cycles)
second root unit, every free cycle, complex     +3,100   318   460    554          340      1,446
multiply-accumulate in three products
the same, both root units of 18 cycles          +3,600   275   417    526          297      1,416
=============================================== ======== ===== ====== ============ ======== =========

All rows but the first and the fourth take the left half first. The second
root unit lets both chains start their roots at once, but on its own it
leaves the multiplier idle in the stationary chain's waits, and only the
rule that gives the end stream every free cycle fills them. Faster roots
shorten both chains, but the multiplier still binds. A second multiplier
or an engine of two products a cycle takes the multiplier off the critical
path, and forming the end coefficients off the engine removes 60 of the 460
products, but either one costs more than the cells that the block has left
(Size). The complex multiply-accumulate in three products removes 60 of the
460 products as well (160 of the end chain's 310 products are complex
multiply-accumulates), at the cost of two pre-adders. The multiplier stays
25 by 25 bits, because the signs go to the pair adder (Engine).

The last row is taken: a second root unit, the end stream in every free
cycle, the left half first, the complex multiply-accumulate in three
products and both root units of 18 cycles. The cycle model gave 1,416
cycles for it with the order then known. The end program that is built
comes from a new search of the order on the cycle model that matches the
RTL, and the right half is released by the mark, not slot by slot. As built,
y_5 is known at cycle 291, y'_5 at 421, the filter pass starts at 317, the
last end coefficient lands at 508 and the last engine job ends at 605, and
the workload run measures 1,362 cycles, 98 under the 1,460 that the budget
keeps and 138 under the limit (Prefilter, Schedule, and Burst flow and
throughput). The 400 products from y_0 to the last end coefficient take 478
cycles, with the multiplier busy in 84% of them.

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

so s0 / 2^r lies in [256, 512) and abs(s_l) <= s0. Because every part of g
lies in [-256, 255], s0 < 2^21 and r <= 12. The prefilter takes g, and r
with s0, and the factorizer's second program takes s0, s_l and r
(Factorizer).

Whitened samples go to W0 or W1 (the bursts alternate) in trellis order. The
word holds z_0 real, z_0 imaginary, z_1 real and z_1 imaginary in bits 15:0,
31:16, 47:32 and 63:48, each sign-extended. Address i = 0 to 65 holds
z(65 - i), for the left half. Address 128 + i holds z(87 + i) for i = 0 to 60
and zero for i = 61 to 65, for the right half. The prefilter reads them back
and writes its filtered samples into the same buffer.

Cross-products. s0, s_1 to s_5, the two tail powers and the tail cross term
(Prefilter) are formed on one complex multiply-accumulate of 9 by 9 bits,
four real products a cycle, from the cycle in which the prefilter takes g::

    p_45 = sum over c of ( |g_c,4|^2 + |g_c,5|^2 )
    p_5  = sum over c of |g_c,5|^2
    x_45 = sum over c of conj(g_c,4) g_c,5

It runs 36 steps: six for s0, each squaring the parts of two taps into the
real part (the first tap) and the imaginary part (the second), then 12 - 2l
steps for s_l, l = 1 to 5, with k falling and both components at each k.
The s0 steps take the tap pairs (4, 5) of both components first, so after
two steps the partial sum holds the squares of g_4 in its real part and
those of g_5 in its imaginary part. That partial sum is captured as it
stands, and the factorizer's load path forms p_45 as the sum of its two
parts and takes p_5 as its imaginary part. The first two steps of s_1 are x_45,
which is captured from the partial sum as in release 3.0. Each value is held
in a register of its own with a valid bit, the tail powers and s0 with r,
and the factorizer loads T_l and the corner entries of the end matrix
(Prefilter) once the valid bit is set. Cycles count from the front pass's
first cycle.

================== ======= ========= ==========================================
value              steps   valid at  first use
================== ======= ========= ==========================================
s0, r, T_0, p_45,  6       8         the root of row 0 and the end root y'_0,
p_5                                  side by side
tail cross term    2       10        B_1,0 of the end chain, after y'_0
s_1, T_1           10      18        L_1,0 after y_0, C_2,1 after y'_1
s_2, T_2           8       26        L_2,0 after y_0, C_2,0 after y'_0
s_3, T_3           6       32        L_3,0 after y_0, C_3,0 after y'_0
s_4, T_4           4       36        L_4,0 after y_0, C_4,0 after y'_0
s_5, T_5           2       38        L_5,0 after y_0, C_5,0 after y'_0
================== ======= ========= ==========================================

T_0 starts the pivot chain without a round trip through F. T_0 to T_2 are
valid before y_0 (cycle 30), and the first loads of T_3 to T_5, for L_3,0 to
L_5,0 and C_3,0 to C_5,0, wait for their valid bits, at most until cycle 38
(design review, H3).

Widths. Every product and register has the width that the formats give (G
and H 16 bits, samples 12, g 9, z 11), and no more.

================================================ ============== ============
value                                            operands       bits
================================================ ============== ============
sample product G_c,u r_a(n)                      16 x 12        28
zf part, a sum of eight products                                31
tap product, one byte of H (high byte signed,    16 x 9         25
low byte unsigned)
sum of one byte pass                                            28
gf part, the two passes joined                                  35
peak P                                                          34, unsigned
cross product conj(g) g, one real product        9 x 9          18
complex part of a cross product                                 19
s0                                                              21, unsigned
p_5                                                             19, unsigned
p_45                                                            20, unsigned
s_l and its partial sums                                        22
tail cross term                                                 20
T_0, at most 2,162,687                                          22, unsigned
T_l                                                             22
================================================ ============== ============

Unless every tap is zero, T_0 lies in [2^20, 2^21 + 2^16) and reaches 2^21
from s0 / 2^r of about 496.5 up, so as a signed value it needs 23 bits. The
load path carries it unsigned in 24 bits into the pivot sum.

Two complex multipliers form G_c,0 and G_c,1 times the previous samples, and
a third of four products of 16 by 12 bits forms the terms of G_c,2 and
G_c,3 (G_0,2 and G_1,3 are real, G_0,3 is zero and G_1,2 is complex). Each
of its four products is used in both cycles of a sample, so it keeps that
form. For k > 0 the rounding forms rnd(x, k) by shifting first,
``floor( (floor((x - s) / 2^(k-1)) + 1) / 2 )`` with s = 1 for x < 0 and 0
otherwise, so the add after the shift is only as wide as the 9-bit or 11-bit
result and its saturation check.

Prefilter
---------

The trellis uses the direct metric, which needs a channel whose energy
arrives first. The prefilter finds the minimum-phase spectral factor f of the
whitened channel from the Cholesky factor of its autocorrelation matrix. It
then filters the matched-filter output of the burst by the inverse of the
conjugate time-reversed factor, run backwards in time for the right half,
where it is stable, and by the mirror image of that filter, run forwards in
time, for the left half. The trellis then sees the taps phi (a rounded f) on
the right half and conj(phi) on the left. Of all the channels with the same
spectrum, the minimum-phase one puts the most energy on the newest symbol, on
either half. The prefilter runs once per burst.

Normalization and load. Because r <= 12, the shift below is exact::

    shat_0 = s0 * 2^(12 - r)
    shat_l = s_l * 2^(12 - r)            l = 1..5
    T_0 = shat_0 + rnd(shat_0, 5)
    T_l = shat_l                         l = 1..5

shat_0 lies in [2^20, 2^21) unless every tap is zero, so T has the
factorizer's format (22 fractional bits, within 24 bits) without saturation.
The load of 1/32 keeps the matrix well conditioned on channels with a deep
spectral null.

Cholesky. A is the 6x6 Hermitian Toeplitz matrix with A_i,j = T_(i-j) for
i >= j. It is factored row by row, i = 0 to 5, each row's entries for
j = 0 to i - 1 before its pivot, in the arithmetic of the factorizer::

    L_i,j = sat24( rnd( (T_(i-j) - sum over k < j of mul22(L_i,k, conj(L_j,k))) * y_j , 16) )
    p_i = T_0 - sum over k < i of sq(L_i,k)
    d_i = max(p_i, 256)
    y_i = isqrt( floor(2^54 / d_i) )

The autocorrelation has five lags, so the band of the factor covers all six
rows. A floored pivot of the prefilter is not counted.

Taps and recursive coefficients, from the last row (f has 22 fractional bits,
phi 10 and beta 11)::

    f_0 = rnd(d_5 * y_5 , 16)                              (real)
    f_k = L_5,5-k                                          k = 1..5
    phi_k = sat11( rnd(f_k , 12) )                         k = 0..5
    beta_k = sat15( rnd( conj(f_k) * y_5 , 27) )           k = 1..5

beta_k approximates 2^11 conj(f_k) / f_0. The squares of f sum to about
T_0 2^22, so every part of phi lies within about 735 and sat11 does not
engage.

Matched filter. The known tail is moved to the observation side. Its
response is taken off the last three whitened samples, and the samples
before the burst and past it are zero. For m = 145 to 147 and c = 0, 1::

    z'_c(m) = sat11( z_c(m) - sum over j = 145..m of g_c,m-j )

z'_c(m) = z_c(m) for m = 0 to 144, and z'_c(m) = 0 for m < 0 and m > 147.
Before the saturation each part of z' lies within -1,789 and 1,791, 12 bits,
and sat11 keeps the matched filter's 11-bit operand (design review, M2).
For n = -5 to 60 and n = 87 to 144::

    Y(n) = sum over c = 0, 1 and k = 0..5 of conj(g_c,k) z'_c(n + k)
    Yhat(n) = sat18( rnd(Y(n) , r - 3) )

Every part of Y fits 24 bits.

End rows. With the tail on the observation side, the autocorrelation of the
data symbols lacks the terms of samples 148 and 149 at x(143) and x(144).
The truncated matrix B, taken from x(144) backwards (index q for x(144 - q)),
differs from the stationary one only in that corner, by the tail powers and
the tail cross term of the whitener::

    B_0,0 = T_0 - rnd(p_45 , r - 12)
    B_1,1 = T_0 - rnd(p_5 , r - 12)
    B_1,0 = conj( T_1 - rnd(x_45 , r - 12) )
    B_i,i = T_0                          i >= 2
    B_i,j = conj( T_(i-j) )              i > j, i - j <= 5, (i, j) not (1, 0)

Because r <= 12 the shifts are exact. The first six columns of its Cholesky
factor are formed in the arithmetic of the Cholesky above, for rows i = 0 to
10 and, within each row, columns j = max(0, i - 5) to min(i, 6) - 1 before
the pivot of rows 0 to 5::

    C_i,j = sat24( rnd( (B_i,j - sum over k = max(0, i-5) .. j-1 of mul22(C_i,k, conj(C_j,k))) * y'_j , 16) )
    p'_i = B_i,i - sum over k < i of sq(C_i,k)            i = 0..5
    d'_i = max(p'_i, 256)
    y'_i = isqrt( floor(2^54 / d'_i) )

Column q gives end row n = 144 - q, q = 0 to 5, with its own root, taps and
coefficients::

    f'_n,0 = rnd(d'_q * y'_q , 16)                           (real)
    f'_n,k = conj(C_q+k,q)                                   k = 1..5
    phi'_n,k = sat11( rnd(f'_n,k , 12) )                     k = 0..5
    beta'_n,k = sat15( rnd( conj(f'_n,k) * y(n - k) , 27) )  k = 1..5

where y(m) is the root of the sample that the coefficient filters, y'_(144-m)
for an end row m (139 to 144) and y_5 for m <= 138. Rows 138 and earlier keep
f, phi and beta. A floored end pivot is not counted.

The number of end rows is six. Four rows decide the noise-free bursts of
the edge-rate draw right but leave 10 of the 12 bursts of review channel B1
wrong at symbols 134 to 144 (one whitened component with taps 128, 0, 0, 0,
128 and -255), and six decide all of them right at 4 and at 8 states
(design review, B1). The truncated factor converges to the stationary one
only slowly, so the rows that it changes are chosen by these draws and not
by a bound. A seeded draw of channels with most of their energy in the late
taps (model check, ``--late-draw``, 1,000 noise-free bursts of each class at
4 states) confirms six for three of its four classes: late-heavy channels
need three rows, rising-power channels four, and two-ray channels with the
second ray at tap 4 or 5 seven, where six rows leave 2 of 1,000 bursts in
error. Channels with a strong last tap and a weak first tap, of B1's kind,
are not served by any count up to ten: six rows leave 29 of 1,000 in error
(all with one whitened component), against 691 with no end rows, and the
errors fall at the junction of the stationary and end rows. This class
stays a limit of the remedy (model/README.rst).

Recursive filter. The right half runs backwards in time, n = 144 down to 87,
and the left half forwards, n = -5 up to 60. Each half starts from zero. Its
coefficient k is zero where u(n + k) or u(n - k) would lie before the
half's first sample. The right half's coefficient b_n,k is
beta'_(n+k),k if n + k is an end row, 0 if n + k > 144, and beta_k
otherwise, and its gain is y(n) as above. The left half's coefficient
a_n,k is 0 if n - k < -5 and conj(beta_k) otherwise::

    u_R(n) = sat13( rnd( Yhat(n) * y(n) - 256 * sum over k = 1..5 of b_n,k * u_R(n + k) , 19) )
    u_L(n) = sat13( rnd( Yhat(n) * y_5 - 256 * sum over k = 1..5 of a_n,k * u_L(n - k) , 19) )

Each product and the sum are exact, and each sample is rounded and saturated
once. The zero coefficients alone define the result, and no value of an
earlier pass or of the other half enters it. The prefilter also clears the
recursion's history at the start of every filter pass and runs four empty
slots between the halves (Schedule), so that no earlier value reaches a
product even with a zero coefficient (design review, H2).

Read as integers, u_R(n) approximates the sum of phi_k x(n - k) (phi'_n on
the end rows) and u_L(n) the sum of conj(phi_k) x(n + k), with the symbols x
of unit magnitude and x(m) = 0 outside the burst and on the right half's
tail.

The filtered samples go into the burst's W buffer in trellis order, beside
the whitened samples. Address 66 + i holds u_L(60 - i) for i = 0 to 60, and
address 194 + i holds u_R(87 + i) for i = 0 to 57, with the real part in
bits 12:0, the imaginary part in bits 25:13 (two's complement) and bits
63:26 zero. Addresses 127 and 252 to 255 are not written, and the trellis
does not read them (Trellis).

Schedule. The prefilter takes a burst in two passes. The front pass runs
beside the whitener's sample pass and starts when the prefilter takes g at
the end of the whitener's tap pass. r comes with s0, 8 cycles later, and is
first used in the filter pass, because the matched filter stores Y, not
Yhat. The filter pass follows the whitener's end. The Cholesky, f_0, beta_k,
phi and the end chain run on the factorizer's engine, in its second program
(Factorizer). The prefilter itself holds the matched filter, the recursion,
the rotation of the taps and the recursion's registers.

In the front pass the matched filter runs on the whitened samples as the
whitener writes them. It forms the six products conj(g_c,k) z'_c(n + k) of
one component a cycle, two cycles a sample, which keeps pace with the
whitener's writes. Taps 0 to 2 run on the recursion's three complex units,
which are otherwise idle in this pass, and taps 3 to 5 on three complex
multipliers of their own with three real products each. z(145) to z(147)
enter less the tail's response, whose parts are sums of up to three taps.
Y(n) is stored at the W address of the filtered sample of the same n, in the
cycles that the whitener's writes leave free, and Y(-5) to Y(-1) are held in
registers. Two zero samples follow z(147), two cycles apart, for Y(143) and
Y(144).

Meanwhile the factorizer factors the matrix A on its stationary stream and
the end matrix B on its end stream (Factorizer). The stationary stream loads
T_0 into its pivot sum as soon as the valid bit is set, 8 cycles into the
front pass, and starts the root of row 0 four cycles later. After each y_j it
scales the entries L_i,j of column j, and during each root it forms the sums
of the next rows that need no new y. This order gives the same integers as
the row order above, because each entry depends only on entries of earlier
columns and on y_j. The pivot chain that gates the filter pass is, for each
row i = 1 to 5, the scale of L_i,i-1 by y_(i-1), its square subtracted from
the pivot, and the root. The end chain is the same kind of chain on B, six
roots on the second root unit, with its products in the cycles that the
stationary chain leaves free. The trace below is measured on the RTL
(workload run, every burst alike), in cycles from the front pass's first
cycle.

====================================== =============== ============
event                                  release 3.0 RTL RTL 4.0
====================================== =============== ============
y_0                                    49              30
y'_0                                                   31
y_1                                    98              60
y'_1                                                   71
y_2                                    149             107
y'_2                                                   138
y_3                                    213             154
y_4                                    281             236
y'_3                                                   270
y_5                                    331             291
filter pass starts                     351             317
y'_4                                                   323
y'_5                                                   421
right half released, tick 140                          489
last end coefficient written                           508
last engine job ends                                   605
====================================== =============== ============

The filter pass starts once the whitener has ended (cycle 276) and turned
its W buffers over, the two zero samples are filtered, and the stationary
stream has written beta_5 and reached its wait.

The recursion takes one slot every two cycles, because a read and a write of
the single-port W alternate. Its 128 slots run the left half, n = -5 up to
60 (slots 0 to 65), four empty slots (66 to 69), then the right half,
n = 144 down to 87 (slots 70 to 127). Slot j reads its Y at tick 2j, so the
right half's first read is at tick 140. In each slot the three complex units
form Yhat y, beta_4 u and beta_5 u in one cycle and beta_1 u to beta_3 u in
the other. A slot's u is complete at the end of tick 2j + 8, and its write
issues at tick 2j + 9, over Y for n = 0 to 60 and 87 to 144. The empty
slots read and write nothing. They take a zero Y and zero coefficients, so
the four u that they shift into the history are zero. The history is also
cleared when the pass starts. Three complex units are needed for both
halves to stay in the pass. With two, a slot would take three cycles and
the 128 slots 384 cycles against 256 (design review, A1). Every beta_k is
held before the pass starts.

The right half's gain and coefficients are chosen by slot. At position
p = 144 - n the gain is y'_p for p <= 5 and y_5 after, and coefficient k is
zero for p < k, the end coefficient of row n + k for p - k <= 5, and beta_k
after. End coefficient (q, k) is therefore used first in slot 70 + q + k.
The recursion takes it into its operand registers at tick 148 + 2q for
k = 1 and 2, 150 + 2q for k = 3, 151 + 2q for k = 4 and 153 + 2q for k = 5,
and the gain y'_q at tick 145 + 2q. The last, (5, 5), is taken at tick 163.

Release of the right half. The pass stops at tick 139 until the factorizer's
end stream has issued its mark, end word 183, and goes on from the cycle
after the factorizer signals it. While the pass stands at tick 139, the
tick does not advance, no read issues, and the write of slot 65 (u_L(60) at
address 66) is repeated in every held cycle with the same data. The slots
then in flight are that one and the empty slots, whose products are zero,
so the held cycles change no value. The mark is placed so that every end
coefficient and gain written after it lands at least 2 cycles before the
recursion takes it. The engine's timing from the mark on does not depend on
the filter pass, but for one sequencer cycle that the stationary stream's
filter wait can take, which the margin covers. In the workload run the pass
stands 32 cycles at tick 139, and a pass that starts late does not stand at
all. The margin is measured on the RTL: 2 cycles in every pass of every
run. With the mark two words earlier the margin is -1 and the workload run
fails. Any change of the engine, of either program or of the prefilter's
slot timing needs the mark placed and the margin measured again.

Without the stand the pass takes 265 cycles, the 256 ticks of its slots and
the pipeline, against 273 in release 3.0. The burst is offered to the
trellis when the pass ends, 297 cycles after it starts in the workload run,
and the pass ends only once the factorizer has ended its last job.

After the mark, the end stream forms the last end coefficients and then,
once the filter pass has started, the taps f_0 to f_5 of the stationary row
and f'_0 to f'_5 of each end row (42 scales). The prefilter's write port
forms phi or phi' of each tap as it is written, and its rotated tap A_k[1]
in the cycle after. The last engine job ends 288 cycles after the pass
starts (workload run), before the pass ends.

W port. The schedule of the single-port W buffer follows that of release
3.0, with the recursion's halves in the new order. Neither the whitener's
cross-products nor the factorizer's engine uses W. Cycles of the front pass
count from its first cycle, and ticks of the filter pass from its start.

============= ============================= ====================================================
pass          cycles                        use of the port
============= ============================= ====================================================
front pass    alternate cycles 11 to 265    127 writes of whitened samples
front pass    free cycles from 28           119 writes of Y, the last ones after the whitener's
                                            last write
filter pass   even ticks 10 to 130 and      119 reads of Y, slots 5 to 65 and 70 to 127
              140 to 254
filter pass   odd ticks 19 to 139 and       119 writes of u, slots 5 to 65 and 70 to 127, and
              149 to 263                    the write of slot 65 again in each held cycle
============= ============================= ====================================================

The whitener ends 276 cycles into the front pass. A Y write waits for a
cycle without a whitener's write, so the two never meet. Slots 0 to 4 take
Y from the edge registers, and their u (n = -5 to -1) is not stored. Reads
issue only on even ticks and writes only on odd ones, and the stand keeps
the tick at an odd value, so a read and a write never meet, whatever the
stand's length (design review, H4).

Ownership. A burst owns its W buffer from the whitener's first write to the
trellis's last step, and bursts alternate between W0 and W1. The prefilter
gives the trellis one set of per-burst outputs, phi_k and its rotation
A_k[1] for k = 0 to 5 and the tag, and the factorizer writes the six end
rows into the trellis's register file (Trellis). Both are written only in
the filter pass, after the engine's wait for it, and held until the trellis
has finished that burst's last step. A burst held at the end of its front
pass therefore leaves the sets of the burst ahead intact (design review,
A6), and no end row is ever in memory that the next burst's front pass
writes (design review, G4). beta_k and the 150 bits of end coefficients of
each end row, in the prefilter, and y_5 and y'_0 to y'_5, in the
factorizer's root registers, are the recursion's working registers. Each
end coefficient has a clock gate of its own. They are written in the front
pass and, after the mark, in the filter pass before the right half uses
them. The factorizer's release signal is cleared when its second program
starts, and a front pass starts only after the previous burst's filter pass
has ended. The whitener turns its buffers over only once the
trellis has released the other one, so the next burst's filter pass cannot
start before that step. The next burst's matched filter runs in the
meantime in the other W buffer, and its Cholesky in the factorizer.

Widths. Every product and register has the width that the formulas and
formats give, and no more (Y within 24 bits, Yhat 18, beta 15, u 13, phi 11,
the roots 24 bits unsigned because a floored pivot gives 2^23).

================================================ ============== ============
value                                            operands       bits
================================================ ============== ============
z' on samples 145 to 147, before sat11                          12
matched-filter product conj(g) z', one real      9 x 11         20
product
complex part of a matched-filter product                        21
Y, a sum of twelve complex products                             24
Yhat                                                            18
Yhat y, one real product                         18 x 24        42
beta_k u, one real product                       15 x 13        28
complex part of beta_k u                                        29
sum of beta_2 u to beta_5 u                                     31
sum before the rounding to u                                    42
u and its history                                               13
y_5 and y'_0 to y'_5                                            24, unsigned
beta_k and beta'_n,k                                            15
phi_k, phi'_n,k, A_k[1] and A'_n,k[1]                           11
rotation product 46341 (Re phi -+ Im phi)        16 x 12        28
================================================ ============== ============

The near unit forms Yhat y from the two 12-bit halves of the slot's root, 18
by 13 bits a product. Every product of the second program fits the
factorizer's multiplier of 25 by 25 bits (Factorizer). The rotated tap is rnd(46341 (Re phi - Im phi), 16) and
rnd(46341 (Re phi + Im phi), 16) (Trellis), and its parts lie within about
735, as those of phi.

Trellis
-------

The trellis decides the right half, symbols 87 to 147 in increasing order,
and the left half, symbols 60 down to 0, with the steps of the two halves
interleaved (Trellis pipeline). Step i = 0 to 60 of a half decides
symbol n_i (87 + i on the right, 60 - i on the left) from the filtered sample
u(n_i), which is u_R(n_i) at W address 194 + i on the right and u_L(n_i) at
address 66 + i on the left. Steps 58, 59 and 60 of each half decide tail
symbols. On the right half's tail steps the trellis takes zero in place of
the filtered sample and does not read W.

States. At 4 states a state is the set partition (subset) of the newest
symbol, k = m mod 4, which holds the two antipodal points k and k + 4. At 8
states a state is the newest symbol m. Either way each survivor holds the five
newest symbols of its path exactly, so every symbol of the metric is known
per survivor.

Direct metric. The taps of step n are t_k = phi_k on the right half, except
at the end rows n = 139 to 144 (right-half steps 52 to 57), where they are
phi'_n,k, and on the tail steps, where they are zero, and t_k = conj(phi_k)
on the left, k = 0 to 5. For each step the trellis uses the
rotated taps R_k[m] = rho(t_k, m), m = 0 to 7, where rho(v, m) approximates
v exp(j pi m / 4)::

    rho(v, 0) = v
    rho(v, 1) = ( rnd(46341 (Re v - Im v), 16) , rnd(46341 (Re v + Im v), 16) )
    rho(v, m) = (-Im rho(v, m-2) , Re rho(v, m-2))      m = 2, 3
    rho(v, m) = -rho(v, m - 4)                          m = 4..7

The metric of a path whose new symbol is m_0 and whose five previous symbols
are m_1 (the newest) to m_5 is::

    e = u(n_i) - sum over k = 0..5 of R_k[m_k]
    D(m_0 .. m_5) = min( rnd( |e|^2 , 9) , 4095 )

It is the squared distance between u(n_i) and the path's response divided
by 2^9. On the right half's tail steps, n = 145 to 147, the tail is already
on the observation side and D = 0. The previous symbols are x(n-1) to x(n-5)
on the right half and x(n+1) to x(n+5) on the left. e is exact, and each of
its parts fits 15 bits, so the rounded square may be limited to any value
from 4,095 up without changing D.

Branches. The symbols allowed on a branch into state s are:

=============== ============================================================
configuration   allowed symbols into state s
=============== ============================================================
4 states, 8PSK  s and s + 4, the two parallel branches
4 states, GMSK  0 into state 0 and 4 into state 2; none into states 1 and 3
8 states, 8PSK  s
8 states, GMSK  s into states 0 and 4; none into the others
=============== ============================================================

On the tail steps only the symbol 0 is allowed, so only state 0 has a branch.
GMSK at 4 states is thus the 2-state trellis of symbols 0 and 4 on states 0
and 2, with no parallel branches.

The branch from state p to state s appends to p's survivor a symbol x(p, s),
has the metric B(p, s) in [0, 4095] and carries a 4-bit parallel field
P(p, s):

- In a GMSK burst, a state p with no allowed symbol (1 and 3 at 4 states,
  other than 0 and 4 at 8) has B(p, s) = 4095 for every s.
- A branch into a state with no allowed symbol has B(p, s) = 4095.
- A branch with one allowed symbol m has B(p, s) = D(m, m_1 .. m_5), where
  m_1 to m_5 are the symbols of p's survivor, newest first.
- A branch with the two parallel symbols s and s + 4 takes s + 4 only if
  D1 = D(s + 4, m_1 .. m_5) is less than D0 = D(s, m_1 .. m_5), and s on a tie.
  B(p, s) is the smaller of the two and
  ``P(p, s) = min(floor(|D0 - D1| / 32), 15)``.

A branch held at 4095 appends s (2s in a 4-state GMSK burst). P(p, s) is 15
on every branch without a parallel choice. Every branch metric is complete
before the loop, so the parallel select is made ahead of it. P(p, s) is first
used one step after its branch is taken, so it may be formed in a later cycle
from held values of D0 and D1, as long as every step word stays as defined.

Add, compare and select. State metrics are 14-bit modulo integers. For each
state s the candidates M(p) + B(p, s), one per state p, are compared by the
sign (bit 13) of their 14-bit difference, and the smallest wins; a tie goes to
the lower p. With the winner w, M(s) becomes w's candidate, s's survivor
becomes the four newest symbols of w's survivor with x(w, s) appended as the
newest, and s's parallel field becomes P(w, s).

Start of a half. Let h_1 to h_5 be the training symbols before the first step,
newest first: 86, 85, 84, 83, 82 on the right and 61, 62, 63, 64, 65 on the
left. The state of h_1 (h_1 mod 4 at 4 states, h_1 / 2 in a 4-state GMSK
burst, h_1 at 8 states) starts with M = 0 and the survivor h_1 .. h_5. Every
other state s starts with M = 4095 and the survivor (s, h_2 .. h_5), with 2s
in place of s in a 4-state GMSK burst. Every parallel field starts at 15.

Because every branch metric is complete and saturated to [0, 4095] before the
loop, the state metrics never spread by more than 4,095 and the candidates by
more than 8,190, which is under 2^13, so the modulo compare is exact. This
holds in GMSK bursts too, where the candidates from the states without
symbols are the largest.

Bit margins. Let w win state s and let x_w be the newest symbol of w's
survivor, that is, the symbol of the previous step on the winning path. For
each bit b (d0, d1, d2), the margin is the smallest candidate difference
M(p) + B(p, s) - (M(w) + B(w, s)) over the states p whose survivor's newest
symbol differs from x_w in bit b, or 4095 if there is none. Its 4-bit field
is::

    q_b = min( floor(margin / 32) , 15 )

At 4 states the two symbols of a subset differ in d0 and d1 and agree in d2.
For d0 and d1 the field is therefore limited further to the parallel field
carried with w's survivor, ``q_b = min(q_b, P_w)``, because that bit was
also decided by the parallel select. At 8 states the newest symbol of p's
survivor is p, which is the rule of release 1.0. Margins and fields use the
survivors and parallel fields from before the step's update.

Step word. At 4 states the trellis writes one 64-bit word a step at address
64 h + i, with h = 0 for the right half and 1 for the left. Bits 3 s + 2 to
3 s hold state s's winner field: x_w in 8PSK bursts, and w (0 or 2) in GMSK
bursts. Bits 12 + 12 s + 4 b + 3 to 12 + 12 s + 4 b hold q_b of state s, and
bits 63:60 are zero. The bursts alternate between T0 and T1, starting with T0
after reset, so a burst uses 122 of the 256 words of its buffer.

At 8 states the word is 128 bits, written into T0 (bits 63:0) and T1 (bits
127:64) at address 64 h + i. Bits 3 s + 2 to 3 s hold w, bits
24 + 12 s + 4 b + 3 to 24 + 12 s + 4 b hold q_b of state s, and bits
127:120 are zero.

Traceback and soft values
-------------------------

Each half is traced back from state 0, the tail symbol, at its last step. At
step i = 60 down to 1 the entry of the traced state s in the step word gives
its winner field f and three fields q_b, which belong to the symbol of step
i - 1:

=================== ================== ===================
configuration       symbol of step i-1  next traced state
=================== ================== ===================
4 states, 8PSK      f                  f mod 4
4 states, GMSK      2 f                f
8 states            f                  f
=================== ================== ===================

Soft value b of a symbol is::

    soft_b = +(2 q_b + 1)   if bit b of the traced symbol is 0
    soft_b = -(2 q_b + 1)   if it is 1

as a 6-bit two's-complement number, so its sign is always the hard decision.
In GMSK bursts the first field carries the GMSK bit (0 for m = 0, 1 for m = 4)
with the field of d0, and the other two fields are zero. At 4 states this is
the margin between states 0 and 2, because the candidates from states 1 and 3
are never smaller than those from states 2 and 0.

The soft values of data symbols 3 to 60 and then 87 to 144 leave in that order,
116 beats a burst, with ``soft_data`` bits 5:0, 11:6 and 17:12 holding fields
d0, d1 and d2. ``soft_first`` marks the first beat and ``soft_last`` the 116th.
At 4 states the traceback of one burst runs while the trellis writes the next
burst into the other T buffer. At 8 states T0 and T1 are written and read as
one word, so the trellis and traceback of consecutive bursts run in sequence.

Trellis pipeline
----------------

A branch metric of step n + 1 from state s depends on all five symbols of
s's survivor, which the select of step n decides, so the square has to
follow that select. In the same cycle as the add, compare and select it does
not fit (about 8.8 ns of cells), and formed ahead of the select for every
candidate predecessor it would need 128 complex squares a step. The right
and left halves are independent trellises, so the trellis interleaves them
slot by slot, with the right half on even and the left half on odd slots.
Each step takes a metric slot and then a select slot. The state units still
finish one step every cycle, each of their two register stages holds one
half, and no path is multicycle. A burst takes 124 slots, 62 a half with the
start step, and 133 cycles from the launch until the trellis releases it.

The residual register of state unit s holds r(s) = u(n) less the sum over
k = 1 to 5 of the rotated taps of s's survivor, formed by the previous
select. In the metric slot the unit computes:

- d = r(s) - c, where each part of c is 0, +phi_0, -phi_0, +q or -q
  (q = Re A_0[1], phi_0 is real), which takes eight subtractions.
- X(m) = (d_re^2 + d_im^2 + 256) >> 9 for the eight symbols m, one merged
  sum each, which equals ``rnd(|d|^2, 9)``. A part outside [-2048, 2047]
  gives 8191, which clamps.
- The older part of the next residual, u(n + 1) less the rotated taps 2 to 5
  of the survivor's four newest symbols, with adds only.
- The hold flags of branches without a symbol (tail steps, GMSK).

These are registered in the unit's bundle. In the select slot unit s reads
the bundle of every unit p and computes:

- D0 = clamp(X_p(s)) and D1 = clamp(X_p(s + 4)), the pick D1 < D0, both
  candidates M(p) + D0 and M(p) + D1 beside the pick, then the chosen one,
  and the parallel field from ``|D0 - D1|``.
- The six pairwise compares of the 14-bit candidates and the one-hot winner,
  forced to unit 0 at a half's start step.
- The next residual of each candidate, its older part minus or plus A_1[s]
  by the pick (A_1[s + 4] = -A_1[s]).
- A one-hot AND-OR select of the metric, survivor, parallel field and
  residual.

The margins and the step word are formed one cycle later from the held
candidates, compare results and newest symbols, and written to T a cycle
after that.

The left half runs on conj(u) with negated symbol indices. Because the left
tables are A^L_k[m] = conj(A_k[-m]), the residual on conj(u) is the
conjugate of the left half's residual and ``|d|^2`` is the same, so both halves
use the right half's tables.

Tap registers. The state units read their taps from registers loaded in
every cycle for the half that enters the stage in the next cycle, each with
its row multiplexer in front (design review, G2). A tap is phi_k and
A_k[1], 44 bits. The slots of step n use row n for the offsets of the
metric slot and row n + 1 for the older part of the next residual and its
last term:

================================ ============================================ ===========
register                         contents                                     bits
================================ ============================================ ===========
metric stage, in the trellis     taps 2 to 5 of row n + 1                     176
select stage, in the trellis     tap 1 of row n + 1                           44
offsets, in every state unit     tap 0 of row n as +phi_0, -phi_0, +q and     48 + 48
                                 -q, 12 bits each, and the mirrored set for
                                 the left half
================================ ============================================ ===========

The offsets stay in the state units, as in release 3.0, because a single
offset register in the trellis would put its fan-out to every unit in front
of the residual subtraction.

A row is the stationary set on the left half and on the right half's rows
87 to 138, end row n from the register file on rows 139 to 144, and zero on
rows 145 to 147. The metric slot of step 51 therefore takes tap 0 of row
138 and taps 2 to 5 of end row 139, and that of step 57 tap 0 of end row
144 and the zero row. On the tail steps the residual and the offsets are
zero, so every allowed branch has D = 0 with no change to the state units.
The left half always takes the stationary set. The state units see
registered taps as in release 3.0, and nothing is added between the select
of one step and the metric of the next, so the loop and the survivor path
keep their depth.

The register file holds the six end rows, 6 by 264 bits (six taps of 44
bits a row), with a clock gate for each tap. The factorizer writes it in the
filter pass, after the engine's wait for the pass, through the prefilter's
write port, which forms phi'_n,k and A'_n,k[1] as for the stationary set,
and it is held until the trellis has finished the burst's last step
(Prefilter, Ownership). Its select by row is a plain multiplexer of the six
rows in front of each stage register and of the offsets, so no row index
becomes a shift of the whole file.

The edge table of release 3.0 and the edge term E of its metric are
removed.

Loop timing budget
------------------

The select slot (the loop: metric, candidate, winner, metric) and the metric
slot (the survivor path: winner, residual, branch metric) must each close in
one 6.41 ns cycle at the slow corner (1.08 V, 125 C) with no multicycle or
false-path exception. The clock is reduced by 0.89 ns of setup uncertainty,
0.19 ns for the block and 0.70 ns held back for the wires of the trellis,
and every delay is derated by 1.05. Timing analysis then requires the data
at 5.30 ns, after the setup time of the capturing flip-flop.

The planned delays are read from the slow Liberty at 0.15 ns input slew and
10 fF load (flip-flop clock to output 0.40 ns, XOR 0.25 ns, AOI and OAI
0.20 ns, 2:1 multiplexer 0.24 ns, 4-input AND 0.29 ns, buffer 0.18 ns). Their
totals count the setup time again, which keeps them on the safe side. The
metric slot is compared with synthesis's timing estimate of the trellis,
synthesized alone at 4 states, and the select slot with static timing of the
same netlist with ideal clocks and no wire delay.

============================================================ ======= ========
metric slot (survivor path)                                  planned estimate
============================================================ ======= ========
residual register, clock to output                           0.40    0.39
16-bit offset subtraction (prefix carry)                     1.30    1.35
two 12-bit squares and bias, radix-4 tree, 25-bit sum        3.30    3.54
setup                                                        0.20
total, against 5.30                                          5.20    5.28
============================================================ ======= ========

============================================================ ======= =========
select slot (loop)                                           planned zero-wire
============================================================ ======= =========
bundle register, clock to output                             0.40    0.26
clamp to [0, 4095] (OR3, AOI)                                0.50    0.55
14-bit candidate sum beside the 12-bit parallel compare      1.30    1.20
pick (2:1)                                                   0.25    0.20
sign of the 14-bit difference, six per unit                  1.20    1.15
one-hot winner (AND4)                                        0.30    0.25
fan-out to about 60 select bits, AND-OR select               0.70    0.68
setup                                                        0.20
total, against 5.30                                          4.85    4.29
============================================================ ======= =========

In the final trellis RTL the metric slot meets synthesis's estimate with
0.02 ns to spare. The zero-wire slacks are +0.90 ns for the metric slot,
+1.03 ns for the select slot and +0.99 ns for the step word, beyond the
0.70 ns held back for wires. The wire share is measured at placement
in the loop report, where both slots are listed stage by stage.

The 8-state survivor path of release 1.0 was budgeted at 5.40 ns by the
same Liberty figures and closed in the layout at +0.051 ns, so those figures
underestimated that path by 0.50 to 0.77 ns once wires were added. The slots
are therefore judged by the estimate and the zero-wire timing of the
netlist, not by the planned column.

Size
----

Release 1.0, at 8 states with the matched-filter metric, gave 172,697 cells
for its frozen RTL (commit ce9246b). The first synthesis of the whole block
at 4 states gave 163,079 cells, and release 2.0 (frozen RTL 6622e1a,
released as 7e34722) gives 162,989 cells and 15,299 registers, with
synthesis's estimate 0.08 ns short of the clock (runs/synthesis.rst). At 8
states the trellis alone misses that estimate by 0.85 ns in the metric slot,
so the value 8 stays legal in the RTL, the model and the testbench but
would need timing work before it could be built. The requirements' plan is
about 105,000 cells, and the size check allows 210,000.

The datapath specified here runs the prefilter's Cholesky on the
factorizer's engine, forms the whitener's cross-products on one complex
multiply-accumulate and gives every product and register of the two units
the width that the formulas need. Its budget at synthesis is at most
135,000 cells, and the unit budgets below add up to 134,919. Counts of
release 2.0 and of the frozen RTL of this datapath (commit 71f2015) are
those of their netlists, by unit and by sub-block (runs/synthesis.rst).

================= ============ ============ ============
unit              release 2.0  budget       frozen RTL
================= ============ ============ ============
``u_prefilter``   55,654       33,000       33,504
``u_trellis``     44,779       44,779       46,065
``u_whitener``    31,489       23,000       21,070
``u_estimator``   14,027       14,027       14,109
``u_factorizer``  12,842       15,900       16,341
``u_traceback``   2,089        2,089        2,043
``u_registers``   1,061        1,061        1,068
``u_ingest``      885          900          871
top               163          163          233
block             162,989      134,919      135,304
================= ============ ============ ============

The frozen RTL gives 135,304 cells, so the block misses its target of
135,000 by 304 cells, and the prefilter misses its 33,000 by 504. Both
targets stand unmet. The whitener lies 1,930 cells under its budget and the
factorizer 441 over it. The trellis and the estimator, whose RTL is that of
release 2.0, come out 1,286 and 82 cells larger, because synthesis maps the
block flat and a unit's count moves with the rest of the netlist.
Synthesis's timing estimate misses the clock by 0.09 ns, on the path from
ingest's sample index to ``sample_ready`` (release 2.0: 0.08 ns, in the
prefilter).

The budget deviates from the requirements' plan of about 105,000 cells by
about 30,000 (29%). The units that the revision leaves unchanged take
63,004 cells in release 2.0, which leaves about 42,000 of the 105,000 for
the prefilter, the whitener and the factorizer, against their budgets of
71,900 and their 70,915 cells in the frozen RTL. Two limits keep the
difference, and they also keep the prefilter above its budget:

- The 1,500-cycle latency, of which the frozen RTL leaves 87 cycles free,
  keeps the recursion's three complex units (18,342 cells), the matched
  filter's own multipliers (5,661) and the estimator's and the
  factorizer's separate datapaths, as the table of other sources below
  gives.
- The trellis loop at 156 MHz keeps the four state units and their
  branch metrics, 44,779 cells, which no direction of this revision
  touches.

The size check's 210,000 cells is the limit that sign-off holds the block
to, and the budget keeps 75,000 cells below it.

Prefilter. The prefilter has no multiply-accumulate engine, entries or
reciprocal square root of its own, which take 20,196 cells in release 2.0.
Nor does it hold the edge terms' working registers (``edge_*``, ``cross_*``,
``diagonal_*``, 286 of the row's 518 register bits) or the engine's program
and sequencer. It reads y_5 from the factorizer, offers the table and
rotation operands on a port (the engine operand row), and has a port
through which the factorizer writes beta, the taps and the tables.

=================================================== ============ ============
sub-block                                           release 2.0  frozen RTL
=================================================== ============ ============
recursion, pair and near units                      18,183       18,342
matched filter, taps 3 to 5                         5,779        5,661
matched filter, window and sum                      2,443        2,413
tables, Y edges                                     1,659        1,658
tables, phi and rotated                             1,280        950
tables, beta                                        598          619
tables, edge terms (release 2.0: and tail pair)     2,731        1,140
engine, multiply-accumulate                         15,426
engine, entries                                     3,443
reciprocal square root                              1,327
engine operand                                                   680
control and muxes                                   1,224        930
registers                                           255          175
shared                                              1,306        936
``u_prefilter``                                     55,654       33,504
=================================================== ============ ============

The recursion and the matched filter take 26,416 of the prefilter's 33,504
cells, as many as in release 2.0 (26,405), because the widths that the
formulas give leave their products as they were. These are the units that
the latency keeps (below), so the prefilter stays 504 cells over its budget.

Whitener. The whitener forms its cross-products on one complex
multiply-accumulate with an accumulator of 22 bits a part, where release 2.0
had 24 parallel products of 9 by 9 bits, used for 12 cycles a burst.

=================================================== ============ ============
sub-block                                           release 2.0  frozen RTL
=================================================== ============ ============
complex multipliers                                 6,949        6,986
multiplier operands                                 321          322
third multiplier                                    3,337        3,341
accumulation                                        2,376        2,027
rounding and peak                                   3,404        1,511
tap cross-products                                  10,206       3,803
operand latch                                       1,650        903
tap tables                                          1,780        787
W buffers                                           687          691
registers                                           182          163
control and muxes                                   492          446
shared                                              105          90
``u_whitener``                                      31,489       21,070
=================================================== ============ ============

Factorizer. The second program and its outputs add to the factorizer: the
second program (143 words) and a sequencer that starts a product a cycle,
the y_4 and y_5 registers, the pivot sum and the second accumulator, the
rounder's shifts 9, 15, 27 and r and its factors 1, -1, 2, -2, -4 and 46341,
the T_l load path with T_0's rnd(shat_0, 5) and the edge-term operands
and the coordinate selects, and the write port to the
prefilter with its inputs from the whitener and the prefilter. Together
these add 3,499 cells to release 2.0's 12,842.

=================================================== ============
sub-block                                           frozen RTL
=================================================== ============
multiplier and rounding                             5,339
accumulators                                        4,493
reciprocal square root                              1,377
roots                                               500
outputs                                             2,008
F memory                                            1,614
registers                                           224
control and muxes                                   341
shared                                              445
``u_factorizer``                                    16,341
=================================================== ============

The prefilter's write port adds phi's rnd(f, 12) and sat11, and beta's sat15
and conjugate, a few tens of cells. Ingest's count of bursts in the
factorizer, which falls at the end of a burst's last engine job, is within
its budget of 900 cells.

Other sources were examined and are kept or rejected as follows.

====================================== ============= ==========================================================
source                                 release 2.0   finding
====================================== ============= ==========================================================
matched filter's own complex           5,779         Kept. Twelve complex products a sample at two cycles a
multipliers of taps 3 to 5                           sample need six complex units, and three of them are the
                                                     recursion's. Without the other three the matched filter
                                                     takes four cycles a sample, the front pass about 290
                                                     cycles more, and the latency about 1,745 cycles, over
                                                     the limit.
recursion with two complex units       18,183        Rejected (A1). A slot takes three cycles, the filter
                                                     pass 396 cycles against 264, and the latency about
                                                     1,545 on the frozen RTL.
whitener, third multiplier             3,337         Kept in its form, four products of 16 by 12 bits, each
                                                     used in both cycles of a sample. The products are 28
                                                     bits wide, 3,341 cells in the frozen RTL.
whitener, rounding and peak            3,404         The rounding shifts first and adds at the result's
                                                     width, 1,511 cells in the frozen RTL.
estimator and factorizer datapaths     14,027 and    Not shared. The covariance needs six products of 14 by
                                       12,842        14 bits a cycle for the 84 cycles of its run at the end
                                                     of the training. On the factorizer's one product a
                                                     cycle it would take about 500 cycles, over 400 more
                                                     than the 87 cycles the latency leaves. The factorizer's
                                                     products of 25 by 25 bits would take four passes each
                                                     on the estimator's units, which would slow the 4x4 job
                                                     about fourfold.
====================================== ============= ==========================================================

Release 4.0. The burst-end remedy with six end rows is budgeted at most
148,000 cells at synthesis, against release 3.0's 135,304. The budget starts
from the trial synthesis of an RTL of four end rows (139,283 cells, the end
taps in the prefilter, the end roots on the one root unit), adds the two
further end rows scaled from its sub-blocks, and adds the items of the
engine taken (Factorizer) and of the trellis's tap registers. The cells that
the remedy removes are already credited in that trial: the trellis's edge
table and edge term (the trellis fell by 3,421 cells), the prefilter's edge
terms, engine operand port and right Y edge registers, and the factorizer's
table words. Synthesis of nearly the same RTL has moved the flat count by
about 1,300 cells between runs.

=============================================================== ============
item                                                            estimate
=============================================================== ============
four end rows on the one root unit (trial synthesis)            +3,979
end rows 139 and 140: taps and rotated taps, 528 bits           +1,670
end rows 139 and 140: coefficients, 300 bits                    +1,050
end roots y'_4 and y'_5                                         +160
recursion's coefficient and gain select over six rows           +450
row select of 264 bits over six rows, about 2 cells a bit       +550
end program, 282 words                                          +450
second reciprocal square root unit, 18 cycles                   +1,638
first reciprocal square root unit, 37 to 18 cycles              +261
complex accumulators D and E of the end chain                   +1,600
three-product multiply-accumulate: pre-adders, kept k1, signs   +600
at the pair adder
issue in every free cycle, release mark                         +300
two stage tap registers in place of one                         +200
a clock gate for each end tap and coefficient, in place of an   -4,410
enable select (two trial syntheses)
total against release 3.0                                       +8,498
=============================================================== ============

The items undercount the factorizer. They give it about 23,900 cells, and
the trial synthesis of the RTL gives 24,994, most of the difference in the
two programs' words and the two-stream issue logic, which synthesis maps
into logic shared with the datapath. The unit budgets are therefore split
again with the factorizer at its trial size (design review, H5). Its 3,200 cells over the
earlier 22,000 come from the prefilter and the trellis, which the clock
gates of the end sets made smaller than their items. The frozen RTL column
is the flow's synthesis of the frozen RTL (commit dee8ef5, runs/synthesis.rst).

================= ============ ============ ============ ============
unit              release 3.0  four rows    budget 4.0   frozen RTL
                               (trial)
================= ============ ============ ============ ============
``u_prefilter``   33,504       38,363       34,600       33,714
``u_trellis``     46,065       42,644       47,000       45,179
``u_factorizer``  16,341       18,923       25,200       24,994
``u_whitener``    21,070       21,153       21,000       20,500
other units       18,324       18,200       18,200       17,780
block             135,304      139,283      146,000      142,167
================= ============ ============ ============ ============

The unit budgets add up to 146,000, which keeps 2,000 cells under the limit
of 148,000, more than the spread between runs. The frozen RTL lies 3,833
cells under the budgets and 5,833 under the limit, and every unit lies
within its budget. Against the requirements' plan of about 105,000 cells the
block deviates by 37,167 (35%), for the reasons given above for release
3.0 and the six end rows. Between the RTL's last two trial syntheses the units
whose RTL did not change moved by 415 to 910 cells, which is the spread
between runs. The end taps move
from the prefilter, where the four-row RTL held them (3,335 cells), to the
trellis's register file of six rows (1,628 cells and their clock gates in
the trial), so the prefilter falls and the trellis rises against the
four-row trial.

In the frozen RTL the factorizer splits as follows. The sub-blocks are
counted by the registers that each drives, and the logic that feeds several
sub-blocks, most of it the two programs and the issue logic, is counted as
shared. The split therefore does not compare row by row with release 3.0's
table above.

=================================================== ============
sub-block                                           frozen RTL
=================================================== ============
multiplier and rounding                             5,570
accumulators A, B and P, operands                   1,584
end chain accumulators C, D, E and Q                894
second products and squares                         546
reciprocal square root                              1,856
end reciprocal square root                          1,839
roots                                               504
end roots                                           512
outputs                                             2,014
F memory                                            2,098
registers                                           253
control and muxes                                   756
shared                                              6,568
``u_factorizer``                                    24,994
=================================================== ============

The block deviates from the requirements' plan of about 105,000 cells by
about 37,000 (35%) in the trial: the 30,000 of release 3.0 (above) and about
7,000 for the end rows, the second root unit, the end stream and the tap
registers. The end coefficients formed off the engine would take about
4,500 cells more and the engine at two products a cycle about 5,700, which
puts either over the limit (Factorizer).

Floorplan
---------

The outline is a 3:2 rectangle on the grid of ``CoreSite`` (0.48 by 3.78 um),
sized for 62% utilization at placement with every flop counted at the area of
``sg13g2_sdfrbp_1`` and the SRAMs included. It is fixed at the freeze of
release 4.0's RTL (commit dee8ef5) from the placed cell area of that RTL on a
provisional core of 2,636.64 by 1,757.70 um, 2,931,487 um2: a core of
2,664.96 by 1,776.60 um (5,552 sites by 470 rows, 4.735 mm2, 61.92% at that
area), and with the supply ring's margins of 20.16 um on the west and east
and 22.68 um on the south and north a die of 2,705.28 by 1,821.96 um
(4,928,912 um2). This is the die-area goal of the sign-off configuration,
against 4,565,524 um2 for release 3.0. The outline is ``core_size`` in
flow/mignonette_eq/setup.tcl, and every position, keep-out, strap and pin
span below is derived from it by the floorplan and grid scripts.

On the placement of the fixed outline the utilization is 60.2%, within the
floorplan check's band of 57% to 67%, and the rule gives the fixed core
again for that placement (2,931,818 um2). Release 3.0's outline of
2,562.72 by 1,708.56 um was fixed in the same way at its RTL freeze (commit
71f2015) from 2,708,469 um2.

Release 1.0 kept all six SRAMs in two rows of three. Its outline was fixed at
the freeze of commit ce9246b from a placed cell area of 3,112,272 um2: a core
of 2,744.16 by 1,829.52 um and a die of 2,784.48 by 1,874.88 um (5,220,566
um2). Signals route on Metal2 to Metal5 (Metal1 carries the cell rails), and
TopMetal2 is left to the chip.

Macros
~~~~~~

Data flows west to east. The SRAMs stand along the north and south core edges
with their pins facing the core, because the macros block Metal1 to Metal4 and
edge rows leave the middle whole. On the earlier provisional core, 2,330.40 um
wide, the six row macros of release 1.0 would have taken 2,165.44 um of a
row, which left too little for their side keep-outs and the south pins. One
SRAM pair therefore leaves the rows for a stack at the middle of its edge.
The choice is a setting (``floorplan_option``, or ``FLOORPLAN_OPTION`` in
the environment), and both options are kept until global route.

======== =================== =================== ==================================
option   north row (R0)      south row (MX)      stack
======== =================== =================== ==================================
east     I0, W0              I1, W1              T0 over T1 at mid-east, beside the
                                                 traceback and the soft-value pins
west     W0, T0              W1, T1              I0 over I1 at mid-west, beside
                                                 ingest and the sample pins
======== =================== =================== ==================================

A row's free width is shared out before, between and after its two macros, in
the shares 0.06, 0.06 and 0.88 (east) or 0.70, 0.30 and 0 (west). North macros
are R0 on the highest row that holds them, south macros MX on the core's south
edge. On the fixed outline each row of option west has 1,096.00 um free beside
its two macros of 784.48 um, so the W macros start 767.04 um from the core's
west edge, 328.64 um separate them from the T macros, and the T macros end
0.32 um short of the east edge.

The stack stands back to back. The upper macro is MX with its pins to the
north, and the lower is R0 with its pins to the south. Each wrapper's registers
are placed against the pin edge of its macro, so the two wrappers get open
rows above and below the stack, and no channel between the macros has to carry
both macros' nets. The upper macro sits on the first row boundary above the
lower one (2.18 um apart, no row between them), the pair is centred on the
core's mid-height to within one row, and it stands against its edge to within
one site. On the floorplans of both options on the earlier core, the 859
wrapper registers of the release 1.0 netlist all found rows on the pin side
of their macros, in 4 to 9 rows each. On the fixed outline W0's and W1's
registers take 5 rows each.

F (64x64) is an island in R0 with its pins to the south, centred at 25% of the
core width. Its keep-out ends eight rows (30.24 um) below the north row's
keep-out line (``island_rows_below`` in the setup). F's keep-out lies under
the western part of W0, and the rows between the two hold W0's wrapper
registers. With the keep-out against the line, those registers need 7 rows,
18 of W0's 48 read registers are placed 100 to 570 um east of their pins,
and the read path from W0 misses the clock. Eight rows lower, W0's
registers fit in 5 rows within reach of their pins, and F's keep-out stays
clear of the stack and of the state-unit region. No macro is turned by 90
degrees.

The factorizer, which also runs the prefilter's engine jobs, has no region of
its own. On the first placement of the fixed outline its cells centre near
(848, 856) um, between F and the W macros.

Lower-left corners in um on the fixed outline, option west, from the floorplan
check of the final layout:

====== ==================== =====
macro  corner               orient
====== ==================== =====
I0     (20.16, 910.98)      MX
I1     (20.16, 790.02)      R0
W0     (787.20, 1,678.32)   R0
W1     (787.20, 22.68)      MX
T0     (1,900.32, 1,678.32) R0
T1     (1,900.32, 22.68)    MX
F      (294.24, 1,527.12)   R0
====== ==================== =====

The state units' region there holds 37,289 cells of 12.37 um2 on average,
a square of 876.77 um centred at (1,779.03, 910.98). It stands 221.93 um
clear of F, 313.95 um of the north row, 316.13 um of the south row and
714.01 um of the stack, by the floorplan check on the placement.

Every keep-out is a placement blockage, snapped outwards to sites and rows and
clipped to the core.

=============== ===================================================================
macros          keep-out
=============== ===================================================================
row macros      10 um at each side, 15 um on the pin side, to the core edge behind
stack           10 um on the core side, 15 um north of the upper and south of the
                lower macro, the gap between the two, to the core edge behind
F               40 um on every side
=============== ===================================================================

State-unit region
~~~~~~~~~~~~~~~~~

The state units (``u_trellis/u_state``) are placed in a square region of
their own cell area at a density of 0.60, removed after the timing-driven
placement. The floorplan check sizes it the same way, from the cells of the
netlist at hand. In option east the region lies between W0 and W1 with T0/T1
to its east, in option west between the W and T rows.

========= ================== =======================
option    centre (shares)    centre (um)
========= ================== =======================
east      0.47, 0.50         (1,272.69, 910.98)
west      0.66, 0.50         (1,779.03, 910.98)
========= ================== =======================

The region's side and its clearance to each macro's keep-out follow from
the netlist and are printed by the floorplan check, which fails if the
region meets a keep-out.

Pins
~~~~

The pins keep the edges of release 1.0. The sample pins are on the west edge,
the soft-value pins on the east edge, and the register port, resets and scan
ports on the south edge. ``clk`` is centred 24.0 um east of the south-west
corner, and no other pin lies within 28 um of that corner. No pin lies behind
a macro. West and east pins lie between the keep-outs of the two rows, and
above or below the stack's keep-out on its edge. South pins lie in the gaps of
the south row.

The west edge holds 63 pins, the east edge 34 and the south edge 113. The
pin optimizer placed them within the spans that the keep-outs leave, on the
unplaced netlist, up to release 4.1. Since the optimizer follows the
netlist, a change of the RTL would move them, so the floorplan now places
every signal pin on the layer, place and shape of release 4.1's layout,
which the committed list flow/mignonette_eq/pins.csv gives (written by
flow/pin_list.tcl from that layout's final DEF, ``make pin-list``). A chip
that integrates release 4.0 or 4.1 therefore keeps its connections. The pins
stay fixed through placement, and all 63 west pins lie below the stack and
none above it.

Every signal pin but the two clocks has a cell of its own beside it: the
buffer behind an input pin, and the buffer that drives an output pin, within
100 um of the pin's centre. The timing models give the chip's driver the
port's pin capacitance alone, so a long wire between a pin and its first cell
would make the model and the block differ. The placement puts a buffer at
every port that has logic behind it, also at a port whose net already holds
a buffer far from the pin, which the port buffering passes over. The nets between the pins and
these cells are then kept out of the repairs, and after the placement's own
repairs the cells themselves are kept at their size and place, because the
hold cells that the later repairs add at the inputs crowd the pins and their
legalization pushed port buffers up to 140 um away. The register port and
the resets have 70 pins in 50 um of the south edge, and their buffers spread
up to 62 um from them. The final repair adds a buffer at any pin that has
again lost its own.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's supply pins. The strap widths and pitches are
kept from release 1.0, whose static IR drop was 0.08% against the 3% limit.
The offsets are derived from the core by flow/power.tcl. Each pattern of
alternating VSS and VDD straps is centred on the core, and the Metal5 pitch is
an even number of rows, so that both nets lie midway between two rails. The
grid generator's offset counts to a strap's centre.

====================== =========== ======= ======== ===================================================
element                layer       width   pitch    arrangement
====================== =========== ======= ======== ===================================================
rails                  Metal1      0.44    one row  along the cell rows
horizontal straps      Metal5      1.6     98.28    26 rows, VDD 13 rows above VSS, 18 VSS and 18 VDD,
                                                    the outer ones 28.35 um (7.5 rows) from the core
                                                    edges
SRAM straps            Metal5      2.0     10.08    across each SRAM to its Metal4 supply pins, joined
                                                    to TopMetal1
vertical straps, pins  TopMetal1   2.2     75.6     35 VSS and 35 VDD, the outer ones 28.38 um from the
                                                    core edges
ring                   Metal5,     5.0     2.0      4.5 um outside the core
                       TopMetal1           spacing
====================== =========== ======= ======== ===================================================

Where a TopMetal1 strap falls within a strap
width of a macro edge, the grid generator leaves out the vias of that strap
at the edge, and the other straps on the same rails and SRAM straps carry
the current. The floorplan check lists the straps and vias over each SRAM on
either net. On the final layout every SRAM has 408 to 816 Metal4 vias and 60
to 132 TopMetal1 vias on each net, the fewest on F.

Clock
~~~~~

The clock tree keeps the plan of release 1.0. ``clk`` enters at the
south-west corner, ``sg13g2_buf_8`` drives the sink clusters of at most
eight pins, and the upper half of the levels is routed with a non-default
rule. The tree builder sizes each upper level by its load from
``sg13g2_buf_8`` and ``sg13g2_buf_16``. Up to release 4.2 it had
``sg13g2_buf_16`` alone, and those levels stayed at that size unless the
tree repair's sizing round, judged by a few picoseconds of skew, was kept.
On one layout it was not, and the tree had 516 ``sg13g2_buf_16`` and drew
1.8 mW more (runs/release_4.3.rst). Release 4.3's tree has 176
``sg13g2_buf_16`` and 2,398 ``sg13g2_buf_8``. The trunk runs from the corner to
the state-unit region, and every distance is shorter than in release 1.0,
whose latest sink arrived at 2.316 ns against the 2.7 ns limit, so the tree
settings are unchanged.

================================== ============= ============= =========== ===========
Manhattan distance from ``clk``    release 4.0   release 3.0   release 2.0 release 1.0
================================== ============= ============= =========== ===========
to the state-unit region's centre  2,666 um      2,564 um      2,699 um    2,744 um
to the farthest SRAM clock pin     3,941 um      3,771 um      3,998 um    4,073 um
================================== ============= ============= =========== ===========

Release 3.0's final layout had its clock at the sinks between 1.898 and
2.133 ns at the slow corner on the flow's extraction, a skew of 0.235 ns
(clock report). Release 4.0's figures follow with its closure.

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan`` (flow/check_floorplan.tcl) reads the DEF of the
floorplan or of the placed design and fails on any of the following:

- a core that is not 3:2 or off the site and row grid, or, on the placed
  design, a utilization outside 57% to 67%
- a macro that is not fixed, off the track and row grid, in the wrong
  orientation, off its edge, or without its keep-out
- a row macro of a unit that the option does not put in the rows, or a stack
  that is not two macros, aligned, on adjacent rows and at mid-height
- an F that is not in the north-west, or whose keep-out meets another macro's
- a state-unit region that leaves the core or meets a macro's keep-out
- a pin on the wrong edge or behind a macro, or ``clk`` away from the
  south-west corner, or a signal pin whose layer, place or shape differs
  from the pin list
- a Metal5 strap that is not midway between rails, or an SRAM without Metal5
  straps on its Metal4 supply pins and TopMetal1 straps joined to them, on
  either net
- signal wires above Metal5 or supply shapes on TopMetal2
- on the placed design, cells inside a keep-out or a broken scan chain, or
  an input pin's first cell or an output pin's driver more than 100 um from
  the pin (release 4.2's final layout fails this at ``scan_in[0]``, whose
  first cell lies 1,211 um away)

It prints the stage, the utilization, the outline that the rule gives for the
netlist at hand, each macro's position, the region's clearances, the pins on
each side of the stack, the clock distances above and the straps over each
SRAM.

On a provisional core of release 2.0 both options passed on their
floorplans, and the check failed on these inputs, which were not repeated on
the fixed outline:

====================================================== ===========================================================
input                                                  result
====================================================== ===========================================================
option east, T0 moved 200 um west                      5 failures: off the track grid, not on the east edge, no
                                                       keep-out, stack not aligned, region meets T0's keep-out
option east, T1 in MX                                  1 failure: T1 is MX, R0 expected
option west, F back at (0.30, 0.50)                    3 failures: no keep-out, F's keep-out meets those of I0
                                                       and I1
option east, region centre at (0.66, 0.50)             2 failures: the region meets the keep-outs of T0 and T1
option east, one Metal5 VDD strap moved 1 um north     1 failure: the strap is not midway between rails
====================================================== ===========================================================

Choice at global route
~~~~~~~~~~~~~~~~~~~~~~

The option was chosen with the first synthesis of the whole block at 4 states,
each option in a build folder of its own (``make route BUILD=...
FLOORPLAN_OPTION=east|west THREADS=5``), on the overflow of the global route
and the loop's wire share at placement (runs/derivative_floorplan.rst).

====================================== ========================= =========================
figure                                 option east               option west
====================================== ========================= =========================
placement                              failed: 58 overlapping    legal, 61.7% utilization
                                       cells after the timing
                                       repair
worst setup slack at placement         -0.760 ns (I0 read path)  +0.047 ns
global route, edges over the adjusted  not reached               57 edges, 71 tracks,
capacity                                                         no physical overflow
loop at placement: slack, wire delay   not reached               +0.289 ns, 0.05 ns
====================================== ========================= =========================

Option west is taken: I0 and I1 stand in a stack at mid-west beside ingest and
the sample pins, W and T stay in the north and south rows, and the state-unit
region is centred at (0.66, 0.50). The setting ``floorplan_option`` is west,
and the environment variable ``FLOORPLAN_OPTION`` overrides it for such
comparisons.

Spare cells
-----------

The layout carries islands of spare cells, so that a late fix can reach the
block by a change of metal and vias alone. Release 4.1 added them to
release 4.0's RTL and outline, and releases 4.2 and 4.3 keep them. The
islands are placed by flow/spare_cells.tcl after the first global placement,
which gives the units' places and the registers' clock nets. That placement
sees the pins, which the floorplan has fixed, so that the register block,
whose cells connect mostly to its pins, lies beside them as it will in the
end. The islands are placed before the chains are stitched, so that the
spare flops are stitched with all other flops. Every spare is fixed from then on (FIXED in the DEF), and the later placement steps
place the other cells around the islands. The counts in this section are the
placement's, from its spare list.

Islands
~~~~~~~

The islands stand on a grid that divides the core into 18 columns and 12
lines (2,664.96 um and 1,776.60 um over 150 um, rounded up), so the grid
points lie 148.05 um apart in both directions, the first half a pitch from
the core's lower-left corner. An island's cells stand in rows of at most
24 um, two sites apart (the placement's padding of one site each side), with the island's lower-left corner on the site and
row grid. An island whose box meets a macro or a macro's keep-out, or leaves
the core, is moved to the nearest free place within half a pitch, searched
in steps of 5 um, and a grid point with no free place gets no island. Of the
216 grid points, 190 carry an island and 26 have none (release 4.3's
placement, whose islands equal release 4.2's). The floorplan check holds every spare fixed and outside every
keep-out, and every placed cell within 160 um of an island's centre. The
farthest is 112.2 um away, an SRAM wrapper register of T0.

The unit of an island is the unit with the most placed cells in the grid
point's bin of 75 um and the eight bins around it. The register block, whose
1,000 cells never hold that majority, takes the two grid points nearest the
mean place of its ``cfg_clk`` registers at which an island fits, so that
its spare flops are on ``cfg_clk``, and the script stops if it places fewer.
An island whose unit is
the factorizer, ingest, the register block or the traceback takes
the control mix, because the control logic of these units takes most late
fixes, and every other island takes the datapath mix. Every control island
holds a spare flop, and a datapath island holds one where its column and
line add up to an even number, so that the datapath flops stand in a
checkerboard.

========== ======================== ======================= ==============
function   cell                     datapath island         control island
========== ======================== ======================= ==============
nand2      ``sg13g2_nand2_1``       1                       2
nor2       ``sg13g2_nor2_1``        1                       2
inv        ``sg13g2_inv_1``         1                       2
aoi21      ``sg13g2_a21oi_1``       1                       1
oai21      ``sg13g2_o21ai_1``       1                       1
xnor2      ``sg13g2_xnor2_1``       1                       1
xor2       ``sg13g2_xor2_1``                                1
mux2       ``sg13g2_mux2_1``        1                       1
buf        ``sg13g2_buf_2``         1                       2
delay      ``sg13g2_dlygate4sd3_1`` 1                       2
diode      ``sg13g2_antennanp``     1                       2
flop       ``sg13g2_sdfrbpq_1``     1, every other island   1
tielo      ``sg13g2_tielo``         3                       4
tiehi      ``sg13g2_tiehi``         1 with the flop         1
cells                               13, or 15 with the flop 23
area (um2)                          123.38, or 194.14       266.72
========== ======================== ======================= ==============

Every input of a combinational spare is tied to one of the island's own
``sg13g2_tielo`` cells, at most 8 loads to a tie (the Liberty's
``default_max_fanout``), so that a change of metal can free any input on its
own. The outputs drive nothing, and the diodes stay unconnected until a fix
joins one to a net. The combinational spares and the tie nets are
dont_touch, so that the repairs neither size nor buffer them, and the tie
repair, which gives every tied pin a tie cell of its own, leaves the
islands' ties as they are. The spares are named
``spare_<island>_<function>_<k>``, and the tie nets ``spare_<island>_low_<k>``
and ``spare_<island>_high``.

Spare flops
~~~~~~~~~~~

A spare flop is ``sg13g2_sdfrbpq_1``, the block's scan flop with reset. It is
created before the chains are stitched, so the stitching takes it by location
like any other flop of its clock, into chain 15 if that clock is
``cfg_clk`` and into one of chains 0 to 14 otherwise.

======== ========================================================================
pin      net
======== ========================================================================
CLK      ``cfg_clk`` in an island of the register block; elsewhere the clock
         net of the nearest register of the island's unit that sits behind a
         clock gate, or ``clk`` where the unit has no clock gate (ingest)
D        a ``sg13g2_tielo`` of the island
RESET_B  the island's ``sg13g2_tiehi``
SCE      ``scan_en``
SCD, Q   the scan chain
======== ========================================================================

The spare flops are the exception to the tie rule. The clock pin is on a
clock net, not tied, because the tree builder then balances the flop as any
other sink, so that a fix that takes it finds it on a leaf within the leaf
limit. On the gated clock of its unit it draws clock power only while that
unit runs. Spare flops are not dont_touch, because a dont_touch sink stops
the tree builder. A fix that takes a spare flop joins its D and Q to the
fix's nets, and its RESET_B to the unit's reset where the fix needs one. Its
clock and its chain place stay.

In functional mode a spare flop loads 0 at the first edge of its clock and
keeps it. Until that edge, which comes with the first burst for a flop
behind a gate that stays shut during reset, it holds its power-up value. Its
Q reaches only the SCD pin of the next flop in its chain, directly or through
the shift path's hold buffers, and ``scan_en`` at 0 deselects that pin, so
no functional value depends on the flop.

Cost
~~~~

Areas are the Liberty's cell areas.

================= ======= ===== ==========
island            islands cells area (um2)
================= ======= ===== ==========
datapath, no flop 80      1,040 9,870.3
datapath, flop    77      1,155 14,948.9
control           33      759   8,801.6
all               190     2,954 33,620.8
================= ======= ===== ==========

The counts are those of release 4.3's placement. Its 2,954 spare cells are
1.8% of release 4.0's 159,988 standard cells (final layout, fill left out).
They take 33,621 um2, 1.42% of those cells' area of 2,363,238 um2, within
the limit of 2% (47,265 um2). On release 4.0's placement, 60.19% of the core
with the SRAMs counted, they add 0.71% to 60.90%, inside the floorplan
check's band of 57% to 67%. Their leakage is about 0.44 uW.

The clock cost of a spare flop is taken from the typical Liberty (1.20 V,
25 C) per clock cycle, in the state that the flop holds (D 0, RESET_B 1,
SCE 0, Q 0) at a clock slew of 0.1 ns.

======================================================================= ===================
part                                                                    energy a cycle (fJ)
======================================================================= ===================
CLK pin, conditional table (rise 10.46, fall 10.35)                     20.81
CLK pin, unconditional table (rise 10.46, fall 10.71)                   21.17
CLK pin capacitance, 2.94 fF at 1.20 V                                  4.23
an eighth of a ``sg13g2_buf_8`` leaf at 0.08 pF, with its 8.57 fF input 10.78
total, 8.89 uW at 156 MHz and 2.85 uW at 50 MHz                         56.98
======================================================================= ===================

The power analysis of the sign-off adds the CLK pin's unconditional table to
the conditional one that holds. In the timer that it runs, one spare flop at
156 MHz draws 6.55 uW at the pin, against 3.25 uW from the conditional table
alone, so the cost counts both. The eighth of a leaf buffer stands for the leaves
that the tree builder adds for the spare sinks, eight to a leaf. A gated
clock runs in the share of ``clk`` cycles in which its gate is open, taken
for each gate from the activity of its output in the workload run of
release 4.0's sign-off.

============== =========== =================== =============== ==========
unit           spare flops clock               share open      power (uW)
============== =========== =================== =============== ==========
factorizer     29          the unit's gate     0.327           84.3
prefilter      19          the unit's gate     0.215           36.3
prefilter      1           an end-term gate    0.0003          0.0
whitener       15          the unit's gate     0.119           15.9
trellis        25          the unit's gate     0.048           10.7
trellis        5           end-tap gates       0.0003          0.0
register block 2           ``cfg_clk``, 50 MHz 1               5.7
estimator      12          six gates           0.0003 to 0.043 4.6 at most
traceback      2           the unit's gate     0.065           1.2
all            110                                             158.7 at most
============== =========== =================== =============== ==========

The estimator's row takes the largest share of its gates for every flop,
since the shares by gate are those of release 4.0's run and its six gates
are not all among them. The spare flops' clocks thus take at most 158.7 uW,
0.35% of release 4.0's workload power of 44.992 mW, and the spares' leakage
about 0.44 uW. The allowance stays at 3% of release 4.0's figure, 1.350 mW.
The spares take at most 159.1 uW of it, and the rest, 1,191 uW, is left to
the new layout's clock tree and repair buffers, which are built again
around the islands and which no count predicts. That is 8.7% of the
13.64 mW that release 4.0's clock network draws.

Skew. A spare flop is one more sink on its clock. The tree builder puts at
most 8 sinks on a leaf, so a spare takes a place on a leaf of at most 8 pins
like any register and adds no level. One more pin with its wire, about 5 fF,
moves a ``sg13g2_buf_8`` leaf by about 3 ps at the slow corner (0.61 ps per
fF in the slow Liberty), against release 4.0's skew of 0.234 ns, the tree's
target of 0.4 ns and the limit of 0.6 ns.

Chain length. The stitching divides the ``clk`` flops evenly over chains 0
to 14 by location, so the 108 spare flops on ``clk`` of release 4.3 (5 to
17 in a chain, by where its strip lies) leave the chains 1,025 or 1,026
flops long, against 1,018 or 1,019 in release 4.0. The two spare flops on
``cfg_clk`` join chain 15, which holds 161 flops in release 4.3. Shift takes
as many cycles as the longest chain, 1,026 against 1,019 (+0.7%).

Equivalence and structure
~~~~~~~~~~~~~~~~~~~~~~~~~

Spares load nothing that a check compares. A combinational spare has tied
inputs and an open output, and a spare flop's Q reaches only an SCD pin,
which the sign-off's ``[[inserted]]`` entry deselects by holding ``scan_en``
at 0. The sign-off's equiv and rtl checks therefore find no port, register
or macro input that depends on a spare, and its structure check, which flags
constant outputs only at ports, passes unloaded cells.
Sign-off needs no ``[[allow]]`` entry and no proof setting for the spares.
The project's proof of the synthesis netlist against the RTL does not see
them.

The project's own proof of the final netlist against the synthesis netlist
pairs registers one to one, and a spare flop has no partner there, so that
proof gives no answer. On a netlist of one register and one spare
flop it reported the spare as a register without a partner. The proof's
copy of the final netlist therefore leaves out every spare flop whose D is
still on its tie and ties the flop's Q net low, as it already leaves out
``scan_out``. On the same small netlist the proof then passed with every
register paired. Every other register of the block is still proved one to
one, and a spare flop that a fix has taken is no longer on its tie, so it
stays in the proof and is paired with the register of the changed RTL.

Spare list
~~~~~~~~~~

flow/mignonette_eq/spares.csv lists every spare cell of the layout, one a
line, after a first line that names its generator. flow/spare_list.tcl
writes it from the final DEF and the chain list, and the list is committed
with the layout. The ECO stage reads it to find the free spares near a
change.

================== ==============================================================
column             contents
================== ==============================================================
``island``         the island's index
``instance``       the instance name
``function``       nand2, nor2, inv, aoi21, oai21, xnor2, xor2, mux2, buf, delay,
                   diode, flop, tielo or tiehi
``master``         the cell
``x_um``, ``y_um`` the lower-left corner of the cell in um
``orient``         the orientation
``status``         the placement status
``chain``          the chain k of a flop
``chain_place``    the flop's place in chain k, counted from 1 at ``scan_in[k]``
``clock_net``      the net on a flop's CLK pin, after the tree a leaf net named
                   after the gated net (``clknet_leaf_35_u_whitener__00129_``)
``pins``           every signal pin with its net, ``-`` where it has none
================== ==============================================================

ECO stage
~~~~~~~~~

Release 4.0's stage took a change only as a changed RTL, whose netlist it
matched with the release's cone by cone, and so spread a one-bit stand-in
change over 10,111 new cells that missed setup by 1.913 ns. The edit list
below is as small as the change.

A late change reaches the signed-off block as a gate-level edit list,
written by hand from the changed RTL and the routed netlist. Each line is
one edit, on names of the routed netlist (pins as ``INSTANCE/PIN``) and on
the list's own gates (``GATE/PIN``):

================================================ ==================================================
edit                                             effect
================================================ ==================================================
``add GATE FUNCTION near PIN... [clock PIN]``    the free spare of that function nearest the pins;
                                                 ``and2`` and ``or2`` from a nand2 or nor2 and an
                                                 inverter; a flop only on the pin's clock source
``cut PIN``                                      the pin leaves its net
``join NET PIN...``                              the pins join the net (a pin names its net, a new
                                                 name creates one)
``tie PIN low|high``                             the pin joins the nearest island tie with fewer
                                                 than 8 loads
``diode NET [near PIN...]``                      the nearest free diode joins the net
``layers NET MIN-MAX``                           the net is routed within that layer range
================================================ ==================================================

Metal-only form. The stage (flow/eco_spares.tcl, ``make drill``) reads the
final database and sign-off's wires, maps every added gate onto a free
spare and frees its inputs from their ties, which stay in place unloaded.
Only the changed nets lose their wires. Every other routed signal net is
held as a special, dont_touch net through the detailed route, because the
router otherwise moves neighbours to make way, and the stage stops if any
cell was added, moved, resized or removed, or a router or antenna violation
is left. Antennas on the changed nets are cured by metal bridges, and then
by joining an island's free diode. The layout is extracted as sign-off does
it, and setup and hold are checked at both corners. A miss is mended only by
spare buffers and delay cells added to the list, or by a layer range, never
by resizing, since a resized cell is a changed base layer.

All-layer form. A change that the spares cannot carry, or that needs a
resize, goes to the cone-copy stage (``make eco-prove``, flow/functional_eco.tcl,
in ``build/eco_all``), which places new cells and is judged with placement
and pins kept and its new cells and clock sinks named under ``except``.

Drills. Each drill is a patch of the RTL (``eco/drills/NAME/change.patch``),
applied exactly to a copy of the tracked files, synthesized as the release
was, and carried by its edit list (``eco/drills/NAME/edits.txt``) on release
4.1's final database. The edit lists name nets of that database, which the
present layout does not have, so the drills run at release 4.1's
commit (15aea07) and not on the present tree. Where a plain synthesis of the changed RTL builds an
unchanged unit's arithmetic otherwise and leaves points of the equivalence
undecided, the drill is synthesized with the operator choices that the
release's synthesis wrote (``DRILL_LIKE=1``). ``make drill-signoff DRILL=NAME`` judges it with
signoff/drill.toml, which includes the locked limits, repeats the project's
modes, macros, crossings, inserted scan and allowed inputs, points
``files.synth`` at the changed RTL's synthesis and ``design`` at the changed
copy's design.json, and adds ``[frozen]`` against release 4.1's final DEF with
``base_layers``, ``pins`` and ``outline`` kept. The checks are frozen, equiv,
rtl, structure, crossings, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, placement, macros, grid, routing, antenna, drc
and lvs, each of which must pass. Power and IR drop stand from release 4.1,
since their workload run checks soft values against the release's model.
The records are runs/drill_control.rst, runs/drill_datapath.rst and
runs/drill_flop.rst. No drill's layout is a release, and CI runs no drill.

Burst flow and throughput
-------------------------

Ping-pong buffers let several bursts be in flight: one in ingest, one in
estimation and factorization, one in whitening, prefiltering and the trellis,
which holds its W buffer from the whitener's sample pass to the trellis's
last step, and one in the traceback. The prefilter's per-burst outputs are
held for the trellis as given under Prefilter. At 4 states the step words of
consecutive bursts alternate between T0 and T1, so the trellis of one burst
overlaps the traceback of the one before. Backpressure runs from
``soft_ready`` back to ``sample_ready`` through the buffers, and no sample or
soft value is dropped.

The latency from a burst's last sample to its last soft value is given by
stage below, for a burst that finds every unit free. Both measured columns
are taken at the handshakes between the units, for the first burst
(stage-latency run), release 3.0 on its frozen RTL and release 4.0 on its
RTL as built. The budget keeps 40 cycles of the 1,500-cycle limit in reserve
(design review, H3).

============================================= ============ ========== ==========
stage after the burst's last sample           release 3.0  budget 4.0 RTL 4.0
============================================= ============ ========== ==========
estimator and factorizer (training ended 61   408          403        366
samples earlier)
whitener, tap and sample passes, with the     357          342        342
prefilter's front pass beside the sample pass
prefilter's filter pass, from the whitener's  333          399        338
end to the trellis's launch, with its stand
trellis, both halves and pipeline             133          133        133
traceback and 116 soft-value beats            182          183        183
total, against the 1,500-cycle limit          1,413        1,460      1,362
============================================= ============ ========== ==========

The factorizer offers its result 42 cycles earlier than in release 3.0. The
whitener ends 15 cycles earlier, because two zero samples follow the burst
in place of the ten samples of the continuation of release 3.0. The filter
pass starts 41 cycles after the whitener's end, once beta_5 is written,
stands 32 cycles at tick 139 for the right half's release, and takes 265
cycles besides. Every stage lies within its budget, and the total leaves 98
cycles of the 1,460 and 138 of the limit. In the stage-latency run the
front pass starts 432 cycles after the last sample, y_5 is known at 723,
the whitener ends at 708 and the burst is offered to the trellis at 1,046.

The whitener reads G and the channel taps from the factorizer's output
registers throughout its sample pass, and the factorizer's second program
runs the burst's Cholesky and most of the end chain in the front pass, and
the last end coefficients and the taps of the stationary and end rows in
the filter pass. A burst therefore counts as in the factorizer until its
last engine job, a tap of an end row, has ended, 1,037 cycles after its last
sample and 288 cycles into its filter pass (design review, A2). The end
rows may be written only in the filter pass, and under backpressure that
pass can start while the next burst would be factored. Ingest counts the
committed bursts that have not yet left the factorizer and holds
``sample_ready`` low at a burst's first sample while that count is not
zero. The factorizer is therefore idle in the front pass but for the
burst's own second program, and every job of both programs finds the engine
free.

The hold acts only on a burst's first sample, so it never lengthens the
latency of a burst that finds every unit free. Take a burst A whose last
sample is accepted at cycle 0, and a burst B offered right behind it, with
the measured figures above. A's front pass starts at 432, y_5 is known at
723, the filter pass starts at 749, the right half is released at 921 and
the last engine job ends at 1,037. B's first sample waits for that job, and
its last sample is accepted at 1,185. A's filter pass ends at 1,046, before
B's front pass starts at 1,617, and A's trellis releases the other W buffer
at 1,179, before B's filter pass at 1,934. B therefore sees every unit free
and keeps the latency of A. Back-to-back bursts leave every 1,185 cycles
(throughput run), against 1,160 in release 3.0 and the required one per
3,000 cycles.

Under backpressure the factorizer holds one burst at a time in the same way.
The backpressure run offers the 17 bursts of the workload, edges, edge-bit
and end-row sets back to back, twice over, 34 bursts in all, with
``soft_ready`` low for the first 5,375 cycles, the hold derived below. X, Y,
Z, A and B are the first five bursts of the workload set. Cycles count from
the acceptance of X's first sample. The run prints each burst's first and
last sample and last soft value, so the events inside the units are not
listed.

=========================================================== =============
event                                                       cycle
=========================================================== =============
X's last sample                                             147
Y's last sample                                             1,332
Z's last sample                                             2,517
A's last sample                                             3,702
``soft_ready`` rises                                        5,375
X's last soft value                                         5,491
A's last soft value                                         6,213
B's first sample                                            5,730
B's last sample                                             5,877
B's last soft value                                         7,239
=========================================================== =============

The figures are those of the backpressure bench with the release at once
(``make bench-backpressure``, seed 1) on the RTL of this specification. Each
burst waits at its first sample for the one ahead to leave the factorizer,
so X to A are taken 1,185 cycles apart, four bursts during the hold, and B
waits from cycle 3,702. A's filter pass starts when Z's trellis
releases the W buffer, which follows the rise of ``soft_ready``, and the
hold releases B once A's last engine job has ended. From its last sample B
sees every unit free and keeps the latency of a single burst, 1,362 cycles,
as does every burst after it. At most four bursts are in flight (from the
acceptance of its first sample to its last beat).

The release of ``soft_ready`` is placed where a factorizer without the hold
would have let a filter pass and its engine jobs meet the next burst's
Cholesky. Such a factorizer takes the next burst while the burst ahead
waits for its filter pass, so it releases each burst X_f cycles after its
last sample, when the stationary stream reaches its wait, and accepts one
every P = X_f + 148 cycles. The release comes one such period after the
fifth burst would have left it::

    hold = 4 P + 147 + X_f + P

The stationary stream reaches its wait 748 cycles after the last sample
(the stage-latency run's probe of the engine's front-done signal, 316
cycles into the front pass, which starts at 432), so X_f = 748, P = 896 and
the hold is 5,375 cycles. A change of the RTL takes X_f again from its own
stage-latency run and engine trace.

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
minimum reset pulse, given in the interface specification (Resets), covers
both synchronizers and a handshake in flight. Each reset also reaches the
other domain through two flip-flops on that domain's clock, and clears the
other side of both handshakes there as a synchronous clear, so that no
register of the other domain changes between its clock edges. The clear
ends on the same edge as a release through a reset synchronizer would. The
reset behaviour is specified in the interface specification.

Register values cross from cfg_clk to clk by a request/acknowledge handshake.
The data waits in a holding register without reset in the cfg_clk domain,
loaded only when the request rises, so a reset in mid-transfer cannot tear it,
and neither can a write while the clk side captures. Counter snapshots cross
back the same way. Both handshakes make no assumption on the ratio of the
clock periods.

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
