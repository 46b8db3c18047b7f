Bit-exact model and resonator plant
===================================

The model is a Python package, ``model/readout``, that needs nothing but NumPy. It computes
every carrier and nuller DAC word of the sample path from the ADC codes, bit for bit, with
the frame timing, warm-up, ramp, table writes and resets of the RTL. It also closes the
nulling loop through a synthetic plant of eight modules of LC resonators, so that it can
show the nulling figure of every carrier and write test vectors whose ADC codes are the
plant's answer to the expected DAC words.

The general scheme (a comb of series resonators biased by a carrier comb, a SQUID whose
input current is cancelled by a nuller comb, and demodulators that steer the nullers)
follows the earlier platform described in "ICE: a scalable, low-cost FPGA-based telescope
signal processing and networking system", section "Multiplexed Bolometer Readout: Cosmic
Microwave Background Experiments".

Running the model
-----------------

You run the model from the checkout, with no install step, through ``model/run`` or as
``PYTHONPATH=model python3 -m readout``. Every command prints its progress and its run time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``model/run tables``
     - Writes the ROM tables into ``rtl/dsp/tables/``.
   * - ``model/run figures [--scan]``
     - Prints the prototype figures and the bit-exact bank-pair images. ``--scan`` also
       prints the Kaiser parameter scan.
   * - ``model/run latency``
     - Prints the latency budget and the output offset.
   * - ``model/run nulling [case]`` or ``make model-nulling``
     - Runs a case (``steady`` by default) to steady state and prints the nulling figure
       and carrier-bank spur of every carrier. It exits with status 1 if any carrier misses
       the bar, and keeps ``nulling.txt`` and ``nulling.json`` in ``build/model/``.
   * - ``model/run vectors case folder [--events file]``
     - Writes the test vectors of a case into a folder (see `Test vectors`_).

A case is a JSON file in ``tests/cases/`` (``short`` for CI, ``steady`` for the nulling run),
or a path to one.

.. list-table:: Case keys
   :header-rows: 1
   :widths: 25 75

   * - Key
     - Meaning
   * - ``samples``
     - Number of ADC and DAC indices written, from index 0
   * - ``modules``, ``detectors``
     - 8 and 68 for the release image, 64 for the release 1.0 build. Without the key the
       model takes 68.
   * - ``seed``
     - Seed of the carrier placement, the resonator spread, the calibration error and the noise
   * - ``integrator_gain``
     - ``G`` written to every module
   * - ``loop_gain``
     - Loop gain per hop that ``K`` is calibrated for
   * - ``phase_error_degrees``
     - Range of the deliberate calibration error of ``K``, 10 to 20 degrees by default
   * - ``window``
     - Length of the measurement window at the end of the run
   * - ``events``
     - Nominal events (see `Events`_)

Kernel
------

