Readout image specification
===========================

The image reads out eight modules, each a SQUID amplifier carrying up to 68 detectors on a
comb of LC resonances, 544 in all. Release 1.0 carried 64 per module, and that build remains
a parameter value of the top level (see `Detector table`_). Each module has one ADC lane at 20 MS/s and a
dual DAC. The samples of each module pass through the same chain: deserializer, analysis
filter bank, detector engine, nuller and carrier synthesis banks, DAC formatter. Everything
from the deserializer's output ring to the DAC output registers runs on one VCO that is
locked to the ADC frame clock. The pin-to-pin latency is therefore a fixed 2,285 samples in
all modules and after any reset. The limit is the specification's 2,400 samples
(120 µs).

The earlier readout platform described in "ICE: a scalable, low-cost FPGA-based telescope
signal processing and networking system" (section "Timing System") supplies the timing
conventions kept here: one 10 MHz observatory reference from which all sample clocks
follow, and IRIG-B time stamps on the data.

The clock and reset plan is in `Clocks and resets <clocks_resets.rst>`_, the ports and
registers in `Interface <interface.rst>`_, and the model that implements the definitions
below in `Model <model.rst>`_.

Arithmetic
----------

All data are two's complement integers and products are kept at full width. Three
operators are used throughout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operator
     - Definition
   * - ``R(v, s)``
     - Round half up: ``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``R(v, 0) = v``.
       In hardware, add ``2^(s-1)`` and shift right arithmetically by ``s``.
   * - ``sat_w(v)``
     - Clamp to ``[-2^(w-1), 2^(w-1) - 1]``, the full two's complement range of ``w`` bits.
   * - ``rhaz(x)``
     - Round half away from zero. Used only to build constant tables.

A complex product ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)`` is computed exactly and
then each component is rounded and saturated. The RTL uses three 18 x 18 multipliers per
complex product. The shared sum ``a + b`` of two 18-bit values needs 19 bits and is split
as ``c(a + b) = 2c((a + b) >> 1) + c((a + b) & 1)``. The second term is ``c`` or zero and
needs no multiplier. Each multiplier input thus stays at 18 bits, and the result equals the
four-multiplier product exactly.

Timing base
-----------

The sample rate is fs = 20 MHz. The dsp clock (120 MHz) gives six cycles per sample,
numbered slot 0 to slot 5, and the dac clock (40 MHz) gives two. The sample PLL takes the
ADC frame clock (FCO) as its reference and feeds back its own 20 MHz output (clk20). The
rising edge of clk20 is then the sample boundary after any lock. Slot 0 is the dsp cycle that
starts at that edge.

clk20 drives one 2-bit Gray counter, the sample phase. The counter steps on the edge that
clk20 shares with dsp at the start of slot 0. The dsp domain captures it on the falling dsp
edge 4.17 ns later and again on the rising edge that starts slot 1, and derives its slot
counter and the period number modulo 4 from the change. A capture on the shared rising edge
would race the counter against the skew of the two clock trees. The dac domain takes its
cycle parity from the same counter and samples it on the falling dac edge, 12.5 ns from the
step, for the same reason and because the DCSC delays the dac clock further. No slot counter
or pointer of the sample path is ever started from a synchronized asynchronous event.

Samples are numbered by the FCO period on the ADC pins in which their word is framed (the
ADC index ``n``). The DAC index ``k`` of a word is the FCO period in which the forwarded DAC
clock edge that latches it lies. The pin-to-pin latency is ``L = k - n``.

Input and the ring
------------------

Each of the eight lanes carries 14-bit two's complement samples, MSB first, DDR on the
140 MHz DCO and framed by the FCO. The FCO pin drives only the sample PLL. The DCO drives
the adc_bit clock, which clocks the DELAYF, IDDRX1F and 2-to-14 gearbox of each lane. Lane
training puts the ADC in its one-bit-high test pattern (``10000000000000``), scans the DELAYF
taps of each lane for the widest stable window, sets the centre and slips the gearbox until
the pattern word is aligned.

The adc_bit domain synchronizes the sample phase with two flops and samples it in the middle
of each word, 3 to 4 adc_bit cycles after the word's first bit with the synchronizer delay
taken off. The counter then changes about 25 ns away from the sample point in either
direction. The word is written into a four-entry ring at the position given by that tag
(``n mod 4``), not at a local pointer. The dsp domain reads position ``(p - 2) mod 4`` at
one constant slot (slot 3) of its period ``p``, which splits the margin between the latest
write of the entry and its rewrite. Over the DCO phase and lane skew sweep of
``tb/unit/adc``, the closest write came 33.3 ns before the read and the closest rewrite
117.9 ns after it. No flop samples an entry while it changes, and the sample index is tied to
the FCO period whatever the DCO phase.

Sample ``n`` of all modules is presented to the analysis banks at slot 5 of period
``n + 3`` (``sample_valid``) with its hop position ``(n - o) mod 256``, and the analysis of a
frame that ends with it starts at slot 0 of period ``n + 4``. The deserializer budget is
therefore 4 samples.

Frames and module stagger
-------------------------

The analysis bank splits each module's signal into 256 bins of 39.0625 kHz (fs/512), the
bins of a 512-point transform up to the Nyquist frequency. Both filter banks are oversampled
by two. Module ``m`` (0 to 7) has frames of 2,048 samples (512 points times four taps) that
advance by a hop of 256 samples, and its bins come out at 78.125 kHz. A frame of module
``m`` ends at ADC index ``e`` when ``(e - o - 32m - 255) mod 256 = 0``, where ``o`` is the
frame origin fixed by the release of the dsp reset (the first sample presented after the
release has hop position 0). The window is ``x_f[i] = x[e - 2047 + i]`` for ``i = 0..2047``.

Bank A serves the even modules and bank B the odd ones. Module frames are staggered by 32
samples. Each analysis bank therefore starts a frame once per 64 samples (384 dsp cycles),
and the detector engine receives one module's spectrum once per 32 samples (192 cycles).

.. list-table:: Frame end positions within the hop
   :header-rows: 1

   * - Module
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Bank
     - A
     - B
     - A
     - B
     - A
     - B
     - A
     - B
   * - ``(e - o) mod 256``
     - 255
     - 31
     - 63
     - 95
     - 127
     - 159
     - 191
     - 223

The first frame of a module after a dsp reset is the first whose last sample is presented
after the release. Its window still holds samples from before the reset, which the warm-up
hides (see `Warm-up`_).

Prototype filter
----------------

The analysis and synthesis banks share one prototype of 2,048 taps ``h[0..2047]``, 512
points times four taps, symmetric (``h[i] = h[2047 - i]``) and stored as 18-bit signed
values with the largest coefficient scaled to 131,071. It is a low-pass filter with its
cutoff at one bin (fs/512). With ``nu`` the offset from a bin centre in bins, the pass band is
``|nu| <= 0.5`` and the stop band ``|nu| >= 1.5``, and the target rejection is at least 60 dB
after quantization.

The prototype is a Kaiser-windowed sinc. The model designs it, quantizes it and writes
``rtl/dsp/tables/prototype.hex`` through a generator script that is committed with the table.
The hop of 256 is what the stop band is sized for. A tone at offset ``nu`` leaves the
synthesis bank with its first images two bins away, at ``nu - 2`` and ``nu + 2``, and for any
carrier in its own bin (``|nu| <= 0.5``) both images lie at least 1.5 bins from the centre,
inside the stop band. A critically sampled bank would put an image one bin away, as large as
the tone at the bin edge.

.. list-table:: Prototype figures
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Kaiser parameter and sinc cutoff
     - From the model run recorded in runs/model-nulling.md.
   * - Pass-band ripple (``|nu| <= 0.5``)
     - From the model run recorded in runs/model-nulling.md.
   * - Gain at ``nu = 0.5``
     - From the model run recorded in runs/model-nulling.md.
   * - Rejection at ``nu = 1.5``
     - From the model run recorded in runs/model-nulling.md.
   * - Rejection at ``nu = 2`` and beyond
     - From the model run recorded in runs/model-nulling.md.
   * - Nulling depth over carrier offsets -0.5 to +0.5 bin (at least 40 dB)
     - From the model run recorded in runs/model-nulling.md.
   * - Carrier bank spur at the neighbouring bins
     - From the model run recorded in runs/model-nulling.md.

Analysis bank
-------------

Polyphase filter
~~~~~~~~~~~~~~~~

For each frame the bank forms 512 filter outputs and packs them into 256 complex points::

    u[n] = sat18(R(sum_{k=0..3} h[n + 512k] * x_f[n + 512k], 14)),   n = 0..511
    z[n] = u[2n] + j u[2n+1],                                       n = 0..255

The products are 14 x 18 bits and their sum fits in 34 bits. The saturation of ``u`` cannot
act for any 14-bit input while ``2^13 * max_n sum_k |h[n + 512k]| / 2^14`` stays below
2\ :sup:`17`. For the committed prototype that bound is 67,466, about half the range.

Forward FFT
~~~~~~~~~~~

