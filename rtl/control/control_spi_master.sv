// SPI write master

module control_spi_master #(
  parameter int FRAME_BITS  = 24,
  parameter int HALF_PERIOD = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  input  logic [FRAME_BITS-1:0] frame,
  output logic                  busy,
  output logic                  csb,
  output logic                  sclk,
  output logic                  data_out,
  output logic                  data_enable
);

  localparam int TICK_BITS = $clog2(HALF_PERIOD + 1);
  localparam int BIT_BITS  = $clog2(FRAME_BITS + 1);

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] CLOCK_LOW  = 3'd1;
  localparam logic [2:0] CLOCK_HIGH = 3'd2;
  localparam logic [2:0] TRAIL      = 3'd3;
  localparam logic [2:0] GAP        = 3'd4;

  logic [2:0]            state;
  logic [TICK_BITS-1:0]  tick;
  logic [BIT_BITS-1:0]   bits_left;
  logic [FRAME_BITS-1:0] shift;
  logic                  half_done;

  assign half_done = tick == TICK_BITS'(HALF_PERIOD - 1);

  // Keep busy in a flop of its own, set and cleared with the state. The start sequencer
  // decodes it into its step enables across the die from the SPI pins.

  // Outputs start at their reset values, as after configuration, because a reset that is
  // already high at time zero acts only at the first clock edge in simulation
  initial begin
    state       = IDLE;
    busy        = 1'b0;
    csb         = 1'b1;
    sclk        = 1'b0;
    data_out    = 1'b0;
    data_enable = 1'b0;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state       <= IDLE;
      busy        <= 1'b0;
      tick        <= '0;
      bits_left   <= '0;
      shift       <= '0;
      csb         <= 1'b1;
      sclk        <= 1'b0;
      data_out    <= 1'b0;
      data_enable <= 1'b0;
    end else begin
      tick <= (state == IDLE || half_done) ? '0 : tick + 1'b1;

      case (state)
        // select the device and present the first bit
        IDLE:
          if (start) begin
            state       <= CLOCK_LOW;
            busy        <= 1'b1;
            shift       <= frame;
            bits_left   <= BIT_BITS'(FRAME_BITS);
            csb         <= 1'b0;
            data_out    <= frame[FRAME_BITS-1];
            data_enable <= 1'b1;
          end

        CLOCK_LOW:
          if (half_done) begin
            state <= CLOCK_HIGH;
            sclk  <= 1'b1;
          end

        // change data on the falling edge
        CLOCK_HIGH:
          if (half_done) begin
            sclk      <= 1'b0;
            bits_left <= bits_left - 1'b1;
            if (bits_left == BIT_BITS'(1))
              state <= TRAIL;
            else begin
              state    <= CLOCK_LOW;
              shift    <= shift << 1;
              data_out <= shift[FRAME_BITS-2];
            end
          end

        TRAIL:
          if (half_done) begin
            state       <= GAP;
            csb         <= 1'b1;
            data_out    <= 1'b0;
            data_enable <= 1'b0;
          end

        GAP:
          if (half_done) begin
            state <= IDLE;
            busy  <= 1'b0;
          end

        default: begin
          state <= IDLE;
          busy  <= 1'b0;
        end
      endcase
    end

`ifndef SYNTHESIS
  // check the busy flag against the state
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk)
    if (!reset && busy != (state != IDLE))
      $error("control_spi_master: busy flag disagrees with the state");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