The kernel functions are the reference for the unit testbenches. Complex data are a pair of
int64 arrays ``(re, im)`` with the point index on the last axis, and any leading axes batch
frames or modules.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Function
     - Result
   * - ``fixed.rnd(v, s)``, ``fixed.sat(v, w)``, ``fixed.cmul(a, b)``
     - ``R(v, s)``, ``sat_w(v)`` and the exact complex product
   * - ``prototype.coefficients()``, ``prototype.write_hex(path)``
     - ``h[0..2047]`` as int64, and its hex file
   * - ``fft.twiddle256()``, ``fft.twiddle512()``
     - ``W_256^m`` and ``W_512^k`` for ``m, k = 0..255``
   * - ``fft.fft256(z)``, ``fft.fft256_bitrev(z)``
     - Forward transform in natural order, and in the hardware order (position ``p`` holds
       ``X[bitreverse8(p)]``)
   * - ``fft.ifft256(Z)``, ``fft.ifft256_bitrev(Z)``
     - Unscaled inverse, likewise
   * - ``bank.analysis_filter(xf)``, ``bank.pack(u)``, ``bank.split(Z)``, ``bank.analysis(xf)``
     - ``u[..., 512]`` from ``x_f[..., 2048]``, the complex packing ``z[n] = u[2n] + j u[2n+1]``,
       the real split, and the whole analysis bank
   * - ``bank.merge(Y)``, ``bank.frame_samples(z)``, ``bank.synthesis_frame(Y)``
     - ``Zs``, the frame samples ``y_t[0..511]`` from the inverse output in natural order,
       and both together with the inverse
   * - ``bank.synthesis_sample(history, j)``, ``bank.synthesis_hop(history)``
     - DAC word ``j`` of the hop, and all 256. ``history[..., i, :]`` holds ``y_(t-i)``
       for ``i = 0..7``.
   * - ``engine.nco_tables()``, ``engine.step(X, table, state, r, gain, frozen, warmup)``
     - ``COS`` and ``SIN``, and one frame of the detector engine. ``table`` holds ``F``,
       ``Kre``, ``Kim``, ``C`` and ``enable``, ``state`` holds ``phi``, ``I`` and ``Q``,
       each shaped ``[..., detectors]``. It returns the nuller bins, the carrier bins and
       the new state.
   * - ``latency.table()``, ``latency.total()``, ``latency.output_offset()``
     - The stage budget, 2,285 and 238

The forward transform was checked against ``numpy.fft`` in double precision (largest error
3.2 LSB over random full-scale frames), the analysis bank against a folded
double-precision DFT, and ``engine.step`` against a scalar rewrite of the engine steps on
random tables, states and bins, including saturation, frozen and disabled detectors and
out-of-range bins.

ROM tables
----------

``model/run tables`` writes four files for ``$readmemh``. Each begins with one ``//``
comment line that names its generator, then holds one hexadecimal word per line, two's
complement, with no address fields.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - File
     - Words
     - Bits
     - Content
   * - ``prototype.hex``
     - 2,048
     - 18
     - ``h[i]``
   * - ``twiddle256.hex``
     - 256
     - 36
     - ``{im, re}`` of ``W_256^m``
   * - ``twiddle512.hex``
     - 256
     - 36
     - ``{im, re}`` of ``W_512^k``, ``k = 0..255``
   * - ``nco.hex``
     - 4,096
     - 36
     - ``{SIN[i], COS[i]}``

Prototype
---------

The prototype is ``sinc((i - 1023.5) / 256)`` under a Kaiser window of 2,048 points,
scaled so that its largest coefficient is 131,071 and rounded half away from zero. The
Kaiser parameter was chosen by scanning it in steps of 0.1 on the quantized coefficients.
The worst rejection beyond 1.5 bins is best at 6.3. Below that the first stop-band lobe
rises, and above it the rejection at the band edge falls.

.. list-table:: Prototype figures (``model/run figures``)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Kaiser parameter
     - 6.3
   * - Pass-band ripple, ``|nu| <= 0.5``
     - 0.012 dB
   * - Gain at ``nu = 0.5``
     - -0.007 dB
   * - Gain at ``nu = 1``
     - -6.02 dB
   * - Rejection at ``nu = 1.5``
     - 64.8 dB
   * - Rejection at ``nu = 2``
     - 77.3 dB
   * - Worst rejection for ``|nu| >= 1.5``
     - 64.1 dB (at 1.56 bins)
   * - Image of a bin written with a tone at ``|nu| <= 0.5``, two bins away
     - 64.4 dB below the tone

A tone at offset ``nu`` that passes the analysis bank and the synthesis bank through its own
bin only, as it does in the nulling loop, leaves with images at least 64.8 dB down, and with
nothing above -92 dB one bin away (bit-exact run of ``model/run figures``). Note that the
banks are not a reconstruction pair when every bin is passed. A tone then also reaches the
neighbouring bins at offsets near one bin, the hop rate folds those onto the other side, and
the output carries images two bins away that are only 15.6 dB down for a tone at a bin
centre. The engine writes only the bin of each detector, with its demodulated and integrated
value, so this case never arises in the product.

