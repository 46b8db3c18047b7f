// Table access arbiter and request sender

module control_table_arbiter #(
  parameter int CLIENTS        = 2,
  parameter int TIMEOUT_CYCLES = 1024,
  parameter int QUIET_CYCLES   = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     dsp_reset_request,
  input  logic                     dsp_ready,
  input  logic [CLIENTS-1:0]       client_request,
  input  logic [CLIENTS-1:0]       client_write,
  input  logic [CLIENTS-1:0][15:0] client_address,
  input  logic [CLIENTS-1:0][31:0] client_data,
  output logic [CLIENTS-1:0]       client_acknowledge,
  output logic [CLIENTS-1:0][31:0] client_read_data,
  output logic [CLIENTS-1:0]       client_error,
  output logic                     table_request,
  output logic                     table_write,
  output logic [15:0]              table_address,
  output logic [31:0]              table_data,
  input  logic                     table_acknowledge,
  input  logic [31:0]              table_read_data
);

  localparam int CLIENT_BITS = CLIENTS > 1 ? $clog2(CLIENTS) : 1;
  localparam int TIMER_BITS  = $clog2(TIMEOUT_CYCLES + 1);

  localparam logic [2:0] REARM   = 3'd0;
  localparam logic [2:0] IDLE    = 3'd1;
  localparam logic [2:0] LOAD    = 3'd2;
  localparam logic [2:0] WAIT    = 3'd3;
  localparam logic [2:0] RELEASE = 3'd4;

  logic [2:0]             state;
  logic [TIMER_BITS-1:0]  timer;
  logic [CLIENT_BITS-1:0] grant;
  logic                   pending_found;
  logic [CLIENT_BITS-1:0] pending;
  logic                   acknowledge_seen;
  logic                   ready_seen;
  logic                   dsp_available;

  control_synchronizer acknowledge_sync (
    .clk (clk), .reset (reset), .data_in (table_acknowledge), .data_out (acknowledge_seen)
  );

  // Ready also resets high, which only delays a refusal by two cycles because
  // no request is raised before the quiet time has passed.
  control_synchronizer #(.RESET_VALUE (1'b1)) ready_sync (
    .clk (clk), .reset (reset), .data_in (dsp_ready), .data_out (ready_seen)
  );

  assign dsp_available = ready_seen && !dsp_reset_request;

  // pick the lowest pending client
  always_comb begin
    pending_found = 1'b0;
    pending       = '0;
    for (int c = CLIENTS - 1; c >= 0; c--)
      if (client_request[c] && !client_acknowledge[c]) begin
        pending_found = 1'b1;
        pending       = CLIENT_BITS'(c);
      end
  end

  // Payload registers keep their value through reset. A request cut short by
  // a reset of this side can still be caught by the receiver, and it must then
  // read the payload that went with it, never a cleared one.
  initial begin
    table_write   = 1'b0;
    table_address = '0;
    table_data    = '0;
  end

  always_ff @(posedge clk)
    if (state == IDLE && pending_found && dsp_available) begin
      table_write   <= client_write[pending];
      table_address <= client_address[pending];
      table_data    <= client_data[pending];
    end

  // Outputs start at their reset values, as after configuration, because a reset that is
  // already high at time zero acts only at the first clock edge in simulation
  initial begin
    table_request      = 1'b0;
    client_acknowledge = '0;
    client_error       = '0;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state              <= REARM;
      timer              <= '0;
      grant              <= '0;
      table_request      <= 1'b0;
      client_acknowledge <= '0;
      client_error       <= '0;
      client_read_data   <= '0;
    end else begin
      // drop each reply once its request falls
      for (int c = 0; c < CLIENTS; c++)
        if (!client_request[c])
          client_acknowledge[c] <= 1'b0;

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

          if (pending_found && !dsp_available) begin
            client_acknowledge[pending] <= 1'b1;
            client_error[pending]       <= 1'b1;
          end
        end

        // refuse at once while the dsp side is in reset
        IDLE:
          if (pending_found) begin
            grant <= pending;
            if (dsp_available)
              state <= LOAD;
            else begin
              client_acknowledge[pending] <= 1'b1;
              client_error[pending]       <= 1'b1;
            end
          end

        LOAD:
          if (dsp_available) begin
            state         <= WAIT;
            timer         <= '0;
            table_request <= 1'b1;
          end else begin
            state                     <= IDLE;
            client_acknowledge[grant] <= 1'b1;
            client_error[grant]       <= 1'b1;
          end

        // Read data settled a dsp cycle before the acknowledge rose and holds
        // while it stays high, so it is sampled here without a synchronizer.
        WAIT:
          if (acknowledge_seen) begin
            state                     <= RELEASE;
            table_request             <= 1'b0;
            client_acknowledge[grant] <= 1'b1;
            client_error[grant]       <= 1'b0;
            client_read_data[grant]   <= table_read_data;
          end else if (!dsp_available || timer == TIMER_BITS'(TIMEOUT_CYCLES - 1)) begin
            state                     <= REARM;
            timer                     <= '0;
            table_request             <= 1'b0;
            client_acknowledge[grant] <= 1'b1;
            client_error[grant]       <= 1'b1;
          end else
            timer <= timer + 1'b1;

        default:
          if (!acknowledge_seen)
            state <= IDLE;
      endcase
    end

endmodule