The 256-point complex FFT is a radix-2\ :sup:`2` single-path delay feedback pipeline
(R2\ :sup:`2`\ SDF), decimation in frequency, with natural-order input and bit-reversed
output. It is defined recursively on a block of length ``L`` = 256, 64, 16 and 4:

1. BF2I. For ``n < L/2``, with ``a = x[n]`` and ``b = x[n + L/2]``, set
   ``y[n] = R(a + b, 1)`` and ``y[n + L/2] = R(a - b, 1)`` on each component.
2. BF2II on each half. In the first half (``n < L/4``) take ``c = y[n]`` and
   ``d = y[n + L/4]``. In the second half take ``c = y[L/2 + n]`` and
   ``d = -j y[L/2 + n + L/4]``, which is an exact swap and negation. Write ``R(c + d, 1)`` at
   position ``n`` and ``R(c - d, 1)`` at position ``n + L/4`` within the half.
3. Twiddle. The block now holds four sub-blocks of length ``L/4`` in the order
   ``(k1, k2) = (0,0), (0,1), (1,0), (1,1)``. Unless ``L = 4``, element ``n3`` of sub-block
   ``(k1, k2)`` is multiplied by ``W_L^(n3 (k1 + 2 k2))``, that is by the exponents 0,
   ``2 n3``, ``n3`` and ``3 n3`` in memory order, giving ``v = sat18(R(value * W, 16))`` per
   component.
4. Recurse on each sub-block.

Output position ``p`` holds ``X[bitreverse8(p)]``. The twiddles are 18-bit with 1.0 equal to
65,536 exactly::

    W_256^m = rhaz(65536 cos(2 pi m / 256)) - j rhaz(65536 sin(2 pi m / 256))
    W_L^e   = W_256^(e * 256 / L)

Each of the eight butterflies halves its output, so the transform scales by 1/256 in all.
Every halved result is saturated, ``sat18(R(a + b, 1))`` and ``sat18(R(a - b, 1))``, because
one corner still overflows. With ``a = 2^17 - 1`` and ``b = -2^17``, ``R(a - b, 1)`` is
+2\ :sup:`17`, which is clamped to 131,071. Apart from that corner, only the twiddle
products saturate.

The rounding error of the transform is bounded. Let ``M`` be the largest input magnitude
``|z[n]|``. While no value saturates, every output differs from ``DFT256(z) / 256`` by at
most::

    E_f = 0.7072 (11 + 3 (M + 16) / 2^16)

Each of the eight butterflies and the three twiddle roundings adds at most sqrt(2)/2 to a
point. The twiddle table is within 1/2 of the exact value per component, which adds at most
``2^-16 sqrt(2)/2`` of a value that stays below ``M + 16``. An error that enters a point with
``k`` butterflies left reaches each output through ``2^k`` points with weight ``2^-k``, so it
adds no more than its own size. The factor 0.7072 covers sqrt(2)/2 and twiddle magnitudes of
up to ``1 + 2^-16``. No product can saturate while ``M <= 2^17 - 16``. For full-scale
components (``M = 2^17 sqrt(2)``) the bound is 13.8.

Real split
~~~~~~~~~~

The 512-point real transform of ``u`` is recovered from the 256-point one. For
``k = 0..128``, with ``Z[-k] = Z[(256 - k) mod 256]``::

    a = sat18(R(Z[k] + conj(Z[-k]), 1))
    b = sat18(R(Z[k] - conj(Z[-k]), 1))
    t = sat18(R(b * W_512^k, 16))
    X[k]       = sat18(a - j t)        = (a.re + t.im,   a.im - t.re)
    X[256 - k] = sat18(conj(a + j t))  = (a.re - t.im, -(a.im + t.re))   for k = 1..127

with ``W_512^k = rhaz(65536 cos(2 pi k / 512)) - j rhaz(65536 sin(2 pi k / 512))``. The bins
``X[0..255]`` equal ``DFT512(u) / 256`` up to rounding. While no bin saturates, the
difference is at most ``E_s = 2 E_f + 0.7072 (4 + (M + E_f) / 2^16)``, with ``M`` and ``E_f``
those of the forward transform of ``z``. The values ``a`` and ``b`` carry half the sum of the
errors of two transform outputs and their own rounding, ``t`` adds its rounding and the table
error on ``|b| <= M + E_f``, and ``X`` adds the errors of ``a`` and ``t``. ``X[0]`` is never
used by a detector. A full-scale ADC tone at a bin centre gives ``|X|`` of about
2\ :sup:`15`.

The pairs ``(k, 256 - k)`` with odd ``k`` sit at positions ``p`` and ``383 - p`` of the
bit-reversed output stream, and one pair completes at each of the last 64 outputs. The
split must therefore write two bins per cycle to meet its budget (see `Latency`_).

Detector engine
---------------

Detector table
~~~~~~~~~~~~~~

The engine keeps a table of 1,024 detectors, laid out as 8 modules of 128 entries. The
release image processes entries 0 to 67 of every module. The count is the parameter
``DETECTORS`` of ``readout_top`` (default ``readout_pkg::DETECTORS``, 68), and the layout does
not change with it. You can build the release 1.0 count by setting it to 64, for example
with ``-GDETECTORS=64`` in Verilator or ``-G DETECTORS=64`` on ``read_slang`` in Yosys. Entries
from the count up to 127 keep what the host writes and read back, but the engine never reads
them, and their slots are not sent in the timestream.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Field
     - Width
     - Meaning
   * - ``F``
     - 32 unsigned
     - Carrier frequency, ``f = F * fs / 2^32`` (4.66 mHz per step).
   * - ``K``
     - 18 + 18 signed
     - Phase coefficient, 1.0 = 65,536.
   * - ``C``
     - 16 unsigned
     - Carrier amplitude. The limit for an unclipped DAC tone is given in `Interface
       <interface.rst>`__.
   * - ``enable``
     - 1
     - Detector processed. A disabled detector contributes nothing and its state is held at 0.

The bin of a detector is ``b = (F + 2^22) >> 23``, the nearest bin, computed in 33 bits so
that ``b`` runs from 0 to 512. A detector is processed only when it is enabled and
``1 <= b <= 255``. Otherwise its contributions are zero and its state is held at 0.

The state of a detector is its NCO phase ``phi`` (24 bits) and its integrators ``I`` and
``Q`` (32-bit signed each).

Per-frame update
~~~~~~~~~~~~~~~~

For each frame of the module, each enabled detector is processed in table order:

1. NCO lookup. ``idx = ((phi + 2048) >> 12) mod 4096``, ``cs = COS[idx]`` and
   ``sn = SIN[idx]``, with ``COS[i] = rhaz(65536 cos(2 pi i / 4096))`` and
   ``SIN[i] = rhaz(65536 sin(2 pi i / 4096))`` (18-bit).
2. Demodulate. ``D = sat18(R(X[b] * (cs - j sn), 16))``.
3. Apply the phase coefficient. ``P = sat18(R(D * K, 16))``.
4. Integrate unless frozen. ``I = sat32(I + P.re * 2^G)`` and ``Q = sat32(Q + P.im * 2^G)``,
   where ``G`` (0 to 14) is the module's integrator gain register.
5. Nuller amplitude. ``N = (I >> 14, Q >> 14)``, an arithmetic shift (floor) that leaves
   exactly 18 bits.
6. Ramp. With ``r`` in ``[0, 65536]`` (17-bit unsigned, common to all modules),
   ``Nr = R(N * r, 16)`` per component and ``Cr = R(C * r, 16)``.
7. Bin contributions. ``n_d = sat18(R(Nr * (cs + j sn), 16))`` and
   ``c_d = sat18(R(Cr * cs, 15)) + j sat18(R(Cr * sn, 15))``.
8. Advance the phase. ``phi = (phi + F) mod 2^24``.

The phase advance over one hop of a tone at ``f`` is ``f * 256 / fs`` cycles, which is
``F / 2^24`` cycles. Only the low 24 bits of ``F`` matter. That advance includes the
rotation that the hop of 256 gives odd bins. A carrier at the centre of bin ``b`` has
``F = b * 2^23`` and advances by half a cycle (pi) per hop when ``b`` is odd and by whole
cycles when it is even. The demodulation, the nuller and the carrier of a detector share one
NCO phase, so the loop phase is a constant that ``K`` absorbs.

The largest integrator step is ``2^17 * 2^14 = 2^31``, which still fits the 32-bit
saturation. ``C = 65,535`` at full ramp gives ``Cr = 65,535`` and a carrier bin of
``2 * 65,535``, just under 2\ :sup:`17` and unsaturated in the engine.

Nuller and carrier bins
~~~~~~~~~~~~~~~~~~~~~~~

The nuller bin ``Ynull[b]`` is ``sat18`` of the exact sum of ``n_d`` over the module's
detectors with bin ``b``, and is zero where no detector has bin ``b``. The carrier bins are
formed the same way from ``c_d``. Bin 0 is always zero. Each synthesis bank holds the sums
exactly, at 27 bits per component, which covers 128 contributions of 18 bits, and saturates
them only when the merge reads them.

Throughput
~~~~~~~~~~

