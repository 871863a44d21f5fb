Arithmetic
==========

The block integrates raw covariance sums as 32-bit two's complement integers,
one for I and one for Q, and sends them out in the same format. Everything
derived from a dump works in 16-bit two's complement fractions (Q1.15): the
scaled working matrix A and the eigenvector matrix V of the eigen engine, the
interferer vectors U that the engine hands to the projection, and the
intermediate products of the projection. All of it goes through one
multiply-accumulate, which forms exact complex products of 16-bit operands
(with b optionally conjugated). The projection's sums are exact in 40 bits.
The engine's sums are exact in 35 bits and carry the rounding half (2^14) from
the product tree, so its rounding is a shift and a clamp.

In the formulas below ⌊x⌋ is the floor, sat() clamps to the range stated with
it, and a rounding written as ⌊(x + 2^(n−1)) / 2^n⌋ is rounding half up, which
is what an arithmetic right shift after adding the half gives. A complex
product a·b̄ is (a_I b_I + a_Q b_Q) + j(a_Q b_I − a_I b_Q).

Trace scaling
-------------

The engine works on a full 16 x 16 Hermitian matrix A and an eigenvector
matrix V, both held in ``u_eig`` as 16-bit complex entries in Q1.15 two's
complement. Each word holds two entries of one column, the even row in bits
63:32 and the odd row in bits 31:0, with I in the upper half of each. Entry
(i, j) of A is in word 8j + ⌊i/2⌋, and entry (i, j) of V in word
128 + 8j + ⌊i/2⌋, so column j of V is exactly the layout of one interferer
vector.

When a copy starts, the 16 diagonal entries of the raw dump are read first and
summed into the trace T (36 bits). Its bit length L (the smallest L with
T < 2^L, and 0 for T = 0) sets one power-of-two scale for the whole matrix.
Every raw component v (32 bits, I or Q) is written as

.. math::

   w = \left\lfloor v \cdot 2^{16-L} \right\rfloor \mathrm{mod}\ 2^{17}, \qquad
   a = \operatorname{sat}\left(\left\lfloor (w + 1) / 2 \right\rfloor\right)

where w is kept as a 17-bit signed value and sat() clamps to ±32767 (every
clamp in the engine is to ±32767, so that a conjugate never overflows). This is
v · 2^(15−L) rounded half up. The scaled trace lies in [2^14, 2^15), and because
every entry of a covariance matrix obeys \|C_ij\| ≤ √(C_ii C_jj) ≤ T and every
eigenvalue is at most T, no scaled entry, diagonal or eigenvalue reaches 1.0.
A single interferer seen equally by all 16 elements gives entries of T/16 and a
leading eigenvalue of T, so it stays in range as well. Only a diagonal entry
that holds nearly all of the trace can round up to 2^15, and it is clamped.

Entry (i, j), i < j, is written as a half word into column j and its conjugate
as a half word into column i, with the SRAM bit mask (``A_BM``) selecting the
half. The imaginary part of a diagonal entry is written as 0. V is set to the
identity with 32767 on the diagonal, because 1.0 is not representable.

CORDIC
------

The rotation parameters come from one CORDIC with 18-bit x, y and z registers
and 16 iterations i = 0 to 15. Each iteration is one cycle:

.. math::

   x' = x - \sigma\,\left\lfloor y\,2^{-i} \right\rceil, \qquad
   y' = y + \sigma\,\left\lfloor x\,2^{-i} \right\rceil, \qquad
   z' = z - \sigma\,\alpha_i

