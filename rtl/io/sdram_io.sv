// SDRAM pin registers

module sdram_io (
  input  logic        clk,
  input  logic        reset,
  input  logic        command_cke,
  input  logic        command_cs_n,
  input  logic        command_ras_n,
  input  logic        command_cas_n,
  input  logic        command_we_n,
  input  logic [1:0]  command_ba,
  input  logic [12:0] command_a,
  input  logic        command_dqm,
  input  logic [31:0] command_dq,
  input  logic        command_dq_enable,
  output logic [31:0] pin_dq,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_enable,
  input  logic [31:0] sdram_dq_in
);

  // Command, address and data registers are placed in the I/O cells, the same way as the
  // DAC buses. Input and output registers of one DQ pin share the cell's clock and reset,
  // so both take the sdram reset and neither has a clock enable. Every register here resets
  // on the clock edge (synchronous LSR), so that a reset never moves a pin between edges.
  initial begin
    sdram_cke       = 1'b0;
    sdram_cs_n      = 1'b1;
    sdram_ras_n     = 1'b1;
    sdram_cas_n     = 1'b1;
    sdram_we_n      = 1'b1;
    sdram_ba        = '0;
    sdram_a         = '0;
    sdram_dq_out    = '0;
    pin_dq          = '0;
    sdram_dqm       = '1;
    sdram_dq_enable = 1'b0;
  end

  (* syn_useioff, ioff_dir = "output" *)
  always_ff @(posedge clk)
    if (reset) begin
      sdram_cke   <= 1'b0;
      sdram_cs_n  <= 1'b1;
      sdram_ras_n <= 1'b1;
      sdram_cas_n <= 1'b1;
      sdram_we_n  <= 1'b1;
      sdram_ba    <= '0;
      sdram_a     <= '0;
    end else begin
      sdram_cke   <= command_cke;
      sdram_cs_n  <= command_cs_n;
      sdram_ras_n <= command_ras_n;
      sdram_cas_n <= command_cas_n;
      sdram_we_n  <= command_we_n;
      sdram_ba    <= command_ba;
      sdram_a     <= command_a;
    end

  (* syn_useioff, ioff_dir = "output" *)
  always_ff @(posedge clk)
    if (reset)
      sdram_dq_out <= '0;
    else
      sdram_dq_out <= command_dq;

  (* syn_useioff, ioff_dir = "input" *)
  always_ff @(posedge clk)
    if (reset)
      pin_dq <= '0;
    else
      pin_dq <= sdram_dq_in;

  // The top level drives all 32 DQ buffers from one enable and the four DQM pins carry one
  // value, which Yosys keeps as a single flop, so these two stay in the fabric. DQM changes
  // only when initialization ends. The enable rises with the write command, and its longer
  // path to the pins is counted in the pin timing budget.
  always_ff @(posedge clk)
    if (reset) begin
      sdram_dqm       <= '1;
      sdram_dq_enable <= 1'b0;
    end else begin
      sdram_dqm       <= {4{command_dqm}};
      sdram_dq_enable <= command_dq_enable;
    end

endmodule
