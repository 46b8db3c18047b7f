// Analysis real split and bin buffer

module analysis_split #(
  parameter TWIDDLE512_FILE = "rtl/dsp/tables/twiddle512.hex"
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [7:0]  in_index,      // natural index k of Z[k], bit-reversed order
  input  logic [35:0] in_data,
  input  logic        frame_buffer,  // bin buffer of the frame, taken with index 0
  input  logic        bin_buffer,
  input  logic [7:0]  bin_address,
  output logic [35:0] bin_data       // two cycles after bin_buffer and bin_address
);

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int b = 0; b < 8; b++)
      reverse[b] = value[7 - b];
  endfunction

  // A pair is ready when its second member arrives, that is when the partner's
  // position lies behind. Z[0] and Z[128] pair with themselves.
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       upper;
    logic       self;
    logic [7:0] pair;
  } control_t;

  // Icarus takes no member select on an element of an unpacked array of structures,
  // so the stages are a packed array and a reset clears valid through this function.
  function automatic control_t idle(input control_t value);
    idle = value;
    idle.valid = 1'b0;
  endfunction

  wire [7:0] partner  = 8'd0 - in_index;
  wire [7:0] arrival  = reverse(in_index);

  control_t        arriving;
  control_t [11:1] control;
  logic            buffer;
  logic [7:0]      index1, partner1;
  logic [35:0]     data1, data2, data3;

  always_comb begin
    arriving.valid = in_valid && reverse(partner) <= arrival;
    arriving.last  = arrival == 8'd255;
    arriving.upper = in_index > 8'd128;
    arriving.self  = in_index[6:0] == 7'd0;
    arriving.pair  = in_index > 8'd128 ? partner : in_index;
  end

  always_ff @(posedge clk) begin
    if (reset)
      buffer <= 1'b0;
    else if (in_valid && in_index == 8'd0)
      buffer <= frame_buffer;
    control[1] <= reset ? idle(arriving) : arriving;
    for (int s = 2; s <= 11; s++)
      control[s] <= reset ? idle(control[s - 1]) : control[s - 1];
    index1   <= in_index;
    partner1 <= partner;
    data1    <= in_data;
    data2    <= data1;
    data3    <= data2;
  end

  // Store every point and fetch the partner of the arriving one. The partner is
  // never the point being written, except for Z[0] and Z[128], which ignore the
  // word read, so no collision logic is built.
  (* ram_style = "block", no_rw_check *) logic [35:0] spectrum [256];

  logic        write1;
  logic [35:0] stored_word, stored;

  always_ff @(posedge clk) begin
    write1 <= in_valid;
    if (write1)
      spectrum[index1] <= data1;
    stored_word <= spectrum[partner1];
    stored      <= stored_word;
  end

  // order the pair as Z[k] and Z[-k]
  logic [35:0]        other;
  logic signed [17:0] k_re, k_im, m_re, m_im;

  always_comb begin
    other = control[3].self ? data3 : stored;
    {k_im, k_re} = control[3].upper ? other : data3;
    {m_im, m_re} = control[3].upper ? data3 : other;
  end

  // form a = R(Z[k] + conj(Z[-k]), 1) and b = R(Z[k] - conj(Z[-k]), 1)
  logic signed [19:0] a_re4, a_im4, b_re4, b_im4;

  always_ff @(posedge clk) begin
    a_re4 <= 20'(k_re) + 20'(m_re);
    a_im4 <= 20'(k_im) - 20'(m_im);
    b_re4 <= 20'(k_re) - 20'(m_re);
    b_im4 <= 20'(k_im) + 20'(m_im);
  end

  function automatic logic [17:0] halve(input logic signed [19:0] value);
    logic signed [19:0] scaled;
    scaled = (value + 20'sd1) >>> 1;
    if (scaled[19:17] != {3{scaled[17]}})
      return {scaled[19], {17{!scaled[19]}}};
    else
      return scaled[17:0];
  endfunction

  logic [35:0] a5, b5;

  always_ff @(posedge clk) begin
    a5 <= {halve(a_im4), halve(a_re4)};
    b5 <= {halve(b_im4), halve(b_re4)};
  end

  // look up W_512^k, registered on both sides of the table
  (* rom_style = "block" *) logic [35:0] twiddles [256];

  initial $readmemh(TWIDDLE512_FILE, twiddles);

  logic [7:0]  twiddle_address;
  logic [35:0] twiddle_word, twiddle_held, twiddle;

  always_ff @(posedge clk) begin
    twiddle_address <= control[1].pair;
    twiddle_word    <= twiddles[twiddle_address];
    twiddle_held    <= twiddle_word;
    twiddle         <= twiddle_held;
  end

  // t = sat18(R(b W, 16))
  logic [35:0] t11;

  fft_r22sdf_product product_unit (
    .clk, .in_data(b5), .in_twiddle(twiddle), .out_data(t11)
  );

  // carry a alongside the product
  logic [35:0] a_delay [6:11];

  always_ff @(posedge clk) begin
    a_delay[6] <= a5;
    for (int s = 7; s <= 11; s++)
      a_delay[s] <= a_delay[s - 1];
  end

  // X[k] = sat18(a - j t), X[256 - k] = sat18(conj(a + j t))
  function automatic logic [17:0] clamp(input logic signed [19:0] value);
    if (value[19:17] != {3{value[17]}})
      return {value[19], {17{!value[19]}}};
    else
      return value[17:0];
  endfunction

  logic signed [17:0] a_re, a_im, t_re, t_im;

  assign {a_im, a_re} = a_delay[11];
  assign {t_im, t_re} = t11;

  wire [35:0] lower_bin = {clamp(20'(a_im) - 20'(t_re)), clamp(20'(a_re) + 20'(t_im))};
  wire [35:0] upper_bin = {clamp(-(20'(a_im) + 20'(t_re))), clamp(20'(a_re) - 20'(t_im))};

  // write bins 0..127 and 128..255 into separate memories, both in one cycle
  wire [7:0] pair     = control[11].pair;
  wire [6:0] mirrored = 7'(8'd0 - pair);

  logic        low_enable, high_enable;
  logic [7:0]  low_address, high_address;
  logic [35:0] low_data, high_data;

  always_ff @(posedge clk) begin
    low_enable   <= control[11].valid && !pair[7];
    high_enable  <= control[11].valid && pair != 8'd0;
    low_address  <= {buffer, pair[6:0]};
    high_address <= {buffer, mirrored};
    low_data     <= lower_bin;
    high_data    <= pair[7] ? lower_bin : upper_bin;
  end

  // The reader and the writer use different buffers inside the read window, so no
  // collision logic is built.
  (* ram_style = "block", no_rw_check *) logic [35:0] low_bins [256];
  (* ram_style = "block", no_rw_check *) logic [35:0] high_bins [256];

  // The reader's address goes straight to the block RAMs, so bin_data is two cycles late.
  logic [35:0] low_word, high_word, low_held, high_held;
  logic        upper_read, upper_held;

  always_ff @(posedge clk) begin
    if (low_enable)
      low_bins[low_address] <= low_data;
    if (high_enable)
      high_bins[high_address] <= high_data;
    low_word   <= low_bins[{bin_buffer, bin_address[6:0]}];
    high_word  <= high_bins[{bin_buffer, bin_address[6:0]}];
    upper_read <= bin_address[7];
  end

  always_ff @(posedge clk) begin
    low_held   <= low_word;
    high_held  <= high_word;
    upper_held <= upper_read;
  end

  assign bin_data = upper_held ? high_held : low_held;

endmodule