where σ = +1 for a counterclockwise step and ⌊·⌉ rounds half up (the bit below
the shift enters as the adder's carry-in). All three registers wrap at 18 bits.
The gain of 16 iterations is K = ∏ √(1 + 2^(−2i)) = 1.6467603. A rotation runs
the unit four times, each run being a load cycle and 16 iterations.

.. list-table::
   :header-rows: 1

   * - Run
     - Load
     - Direction
     - Result
   * - phase
     - x, y = 2 Re a_pq, 2 Im a_pq, both negated if Re a_pq < 0
     - σ = +1 when y < 0; the 16 directions are kept
     - x = 2K·r, where a_pq = r e^(jφ)
   * - angle
     - x = K·\|D\|, y = result of the phase run, z = 0
     - σ = +1 when y < 0; α_i = round(atan 2^(−i) · 2^16)
     - z = ψ = atan(2r / \|D\|) in units of 2^(−16) rad, x = K²·h with h = √(D² + 4r²)
   * - half angle
     - x = 48334 (2^17 / K²), y = 0, z unchanged
     - σ = +1 when z ≥ 0; α_i = round(atan 2^(−i) · 2^17)
     - x = 2^17 cos(ψ/2) / K, y = 2^17 sin(ψ/2) / K
   * - sine
     - x = ±y of the half-angle run, y = 0
     - the kept phase directions, replayed
     - x + jy = 2^17 sin θ · e^(−jφ)

Here D = a_pp − a_qq in A units, and the angle run reads z in units of
2^(−16) rad so that the half-angle run, reading the same z in units of
2^(−17) rad, starts from ψ/2 with no shift. The sine run negates its load when
exactly one of Re a_pq < 0 and D < 0 holds, which applies both the π of the
phase run and the sign of θ = sign(D) · ψ/2.

The three gain corrections are single products on the engine port of the
multiply-accumulate, taken in the second iteration of the phase run and in the
load cycles of the half-angle and sine runs. The two low bits of the 18-bit
operand ride on the imaginary part, so that the product keeps full precision
within the 16-bit operand:

.. list-table::
   :header-rows: 1

   * - Value
     - a (I, Q)
     - b (I, Q)
     - Result
   * - K·\|D\|
     - ⌊\|D\|/2⌋, \|D\| mod 2
     - 53961, −26980
     - round(P / 2^14)
   * - h = x / K²
     - ⌊x/4⌋, x mod 4
     - 48334, −12083
     - round(P / 2^15)
   * - c = x · K / 4
     - ⌊x/4⌋, x mod 4
     - 53961, −13490
     - round(P / 2^15)

P is the real part of the exact product. The cosine c is the last row of the
table, in 17 bits so that c = 1.0 (32768) is exact. The complex sine
s = sin θ · e^(−jφ) comes from the result (x, y) of the sine run as

.. math::

   s_I = \left\lfloor (x + 2)/4 \right\rfloor, \qquad
   s_Q = \left\lfloor (y + 2)/4 \right\rfloor

in 16 bits. The new pivot diagonal keeps the trace exactly:

.. math::

   \delta = \left\lfloor (h - |D| + 1) / 2 \right\rfloor, \qquad
   a'_{pp} = \operatorname{sat}(a_{pp} + \operatorname{sign}(D)\,\delta), \qquad
   a'_{qq} = \operatorname{sat}(a_{qq} - \operatorname{sign}(D)\,\delta)

with sign(0) = +1. For a positive semidefinite A the largest register values
are about 54,000 in the phase run, 89,000 in the angle run, 79,600 in the
half-angle run and 92,700 in the sine run, against 131,071. Every constant
is its exact value rounded to the nearest integer, except 26980
(K·2^14 = 26980.52), which is rounded down, and the low operand bits of
the gain corrections are kept, because a bias in c² + \|s\|² would grow the norm
of every column of V by the same fraction in each of its 90 rotations.

Rotation
--------

A sweep takes the 120 pivots in the fixed order (0, 1), (0, 2), …, (0, 15),
(1, 2), …, (14, 15). A rotation applies J = Φ R Φᴴ, with R the real rotation
by θ and Φ = diag(1, e^(−jφ)) on rows p and q, which zeroes a_pq. For every
row k of V, and every row k ∉ {p, q} of A,

.. math::

   x'_{kp} = \operatorname{sat}\left(\left\lfloor \frac{c\,x_{kp} + s\,x_{kq} + 2^{14}}{2^{15}} \right\rfloor\right),
   \qquad
   x'_{kq} = \operatorname{sat}\left(\left\lfloor \frac{c\,x_{kq} - \bar{s}\,x_{kp} + 2^{14}}{2^{15}} \right\rfloor\right)

Each is one exact sum of two complex products on the multiply-accumulate,
rounded once. The second uses the conjugate input with b = −s. Row p and row q
of A take the conjugates of the new columns p and q. The pivot block is written
as a'_pp and a'_qq from the CORDIC with a'_pq = a'_qp = 0.

The update is 16 groups of 8 products, one group for rows 2m and 2m + 1 of A
and then one for the same rows of V, for m = 0 to 7. All reads of a rotation
are of columns p and q, and its mirror writes are to other columns, so every
product uses the entries as they were before the rotation. The schedule is the
same for every rotation, in cycles at the ``u_eig`` pins from the first pivot
read:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pivot reads a_pq, a_pp, a_qq
     - 0 to 2
   * - CORDIC, from the a_pq data
     - 4 to 72
   * - gain corrections on the multiply-accumulate
     - 6, 38, 55
   * - element products (128)
     - 73 to 200
   * - first rotated write
     - 81 or 82
   * - last write
     - 206
   * - next first pivot read
     - 207

A 16-cycle period holds the four reads, four full-word writes and up to four
mirror half-word writes of one A group and one V group, so ``u_eig`` takes 95
accesses a rotation. The projection port of the multiply-accumulate is free in
the 76 cycles of each rotation that carry no engine product.

The unit testbench (``tests/unit/engine/run.sh``, copy latencies 2 and 8)
measures at most 82 cycles from the first pivot read to the first rotated
write, 207 cycles a rotation and 24,840 a sweep. The longer case is a rotation
whose first row pair contains a pivot row, which skips the first mirror write.
The testbench fails any rotation whose first rotated write comes more than 100
cycles after its first pivot read, and the same script shows it failing when
the bound is set to 81 cycles.

Vector selection
----------------

After the last sweep the 16 diagonal entries are read and compared as signed
16-bit values. The largest selects vector 0 and the next largest vector 1. On
equal values the lower index wins. The two V columns are sent as words 0 to 7
and 8 to 15 of the vector write, element 2w in bits 63:32 and element 2w + 1
in bits 31:0 of word w. Both vectors are always written, so with k = 1 the
second is the eigenvector of the second largest eigenvalue and is not used.

The error of these vectors against a double-precision decomposition
(``numpy.linalg.eigh`` of the raw matrix) is given below for six sweeps. The
angle is the largest principal angle between the k-dimensional subspaces. The
leakage is the largest fraction of a reference eigenvector's power that
P = I − U Uᴴ, built from the engine's vectors exactly as the projection uses
them, leaves in place. The gap is (λ_k − λ_(k+1)) / λ_1 of the trial with the
largest angle. Interferers have amplitudes of 10 to 60 LSB on noise of 3 LSB rms
at N = 120. The run is ``tests/unit/engine/accuracy.py`` with its defaults
(40 trials a case, seed 11).

.. list-table::
   :header-rows: 1

   * - Case
     - k
     - Angle, median
     - Angle, largest
     - Leakage, median
     - Leakage, largest
     - Gap
   * - rank one, equal on all elements
     - 1
     - 3.5·10⁻⁴
     - 7.4·10⁻⁴
     - 1.6·10⁻⁷
     - 6.8·10⁻⁷
     - 0.995
   * - rank one, random direction
     - 1
     - 3.3·10⁻⁴
     - 5.4·10⁻⁴
     - 1.6·10⁻⁷
     - 3.9·10⁻⁷
     - 0.998
   * - rank two, random directions
     - 2
     - 2.7·10⁻³
     - 0.22
     - 7.3·10⁻⁶
     - 4.9·10⁻²
     - 1.6·10⁻³
   * - full scale, one constant snapshot, N = 4,095
     - 1
     - 1.9·10⁻⁴
     - 1.9·10⁻⁴
     - 1.1·10⁻⁷
     - 1.1·10⁻⁷
     - 1.0
   * - random Hermitian
     - 2
     - 7.2·10⁻³
     - 2.5·10⁻²
     - 4.7·10⁻⁵
     - 6.3·10⁻⁴
     - 4.2·10⁻²

The error follows from the 16-bit storage of A, whose rounding leaves each
entry a few LSB from the exact rotation. It is small against a gap of many LSB
and large when the gap is a few tens of LSB, as in the worst rank-two trial,
where the two directions were nearly parallel and the second interferer's
eigenvalue was 1.6·10⁻³ of the first above the noise.

Sweep clamp
-----------

A decomposition takes, from ``copy_start`` to ``vector_done``,

.. math::

   D(S) = 446 + L + 24{,}840\,S \ \text{cycles}

for S sweeps, where L is the copy latency from ``copy_read`` to
``copy_data_valid``. The copy takes 406 + L cycles, because V is set in 128
cycles while the diagonal is read and summed, and the 136 entries then take two
cycles each. A sweep takes 24,840 cycles, the vector selection 20 up to
``vector_request``, and the vector write 20 from ``vector_grant`` to
``vector_done``. The wait for ``vector_grant`` and the dump pass before
``copy_start`` are not part of D(S).

At every start the engine runs

.. math::

   S_\text{run} = \max\left(1,\ \min\left(\text{SWEEPS},\ \max\{S : D(S) \le 2 \cdot 1152 \cdot N\}\right)\right)

evaluated with L = 8, the largest copy latency that the engine accepts. The
comparison reduces to constant thresholds on N:

.. list-table::
   :header-rows: 1

   * - Sweeps
     - D(S), L = 8
     - Smallest N
   * - 1
     - 25,294
     - 11
   * - 2
     - 50,134
     - 22
   * - 3
     - 74,974
     - 33
   * - 4
     - 99,814
     - 44
   * - 5
     - 124,654
     - 55
   * - 6
     - 149,494
     - 65

S_run is shown as SWEEPS_RUN. At N = 120 and six sweeps the unit testbench
measures 149,488 cycles at a copy latency of 2 and 149,494 at 8, against a
limit of 276,480.

Projection
----------

The projection sends R' = P R P with P = I − U Uᴴ, where U holds the k = 1 or
2 interferer vectors of the dump's channel as the engine wrote them. Because

.. math::

   P R P = R - \left(U W^H + W U^H - U G U^H\right), \qquad W = R U, \quad G = U^H R U,

the sequencer computes the correction C = U Yᴴ + Y Uᴴ with Y = W − U G / 2,
which equals the bracket for any U, and subtracts it from the raw entries. The
correction is computed from a copy of R scaled to 16 bits, so that every
product fits the 16-bit operands of the multiply-accumulate and no
intermediate grows with N. The raw entries themselves are subtracted from at
full precision.

The steps below give every rounding exactly, and ``model/projection.py``
follows them line by line. Each sum is one exact accumulation on the
multiply-accumulate, rounded once. sat16 clamps to −32768 to 32767, sat32 to
the 32-bit range, and clamp34 to the 34-bit range.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - trace shift
     - s = max(0, L − 15), with L the bit length of the trace T as in Trace scaling
   * - scaled matrix
     - Rs_ij = sat(⌊(R_ij + 2^(s−1)) / 2^s⌋), or R_ij for s = 0, each part clamped to ±32767
   * - W = Rs U
     - W_ia = sat16(⌊(Σ_j M_ija + 2^14) / 2^15⌋), with M_ija = Rs_ij U_ja for j ≥ i and U_ja · conj(Rs_ji) for j < i
   * - H = G / 2
     - H_ab = sat16(⌊(Σ_i W_ib · conj(U_ia) + 2^15) / 2^16⌋)
   * - Y = W − U G / 2
     - Y_ia = sat16(W_ia − ⌊(Σ_b U_ib H_ba + 2^14) / 2^15⌋)
   * - correction
     - C_ij = Σ_a U_ia · conj(Y_ja) + Y_ia · conj(U_ja), exact
   * - output
     - R'_ij = sat32(R_ij − clamp34(⌊(C_ij · 2^s + 2^14) / 2^15⌋))

For s ≥ 1 the scaled matrix is exactly the engine's copy. Below a trace of
2^15 the engine scales up, while the projection takes R as it is, because it
already fits and is exact.

The scaled trace is below 2^15, and every eigenvalue of Rs is at most its
trace, so ‖W_a‖ ≤ 2^15, G_aa ≤ 2^15 and H stays below 2^14. Since I − U Uᴴ/2 is
a contraction for orthonormal U, ‖Y_a‖ ≤ ‖W_a‖. The clamps are therefore
reached only through rounding. C_ij is at most 2k products of magnitude
2^30.5 and fits 34 bits, and with \|R_ij\| < 2^31 the clamp at 34 bits never
changes a saturated result. Without the scaling, the case N = 4,095 with one
interferer of I = Q = 90 on every element would give R_ij = 1,061,424,000,
W_i = 4.2·10⁹ and G = 1.7·10¹⁰, both beyond 32 bits. Scaled, it runs with
s = 19 and, for the ideal vector of 0.25 on every element, W_i = 8,096 and
H = 16,192.

With k = 0, or while the channel has no valid projector, the raw entries are
sent unchanged.

Schedule
~~~~~~~~

The sequencer owns the single port of ``u_proj``. It writes the 136 raw
entries as the dump pass delivers them and sums the diagonal on the way. A raw
dump is streamed out behind the writes, and an entry goes straight to the
output while the reader has caught up with the pass. A projected dump runs the
four sums of the table above after its pass, in order, each waiting until the
previous one is written back. The scratch area holds U and the current W or Y
of element i in word 200 + 16a + i, with U_ia in bits 63:32.

.. list-table::
   :header-rows: 1

   * - Phase
     - Products, k = 1
     - Products, k = 2
     - Cycles per product
   * - W, row by row, U read two elements a word
     - 256
     - 512
     - 1.5
   * - H
     - 16
     - 64
     - 2
   * - Y, with W entering as W_ia · (−32768)
     - 32
     - 96
     - 1
   * - C, entry by entry in index order
     - 272
     - 544
     - 1

Reads come back two cycles after they are issued, so each product is queued
with its operands and handed to the multiply-accumulate whenever the engine
leaves it free. The engine port always wins. Results return in order, four
cycles after their last product, and pass a four-stage pipeline (shift and clamp, a subtraction in two halves, saturation).

Cycles from ``dump_grant`` to the last entry taken with ``cov_ready`` high, as
printed by ``tests/unit/backend/run.sh``:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Engine load on the multiply-accumulate
     - Cycles
     - Limit
   * - raw dump (raw_stream)
     - none
     - 141
     - 288
   * - k = 2 (raw_then_projected)
     - none
     - 2,180
     - 10,368
   * - k = 1 (contended_k1)
     - 128 of every 207 cycles, as in a rotation
     - 2,976
     - 10,368
   * - k = 2 (contended_k2)
     - 128 of every 207 cycles, as in a rotation
     - 5,346
     - 10,368
   * - k = 1 (engine_k1)
     - real engine, three sweeps at N = 36
     - 3,012
     - 10,368
   * - k = 2 (engine_k2)
     - real engine, including a dump that the engine copies while it is projected
     - 5,514
     - 10,368

The limit of 10,368 cycles is the dump spacing at N = 36, the shortest length
that runs with k > 0. The limit of 288 cycles is the dump spacing at N = 1 and
applies with k = 0. With k > 0 every dump, raw ones included, has the 10,368
cycles.

Error against double precision
------------------------------

The table gives the largest difference between the block's R' and P R P
computed in double precision (numpy) with the same vectors U, over every entry
and both parts. It measures the arithmetic of the projection alone. The error
of the vectors themselves is given under Vector selection. T is the trace and
s the trace shift of each dump. Vectors come from the engine model with six
sweeps, and interferers have amplitudes of 10 to 60 LSB on noise of 3 LSB rms.
The run is ``tests/unit/backend/projection_error.py`` with its defaults (20
trials a case, seed 5).

.. list-table::
   :header-rows: 1

   * - Case
     - k
     - Error / T, largest
     - Error / 2^s, largest
     - Error, largest
   * - rank one, N = 120
     - 1
     - 4.2·10⁻⁵
     - 0.72
     - 2,964
   * - rank two, N = 120
     - 2
     - 5.9·10⁻⁵
     - 1.02
     - 6,788
   * - rank two, N = 36
     - 2
     - 6.1·10⁻⁵
     - 1.07
     - 1,495
   * - noise of 20 LSB rms only, N = 120
     - 2
     - 5.8·10⁻⁵
     - 1.36
     - 1,389
   * - I = Q = 90 on all elements, N = 4,095
     - 1
     - 2.3·10⁻⁵
     - 0.74
     - 388,997
   * - same, ideal vector (0.25 on every element)
     - 1
     - 1.5·10⁻⁵
     - 0.49
     - 259,200

The error stays near one step of the scaled matrix, 2^s, because the
correction is formed from Rs, whose entries are rounded to that step. Against
the trace it is below 2^−14 in every case.