Sample path
-----------

The model follows the specification step by step. The rules below fix the cycle-level
choices that the comparison with the RTL depends on. Every module is processed on its own
frame grid. The frame of module ``m`` with index ``k`` after a dsp reset ends at
``e = o + ((32 m + 255) mod 256) + 256 k``, and the output samples of frame ``k >= 16`` go to
DAC indices ``e + 238`` to ``e + 493``. Frames 0 to 15 are the warm-up. They produce no
output and leave the state at zero, so the model does not compute them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule in the model
   * - Window opening
     - The engine window of a frame ending at ``e`` opens in the first cycle of period
       ``e + 104`` (dsp cycle ``6 (e + 104)``).
   * - Ramp decision
     - At the opening of module 0's window ``k``, the engine reads ``outputs_allowed`` in
       that cycle. If it is low, ``r`` steps down by 2,048 (not below 0). If it is high and
       ``k >= 16``, ``r`` steps up by 2,048 (not above 65,536). Otherwise ``r`` holds. Module
       0 frame ``k`` uses the new ``r``, and modules 1 to 7 use it for frame ``k + 1``.
   * - Freeze
     - The integrators of a frame are frozen when ``outputs_allowed`` was low at the ramp
       decision that the frame uses.
   * - Table writes
     - A write strobed in dsp cycle ``w`` is seen by a module's frame if ``w`` is before its
       window's opening cycle. Later writes to that module wait for its next frame. Writes
       to other modules are not affected.
   * - Gain register
     - ``G = min(data, 14)``, one register per module.
   * - Table through a reset
     - The detector table and gain registers keep their values through a dsp reset.
   * - Reset
     - A reset that asserts in period ``b`` forces every DAC word from DAC index ``b + 1`` to
       0, until the first output sample of frame 16 of the next epoch. Before the first epoch
       the words are 0.
   * - Frame storage
     - Nine frame slots per module and bank, frame ``k`` in slot ``k mod 9``. Hop ``k``
       reads slots of frames ``k - 7`` to ``k``, which the warm-up has filled.

Latency
~~~~~~~

``model/run latency`` adds the stage budgets of the specification to the group delay of the
two linear-phase prototypes. The model uses the output offset of 238 samples for every frame,
so the latency that you measure at the pins is the model's own, not a constant typed into a
comparison.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Samples
     - dsp cycles
   * - Pins to analysis start (deserializer, ring)
     - 4
     - 24
   * - Analysis, last sample to last bin valid
     - 100
     - 600
   * - Engine, module window
     - 30
     - 180
   * - Synthesis, last bin to first output sample at the formatter
     - 100
     - 600
   * - Formatter and output registers to the latching edge
     - 4
     - 24
   * - Group delay of the two prototypes, ``2 x 1023.5``
     - 2,047
     -
   * - Total, ADC pin to DAC pin
     - 2,285
     -

A nuller bin written with ``N exp(j phi_t)`` and read back through an ideal plant gives
``D = N H(nu)^2 exp(-j 2 pi f 2285 / fs)`` to within 0.005 degrees and 0.02% at offsets 0,
0.15 and both bin edges, which confirms the 2,285 samples and the sign conventions of the
banks.

Plant
-----

Each module is one linear state-space model, sampled exactly with the DAC word held over
each sample period. The carrier DAC drives a two-pole reconstruction filter and a bias
divider, whose output biases 68 series resonators in parallel (``L``, the TES resistance
``R`` and ``C``). The sum of their currents enters the SQUID input, where the nuller DAC,
through its own reconstruction filter and a series resistor, subtracts its current. The
SQUID and the warm amplifier give a transimpedance with one pole, and the ADC adds noise,
rounds to 14 bits and clips. The converter pipelines add a fixed delay.

