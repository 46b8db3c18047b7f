// Synthesis bank

module synthesis_bank
  import readout_pkg::*;
#(
  parameter bit    BANK            = 1'b0,   // 0: modules 0, 2, 4, 6; 1: modules 1, 3, 5, 7
  parameter PROTOTYPE_FILE  = "rtl/dsp/tables/prototype.hex",
  parameter TWIDDLE256_FILE = "rtl/dsp/tables/twiddle256.hex",
  parameter TWIDDLE512_FILE = "rtl/dsp/tables/twiddle512.hex"
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [2:0]       slot,
  input  logic             sample_valid,
  input  logic [7:0]       hop_position,

  input  logic             contribution_valid,
  // Bit 0 must match the bank and bit 1 picks the bin page, so bit 2 goes unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       contribution_module,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       contribution_bin,
  input  logic [35:0]      contribution,

  output logic [3:0][15:0] words
);

  localparam int LOCAL_MODULES = MODULES / 2;
  localparam int ISSUE_LEAD    = 7;   // samples are issued in period s - 7
  localparam int FIRST_ISSUE   = OUTPUT_OFFSET - ISSUE_LEAD;
  localparam int MERGE_SLOT    = 5;   // after the last contribution has been written

  // follow the period within the hop, (P - o) mod 256
  logic [7:0] phase;

  always_ff @(posedge clk)
    if (slot == 3'd5)
      phase <= sample_valid ? hop_position + 8'd4 : phase + 8'd1;

  // Local module c is global module 2c + BANK. Its frames end at hop position
  // 64c + 32 BANK + 255, and its periods count from there as phase - origin.
  function automatic logic [7:0] origin(input int c);
    return 8'(STAGGER * (2 * c + int'(BANK)) - 1);
  endfunction

  // Register each frame end at slot 5 and count it at slot 0. Every reader of the counts
  // looks at slot 4, and the enable decode kept in the same cycle as the count was the
  // deepest path of the bank on the complete image.
  logic [LOCAL_MODULES-1:0] frame_ends;

  always_ff @(posedge clk)
    for (int c = 0; c < LOCAL_MODULES; c++)
      frame_ends[c] <= !reset && slot == 3'd5 && sample_valid && hop_position == origin(c);

  // count the frames of each module since reset
  logic [4:0] frames      [LOCAL_MODULES];
  logic [3:0] latest_slot [LOCAL_MODULES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < LOCAL_MODULES; c++)
      if (reset) begin
        frames[c]      <= '0;
        latest_slot[c] <= 4'(SYNTH_FRAME_SLOTS - 1);
      end else if (frame_ends[c]) begin
        if (frames[c] <= 5'(WARMUP_FRAMES))
          frames[c] <= frames[c] + 5'd1;
        latest_slot[c] <= latest_slot[c] == 4'(SYNTH_FRAME_SLOTS - 1) ? 4'd0 : latest_slot[c] + 4'd1;
      end
  end

  // Start the merge of the newest frame at period e + 134. The phase holds from slot 0 to
  // slot 5 and the counts from slot 1 to slot 0, so the match of each module is decoded at
  // slot MERGE_SLOT - 2 and taken a cycle later. The decode in the same cycle as the
  // enables of the pending registers set the dsp figure of a seed on the complete image.
  logic [LOCAL_MODULES-1:0] merge_due;
  logic                     merge_start;
  logic                     merge_buffer;
  logic [1:0]               pending_module;
  logic [3:0]               pending_slot;

  always_ff @(posedge clk)
    for (int c = 0; c < LOCAL_MODULES; c++)
      merge_due[c] <= !reset && slot == 3'(MERGE_SLOT - 2) && phase == origin(c) + 8'(SYNTHESIS_START)
                      && frames[c] != 5'd0;

  always_ff @(posedge clk) begin
    merge_start <= 1'b0;
    for (int c = 0; c < LOCAL_MODULES; c++)
      if (!reset && merge_due[c]) begin
        merge_start    <= 1'b1;
        merge_buffer   <= c[0];
        pending_module <= 2'(c);
        pending_slot   <= latest_slot[c];
      end
  end

  // add contributions, then read the bins in mirror pairs
  logic        pair_valid;
  logic [7:0]  pair_index;
  logic [35:0] pair_low, pair_high;

  synthesis_bins accumulator (
    .clk, .reset,
    .contribution_valid(contribution_valid && contribution_module[0] == BANK),
    .contribution_buffer(contribution_module[1]),
    .contribution_bin,
    .contribution,
    .read_start(merge_start),
    .read_buffer(merge_buffer),
    .pair_valid, .pair_index, .pair_low, .pair_high
  );

  // merge into Zs[0..255]
  logic        stream_valid, stream_first;
  logic [35:0] stream_data;

  synthesis_merge #(.TWIDDLE_FILE(TWIDDLE512_FILE)) merge (
    .clk, .reset,
    .pair_valid, .pair_index, .pair_low, .pair_high,
    .stream_valid, .stream_first, .stream_data
  );

  // inverse transform, unscaled
  logic        frame_valid;
  logic [7:0]  frame_index;
  logic [35:0] frame_data;

  fft_r22sdf #(.INVERSE(1'b1), .TWIDDLE_FILE(TWIDDLE256_FILE)) transform (
    .clk, .reset,
    .in_valid(stream_valid), .in_first(stream_first), .in_data(stream_data),
    .out_valid(frame_valid), .out_index(frame_index), .out_data(frame_data)
  );

  // write the frame into its slot, tagged when its first point leaves
  logic        write_valid, frame_valid_before;
  logic [1:0]  write_module, active_module;
  logic [3:0]  write_slot, active_slot;
  logic [7:0]  write_address;
  logic [35:0] write_data;

  wire frame_begins = frame_valid && !frame_valid_before;

  always_ff @(posedge clk) begin
    if (frame_begins) begin
      active_module <= pending_module;
      active_slot   <= pending_slot;
    end
    write_module  <= frame_begins ? pending_module : active_module;
    write_slot    <= frame_begins ? pending_slot : active_slot;
    write_address <= frame_index;
    write_data    <= frame_data;
    if (reset) begin
      frame_valid_before <= 1'b0;
      write_valid        <= 1'b0;
    end else begin
      frame_valid_before <= frame_valid;
      write_valid        <= frame_valid;
    end
  end

  // Set each module's state for the next period at slot 5: sample j of hop t is
  // issued in period S_t + j - 7, and hop t reads frame slots t, t - 1, .., t - 7 mod 9.
  logic [3:0][7:0] hop_sample;
  logic [3:0][3:0] frame_slot;
  logic [3:0]      enabled;

  always_ff @(posedge clk) begin
    for (int c = 0; c < LOCAL_MODULES; c++) begin
      logic hop_begins;
      hop_begins = phase == 8'(int'(origin(c)) + FIRST_ISSUE - 1);
      if (slot == 3'd4) begin
        hop_sample[c] <= phase + 8'(1 - int'(origin(c)) - FIRST_ISSUE);
        if (hop_begins)
          frame_slot[c] <= latest_slot[c];
      end
      if (reset)
        enabled[c] <= 1'b0;
      else if (slot == 3'd4 && hop_begins && frames[c] > 5'(WARMUP_FRAMES))
        enabled[c] <= 1'b1;
    end
  end

  synthesis_filter #(.PROTOTYPE_FILE(PROTOTYPE_FILE)) filter (
    .clk, .reset, .slot,
    .hop_sample, .frame_slot, .enabled,
    .write_valid, .write_module, .write_slot, .write_address, .write_data,
    .words
  );

endmodule
