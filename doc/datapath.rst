Datapath arithmetic
===================

The partition and the weight engine work on integers only, and this page fixes every width,
rounding point and saturation between their inputs and outputs. The reference model in ``model/``
computes exactly what is written here, so an RTL unit built from this page gives results that are
bit-identical to the model's. Where the two disagree, one of them is wrong and gets fixed.

Notation
--------

A word holds one complex value, 16-bit two's complement I in bits 15:0 and Q in bits 31:16.
Arithmetic on a complex value acts on I and Q separately unless a complex product is written.
Every intermediate is an exact integer of the width given, so no step overflows silently.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operator
     - Meaning
   * - ``x >>> s``
     - arithmetic right shift, equal to floor(x / 2^s); a negative s is not used
   * - ``sat16(x)``
     - clamps to [-32768, 32767]
   * - ``sat12(x)``
     - clamps to [-2048, 2047]
   * - ``sat18(x)``
     - clamps to [-131072, 131071]
   * - ``bitlength(x)``
     - number of bits of a non-negative integer x, with bitlength(0) = 0 (the position of the
       leading one plus one)
   * - ``cmul(a, w, s)``
     - (``(ar*wr - ai*wi + 2^(s-1)) >>> s``, ``(ar*wi + ai*wr + 2^(s-1)) >>> s``), not saturated
   * - ``cmulc(a, w, s)``
     - product with the conjugate of w: (``(ar*wr + ai*wi + 2^(s-1)) >>> s``,
       ``(ai*wr - ar*wi + 2^(s-1)) >>> s``), not saturated

We write ``cmulc`` instead of negating the imaginary part of w first, because -(-32768) does not fit
16 bits. A sum written inside ``sat16( )`` is formed at full width and saturated once.

Twiddles
--------

The twiddle T(m), m = 0 to 255, is exp(-2 pi j m / 256) rounded to Q1.14:

* tr(m) = floor(16384 cos(2 pi m / 256) + 0.5)
* ti(m) = floor(-16384 sin(2 pi m / 256) + 0.5)

Both lie in [-16384, 16384]. A few values as a check:

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 32
     - 64
     - 96
     - 128
     - 192
   * - tr
     - 16384
     - 11585
     - 0
     - -11585
     - -16384
     - 0
   * - ti
     - 0
     - -11585
     - -16384
     - -11585
     - 0
     - 16384

The whole table is in ``tests/cases/twiddle.hex``. The forward transforms multiply by T(m) with
``cmul(x, T(m), 14)`` and the inverse transforms by its conjugate with ``cmulc(x, T(m), 14)``. The
exponents used never exceed 189, so a table of 192 entries is enough. A product with T(0) returns
its input unchanged, so it may be skipped.

Butterflies
-----------

Both butterflies take four words a0 to a3 and an exponent e_m for each of the four outputs. The
sums and differences are

* t0 = a0 + a2, t1 = a0 - a2, t2 = a1 + a3, t3 = a1 - a3 (17 bits)
* forward: u0 = t0 + t2, u1 = t1 - j t3, u2 = t0 - t2, u3 = t1 + j t3 (18 bits)
* inverse: u0 = t0 + t2, u1 = t1 + j t3, u2 = t0 - t2, u3 = t1 - j t3

where t1 - j t3 = (t1r + t3i, t1i - t3r) and t1 + j t3 = (t1r - t3i, t1i + t3r).

The DIF butterfly scales first and multiplies last:

* v_m = sat16((u_m + 1) >>> 1)
* out_m = sat16(cmul(v_m, T(e_m), 14)), or ``cmulc`` in an inverse transform

The DIT butterfly multiplies first and scales last:

* b_m = sat16(cmul(a_m, T(e_m), 14)), or ``cmulc`` in an inverse transform
* t and u as above, from b0 to b3
* out_m = sat16((u_m + 1) >>> 1)

The radix-2 butterfly has no twiddle and is the same in both directions:

* out0 = sat16((a0 + a1 + 1) >>> 1), out1 = sat16((a0 - a1 + 1) >>> 1)

