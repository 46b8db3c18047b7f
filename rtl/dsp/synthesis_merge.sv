// Synthesis merge stage

module synthesis_merge #(
  parameter TWIDDLE_FILE = "rtl/dsp/tables/twiddle512.hex"
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        pair_valid,
  input  logic [7:0]  pair_index,
  input  logic [35:0] pair_low,      // Y[k]
  input  logic [35:0] pair_high,     // Y[256 - k]

  output logic        stream_valid,
  output logic        stream_first,
  output logic [35:0] stream_data    // Zs[0..255] in natural order, {im, re}
);

  // Each pair (k, 256 - k) gives Zs[k] and Zs[256 - k] from one complex product,
  // because q[256 - k] and conj(W[256 - k]) are q[k] and -W[k] up to the rounding
  // bit of q. Zs[k] streams out at once and Zs[256 - k] waits in the reverse store.
  // The store and the conj(W_512^k) table share one block RAM: the table fills the
  // upper half and is read while pairs arrive, the store is read after them, at the
  // earliest two cycles after a write, so no collision logic is needed.
  (* ram_style = "block", no_rw_check *) logic [35:0] cells [512];

  initial $readmemh(TWIDDLE_FILE, cells, 256, 511);

  function automatic logic [17:0] limit(input logic signed [23:0] value);
    if (value[23:17] != {7{value[23]}})
      return {value[23], {17{!value[23]}}};
    else
      return value[17:0];
  endfunction

  // form Y[k] + conj(Y[256 - k]) and Y[k] - conj(Y[256 - k])
  logic signed [17:0] low_re, low_im, high_re, high_im;

  assign {low_im, low_re}   = pair_low;
  assign {high_im, high_re} = pair_high;

  logic signed [18:0] sum_re, sum_im, difference_re, difference_im;

  always_ff @(posedge clk) begin
    sum_re        <= 19'(low_re) + 19'(high_re);
    sum_im        <= 19'(low_im) - 19'(high_im);
    difference_re <= 19'(low_re) - 19'(high_re);
    difference_im <= 19'(low_im) + 19'(high_im);
  end

  // Halve with rounding: p, q, and the mirror's p.im. Note that p.im, q.re and the
  // mirror's p.im reach +131,072 when the two bins sit at opposite full scale, so
  // they keep 19 bits.
  logic signed [17:0] p_re, q_im;
  logic signed [18:0] p_im, mirror_p_im, q_re;
  logic               odd;

  always_ff @(posedge clk) begin
    p_re        <= 18'((20'(sum_re) + 20'sd1) >>> 1);
    p_im        <= 19'((20'(sum_im) + 20'sd1) >>> 1);
    mirror_p_im <= 19'((20'sd1 - 20'(sum_im)) >>> 1);
    q_re        <= 19'((20'(difference_re) + 20'sd1) >>> 1);
    q_im        <= 18'((20'(difference_im) + 20'sd1) >>> 1);
    odd         <= difference_re[0];
  end

  // add the data operands of k1 = c (a + b)
  logic signed [18:0] q_sum, a;
  logic signed [17:0] b;

  always_ff @(posedge clk) begin
    q_sum <= q_re + 19'(q_im);
    a     <= q_re;
    b     <= q_im;
  end

  // read conj(W_512^k) = c + js, registered on both sides
  logic [8:0]  read_address;
  logic [35:0] word, word_q;
  logic [7:0]  position;
  logic        streaming;

  always_ff @(posedge clk) begin
    if (streaming && position > 8'd128)
      read_address <= {2'b00, 7'(9'd256 - 9'(position))};
    else
      read_address <= {1'b1, pair_index};
    word   <= cells[read_address];
    word_q <= word;
  end

  wire signed [17:0] c = word_q[17:0];
  wire signed [17:0] s = -word_q[35:18];

  // Multiply in the blocks. The 19-bit operands a + b and a go in as their upper
  // 18 bits, and the dropped bit adds the factor once more.
  logic signed [35:0] product1, product2, product3;

  synthesis_multiplier multiplier1 (.clk, .a(q_sum[18:1]), .b(c), .product(product1));
  synthesis_multiplier multiplier2 (.clk, .a(b), .b(18'(c + s)), .product(product2));
  synthesis_multiplier multiplier3 (.clk, .a(a[18:1]), .b(18'(s - c)), .product(product3));

  // carry the dropped bits, the rounding half and the twiddle alongside
  logic signed [37:0] carry_round, carry_late;
  logic signed [18:0] carry3_term, carry3_round, carry3_late;
  logic signed [17:0] carry_term, cosine, sine;

  always_ff @(posedge clk) begin
    carry_term   <= q_sum[0] ? c : 18'sd0;
    carry3_term  <= a[0] ? 19'(s) - 19'(c) : 19'sd0;
    cosine       <= c;
    sine         <= s;
    carry_round  <= 38'(carry_term) + 38'sd32768;
    carry3_round <= carry3_term;
    carry_late   <= carry_round;
    carry3_late  <= carry3_round;
  end

  // combine: re = k1 - b (c + s), im = k1 + a (s - c), with the rounding half
  logic signed [35:0] held1, held2, held3;
  logic signed [37:0] shared, late2, late3, full_re, full_im;

  always_ff @(posedge clk) begin
    held1   <= product1;
    held2   <= product2;
    held3   <= product3;
    shared  <= (38'(held1) <<< 1) + carry_late;
    late2   <= 38'(held2);
    late3   <= (38'(held3) <<< 1) + 38'(carry3_late);
    full_re <= shared - late2;
    full_im <= shared + late3;
  end

  // carry the scalars to where they are used
  logic signed [17:0] cosine_line [3], sine_line [3];
  logic               odd_line [5];
  logic signed [17:0] p_re_line [8];
  logic signed [18:0] p_im_line [7], mirror_line [8];

  always_ff @(posedge clk) begin
    cosine_line[0] <= cosine;
    sine_line[0]   <= sine;
    odd_line[0]    <= odd;
    p_re_line[0]   <= p_re;
    p_im_line[0]   <= p_im;
    mirror_line[0] <= mirror_p_im;
    for (int n = 1; n < 8; n++) begin
      if (n < 3) begin
        cosine_line[n] <= cosine_line[n - 1];
        sine_line[n]   <= sine_line[n - 1];
      end
      if (n < 5)
        odd_line[n] <= odd_line[n - 1];
      if (n < 7)
        p_im_line[n] <= p_im_line[n - 1];
      p_re_line[n]   <= p_re_line[n - 1];
      mirror_line[n] <= mirror_line[n - 1];
    end
  end

  // round r and form the mirror product q' conj(W[256 - k])
  logic signed [37:0] odd_re, mirror_bias;

  always_ff @(posedge clk) begin
    odd_re      <= odd_line[4] ? 38'(cosine_line[2]) : 38'sd0;
    mirror_bias <= 38'sd65536 + (odd_line[4] ? 38'(sine_line[2]) : 38'sd0);
  end

  logic signed [17:0] r_re, r_im;
  logic signed [37:0] mirror_re, mirror_im;

  always_ff @(posedge clk) begin
    r_re      <= limit(24'(full_re >>> 16));
    r_im      <= limit(24'(full_im >>> 16));
    mirror_re <= full_re - odd_re;
    mirror_im <= mirror_bias - full_im;
  end

  // Zs[k] = sat18(p + jr), then the mirror's
  logic signed [17:0] mirror_r_re, mirror_r_im;
  logic [35:0]        direct, direct_late, mirror;

  always_ff @(posedge clk) begin
    direct      <= {limit(24'(p_im_line[6]) + 24'(r_re)),
                    limit(24'(p_re_line[6]) - 24'(r_im))};
    mirror_r_re <= limit(24'(mirror_re >>> 16));
    mirror_r_im <= limit(24'(mirror_im >>> 16));
    direct_late <= direct;
    mirror      <= {limit(24'(mirror_line[7]) + 24'(mirror_r_re)),
                    limit(24'(p_re_line[7]) - 24'(mirror_r_im))};
  end

  // follow the pair index down the pipeline
  localparam int DEPTH = 11;

  logic       index_valid [DEPTH];
  logic [7:0] index_line  [DEPTH];

  always_ff @(posedge clk) begin
    index_line[0] <= pair_index;
    for (int n = 1; n < DEPTH; n++)
      index_line[n] <= index_line[n - 1];
    for (int n = 0; n < DEPTH; n++)
      if (reset)
        index_valid[n] <= 1'b0;
      else
        index_valid[n] <= n == 0 ? pair_valid : index_valid[n - 1];
  end

  wire       out_valid = index_valid[DEPTH - 1];
  wire [7:0] out_index = index_line[DEPTH - 1];

  // park Zs[256 - k] for k = 1..127
  logic       park;
  logic [6:0] park_address;
  logic [35:0] park_data;

  always_ff @(posedge clk) begin
    park_address <= out_index[6:0];
    park_data    <= mirror;
    if (reset)
      park <= 1'b0;
    else
      park <= out_valid && out_index != 8'd0 && out_index < 8'd128;
  end

  always_ff @(posedge clk)
    if (park)
      cells[{2'b00, park_address}] <= park_data;

  // count the stream from Zs[0]
  always_ff @(posedge clk) begin
    if (reset) begin
      streaming <= 1'b0;
      position  <= '0;
    end else if (out_valid && out_index == 8'd0) begin
      streaming <= 1'b1;
      position  <= 8'd1;
    end else if (streaming) begin
      streaming <= position != 8'd255;
      position  <= position + 8'd1;
    end
  end

  // Zs[0..128] straight from the pipeline, the rest from the store
  localparam int ALIGN = 3;

  logic [35:0] direct_line [ALIGN];
  logic        from_store  [ALIGN];
  logic        valid_line  [ALIGN];
  logic        first_line  [ALIGN];

  wire now_valid = (out_valid && out_index == 8'd0) || streaming;
  wire now_first = out_valid && out_index == 8'd0;
  wire now_store = streaming && position > 8'd128;

  always_ff @(posedge clk) begin
    direct_line[0] <= direct_late;
    from_store[0]  <= now_store;
    first_line[0]  <= now_first;
    for (int n = 1; n < ALIGN; n++) begin
      direct_line[n] <= direct_line[n - 1];
      from_store[n]  <= from_store[n - 1];
      first_line[n]  <= first_line[n - 1];
    end
    for (int n = 0; n < ALIGN; n++)
      if (reset)
        valid_line[n] <= 1'b0;
      else
        valid_line[n] <= n == 0 ? now_valid : valid_line[n - 1];
  end

  always_ff @(posedge clk) begin
    stream_data  <= from_store[ALIGN - 1] ? word_q : direct_line[ALIGN - 1];
    stream_first <= first_line[ALIGN - 1];
    if (reset)
      stream_valid <= 1'b0;
    else
      stream_valid <= valid_line[ALIGN - 1];
  end

endmodule
