// Readout image constants

package readout_pkg;

  // sizes
  localparam int MODULES            = 8;
  localparam int DETECTORS          = 68;   // per module, release image
  localparam int DETECTOR_SLOTS     = 128;  // per module, table layout
  localparam int ADC_BITS           = 14;
  localparam int DATA_BITS          = 18;
  localparam int COEF_BITS          = 18;
  localparam int DAC_BITS           = 16;
  localparam int FFT_POINTS         = 256;
  localparam int FRAME_POINTS       = 512;
  localparam int PROTOTYPE_TAPS     = 2048;
  localparam int HOP                = 256;
  localparam int STAGGER            = 32;   // samples between modules
  localparam int SYNTH_FRAME_SLOTS  = 9;

  // detector engine
  localparam int FREQ_BITS          = 32;
  localparam int PHASE_BITS         = 24;
  localparam int NCO_INDEX_BITS     = 12;
  localparam int INTEGRATOR_BITS    = 32;
  localparam int INTEGRATOR_SHIFT   = 14;   // nuller amplitude = integrator >> 14
  localparam int CARRIER_BITS       = 16;
  localparam int RAMP_BITS          = 17;
  localparam int RAMP_FULL          = 65536;
  localparam int RAMP_STEP          = 2048;
  localparam int WARMUP_FRAMES      = 16;

  // timing base
  localparam int CYCLES_PER_SAMPLE  = 6;
  localparam int CYCLES_PER_MODULE  = CYCLES_PER_SAMPLE * STAGGER;   // 192
  localparam int CYCLES_PER_BANK    = 2 * CYCLES_PER_MODULE;         // 384

  // schedule, in sample periods after the frame's last ADC index e
  localparam int ANALYSIS_START     = 4;
  localparam int ENGINE_START       = 104;
  localparam int SYNTHESIS_START    = 134;
  localparam int FORMATTER_INPUT    = 234;   // output sample e + 238 reaches the formatter
  localparam int OUTPUT_OFFSET      = 238;   // S_t - e
  localparam int FILTER_DELAY       = 2047;
  localparam int LATENCY_SAMPLES    = FILTER_DELAY + OUTPUT_OFFSET;  // 2285

  // scaling
  localparam int ANALYSIS_SHIFT     = 14;
  localparam int TWIDDLE_SHIFT      = 16;
  localparam int DAC_SHIFT          = 18;

endpackage