Every butterfly halves its output, so a 256-point transform (four radix-4 stages) and a 128-point
transform (three radix-4 stages and one radix-2 stage) both scale by 1/16.

Transforms
----------

The transforms are defined by recursion on an array x of N words, N = 2, 4, ..., 256, with
Q = N/4. The exponent step is 256/N. Forward and inverse differ only in the butterfly's j signs and
in using ``cmulc``.

DIF_N (decimation in frequency, natural order in and out):

* N = 2: X = radix-2 butterfly of (x[0], x[1]).
* N >= 4: for n = 0 to Q-1, the DIF butterfly of (x[n], x[n+Q], x[n+2Q], x[n+3Q]) with
  exponents e_m = m n (256/N) gives y_m[n] for m = 0 to 3. Then X[4k+m] = DIF_Q(y_m)[k] for
  k = 0 to Q-1. For N = 4 every exponent is 0.

DIT_N (decimation in time, natural order in and out):

* N = 2: X = radix-2 butterfly of (x[0], x[1]).
* N >= 4: z_m = DIT_Q(x[m], x[m+4], x[m+8], ...) for m = 0 to 3. For k = 0 to Q-1, the DIT butterfly
  of (z_0[k], z_1[k], z_2[k], z_3[k]) with exponents e_m = m k (256/N) gives
  (X[k], X[k+Q], X[k+2Q], X[k+3Q]). For N = 4 every exponent is 0.

Both recursions give the same result as the stage-by-stage, in-place algorithm with digit-reversed
addressing. The order in which the butterflies of one stage are computed does not change the result,
so the RTL may order them as its banks need. The 128-point transforms run the radix-2 butterfly last
(DIF) or first (DIT).

Block processing
----------------

A partition takes the 256 samples y[0] to y[255] of one block, sign-extended from 12 bits, the bin
pair weights w00, w01, w10, w11, b01, g0 and g1 of its current burst, and the amplitude A = AMPL*128
(AMPL is partition register 0, 0 to 255). Bins k and k+128 form bin pair k, k = 0 to 127. The steps
are:

1. FFT: Y = DIF_256 forward (y). Y[j] is bin j in natural order.
2. First weighting, k = 0 to 127:

   * x0[k] = sat16(cmul(Y[k], w00(k), 12) + cmul(Y[k+128], w01(k), 12))
   * x1[k] = sat16(cmul(Y[k], w10(k), 12) + cmul(Y[k+128], w11(k), 12))

3. First IFFT: d_u = DIF_128 inverse (x_u) for users u = 0 and 1. d_u[n] is symbol n.
4. Soft-symbol mapping: m_u[n] = min(max(d_u[n], -A), A) on I and Q.
5. Remodulation: S_u = DIT_128 forward (m_u).
6. Cancellation, k = 0 to 127:

   * z0[k] = sat16(x0[k] - cmul(S1[k], b01(k), 14))
   * z1[k] = sat16(x1[k] - cmulc(S0[k], b01(k), 14))

7. Second weighting: xg_u[k] = sat16((z_u[k] * g_u(k) + 2^11) >>> 12) on I and Q, with g_u an
   unsigned 16-bit gain.
8. Second IFFT: o_u = DIT_128 inverse (xg_u).
9. Output: symbol n of user u is sat12((o_u[n] + 2) >>> 2) on I and Q. Pair n holds symbol n of
   both users and goes out in the order n = 0 to 127, packed as on ``so_data`` (user 0 I in 11:0,
   user 0 Q in 23:12, user 1 I in 35:24, user 1 Q in 47:36).

The first weighting's x0 and x1 are the values that step 6 uses. The widths inside the steps:

.. list-table::
   :header-rows: 1
   :widths: 22 28 14 36

   * - Step
     - Product
     - Sum width
     - Rounding and saturation
   * - butterfly twiddle
     - 16 x 16 (twiddle within 15 bits plus sign)
     - 32
     - add 2^13, shift 14, sat16
   * - first weighting
     - 16 x 16, four per bin pair
     - 32 each
     - add 2^11, shift 12 for each product, add the two (21 bits), sat16
   * - cancellation
     - 16 x 16, two per bin pair
     - 32
     - add 2^13, shift 14 (18 bits), subtract from x (19 bits), sat16
   * - second weighting
     - 16 signed x 16 unsigned, four per bin pair
     - 32
     - add 2^11, shift 12, sat16
   * - output
     - none
     - 16
     - add 2, shift 2, sat12

The b01 word carries twice the off-diagonal b01 of B in Q1.14, which is b01 in units of 2^-15. The
reason is the remodulation loop. The first IFFT divides by 16 where the normalized 128-point inverse
would divide by 128, and the remodulation FFT divides by 16 again, so S_u comes back at half the
scale of x_u. The doubled b01 restores the scale in step 6. Because B is Hermitian with eigenvalues
in [0, 1), the magnitude of b01 stays below 1/2, so the word never needs its full range.

Weight engine
-------------

