// Snapshot register port, eth side

module snapshot_port #(
  parameter int QUIET_CYCLES = 16
) (
  input  logic        clk_eth,
  input  logic        eth_reset,
  input  logic        eth_power_up_reset,

  // four-phase port from the register bridge
  input  logic        snapshot_request,
  input  logic        snapshot_write,
  input  logic        snapshot_block,
  input  logic [23:0] snapshot_address,
  input  logic [31:0] snapshot_data,
  input  logic [8:0]  snapshot_count,
  output logic        snapshot_acknowledge,
  output logic [2:0]  snapshot_status,
  output logic [31:0] snapshot_read_data,

  // four-phase port to the sdram side
  output logic        port_request,
  output logic        port_write,
  output logic        port_block,
  output logic [23:0] port_address,
  output logic [31:0] port_data,
  output logic [8:0]  port_count,
  output logic [7:0]  port_modules,
  output logic [15:0] port_pages,
  input  logic        port_acknowledge,
  input  logic [2:0]  port_status,
  input  logic [31:0] port_read_data,
  input  logic        port_ready
);

  localparam logic [2:0] STATUS_DONE      = 3'd0;
  localparam logic [2:0] STATUS_IN_RESET  = 3'd1;
  localparam logic [2:0] STATUS_READ_ONLY = 3'd2;

  localparam logic [2:0] REARM  = 3'd0;
  localparam logic [2:0] IDLE   = 3'd1;
  localparam logic [2:0] SEND   = 3'd2;
  localparam logic [2:0] WAIT   = 3'd3;
  localparam logic [2:0] ANSWER = 3'd4;
  localparam logic [2:0] CHECK  = 3'd5;

  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  logic [2:0]            state;
  logic [QUIET_BITS-1:0] quiet;
  logic                  acknowledge_seen;
  logic                  ready_seen;
  logic [7:0]            module_select;
  logic [15:0]           length;

  logic                  pending;
  logic                  local_access;
  logic                  read_only;
  logic [3:0]            select_count;
  logic                  checked_local;
  logic                  checked_read_only;
  logic                  checked_select;
  logic                  checked_length;
  logic                  select_ok;
  logic                  length_zero;
  logic                  length_over;

  control_synchronizer #(.RESET_VALUE (1'b1)) acknowledge_sync (
    .clk (clk_eth), .reset (eth_reset), .data_in (port_acknowledge), .data_out (acknowledge_seen)
  );

  control_synchronizer ready_sync (
    .clk (clk_eth), .reset (eth_reset), .data_in (port_ready), .data_out (ready_seen)
  );

  assign pending = snapshot_request && !snapshot_acknowledge;

  // The settings live here and are answered at once. Command writes, status reads and
  // block reads go to the sdram side.
  assign local_access = !snapshot_block && (snapshot_address > 24'd6 ||
                        snapshot_address == 24'd1 || snapshot_address == 24'd2 ||
                        (snapshot_address == 24'd0 && !snapshot_write));
  assign read_only    = !snapshot_block && snapshot_write &&
                        snapshot_address >= 24'd3 && snapshot_address <= 24'd6;

  always_comb begin
    select_count = '0;
    for (int m = 0; m < 8; m++)
      select_count = select_count + 4'(snapshot_data[m]);
  end

  // Decode the payload a cycle before it is used. The address arrives from the bridge
  // across the die, and the comparisons are carry chains.
  always_ff @(posedge clk_eth) begin
    checked_local     <= local_access;
    checked_read_only <= read_only;
    checked_select    <= snapshot_address == 24'd1;
    checked_length    <= snapshot_address == 24'd2;
    select_ok         <= select_count >= 4'd1 && select_count <= 4'd4;
    length_zero       <= snapshot_data[15:0] == '0;
    length_over       <= snapshot_data[15:0] > 16'h8000;
  end

  // Payload registers keep their value through a reset, so a request cut short here
  // still carries the payload it was raised with.
  initial begin
    port_write   = 1'b0;
    port_block   = 1'b0;
    port_address = '0;
    port_data    = '0;
    port_count   = '0;
    port_modules = '0;
    port_pages   = '0;
  end

  always_ff @(posedge clk_eth)
    if (state == IDLE && pending && !eth_reset) begin
      port_write   <= snapshot_write;
      port_block   <= snapshot_block;
      port_address <= snapshot_address;
      port_data    <= snapshot_data;
      port_count   <= snapshot_count;
      port_modules <= module_select;
      port_pages   <= length;
    end

  // Module select and length are kept through eth resets. A write is taken only outside an
  // eth reset, because the state behind it is cleared asynchronously.
  logic settings_write;

  assign settings_write = state == CHECK && !eth_reset && ready_seen && !checked_read_only
                          && checked_local && snapshot_write;

  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      module_select <= 8'h01;
      length        <= 16'h8000;
    end else if (settings_write) begin
      if (checked_select) begin
        if (select_ok)
          module_select <= snapshot_data[7:0];
      end else if (checked_length) begin
        if (length_zero)
          length <= 16'd1;
        else if (length_over)
          length <= 16'h8000;
        else
          length <= snapshot_data[15:0];
      end
    end

  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      state                <= REARM;
      quiet                <= '0;
      port_request         <= 1'b0;
      snapshot_acknowledge <= 1'b0;
      snapshot_status      <= STATUS_DONE;
      snapshot_read_data   <= '0;
    end else begin
      if (!snapshot_request)
        snapshot_acknowledge <= 1'b0;

      case (state)
        // wait until the sdram side has dropped its acknowledge for a while
        REARM: begin
          if (acknowledge_seen)
            quiet <= '0;
          else if (quiet == QUIET_BITS'(QUIET_CYCLES - 1)) begin
            quiet <= '0;
            state <= IDLE;
          end else
            quiet <= quiet + 1'b1;

          if (pending && !ready_seen) begin
            snapshot_acknowledge <= 1'b1;
            snapshot_status      <= STATUS_IN_RESET;
            snapshot_read_data   <= '0;
          end
        end

        IDLE:
          if (pending)
            state <= CHECK;

        CHECK: begin
          state              <= IDLE;
          snapshot_read_data <= '0;
          snapshot_status    <= STATUS_DONE;
          if (!ready_seen) begin
            snapshot_acknowledge <= 1'b1;
            snapshot_status      <= STATUS_IN_RESET;
          end else if (checked_read_only) begin
            snapshot_acknowledge <= 1'b1;
            snapshot_status      <= STATUS_READ_ONLY;
          end else if (checked_local) begin
            snapshot_acknowledge <= 1'b1;
            if (checked_select && !snapshot_write)
              snapshot_read_data <= {24'd0, module_select};
            else if (checked_length && !snapshot_write)
              snapshot_read_data <= {16'd0, length};
          end else
            state <= SEND;
        end

        // raise the request a cycle after the payload
        SEND:
          if (!ready_seen) begin
            state                <= REARM;
            snapshot_acknowledge <= 1'b1;
            snapshot_status      <= STATUS_IN_RESET;
          end else begin
            state        <= WAIT;
            port_request <= 1'b1;
          end

        // Status and read data settled an sdram cycle before the acknowledge rose and hold
        // while it stays high, so they are taken here without a synchronizer.
        WAIT:
          if (acknowledge_seen) begin
            state                <= ANSWER;
            port_request         <= 1'b0;
            snapshot_acknowledge <= 1'b1;
            snapshot_status      <= port_status;
            snapshot_read_data   <= port_read_data;
          end else if (!ready_seen) begin
            state                <= REARM;
            port_request         <= 1'b0;
            snapshot_acknowledge <= 1'b1;
            snapshot_status      <= STATUS_IN_RESET;
          end

        default:
          if (!acknowledge_seen)
            state <= IDLE;
      endcase
    end

`ifndef SYNTHESIS
  // check that the decoded payload is the one still offered
  always @(posedge clk_eth)
    if (state == CHECK
        && (checked_local != local_access || checked_read_only != read_only
            || checked_select != (snapshot_address == 24'd1) || checked_length != (snapshot_address == 24'd2)
            || select_ok != (select_count >= 4'd1 && select_count <= 4'd4)
            || length_zero != (snapshot_data[15:0] == '0) || length_over != (snapshot_data[15:0] > 16'h8000)))
      $error("snapshot_port: payload changed under its decode");
`endif

endmodule