The engine processes one detector every two dsp cycles and one module every 192 cycles. A
module's window is 180 cycles (30 samples). 68 detectors take 136 cycles of it and leave
44 cycles for the pipeline depth from the first bin read to the last contribution.

Count the window's cycles from 0 at the cycle after the trigger. Detector ``d`` is read
from the table in cycle ``2 + 2d`` and its contribution is presented 30 cycles later, so
the last contribution of a module lands in cycle ``2(N - 1) + 32`` for ``N`` detectors.
The pipeline depth is that cycle plus one, less ``2N``. It is 31 cycles, and at 68
detectors the last contribution lands in cycle 166, 13 cycles before the window closes.
The nine multipliers of the engine hold their operand and product registers inside the
blocks, in the cycles of the fabric registers they replaced, so they add no depth. Every
contribution of a module must land in cycles 0 to 179 of its own window, because the
synthesis banks merge the module's bins from period ``e + 134`` on. The engine testbench
asserts this for every contribution and fails when the depth exceeds 44.

Ramp and freeze
---------------

The ramp level ``r`` scales both combs together. It changes once per hop by a step of 2,048,
when the engine opens module 0's window. Module 0 uses the new value from that window on and
the other modules from their next window. Full level to zero or back therefore takes 32 hops
(409.6 µs).

``r`` is 0 after a dsp reset. Its target is full level only when the fault state machine
allows outputs (``outputs_allowed``, synchronized into dsp) and the warm-up is over, and zero
otherwise. The integrators are frozen (step 4 is skipped) whenever outputs are not allowed,
that is while ``r`` ramps down and while a fault holds it at zero. They integrate during the
ramp up,
because both combs scale together and the integrator target does not depend on ``r``.

Warm-up
-------

After the dsp reset is released, the engine runs a warm-up for the first 16 frames of each
module. During the warm-up the integrators and NCO phases are written as 0, the bins are 0,
and the DAC words of the module are forced to 0 (midscale) until the first output sample of
its 17th frame (frame index 16). This flushes the analysis history and the synthesis frame
slots without clearing any block RAM.

The count has margin. Frame 0 of a module is the first whose last sample is presented after
the release, and it ends at hop position 255 for module 0 and at ``32m - 1`` for modules 1
to 7. Its window begins 2,047 samples earlier, and frame ``t`` is free of samples from before
the reset once ``256 t >= 1792`` (module 0) or ``256 t >= 2048 - 32m`` (modules 1 to 7).
Module 0 therefore needs 7 frames and modules 1 to 7 need 8. Hop ``t`` of the synthesis reads
frames ``t - 7`` to ``t``, which are all written after the reset from hop 7 on, and the nine
frame slots all hold frames written after the reset from frame 8 on. The 16 frames of the
warm-up cover both.

Synthesis banks
---------------

The nuller bank A/B and carrier bank A/B are four identical units, each serving four modules.

Merge
~~~~~

The merge turns the 256 bins into the input of a 256-point complex inverse transform. For
``k = 0..255``, with ``Y[0] := 0`` and ``Y[256] := 0``::

    p = R(Y[k] + conj(Y[256 - k]), 1)
    q = R(Y[k] - conj(Y[256 - k]), 1)
    r = sat18(R(q * conj(W_512^k), 16))
    Zs[k] = sat18(p + j r)

``p`` and ``q`` are exact and are not saturated. A component reaches +2\ :sup:`17` when the
two bins sit at opposite full scale, so they are carried at 19 bits. The 19-bit operand of
the product ``q * conj(W_512^k)`` is split as described in `Arithmetic`_.

Inverse FFT
~~~~~~~~~~~

The inverse uses the same R2\ :sup:`2`\ SDF structure as the forward transform, with
conjugate twiddles ``conj(W)`` and ``+j`` in place of ``-j`` in BF2II. Only its first
butterfly (BF2I of the first stage) halves, with outputs ``sat18(R(a + b, 1))`` and
``sat18(R(a - b, 1))``. The other seven butterflies give ``sat18(a + b)`` and
``sat18(a - b)``. The output ``z[n]`` leaves in bit-reversed order and becomes the frame's
512 samples::

    y_t[2n] = z[n].re,   y_t[2n + 1] = z[n].im,   n = 0..255   (18-bit)

A single bin of value ``Y`` gives ``y_t[n] = (|Y| / 2) cos(...)``, a tone of amplitude
``|Y| / 2``. Each intermediate value after the first butterfly is half a sum of inputs
``Zs[k]`` with weights of unit magnitude, and the merge gives
``|Zs[k]| + |Zs[256 - k]| <= sqrt(2) (|Y[k]| + |Y[256 - k]|)``. No stage can therefore
saturate in the inverse transform, up to rounding, while the sum of ``|Y[b]|`` over the
comb stays at or below 2\ :sup:`17` sqrt(2) (about 185,360). The merge limits the comb
first: a bin near 128 reaches merge output ``256 - k`` with gain ``cos(pi (k - 128) / 512)``,
so a single bin of ``(2^17 - 1)(1 + j)`` at bin 127 saturates there, and the comb is free of
saturation only while the sum of ``|Y[b]|`` stays at or below 2\ :sup:`17`. Beyond that,
whether a stage saturates depends on the carrier phases. A carrier at ``C = 65,535`` reaches
at most 131,070 at the merge output over all NCO phases, one LSB below the rail. Without the
halving the inverse bound would be 92,680, and a single carrier bin of 2\ :sup:`17` would
already exceed it. As in the forward transform, the halved
butterfly reaches +2\ :sup:`17` only when ``2^17 - 1`` meets ``-2^17``, and is saturated.

Error bounds
~~~~~~~~~~~~

While no value saturates, each output of the inverse differs from
``(1/2) sum_k Zs[k] e^(j 2 pi k n / 256)`` by at most::

    E_i = 0.7072 (212 + (64 V_1 + 16 V_2 + 4 V_3) / 2^16)
    V_1 = min(4 M, A) / 2 + 2 (0.7072)
    V_2 = min(16 M, A) / 2 + 0.7072 (12 + 4 V_1 / 2^16)
    V_3 = min(64 M, A) / 2 + 0.7072 (52 + (16 V_1 + 4 V_2) / 2^16)

where ``M`` is the largest ``|Zs[k]|`` and ``A`` their sum. The first butterfly and the three
twiddle stages round, each by at most sqrt(2)/2 per point. The later butterflies do not
scale, so an error that enters a point with ``k`` butterflies left reaches an output through
``2^k`` points of unit weight. The first butterfly has seven butterflies after it, which
gives the first-stage term of 128. The twiddle stages have six, four and two, which give the
factors 64, 16 and 4 (84 in all). ``V_s`` bounds the value at the ``s``-th twiddle stage,
half a sum of at most ``4^s`` inputs plus the rounding carried into it from 2, 8 and 32
first-stage paths, 4 and 16 paths of the first twiddle stage and 4 of the second. The bound
is reached by the first-stage term alone: with ``Zs[m] = 1 + j`` for ``m < 128`` every sum is
odd, and ``z[0]`` is off by ``64 (1 + j)``.
The twiddle table is within 1/2 of the exact value per component, which adds at most
``2^-16 sqrt(2)/2`` of ``V_s`` at each twiddle stage. The factor 0.7072 covers sqrt(2)/2 and
twiddle magnitudes of up to ``1 + 2^-16``.

The merge adds at most ``0.7072 (3 + (B + 1) / 2^16)`` to each ``Zs[k]`` whose bins ``Y[k]``
and ``Y[256 - k]`` are not both zero, where ``B`` is the largest ``|Y[k]| + |Y[256 - k]|``.
The first butterfly halves that error, and the later stages carry it to every output with
unit weight. With ``P`` such points, the frame differs from
``y[n] = (1/2) Re(sum_k Y[k] e^(j 2 pi k n / 512))`` by at most::

    E_m = 0.7072 P (3 + (B + 1) / 2^16) / 2 + E_i

with ``E_i`` taken at ``M = B + 4`` and ``A = 2 sum_k |Y[k]| + 4P``.

The first-stage term is the price of the halving. The model puts the DAC words of a
64-carrier comb (``C = 1,800``) at 2.4 LSB rms from a double-precision synthesis, against
1.1 LSB rms for an inverse that does not halve.

Polyphase synthesis
~~~~~~~~~~~~~~~~~~~

Output sample ``s`` of hop ``t`` of a module, with ``j = s - S_t`` in 0 to 255, is formed
directly from the last eight frames::

    acc  = sum_{i=0..7} h[j + 256i] * y_{t-i}[(j + 256i) mod 512]     (exact, 39 bits)
    word = sat16(R(acc, 18))

``S_t = e + 238`` is the DAC index of the first output sample of frame ``t``, where ``e`` is
the frame's last ADC index. A full-scale bin (2\ :sup:`17`) gives about a full-scale DAC tone.

Each module keeps nine frame slots of 256 words of 36 bits. Frame ``t`` overwrites frame
``t - 9``. Hop ``t`` reads frames ``t - 7`` to ``t`` until its last sample reaches the
formatter at period ``e + 489``, and the inverse transform of frame ``t + 1`` starts writing
at about period ``e + 433``. With eight slots, frame ``t + 1`` would overwrite frame
``t - 7`` while hop ``t`` still reads it.

