=====================
Riverain-DFE plan
=====================

Riverain-DFE is the receive equalizer of an eCall telematics modem. It takes GSM/EDGE 8PSK normal bursts from two antennas at two samples per symbol, estimates the channel and the noise-plus-interference covariance of each burst, solves for a 16-tap space-time feedforward filter and a 4-tap decision feedback filter in the MMSE-DFE sense, and delivers three max-log LLRs per data symbol to the channel decoder. One normal burst arrives per 577 us timeslot, which is 45,000 cycles of the 78 MHz processing clock.

The block is one flat level, ``riverain_dfe``, on sky130hd with seven kit SRAMs. It is built for AEC-Q100 Grade 3 with a fifteen-year aging margin. What is seen at the ports and registers is specified in the interface specification. This note is the design specification: data flow, arithmetic, memories, clocking, floorplan and the main budgets.

Data flow
=========

We process one burst at a time while the next one is stored.

1. Ingest takes samples from the 48-bit sample port, derotates them by 3π/16 per sample and writes them into the ping pair of burst buffers (one buffer per antenna).
2. When a burst's last sample is stored, the pair is handed to processing and ingest moves to the other pair.
3. The channel estimator correlates the training sequence on the four streams (two antennas, two sample phases), picks the burst timing, writes the channel estimate and the training residuals.
4. The MAC lanes accumulate the 16x16 space-time covariance of the training residuals into the covariance memory.
5. The solver forms the MMSE-DFE matrix from positive terms, factors it in place and solves for the feedforward and feedback taps and the LLR scale.
6. The MAC lanes run the feedforward filter over the 148 burst symbols.
7. The feedback section makes one decision per symbol and writes three LLRs per data symbol into one half of the LLR memory.
8. The soft-bit port reads a complete half out to the decoder while the other half is written.

Burst format
------------

A normal 8PSK burst has 148 symbols: 3 tail, 58 data, 26 training, 58 data, 3 tail (burst symbols 0 to 147, training at 61 to 86). A slot is 156 or 157 symbols, so the front end delivers 312 or 314 samples per slot. The first sample of a slot is flagged by ``smp_first``.

8PSK symbols are ``x = exp(jπl/4)`` for ``l = 0..7`` with the Gray map of bits ``(d0, d1, d2)``:

===  =====  ===  =====
l    bits   l    bits
===  =====  ===  =====
0    111    4    001
1    011    5    101
2    010    6    100
3    000    7    110
===  =====  ===  =====

The transmitter rotates symbol m by ``3πm/8``. Tail symbols are ``l = 0`` (bits 111). Training symbols are ``+1`` for a training bit 0 and ``-1`` for a bit 1 (``l = 0`` or ``l = 4``), with the 26-bit training sequence selected by the TSC register. The eight sequences are those of the GSM normal burst:

===  ============================
TSC  bits, first to last
===  ============================
0    00100101110000100010010111
1    00101101110111100010110111
2    01000011101110100100001110
3    01000111101101000100011110
4    00011010111001000001101011
5    01001110101100000100111010
6    10100111110110001010011111
7    11101111000100101110111100
===  ============================

Streams
-------

Stored sample ``k`` of a burst (``k = 0`` at ``smp_first``) belongs to stream position ``m = k div 2`` and phase ``p = k mod 2``. The four streams are ``s = 2a + p`` with antenna ``a`` (0 for A, 1 for B). ``y_s[m]`` is the derotated sample. A stream position outside ``0 <= 2m+p < BURST_SAMPLES`` reads as zero.

Arithmetic
==========

The bit-exact model (``model/``) is the reference for every width and rounding below. Where this text and the model differ, the model is right and this text is corrected. All shifts named ``>>>`` are arithmetic (floor). ``sat16`` clamps to -32768..32767.

Ingest derotation
-----------------

Input components are 12-bit signed. Sample ``k`` of antenna a is multiplied by ``exp(-j·3πk/16)``. With ``r = (3k) mod 32``, ``c = round(16384 cos(2πr/32))`` and ``s = round(16384 sin(2πr/32))`` (tables of 32 entries, 16384 for r = 0):

- ``I' = (I·c + Q·s + 1024) >>> 11``
- ``Q' = (Q·c - I·s + 1024) >>> 11``

The result is 16-bit signed (at most 23,170 in magnitude, a gain of 8 over the input) and stored as ``{Q'[15:0], I'[15:0]}`` at address k of the antenna's buffer.

Channel estimate and timing
---------------------------

Training symbols ``t[i]``, ``i = 0..25``, are +1 or -1. For each stream and each lag ``j = 0..11``:

``c_s[j] = (Σ_{i=0..15} t[5+i]·y_s[63 + j + i] + 8) >>> 4``

