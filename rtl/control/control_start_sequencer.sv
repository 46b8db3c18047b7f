// Start sequencer

module control_start_sequencer
  import control_pkg::*;
#(
  parameter int START_CYCLES   = 125,          // 1 us
  parameter int TIMEOUT_CYCLES = 12_500_000,   // 100 ms
  parameter int HALF_PERIOD    = 8
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       clock_ready,
  input  logic       synth_locked,
  input  logic       adc_bit_ready,
  input  logic       dac_ready,
  input  logic       dsp_ready,
  input  logic       train_acknowledge,
  input  logic       train_ok,
  input  logic       restart_request,
  input  logic       reset_request,
  input  logic [1:0] reset_kind,
  output logic       reset_acknowledge,
  output logic       adc_bit_reset,
  output logic       dac_reset,
  output logic       dsp_reset,
  output logic       train_request,
  output logic       sample_path_ready,
  output logic [3:0] step,
  output logic       synth_csb,
  output logic       synth_sclk,
  output logic       synth_sdi,
  output logic       adc_csb,
  output logic       adc_sclk,
  output logic       adc_sdio_out,
  output logic       adc_sdio_enable
);

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  localparam logic [1:0] TRAIN_IDLE     = 2'd0;
  localparam logic [1:0] TRAIN_REQUEST  = 2'd1;
  localparam logic [1:0] TRAIN_CHECK    = 2'd2;
  localparam logic [1:0] TRAIN_RELEASE  = 2'd3;

  logic [TIMER_BITS-1:0] timer;
  logic [3:0]            rom_index;
  logic [FRAME_BITS+1:0] entry;
  logic                  entry_last;
  logic                  entry_device;
  logic [FRAME_BITS-1:0] entry_frame;
  logic                  start_synthesizer;
  logic                  start_adc;
  logic                  spi_step;
  logic                  spi_issued;
  logic                  spi_start;
  logic                  synth_busy;
  logic                  adc_busy;
  logic [1:0]            train_phase;
  logic                  restart;
  logic                  reset_armed;
  logic                  reset_taken;
  logic                  retrain;
  logic                  dsp_again;
  logic                  unused_synth_enable;

  assign entry        = spi_rom(rom_index);
  assign entry_last   = entry[FRAME_BITS+1];
  assign entry_device = entry[FRAME_BITS];
  assign entry_frame  = entry[FRAME_BITS-1:0];
  assign spi_step  = step == STEP_SYNTHESIZER || step == STEP_ADC_TEST || step == STEP_ADC_NORMAL;
  assign spi_start = spi_step && !spi_issued && !synth_busy && !adc_busy;
  assign start_synthesizer = spi_start && entry_device == DEVICE_SYNTHESIZER;
  assign start_adc         = spi_start && entry_device == DEVICE_ADC;

  // A lost sample clock restarts every step after the clocks were first seen.
  // The steps before that do not wait on anything the fault path controls.
  assign restart = restart_request
                   || (step >= STEP_RELEASE_ADC && !clock_ready)
                   || (step != STEP_START && step != STEP_READY
                       && timer == TIMER_BITS'(TIMEOUT_CYCLES - 1));

  // A request that finds its step not yet done is taken without action, because the
  // sequence in progress will reset the same domains.
  assign reset_taken = reset_request && reset_armed && !reset_acknowledge;
  assign retrain     = reset_taken && reset_kind[1] && step >= STEP_ADC_NORMAL;
  assign dsp_again   = reset_taken && reset_kind[0] && step >= STEP_RELEASE_DSP;

  // answer the host's reset requests with a four-phase handshake
  // A request already high when this side leaves reset is answered but not acted on.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reset_armed       <= 1'b0;
      reset_acknowledge <= 1'b0;
    end else if (!reset_request) begin
      reset_armed       <= 1'b1;
      reset_acknowledge <= 1'b0;
    end else begin
      reset_armed       <= 1'b0;
      reset_acknowledge <= 1'b1;
    end

  // Outputs start at their reset values, as after configuration, because a reset that is
  // already high at time zero acts only at the first clock edge in simulation
  initial begin
    step              = STEP_START;
    train_request     = 1'b0;
    adc_bit_reset     = 1'b1;
    dac_reset         = 1'b1;
    dsp_reset         = 1'b1;
    sample_path_ready = 1'b0;
    reset_armed       = 1'b0;
    reset_acknowledge = 1'b0;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      step              <= STEP_START;
      timer             <= '0;
      rom_index         <= 4'(ROM_SYNTHESIZER);
      spi_issued        <= 1'b0;
      train_phase       <= TRAIN_IDLE;
      train_request     <= 1'b0;
      adc_bit_reset     <= 1'b1;
      dac_reset         <= 1'b1;
      dsp_reset         <= 1'b1;
      sample_path_ready <= 1'b0;
    end else if (restart) begin
      step              <= STEP_START;
      timer             <= '0;
      spi_issued        <= 1'b0;
      train_phase       <= TRAIN_IDLE;
      train_request     <= 1'b0;
      adc_bit_reset     <= 1'b1;
      dac_reset         <= 1'b1;
      dsp_reset         <= 1'b1;
      sample_path_ready <= 1'b0;
    end else if (retrain) begin
      // retrain from step 2 with every sample domain in reset
      step              <= STEP_WAIT_CLOCKS;
      timer             <= '0;
      spi_issued        <= 1'b0;
      train_phase       <= TRAIN_IDLE;
      train_request     <= 1'b0;
      adc_bit_reset     <= 1'b1;
      dac_reset         <= 1'b1;
      dsp_reset         <= 1'b1;
      sample_path_ready <= 1'b0;
    end else if (dsp_again) begin
      // Step 6 writes the ADC test mode off once more, which changes nothing, and holds
      // dsp in reset meanwhile, so the rest of the sequence is that of any restart.
      step              <= STEP_ADC_NORMAL;
      timer             <= '0;
      rom_index         <= 4'(ROM_ADC_NORMAL);
      spi_issued        <= 1'b0;
      dsp_reset         <= 1'b1;
      sample_path_ready <= 1'b0;
    end else begin
      timer <= timer + 1'b1;

      // run a group of register writes
      if (spi_step) begin
        if (spi_start)
          spi_issued <= 1'b1;
        else if (spi_issued && !synth_busy && !adc_busy) begin
          spi_issued <= 1'b0;
          if (!entry_last)
            rom_index <= rom_index + 1'b1;
        end
      end

      case (step)
        STEP_START:
          if (timer == TIMER_BITS'(START_CYCLES - 1)) begin
            step      <= STEP_SYNTHESIZER;
            timer     <= '0;
            rom_index <= 4'(ROM_SYNTHESIZER);
          end

        STEP_SYNTHESIZER:
          if (spi_issued && !synth_busy && !adc_busy && entry_last) begin
            step  <= STEP_WAIT_CLOCKS;
            timer <= '0;
          end

        // Wait for synthesizer lock and the sample clock on the DAC select. The minimum
        // time holds the domains in reset for 1 us when a retrain enters here directly.
        STEP_WAIT_CLOCKS:
          if (synth_locked && clock_ready && timer >= TIMER_BITS'(START_CYCLES - 1)) begin
            step          <= STEP_RELEASE_ADC;
            timer         <= '0;
            adc_bit_reset <= 1'b0;
            dac_reset     <= 1'b0;
          end

        STEP_RELEASE_ADC:
          if (adc_bit_ready && dac_ready) begin
            step      <= STEP_ADC_TEST;
            timer     <= '0;
            rom_index <= 4'(ROM_ADC_TEST);
          end

        STEP_ADC_TEST:
          if (spi_issued && !synth_busy && !adc_busy && entry_last) begin
            step        <= STEP_TRAIN;
            timer       <= '0;
            train_phase <= TRAIN_IDLE;
          end

        // train the lanes with a four-phase request
        STEP_TRAIN:
          case (train_phase)
            TRAIN_IDLE:
              if (!train_acknowledge) begin
                train_phase   <= TRAIN_REQUEST;
                train_request <= 1'b1;
              end
            TRAIN_REQUEST:
              if (train_acknowledge)
                train_phase <= TRAIN_CHECK;
            TRAIN_CHECK:
              if (train_ok) begin
                train_phase   <= TRAIN_RELEASE;
                train_request <= 1'b0;
              end else begin
                step          <= STEP_START;
                timer         <= '0;
                train_phase   <= TRAIN_IDLE;
                train_request <= 1'b0;
                adc_bit_reset <= 1'b1;
                dac_reset     <= 1'b1;
              end
            default:
              if (!train_acknowledge) begin
                step      <= STEP_ADC_NORMAL;
                timer     <= '0;
                rom_index <= 4'(ROM_ADC_NORMAL);
              end
          endcase

        STEP_ADC_NORMAL:
          if (spi_issued && !synth_busy && !adc_busy && entry_last) begin
            step      <= STEP_RELEASE_DSP;
            timer     <= '0;
            dsp_reset <= 1'b0;
          end

        STEP_RELEASE_DSP:
          if (dsp_ready) begin
            step              <= STEP_READY;
            timer             <= '0;
            sample_path_ready <= 1'b1;
          end

        default: ;
      endcase
    end

  // drive the two SPI buses
  control_spi_master #(
    .FRAME_BITS  (FRAME_BITS),
    .HALF_PERIOD (HALF_PERIOD)
  ) synthesizer_spi (
    .clk         (clk),
    .reset       (reset),
    .start       (start_synthesizer),
    .frame       (entry_frame),
    .busy        (synth_busy),
    .csb         (synth_csb),
    .sclk        (synth_sclk),
    .data_out    (synth_sdi),
    .data_enable (unused_synth_enable)
  );

  control_spi_master #(
    .FRAME_BITS  (FRAME_BITS),
    .HALF_PERIOD (HALF_PERIOD)
  ) adc_spi (
    .clk         (clk),
    .reset       (reset),
    .start       (start_adc),
    .frame       (entry_frame),
    .busy        (adc_busy),
    .csb         (adc_csb),
    .sclk        (adc_sclk),
    .data_out    (adc_sdio_out),
    .data_enable (adc_sdio_enable)
  );

endmodule