DAC output
----------

Each module has one bus of 16 data pins and a forwarded 20 MHz clock. The sample path works
in two's complement, and the output registers invert the top bit, so the pins carry offset
binary. Midscale at the pins is 0x8000, and ``dac_force_midscale`` or a dac reset sets it
asynchronously by presetting the top bit and clearing the others. That works with the dac
clock stopped. Nothing on the board programs the DACs, and parallel DACs commonly take
straight binary, in which 0x0000 would be negative full scale. Each dac cycle launches one
word from OFS1P3DX output registers: the carrier word of sample ``s``, then the nuller word
of sample ``s``. The forwarded clock comes from an
ODDRX1F on the dac clock with ``D0 = not slot`` and ``D1 = slot``, where the slot bit travels
with each word (1 = carrier). It rises in the middle of the carrier word and falls in the
middle of the nuller word. The DAC latches the carrier on the rising edge and the nuller on
the falling edge.

The dsp domain changes each bus's holding register at slots 4 and 1. The dac clock's rising
edges are at the starts of slots 0 and 3. Each word is thus stable from two dsp cycles before
the dac edge that captures it to one dsp cycle after.

Output budget
~~~~~~~~~~~~~

The timing at the DAC pins, within each bus and across the eight converters, is budgeted in
`Interface timing budgets <timing_budgets.rst>`_, section "DAC buses", together with the
routed clock-to-pin check of ``flow/dac_skew.py`` and the I/O cell check.

Widths and rounding
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 30 20

   * - Stage
     - Inputs
     - Rounding and saturation
     - Output
   * - ADC sample
     - 14-bit pins
     - none
     - 14
   * - Analysis filter ``u``
     - 14 x 18, four products
     - ``R(., 14)``, ``sat18``
     - 18
   * - FFT butterflies (8)
     - 18
     - ``R(., 1)``, ``sat18``
     - 18
   * - FFT twiddles (3 stages)
     - 18 x 18 complex
     - ``R(., 16)``, ``sat18``
     - 18
   * - Split ``a``, ``b``
     - 18
     - ``R(., 1)``, ``sat18``
     - 18
   * - Split ``t``
     - 18 x 18 complex
     - ``R(., 16)``, ``sat18``
     - 18
   * - Bins ``X``
     - 18 + 18
     - ``sat18``
     - 18
   * - Demodulation ``D``
     - 18 x 18 complex
     - ``R(., 16)``, ``sat18``
     - 18
   * - Phase coefficient ``P``
     - 18 x 18 complex
     - ``R(., 16)``, ``sat18``
     - 18
   * - Integrators ``I``, ``Q``
     - 18 shifted by ``G`` (0 to 14)
     - ``sat32``
     - 32
   * - Nuller amplitude ``N``
     - 32
     - shift right 14, floor
     - 18
   * - Ramped ``Nr``, ``Cr``
     - 18 x 17, 16 x 17
     - ``R(., 16)``
     - 18, 17 unsigned
   * - Contributions ``n_d``
     - 18 x 18 complex
     - ``R(., 16)``, ``sat18``
     - 18
   * - Contributions ``c_d``
     - 17 x 18
     - ``R(., 15)``, ``sat18``
     - 18
   * - Bin sums
     - exact sum, 27 bits
     - ``sat18`` when read
     - 18
   * - Merge ``p``, ``q``
     - 18
     - ``R(., 1)``, exact
     - 19
   * - Merge ``r``, ``Zs``
     - 19 x 18 complex
     - ``R(., 16)``, ``sat18``
     - 18
   * - IFFT first butterfly
     - 18
     - ``R(., 1)``, ``sat18``
     - 18
   * - IFFT other butterflies (7)
     - 18
     - ``sat18``, no rounding
     - 18
   * - IFFT twiddles (3 stages)
     - 18 x 18 complex
     - ``R(., 16)``, ``sat18``
     - 18
   * - Polyphase ``acc``
     - 18 x 18, eight products
     - exact
     - 39
   * - DAC word
     - 39
     - ``R(., 18)``, ``sat16``, top bit inverted at the pins
     - 16

Tables
------

The model generates the constant tables and a committed generator script writes it as a hex
file in ``rtl/dsp/tables/``. Each file starts with one comment line that names its
generator, followed by one hexadecimal word per line, two's complement, with no address
fields.

.. list-table::
   :header-rows: 1

   * - File
     - Entries
     - Content
   * - ``prototype.hex``
     - 2,048 x 18
     - ``h[0..2047]``
   * - ``twiddle256.hex``
     - 256 x 36
     - ``W_256^m`` as ``{im, re}``
   * - ``twiddle512.hex``
     - 256 x 36
     - ``W_512^k`` for ``k = 0..255`` as ``{im, re}``
   * - ``nco.hex``
     - 4,096 x 36
     - ``{SIN[i], COS[i]}``

Latency
-------

Schedule
~~~~~~~~

Each unit starts at its scheduled period and must finish within its budget. The budget is
the interface between units, which keeps the latency the same in all modules after any
reset.
For a frame whose last sample has ADC index ``e``, the schedule in dsp periods is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Period
     - Slot
   * - Sample ``e`` presented to the analysis banks
     - ``e + 3``
     - 5
   * - Analysis starts
     - ``e + 4``
     - 0
   * - Bins readable by the engine (held to the end of ``e + 133``)
     - ``e + 104``
     - 0
   * - Engine window
     - ``e + 104`` to ``e + 133``
     -
   * - Merge starts
     - ``e + 134``
     - 0
   * - Output sample ``s = e + 238 + j`` at the formatter
     - ``s - 4``
     - 5
   * - Latching edge of that word at the DAC
     - FCO period ``s``
     -

Budget
~~~~~~

The cycle counts below are the structure's own. The units' testbenches report the measured
figures.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Stage
     - Samples
     - Cycles
     - Derivation
   * - Pins to analysis start
     - 4
     - 24
     - Word framed in period ``n``, complete early in ``n + 1``, read from the ring in
       ``n + 2``, presented at slot 5 of ``n + 3``.
   * - Analysis, last sample to last bin
     - 100
     - 600
     - Filter pipeline about 8, FFT load 256, drain 255, FFT pipeline about 20, split about 8:
       about 547 cycles, 53 to spare. A split that writes one bin per cycle would queue the
       64 pairs that complete in the last 64 outputs and need about 611.
   * - Engine, module window
     - 30
     - 180
     - 68 detectors at two cycles (136) plus at most 44 of pipeline.
   * - Synthesis, last bin to first output sample
     - 100
     - 600
     - Merge 256 (two bin reads per cycle), inverse FFT to ``z[0]`` about 30, polyphase
       about 10: about 300 cycles for the first sample. Later samples need later outputs
       but are due later still.
   * - DAC formatter and I/O registers
     - 4
     - 24
     - Two whole-period stages, holding register at slots 4 and 1, dac capture, output
       register, pin.
   * - Two linear-phase 2,048-tap filters
     - 2,047
     -
     - Group delay ``2 * 1023.5``.
   * - Total ``L``
     - 2,285
     -
     - 114.25 µs.

The specification's limit is 2,400 samples (120 µs), which leaves 115 samples (5.75 µs). The
stages other than the filter banks take 238 samples (11.9 µs) of the 353 samples (17.65 µs)
that the limit leaves them. The unit that owns the input and output may move samples between
the 4 of the deserializer and the 4 of the formatter as long as their sum and
``S_t = e + 238`` stay.

Memories and multipliers
------------------------

The sizes below follow from the formats above. They are counted at 18 kbit per EBR
(1,024 x 18 or 512 x 36), per unit, and the last column gives the number of units that hold
the memory.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Memory (per unit)
     - Size
     - EBR
     - Units
   * - Sample history
     - 4 modules x 2,048 x 14
     - 8
     - 2
   * - Prototype ROM (pairs, four ports)
     - 1,024 x 36
     - 2
     - 6
   * - Forward FFT delays 128 and 64, twiddles, split buffer and ``W_512``
     - 256 x 36 each
     - 5
     - 2
   * - Analysis bin buffer, two pages
     - 2 x 256 x 36
     - 2
     - 2
   * - Synthesis bin sums, two pages, 27 bits per component
     - 3 x 512 x 36
     - 3
     - 4
   * - Merge ``W_512``, inverse FFT delays and twiddles
     - 256 x 36 each
     - 4
     - 4
   * - Frame slots
     - 4 modules x 9 x 256 x 36
     - 18
     - 4
   * - Detector table
     - 1,024 x 85
     - 5
     - 1
   * - Detector state
     - 1,024 x 88
     - 5
     - 1
   * - NCO table, quarter wave
     - 1,024 x 18
     - 1
     - 1

Both bin buffers need two pages. The next frame of the same analysis bank ends 64 samples
later and its split writes bins from about period ``e + 115``, inside the engine window
``e + 104`` to ``e + 133``. In the synthesis bank the next module of the same bank sends
contributions from ``e + 168`` while the merge of the previous one reads until about
``e + 177``.

