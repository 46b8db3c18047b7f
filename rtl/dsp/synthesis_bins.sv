// Synthesis contribution bins

module synthesis_bins (
  input  logic        clk,
  input  logic        reset,

  input  logic        contribution_valid,
  input  logic        contribution_buffer,
  input  logic [7:0]  contribution_bin,
  input  logic [35:0] contribution,       // {im, re}

  input  logic        read_start,
  input  logic        read_buffer,
  output logic        pair_valid,
  output logic [7:0]  pair_index,         // k = 0..128
  output logic [35:0] pair_low,           // Y[k], saturated
  output logic [35:0] pair_high           // Y[256 - k], saturated
);

  // A bin holds an exact 27-bit sum per component. The low 18 bits of re and im sit
  // in the lower memory (bins 0..127) or the upper memory (bins 128..255). The top
  // 9 bits of both sit in the top memory, one word per mirror pair (k, 256 - k) with
  // bin k in the low half. A merge then reads one word of each memory per pair.
  // A read that meets a write of the same bin is covered by forwarding below, so
  // the memories are built without collision logic.
  localparam int SUM_BITS = 27;
  localparam int AGES     = 5;

  typedef logic signed [SUM_BITS - 1:0] sum_t;

  (* ram_style = "block", no_rw_check *) logic [35:0] lower_cells [512];
  (* ram_style = "block", no_rw_check *) logic [35:0] upper_cells [512];
  (* ram_style = "block", no_rw_check *) logic [35:0] top_cells   [512];

  // register the contribution
  logic        in_valid, in_buffer;
  logic [7:0]  in_bin;
  logic [35:0] in_data;

  always_ff @(posedge clk) begin
    in_buffer <= contribution_buffer;
    in_bin    <= contribution_bin;
    in_data   <= contribution;
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= contribution_valid;
  end

  // step through the pairs of a merge
  logic       reading;
  logic       read_side;
  logic [7:0] read_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading   <= 1'b0;
      read_side <= 1'b0;
      read_pair <= '0;
    end else if (read_start) begin
      reading   <= 1'b1;
      read_side <= read_buffer;
      read_pair <= '0;
    end else if (reading) begin
      reading   <= read_pair != 8'd128;
      read_pair <= read_pair + 8'd1;
    end
  end

  // choose the read addresses, the merge first
  function automatic logic [7:0] pair_of(input logic [7:0] bin);
    return bin <= 8'd128 ? bin : 8'(9'd256 - 9'(bin));
  endfunction

  logic [8:0] lower_read, upper_read, top_read;

  always_ff @(posedge clk) begin
    if (reading) begin
      lower_read <= {read_side, 1'b0, read_pair[6:0]};
      upper_read <= {read_side, 1'b0, 7'(8'd128 - read_pair)};
      top_read   <= {read_side, read_pair};
    end else begin
      lower_read <= {in_buffer, 1'b0, in_bin[6:0]};
      upper_read <= {in_buffer, 1'b0, in_bin[6:0]};
      top_read   <= {in_buffer, pair_of(in_bin)};
    end
  end

  // read the three memories, registered on both sides
  logic [35:0] lower_word, upper_word, top_word;
  logic [35:0] lower_q, upper_q, top_q;

  always_ff @(posedge clk) begin
    lower_word <= lower_cells[lower_read];
    upper_word <= upper_cells[upper_read];
    top_word   <= top_cells[top_read];
    lower_q    <= lower_word;
    upper_q    <= upper_word;
    top_q      <= top_word;
  end

  // carry the contribution alongside its read
  logic        r_valid, d_valid, q_valid;
  logic [8:0]  r_key, d_key, q_key;
  logic [35:0] r_data, d_data, q_data;

  always_ff @(posedge clk) begin
    r_key  <= {in_buffer, in_bin};
    r_data <= in_data;
    d_key  <= r_key;
    d_data <= r_data;
    q_key  <= d_key;
    q_data <= d_data;
    if (reset) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      q_valid <= 1'b0;
    end else begin
      r_valid <= in_valid && !reading;
      d_valid <= r_valid;
      q_valid <= d_valid;
    end
  end

  // gather the stored sum of the bin
  wire        q_upper = q_key[7];
  wire        q_high  = q_key[7:0] > 8'd128;
  wire [35:0] q_low   = q_upper ? upper_q : lower_q;
  wire [17:0] q_top   = q_high ? top_q[35:18] : top_q[17:0];

  logic        a_valid;
  logic [8:0]  a_key;
  logic [35:0] a_data;
  sum_t        stored_re, stored_im;

  always_ff @(posedge clk) begin
    a_key     <= q_key;
    a_data    <= q_data;
    stored_re <= {q_top[8:0], q_low[17:0]};
    stored_im <= {q_top[17:9], q_low[35:18]};
    if (reset)
      a_valid <= 1'b0;
    else
      a_valid <= q_valid;
  end

  // A sum reaches its memory up to five cycles after later contributions to the same
  // bin have read it, so the five newest sums are forwarded by bin.
  logic        history_valid [AGES];
  logic [8:0]  history_key   [AGES];
  sum_t        history_re    [AGES];
  sum_t        history_im    [AGES];
  logic [AGES - 1:0] match, newest, hit;
  logic        found, miss;

  // keep only the newest match
  always_comb begin
    match[0] = a_valid && a_key == q_key;
    for (int age = 1; age < AGES; age++)
      match[age] = history_valid[age - 1] && history_key[age - 1] == q_key;
    found = 1'b0;
    for (int age = 0; age < AGES; age++) begin
      newest[age] = match[age] && !found;
      found       = found || match[age];
    end
  end

  always_ff @(posedge clk) begin
    hit  <= newest;
    miss <= !found;
  end

  // add the contribution to the latest sum of its bin
  sum_t base_re, base_im;

  always_comb begin
    base_re = miss ? stored_re : '0;
    base_im = miss ? stored_im : '0;
    for (int age = 0; age < AGES; age++) begin
      base_re = base_re | (hit[age] ? history_re[age] : '0);
      base_im = base_im | (hit[age] ? history_im[age] : '0);
    end
  end

  always_ff @(posedge clk) begin
    history_key[0] <= a_key;
    history_re[0]  <= base_re + SUM_BITS'(signed'(a_data[17:0]));
    history_im[0]  <= base_im + SUM_BITS'(signed'(a_data[35:18]));
    for (int age = 1; age < AGES; age++) begin
      history_key[age] <= history_key[age - 1];
      history_re[age]  <= history_re[age - 1];
      history_im[age]  <= history_im[age - 1];
    end
    for (int age = 0; age < AGES; age++)
      if (reset)
        history_valid[age] <= 1'b0;
      else
        history_valid[age] <= age == 0 ? a_valid : history_valid[age - 1];
  end

  // clear each pair one cycle after its read, otherwise write the newest sum
  logic       clearing, clear_side;
  logic [7:0] clear_pair;

  always_ff @(posedge clk) begin
    clear_pair <= read_pair;
    clear_side <= read_side;
    if (reset)
      clearing <= 1'b0;
    else
      clearing <= reading;
  end

  wire        sum_valid = history_valid[0];
  wire [8:0]  sum_key   = history_key[0];
  wire        sum_high  = sum_key[7:0] > 8'd128;
  wire [17:0] sum_top   = {history_im[0][26:18], history_re[0][26:18]};

  logic        lower_write, upper_write;
  logic [1:0]  top_write;
  logic [8:0]  lower_address, upper_address, top_address;
  logic [35:0] low_word, top_halves;

  always_ff @(posedge clk) begin
    if (clearing) begin
      lower_address <= {clear_side, 1'b0, clear_pair[6:0]};
      upper_address <= {clear_side, 1'b0, 7'(8'd128 - clear_pair)};
      top_address   <= {clear_side, clear_pair};
      low_word      <= '0;
      top_halves    <= '0;
    end else begin
      lower_address <= {sum_key[8], 1'b0, sum_key[6:0]};
      upper_address <= {sum_key[8], 1'b0, sum_key[6:0]};
      top_address   <= {sum_key[8], pair_of(sum_key[7:0])};
      low_word      <= {history_im[0][17:0], history_re[0][17:0]};
      top_halves    <= {sum_top, sum_top};
    end
    if (reset) begin
      lower_write <= 1'b0;
      upper_write <= 1'b0;
      top_write   <= '0;
    end else if (clearing) begin
      lower_write <= clear_pair != 8'd128;
      upper_write <= clear_pair != 8'd0;
      top_write   <= 2'b11;
    end else begin
      lower_write <= sum_valid && !sum_key[7];
      upper_write <= sum_valid && sum_key[7];
      top_write   <= {sum_valid && sum_high, sum_valid && !sum_high};
    end
  end

  always_ff @(posedge clk) begin
    if (lower_write)
      lower_cells[lower_address] <= low_word;
    if (upper_write)
      upper_cells[upper_address] <= low_word;
    if (top_write[0])
      top_cells[top_address][17:0] <= top_halves[17:0];
    if (top_write[1])
      top_cells[top_address][35:18] <= top_halves[35:18];
  end

  // hand each pair to the merge, saturated to 18 bits
  function automatic logic [17:0] limit(input sum_t value);
    if (value[SUM_BITS - 1:17] != {(SUM_BITS - 17){value[SUM_BITS - 1]}})
      return {value[SUM_BITS - 1], {17{!value[SUM_BITS - 1]}}};
    else
      return value[17:0];
  endfunction

  logic [2:0] pair_stage;
  logic [7:0] pair_delay [3];

  always_ff @(posedge clk) begin
    pair_delay[0] <= read_pair;
    pair_delay[1] <= pair_delay[0];
    pair_delay[2] <= pair_delay[1];
    if (reset)
      pair_stage <= '0;
    else
      pair_stage <= {pair_stage[1:0], reading};
  end

  wire [7:0] pair_now = pair_delay[2];

  // bin 128 is its own mirror and sits in the upper memory with the low top half
  sum_t low_re, low_im, high_re, high_im;

  always_comb begin
    if (pair_now == 8'd128) begin
      low_re = {top_q[8:0], upper_q[17:0]};
      low_im = {top_q[17:9], upper_q[35:18]};
    end else begin
      low_re = {top_q[8:0], lower_q[17:0]};
      low_im = {top_q[17:9], lower_q[35:18]};
    end
    high_re = pair_now == 8'd128 ? low_re : {top_q[26:18], upper_q[17:0]};
    high_im = pair_now == 8'd128 ? low_im : {top_q[35:27], upper_q[35:18]};
  end

  always_ff @(posedge clk) begin
    pair_index <= pair_now;
    // Y[0] and Y[256] are defined as zero
    pair_low   <= pair_now == 8'd0 ? '0 : {limit(low_im), limit(low_re)};
    pair_high  <= pair_now == 8'd0 ? '0 : {limit(high_im), limit(high_re)};
    if (reset)
      pair_valid <= 1'b0;
    else
      pair_valid <= pair_stage[2];
  end

endmodule
