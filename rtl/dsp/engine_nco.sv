// Engine NCO lookup

module engine_nco #(
  parameter TABLE = "rtl/dsp/tables/nco.hex"
) (
  input  logic               clk,
  input  logic [11:0]        index,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine
);

  // Only the first quarter of the cosine column is kept (COS[0..1023]).
  // The other quadrants follow from COS[i] = SIN[1024 - i] and sign changes,
  // which the table generator's rounding preserves. The result appears four
  // cycles after index.

  // Simulation holds all 4096 words, because simulators reject or warn
  // about a table file longer than its array. Synthesis holds the first
  // 1024 words in one EBR.
`ifdef SYNTHESIS
  logic [35:0] quarter [1024];
`else
  logic [35:0] quarter [4096];
`endif

  initial $readmemh(TABLE, quarter, 0, 1023);

  logic [9:0]         near_address, far_address;
  logic [1:0]         quadrant, quadrant_1, quadrant_2;
  logic               far_zero, far_zero_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        near_word, far_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] near, far;

  // address both ports
  always_ff @(posedge clk) begin
    near_address <= index[9:0];
    far_address  <= -index[9:0];
    far_zero     <= index[9:0] == 10'd0;
    quadrant     <= index[11:10];
  end

  // read quarter wave
  always_ff @(posedge clk) begin
    near_word  <= quarter[12'(near_address)];
    far_word   <= quarter[12'(far_address)];
    quadrant_1 <= quadrant;
    far_zero_1 <= far_zero;
  end

  // register ROM outputs
  always_ff @(posedge clk) begin
    near       <= near_word[17:0];
    far        <= far_zero_1 ? 18'sd0 : far_word[17:0];
    quadrant_2 <= quadrant_1;
  end

  // unfold quadrant
  always_ff @(posedge clk)
    case (quadrant_2)
      2'd0:    begin cosine <= near;  sine <= far;   end
      2'd1:    begin cosine <= -far;  sine <= near;  end
      2'd2:    begin cosine <= -near; sine <= -far;  end
      default: begin cosine <= far;   sine <= -near; end
    endcase

endmodule
