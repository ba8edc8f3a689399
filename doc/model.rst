Reference model
===============

The reference model (model/wiq_model.py) is the numerical part of the
specification. It computes the corrector output, the block correlations, the
solver, the coefficient update and the residual metric exactly as the RTL
does, with Python integers for every bit-exact quantity. The unit testbenches
read vectors that the model writes, and the top-level testbench calls the same
functions. numpy is used only for the signal scenarios and the modelling
study, never on a bit-exact path. The model does not cover the register
file, so the ID revision and the statistics counters are specified only in
the Interface document.

Signal model
------------

The uplink transmit signal t leaks into each receiver through a short
channel h. The receiver sees the downlink d and the leakage together,

.. math::

   z[n] = d[n] + (h * t)[n] + \mathrm{noise}

and its IQ imbalance forms

.. math::

   x[n] = K_1 z[n] + K_2 \overline{z[n]}, \qquad
   K_1 = \frac{1 + g e^{-j\varphi}}{2}, \qquad
   K_2 = \frac{1 - g e^{j\varphi}}{2}

for a gain error g and a phase error phi of the Q branch. The image is
:math:`|K_2|^2 / |K_1|^2` below the wanted signal, about 29 dB for 0.4 dB and 3
degrees. The conjugate term folds the strong leakage onto the mirror
frequencies, where the downlink carries its own tones.

The corrector adds a filter on the conjugate stream,

.. math::

   y[n] = x[n] + \sum_{k=0}^{T-1} w[k]\, \overline{x[n-k]}

and the image term of y is (K2 delta[k] + conj(K1) w[k]) applied to conj(z).
A frequency-flat imbalance is removed by w[0] = -K2 / conj(K1) with the other
taps at zero. The model's scenarios use this case, so the ideal taps are
known.

The estimation loop measures the part of the residual e = y that is
correlated with the conjugate of the reference. A change dw of the taps
changes e by the sum of dw[k] conj(x[n-k]), and therefore changes p by

.. math::

   \Delta p[l] = \sum_k c[k-l]\, \Delta w[k] = (R\, \Delta w)[l], \qquad
   R[l][k] = c[k-l]

so p = R g defines the tap error g, and the update w = w - mu g drives p
towards zero. The model loop confirms the sign: with 8,192-sample blocks,
leakage phases of 0, 90, 180 and -135 degrees and the reset shifts except
pivot_shift, five updates lower the image by more than 6 dB on every
antenna (tests/test_model.py, the loop test).

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Format
   * - sample
     - I and Q, 16-bit two's complement, packed as I in bits 31:16 and Q in
       bits 15:0
   * - coefficient
     - wi and wq, 16-bit two's complement with 15 fraction bits, packed as
       wi in bits 31:16 and wq in bits 15:0
   * - correlation
     - 48-bit two's complement for each real part, c_tt unsigned in 48 bits
   * - solver value
     - (re, im, e), two signed 24-bit mantissas and a shared exponent, the
       value (re + j im) 2^e
   * - metric
     - unsigned 32 bits with 24 fraction bits

Lane beats
----------

Each sample takes four beats on its lane: I[15:8] on a rising edge, I[7:0] on
the following falling edge, Q[15:8] on the next rising edge and Q[7:0] on its
falling edge. The frame bit is 1 on the two I beats and 0 on the two Q beats.
lane_beats() gives the beat list of a sample list, and lane_samples() decodes
every complete sample that starts on a rising beat. Frame alignment and the
two samples that a lane needs before it locks are properties of the lane, and
the model does not apply them.

Gap mark
--------

From revision 0x04 a lane marks the first sample that it writes after a
sample that never reached its FIFO, and a block is discarded with the lane
cause when its raw capture takes a marked sample, x[0] included
(Specification, Release 2.0, Gap mark). lane_marks() gives the samples that
a lane writes, each with its mark, from the samples sent and the indices of
those lost. Which samples a fault loses is a property of the lane: one on an
overflow, and on a frame error the misframed sample and the two on which the
lane locks again. gap_discard() is true when any of the first 2,048 marks
of the samples taken from x[0] on is set. A mark changes no output sample,
so the corrector, the correlations and every vector are the same as in
revision 0x03.

