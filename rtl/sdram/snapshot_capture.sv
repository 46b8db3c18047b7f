// Snapshot sample packer

module snapshot_capture (
  input  logic             clk_dsp,
  input  logic             dsp_reset,
  input  logic             sample_valid,
  input  logic [7:0][13:0] samples,
  input  logic             frame_start,
  input  logic [47:0]      frame_count,

  // capture handshake from the sdram side, settings stable while the enable is high
  input  logic             capture_enable,
  input  logic [7:0]       capture_modules,
  input  logic [15:0]      capture_pages,
  output logic             capture_acknowledge,

  // capture FIFO write side
  output logic             write_enable,
  output logic [33:0]      write_data,
  output logic             write_commit,
  output logic             write_abort,
  input  logic [10:0]      write_free,
  input  logic             write_open
);

  localparam logic [1:0] WORD_DATA       = 2'd0;
  localparam logic [1:0] WORD_FRAME_LOW  = 2'd1;
  localparam logic [1:0] WORD_FRAME_HIGH = 2'd2;
  localparam logic [1:0] WORD_END        = 2'd3;

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] WAIT_FRAME = 3'd1;
  localparam logic [2:0] FRAME_HIGH = 3'd2;
  localparam logic [2:0] CAPTURE    = 3'd3;
  localparam logic [2:0] END_MARK   = 3'd4;
  localparam logic [2:0] FINISH     = 3'd5;

  // A word decided now reaches the FIFO two cycles later, so keep room for those in flight
  localparam logic [10:0] WRITE_MARGIN = 11'd4;
  localparam logic [10:0] FIFO_EMPTY   = 11'd1024;

  logic             enable_seen;
  logic             enable_armed;
  logic [2:0]       state;
  logic [7:0]       modules;
  logic [15:0]      pages;
  logic [15:0]      pages_done;
  logic [8:0]       page_word;
  logic [15:0]      frame_high;
  logic             lost;

  logic [7:0][13:0] held;
  logic [7:0]       remaining;
  logic [15:0]      low_half;
  logic             half_full;

  logic [2:0]       next_module;
  logic [13:0]      picked;
  logic             picked_valid;
  logic [15:0]      next_sample;
  logic             word_ready;
  logic             last_word;
  logic             stop_now;

  control_synchronizer #(.RESET_VALUE (1'b1)) enable_sync (
    .clk (clk_dsp), .reset (dsp_reset), .data_in (capture_enable), .data_out (enable_seen)
  );

  // Take the lowest module still waiting in this sample period. One module is taken per
  // cycle, so a sample period must last at least four dsp cycles. It lasts six.
  always_comb begin
    next_module = '0;
    for (int m = 7; m >= 0; m--)
      if (remaining[m])
        next_module = 3'(m);
  end

  assign next_sample = {{2{picked[13]}}, picked};
  assign word_ready  = picked_valid && half_full;
  assign last_word   = page_word == 9'd511;
  assign stop_now    = !enable_seen && page_word == '0;

  // Pack, commit and mark the capture
  always_ff @(posedge clk_dsp or posedge dsp_reset)
    if (dsp_reset) begin
      state               <= IDLE;
      enable_armed        <= 1'b0;
      capture_acknowledge <= 1'b0;
      modules             <= '0;
      pages               <= '0;
      pages_done          <= '0;
      page_word           <= '0;
      frame_high          <= '0;
      lost                <= 1'b0;
      held                <= '0;
      remaining           <= '0;
      picked              <= '0;
      picked_valid        <= 1'b0;
      low_half            <= '0;
      half_full           <= 1'b0;
      write_enable        <= 1'b0;
      write_data          <= '0;
      write_commit        <= 1'b0;
      write_abort         <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      write_commit <= 1'b0;
      write_abort  <= 1'b0;

      // arm on a low enable
      if (!enable_seen)
        enable_armed <= 1'b1;

      case (state)
        // The abort clears a frame that a flush of the FIFO left open, whose commit the
        // FIFO would otherwise discard together with the next header.
        IDLE:
          if (enable_armed && enable_seen && write_open) begin
            state               <= WAIT_FRAME;
            write_abort         <= 1'b1;
            capture_acknowledge <= 1'b1;
            modules             <= capture_modules;
            pages               <= capture_pages;
            pages_done          <= '0;
            page_word           <= '0;
            lost                <= 1'b0;
            remaining           <= '0;
            picked_valid        <= 1'b0;
            half_full           <= 1'b0;
          end

        // Start at the first module-0 frame. Its frame_start comes at slot 1 and sample_valid
        // at slot 5, so no sample arrives in this cycle or the next.
        WAIT_FRAME:
          if (!enable_seen || !write_open)
            state <= FINISH;
          else if (frame_start) begin
            state        <= FRAME_HIGH;
            write_enable <= 1'b1;
            write_data   <= {WORD_FRAME_LOW, frame_count[31:0]};
            frame_high   <= frame_count[47:32];
          end

        FRAME_HIGH: begin
          state        <= CAPTURE;
          write_enable <= 1'b1;
          write_commit <= 1'b1;
          write_data   <= {WORD_FRAME_HIGH, 16'd0, frame_high};
        end

        // Pair the samples of each period in module order. A page becomes visible to the
        // sdram side only when its last word is committed, so a burst never runs dry.
        CAPTURE:
          if (!write_open) begin
            state       <= FINISH;
            write_abort <= 1'b1;
          end
          else if (stop_now)
            state <= END_MARK;
          else begin
            // Register the picked sample, because the module multiplexer and the word
            // register were placed far apart (9.36 ns on the dsp clock).
            picked_valid <= remaining != '0;
            if (remaining != '0) begin
              remaining[next_module] <= 1'b0;
              picked                 <= held[next_module];
            end

            if (picked_valid) begin
              half_full <= !half_full;
              if (!half_full)
                low_half <= next_sample;
            end

            if (sample_valid) begin
              held      <= samples;
              remaining <= modules;
            end

            if (word_ready) begin
              if (write_free < WRITE_MARGIN) begin
                state       <= END_MARK;
                lost        <= 1'b1;
                write_abort <= 1'b1;
              end else begin
                write_enable <= 1'b1;
                write_commit <= last_word;
                write_data   <= {WORD_DATA, next_sample, low_half};
                page_word    <= page_word + 1'b1;
                if (last_word) begin
                  pages_done <= pages_done + 1'b1;
                  if (pages_done + 1'b1 == pages || !enable_seen)
                    state <= END_MARK;
                end
              end
            end
          end

        END_MARK:
          if (!write_open)
            state <= FINISH;
          else if (write_free >= WRITE_MARGIN) begin
            state        <= FINISH;
            write_enable <= 1'b1;
            write_commit <= 1'b1;
            write_data   <= {WORD_END, 31'd0, lost};
          end

        // Drop the acknowledge only after the sdram side has read every word, so it has
        // seen the end marker before it can raise the enable again.
        default:
          if (!enable_seen && (write_free == FIFO_EMPTY || !write_open)) begin
            state               <= IDLE;
            capture_acknowledge <= 1'b0;
          end
      endcase
    end

endmodule
