// Table access request sender

module control_table_arbiter #(
  parameter int TIMEOUT_CYCLES = 1024,
  parameter int QUIET_CYCLES   = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        dsp_reset_request,
  input  logic        dsp_ready,
  input  logic        client_request,
  input  logic        client_write,
  input  logic [15:0] client_address,
  input  logic [31:0] client_data,
  output logic        client_acknowledge,
  output logic [31:0] client_read_data,
  output logic        client_error,
  output logic        table_request,
  output logic        table_write,
  output logic [15:0] table_address,
  output logic [31:0] table_data,
  input  logic        table_acknowledge,
  input  logic [31:0] table_read_data
);

  localparam int TIMER_BITS = $clog2(TIMEOUT_CYCLES + 1);

  localparam logic [2:0] REARM   = 3'd0;
  localparam logic [2:0] IDLE    = 3'd1;
  localparam logic [2:0] LOAD    = 3'd2;
  localparam logic [2:0] WAIT    = 3'd3;
  localparam logic [2:0] RELEASE = 3'd4;

  logic [2:0]            state;
  logic [TIMER_BITS-1:0] timer;
  logic                  pending;
  logic                  acknowledge_seen;
  logic                  ready_seen;
  logic                  dsp_available;

  control_synchronizer acknowledge_sync (
    .clk (clk), .reset (reset), .data_in (table_acknowledge), .data_out (acknowledge_seen)
  );

  // Ready also resets high, which only delays a refusal by two cycles because
  // no request is raised before the quiet time has passed.
  control_synchronizer #(.RESET_VALUE (1'b1)) ready_sync (
    .clk (clk), .reset (reset), .data_in (dsp_ready), .data_out (ready_seen)
  );

  assign dsp_available = ready_seen && !dsp_reset_request;

  // a request not yet answered
  assign pending = client_request && !client_acknowledge;

  // Payload registers keep their value through reset. A request cut short by
  // a reset of this side can still be caught by the receiver, and it must then
  // read the payload that went with it, never a cleared one.
  initial begin
    table_write   = 1'b0;
    table_address = '0;
    table_data    = '0;
  end

  always_ff @(posedge clk)
    if (state == IDLE && pending && dsp_available) begin
      table_write   <= client_write;
      table_address <= client_address;
      table_data    <= client_data;
    end

  // Outputs start at their reset values, as after configuration, because a reset that is
  // already high at time zero acts only at the first clock edge in simulation
  initial begin
    table_request      = 1'b0;
    client_acknowledge = 1'b0;
    client_error       = 1'b0;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state              <= REARM;
      timer              <= '0;
      table_request      <= 1'b0;
      client_acknowledge <= 1'b0;
      client_error       <= 1'b0;
      client_read_data   <= '0;
    end else begin
      // drop the reply once the request falls
      if (!client_request)
        client_acknowledge <= 1'b0;

      case (state)
        // The receiver's acknowledge must stay low for a quiet time, long
        // enough for it to answer a request cut short by a reset here.
        REARM: begin
          if (acknowledge_seen)
            timer <= '0;
          else if (timer == TIMER_BITS'(QUIET_CYCLES - 1)) begin
            state <= IDLE;
            timer <= '0;
          end else
            timer <= timer + 1'b1;

          if (pending && !dsp_available) begin
            client_acknowledge <= 1'b1;
            client_error       <= 1'b1;
          end
        end

        // refuse at once while the dsp side is in reset
        IDLE:
          if (pending) begin
            if (dsp_available)
              state <= LOAD;
            else begin
              client_acknowledge <= 1'b1;
              client_error       <= 1'b1;
            end
          end

        LOAD:
          if (dsp_available) begin
            state         <= WAIT;
            timer         <= '0;
            table_request <= 1'b1;
          end else begin
            state              <= IDLE;
            client_acknowledge <= 1'b1;
            client_error       <= 1'b1;
          end

        // Read data settled a dsp cycle before the acknowledge rose and holds
        // while it stays high, so it is sampled here without a synchronizer.
        WAIT:
          if (acknowledge_seen) begin
            state              <= RELEASE;
            table_request      <= 1'b0;
            client_acknowledge <= 1'b1;
            client_error       <= 1'b0;
            client_read_data   <= table_read_data;
          end else if (!dsp_available || timer == TIMER_BITS'(TIMEOUT_CYCLES - 1)) begin
            state              <= REARM;
            timer              <= '0;
            table_request      <= 1'b0;
            client_acknowledge <= 1'b1;
            client_error       <= 1'b1;
          end else
            timer <= timer + 1'b1;

        default:
          if (!acknowledge_seen)
            state <= IDLE;
      endcase
    end

endmodule