For every bin pair k the engine takes four channel values and the noise variance s2 of the set's
partition, and gives the four W words, the b01 word and the gains word. The channel values are Q3.12
words from the estimate set: h_r,u is the channel of user u in bin k (r = 0, set entry 2k) or in
bin k+128 (r = 1, set entry 2k+1), with user 0 in ``ce_data[31:0]`` and user 1 in ``ce_data[63:32]``.
s2 is an unsigned 16-bit value with 1.0 = 4096 (the partition's NOISE register).

Mathematically G = H^H H + s2 I, W = G^-1 H^H = adj(G) H^H / det G, and B = W H = I - s2 G^-1. The
engine works on G in a floating-point format with one exponent per bin pair, and on 1/det through a
normalized reciprocal. The steps are:

1. Noise floor: s = max(s2, 1), so that G is never singular.
2. Gram matrix, exact, in units of 2^-24:

   * G00 = sum over r of (h_r,0r^2 + h_r,0i^2) + s * 2^12
   * G11 = sum over r of (h_r,1r^2 + h_r,1i^2) + s * 2^12
   * P = sum over r of conj(h_r,0) h_r,1, so Pr = sum of (h_r,0r h_r,1r + h_r,0i h_r,1i) and
     Pi = sum of (h_r,0r h_r,1i - h_r,0i h_r,1r)

   G00 and G11 lie in [4096, 2^32 + 2^28), Pr and Pi in [-2^32, 2^32].

3. Exponent: e = bitlength(max(G00, G11)) - 17, which lies in [-4, 16].
4. Normalized Gram matrix, each value floor(value * 2^-e), which is ``value >>> e`` for e >= 0 and
   an exact left shift by -e otherwise:

   * g00 = G00 >>> e, g11 = G11 >>> e, pr = Pr >>> e, pi = Pi >>> e, sn = (s * 2^12) >>> e

   The larger of g00 and g11 lies in [2^16, 2^17). g00, g11 and sn fit 17 bits unsigned, and pr and
   pi fit 18 bits signed.

5. Determinant: dt = g00*g11 - pr*pr - pi*pi (three 18 x 18 products, 36-bit signed result).
6. Determinant floor: df = max(dt, 2^F) with F = max(16, 25 - e). It only acts on a nearly singular
   G or on rounding of the normalized values, and it keeps every shift below non-negative.
7. Reciprocal of the determinant:

   * Ld = bitlength(df), in [17, 34]
   * md = df >>> (Ld - 16), in [2^15, 2^16)
   * rd = floor((2^31 - 1) / md), in [32768, 65535]

   so that 1/df is close to rd * 2^-(Ld + 15).

8. W numerators, for r = 0 and 1 (three 18 x 16 products each, 35-bit signed sums):

   * n0r(r) = g11*h_r,0r - pr*h_r,1r - pi*h_r,1i
   * n0i(r) = -g11*h_r,0i - pi*h_r,1r + pr*h_r,1i
   * n1r(r) = g00*h_r,1r - pr*h_r,0r + pi*h_r,0i
   * n1i(r) = -g00*h_r,1i + pr*h_r,0i + pi*h_r,0r

   n0(r) is the numerator of w0r and n1(r) that of w1r, so w00, w01, w10 and w11 come from n0(0),
   n0(1), n1(0) and n1(1).

9. W words: with R = Ld + e - 26, which lies in [0, 24], every numerator component n gives

   * n' = sat18(n >>> R)
   * w = sat16((n' * rd + 2^16) >>> 17) (18 x 17 product, 35 bits)

   A saturated n' always gives a saturated w, so the order of the two clamps cannot be seen.

10. Noise term: v = sn * rd (17 x 16 unsigned product, 33 bits), then
    vn = min(v >>> (Ld - 17), 131071). vn is close to sn * 2^32 / df.
11. Diagonal of s2 G^-1 in units of 2^-16:

    * c00 = min((vn * g11 + 2^15) >>> 16, 65536)
    * c11 = min((vn * g00 + 2^15) >>> 16, 65536)

    Then b00 = 65536 - c00 and b11 = 65536 - c11, unsigned 17 bits with 1.0 = 65536.

12. b01 word, I and Q: br = sat16((vn * pr + 2^16) >>> 17) and bi = sat16((vn * pi + 2^16) >>> 17)
    (18 x 18 products, 36 bits). This is 2 b01 in Q1.14.
13. Gains, for b = b00 (giving g0) and b = b11 (giving g1):

    * b < 4096 (b below 1/16): gain = 65535.
    * otherwise Lb = bitlength(b), in [13, 17], mb = b * 2^(16 - Lb) for Lb <= 16 and
      mb = b >>> 1 for Lb = 17, so mb lies in [2^15, 2^16), and rb = floor((2^31 - 1) / mb).
    * gain = rb for Lb = 13, and gain = (rb + 2^(Lb - 14)) >>> (Lb - 13) for Lb = 14 to 17.

    The gain is Q4.12 unsigned (1.0 = 4096), close to 2^28 / b, and at most 65535. For b = 65536 it
    is exactly 4096.

The three reciprocals (steps 7 and 13) are the same function, floor((2^31 - 1) / m) for m in
[2^15, 2^16), so one pipelined unit can serve all of them. Any implementation that gives this floor
exactly is correct, for example 16 quotient bits of a restoring divider, or a table and one Newton
step followed by a remainder test that corrects the quotient by one.

.. list-table:: Weight engine widths
   :header-rows: 1
   :widths: 20 30 50

   * - Value
     - Width
     - Notes
   * - h
     - 16 signed
     - Q3.12
   * - G00, G11, Pr, Pi
     - 33 unsigned, 34 signed
     - exact squares and cross products (16 x 16)
   * - g00, g11, sn
     - 17 unsigned
     - normalized, larger diagonal in [2^16, 2^17)
   * - pr, pi
     - 18 signed
     -
   * - dt
     - 36 signed
     - may be slightly negative after rounding, floored in step 6
   * - md, rd
     - 16 unsigned
     -
   * - n
     - 35 signed
     - sum of three 34-bit products
   * - n'
     - 18 signed
     -
   * - w
     - 16 signed
     - Q3.12
   * - v, vn
     - 33, 17 unsigned
     -
   * - c, b00, b11
     - 17 unsigned
     - 1.0 = 65536
   * - br, bi
     - 16 signed
     - 2 b01 in Q1.14
   * - g0, g1
     - 16 unsigned
     - Q4.12

No product is wider than 36 bits, and every multiplier operand fits 18 bits signed (an unsigned
operand of up to 17 bits included).

Weight words
------------

The engine sends the words of a set on the partition's weight port, at the addresses of its map.

.. list-table::
   :header-rows: 1

   * - Address
     - Data bits 31:16
     - Data bits 15:0
   * - 4k + 0
     - w00 Q
     - w00 I
   * - 4k + 1
     - w01 Q
     - w01 I
   * - 4k + 2
     - w10 Q
     - w10 I
   * - 4k + 3
     - w11 Q
     - w11 I
   * - 512 + 2k
     - bi
     - br
   * - 512 + 2k + 1
     - g1
     - g0

Signal levels
-------------

The estimate source gives H in the scale of the partition's own transforms. If G_u(k) is the
256-point DFT of user u's path from symbols to samples (pulse and channel, in sample LSBs per symbol
LSB), the estimate is H_u(k) = G_u(k) / 2. With that scale the FFT output is
Y(k) = H_0(k) X_0(k) + H_1(k) X_1(k) plus noise, where X_u is the 128-point DFT of user u's symbols
divided by 8, and the first IFFT returns each user's symbols at their own level (times the MMSE
bias). The noise value is s2 = sigma^2 / (2 E|c|^2), where sigma^2 is the complex noise variance of
a sample and E|c|^2 the mean symbol power. For QPSK at +-L on I and Q this is sigma^2 / (4 L^2),
written as s2 * 4096.

We use L = 512 at the first IFFT output, channels of about 0.4 rms and AMPL = 3 (A = 384). The
input then runs at about 410 LSB rms on I and Q, five times below the 12-bit limit, and the soft
symbols leave the partition near +-128. A clamp at 0.75 L gave lower error rates than one at L,
because the first weighting's output is biased low. In the simulated scene below, the largest values
seen in 16 blocks were 2,519 at the FFT output, 2,502 after the first weighting, 1,176 after the
first IFFT, 2,736 after the second weighting and 333 at the output, so no stage saturates.

The scene sends two QPSK users at two samples per symbol with root-raised-cosine pulses (roll-off
0.35), user 0 shifted down and user 1 up by 24 bins, so that they overlap over most of the band.
Every bin has its own channel gain, a fixed part per user plus a random part of 0.3 relative size,
and the estimate is exact. Bit errors are counted on the signs of d_u (after the first weighting)
and of the output (after the second).

.. list-table:: Scene error rates, 102,400 bits per row (model/mud_scene.py)
   :header-rows: 1

   * - SNR per user
     - NOISE
     - After first weighting
     - After second weighting
   * - 9 dB
     - 83
     - 0.0530
     - 0.0485
   * - 12 dB
     - 41
     - 0.0357
     - 0.0298
   * - 15 dB
     - 21
     - 0.0246
     - 0.0183

Note that the gain of the second weighting depends on the channel. With independent Rayleigh gains
in every bin the second weighting raised the error rate in our trials (from 0.035 to 0.065 at 12 dB
with rectangular pulses), because dividing by b_uu amplifies the noise of the bins where b_uu is
small.

Block timing
------------

The cycle model (``model/mud_cycles.py``) runs one block period cycle by cycle. A radix-4 stage
takes 64 butterflies at one a cycle, or one and a half with two multipliers, plus 12 cycles to fill
and drain the pipeline. The radix-2 stage takes 64 cycles plus 12. A weighting forms four complex
products a bin pair, so it takes 512 / CMUL_COUNT cycles plus 20. Each sample that arrives during a
butterfly phase steals one cycle. A weight load is 768 words written four at a time, so 192 groups,
each stealing one cycle as soon as it is complete (a group every four cycles at most).

.. list-table:: Processing cycles of one block (period 2,304 cycles)
   :header-rows: 1

   * - CMUL_COUNT
     - FFT, weighting, IFFT, remodulation, weighting, IFFT
     - Stolen by samples
     - Block
     - Block with weight load
   * - 2
     - 432, 276, 400, 400, 276, 400
     - 204
     - 2,388
     - 2,601
   * - 3
     - 304, 191, 304, 304, 191, 304
     - 152
     - 1,750
     - 1,958
   * - 4
     - 304, 148, 304, 304, 148, 304
     - 152
     - 1,664
     - 1,874

A weight load adds more than its 192 cycles, because it stretches the butterfly phases and more
samples then arrive during them (168 instead of 152 with three multipliers). With two multipliers
the block overruns its period even without a load. It needs 10.25 cycles a sample (11.2 Msample/s)
to finish a block with a load 40 cycles before the refill starts.

A block's symbols are read out from the end of its processing. One period after its processing
started, the block after next begins to refill the same buffer. Sample s overwrites address s, which
holds symbol pair 2 (s >> 2) + (s & 1), so the refill destroys one pair every 18 cycles, starting
with pair 0 at its first sample. During the refill the readout uses the cycles stolen for the
samples and every cycle outside the butterfly phases, about one pair every nine cycles, so once
under way it pulls ahead of the refill. The refill can only overtake the readout at its start, when
the readout has been held back by so_ready low since the end of processing.

The stall allowance is therefore the time between the end of the latest block's processing (a block
with a weight load) and the refill's first write, plus the pairs that the output FIFO holds. The
model measures it with the collector serving four busy bands in turn, and with the stall placed
anywhere in the readout (the worst place is its start).