computed on I and Q separately (16-bit result, no overflow). The power of lag j is ``P(j) = Σ_s (c_re² + c_im²)`` of ``c_s[j]``, and the energy of offset ``τ = 0..7`` is ``E(τ) = Σ_{l=0..4} P(τ+l)``, both exact. Let ``τ'`` be the first largest energy. The chosen offset ``τ*`` is ``τ' + 1`` if ``τ' < 7`` and ``P(τ'+4) > 8·P(τ')``, else ``τ'``. The channel estimate is ``h_s[l] = c_s[τ*+l]``, and the training starts at stream position ``T = 58 + τ*``.

The second step keeps a strong path off tap ``l = 4``, which the decision column ``g_0`` (taps ``l = 0..3``, see Solver) does not hold, unless ``l = 0`` holds a path at most a factor of 8 (9.03 dB) weaker. The correlation of a single path is zero at 1 to 5 lags from it, so the path lies in up to five windows of nearly equal energy, and rounding and noise pick among them. For a path at lag 4 or later the first of them puts it on ``l = 4``, and without the step the burst is lost at any SNR whenever that one is picked. Since ``E(τ') >= E(τ'+1)`` gives ``P(τ') >= P(τ'+5)``, a moved window has a last lag more than eight times weaker than its fourth. For ``τ' < 7`` a window left in place has on ``l = 0`` a lag at most 9.03 dB below its ``l = 4`` lag. This keeps two paths four symbols apart (the unit-four channel) in the estimate, and when the later one is up to 9.03 dB stronger ``g_0`` holds only the earlier one. Moving on any stronger last lag would drop the earlier path, and then a unit-four burst whose later path is 0.1 dB stronger is lost at any SNR. The factor of 8 was taken from model runs of two paths four symbols apart, the earlier one 4 to 13 dB weaker, at 12 to 30 dB of SNR (see Reference and accuracy for the rule's figures).

A single path on whole-symbol timing whose training starts at stream position 58 to 68 (burst symbol 0 from three symbols early to seven symbols late) therefore lies on ``l = 0..3`` and decodes. A single path starting at 69 can only lie on ``l = 4``. A path half a symbol off that timing starts at two positions, one in each phase stream. With the earlier of them at 58 to 67 both lie on ``l = 0..3``, and at 68 the later one lies on ``l = 4``, so ``g_0`` holds half of the path's energy.

The range holds for a single path. The 16-symbol reference correlates to zero 1 to 5 lags from a path, but not 8 lags before it, where the training symbols give -5/16 (TSC 0) to -11/16 (TSC 4, 5 and 7) of the path and three data symbols add to that. A path therefore leaves an image there, 3 to 10 dB below itself from the training symbols alone. A path beyond lag 11 is seen through its image 8 lags earlier, and that image can win the window or sit on ``l = 0`` and keep the window in place. A channel with energy beyond lag 11 can then be lost at any SNR. In the bit-exact model, of 1,000 noiseless bursts each (125 for each TSC), the two-path channel with its first path at position 68 lost 9, and the three-path channel lost 3 at position 67 and 9 at 68, all with TSC 4, 5 or 7, under the first-largest rule and under this one alike (record "Release 1.5: timing rule and STATUS read" in ``runs/``). A wider correlation (16 lags, τ = 0..11) would remove most of these losses, and was not taken.

Residuals ``e_s[j] = sat16(y_s[m] - Σ_{l=0..4} h_s[l]·t[m - l - T])`` for ``m = T + 4 + j``, ``j = 0..21``, on I and Q separately. They are written into the processed buffers at address ``448 + 32p + j`` of antenna a's buffer.

Residual covariance
-------------------

The stacked vector index is ``i = 4s + d`` (stream s, delay ``d = 0..3``). The residual vectors are ``v_n[i] = e_s[n + d]`` for ``n = 0..18``. The lanes accumulate, for each entry ``(i, k)`` with ``i <= k`` (136 entries, row-major over the upper triangle, entry number ``e``):

``Q[i][k] = Σ_n v_n[i]·conj(v_n[k])``

exactly in 40-bit accumulators, then write ``sat32(Q_re >>> 4)`` at covariance address ``2e`` and ``sat32(Q_im >>> 4)`` at ``2e + 1``. Every entry is owned by one lane, so results do not depend on ``LANES``.

Solver number format
--------------------

The solver works in a 25-bit floating-point format: sign s, 8-bit biased exponent E and a 16-bit mantissa M with its leading one stored (``2^15 <= M < 2^16``). The value is ``(-1)^s · M · 2^(E - 143)``. Zero is ``s = 0, E = 0, M = 0``. In memory a number is the low 25 bits of a word, ``{s, E, M}``.

Every result is rounded toward zero. A result with E below 1 becomes zero, and one with E above 255 saturates to ``E = 255, M = 65535`` with its sign.

- ``fmul(a, b)``: zero if either is zero. ``P = Ma·Mb``. If ``P >= 2^31``: ``M = P >> 16``, ``E = Ea + Eb - 127``; else ``M = P >> 15``, ``E = Ea + Eb - 128``. ``s = sa xor sb``.
- ``fadd(a, b)``: a is the operand of larger magnitude (a on a tie). ``d = Ea - Eb``. ``A = Ma << 3``, ``B = (Mb << 3) >> d`` (zero for ``d >= 19``). ``S = A + B`` for equal signs, else ``A - B``. Zero if S is zero. If ``S >= 2^19``: ``M = S >> 4``, ``E = Ea + 1``; else with ``q = 18 - msb(S)``: ``M = (S << q) >> 3``, ``E = Ea - q``. The sign is a's. Zero operands pass the other through.
- ``fsub(a, b) = fadd(a, -b)``, where negation flips the sign of a non-zero number.
- ``frecip(a)``: for a positive ``a``, ``Q = floor(2^32 / Ma)``. If ``Q >= 2^17`` (only ``Ma = 2^15``): ``M = Q >> 2``, ``E = 256 - Ea``; else ``M = Q >> 1``, ``E = 255 - Ea``. The solver takes reciprocals of positive numbers only. The model keeps the sign of a negative operand and maps zero to the largest number.
- ``itof(x)``: an integer to the format, truncating toward zero.
- ``ftoi(a, f)``: ``trunc(a · 2^f)`` toward zero, saturated to 16-bit signed.
- ``fmax(a, b)``: the larger value, exact.

