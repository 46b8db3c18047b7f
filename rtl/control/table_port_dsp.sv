// Detector table port, dsp side

module table_port_dsp (
  input  logic        clk_dsp,
  input  logic        dsp_reset,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [15:0] table_request_address,
  input  logic [31:0] table_data,
  output logic        table_acknowledge,
  output logic [31:0] table_acknowledge_data,
  output logic        table_write_strobe,
  output logic        table_read_strobe,
  output logic [15:0] table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data,
  input  logic        table_read_hold
);

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] READ_FIRST  = 3'd1;
  localparam logic [2:0] READ_SECOND = 3'd2;
  localparam logic [2:0] READ_SAMPLE = 3'd3;
  localparam logic [2:0] ANSWER      = 3'd4;
  localparam logic [2:0] HOLD        = 3'd5;
  localparam logic [2:0] READ_WAIT   = 3'd6;

  logic [2:0] state;
  logic       request_seen;
  logic       armed;

  // The synchronizer resets high so that only a low level really seen on the
  // request arms the port.
  control_synchronizer #(.RESET_VALUE (1'b1)) request_sync (
    .clk (clk_dsp), .reset (dsp_reset), .data_in (table_request), .data_out (request_seen)
  );

  // Read data keeps its value through a reset. A reset can cut the
  // acknowledge short after the other side has already caught it, and the
  // data must still be the value read.
  initial table_acknowledge_data = '0;

  always_ff @(posedge clk_dsp)
    if (state == READ_SAMPLE)
      table_acknowledge_data <= table_read_data;

  // Outputs start at their reset values, as after configuration, because a reset that is
  // already high at time zero acts only at the first clock edge in simulation
  initial begin
    table_acknowledge  = 1'b0;
    table_write_strobe = 1'b0;
    table_read_strobe  = 1'b0;
  end

  // Reset on the clock edge, so a write in flight at a dsp reset is strobed whole or not at all
  always_ff @(posedge clk_dsp)
    if (dsp_reset) begin
      state                  <= IDLE;
      armed                  <= 1'b0;
      table_acknowledge      <= 1'b0;
      table_write_strobe     <= 1'b0;
      table_read_strobe      <= 1'b0;
      table_address          <= '0;
      table_write_data       <= '0;
    end else begin
      table_write_strobe <= 1'b0;
      table_read_strobe  <= 1'b0;

      // arm on a low request
      if (!request_seen)
        armed <= 1'b1;

      case (state)
        // The payload was set up a cycle before the request and has settled
        // through the request synchronizer, so it is sampled directly.
        IDLE:
          if (armed && request_seen) begin
            table_address    <= table_request_address;
            table_write_data <= table_data;
            if (table_write) begin
              table_write_strobe <= 1'b1;
              state              <= ANSWER;
            end else if (table_read_hold) begin
              state <= READ_WAIT;
            end else begin
              table_read_strobe <= 1'b1;
              state             <= READ_FIRST;
            end
          end

        // wait for queued table writes
        READ_WAIT:
          if (!table_read_hold) begin
            table_read_strobe <= 1'b1;
            state             <= READ_FIRST;
          end

        // wait two cycles for the read data
        READ_FIRST:
          state <= READ_SECOND;

        READ_SECOND:
          state <= READ_SAMPLE;

        READ_SAMPLE:
          state <= ANSWER;

        // set the data a cycle ahead of the acknowledge
        ANSWER: begin
          state             <= HOLD;
          table_acknowledge <= 1'b1;
        end

        default:
          if (!request_seen) begin
            state             <= IDLE;
            table_acknowledge <= 1'b0;
          end
      endcase
    end

endmodule