Corrector
---------

For antenna a the corrector forms, with x0 the newest sample and xk the
sample k places back in the antenna's own history,

.. math::

   S_{re} = 2^{15} x_{i,0} + \sum_k (w_{i,k} x_{i,k} + w_{q,k} x_{q,k}), \qquad
   S_{im} = 2^{15} x_{q,0} + \sum_k (w_{q,k} x_{i,k} - w_{i,k} x_{q,k})

exactly, and each output part is sat16(floor((S + 2^14) / 2^15)): rounded half
up, then saturated to -32768 and 32767. With every tap at zero the output
equals the input.

Each antenna keeps the T - 1 samples before its newest one. The history
shifts only when a sample of that antenna issues, and clear() sets it to zero,
as the RTL does while the antenna's lane is not ready. A software tap write
(write_tap) changes one tap, and a commit changes all taps of one antenna at
once.

Capture
-------

A block holds 2,048 samples of each stream. t[0] is the first transmit
reference sample after the arm. x[0] is the first sample of the antenna under
estimation that issues after tx_offset further tx_valid beats, and e[n] is the
corrector output computed from x[n] as its newest sample. The model takes the
three lists as captured.

The leakage must reach x with its strongest tap at lag 0, so tx_offset must
equal the delay from the transmit reference to the receive samples. A
residual delay of D samples leaves rows l < D of R with nothing but noise, and
the noise then drives the taps that the system cannot see (Modelling study of
the solver loading, residual delay).

Correlations
------------

.. math::

   c[m] = \sum_n t[n]\, \overline{x[n-m]}, \quad m = -(T-1) \ldots T-1, \qquad
   p[l] = \sum_n t[n-l]\, e[n], \quad l = 0 \ldots T-1, \qquad
   c_{tt} = \sum_n |t[n]|^2

Every sum runs over the n for which both indices lie in 0 to 2,047. Each
product of two 16-bit values is at most 2^31 in each real part, so a sum of
2,048 stays inside 2^42 and the 48-bit accumulators never wrap.

Solver arithmetic
-----------------

A solver value is kept normalized: its larger mantissa needs exactly 24 bits
as a signed number, where nbits(v) is the bit length of v (or of ~v for a
negative v) plus one. Zero is (0, 0, 0) and no other triple.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Operation
     - Definition
   * - norm(re, im, e)
     - zero if both parts are zero; otherwise s = max(nbits(re), nbits(im)) -
       24, both parts shifted right by s (arithmetic, so rounded towards minus
       infinity) and e increased by s, or shifted left by -s and e decreased
       by -s
   * - mul(a, b)
     - norm(a.re b.re - a.im b.im, a.re b.im + a.im b.re, a.e + b.e), the
       products exact
   * - conj(a)
     - norm(a.re, -a.im, a.e), because -(-2^23) needs 25 bits
   * - add(a, b)
     - if one operand is zero, the other passed through norm; otherwise the
       operand with the smaller exponent has both mantissas shifted right by
       the exponent difference, at most 31 places, the sum is formed exactly
       at the larger exponent and normalized
   * - sub(a, b)
     - add(a, (-b.re, -b.im, b.e)), with the 25-bit negation made before the
       alignment. With a zero, the result is norm(-b.re, -b.im, b.e)
   * - size(a)
     - an order for pivoting: zero is the smallest; otherwise the larger
       exponent is larger, and at equal exponents the larger :math:`\max(|re|, |im|)`
   * - recip(a)
     - n = a.re^2 + a.im^2 exact, (nm, 0, en) = norm(n, 0, 2 a.e), q =
       floor(2^45 / nm), result norm(a.re q, -a.im q, a.e - 45 - en).
       recip(zero) is zero, which only the metric of a block with c_tt = 0
       can ask for

