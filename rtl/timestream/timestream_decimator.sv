// Timestream decimator

module timestream_decimator
  import readout_pkg::*;
#(
  parameter int DETECTORS_PER_MODULE = DETECTORS,
  parameter int FIFO_ADDRESS_BITS    = 11
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       power_up_reset,

  input  logic                       tap_valid,
  input  logic [2:0]                 tap_module,
  input  logic [6:0]                 tap_detector,
  input  logic [31:0]                tap_i,
  input  logic [31:0]                tap_q,
  input  logic [MODULES-1:0]         tap_window_start,

  input  logic [47:0]                frame_count,
  input  logic                       frame_start,
  input  logic [3:0]                 decimation_shift,

  input  logic [3:0]                 frame_fault_flags,
  input  logic                       warm_up,
  input  logic [24:0]                irig_seconds,
  input  logic [24:0]                irig_sample_count,
  input  logic                       irig_time_valid,

  output logic [15:0]                dropped_gray,

  output logic                       write_enable,
  output logic [32:0]                write_data,
  output logic                       write_commit,
  output logic                       write_abort,
  input  logic [FIFO_ADDRESS_BITS:0] write_free,
  input  logic                       write_open
);

  localparam int HEADER_WORDS   = 6;
  localparam int DATAGRAM_WORDS = HEADER_WORDS + 2 * DETECTORS_PER_MODULE;
  localparam int SUM_WORDS      = 2 * MODULES * DETECTORS_PER_MODULE;
  localparam int SUM_BITS       = 43;
  localparam int ADDRESS_BITS   = $clog2(SUM_WORDS);
  localparam int FLAG_BITS      = 6;

  if (DATAGRAM_WORDS >= 2 ** FIFO_ADDRESS_BITS) begin : gen_fifo_check
    $error("timestream_decimator: a datagram of %0d words does not fit the FIFO", DATAGRAM_WORDS);
  end

  // delay window starts to frame_start
  logic [MODULES-1:0] window_start_1, window_start_2;

  always_ff @(posedge clk)
    if (reset) begin
      window_start_1 <= '0;
      window_start_2 <= '0;
    end else begin
      window_start_1 <= tap_window_start;
      window_start_2 <= window_start_1;
    end

  // decide frame boundaries at module 0
  logic        frame_active, hop_ending, hop_starting, ending, starting;
  logic [3:0]  active_shift, next_shift;
  logic [10:0] active_mask, next_mask;
  logic [47:0] start_count, end_count;
  logic [24:0] start_seconds, end_seconds, start_samples, end_samples;

  // Keep the ratio and both masks in registers here. The register block sits apart from
  // the decimator, and the decode of a ratio that arrived in the same cycle set the dsp
  // clock of one seed. A new ratio therefore counts one dsp cycle after the register write.
  // They follow the register through a dsp reset, as the register itself does.
  always_ff @(posedge clk) begin
    next_shift <= decimation_shift;
    next_mask  <= 11'h7ff >> (4'd11 - decimation_shift);
  end

  assign ending      = frame_active && (frame_count[10:0] & active_mask) == '0;
  assign starting    = (!frame_active || ending) && (frame_count[10:0] & next_mask) == '0;

  always_ff @(posedge clk)
    if (reset) begin
      frame_active <= 1'b0;
      hop_ending   <= 1'b0;
      hop_starting <= 1'b0;
      active_shift <= 4'd11;
      active_mask  <= 11'h7ff;
    end else if (window_start_1[0]) begin
      hop_ending   <= ending;
      hop_starting <= starting;
      if (!frame_active || ending)
        frame_active <= starting;
      if (starting) begin
        active_shift <= next_shift;
        active_mask  <= next_mask;
      end
    end

  always_ff @(posedge clk)
    if (window_start_1[0]) begin
      if (ending) begin
        end_count   <= start_count;
        end_seconds <= start_seconds;
        end_samples <= start_samples;
      end
      if (starting) begin
        start_count   <= frame_count;
        start_seconds <= irig_seconds;
        start_samples <= irig_sample_count;
      end
    end

  // find window module
  // Encode the module from the first delay stage, so that the flags, counts and arms that
  // it selects start from a register. The encode in the same cycle as its readers was the
  // worst dsp path of a seed on the complete image.
  logic       module_window;
  logic [2:0] module_index;

  always_ff @(posedge clk)
    if (reset) begin
      module_window <= 1'b0;
      module_index  <= '0;
    end else begin
      module_window <= window_start_1 != '0;
      for (int m = 0; m < MODULES; m++)
        if (window_start_1[m])
          module_index <= 3'(m);
    end

  // count warm-up windows per module
  // The engine's warm-up status follows module 0, whose frame 16 opens a hop after that of
  // modules 1 to 7. Each module's own windows are therefore counted here, on a copy of the
  // engine's reset.
  logic [MODULES-1:0][4:0] windows_seen;
  logic [MODULES-1:0]      warming;
  logic                    window_warm_up;

  always_comb
    for (int m = 0; m < MODULES; m++)
      warming[m] = windows_seen[m] < 5'(WARMUP_FRAMES);

  assign window_warm_up = |(window_start_2 & warming);

  always_ff @(posedge clk)
    if (reset)
      windows_seen <= '0;
    else
      for (int m = 0; m < MODULES; m++)
        if (window_start_2[m] && warming[m])
          windows_seen[m] <= windows_seen[m] + 5'd1;

  // accumulate flags per module
  logic [FLAG_BITS-1:0]              conditions, window_conditions;
  logic [MODULES-1:0][FLAG_BITS-1:0] flags_seen;

  assign conditions        = {!irig_time_valid, 1'b0, frame_fault_flags};
  assign window_conditions = conditions | {1'b0, window_warm_up, 4'd0};

  always_ff @(posedge clk)
    for (int m = 0; m < MODULES; m++)
      if (module_window && module_index == 3'(m))
        flags_seen[m] <= (hop_starting ? '0 : flags_seen[m]) | window_conditions;
      else
        flags_seen[m] <= flags_seen[m] | conditions;

  // open module window
  logic [MODULES-1:0]      armed;
  logic [MODULES-1:0][3:0] module_shift;
  logic [MODULES-1:0]      drop_seen;
  logic [15:0]             dropped;
  logic                    emit, room;
  logic                    window_add, window_write, window_broken;
  logic [2:0]              window_module;
  logic [3:0]              window_shift;
  logic [7:0]              window_flags;

  assign emit = module_window && hop_ending && armed[module_index];
  assign room = write_open && write_free >= (FIFO_ADDRESS_BITS + 1)'(DATAGRAM_WORDS);

  always_ff @(posedge clk)
    if (reset) begin
      armed        <= '0;
      window_write <= 1'b0;
    end else if (module_window) begin
      armed[module_index] <= hop_starting || (armed[module_index] && !hop_ending);
      window_write        <= emit && room;
    end

  always_ff @(posedge clk)
    if (module_window) begin
      window_module <= module_index;
      window_add    <= armed[module_index] && !hop_ending;
      window_shift  <= module_shift[module_index];
      window_flags  <= {1'b0, drop_seen[module_index], flags_seen[module_index]};
      if (hop_starting)
        module_shift[module_index] <= active_shift;
    end

  // count drops
  logic datagram_done, datagram_lost;

  always_ff @(posedge clk or posedge power_up_reset)
    if (power_up_reset) begin
      dropped   <= '0;
      drop_seen <= '0;
    end else if (emit && !room && !reset) begin
      dropped                 <= dropped + 16'd1;
      drop_seen[module_index] <= 1'b1;
    end else if (datagram_done && !reset) begin
      dropped                  <= dropped + 16'(datagram_lost);
      drop_seen[window_module] <= datagram_lost;
    end

  // publish the count in Gray code for eth
  always_ff @(posedge clk or posedge power_up_reset)
    if (power_up_reset)
      dropped_gray <= '0;
    else
      dropped_gray <= dropped ^ (dropped >> 1);

  // send header
  logic [2:0]  header_word;
  logic        header_active;
  logic [31:0] header_data;

  always_ff @(posedge clk)
    if (reset) begin
      header_active <= 1'b0;
      header_word   <= '0;
    end else if (module_window) begin
      header_active <= emit && room;
      header_word   <= '0;
    end else if (header_active) begin
      header_word <= header_word + 3'd1;
      if (header_word == 3'(HEADER_WORDS - 1))
        header_active <= 1'b0;
    end

  always_comb
    case (header_word)
      3'd0:    header_data = {16'd1, 5'd0, window_module, window_flags};
      3'd1:    header_data = end_count[47:16];
      3'd2:    header_data = {end_count[15:0], 16'(DETECTORS_PER_MODULE)};
      3'd3:    header_data = {7'd0, end_seconds};
      3'd4:    header_data = {7'd0, end_samples};
      default: header_data = {4'd0, window_shift, 8'd0, dropped};
    endcase

  // split taps into I and Q words
  logic [ADDRESS_BITS-1:0] tap_base;
  logic                    word_valid, word_last, second_half;
  logic [ADDRESS_BITS-1:0] word_address;
  logic [31:0]             word_value, q_held;
  logic                    q_last;

  // Form the module offset from its three bits, so that no multiplier is inferred.
  assign tap_base = (tap_module[0] ? ADDRESS_BITS'(2 * DETECTORS_PER_MODULE) : '0)
                  + (tap_module[1] ? ADDRESS_BITS'(4 * DETECTORS_PER_MODULE) : '0)
                  + (tap_module[2] ? ADDRESS_BITS'(8 * DETECTORS_PER_MODULE) : '0)
                  + ADDRESS_BITS'({tap_detector, 1'b0});

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      word_valid  <= tap_valid || second_half;
      second_half <= tap_valid;
    end
    if (tap_valid) begin
      word_address <= tap_base;
      word_value   <= tap_i;
      word_last    <= 1'b0;
      q_held       <= tap_q;
      q_last       <= tap_detector == 7'(DETECTORS_PER_MODULE - 1);
    end else begin
      word_address <= word_address + ADDRESS_BITS'(1);
      word_value   <= q_held;
      word_last    <= q_last;
    end
  end

  // read sums
  logic [SUM_BITS-1:0]     sum_read, sum_old, sum_new;
  logic                    valid_2, valid_3, last_2, last_3;
  logic [ADDRESS_BITS-1:0] address_2, address_3;
  logic [31:0]             value_2, value_3;

  // Keep the sums in slices nine bits wide. At 68 detectors the 1,088 sums no longer fit
  // one block RAM deep at 18 bits, and the memory mapped as 1,024 x 18 blocks put a
  // multiplexer between the slow block output and sum_old. A slice fits one 2,048 x 9
  // block, so every bit of sum_read comes straight from a block again.
  localparam int SLICE_BITS = 9;
  localparam int SLICES     = (SUM_BITS + SLICE_BITS - 1) / SLICE_BITS;

  for (genvar k = 0; k < SLICES; k++) begin : gen_sum_slice
    localparam int LOW   = k * SLICE_BITS;
    localparam int WIDTH = k == SLICES - 1 ? SUM_BITS - LOW : SLICE_BITS;

    (* no_rw_check *)
    logic [WIDTH-1:0] sums [SUM_WORDS];

    always_ff @(posedge clk) begin
      if (valid_3)
        sums[address_3] <= sum_new[LOW +: WIDTH];
      sum_read[LOW +: WIDTH] <= sums[word_address];
    end
  end

  always_ff @(posedge clk) begin
    valid_2   <= word_valid && !reset;
    last_2    <= word_last;
    address_2 <= word_address;
    value_2   <= word_value;
  end

  always_ff @(posedge clk) begin
    sum_old   <= sum_read;
    valid_3   <= valid_2 && !reset;
    last_3    <= last_2;
    address_3 <= address_2;
    value_3   <= value_2;
  end

  // add tap for write back
  assign sum_new = window_add ? sum_old + SUM_BITS'($signed(value_3)) : SUM_BITS'($signed(value_3));

  // round finished sums
  logic [SUM_BITS-1:0] rounded;
  logic                valid_4, last_4;
  logic [31:0]         mean;

  always_ff @(posedge clk) begin
    rounded <= sum_old + (SUM_BITS'(1) << (window_shift - 4'd1));
    valid_4 <= valid_3 && window_write && !reset;
    last_4  <= last_3;
  end

  assign mean = 32'(rounded >> window_shift);

  // write FIFO
  // A FIFO that closes in mid-datagram has flushed its first part, so the rest is aborted
  // rather than committed as a fragment. The abort goes without a word.
  logic broken;

  assign broken        = window_broken || (write_enable && !write_open);
  assign datagram_done = write_commit || write_abort;
  assign datagram_lost = write_abort;

  always_ff @(posedge clk)
    if (reset || module_window)
      window_broken <= 1'b0;
    else if (write_enable && !write_open)
      window_broken <= 1'b1;

  always_ff @(posedge clk)
    if (reset) begin
      write_enable <= 1'b0;
      write_commit <= 1'b0;
      write_abort  <= 1'b0;
    end else begin
      write_enable <= header_active || (valid_4 && !(last_4 && broken));
      write_data   <= header_active ? {header_word == '0, header_data} : {1'b0, mean};
      write_commit <= valid_4 && last_4 && !broken;
      write_abort  <= valid_4 && last_4 && broken;
    end

`ifndef SYNTHESIS
  // check tap order against the window
  always @(posedge clk)
    if (!reset) begin
      if (window_start_1[0] != frame_start)
        $error("timestream_decimator: frame_start is not one cycle after module 0's window start");
      if (tap_valid && tap_module != window_module)
        $error("timestream_decimator: tap of module %0d in the window of module %0d", tap_module, window_module);
      if (valid_4 && header_active)
        $error("timestream_decimator: detector words meet the header");
      if (module_window && module_index == '0 && window_warm_up != warm_up)
        $error("timestream_decimator: module 0's warm-up count disagrees with the engine");
    end
`endif

endmodule