The NCO keeps only ``COS[0..1023]`` and takes the other quadrants and the sine from
``COS[i] = SIN[1024 - i]`` with sign changes, which reproduces all 4,096 entries of the
committed table exactly. The count comes to 153 EBR for the sample path.

The multiplier rate per analysis bank is eight filter products per cycle while the FFT loads
(two outputs ``u`` per cycle), nine for the three twiddle stages and three for the split.
Each synthesis bank needs three for the merge, nine for the twiddles and six for the
polyphase filter (32 products per sample period over six cycles). The engine needs about
eight at one detector per two cycles. That is 40 + 72 + 8 = 120 of the 156 MULT18, plus
those of the timestream decimator.

``make synth`` gives the figures below for the current design (Yosys ``synth_ecp5``, before
place and route).

.. list-table::
   :header-rows: 1
   :widths: 40 10 15 15 20

   * - Unit
     - Units
     - EBR each
     - MULT18 each
     - Counted above
   * - Analysis bank
     - 2
     - 19
     - 20
     - 17 EBR, 20 MULT18
   * - Synthesis bank
     - 4
     - 28
     - 18
     - 27 EBR, 18 MULT18
   * - Detector engine
     - 1
     - 12
     - 9
     - 11 EBR, 8 MULT18
   * - Whole design
     -
     - 162 of 208
     - 121 of 156
     - 153 EBR, 120 MULT18

The whole design also takes 21,760 LUT4, 8,098 CCU2C (two LUTs each), 186
TRELLIS_DPR16X4 and 56,859 flip-flops for the sample path. The complete image, with the
Ethernet, bridge, timestream, SDRAM and IRIG-B units, took 179 of the 208 EBR (86 %),
121 MULT18 and 62,985 flip-flops at 64 detectors (``make synth`` at commit 98fbad9). At 68
detectors it takes 47,784 LUT, 181 of the 208 EBR (87 %), 121 MULT18 and 62,886 flip-flops
(``make synth`` in the release run of d2fb371).

Floorplan
---------

The sample-path banks are placed in regions beside their own multiplier and block RAM rows.
The regions, the reasons for them and the placement of the committed seed are given in
`Floorplan <floorplan.rst>`_.

Timestream
----------

The timestream carries the decimated integrators of every detector to the host. The
decimator (``timestream_decimator``, dsp) sums each detector's ``I`` and ``Q`` over ``D``
frames of its module and writes one datagram body per module into the dsp to eth FIFO. The
packetizer (``timestream_packetizer``, eth) reads each body into a buffer and offers it to
the MAC as one UDP datagram. The datagram layout, the flags and the registers are given in
`Interface <interface.rst>`__.

Frame counter
~~~~~~~~~~~~~

The frame counter ``c`` is 48 bits wide and is cleared only at power-up
(``dsp_power_up_reset``). It steps by one in the dsp cycle after module 0's engine window
opens, and ``frame_start`` is high in that cycle. Hop ``c`` is the set of module windows that
open while the counter holds ``c``. In normal running these are module 0's window that
stepped it and the windows of modules 1 to 7 that follow it 192 cycles apart. The first hop
after power-up is hop 1. The counter holds while the dsp domain is in reset or its clock is
stopped.

After a dsp reset the frame origin is new, and modules 1 to 7 open their first windows
before module 0 does. Those windows still belong to the hop that was in progress at the
reset, which then holds two windows of each of these modules. The decimator never sums
either of them (see `Resets and lost datagrams`_).

Decimation
~~~~~~~~~~

The ratio is ``D = 2^s``, with ``s`` from register ``0x3010`` (7 to 11). Timestream frame
``k`` of module ``m`` covers the ``D`` windows of module ``m`` in hops ``kD`` to
``kD + D - 1``, and for every table slot ``d`` from 0 to ``n - 1`` (``n`` detectors per
module) its values are::

    I_k[d] = R(sum_{c = kD .. kD+D-1} I_c[d], s)
    Q_k[d] = R(sum_{c = kD .. kD+D-1} Q_c[d], s)

``I_c[d]`` and ``Q_c[d]`` are the integrators that the engine writes back for slot ``d`` in
module ``m``'s window of hop ``c``. A disabled detector, a detector outside bins 1 to 255 and
every detector during the warm-up are written back as 0, so they are summed and sent as 0. A
frozen integrator is summed at its held value. The sums are exact. With
``|I_c| <= 2^31`` and ``D <= 2^11`` they stay within 2\ :sup:`42` in magnitude and fit 43
bits. The rounded mean lies in ``[-2^31, 2^31 - 1]`` and is never saturated.

The decimator decides the frame boundaries at module 0's window of each hop ``c``:

1. A frame in progress whose ``D`` divides ``c`` ends before this hop.
2. If no frame is then in progress, the decimator reads ``s`` from ``0x3010``. If ``2^s``
   divides ``c``, frame ``c / 2^s`` of ratio ``2^s`` starts with this hop. Otherwise no frame
   is in progress, and the test is repeated at the next hop with the register's value then.

A write of ``0x3010`` therefore never changes a frame in progress. A smaller ratio starts
at the end of the current frame, because each ratio divides every larger one. A larger ratio
starts at the next multiple of itself, and the hops up to it are not sent. For example, a
change from 128 to 2,048 written during hop 4,100 ends the frame of hops 4,096 to 4,223 and
starts the next frame at hop 6,144.

The frame counter, ``irig_seconds`` and ``irig_sample_count`` are latched for frame ``k``
in the cycle in which ``frame_start`` is high for hop ``kD``. The datagram carries these
values and the ``s`` of the frame.

Module ``m``'s datagram of frame ``k`` is written into the FIFO in module ``m``'s window of
hop ``(k + 1) D``, the first window after the frame. Six header words are written first, and
the ``I`` and ``Q`` words follow as the engine writes back the window's detectors. Each
datagram is complete in the FIFO about 160 dsp cycles after its window opens, and the eight
modules follow each other at 192-cycle intervals.

Flags
~~~~~

Each flag of module ``m``'s frame is the OR of its condition over every dsp cycle from the
opening of the module's first window of the frame up to the opening of its window in hop
``(k + 1) D``. The conditions arrive through synchronizers, so a change less than four dsp
cycles from either opening may be counted on either side.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Bit
     - Signal (dsp)
     - Source
   * - 0 to 3
     - ``frame_fault_flags[3:0]``
     - Fault state machine, through two-flop synchronizers
   * - 4
     - warm-up of module ``m``
     - The decimator's count of the module's windows since the dsp reset, high in its first
       16 (frames 0 to 15)
   * - 5
     - not ``irig_time_valid``
     - IRIG-B decoder
   * - 6
     - drop seen
     - Set when a datagram of module ``m`` is dropped, cleared when the module's next
       datagram is written

The warm-up flag passes no synchronizer. It is set exactly when one of the module's ``D``
windows of the frame is among its first 16 after the dsp reset. The decimator keeps this
count per module, on a copy of the dsp reset released in the same cycle as the engine's,
because the engine's status bit (``warm_up``, sample-path status bit 0) follows module 0
alone, and module 0 opens its frame 16 a hop after modules 1 to 7. In simulation the
decimator checks its count for module 0 against that bit at every module-0 window.

Resets and lost datagrams
~~~~~~~~~~~~~~~~~~~~~~~~~

A dsp reset, including the one that follows a sample-clock stop, ends every frame in progress
without a datagram. After the release no frame is in progress, and the first frame starts at
the first module-0 window whose hop is a multiple of ``D``. Its datagrams follow ``D`` to
``2D`` hops after the release and carry the warm-up flag if any of its windows lay in the
warm-up. A dsp reset after module 0's window of hop ``(k + 1) D`` and before module ``m``'s
datagram of frame ``k`` is complete in the FIFO loses that datagram, and it is not counted.

A reset of either side flushes the FIFO (see `Asynchronous FIFOs`_), so datagrams still
waiting in it are lost. An eth reset also loses the datagram in the packetizer's buffer and
the one on the wire. These losses are not counted. A host sees them as missing frame counter
values.

The decimator writes a datagram only if, when the module's window opens, the FIFO is open
and shows at least ``W = 6 + 2n`` free words. Otherwise it drops the datagram, counts it and
sets flag 6 of the module. If the FIFO closes while a datagram is being written, because
the eth side is reset, the datagram is aborted and counted the same way. The count is
16 bits, cleared only at power-up, and travels in every header. The decimator also
registers it in Gray code (``dropped_gray``). The packetizer passes that word through a
two-flop synchronizer without reset and decodes it into ``status_stream_dropped``
(crossing X43 of `Clocks and resets <clocks_resets.rst>`__). The count steps by at most one
in a dsp cycle, so a single bit changes at a time. The register follows the count within
one dsp and three eth cycles and is correct from the first eth cycle after an eth reset.

Rates and sizes
~~~~~~~~~~~~~~~