.. list-table:: Largest so_ready low time during one block's readout, in cycles
   :header-rows: 1

   * - Output FIFO depth (pairs)
     - 1
     - 2
     - 4
     - 8
   * - CMUL_COUNT 3
     - 354
     - 382
     - 418
     - 490
   * - CMUL_COUNT 4
     - 438
     - 466
     - 502
     - 574

For the default CMUL_COUNT of 3 the interface therefore allows 350 cycles with so_ready low, counted
from the latest start of a readout (Reacher-MUD interface, Soft-symbol output). With two
multipliers at 10.25 cycles a sample only 62 cycles remain with a queue of one pair, and 94 with
two.

Reference model
---------------

The model is plain Python 3.11 with NumPy, in ``model/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - mud_arith.py
     - twiddles, butterflies, DIF and DIT transforms, block processing (``process_block``), the
       weight engine (``engine_pair``, ``engine_set``) and the word packings
   * - mud_system.py
     - the scheduler's resolution of plan entries (fired, stale, rejected, pending), set assignment
       in fetch order, which set each block uses, and the collector's per-band streams
   * - mud_cycles.py
     - the cycle model and the stall allowance above
   * - mud_scene.py
     - the simulated two-user scene
   * - gen_cases.py
     - writes ``tests/cases`` (formats in its README)
   * - check_model.py
     - the model's checks