A multiply-accumulate ``acc = fadd(acc, ±fmul(a, b))`` rounds twice. The order of every operation below is part of the specification.

Solver
------

The feedforward vector at burst symbol n covers ``y_s[n' + d]`` with ``n' = n + T - 61``. The channel column of symbol ``x[n - q]`` has entries ``g_q[i] = h_s[d + q]`` where ``0 <= d + q <= 4``, else zero. Columns ``q = -3..0`` are not cancelled (q = 0 is the decision symbol), columns ``q = 1..4`` are cancelled by the feedback taps.

1. Matrix. For each entry in row-major order: ``R = fmul(INV_N, itof(Q))`` on real and imaginary words, then for ``q = -3, -2, -1, 0`` where both channel entries are non-zero:
   ``R_re = fadd(R_re, fmul(gi_re, gk_re))``, ``R_re = fadd(R_re, fmul(gi_im, gk_im))``, ``R_im = fadd(R_im, fmul(gi_im, gk_re))``, ``R_im = fsub(R_im, fmul(gi_re, gk_im))``. ``INV_N`` is 16/19 in the format, because the COV words hold the sums divided by 16 while the channel terms are in units of ``y²``.
2. Loading. While step 1 runs, the diagonal entries (i ascending) are summed with fadd twice: ``S_Q`` takes ``R_re`` right after the ``INV_N`` product, ``S_R`` takes it after the channel terms. Then ``σ² = fmul(S_Q, INV_16)``, ``T_R = fmul(S_R, INV_16)``, ``δ = fmax(fmax(fmul(σ², LOAD_NOISE), fmul(T_R, LOAD_TRACE)), LOAD_FLOOR)``, and ``R_ii = fadd(R_ii, δ)`` on every diagonal entry.
3. Factorization ``R = U^H D U`` with U unit upper triangular, row by row. For row j, first ``t_k = fmul(d_k, conj(U[k][j]))`` for ``k < j`` (two fmul). Then for ``i = j..15``: ``G = R[j][i]`` and for ``k = 0..j-1``: ``G_re = fsub(G_re, fmul(t_re, U_re))``, ``G_re = fadd(G_re, fmul(t_im, U_im))``, ``G_im = fsub(G_im, fmul(t_re, U_im))``, ``G_im = fsub(G_im, fmul(t_im, U_re))`` with ``U = U[k][i]``. The pivot is ``d_j = fmax(G_re of i = j, δ)``, ``r_j = frecip(d_j)``, and ``U[j][i] = G·r_j`` (two fmul) for ``i > j``.
4. Substitution. Forward, for i ascending: ``a = g_0[i]`` and for ``k = 0..i-1`` with ``U = U[k][i]``: ``a_re = fsub(a_re, fmul(U_re, ak_re))``, ``a_re = fsub(a_re, fmul(U_im, ak_im))``, ``a_im = fsub(a_im, fmul(U_re, ak_im))``, ``a_im = fadd(a_im, fmul(U_im, ak_re))``. The unscaled ``a_i`` is kept for the later rows, and ``v_i = (fmul(a_re, r_i), fmul(a_im, r_i))``. Feeding the scaled ``v_k`` back into the forward rows would not solve ``R w = g_0``. Back, for i descending: ``w = v_i`` and for ``k = i+1..15`` with ``U = U[i][k]``: ``w_re = fsub(w_re, fmul(U_re, wk_re))``, ``w_re = fadd(w_re, fmul(U_im, wk_im))``, ``w_im = fsub(w_im, fmul(U_re, wk_im))``, ``w_im = fsub(w_im, fmul(U_im, wk_re))``.
5. Bias and feedback, i ascending from zero: ``ρ = fadd(ρ, fmul(w_re, g0_re))``, ``ρ = fadd(ρ, fmul(w_im, g0_im))``. For ``q = 1..4``: ``b_re = fadd(b_re, fmul(w_re, gq_re))``, ``b_re = fadd(b_re, fmul(w_im, gq_im))``, ``b_im = fadd(b_im, fmul(w_re, gq_im))``, ``b_im = fsub(b_im, fmul(w_im, gq_re))``.
6. Rotation by π/8 for the slicer: ``w'_re = fadd(fmul(w_re, C8), fmul(w_im, S8))``, ``w'_im = fsub(fmul(w_im, C8), fmul(w_re, S8))``, ``b'_re = fsub(fmul(b_re, C8), fmul(b_im, S8))``, ``b'_im = fadd(fmul(b_im, C8), fmul(b_re, S8))``, with ``C8`` and ``S8`` the cosine and sine of π/8 truncated into the format.

A step with a zero factor changes nothing, because ``fmul`` then gives zero and ``fadd`` passes the other operand through, so the hardware may skip it.

7. Output. The feedforward taps are block floating point. With ``E_max`` the largest exponent over the 32 components of ``w'``, each component becomes ``±(M >> (E_max - E + 1))`` (16-bit), and the filter shift is ``FF_SHIFT = clamp(130 - E_max, 0, 40)`` (40 when every component is zero). Feedback taps and ρ are ``ftoi(·, 12)``. The LLR scale is ``ftoi(fmul(LLR_GAIN, frecip(fmax(fsub(ONE, ρ), RHO_FLOOR))), LLR_SCALE_FRAC)`` saturated to 0..32767.

The constants are set by the model and mirrored in the RTL package ``dfe_numeric_pkg``, which the model generates.

==================  =============  ==========================
constant            value          word
==================  =============  ==========================
``INV_N``           16/19          ``0x07fd794``
``INV_16``          1/16           ``0x07c8000``
``ONE``             1              ``0x0808000``
``C8``              cos(π/8)       ``0x07fec83``
``S8``              sin(π/8)       ``0x07ec3ef``
``LOAD_NOISE``      1              ``0x0808000``
``LOAD_TRACE``      2^-6           ``0x07a8000``
``LOAD_FLOOR``      1              ``0x0808000``
``LLR_GAIN``        1              ``0x0808000``
``RHO_FLOOR``       2^-10          ``0x0768000``
``LLR_SCALE_FRAC``  5
``LLR_SHIFT``       30
==================  =============  ==========================

The loading ``δ`` is at least the noise estimate, which keeps the covariance estimate from 19 vectors usable, at least 1/64 of the mean diagonal, which keeps the pivots well above the rounding of a 16-bit mantissa, and at least one unit of ``y²``, which makes an all-zero burst solve to zero taps. ``RHO_FLOOR`` and ``LLR_SCALE_FRAC`` together put the largest LLR scale at the top of its 15-bit range.

Feedforward filter
------------------

For burst symbol ``n = 0..147``: ``acc = Σ_i conj(W_i)·y_s[n' + d]`` exactly (it fits in 36 bits), then ``z_n = sat16(acc >>> FF_SHIFT)`` on I and Q. The result is ``ẑ_n``, the filtered symbol already rotated by π/8, in units of 2^-12 of a symbol. It is stored at TAPS address ``64 + n`` as ``{Q, I}``.

Feedback section
----------------

Every complex value is kept in four coordinates ``(x, y, x + y, x - y)``. At the start of a burst the 32 products ``P[q][l] = b'_q·exp(jπl/4)`` are formed: for even l by exchange and negation of ``b'_q``. For odd l the row first forms ``u_q = (r(b'_re - b'_im), r(b'_re + b'_im))``, which is ``b'_q·exp(jπ/4)``, with ``r(a) = (a·23170 + 16384) >>> 15``, and ``P[q][l]`` is ``u_q`` turned by ``exp(jπ(l-1)/4)`` through exchange and negation. The coordinates of S and v fit in 19 bits (``x + y`` and ``x - y`` in 20).

For ``n = 0..147`` in order, ``S_n = ẑ_n - Σ_{q=2..4} P[q][l_{n-q}]`` and ``v_n = S_n - P[1][l_{n-1}]`` (l of symbols before 0 are 0, the extended tail symbols that the transmitter sends in the guard period). The sector of v is decoded from the signs of its four coordinates:

=================  ==========================
signs              l
=================  ==========================
x >= 0, y >= 0     1 if x - y < 0, else 0
x < 0, y >= 0      3 if x + y < 0, else 2
x < 0, y < 0       4 if x - y < 0, else 5
x >= 0, y < 0      6 if x + y < 0, else 7
=================  ==========================

Tail symbols (0 to 2 and 145 to 147) and training symbols (61 to 86) take their known l in place of the decision.

For a data symbol the projections ``p_l = x·Cl + y·Sl`` onto the directions ``(2l+1)π/8`` use the constants 30274 and 12540 (``cos`` and ``sin`` of π/8 in units of 2^-15) with their signs. For each bit b of the symbol, ``Δ = max p_l over l with bit 0 - max p_l over l with bit 1``, and the LLR is ``sat(( Δ·LLR_SCALE + 2^(K-1)) >>> K)`` clamped to -127..127, with ``K = LLR_SHIFT``. Δ fits in 36 bits. With the constants above one LLR unit is half a nat. The max-log LLR in nats is ``2·Δ_z/(1 - ρ)``, with ``Δ_z`` the projection difference in symbol units. A positive LLR favours bit 0. LLRs are written in symbol order and bit order d0, d1, d2, one per cycle.

Memory words
------------

Words that hold two 16-bit values carry the imaginary part in the upper half. Single values are sign-extended, and unused bits are zero.

==========  ===================  ==================================================
memory      address              word
==========  ===================  ==================================================
buffer a    ``k``                derotated sample k, ``{Q'[15:0], I'[15:0]}``
buffer a    ``448 + 32p + j``    residual ``e_s[j]`` of ``s = 2a + p``, ``{Q, I}``
buffer a    ``470 + 5p + l``     copy of ``h_s[l]`` for the residuals, ``{Q, I}``
COV         ``2e``, ``2e+1``     ``sat32`` real and imaginary sums of entry e
TAPS        ``5s + l``           channel estimate ``h_s[l]``, ``{Q, I}``
TAPS        ``20 + i``           feedforward tap ``W_i``, ``{Q, I}``
TAPS        ``35 + q``           feedback tap ``ftoi(b'_q, 12)``, ``{Q, I}``, q = 1..4
TAPS        40                   ``FF_SHIFT``, 0..40
TAPS        41                   ``ftoi(ρ, 12)``
TAPS        42                   LLR scale, 0..32767
TAPS        43                   T in bits 6:0, ``τ*`` in bits 10:8
TAPS        44                   ``σ²`` as a solver number ``{s, E, M}`` in bits 24:0
TAPS        ``64 + n``           ``ẑ_n``, ``{Q, I}``
==========  ===================  ==================================================

The other TAPS words and the COV words from 272 up are scratch and not specified.

Reference and accuracy
----------------------

The model also runs a float64 reference of the same receiver on the same 12-bit samples, with the same timing rule, loading rule and decision loop. Over the test channels (two-path and three-path with noise and one co-channel interferer) the fixed-point receiver is within 0.2 dB of the reference at a raw bit error rate of 1e-2. Absolute error rates are measured up to 35 dB of SNR, where a receiver whose matrix is not positive definite would show an error floor.

The float64 MMSE-DFE solution is compared with a direct solve written separately in the model. It builds the joint feedforward and feedback normal equations from the signal model ``Y_n[4s + d] = Σ_l h_s[l]·x[n + d - l]`` and the residual covariance, and solves them with a general solver. Over 60 bursts of all channels, with SNR from 0 to 35 dB and SIR from 0 to 20 dB, the largest relative differences are 4e-14 for the feedforward taps, 4e-14 for the feedback taps and 5e-14 for ``1 - ρ``. The same check rejects a matrix whose noise term is divided by 16 and a forward substitution that feeds the scaled ``v_k`` back.

The test bursts carry random data and extended tail symbols in the guard period. Each symbol is held for two samples and passes a sample-spaced multipath channel with independent random path phases on each antenna. SNR is the desired signal power over the noise power, per sample and antenna. The interferer is a continuous 8PSK signal through its own two-path channel. The desired signal is 350 LSB rms at the converter.

==============  ========================================
channel         paths, delay in samples (power)
==============  ========================================
two-path        0 (0 dB), 3 (-3 dB)
three-path      0 (0 dB), 2 (-3 dB), 5 (-6 dB)
unit four       0 (0 dB), 8 (0 dB), two unit paths four symbols apart
==============  ========================================

The figures below come from ``python3 -m model.accuracy`` with seed 1 (200 bursts a point, 300 for the unit-four channel, about 3 minutes on 3 cores). Burst symbol 0 is at a random position from one symbol early to two symbols late. The raw BER is taken from the signs of the 348 LLRs (an LLR of 0 counts as bit 0), and both receivers see the same bursts.

==============  ==========  =====================  =====================  ========
channel         interferer  SNR at BER 1e-2 fixed  SNR at BER 1e-2 float  loss
==============  ==========  =====================  =====================  ========
two-path        SIR 10 dB   11.55 dB               11.55 dB               0.00 dB
three-path      SIR 10 dB   13.77 dB               13.84 dB               -0.07 dB
two-path        none        8.32 dB                8.32 dB                0.00 dB
three-path      none        8.99 dB                8.98 dB                0.01 dB
unit four       none        11.13 dB               11.12 dB               0.01 dB
==============  ==========  =====================  =====================  ========

=========  ===========  ===========
SNR        unit four,   unit four,
           fixed BER    float BER
=========  ===========  ===========
0 dB       2.84e-1      2.82e-1
5 dB       1.40e-1      1.39e-1
10 dB      2.85e-2      2.84e-2
15 dB      2.78e-4      2.68e-4
20 dB      0            0
25 dB      0            0
30 dB      0            0
35 dB      0            0
=========  ===========  ===========

Zero means no error in 104,400 bits, so there is no error floor up to 35 dB. With the interferer at SIR 10 dB the error rate flattens near 3e-3 above 16 dB in both receivers. The loading follows the noise estimate, which includes the interference, and 19 residual vectors give only a coarse 16x16 covariance.

Two paths four symbols apart with the earlier one weaker test the timing rule's move (60 bursts a point). Up to 9.03 dB below, the window keeps both paths and ``g_0`` holds only the weaker one. Further below, the window moves and drops it.

===========  ===========  ===========  ===========  ===========
earlier      fixed BER    float BER    fixed BER    float BER
path below   at 15 dB     at 15 dB     at 30 dB     at 30 dB
===========  ===========  ===========  ===========  ===========
4 dB         6.47e-3      6.37e-3      0            0
6 dB         4.41e-2      4.50e-2      0            0
8 dB         1.15e-1      1.16e-1      0            0
9 dB         9.69e-2      9.61e-2      4.31e-4      1.92e-4
10 dB        2.02e-2      1.96e-2      1.92e-4      0
12 dB        1.63e-3      1.44e-3      0            0
===========  ===========  ===========  ===========  ===========

An all-zero burst gives 348 zero LLRs with ``FF_SHIFT = 40``. Noiseless bursts, noiseless bursts at full scale and clipped full-scale bursts of every channel factor without a negative pivot. The smallest pivot before the floor is 1.00000 ``δ``, on noiseless full-scale bursts whose matrix has many eigenvalues at the loading, and the noiseless bursts decode without error.

Units
=====

=================  ===============================================================  =====================
module             job                                                              clock
=================  ===============================================================  =====================
``dfe_ingest``     sample port, framing, derotation (one complex multiplier, two    clk_dsp
                   cycles a sample), writes the ping pair
``dfe_chest``      correlation, timing search, channel estimate, residuals          gated clk_dsp
``dfe_lane``       complex multiply-accumulate, two operands a cycle, Booth rows    gated clk_dsp, one each
``dfe_lane_seq``   covariance entry schedule, feedforward schedule, addresses       gated clk_dsp
``dfe_solver``     matrix, loading, factorization, substitution, tap conversion     gated clk_dsp
``dfe_feedback``   product table, decision loop, LLRs, writes the LLR memory        gated clk_dsp
``dfe_softbit``    reads a full LLR half onto the soft-bit port                      clk_dsp
``dfe_ctrl``       pair and half bookkeeping, phase sequencing, clock enables,      clk_dsp
                   configuration shadow, TAPS window port, status counters
``dfe_regs``       register file, interrupt                                         hclk
``dfe_ahb``        AHB-Lite slave state machine                                     hclk
``dfe_cdc_*``      four-phase crossings and reset notification                      both
wrappers           ``dfe_sram_512x32``, ``dfe_sram_256x32``, ``dfe_sram_1024x8``,
                   ``dfe_clock_gate``, ``dfe_reset_sync``, ``dfe_sync2``
=================  ===============================================================  =====================

Instance names in the top are fixed because the floorplan finds the macros by them: ``u_buf_a0``, ``u_buf_a1``, ``u_buf_b0``, ``u_buf_b1`` and ``u_cov`` (``dfe_sram_512x32``), ``u_taps`` (``dfe_sram_256x32``) and ``u_llr`` (``dfe_sram_1024x8``), each holding its macro as ``u_macro``. Units are ``u_ingest``, ``u_chest``, ``u_lane_seq``, ``u_lane[k]``, ``u_solver``, ``u_feedback``, ``u_softbit``, ``u_ctrl``, ``u_regs``, ``u_ahb``.

Memory wrappers
---------------

Each wrapper takes a list of requesters on each port, asserts that at most one is active in a cycle, and registers the selected request next to the macro, so that address and control pins are driven by flops. The macro latches them on the next rising edge and presents read data after the falling edge, and a flop beside the macro captures ``dout`` on the following rising edge with no logic in between. For the four burst buffers and COV a second register carries ``dout1`` from the far edge into the band, and ``dout0`` is delayed by one stage to match.

Each macro port has its own clock gate (``dfe_clock_gate``) whose enable is the port's registered chip select. The chip select is stable for the whole cycle before the edge on which the macro latches it, so the port gets exactly one rising and one falling edge for each access and none while it is idle. An idle macro keeps ``dout`` and its latched inputs. The read stages are gated as well, each by the read delayed to the cycle in which it captures, never by the chip select, which is two cycles early. For the four burst buffers and COV the port 1 capture stage at the far edge has a gate of its own (enable ``read1_capture``), and the band stages share one (``read0_capture``, ``read0_forward`` or ``read1_forward``). TAPS has one gate for both read stages. The LLR read stage has 16 flops and stays on the free clock, since its gate and tap would cost more than they save. Every gate takes SCE from ``scan_en``, so shift clocks every port and stage.

The kit gives these macros a typical (1.8 V, 25 C) Liberty only, so every SRAM timing figure in this project is an estimate. The SDC derates the macros by 10% for on-chip variation, twice the cells' 5%, with the aging factor on top. A read requested in cycle c returns its data in cycle ``c + 3`` (TAPS and LLR) or ``c + 4`` (buffers and COV). A write requested in cycle c reaches the array in cycle ``c + 2``, so a read of the same address must be requested in cycle ``c + 2`` or later. The wrapper asserts that port 0 never writes the address that port 1 reads in the same macro cycle.

Port use by phase
-----------------

=============  ===============================  ===============================  ========================  =========
phase          buffers (processed pair)         COV                              TAPS                      LLR
=============  ===============================  ===============================  ========================  =========
ingest         port 0 writes (ping pair)
chest          ports 0 and 1 read, port 0                                        port 0 writes
               writes residuals
covariance     ports 0 and 1 read               port 0 writes
solve                                           ports 0 and 1                    ports 0 and 1
feedforward    ports 0 and 1 read                                                port 1 reads taps, port
                                                                                 0 writes symbols
feedback                                                                         port 1 reads              port 0
soft bits                                                                                                  port 1
window                                                                           port 0 in a free cycle
=============  ===============================  ===============================  ========================  =========

The solver leaves TAPS port 0 free in at least one cycle of any 32, which bounds the window's wait.

Control
-------

``dfe_ctrl`` starts each phase with a one-cycle ``start`` pulse and waits for the unit's one-cycle ``done`` pulse. A unit drops every memory request enable before its ``done``. The clock enable of a gated unit rises one cycle before ``start`` and falls two cycles after ``done``.

The ctrl keeps, for each pair, whether it is being written, waiting or processed, and for each LLR half whether it is empty, being written or full. Ingest writes ``write_bank`` while ``write_bank_free`` is high. After a burst is stored in bank b it waits until ``write_bank`` differs from b and is free again. A stored burst waits for processing, and the feedback phase waits for an empty LLR half.

The configuration shadow (``TSC``) is copied from the live configuration when a burst's last sample is stored. ``BURST_SAMPLES`` is copied by ingest when it accepts ``smp_first`` and travels with the burst.

Budgets
=======

Cycles
------

One lane is used (``LANES = 1`` in ``dfe_pkg``), the lane count nearest the planned cell figure (see the record of the first synthesis in ``runs/``). The phases run one after another from the burst's last stored sample. The counts come from the unit benches and the top-level bench.

===================  =========  ==========================================
phase                cycles     note
===================  =========  ==========================================
channel estimate     1,250      one antenna at a time, four accumulators
covariance           2,598      136 entries of 19 terms (1,308 with 2 lanes)
solve                8,883      about 6,130 multiply-adds, fixed schedule
feedforward          2,381      148 symbols of 16 taps (1,198 with 2 lanes)
feedback             552        four cycles a data symbol, two a known one
total                15,685     bench workload run, last sample to first LLR
===================  =========  ==========================================

The requirement is 45,000 cycles, so a burst is complete in about a third of a timeslot. With samples offered back to back a new burst can end every 15,672 cycles (bench back-to-back run).

Area and core
-------------

The flow's synthesis with LANES=1 gives 57,820 cells and 360,419 um2 of standard cells. The SRAMs take 1,816,678 um2 (five 683.1 x 416.54 um, one 479.78 x 397.5 um, one 455.3 x 446.46 um). At 45% starting utilization the core is ``(360,419 + 1,816,678) / 0.45 = 4.84 mm2``, which at 1.4 to 1 is 2600.84 x 1857.76 um, and the die with its margins 2631.20 x 1879.52 um.

The cell count is well above the estimate of 38,000 because multipliers are Booth encoded and every adder is a parallel-prefix adder, which the clock needs at the slow corner. The cell area is 22% below the planned 0.46 mm2.

Decision loop
-------------

The loop runs from the decision register through the 8-way select of ``P[1]``, one subtract per coordinate to a sign, and the sector decode with the known-symbol select, back to the decision register. The unit measured 5.72 ns at ss with derate and uncertainty before placement, against the plan's 10.3 ns estimate, because the select fans out from four copies of the decision register. After placement the worst path of the block (-0.014 ns with ideal clocks) is the one-cycle-ahead sum ``S_n``, not the loop.

Clock
-----

Both clock roots are at the southwest corner. The farthest clk_dsp sinks (the soft-bit port near 2610, 1090 um) are 3,670 um away in Manhattan distance. From the ss Liberty with the aging derate, a clkbuf_16 into a 1,000 um double-width met4 run takes 0.54 ns (0.26 ns slew), and a clkinv_16 into a clkinv_16 over the same run 0.31 ns (0.41 ns slew).

==================================  =========
stage                               ns
==================================  =========
port driver into one clkbuf_16      0.33
root run                            0.45
first inverter run                  0.45
second inverter run                 0.35
unit clock gate or group buffer     0.55
group buffer into its taps          0.50
tap clkbuf_16 into 40 registers     0.50
total                               3.1-3.2
==================================  =========

The limit is 4.0 ns and our target 3.5 ns. The tree as built has one clkbuf_16 at the port, four first-level clkinv_16 placed 20% along their runs, a second inverter level 65% of the way to the groups, clkbuf_16 group buffers and the unit clock gates, and clkbuf_16 taps of at most 40 registers within 200 um. Each SRAM clock pin is driven by its port gate, which stands beside the pin in place of a tap. A group buffer of its own drives the gate together with the taps of the registers that launch into that port, so that launch and capture share the tree down to the last stage, and the balancing walks through the gate to the macro pin. A unit gate with more than four group buffers drives them through one clkbuf_16 beside it, the gated root, since the gate's own output is weak (the feedback gate's eleven group buffers gave 0.514 ns of routed slew without it). Where a port gate and its launch registers span more than 800 um, the registers more than 450 um further from the gate than the nearest one get taps of their own, and relays drive those taps: clkbuf_16 buffers beside the port's group buffer, on the same input net. The group net then does not carry both the run around the macro and the run to distant registers, and every register still hangs on a tap of at most 24 within 150 um, which keeps its clock pin slew under 150 ps at tt. Groups are balanced first, towards the latest group, and taps then get clkbuf_2 stages towards the latest tap, each landing within one stage (about 0.18 ns) below it. The trunk nets, from the root to the last buffer level, carry a double-width and double-spacing rule on met3 and met4.

On placement wires this gives 3.689 ns of insertion at ss with the aging derate and 0.285 ns of skew (0.159 ns at ff), within the limits but above our targets. The latest sinks sit behind the solver and feedback clock gates, one stage deeper than a free group, which is 0.2 ns more than the budget above (see the clock tree record in ``runs/``). Routed and extracted (run signoff-1), the tree gives 3.754 ns of insertion and 0.443 ns of skew at ss and 0.192 ns at ff. With the SRAM port gates of release 1.4 the tree has 16 second-level inverters (10 before), so the first level is sized by its own fanout (two second-level inverters each, two first-level ones to a root) and not by the root count. The tree stage then read 3.637 ns of insertion and 0.306 ns of skew at ss, with the 14 macro pins among 4,989 sinks, and the route of the checkout 3.864 ns and 0.536 ns. With the gated roots, the relays and the balancing towards the latest tap (commit 086aba4) the tree stage reads 3.588 ns and 0.245 ns, and the route of the checkout 3.847 ns and 0.469 ns at ss with every clock slew under 0.5 ns. With relays that drive taps (commit eecf63e) the tree stage reads 3.502 ns and 0.231 ns (record "Power recovery: gated SRAM port clocks" in ``runs/``). That tree routed to 0.640 ns of skew, because the signal wires beside, over and under the trunk add 3% to 64% to a trunk net's capacitance, depending on the region, and no placement or global-route figure sees them. The balancing therefore adds to each group's and tap's estimated arrival the difference between routed and estimated arrival that a routed database of the previous tree showed at its input (``flow/clock_corrections.txt``, made by ``make clock-corrections``). With these corrections the tree stage expects 3.805 ns and 0.240 ns, and the route of signoff-14 gives 3.842 ns and 0.350 ns at ss. The netlist of release 1.5 placed differently, and its corrections come from a route of that placement (run trials-16). With them the tree stage expects 3.874 ns and 0.242 ns, and the final database of signoff-16 gives 3.891 ns and 0.320 ns at ss. The corrections must be made again from a route whenever the netlist, the placement, the tree's structure or the floorplan changes, since they are looked up by the names of groups and taps.

The trunk nets are routed before any other net and alone, on met3 and met4, with met1 and met2 obstructed outside a window around each of their pins, and rounds of the antenna repair give them their diodes in that pass. Where the windows of neighbouring tree cells overlap they leave a met1 path open to every trunk net, so a trunk net that still runs more than 5 um below met3 is routed once more in a session of its own, with the other trunk wires held and only its own windows open. The other nets are then routed with every trunk wire held.

Power grid
----------

The grid has met1 rails, met4 straps of 1.6 um every 27.14 um and met5 straps of 1.6 um every 27.2 um across the die, with the block's supply pins at both ends of every met5 strap. The met5 straps cross the SRAMs and land on the vertical met4 sides of their supply rings.

The drop limit is 2% per rail (36 mV at 1.8 V), shared between the block and the parent, and our target is 1.5% for the block. As an estimate before any power run, with about 90 mW in the block (28 mW of it the seven SRAMs at 4 mW each), each net carries about 50 mA over about 34 met5 straps. A strap 2,631 um long at about 0.029 ohm per square has about 48 ohm, and fed at both ends with an even load its middle drops about ``1.5 mA x 48 ohm / 8 = 9 mV``, or 0.5%, before the met4 and rail share. The sign-off IR check will replace this estimate.

Power
-----

The sign-off power check runs the bench's workload run (bursts paced one per timeslot, 200,931 cycles) at tt 25 C 1.80 V and adds 4.0 mW for each SRAM whatever its activity, 28.0 mW in all. The kit's SRAM Liberty puts the rest of the macros' power on ``clk0`` and ``clk1``, with the same energy on every edge whether the port is selected or not: 13.81 pJ for the 32x512, 9.59 pJ for the 32x256 and 9.39 pJ for the 8x1024. A port clocked every cycle at 78 MHz therefore draws ``2 x 13.81 pJ x 78 MHz = 2.15 mW`` (1.50 and 1.46 mW for the smaller macros), and the 14 ports 27.5 mW.

With the ports gated, each draws that figure times its duty, the fraction of cycles with its registered chip select low. The duties of the workload run (``tests/power/duty.sh``) lie between 0.7% (LLR, TAPS port 0) and 8.8% (COV port 1), and 3.0% over all ports, which gives 0.83 mW on the clock pins. The gated read stages hold 704 scan flops, each 0.046 pJ a cycle on its clock pin at tt, and their gates are open 1.2% to 8.8% of the cycles, which saves about 2.4 mW more.

=====================================  ===========  ===========
group                                  release 1.3  budget 1.4
=====================================  ===========  ===========
SRAMs, fixed by the sign-off check     28.0 mW      28.0 mW
SRAM clock pins                        27.5 mW      at most 5 mW (0.8 expected)
clock network and registers            17.1 mW      about 14.7 mW
combinational                          2.2 mW       2.2 mW
total                                  74.9 mW      at most 50 mW
=====================================  ===========  ===========

The release 1.3 figures are those of its sign-off power check (run signoff-7). The budget rests on the Liberty energies and the duties above, and the release run's power check replaces it.