The exponent is unbounded in the model. Over the unit vectors every exponent
that norm returns, including the intermediate en of recip, lies between -118
and 168, so a signed 11-bit exponent holds them with margin. The reciprocal
is within 2^-20 of exact, and a solve of a well-conditioned system agrees
with a double-precision solve of the same normal equations to a relative
error of 10^-4 in the 2-norm (largest seen 2.3 x 10^-5).

Solve
-----

The solver takes c, p and c_tt as integers and works in this order:

1. Inputs: c_f[m] = norm(c[m], 0), p_f[l] = norm(p[l], 0) and
   ctt_f = norm(c_tt, 0, 0).
2. Metric, as given below. If it is below METRIC_LEVEL the outcome is
   converged and the solve stops.
3. Loading: ld = (ctt_f.re, 0, ctt_f.e - delta_shift) and ld2 = mul(ld, ld),
   which is (delta c_tt)^2.
4. Normal equations, i outer and j inner: A[i][j] is the sum over l = 0 to
   T-1 of mul(conj(c_f[i-l]), c_f[j-l]), accumulated with add from zero in
   the order of l. Then A[i][i] = add(A[i][i], ld2). b[i] is the sum over l of
   mul(conj(c_f[i-l]), p_f[l]) in the same way. This is
   (R^H R + delta^2 c_tt^2 I) g = R^H p.
5. Forward elimination for k = 0 to T-1. The pivot row is the first row r in
   k to T-1 with the largest size(A[r][k]), and rows r and k of A and b are
   swapped. The block is a pivot discard if A[k][k] is zero, or, for k > 0,
   if size(A[k][k]) with its exponent raised by pivot_shift is below
   size(A[0][0]). Then inv[k] = recip(A[k][k]), and for each row r below k:
   f = mul(A[r][k], inv[k]), A[r][j] = sub(A[r][j], mul(f, A[k][j])) for
   j = k+1 to T-1, and b[r] = sub(b[r], mul(f, b[k])).
6. Back substitution for k = T-1 down to 0: s = b[k], s = sub(s,
   mul(A[k][j], g[j])) for j = k+1 to T-1, and g[k] = mul(s, inv[k]).

Note that the pivots of the loaded normal equations are roughly delta^2
c_tt^2 along directions that the uplink does not excite, against about
T :math:`|h|^2` c_tt^2 for the first, with :math:`|h|` the leakage gain from t
to x. pivot_shift must therefore exceed 2 delta_shift + log2(T :math:`|h|^2`),
or every subband block is discarded (Modelling study of the solver loading,
subband uplink).

Update
------

Each real part v of g[k] = (re, im, e) becomes a step in coefficient units of
2^-15. With s = e + 15 - mu_shift, the step is v shifted left by s and
clamped to the range -2^20 to 2^20 when s >= 0, and v shifted right by -s
(rounded towards minus infinity) otherwise. The new coefficient is the old
one less the step, saturated to -32768 and 32767. All T taps are written
together.

Metric
------

pp is the sum over l of mul(p_f[l], conj(p_f[l])), accumulated with add from
zero. With c2 = mul(ctt_f, ctt_f) and mq = mul(pp, recip(c2)), the metric is
floor(mq.re 2^(mq.e + 24)) clamped to 0 and 2^32 - 1, which is
:math:`\sum |p[l]|^2 / c_{tt}^2` with 24 fraction bits. It is computed for every block
that passes the c_tt and tx_gap checks.

Over one block the term K1 h t of e does not vanish from p: the sum of
t[n-l] t[n] is of the order of c_tt / sqrt(2048). The metric of a block with
ideal taps is therefore not zero, and METRIC_LEVEL must be set above it for
the expected leakage gain. The same term limits the image that one block can
resolve, which is why a smaller mu lowers the residual image.

