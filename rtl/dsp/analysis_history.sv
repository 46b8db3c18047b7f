// Analysis sample history

module analysis_history #(
  parameter bit BANK = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  sample_valid,
  input  logic [7:0][13:0]      samples,
  input  logic [7:0]            hop_position,
  output logic                  frame_end,       // cycle after a frame's last sample
  output logic [1:0]            frame_module,    // module of this bank, 0..3
  output logic [9:0]            frame_pair,      // history position of x_f[0], halved
  input  logic [1:0]            read_module,
  input  logic [9:0]            read_pair,       // history position of x_f[2i], halved
  output logic [3:0][1:0][13:0] read_samples     // x_f[2i + 512k + parity], four cycles later
);

  // extend the hop position to the 2,048-sample history
  logic [2:0]  lap;
  wire  [2:0]  next_lap = hop_position == 8'd0 ? lap + 3'd1 : lap;
  wire  [10:0] position  = {next_lap, hop_position};

  // Module m ends its frame on hop position 32 m - 1, so bit 5 tells the bank apart.
  wire       last_sample = sample_valid && hop_position[4:0] == 5'd31 && hop_position[5] != BANK;
  wire [1:0] ending      = 2'((hop_position[7:5] + 3'd1) >> 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      lap       <= '0;
      frame_end <= 1'b0;
    end else begin
      if (sample_valid)
        lap <= next_lap;
      frame_end <= last_sample;
    end
    if (sample_valid) begin
      frame_module <= ending;
      frame_pair   <= 10'((position + 11'd1) >> 1);
    end
  end

  // capture the bank's four samples, then write one module per cycle
  logic [3:0][13:0] captured;
  logic [10:0]      write_position;
  logic [2:0]       write_step;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int j = 0; j < 4; j++)
        captured[j] <= samples[2 * j + BANK];
      write_position <= position;
    end
    if (reset)
      write_step <= 3'd4;
    else if (sample_valid)
      write_step <= '0;
    else if (write_step != 3'd4)
      write_step <= write_step + 3'd1;
  end

  // Memory (quarter, parity) holds every sample whose history position has those bits,
  // so the eight reads of one cycle always land in eight different memories.
  logic [7:0]  write_enable;
  logic [9:0]  write_address;
  logic [13:0] write_data;

  always_ff @(posedge clk) begin
    write_enable  <= '0;
    if (write_step != 3'd4)
      write_enable[{write_position[10:9], write_position[0]}] <= 1'b1;
    write_address <= {write_step[1:0], write_position[8:1]};
    write_data    <= captured[write_step[1:0]];
  end

  // read all eight memories at one address
  logic [9:0] read_address;
  logic [1:0] rotation1, rotation2, rotation3;

  always_ff @(posedge clk) begin
    read_address <= {read_module, read_pair[7:0]};
    rotation1    <= read_pair[9:8];
    rotation2    <= rotation1;
    rotation3    <= rotation2;
  end

  logic [3:0][1:0][13:0] words, held;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : quarters
    for (genvar parity = 0; parity < 2; parity++) begin : parities
      // A read never meets the write of its own address, so no collision logic is built.
      (* ram_style = "block", no_rw_check *) logic [13:0] cells [1024];

      always_ff @(posedge clk) begin
        if (write_enable[2 * quarter + parity])
          cells[write_address] <= write_data;
        words[quarter][parity] <= cells[read_address];
        held[quarter][parity]  <= words[quarter][parity];
      end
    end
  end

  // rotate the quarters into tap order
  always_ff @(posedge clk)
    for (int k = 0; k < 4; k++)
      read_samples[k] <= held[2'(rotation3 + 2'(k))];

endmodule