.. list-table:: Plant figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Carrier frequencies
     - 1.50 to 5.47 MHz (bins 39 to 140)
   * - ``L``
     - 60 uH, spread +-2%
   * - ``R`` (TES in transition)
     - 0.8 to 1.2 ohm
   * - ``C``
     - Tuned to the carrier, resonance detuned by 1e-4 rms (14 to 190 pF)
   * - DAC full scale
     - 1 V for a word of 32,768
   * - Reconstruction filters
     - Two-pole Butterworth, 10 MHz
   * - Bias divider
     - 1e-4 (about 3 uV per carrier)
   * - Carrier amplitude ``C``
     - 1,800 (about 900 DAC codes, 1.7 to 3.3 uA in the resonator)
   * - Nuller series conductance
     - 125 uA/V (8 kohm)
   * - Transimpedance, SQUID and amplifier
     - 16 kV/A with one pole at 12 MHz
   * - ADC
     - 1 V full scale, 14 bits, noise of 1.5 LSB rms before rounding
   * - Converter pipelines, DAC and ADC together
     - 12 samples

The nulling loop never passes through a resonator. Its loop transfer for detector ``d`` is
``H(nu)^2 G_n(f) exp(-j 2 pi f 2285 / fs)``, where ``G_n`` is the plant's nuller-to-ADC
transfer (0.40 to 0.49 ADC codes per DAC code, with the filter, amplifier and converter
phase). The model sets ``K = -lambda 2^(30 - G) / loop transfer``, then turns it by a
random error of 10 to 20 degrees of either sign and scales it by up to +-10%, as a real
calibration would leave it. ``lambda`` is the loop gain per hop (0.06).

The loop delay is about nine hops, so the loop gain has a limit. With the calibration error
above, 0.06 settles to steady state within 57,000 samples of the reset, 0.1 leaves some
carriers oscillating and 0.15 leaves most of them.

Carrier placement
~~~~~~~~~~~~~~~~~

The carriers of a module share the 102 bins from 39 to 140 (1.50 to 5.47 MHz) in every
build. At 68 detectors each module draws 62 bins from that band, and at 64 it draws 58. Six
of the drawn bins hold a pair of detectors, with offsets (-0.5, 0), (-0.3, 0.3), (0.1, 0.5),
(-0.45, -0.15), (0.2, 0.45) and (-0.1, 0.35). The single detectors take -0.5, +0.5, 0, -0.25
and +0.25 first and random offsets after that. No two carriers of a module lie closer than
0.2 bin, and the placement is drawn again until that holds. An offset of exactly +0.5 bin
rounds into the next bin under ``b = (F + 2^22) >> 23``, so +0.5 is placed one step of
``F`` (0.005 Hz) below it.

The four extra carriers of the release image take bins that stay empty at 64, so the
neighbouring carriers sit closer. The figures below are those of the ``steady`` case (seed 1).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, eight modules
     - 68 detectors
     - 64 detectors
   * - Bins drawn per module (six of them paired)
     - 62
     - 58
   * - Median spacing of neighbouring carriers
     - 1.21 bins
     - 1.28 bins
   * - Neighbouring carriers less than one bin apart
     - 211
     - 192
   * - Closest pair
     - 0.207 bin
     - 0.202 bin

Nulling run
-----------

The nulling figure of a carrier is the tone at its frequency in the ADC codes, over the last
32,768 samples of the run with a Blackman-Harris window, against the same tone in the plant
output with the nuller removed (the carrier current with nulling off, noise-free). The bar
is 40 dB for every carrier. The carrier-bank spur is measured separately for every carrier,
by running the carrier bank alone with that one carrier at full ramp and taking the
largest spectral line in bins ``b - 2`` to ``b + 2`` outside 0.25 bin of the carrier.