Outcomes
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Outcome
     - When
   * - ctt
     - c_tt[47:16] below CTT_FLOOR (estimate() only; the estimator checks it
       before the solver starts)
   * - converged
     - metric below METRIC_LEVEL; no solve, taps unchanged
   * - pivot
     - a pivot discard in step 5; taps unchanged
   * - commit
     - otherwise; all T taps updated

Model functions
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Function
     - Returns
   * - lane_beats(samples)
     - list of (byte, frame), four beats a sample
   * - lane_marks(samples, lost)
     - list of (sample, mark) as written, lost being the indices that never
       reach the FIFO
   * - gap_discard(marks)
     - true when a mark of x[0] to x[2047] is set
   * - Corrector(taps)
     - issue(antenna, sample), write_tap(antenna, k, coef), commit(antenna,
       coefs), clear(antenna), coefs[antenna]
   * - correlate(t, x, e, taps)
     - dict(c={m: (re, im)}, p=[(re, im)], ctt)
   * - solve(c, p, ctt, taps, delta_shift, pivot_shift, metric_level)
     - dict(outcome, metric, g), g a list of solver values or None
   * - update(w, g, mu_shift)
     - new taps
   * - estimate(t, x, e, w, cfg, taps)
     - dict(outcome, metric, w_new, corr); cfg holds delta_shift, mu_shift,
       pivot_shift, metric_level and ctt_floor
   * - scenario(...)
     - dict(tx, rx, truth): the transmit reference and four receive streams
       as 16-bit samples, with K1, K2, the leakage channel, the delay, the
       occupied bins and the ideal taps of each antenna in truth

scenario() builds an OFDM-like uplink on the full band or on a subband, a
leakage of programmed gain, phase, delay and echo for each antenna, a
downlink on the free bins, noise and a flat receive imbalance. Both the
reference and the receive streams are scaled to a peak of -6 dBFS.

Unit vectors
------------

``make model-cases`` runs model/gen_unit_cases.py, which writes the files
below from fixed seeds. ``make model-test`` runs tests/test_model.py, which
also regenerates the files and fails if they differ from the ones in
tests/cases. The first comment line of every file names the generator.
Fields are hexadecimal, two's complement at the field width.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - tests/cases/solver/taps{T}.txt
     - one case a line: delta_shift (1 digit), mu_shift (1), pivot_shift (2),
       metric_level (8), c_tt (12), c[-(T-1)] to c[T-1] as re and im (12
       each), p[0] to p[T-1] (12 each), T coefficients (8), the outcome (1
       digit: 0 commit, 1 converged, 2 pivot), the metric (8) and the T new
       coefficients (8), equal to the old ones when nothing is committed
   * - tests/cases/corrector/taps{T}.txt
     - one event a line: ``W a k cccccccc`` writes tap k of antenna a,
       ``Z a`` clears the history of antenna a, ``S a xxxxxxxx yyyyyyyy``
       issues sample x for antenna a with the expected output y
   * - tests/cases/correlate/taps{T}_{name}.txt
     - 2,048 lines ``t x e``, then ``C m re im`` (m decimal), ``P l re im``
       and ``T ctt``

Each solver file holds 67 cases: well-conditioned random systems, subband
systems with condition numbers from 10^3 to beyond 10^12 under three
loadings, subband systems at the reset shifts (pivot discards), inverted
leakage with and without a weak mode near -0.001 c_tt, converged and just
not converged blocks, rank-one and all-zero systems (pivot discards and
loading alone), coefficient saturation at both edges, the step clamp,
48-bit full-scale and tiny inputs, and every combination of delta_shift and
mu_shift at 0, 1 and 15. Each corrector file holds about 340 events:
pass-through with zero taps, rounding half up on both signs, saturation at
both edges, and mixed traffic on four antennas with tap writes and history
clears. The correlation blocks are random samples, a full-scale block whose
sums reach 2^42, and a subband scenario block with the ideal taps loaded.