A datagram body takes ``W = 6 + 2n`` words of 32 bits, 134 at 64 detectors and 142 at 68. On
the wire the datagram at 68 detectors takes 634 byte times (a 568-byte payload, UDP, IPv4
and Ethernet headers, FCS, preamble and gap), or 5.07 µs. A full-length register reply
(1,472-byte payload) takes 1,538 byte times, 12.3 µs. The MAC sends waiting timestream
datagrams ahead of replies, so at most one reply delays the first datagram of a frame, and
the eight datagrams have left about 53 µs after the first one is written. The shortest
frame period is 128 hops, 1.64 ms.

The FIFO holds 2,048 words of 33 bits, the 32-bit word and a marker on the first word of
each body. That is room for the 8 x 142 = 1,136 words of a whole frame at 68 detectors even
if nothing leaves while the frame is written. A drop therefore needs the eth side to take
nothing for a whole frame period, which happens only while the FIFO is closed by a reset of
the eth side or while the MAC does not grant the stream.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Memory
     - Size
     - EBR at 64
     - EBR at 68
   * - Decimator sums, ``I`` and ``Q`` in consecutive words at
       ``2 (n m + d)`` and ``2 (n m + d) + 1``
     - ``16 n`` words x 43 bits (1,024 at 64, 1,088 at 68)
     - 5
     - 5
   * - FIFO, dsp to eth
     - 2,048 x 33
     - 4
     - 4
   * - Packetizer buffer, two datagrams of up to 1,024 bytes
     - 2,048 x 8
     - 1
     - 1
   * - Total
     -
     - 10
     - 10

The sums are kept in five slices nine bits wide, each a 2,048 x 9 block, so that no logic
follows the block outputs (DR-71). This takes five EBR at both counts, where release 1.0
packed the 1,024 words of 64 detectors into three. The timestream then uses exactly the 10
EBR of the requirements' units table. The counts are those of ``synth_ecp5`` for each unit
alone, the FIFO taken at ``WIDTH`` 33 and ``ADDRESS_BITS`` 11. The timestream uses no
multiplier.

Packetizer
~~~~~~~~~~

The packetizer reads a body from the FIFO into the free one of its two buffers, one byte per
eth cycle. A body of 142 words takes 4.5 µs, less than the 5.07 µs its datagram takes on the
wire, so the buffers never hold back the stream. A body whose
module enable bit (``0x0003_0000``) is clear when its last word arrives is discarded. Every
other body is offered to the MAC in FIFO order. The destination MAC, IPv4 address and port
are latched when ``stream_request`` rises and held until ``stream_done``, so a register
write never changes a datagram that is already offered. A body cut short by the FIFO's flush
is discarded, and the packetizer takes the next marked word as the start of the next body.

The destination MAC follows the destination address. A multicast address (224.0.0.0 to
239.255.255.255) maps to 01:00:5E followed by the low 23 bits of the address. Any other
address uses registers ``0x0003_0004`` and ``0x0003_0005``, which are loaded with the
requesting host's source MAC whenever the destination address is written.

Asynchronous FIFOs
------------------

Four crossings use one module, ``async_fifo``: dsp to eth (timestream), eth_rx to eth
(received frames), dsp to sdram (snapshot capture) and sdram to eth (snapshot readback). It
stores ``2^ADDRESS_BITS`` words in block RAM, passes Gray-coded pointers through two-flop
synchronizers and presents the oldest word at its output before it is popped (first-word
fall-through). The writer groups words into frames, and the reader sees only committed
frames.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Function
   * - ``write_clock``, ``write_reset``
     - in
     - Write clock and its domain reset, asserted asynchronously and released on the clock.
       The sdram side of both snapshot FIFOs takes a reset that is asserted on the clock as
       well (`Clocks and resets <clocks_resets.rst>`__, "Resets"). Either kind is correct here.
   * - ``write_enable``, ``write_data``
     - in
     - Offers a word. It is taken only while ``write_open`` is high and ``write_free`` is
       not zero.
   * - ``write_commit``
     - in
     - Makes every word taken so far, including one taken in the same cycle, visible to the
       reader. Tie it high to commit each word as it is written.
   * - ``write_abort``
     - in
     - Drops the words taken since the last commit, including one taken in the same cycle.
       It overrides a commit in the same cycle.
   * - ``write_free``
     - out
     - Free entries, counting words not yet committed. Exact for the writer's own words and
       late by the synchronizer delay for reads, so never too large.
   * - ``write_open``
     - out
     - Low while the FIFO is closed by a reset of either side.
   * - ``read_clock``, ``read_reset``
     - in
     - Read clock and its domain reset.
   * - ``read_data``, ``read_valid``
     - out
     - Oldest committed word, valid when ``read_valid`` is high.
   * - ``read_enable``
     - in
     - Pops the word in a cycle in which ``read_valid`` is high.
   * - ``read_open``
     - out
     - Low while the FIFO is closed. ``read_valid`` is low with it.

Normal operation
~~~~~~~~~~~~~~~~

You write a frame by offering its words and raising ``write_commit`` with the last one, or
``write_abort`` to drop it. If you check that ``write_free`` is at least the frame length
before you offer the first word, no word of the frame is refused. A word offered while the
FIFO is full or closed is dropped, and the frame it belongs to is then discarded at its
commit, which acts as an abort. A frame that is never committed keeps its entries until it
is aborted. A frame of more than ``2^ADDRESS_BITS`` words can never be committed.

The write side publishes its commit pointer to the reader one entry per write cycle, so the
Gray code changes one bit at a time even when a commit adds a whole frame. The last word of
a frame of ``n`` words therefore reaches the read side up to ``n`` write cycles after the
commit, plus the synchronizer, about 3 write and 4 read cycles. Words arrive at one per
write cycle, the rate at which they were written.

The read side fetches committed words from block RAM into a two-stage output, so a stopped
reader holds ``2^ADDRESS_BITS + 2`` committed words (2,050 at the default size) and a single
uncommitted frame can use ``2^ADDRESS_BITS``. Block RAM is DP16KD as 2,048 x 9, so the default
depth takes one EBR for each 9 bits of ``WIDTH``.

Resets and flushing
~~~~~~~~~~~~~~~~~~~

A reset of one side alone would otherwise replay old data. With the write pointer back at 0
and the read pointer left at 300, the reader would compute a large fill level and read old
entries as new data. Each side therefore keeps two flags, request and acknowledge, which
cross to the other side through their own synchronizers:

* A reset sets both flags of its side at once and closes that side.
* A side that sees the far request closes, clears its pointers and raises its acknowledge.
* A side drops its request when it is out of reset and sees the far acknowledge together
  with the far pointer at zero.
* A side drops its acknowledge when it sees the far request low and the far pointer at zero.
* A side opens when its own two flags and the two far flags it sees are all low.

A side clears the pointer it publishes only once it sees a far flag high, because the far
side could otherwise sample a pointer that changes in many bits at once while it is still
open. When either side opens, both pointers are zero and each side sees either zero or the
other side's pointer of the new epoch. The rule assumes the bits of one pointer and the flags
reach the far side within one cycle of each other, which the crossing bounds of `Clocks and
resets <clocks_resets.rst>`__ (X24 to X27) ensure.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Event
     - Write side
     - Read side
   * - ``write_reset``
     - Closed at once. Words not yet read, and the frame being written, are lost.
     - ``read_open`` and ``read_valid`` fall 3 to 4 read cycles later.
   * - ``read_reset``
     - ``write_open`` falls and ``write_free`` reads 0 3 to 4 write cycles later. The frame
       being written is discarded at its commit.
     - Closed at once.
   * - Both sides released
     - Open again once the handshake completes. The testbench measured at most 91 ns with
       10 ns and 8 ns clocks.
     - As the write side.
   * - A side held in reset with its clock stopped
     - If it is the read side, ``write_open`` stays low and nothing is written.
     - If it is the write side, ``read_open`` stays low and nothing is read.

A side whose clock stops without a reset simply makes no progress. The reader then sees no new
words, and the writer sees the FIFO fill.

A reader that is in the middle of a frame when ``read_open`` falls must drop the rest of that
frame, because the words of the frame that were not yet read are flushed. After the FIFO
reopens, the first word read is the first word of a frame. The one access that meets the
closing edge is still accepted. A read in that cycle returns a valid word committed before
the reset, and a write in that cycle is flushed and its frame discarded.

Verification
~~~~~~~~~~~~