.. list-table:: Results of ``make model-nulling`` (``steady``, 114,688 samples)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 68 detectors (544 carriers)
     - 64 detectors (512 carriers)
   * - Carriers nulled by 40 dB or more
     - 544
     - 512
   * - Worst nulling
     - 58.5 dB
     - 57.7 dB
   * - Median nulling
     - 81.4 dB
     - 80.6 dB
   * - Worst carrier-bank spur in the neighbouring bins
     - 64.0 dB below the carrier, two bins away
     - 63.9 dB below the carrier, two bins away
   * - Largest carrier word
     - 31,452
     - 29,111

The worst carriers lie at a bin centre in both builds. Their NCO phase advance is a multiple of the NCO
step, so the phase rounding never dithers and the rounding of ``D`` and ``P`` leaves a
residual of about 0.3 ADC codes. The run record is runs/model-nulling.md.

Test vectors
------------

``model/run vectors case folder`` runs the closed loop with the case's events and writes
the folder below. The testbench reads it at test time, so nothing generated is kept in the
tree.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``adc.bin``
     - int16 little-endian ``[samples][8]``, the ADC code of each module by ADC index from 0
   * - ``adc.hex``
     - The same codes, one 14-bit word per line in the same order, for ``$readmemh``
   * - ``carrier.bin``, ``nuller.bin``
     - int16 little-endian ``[samples][8]``, the expected word of each module by DAC index
       from 0
   * - ``table.txt``
     - The table load, one write per line as ``address data`` in hexadecimal (``0000
       13400000``): ``F``, ``K`` real, ``K`` imaginary, ``C`` and ``enable`` of every used
       detector, and after each module its gain
   * - ``case.json``
     - Sample count, latency (2,285), output offset (238), the events as used, the first
       output index of every module in every epoch, and ``r`` and the freeze of every
       module 0 frame

Events
~~~~~~

Events come from the case or from ``--events``. An events file is either JSON with the keys
below or the testbench's first-pass record.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Key
     - Content
   * - ``epochs``
     - One entry per dsp release, ``{"begin": b, "origin": o}``, with ``b`` the period in
       which the reset asserted and ``o`` the ADC index of the first sample presented after
       the release. ``carrier_zero_from`` and ``nuller_zero_from`` override the first DAC
       index forced to 0 (``b + 1``).
   * - ``allowed``
     - ``[period, slot, level]`` for each change of ``outputs_allowed`` as seen in the dsp
       domain (``[period, level]`` means slot 0). The level is 0 before the first change.
   * - ``writes``
     - ``[period, slot, address, data]`` for each table-port write strobe (``[period,
       address, data]`` means slot 0). Numbers may be written as ``"0x..."`` strings.
   * - ``initial_table``
     - When true (the default), ``table.txt`` is loaded before the first frame. A record
       sets it false, because the record holds every strobe of the table load.

The record has one event per line: ``reset i`` (the ADC index when the dsp reset was seen),
``origin o``, ``allowed i slot level`` and ``table i slot address data``. In the last two,
``i`` is the index of the last sample presented, which lags the dsp period by four, so the
model adds 4. An index of -1 (before the origin is known) is taken as the epoch's start.

The top-level testbench runs each case twice. The first pass records the events, the model
writes the vectors for exactly those events, and the second pass drives ``adc.hex`` and
compares every DAC word with ``carrier.bin`` and ``nuller.bin``::

    model/run vectors short build/tb/short
    # first pass writes build/tb/short/record.txt
    model/run vectors short build/tb/short --events build/tb/short/record.txt
    # second pass compares

Limits
------

The model leaves the following out. The SQUID is linear, with no flux-to-voltage
nonlinearity or flux jumps. The TES resistance is constant, so there is no electrothermal
feedback and no sky signal. The analog paths have no gain drift and the converters no
nonlinearity. A sample-clock stop, the DCSC and the midscale clear are not modelled, because
the DAC words after a dsp reset cover what follows them.
