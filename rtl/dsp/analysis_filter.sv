// Analysis polyphase filter

module analysis_filter #(
  parameter PROTOTYPE_FILE = "rtl/dsp/tables/prototype.hex"
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  read_valid,
  input  logic                  read_first,      // with index 0
  input  logic [7:0]            read_index,      // i, for u[2i] and u[2i + 1]
  input  logic [3:0][1:0][13:0] samples,         // x_f[2i + 512k + parity], four cycles after read_index
  output logic                  out_valid,
  output logic                  out_first,
  output logic [35:0]           out_data         // z[i] = {u[2i + 1], u[2i]}, ten cycles after read_index
);

  // Each copy holds h[0..1023] only. The taps of quarters 2 and 3 are read from it
  // through h[n] = h[2047 - n], so every copy fits one block RAM with two read ports.
  localparam int WORDS = 1024;

  logic [3:0][1:0][9:0]  address;
  logic [3:0][1:0][17:0] words, held, coefficient;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      address[0][p] <= 10'(2 * read_index + p);
      address[1][p] <= 10'(512 + 2 * read_index + p);
      address[2][p] <= 10'(1023 - 2 * read_index - p);
      address[3][p] <= 10'(511 - 2 * read_index - p);
    end

  // Simulation with Verilator gets the full depth, because it stops on a file longer than the array.
`ifdef VERILATOR
  localparam int DEPTH = 2 * WORDS;
`else
  localparam int DEPTH = WORDS;
`endif

  for (genvar k = 0; k < 4; k++) begin : copies
    (* ram_style = "block" *) logic [17:0] cells [DEPTH];

    initial $readmemh(PROTOTYPE_FILE, cells);

    always_ff @(posedge clk)
      for (int p = 0; p < 2; p++) begin
        words[k][p]       <= cells[$clog2(DEPTH)'(address[k][p])];
        held[k][p]        <= words[k][p];
        coefficient[k][p] <= held[k][p];
      end
  end

  // multiply, with the products registered again in the fabric
  logic [3:0][1:0][35:0] product;
  logic [3:0][1:0][31:0] held_product;

  for (genvar k = 0; k < 4; k++) begin : taps
    for (genvar p = 0; p < 2; p++) begin : outputs
      fft_r22sdf_multiplier multiplier (
        .clk, .a(18'(signed'(samples[k][p]))), .b(coefficient[k][p]), .product(product[k][p])
      );

      always_ff @(posedge clk)
        held_product[k][p] <= product[k][p][31:0];
    end
  end

  // add the four taps of each output
  logic [1:0][32:0] low_pair, high_pair;
  logic [1:0][33:0] total;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      low_pair[p]  <= 33'(signed'(held_product[0][p])) + 33'(signed'(held_product[1][p]));
      high_pair[p] <= 33'(signed'(held_product[2][p])) + 33'(signed'(held_product[3][p]));
      total[p]     <= 34'(signed'(low_pair[p])) + 34'(signed'(high_pair[p]));
    end

  // round by 14 bits and saturate
  function automatic logic [17:0] limit(input logic signed [33:0] value);
    logic signed [19:0] rounded;
    rounded = 20'((value + 34'sd8192) >>> 14);
    if (rounded[19:17] != {3{rounded[17]}})
      return {rounded[19], {17{!rounded[19]}}};
    else
      return rounded[17:0];
  endfunction

  always_ff @(posedge clk)
    out_data <= {limit(total[1]), limit(total[0])};

  // delay the frame markers
  logic [9:0] valid_marker, first_marker;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_marker <= '0;
      first_marker <= '0;
    end else begin
      valid_marker <= {valid_marker[8:0], read_valid};
      first_marker <= {first_marker[8:0], read_first};
    end
  end

  assign out_valid = valid_marker[9];
  assign out_first = first_marker[9];

endmodule