``tb/unit/fifo/run.sh`` runs ``tb_async_fifo`` in Verilator at ``WIDTH`` 32 and the
default ``ADDRESS_BITS`` of 11, with every case on four clock pairs: 8.0 and 8.33 ns, 10 and
8 ns, 8 and 10 ns, and 8.0 and 8.2 ns with both periods swinging by 3 %. Each word carries
its frame number, its index and a last-word flag, and a scoreboard checks every word read
against the frames the writer committed. The synchronizer of the testbench (in
``tb/unit/fifo/``) lets a bit that changed within 1 ns of a clock edge resolve to either
value, so pointer bits and flags can arrive a cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Case
     - Checks
     - Result
   * - ``power_up``
     - Both sides open after a joint reset, no port open during reset.
     - passes on all pairs
   * - ``random_traffic``
     - Frames of 1 to 300 words with gaps and stalls, each committed frame read once, whole
       and in order, and no word refused to a writer that keeps to ``write_free``.
     - passes
   * - ``commit_abort``
     - Commits and aborts mixed, frames held up to 400 cycles before the commit. No word of
       an aborted or uncommitted frame is read.
     - passes
   * - ``stream``
     - ``write_commit`` tied high at full rate. Every word is read.
     - passes
   * - ``full_and_empty``
     - With the reader stopped exactly 2,050 words are taken and ``write_free`` reads 0. After
       draining it reads 2,048. A frame of 2,049 words loses its last word and is discarded,
       and frames written past full are discarded whole.
     - passes
   * - ``reset_each_side``
     - 30 write and 30 read resets alone in mid-frame, with an access in the first cycle
       after each release and the writer pausing through half the read resets. No stale,
       repeated or partial frame, both sides close and reopen after every reset.
     - passes
   * - ``reset_overlap``
     - 40 pairs of resets of both sides at random overlapping times.
     - passes
   * - ``stopped_clock``
     - Each side reset with its clock stopped for 5,000 cycles of the other. The other side
       closes within 8 cycles and takes or gives nothing until the clock returns.
     - passes

``tb/unit/fifo/planted_faults.py`` plants faults in copies of the RTL. The testbench catches
six of them: a read side or a write side that ignores the far flush, a frame cut by a flush
that is still committed, a dropped last word that does not discard its frame, a room flag
that ignores the word being written, and ``read_valid`` left high in reset. Three more stay
in the list as equivalent while the skew stays under one cycle: dropping the acknowledge
without checking the far pointer and clearing the published pointer by the side's own reset,
where the far side sees the flag change first, and publishing a commit in one jump, where a
mixed pointer lasts one cycle and the reader fetches at most one committed word in it.

Out of context with ``flow/ooc.sh`` at 167 MHz on both clocks (the tree of commit b3fe007 with
this unit added, ``--placer static``), the write clock reaches 203 MHz and the read clock 197 MHz. The
routed pointer paths into the synchronizers are 1.15 ns, against the 8 ns bound. Yosys
``synth_ecp5`` gives 212 LUT4, 42 CCU2C, 194 flip-flops and one DP16KD at ``WIDTH`` 8.

IRIG-B time
-----------

The IRIG-B decoder (``irig_decoder``, dsp domain) reads the DC level shift time code of the
observatory, formats B00x and B12x at 100 pulses per second. The pin passes through a two-flop
synchronizer and is sampled once per sample period, on ``sample_tick``, so every width and
period is measured in whole sample periods of 50 ns.

Each pulse is classified by its width in fractions of the bit period. The bounds are
inclusive. A width in a gap between the windows, or outside them, makes the symbol invalid.
The period from one rising edge to the next is checked in the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Symbol
     - Nominal
     - Accepted
     - Sample periods (200,000 per bit)
   * - 0
     - 0.2
     - 0.1 to 0.3
     - 20,000 to 60,000
   * - 1
     - 0.5
     - 0.4 to 0.6
     - 80,000 to 120,000
   * - Marker
     - 0.8
     - 0.7 to 0.9
     - 140,000 to 180,000
   * - Bit period
     - 1.0
     - 0.9 to 1.1
     - 180,000 to 220,000

Frames
~~~~~~

A frame starts at the reference marker Pr, which directly follows the position identifier P0
that ends the previous frame. The leading edge of Pr is the on-time mark. The decoder treats
the pulse after every good marker as a possible Pr, and only the P0 and Pr pair passes the
check at position 0, so it finds the frame boundary within one frame. A frame is good when
each of its 100 positions holds the right kind of symbol (a marker at 0, 9, 19 and so on to
99, a 0 or 1 elsewhere), every bit period is within its window and the fields below give a
valid time. Bits 42 to 98 other than the position identifiers (year, control functions and
straight binary seconds) are not checked.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Field
     - Bits (BCD, low weight first)
     - Accepted values
   * - Seconds
     - 1 to 4, 6 to 8
     - 0 to 59
   * - Minutes
     - 10 to 13, 15 to 17
     - 0 to 59
   * - Hours
     - 20 to 23, 25 and 26
     - 0 to 23
   * - Day of year
     - 30 to 33, 35 to 38, 40 and 41
     - 1 to 366

The seconds of the year are ``(day - 1) * 86400 + hours * 3600 + minutes * 60 + seconds``,
at most 31,622,399, which fits the 25 bits of ``irig_seconds``. The decoder accumulates
them one digit step per dsp cycle after bit 41, which takes under 90 cycles.

Time outputs
~~~~~~~~~~~~

A frame gives the time of its own on-time mark, but the decoder knows it only when the frame
has ended. At the next on-time mark, the leading edge of the Pr that follows the good frame's
P0, the decoder loads ``irig_seconds`` with the decoded value plus one and restarts
``irig_sample_count`` at 0. ``irig_seconds`` is therefore always the time of the on-time mark
from which ``irig_sample_count`` counts, and the time of any sample period is
``irig_seconds + irig_sample_count / 20 MHz``. The mark is seen 8 to 67 ns after the edge at
the pin. The count advances on every ``sample_tick``, saturates at ``2^25 - 1`` (1.68 s) and
is not restarted at a mark that follows a bad frame, so the two outputs always refer to the
same mark. Both are cleared only by ``dsp_power_up_reset`` and keep running through a dsp
reset.

``irig_time_valid`` is set at the mark that follows a good frame. It is cleared by either
reset, by a loss of the signal, and by a bad frame as soon as its fault is found (a symbol or
period out of its window, or a marker missing or out of place) or, for invalid fields, at the
mark where the time would have been loaded. A bad frame must clear it because the next load
then comes 2 s after the last one, beyond the 1.68 s range of the count. After a reset or a
loss the decoder needs the P0 and Pr pair, one whole good frame and the next mark, so the
time is valid again 1 to 2 s after a good signal returns.

``irig_signal_lost`` rises when no edge has been seen for three bit periods (600,000 sample
periods) and falls at the next edge. A dsp reset clears it and starts the three bit periods
again from the release. It also clears ``irig_time_valid``.

The host reads ``irig_seconds`` at ``0x3004``, ``irig_sample_count`` at ``0x3005``, and
``irig_time_valid`` (inverted, as time invalid) and ``irig_signal_lost`` at ``0x3006``
(`Interface <interface.rst>`__).

Frames that carry second 60 are rejected, so the time is flagged invalid for up to 2 s after
a leap second. In the first second of a year ``irig_seconds`` reads the length of the year
just ended (31,536,000 or 31,622,400) instead of 0, because the last frame of a year gives
its second plus one.

Verification
~~~~~~~~~~~~

The parameter ``SAMPLES_PER_BIT`` (default 200,000, 10 ms at 20 MS/s) sets every window,
which is a tenth of a bit wide, so it must be a multiple of 10. ``tb/unit/irig/run.sh`` runs
``tb_irig_decoder`` in Verilator at ``SAMPLES_PER_BIT`` 200, a frame of 1 ms, with a source
that encodes a given time and spoils chosen pulses.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Case
     - Checks
     - Result
   * - ``power_up``
     - Outputs 0 and time invalid in reset, the count runs after the release.
     - passes
   * - ``decode_time``
     - Day 1 00:00:00, day 123 12:34:56, day 366 23:59:56 and day 59 07:09:58. Invalid one
       frame after sync, then each mark gives its own time, the count restarts at each mark
       and reaches 20,000 in one second.
     - passes
   * - ``frame_fault``
     - A width of 0.35, a missing P5, a marker at bit 52, a period of 1.15, minute units of 12
       and second 60, each in one frame. The time becomes invalid, the seconds are kept and the
       count runs on, and the time is valid again at the mark after the next frame.
     - passes
   * - ``tolerance``
     - Widths and periods 0.015 inside each window edge are accepted.
     - passes
   * - ``clock_offset``
     - A source 0.5 % slow with 200 ns edge jitter. The count at the mark follows it (20,100).
     - passes
   * - ``signal_stop``
     - The signal held low, then high, in mid-frame. Lost between 2.98 and 3.02 bit periods
       after the last edge, time invalid, seconds kept, count running, then valid again two
       marks after the signal returns.
     - passes
   * - ``reset_during_frame``
     - A dsp reset in mid-frame clears only the valid flag. The count runs through it and the
       time is valid again two marks later.
     - passes
   * - ``power_up_again``
     - A power-up reset clears the seconds and the count.
     - passes

``tb/unit/irig/planted_faults.py`` plants eight faults in copies of the RTL, and the testbench
catches each: the time given for the frame's own mark, a failed frame that leaves the time
valid, no period check, loss after four bit periods, a dsp reset that clears the time,
second 60 accepted, a zero window that reaches into the gap, and a count not restarted at the
mark.

Out of context with ``flow/ooc.sh`` at 160 MHz (the tree of commit b3fe007 with this unit
added, ``--placer static``), ``clk_dsp`` reaches 169 MHz. Yosys ``synth_ecp5`` gives 261 LUT4,
105 CCU2C and 187 flip-flops, with no block RAM or multiplier.

