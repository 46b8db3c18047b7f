// Table writes against dsp resets

`timescale 1ps / 1ps

// A zero-delay simulation cannot place a reset inside a flop's setup window, so this bench shows
// the outcome that each cycle of the write is meant to have.
module tb_table_reset #(
  parameter bit ON_EDGE = 1'b1
);
  import readout_pkg::*;

  localparam int DSP_PERIOD   = 8334;
  localparam int ETH_PERIOD   = 8000;
  localparam int OFFSETS      = 10;
  localparam int PHASES       = 5;
  localparam int RESET_CYCLES = 12;
  localparam int KINDS        = 4;

  localparam logic [15:0] DECIMATION = 16'h3010;
  localparam logic [15:0] GAIN_BASE  = 16'h2000;
  localparam int          MODULE     = 3;
  localparam int          SLOT       = 9;
  localparam int          GAIN_INDEX = 5;

  localparam int    PHASE_PS [PHASES] = '{300, 2100, 4200, 6200, 8000};
  localparam string KIND_NAME [KINDS] = '{"detector field", "gain register", "decimation", "queued field"};

  logic clk_dsp = 1'b0;
  logic clk_eth = 1'b0;

  always #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  always #(ETH_PERIOD / 2) clk_eth = ~clk_eth;

  // Resets
  logic       eth_reset = 1'b1;
  logic       dsp_power_up_reset = 1'b1;
  logic       dsp_reset_request = 1'b1;
  logic [8:0] dsp_reset_copies;
  logic       engine_reset;
  logic       dsp_ready;
  logic       dsp_port_reset;
  logic       dsp_port_ready;

  reset_sync_copies #(
    .COPIES  (9),
    .ON_EDGE (ON_EDGE)
  ) u_dsp_reset (
    .clk         (clk_dsp),
    .async_reset (dsp_reset_request),
    .reset       (dsp_reset_copies),
    .ready       (dsp_ready)
  );

  // the detector engine takes the sample path's unit reset 2
  assign engine_reset = dsp_reset_copies[2];

  reset_sync #(
    .STAGES  (4),
    .ON_EDGE (ON_EDGE)
  ) u_dsp_port_reset (
    .clk         (clk_dsp),
    .async_reset (dsp_reset_request),
    .reset       (dsp_port_reset),
    .ready       (dsp_port_ready)
  );

  // eth side
  logic        client_request = 1'b0;
  logic        client_write = 1'b0;
  logic [15:0] client_address = '0;
  logic [31:0] client_data = '0;
  logic        client_acknowledge;
  logic [31:0] client_read_data;
  logic        client_error;
  logic        table_request;
  logic        table_write;
  logic [15:0] table_address;
  logic [31:0] table_data;
  logic        table_acknowledge;
  logic [31:0] table_read_data;

  control_table_arbiter u_arbiter (
    .clk                (clk_eth),
    .reset              (eth_reset),
    .dsp_reset_request  (dsp_reset_request),
    .dsp_ready          (dsp_port_ready),
    .client_request     (client_request),
    .client_write       (client_write),
    .client_address     (client_address),
    .client_data        (client_data),
    .client_acknowledge (client_acknowledge),
    .client_read_data   (client_read_data),
    .client_error       (client_error),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .table_acknowledge  (table_acknowledge),
    .table_read_data    (table_read_data)
  );

  // dsp side as the top level wires it
  logic        port_write_strobe;
  logic        port_read_strobe;
  logic [15:0] port_address;
  logic [31:0] port_write_data;
  logic [31:0] port_read_data;
  logic        read_hold;
  logic        write_strobe;
  logic        read_strobe;
  logic [15:0] engine_address;
  logic [31:0] engine_write_data;
  logic [31:0] engine_read_data;
  logic [3:0]  decimation_shift;

  table_port_dsp u_table_port (
    .clk_dsp                (clk_dsp),
    .dsp_reset              (dsp_port_reset),
    .table_request          (table_request),
    .table_write            (table_write),
    .table_request_address  (table_address),
    .table_data             (table_data),
    .table_acknowledge      (table_acknowledge),
    .table_acknowledge_data (table_read_data),
    .table_write_strobe     (port_write_strobe),
    .table_read_strobe      (port_read_strobe),
    .table_address          (port_address),
    .table_write_data       (port_write_data),
    .table_read_data        (port_read_data),
    .table_read_hold        (read_hold)
  );

  dsp_registers u_dsp_registers (
    .clk                 (clk_dsp),
    .power_up_reset      (dsp_power_up_reset),
    .table_write_strobe  (port_write_strobe),
    .table_read_strobe   (port_read_strobe),
    .table_address       (port_address),
    .table_write_data    (port_write_data),
    .table_read_data     (port_read_data),
    .engine_write_strobe (write_strobe),
    .engine_read_strobe  (read_strobe),
    .engine_address      (engine_address),
    .engine_write_data   (engine_write_data),
    .engine_read_data    (engine_read_data),
    .ramp_level          ('0),
    .sample_path_status  (4'd0),
    .frame_count         (48'd0),
    .irig_seconds        (25'd0),
    .irig_sample_count   (25'd0),
    .irig_time_valid     (1'b0),
    .irig_signal_lost    (1'b0),
    .decimation_shift    (decimation_shift)
  );

  // The engine's window flag is cleared by its reset on a clock edge, as the engine's own is.
  logic                    window_open = 1'b0;
  logic                    protect = 1'b0;
  logic [84:0]             engine_entry;
  logic [MODULES-1:0][3:0] gain;

  always @(posedge clk_dsp)
    protect <= window_open && !engine_reset;

  // the engine opens no window until the sample path has restarted
  always @(posedge engine_reset)
    window_open = 1'b0;

  engine_table u_table (
    .clk            (clk_dsp),
    .reset          (engine_reset),
    .write_strobe   (write_strobe),
    .read_strobe    (read_strobe),
    .address        (engine_address),
    .write_data     (engine_write_data),
    .read_data      (engine_read_data),
    .protect        (protect),
    .protect_module (3'(MODULE)),
    .engine_read    (1'b0),
    .engine_address (10'd0),
    .engine_entry   (engine_entry),
    .read_hold      (read_hold),
    .gain           (gain)
  );

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // Watch every edge for what the dsp side took. The values are those before the edge.
  logic [15:0] target = '0;
  int          port_strobes = 0;
  int          engine_takes = 0;
  int          register_takes = 0;
  int          queue_takes = 0;
  int          late_strobes = 0;
  bit          after_release = 1'b0;

  always @(posedge clk_dsp) begin
    if (port_write_strobe && port_address == target)
      port_strobes++;
    if (u_table.accept_write && port_address == target)
      engine_takes++;
    if (u_table.enqueue && port_address == target)
      queue_takes++;
    if (write_strobe && !engine_reset && port_address == target && u_table.module_register)
      register_takes++;
    if (port_write_strobe && after_release)
      late_strobes++;
  end

  // Host accesses through the arbiter, as the bridge makes them
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output bit done, output logic [31:0] value);
    @(posedge clk_eth);
    client_write   <= write;
    client_address <= address;
    client_data    <= data;
    client_request <= 1'b1;
    do @(posedge clk_eth); while (!client_acknowledge);
    done  = !client_error;
    value = client_read_data;
    client_request <= 1'b0;
    @(posedge clk_eth);
  endtask

  // Table model
  logic [31:0] expected [logic [15:0]];

  function automatic logic [31:0] mask_of(logic [15:0] address);
    if (address == DECIMATION || address[15:13] != 3'd0)
      return 32'hF;
    case (address[2:0])
      3'd0:    return 32'hFFFF_FFFF;
      3'd1:    return 32'h3_FFFF;
      3'd2:    return 32'h3_FFFF;
      3'd3:    return 32'hFFFF;
      default: return 32'h1;
    endcase
  endfunction

  function automatic logic [15:0] field_address(int slot, int field);
    return 16'(((MODULE * DETECTOR_SLOTS + slot) << 3) + field);
  endfunction

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data, input string text);
    bit          done;
    logic [31:0] value;
    access(1'b1, address, data, done, value);
    check(done, $sformatf("%s: write of %04h done", text, address));
    expected[address] = data & mask_of(address);
  endtask

  // Read the target detector and its neighbours, every gain and the decimation
  logic [15:0] watched [$];

  task automatic read_back(input logic [15:0] skip, input string text, output logic [31:0] target_value);
    bit          done;
    logic [31:0] value;
    target_value = 'x;
    foreach (watched[index]) begin
      access(1'b0, watched[index], 32'd0, done, value);
      check(done, $sformatf("%s: read of %04h done", text, watched[index]));
      if (watched[index] == skip)
        target_value = value;
      else
        check(value == expected[watched[index]], $sformatf("%s: %04h kept %08h (read %08h)", text,
              watched[index], expected[watched[index]], value));
    end
  endtask

  // Wait for the arbiter to see the dsp side ready and to pass its quiet time
  task automatic wait_ready();
    wait (dsp_port_ready);
    repeat (24) @(posedge clk_eth);
  endtask

  // Values that differ from each other in every bit of the field
  function automatic logic [31:0] new_value(int kind, logic [15:0] address, int trial);
    if (kind == 1)
      return 32'(8 + trial % 7);
    if (kind == 2)
      return trial % 2 ? 32'd8 : 32'd11;
    return (32'h9E37_79B9 * 32'(trial + 1)) & mask_of(address);
  endfunction

  function automatic logic [31:0] old_value(int kind, logic [15:0] address, int trial);
    if (kind == 1)
      return 32'(1 + trial % 7);
    if (kind == 2)
      return trial % 2 ? 32'd11 : 32'd8;
    return ~new_value(kind, address, trial) & mask_of(address);
  endfunction

  // One write cut by a dsp reset whose request rises `offset` dsp cycles and `phase` ps after
  // the first dsp edge that samples the table request
  string outcomes [KINDS][OFFSETS];
  int    landed_count [KINDS];
  int    dropped_count [KINDS];

  // Trials run in order of offset and phase, so the marks of a kind are in the order of the reset time.
  function automatic bit dropped_after_landed(int kind);
    bit seen;
    seen = 1'b0;
    for (int offset = 0; offset < OFFSETS; offset++)
      for (int index = 0; index < outcomes[kind][offset].len(); index++) begin
        if (outcomes[kind][offset][index] != "-")
          seen = 1'b1;
        else if (seen)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic trial(input int kind, input int offset, input int phase, input int number);
    logic [15:0] address;
    logic [31:0] old_word, new_word, got;
    bit          done, landed, taken;
    logic [31:0] value;
    string       text, mark;

    case (kind)
      1:       address = GAIN_BASE + 16'(GAIN_INDEX * 16);
      2:       address = DECIMATION;
      default: address = field_address(SLOT, number % 5);
    endcase
    old_word = old_value(kind, address, number);
    new_word = new_value(kind, address, number);
    text = $sformatf("%s, offset %0d, phase %0d ps", KIND_NAME[kind], offset, PHASE_PS[phase]);

    // write the old word, then open the module's window for a queued write
    write_checked(address, old_word, text);
    if (kind == 3) begin
      window_open = 1'b1;
      wait (protect);
    end
    target = address;
    port_strobes = 0;
    engine_takes = 0;
    register_takes = 0;
    queue_takes = 0;

    // write the new word and raise the reset request at its time
    fork
      begin
        @(posedge table_request);
        @(posedge clk_dsp);
        #(offset * DSP_PERIOD + PHASE_PS[phase]);
        dsp_reset_request = 1'b1;
        #(RESET_CYCLES * DSP_PERIOD + 1234);
        dsp_reset_request = 1'b0;
        after_release = 1'b1;
      end
      access(1'b1, address, new_word, done, value);
    join

    // close the window, let the queue drain and come out of reset
    repeat (20) @(posedge clk_dsp);
    window_open = 1'b0;
    wait_ready();
    wait (u_table.queue_empty && !u_table.pending_valid);
    after_release = 1'b0;
    target = '0;

    // read everything back
    read_back(address, text, got);
    landed = got == new_word;
    taken = kind == 2 ? port_strobes != 0 : kind == 1 ? register_takes != 0 : engine_takes != 0;
    check(got == old_word || got == new_word,
          $sformatf("%s: %04h holds the old %08h or the new %08h (read %08h)", text, address, old_word,
                    new_word, got));
    check(landed == taken, $sformatf("%s: the write landed (%0d) exactly when the dsp side took it (%0d)", text,
                                     landed, taken));
    check(!done || landed, $sformatf("%s: a write reported done landed", text));
    if (kind == 3)
      check(!landed || queue_takes != 0, $sformatf("%s: the write that landed waited in the queue", text));
    check(late_strobes == 0, $sformatf("%s: no table write after the reset ended (%0d)", text, late_strobes));
    late_strobes = 0;
    expected[address] = got & mask_of(address);

    // note the outcome: D done and landed, L landed with an error, - dropped
    mark = landed ? (done ? "D" : "L") : "-";
    outcomes[kind][offset] = {outcomes[kind][offset], mark};
    if (landed)
      landed_count[kind]++;
    else
      dropped_count[kind]++;
  endtask

  initial begin
    int    number;
    string mode;

    mode = ON_EDGE ? "on a clock edge" : "at once";
    $display("table_reset: dsp resets asserted %s, %0d offsets, %0d phases, %0d write kinds", mode,
             OFFSETS, PHASES, KINDS);

    // power up
    repeat (4) @(posedge clk_eth);
    eth_reset = 1'b0;
    dsp_power_up_reset = 1'b0;
    #(5 * DSP_PERIOD + 777);
    dsp_reset_request = 1'b0;
    wait_ready();

    // fill the watched words with their own values
    for (int slot = SLOT - 1; slot <= SLOT + 1; slot++)
      for (int field = 0; field < 5; field++)
        watched.push_back(field_address(slot, field));
    for (int m = 0; m < MODULES; m++)
      watched.push_back(GAIN_BASE + 16'(m * 16));
    watched.push_back(DECIMATION);
    foreach (watched[index])
      if (watched[index] == DECIMATION)
        write_checked(watched[index], 32'd10, "setup");
      else if (watched[index][15:13] != 3'd0)
        write_checked(watched[index], 32'(index % 13 + 1), "setup");
      else
        write_checked(watched[index], (32'hA5C3_0000 + 32'(index * 3347)) & mask_of(watched[index]), "setup");
    begin
      logic [31:0] unused;
      read_back(16'hFFFF, "setup", unused);
    end
    $display("table_reset: %0d words set and read back", watched.size());

    // every kind, offset and phase
    number = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int offset = 0; offset < OFFSETS; offset++)
        for (int phase = 0; phase < PHASES; phase++) begin
          trial(kind, offset, phase, number);
          number++;
        end
      $display("table_reset: %s, %0d landed, %0d dropped", KIND_NAME[kind], landed_count[kind],
               dropped_count[kind]);
      for (int offset = 0; offset < OFFSETS; offset++)
        $display("table_reset:   offset %0d: %s", offset, outcomes[kind][offset]);
      check(!dropped_after_landed(kind), $sformatf("%s: no reset drops a write that an earlier reset let land",
                                                   KIND_NAME[kind]));
      check(outcomes[kind][OFFSETS - 1] == {PHASES{"D"}},
            $sformatf("%s: a reset at the last offset finds the write done (%s)", KIND_NAME[kind],
                      outcomes[kind][OFFSETS - 1]));
      if (kind != 2)
        check(dropped_count[kind] != 0, $sformatf("%s: a reset at the first offsets drops the write", KIND_NAME[kind]));
    end

    $display("table_reset: %0d writes cut by a dsp reset", number);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(64'd20_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
