// Control block constants

package control_pkg;

  // number the sequencer steps shown on sequencer_state
  localparam logic [3:0] STEP_START        = 4'd0;
  localparam logic [3:0] STEP_SYNTHESIZER  = 4'd1;
  localparam logic [3:0] STEP_WAIT_CLOCKS  = 4'd2;
  localparam logic [3:0] STEP_RELEASE_ADC  = 4'd3;
  localparam logic [3:0] STEP_ADC_TEST     = 4'd4;
  localparam logic [3:0] STEP_TRAIN        = 4'd5;
  localparam logic [3:0] STEP_ADC_NORMAL   = 4'd6;
  localparam logic [3:0] STEP_RELEASE_DSP  = 4'd7;
  localparam logic [3:0] STEP_READY        = 4'd8;

  // size the SPI frames
  localparam int FRAME_BITS = 24;
  localparam logic DEVICE_SYNTHESIZER = 1'b0;
  localparam logic DEVICE_ADC         = 1'b1;

  // list the synthesizer registers (frame: write bit, 7-bit address, 16-bit data)
  localparam logic [6:0]  SYNTH_CONTROL           = 7'h00;
  localparam logic [6:0]  SYNTH_REFERENCE_DIVIDER = 7'h01;
  localparam logic [6:0]  SYNTH_FEEDBACK_DIVIDER  = 7'h02;
  localparam logic [6:0]  SYNTH_OUTPUT_DIVIDER    = 7'h03;
  localparam logic [6:0]  SYNTH_OUTPUT_ENABLE     = 7'h04;
  localparam logic [6:0]  SYNTH_LOCK_DETECT       = 7'h05;

  localparam logic [15:0] SYNTH_CONTROL_RESET     = 16'h0002;
  localparam logic [15:0] SYNTH_CONTROL_RUN       = 16'h0001;
  localparam logic [15:0] SYNTH_REFERENCE_VALUE   = 16'd1;     // 10 MHz at the phase detector
  localparam logic [15:0] SYNTH_FEEDBACK_VALUE    = 16'd200;   // 2 GHz VCO
  localparam logic [15:0] SYNTH_OUTPUT_VALUE      = 16'd100;   // 20 MHz to the ADC
  localparam logic [15:0] SYNTH_OUTPUT_ON         = 16'h0001;
  localparam logic [15:0] SYNTH_LOCK_DETECT_PIN   = 16'h0001;

  // list the ADC registers (frame: read bit, 2-bit length, 13-bit address, 8-bit data)
  localparam logic [12:0] ADC_TEST_MODE           = 13'h00D;
  localparam logic [12:0] ADC_OUTPUT_MODE         = 13'h014;

  localparam logic [7:0]  ADC_TEST_OFF            = 8'h00;
  localparam logic [7:0]  ADC_TEST_ONE_BIT_HIGH   = 8'h0B;
  localparam logic [7:0]  ADC_TWOS_COMPLEMENT     = 8'h01;

  function automatic logic [FRAME_BITS-1:0] synth_write(logic [6:0] address, logic [15:0] data);
    return {1'b0, address, data};
  endfunction

  function automatic logic [FRAME_BITS-1:0] adc_write(logic [12:0] address, logic [7:0] data);
    return {1'b0, 2'b00, address, data};
  endfunction

  // list the start-up writes
  // Each entry is {last of its group, device, frame}. A later release takes the
  // synthesizer values from the settings master copy instead of this table.
  localparam int ROM_SYNTHESIZER = 0;
  localparam int ROM_ADC_TEST    = 7;
  localparam int ROM_ADC_NORMAL  = 9;

  function automatic logic [FRAME_BITS+1:0] spi_rom(logic [3:0] index);
    case (index)
      4'd0:    return {1'b0, DEVICE_SYNTHESIZER, synth_write(SYNTH_CONTROL, SYNTH_CONTROL_RESET)};
      4'd1:    return {1'b0, DEVICE_SYNTHESIZER, synth_write(SYNTH_REFERENCE_DIVIDER, SYNTH_REFERENCE_VALUE)};
      4'd2:    return {1'b0, DEVICE_SYNTHESIZER, synth_write(SYNTH_FEEDBACK_DIVIDER, SYNTH_FEEDBACK_VALUE)};
      4'd3:    return {1'b0, DEVICE_SYNTHESIZER, synth_write(SYNTH_OUTPUT_DIVIDER, SYNTH_OUTPUT_VALUE)};
      4'd4:    return {1'b0, DEVICE_SYNTHESIZER, synth_write(SYNTH_OUTPUT_ENABLE, SYNTH_OUTPUT_ON)};
      4'd5:    return {1'b0, DEVICE_SYNTHESIZER, synth_write(SYNTH_LOCK_DETECT, SYNTH_LOCK_DETECT_PIN)};
      4'd6:    return {1'b1, DEVICE_SYNTHESIZER, synth_write(SYNTH_CONTROL, SYNTH_CONTROL_RUN)};
      4'd7:    return {1'b0, DEVICE_ADC, adc_write(ADC_OUTPUT_MODE, ADC_TWOS_COMPLEMENT)};
      4'd8:    return {1'b1, DEVICE_ADC, adc_write(ADC_TEST_MODE, ADC_TEST_ONE_BIT_HIGH)};
      4'd9:    return {1'b1, DEVICE_ADC, adc_write(ADC_TEST_MODE, ADC_TEST_OFF)};
      default: return {1'b1, DEVICE_ADC, adc_write(ADC_TEST_MODE, ADC_TEST_OFF)};
    endcase
  endfunction

endpackage