The commands, run from the repository root:

* ``python3 model/check_model.py`` checks the transforms against NumPy's FFT, the engine against
  NumPy's matrix inverse within the bound set by its 17-bit Gram matrix, a block against a
  floating-point chain with the same weights, the scene's error rates, the scheduler's outcomes, the
  cycle figures, and that ``tests/cases`` matches a fresh run of the generator. It ends with a line
  "N passed, N failed" and exits 1 on any failure. ``--inject twiddle`` flips the sign of one
  twiddle and ``--inject case`` flips one bit of a copy of the partition vectors, to show that the
  checks catch them.
* ``python3 model/gen_cases.py`` rewrites ``tests/cases``.
* ``python3 model/mud_cycles.py`` and ``python3 model/mud_scene.py`` print the tables above.

In the model a block of partition p uses the set of the latest burst of p that started at or before
it, and p gives no output before its first burst. Entries are resolved in fetch order, each against
the counter in the block where it reaches the head of the queue, so several entries with one
boundary fire on the same marker. Sets belong to entries in fetch order, stale and rejected entries
included, and their sets are dropped.

Changes
-------

* The Signal levels, Block timing and Reference model sections were added after the arithmetic was
  first published. The arithmetic itself is unchanged.
* The width of G00 and G11 in the weight engine table now reads 33 bits unsigned (it said 34, which
  was safe but wider than needed).
* A weight port is an allowance, not a same-cycle handshake (Reacher-MUD interface, Weight ports):
  a cycle with ``wgt_ready`` high at the partition's pin lets the engine send one word, which is at
  the pin two cycles later or not at all, and the partition takes every word that arrives. A
  partition that only takes a word while its own ``wgt_ready`` is high loses words.