Model checking
--------------

The register bridge's sequence numbers and replies, the SDRAM controller's bank pipeline and
the configuration flash's update and settings protocol are model-checked with Murphi before
their RTL is written. ``make model`` runs the three models in ``model/murphi/`` outside CI,
and the rules they confirm for the host and the SDRAM are given in `Interface
<interface.rst>`__ under "Model-checked rules".

The bridge model is a message model. A host sends one write per request and resends it at
will, over a network that loses, duplicates and reorders datagrams. The bridge takes
``last`` and a stored reply that reads "outcome unknown" before the write runs, and marks
the reply done when the write has landed. One eth reset can fall between any two of these
steps and keeps ``last`` and the stored reply, and a write already handed to its port may
still land behind it. It checks that no write runs twice between power-ups, that a write
reported done has run and one reported stale has not, that a reply the host accepts belongs
to its own request, that a repeat is answered only for the stored request, and that the host
can always finish. It runs two host sessions of two writes each, sequence numbers modulo 8
(newer is 1 to 3 ahead) and at most three datagrams in flight. A power-up is checked in a
configuration of its own (bridge_power_up), in place of the eth reset, because the two
together give ten times the states and a power-up clears everything the eth reset keeps. It
leaves out requests with several operations, reads and block reads, operation statuses 1
and 6, malformed requests, ARP and the MAC, two hosts at once and numbers 2\ :sup:`31`
apart.

The SDRAM model follows the controller cycle by cycle, with an observer kept apart from it
that checks every command against the SDRAM timing, the order and address of every capture
and readback word, refresh deadlines and that every capture ends and every accepted readback
completes. The timing is kept at full value and the sizes are cut down: four banks of
four-word pages, a five-page capture, an eight-word capture FIFO, a refresh interval of 32
cycles and block reads of one or two words. It leaves out the power-up sequence and mode
register, the sdram reset, DQM, the pin timing, the FIFO crossings to dsp and eth, data
values and more than one capture per run. Its check that write data never follows read data
on the bus never fires at this size, because the first page of a capture takes 20 cycles to
fill, longer than any block read of the model. The same ordering holds at full size by the
count in `Interface <interface.rst>`__.

The flash model (``flash.m``) is a message model at the smallest size at which an update, a
save, the confirmation timer and a power loss collide. The primary slot has two blocks, and
the header block holds the header page and the confirmation word. Every block, page and
settings copy is blank, partly written or written, and a partly written one fails its CRC. A
power loss can fall inside any program, erase or save, and leaves its cells partly written.
The device loads the primary slot when both blocks hold one image that configures, and the
golden image through the jump otherwise. The image reads the header, starts the timer when it
is a primary that is not confirmed, and restores the newer valid settings copy. The timer's
expiry erases block 0 and reboots. The host updates (erase the header block, erase and program
both slot blocks, check the CRC, program the header, reboot, confirm) with a good image, one
that configures but never answers or one that does not configure. It saves at any time, gives
up and starts again at any step, and protected erases are refused. Sequence numbers run modulo
4, so only 1 ahead is newer. It checks that the board always loads an image and the golden
image is never written, that the image never erases a confirmed primary, that the restore
gives the last save whose copy was completely written or the one before and never a copy
saved from half-restored registers, that an update which never answers always leaves the slot
(a liveness property), and that the host can always finish its update (a liveness property,
with no state stuck). The ``flash`` configuration allows two power losses and takes 4.2
million states in 45 s. ``flash_eth_reset`` replaces one of them with an eth reset and takes
6.5 million states in 85 s. The longest expected failure (``flash_late_header``) explores
10.5 million states in 135 s, and the twelve flash configurations take about seven minutes. A
stricter form of the settings check, the last completed save only, also passes.

The flash model made four rules necessary that the interface leaves open, and keeps each
documented alternative as an expected failure:

* A confirm finds the confirmation word neither blank nor 0x434F4E46 after a power loss in
  its own program. As written, it programs nothing and reports no error, so the host takes
  the image as confirmed while the next power-up starts the timer again
  (``flash_torn_confirmation``). The model refuses such a confirm as it refuses one without a
  valid header, and the host erases and programs the header block again and confirms.
* The host erases the header block before the slot. Erased after the CRC check, the old
  image's confirmed header stays in place while the new image is programmed, and a power loss
  there starts the new image as confirmed with no timer. An update that never answers then
  keeps the board for good (``flash_late_header``).
* A save command is refused with status 3 until restore done. A save during the restore
  stores partly restored registers under the next sequence number, and the next power-up
  restores them (``flash_save_during_restore``). When only one copy is valid, a save writes
  the other one, the copy that the restore would not take.
* An eth reset repeats the header scan of the power-up and restarts an unconfirmed primary's
  timer from its full time. If the reset only stopped the timer, an update that never
  answers would keep the board until its power is cycled (``flash_eth_reset_stops_timer``).

Writing the model also showed that the host must check the CRC of the slot and read the
header before it confirms, also when the image that answers is the one it sent. An update
cut by an eth reset can leave that image running from a slot whose block 0 is erased, and a
confirm would then tell the host that an image is in place which the next power-up does not
load. The model leaves out the identity block and the unlock, the page buffer, read page and
the CRC command's arithmetic (a check compares block contents), the 43 pages and three
sectors of a copy (a copy is written in one step), the format word, the register values
that a save reads (a save is known by its name), host writes to the settings copies, a
confirmation word or copy that reads differently from one read to the next, more than one
update after the first good one, the ramp before a reboot and the bridge's sequence rules,
which ``bridge.m`` checks and which make a lost request the same as one not yet sent.

Three configurations keep counterexamples as expected failures: a host that restarts
without the query (``bridge_careless``), a restart that leaves datagrams of the earlier
session in flight (``bridge_late_request``) and executions counted across a power-up
(``bridge_power_replay``). Counted across an eth reset, executions no longer repeat, because
the eth reset keeps ``last`` and the stored reply, so the earlier ``bridge_reset_replay``
configuration is covered by ``bridge`` itself. A planted fault that clears the sequence
state at the eth reset brings its counterexample back. Writing the model also showed that a
host must tag its queries, because an answer to an earlier query can arrive late and set
its next number onto an old one. Planted faults in copies of all three models show that the
checks can fail.

Departures from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Topic
     - Plan
     - This design
     - Reason
   * - Sample PLL feedback
     - The 40 MHz output
     - The 20 MHz output (clk20)
     - With 40 MHz feedback a 40 MHz edge aligns with the FCO only to within one 25 ns dac
       cycle, and the schedule could come up in either of two phases. The clk20 rising edge
       is the sample boundary after any lock.
   * - adc_bit to dsp crossing
     - Toggle sampled at each slot, slot taken three cycles from the change, Gray pointer
       read two behind
     - Ring written at the position tagged by the clk20 sample phase, read at one constant
       slot
     - The toggle can land either side of a dsp edge, which moves the whole schedule by one
       dsp cycle. The DAC edges stay fixed against the FCO, so for one slot phase in three a
       word misses its DAC edge and the latency changes by 25 ns from one lock to the next.
       The toggle measurement is kept only as a status bit.
   * - dsp to dac handoff
     - Word held three dsp cycles, slot chosen by the toggle rule
     - Holding registers change at slots 4 and 1, dac captures at slots 0 and 3
     - A word held three cycles and captured three cycles after its change is captured at
       the next launch edge, a hold race that the DCSC delay makes worse.
   * - Synthesis filter
     - Overlap-add accumulator of 2,048 words per module
     - Direct form over nine stored frame slots
     - Each output sample is a function of eight stored frames only. No accumulator state
       has to be cleared after a reset or survives a partial frame, and the warm-up flushes
       the slots without clearing block RAM.
   * - DAC word format
     - 16-bit words
     - Offset binary at the pins, midscale 0x8000
     - Nothing on the board programs the DACs, and parallel DACs commonly take straight
       binary. Midscale is an asynchronous preset of the OFS1P3DX output registers, which
       works with the dac clock stopped.
   * - Complex products
     - Three multipliers each
     - Three multipliers, with the 19-bit sum split
     - ECP5 multipliers are 18 x 18. Splitting the sum keeps the inputs at 18 bits and the
       result equal to the four-multiplier product.
   * - Inverse FFT scaling
     - Fixed scaling schedule
     - Halving in the first butterfly only, ``sat18`` at each butterfly, DAC words
       ``R(acc, 18)``
     - A 1/256 schedule would leave a single-bin tone at ``|Y| / 256`` and cost 8 bits of
       comb resolution. Without any halving, a single carrier at ``C = 65,535`` gives two
       merged inputs whose partial sums reach 1.41 times the bin, and the transform clips.
       One halving doubles the headroom, and a bin of 2\ :sup:`17` is still about a
       full-scale DAC tone.
   * - Sample-clock monitor
     - DCO divided by 8
     - DCO divided by 32 (4.375 MHz), reference by 8 (1.25 MHz)
     - 17.5 MHz sampled at 25 MHz counts as 7.5 MHz, so limits moved to fit would pass a
       60 MHz DCO.
