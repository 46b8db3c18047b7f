// Synthesis polyphase filter

module synthesis_filter #(
  parameter PROTOTYPE_FILE = "rtl/dsp/tables/prototype.hex"
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [2:0]        slot,

  // state of each module for the samples issued in the next period, from slot 5
  input  logic [3:0][7:0]   hop_sample,     // j
  input  logic [3:0][3:0]   frame_slot,     // slot of frame t, 0..8
  input  logic [3:0]        enabled,

  input  logic              write_valid,
  input  logic [1:0]        write_module,
  input  logic [3:0]        write_slot,
  input  logic [7:0]        write_address,  // n of z[n]
  input  logic [35:0]       write_data,

  output logic [3:0][15:0]  words
);

  // Six multipliers share the 32 taps of a period. Multiplier k reads three frame
  // memories of two slots each, one slot per cycle of the period:
  //   cycle 0: module 0 slot k        cycle 3: module 2 slot k
  //   cycle 1: module 0 slot 6 + k    cycle 4: module 2 slot 6 + k    (k < 3)
  //            module 1 slot k - 3             module 3 slot k - 3    (k >= 3)
  //   cycle 2: module 1 slot 3 + k    cycle 5: module 3 slot 3 + k
  // Memory (k, e) holds the slots of cycles e and e + 3 in its lower and upper half.
  // Every module thus gets its nine slots in two cycles, one slot of which is idle.
  localparam int MULTIPLIERS = 6;
  localparam int PRODUCT_BITS = 36;
  localparam int TOTAL_BITS = 40;

  typedef logic signed [TOTAL_BITS - 1:0] total_t;

  // find the module and slot behind multiplier k in cycle c
  localparam int SLOTS = 9;

  function automatic logic [1:0] part_of(input logic [2:0] c);
    case (c)
      3'd1, 3'd4: return 2'd1;
      3'd2, 3'd5: return 2'd2;
      default:    return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] module_of(input int k, input logic [2:0] c);
    logic [1:0] part;
    part = part_of(c);
    return {c >= 3'd3, part == 2'd2 || (part == 2'd1 && k >= 3)};
  endfunction

  function automatic logic [3:0] slot_of(input int k, input logic [2:0] c);
    case (part_of(c))
      2'd0:    return 4'(k);
      2'd1:    return k < 3 ? 4'(6 + k) : 4'(k - 3);
      default: return 4'(3 + k);
    endcase
  endfunction

  // list tap i = (t - s) mod 9 of slot s for every newest slot t, 4 bits each
  function automatic logic [63:0] tap_row(input int s);
    tap_row = {16{4'd8}};
    for (int t = 0; t < SLOTS; t++)
      tap_row[4 * t +: 4] = 4'((t + SLOTS - s) % SLOTS);
  endfunction

  // Turn each module's slot into its tap, one cycle behind the inputs. The inputs
  // change at slot 5, so the registered copy holds the issue period's state.
  logic [3:0] tap_of    [4][SLOTS];
  logic [7:0] sample_of [4];
  logic [3:0] enabled_of;

  for (genvar s = 0; s < SLOTS; s++) begin : slot_tap
    localparam logic [63:0] ROW = tap_row(s);

    always_ff @(posedge clk)
      for (int m = 0; m < 4; m++)
        tap_of[m][s] <= ROW[4 * frame_slot[m] +: 4];
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++)
      sample_of[m] <= hop_sample[m];
    enabled_of <= enabled;
  end

  // form the frame address and coefficient address of each multiplier
  logic [1:0] part_now;
  assign part_now = part_of(slot);

  logic [8:0]  frame_read [MULTIPLIERS];
  logic [9:0]  tap_read   [MULTIPLIERS];
  logic        idle_now   [MULTIPLIERS];
  logic        odd_now    [MULTIPLIERS];

  for (genvar k = 0; k < MULTIPLIERS; k++) begin : address
    logic [1:0] m;
    logic [3:0] i;
    logic [7:0] j;

    assign m = module_of(k, slot);
    assign i = tap_of[m][slot_of(k, slot)];
    assign j = sample_of[m];

    assign idle_now[k] = i == 4'd8;
    assign odd_now[k]  = j[0];

    // element (j + 256 i) mod 512 is word n = j / 2 + 128 (i mod 2)
    assign frame_read[k] = {slot >= 3'd3, i[0], j[7:1]};

    // h is symmetric, so taps from 1024 on are read mirrored
    assign tap_read[k] = i[2] ? ~{i[1:0], j} : {i[1:0], j};
  end

  // register the write
  logic        store_valid;
  logic [1:0]  store_module;
  logic [3:0]  store_slot;
  logic [7:0]  store_address;
  logic [35:0] store_data;

  always_ff @(posedge clk) begin
    store_module  <= write_module;
    store_slot    <= write_slot;
    store_address <= write_address;
    store_data    <= write_data;
    if (reset)
      store_valid <= 1'b0;
    else
      store_valid <= write_valid;
  end

  // decode the frame memory of the written slot
  logic [2:0] store_multiplier;
  logic [1:0] store_memory;

  always_comb begin
    if (!store_module[0]) begin
      store_multiplier = store_slot < 4'd6 ? 3'(store_slot) : 3'(store_slot - 4'd6);
      store_memory     = store_slot < 4'd6 ? 2'd0 : 2'd1;
    end else begin
      store_multiplier = store_slot < 4'd3 ? 3'(store_slot + 4'd3) : 3'(store_slot - 4'd3);
      store_memory     = store_slot < 4'd3 ? 2'd1 : 2'd2;
    end
  end

  logic [8:0]  cell_address;
  logic [35:0] cell_data;
  logic        cell_write [MULTIPLIERS][3];

  always_ff @(posedge clk) begin
    cell_address <= {store_module[1], store_address};
    cell_data    <= store_data;
    for (int k = 0; k < MULTIPLIERS; k++)
      for (int e = 0; e < 3; e++)
        if (reset)
          cell_write[k][e] <= 1'b0;
        else
          cell_write[k][e] <= store_valid && store_multiplier == 3'(k) && store_memory == 2'(e);
  end

  // frame memories, registered on both sides
  logic [35:0] frame_word [MULTIPLIERS][3];

  for (genvar k = 0; k < MULTIPLIERS; k++) begin : multiplier
    for (genvar e = 0; e < 3; e++) begin : memory
      // Only the idle tap can read a word in the cycle it is written, and its product
      // is zeroed, so the memory is built without collision logic.
      (* ram_style = "block", no_rw_check *) logic [35:0] cells [512];
      logic [8:0]  read_address;
      logic [35:0] word;

      always_ff @(posedge clk) begin
        if (cell_write[k][e])
          cells[cell_address] <= cell_data;
        if (part_now == 2'(e))
          read_address <= frame_read[k];
        word              <= cells[read_address];
        frame_word[k][e]  <= word;
      end
    end
  end

  // prototype memories, two read ports each, registered on both sides
  logic [17:0] tap_word [MULTIPLIERS];

  for (genvar r = 0; r < MULTIPLIERS / 2; r++) begin : prototype
    (* ram_style = "block" *) logic [17:0] coefficients [1024];

    // A file longer than the array is an error in Verilator, so it reads all 2,048 taps
    // and keeps the first half.
`ifdef VERILATOR
    initial begin
      logic [17:0] taps [2048];
      $readmemh(PROTOTYPE_FILE, taps);
      for (int n = 0; n < 1024; n++)
        coefficients[n] = taps[n];
    end
`else
    initial $readmemh(PROTOTYPE_FILE, coefficients, 0, 1023);
`endif

    logic [9:0]  address_a, address_b;
    logic [17:0] word_a, word_b;

    always_ff @(posedge clk) begin
      address_a           <= tap_read[2 * r];
      address_b           <= tap_read[2 * r + 1];
      word_a              <= coefficients[address_a];
      word_b              <= coefficients[address_b];
      tap_word[2 * r]     <= word_a;
      tap_word[2 * r + 1] <= word_b;
    end
  end

  // follow each multiplier's selection to its operand stage
  logic [1:0] part_line [3];
  logic       idle_line [MULTIPLIERS][3];
  logic       odd_line  [MULTIPLIERS][3];

  always_ff @(posedge clk) begin
    part_line[0] <= part_now;
    part_line[1] <= part_line[0];
    part_line[2] <= part_line[1];
    for (int k = 0; k < MULTIPLIERS; k++) begin
      idle_line[k][0] <= idle_now[k];
      odd_line[k][0]  <= odd_now[k];
      for (int n = 1; n < 3; n++) begin
        idle_line[k][n] <= idle_line[k][n - 1];
        odd_line[k][n]  <= odd_line[k][n - 1];
      end
    end
  end

  // pick re or im of the slot's word, zero for the idle slot, and multiply
  logic signed [PRODUCT_BITS - 1:0] product [MULTIPLIERS];
  logic signed [PRODUCT_BITS - 1:0] held [MULTIPLIERS];

  for (genvar k = 0; k < MULTIPLIERS; k++) begin : multiply
    logic [35:0]        word;
    logic signed [17:0] sample;

    assign word   = frame_word[k][part_line[2]];
    assign sample = idle_line[k][2] ? 18'sd0 : odd_line[k][2] ? word[35:18] : word[17:0];

    synthesis_multiplier multiplier (.clk, .a(sample), .b(tap_word[k]), .product(product[k]));

    always_ff @(posedge clk)
      held[k] <= product[k];
  end

  // add the six products, keeping the halves apart for the split cycles
  total_t pair01, pair34, single2, single5;
  total_t low_sum, high_sum;
  total_t full_now, low_now, high_now, full_before, high_before;

  always_ff @(posedge clk) begin
    pair01      <= TOTAL_BITS'(held[0]) + TOTAL_BITS'(held[1]);
    pair34      <= TOTAL_BITS'(held[3]) + TOTAL_BITS'(held[4]);
    single2     <= TOTAL_BITS'(held[2]);
    single5     <= TOTAL_BITS'(held[5]);
    low_sum     <= pair01 + single2;
    high_sum    <= pair34 + single5;
    full_now    <= low_sum + high_sum;
    low_now     <= low_sum;
    high_now    <= high_sum;
    full_before <= full_now;
    high_before <= high_now;
  end

  // close each module: 0 and 2 in the cycle after their full cycle, 1 and 3 in theirs
  localparam int TO_CLOSE = 9;

  logic [2:0] cycle_line [TO_CLOSE];

  always_ff @(posedge clk) begin
    cycle_line[0] <= slot;
    for (int n = 1; n < TO_CLOSE; n++)
      cycle_line[n] <= cycle_line[n - 1];
  end

  wire [2:0] closing = cycle_line[TO_CLOSE - 1];

  total_t     total;
  logic [1:0] total_module;
  logic       total_valid;

  always_ff @(posedge clk) begin
    case (closing)
      3'd1, 3'd4: total <= full_before + low_now;
      default:    total <= high_before + full_now;
    endcase
    total_module <= {closing >= 3'd3, closing == 3'd2 || closing == 3'd5};
    total_valid  <= closing != 3'd0 && closing != 3'd3;
  end

  // round by 18 bits and saturate to the DAC word
  logic signed [20:0] rounded;
  logic [1:0]         rounded_module;
  logic               rounded_valid;
  logic [3:0][15:0]   result;

  always_ff @(posedge clk) begin
    rounded        <= 21'((total + 40'sd131072) >>> 18);
    rounded_module <= total_module;
    rounded_valid  <= total_valid;
    if (rounded_valid) begin
      if (rounded[20:15] != {6{rounded[20]}})
        result[rounded_module] <= {rounded[20], {15{!rounded[20]}}};
      else
        result[rounded_module] <= rounded[15:0];
    end
  end

  // Line the four results up at slot 5 two periods after their issue, then present
  // them at the next slot 5. The module results land between these two edges.
  logic [3:0]       enabled_next, enabled_now;
  logic [3:0][15:0] aligned;

  always_ff @(posedge clk) begin
    if (reset) begin
      enabled_next <= '0;
      enabled_now  <= '0;
      aligned      <= '0;
      words        <= '0;
    end else begin
      if (slot == 3'd5) begin
        enabled_next <= enabled_of;
        enabled_now  <= enabled_next;
        for (int m = 0; m < 4; m++)
          aligned[m] <= enabled_now[m] ? result[m] : 16'h0000;
      end
      if (slot == 3'd4)
        words <= aligned;
    end
  end

endmodule
