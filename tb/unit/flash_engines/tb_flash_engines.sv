// Flash boot and settings engines testbench

`timescale 1ns / 1ps

module tb_flash_engines;
  import flash_pkg::*;

  localparam int DETECTORS = 4;
  localparam int VALUES    = 8 * DETECTORS * 5 + 16;
  localparam int BYTES     = 4 * (VALUES + 4);
  localparam logic [47:0] BUILD_MAC = 48'h02_52_44_00_00_01;
  localparam logic [31:0] BUILD_IP  = 32'hC0A8_0164;
  localparam logic [31:0] BUILD     = 32'h5EED_C0DE;
  localparam logic [31:0] EARLIER   = 32'h1234_5678;

  logic clk_eth = 1'b0;
  logic eth_reset = 1'b1;
  logic eth_power_up_reset = 1'b1;

  always #4.0 clk_eth = ~clk_eth;

  // register port
  logic        flash_request = 1'b0;
  logic        flash_write = 1'b0;
  logic [15:0] flash_address = '0;
  logic [31:0] flash_data = '0;
  logic        flash_request_end = 1'b0;
  logic        flash_acknowledge;
  logic [31:0] flash_read_data;
  logic [7:0]  flash_status;

  // engine port and board
  logic        engine_request, engine_write;
  logic [31:0] engine_address, engine_data;
  logic        engine_done = 1'b0;
  logic [31:0] engine_read_data = '0;
  logic [7:0]  engine_status = '0;
  logic [3:0]  sequencer_step = 4'd8;
  logic        combs_zero = 1'b0;
  logic        reply_done = 1'b0;
  logic        outputs_hold, boot_ready, reload;
  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

  flash_top #(
    .DETECTORS           (DETECTORS),
    .BOARD_MAC           (BUILD_MAC),
    .BOARD_IP            (BUILD_IP),
    .BUILD_COMMIT        (BUILD),
    .CONFIRM_SECONDS     (60),
    .SECOND_CYCLES       (50_000),
    .BUSY_TIMEOUT_CYCLES (100_000),
    .RETRY_CYCLES        (2_000),
    .RAMP_WAIT_CYCLES    (3_000),
    .REPLY_WAIT_CYCLES   (2_000)
  ) dut (.*);

  spi_nor_model flash (
    .sck (dut.pins.clock_out.MCLK), .cs_n (flash_cs_n), .mosi (flash_mosi), .miso (flash_miso),
    .wp_n (flash_wp_n), .hold_n (flash_hold_n)
  );

  // combs-at-zero timer of the dsp domain
  logic        clk_dsp = 1'b0;
  logic        dsp_reset = 1'b1;
  logic        sample_valid = 1'b0;
  logic [16:0] ramp_level = 17'd1000;
  logic        quiet;
  int          dsp_slot = 0;

  always #4.1667 clk_dsp = ~clk_dsp;

  always @(posedge clk_dsp) begin
    dsp_slot     <= dsp_slot == 5 ? 0 : dsp_slot + 1;
    sample_valid <= dsp_slot == 4;
  end

  combs_quiet quiet_timer (
    .clk (clk_dsp), .reset (dsp_reset), .sample_valid, .ramp_level, .combs_zero (quiet)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // register file behind the bridge's engine port
  logic [31:0] registers [logic [31:0]];
  int          refuse_left = 0;
  int          engine_writes = 0;

  always begin
    @(posedge clk_eth);
    #1;
    if (engine_request && !engine_done) begin
      repeat (4) @(posedge clk_eth);
      #1;
      if (refuse_left > 0 || sequencer_step != 4'd8) begin
        refuse_left--;
        engine_status = PORT_IN_RESET;
      end else begin
        engine_status = PORT_DONE;
        if (engine_write) begin
          registers[engine_address] = engine_data;
          engine_writes++;
        end else
          engine_read_data = registers.exists(engine_address) ? registers[engine_address] : 32'd0;
      end
      engine_done = 1'b1;
      @(posedge clk_eth);
      #1 engine_done = 1'b0;
    end
  end

  // the register addresses of a copy, in order
  function automatic logic [31:0] value_address(input int index);
    int table_values = 8 * DETECTORS * 5;
    logic [31:0] others [16] = '{32'h2000, 32'h2010, 32'h2020, 32'h2030, 32'h2040, 32'h2050, 32'h2060,
                                 32'h2070, 32'h3010, 32'h0003_0000, 32'h0003_0001, 32'h0003_0002,
                                 32'h0003_0004, 32'h0003_0005, 32'h0004_0001, 32'h0004_0002};
    if (index < table_values)
      return 32'(((index / (DETECTORS * 5)) * 128 + (index % (DETECTORS * 5)) / 5) * 8 + index % 5);
    return others[index - table_values];
  endfunction

  task automatic fill_registers(input logic [31:0] seed);
    registers.delete();
    for (int i = 0; i < VALUES; i++)
      registers[value_address(i)] = seed ^ (32'(i) * 32'h9E37_79B9);
  endtask

  function automatic bit registers_hold(input logic [31:0] seed);
    for (int i = 0; i < VALUES; i++)
      if (!registers.exists(value_address(i)) || registers[value_address(i)] != (seed ^ (32'(i) * 32'h9E37_79B9))) begin
        $display("  value %0d at %08h: %08h, expected %08h", i, value_address(i),
                 registers.exists(value_address(i)) ? registers[value_address(i)] : 32'hDEAD_DEAD,
                 seed ^ (32'(i) * 32'h9E37_79B9));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // flash contents
  function automatic logic [31:0] flash_word(input logic [23:0] location);
    return {flash.read_byte(location), flash.read_byte(location + 24'd1), flash.read_byte(location + 24'd2),
            flash.read_byte(location + 24'd3)};
  endfunction

  task automatic put_word(input logic [23:0] location, input logic [31:0] value);
    for (int i = 0; i < 4; i++)
      flash.memory[location + 24'(i)] = value[31 - 8 * i -: 8];
  endtask

  function automatic logic [31:0] crc_of(input logic [23:0] location, input int count);
    logic [31:0] crc = '1;
    for (int i = 0; i < count; i++) begin
      logic [7:0] data = flash.read_byte(location + 24'(i));
      for (int b = 0; b < 8; b++)
        crc = (crc[0] ^ data[b]) ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // register port, driven at the falling edge
  logic [7:0]  last_status;
  logic [31:0] last_data;

  task automatic operation(input bit write, input logic [15:0] location, input logic [31:0] value);
    int waited = 0;
    @(negedge clk_eth);
    flash_request = 1'b1;
    flash_write   = write;
    flash_address = location;
    flash_data    = value;
    do begin
      @(negedge clk_eth);
      waited++;
    end while (!flash_acknowledge && waited < 4096);
    last_status   = flash_acknowledge ? flash_status : 8'hFF;
    last_data     = flash_read_data;
    flash_request = 1'b0;
    while (flash_acknowledge) @(negedge clk_eth);
  endtask

  task automatic read_register(input logic [15:0] location, output logic [31:0] value);
    operation(1'b0, location, 32'd0);
    value = last_data;
  endtask

  task automatic request_end();
    @(negedge clk_eth);
    flash_request_end = 1'b1;
    @(negedge clk_eth);
    flash_request_end = 1'b0;
  endtask

  // run a command in one request and wait for the status to read not busy
  task automatic run_command(input logic [3:0] code, output logic [31:0] status);
    operation(1'b1, REG_COMMAND, {28'd0, code});
    request_end();
    do begin
      repeat (50) @(posedge clk_eth);
      read_register(REG_STATUS, status);
    end while (status[0]);
  endtask

  // A reset may cut a command of the power-up reads at any clock phase.
  task automatic power_up();
    @(negedge clk_eth);
    flash.cut_allowed  = 1'b1;
    eth_reset          = 1'b1;
    eth_power_up_reset = 1'b1;
    repeat (10) @(negedge clk_eth);
    eth_reset          = 1'b0;
    eth_power_up_reset = 1'b0;
    flash.cut_allowed  = 1'b0;
  endtask

  task automatic eth_reset_pulse();
    @(negedge clk_eth);
    flash.cut_allowed = 1'b1;
    eth_reset         = 1'b1;
    repeat (10) @(negedge clk_eth);
    eth_reset         = 1'b0;
    flash.cut_allowed = 1'b0;
  endtask

  task automatic wait_restore();
    int waited = 0;
    while (outputs_hold && waited < 2_000_000) begin
      @(posedge clk_eth);
      waited++;
    end
  endtask

  // write a valid identity and header into the flash
  task automatic put_identity();
    put_word(IDENTITY_ADDRESS, IDENTITY_MAGIC);
    put_word(IDENTITY_ADDRESS + 24'd4, 32'h0000_0252);
    put_word(IDENTITY_ADDRESS + 24'd8, 32'h4400_0042);
    put_word(IDENTITY_ADDRESS + 24'd12, 32'hC0A8_0142);
    put_word(IDENTITY_ADDRESS + 24'd16, 32'd4242);
    put_word(IDENTITY_ADDRESS + 24'd20, crc_of(IDENTITY_ADDRESS, 20));
  endtask

  task automatic put_header(input logic [31:0] build);
    put_word(HEADER_ADDRESS, HEADER_MAGIC);
    put_word(HEADER_ADDRESS + 24'd4, 32'd1024);
    put_word(HEADER_ADDRESS + 24'd8, crc_of(24'd0, 1024));
    put_word(HEADER_ADDRESS + 24'd12, build);
    put_word(HEADER_ADDRESS + 24'd16, crc_of(HEADER_ADDRESS, 16));
  endtask

  task automatic blank_confirmation();
    for (int i = 0; i < 4; i++)
      flash.memory.delete(CONFIRMATION_ADDRESS + 24'(i));
  endtask

  // step the ramp once per sample, as the detector engine does
  task automatic ramp_samples(input logic [16:0] level, input int samples);
    for (int i = 0; i < samples; i++) begin
      @(posedge clk_dsp iff sample_valid);
      ramp_level <= level;
    end
  endtask

  logic [31:0] value, status;
  int          hold_cycles;
  int          quiet_samples;
  int          seconds_before;
  logic [7:0]  save_answer;
  realtime     start_time;

  initial begin
    flash.program_time = 2_000.0;
    flash.sector_time  = 5_000.0;
    flash.block_time   = 10_000.0;

    $display("case: combs at zero only after 4,800 samples of a zero ramp");
    repeat (20) @(posedge clk_dsp);
    dsp_reset = 1'b0;
    ramp_samples(17'd1000, 10);
    check(!quiet, "combs not at zero while the ramp is up");
    for (int level = 1000; level >= 0; level -= 100)
      ramp_samples(17'(level), 1);
    quiet_samples = 0;
    while (!quiet && quiet_samples < 10000) begin
      @(posedge clk_dsp iff sample_valid);
      quiet_samples++;
    end
    check(quiet_samples >= 4800 && quiet_samples <= 4802,
          $sformatf("combs at zero %0d samples after the ramp reached zero", quiet_samples));
    ramp_samples(17'd1, 1);
    ramp_samples(17'd0, 4400);
    check(!quiet, "one sample of ramp starts the count again");
    ramp_samples(17'd0, 402);
    repeat (12) @(posedge clk_dsp);
    check(quiet, "combs at zero 4,800 samples after that sample");
    dsp_reset = 1'b1;
    repeat (2) @(posedge clk_dsp);
    check(!quiet, "dsp reset clears the count");

    $display("case: power-up on a blank flash");
    fill_registers(32'h1111_0000);
    power_up();
    wait (boot_ready);
    check(board_mac == BUILD_MAC && board_ip == BUILD_IP, "blank identity leaves the build's addresses");
    wait_restore();
    check(!outputs_hold, "hold released with no settings copy");
    read_register(REG_IDENTITY, value);
    check(value == 32'd2, $sformatf("identity status blank (%0h)", value));
    read_register(REG_FLASH_ID, value);
    check(value == 32'hEF_4018, $sformatf("JEDEC ID read (%06h)", value));
    read_register(REG_IMAGE, value);
    check(value == 32'h0000_0029, $sformatf("image: primary, not confirmed, timer running, reason 2 (%08h)", value));
    read_register(REG_SETTINGS, value);
    check(value == 32'h10, $sformatf("settings: restore done, no copy (%02h)", value));
    read_register(REG_SIGNATURE, value);
    check(value[17:0] == dut.boot.role_signature && value != 0, "role signature readable");

    $display("case: confirm without a header stops the timer");
    run_command(COMMAND_CONFIRM, status);
    check(status[11:8] == ERROR_NO_HEADER, $sformatf("confirm answers error 6 (%08h)", status));
    read_register(REG_IMAGE, value);
    check(!value[3], "timer stopped");

    $display("case: save into copy A, then B");
    run_command(COMMAND_SAVE, status);
    check(status[11:8] == ERROR_NONE && status[2] == 1'b0, $sformatf("first save done (%08h)", status));
    read_register(REG_SETTINGS, value);
    check(value == 32'h14, $sformatf("copy A valid (%02h)", value));
    read_register(REG_SEQUENCE, value);
    check(value == 32'd1, "sequence 1");
    check(flash_word(SETTINGS_A_ADDRESS) == SETTINGS_MAGIC
          && flash_word(SETTINGS_A_ADDRESS + 24'd8) == {16'(VALUES), 8'd1, 8'(DETECTORS)}
          && flash_word(SETTINGS_A_ADDRESS + 24'd12) == registers[value_address(0)]
          && flash_word(SETTINGS_A_ADDRESS + 24'(BYTES - 8)) == registers[value_address(VALUES - 1)]
          && flash_word(SETTINGS_A_ADDRESS + 24'(BYTES - 4)) == crc_of(SETTINGS_A_ADDRESS, BYTES - 4),
          "copy A holds magic, format, values and CRC");
    fill_registers(32'h2222_0000);
    refuse_left = 3;
    run_command(COMMAND_SAVE, status);
    check(status[11:8] == ERROR_NONE, $sformatf("second save done through three refused reads (%08h)", status));
    read_register(REG_SETTINGS, value);
    check(value == 32'h1C, $sformatf("both copies valid (%02h)", value));
    read_register(REG_SEQUENCE, value);
    check(value == 32'd2 && flash_word(SETTINGS_B_ADDRESS + 24'd4) == 32'd2, "copy B carries sequence 2");

    $display("case: power-up restores the newer copy");
    registers.delete();
    sequencer_step = 4'd3;
    power_up();
    repeat (60_000) @(posedge clk_eth);
    check(outputs_hold && engine_writes == 0, "restore waits for sequencer step 8 with the outputs held");
    read_register(REG_STATUS, status);
    operation(1'b1, REG_COMMAND, {28'd0, COMMAND_SAVE});
    save_answer = last_status;
    request_end();
    repeat (100) @(posedge clk_eth);
    read_register(REG_STATUS, value);
    check(!status[0] && save_answer == PORT_BUSY && value == status && !dut.settings.save_busy,
          $sformatf("save refused with status 3 before the restore is done (%0d, status %08h)", save_answer, value));
    engine_writes = 0;
    sequencer_step = 4'd8;
    wait_restore();
    check(!outputs_hold && registers_hold(32'h2222_0000) && engine_writes == VALUES,
          $sformatf("copy B written once, value by value (%0d writes)", engine_writes));
    read_register(REG_SETTINGS, value);
    check(value == 32'h1E, $sformatf("restored from B, both valid (%02h)", value));

    $display("case: a save that cannot read a register");
    refuse_left = 1_000_000;
    run_command(COMMAND_SAVE, status);
    refuse_left = 0;
    check(status[11:8] == ERROR_SAVE, $sformatf("error 7 after the retry time (%08h)", status));
    read_register(REG_SETTINGS, value);
    check(value == 32'h3A, $sformatf("copy A invalid, B kept, save failed (%02h)", value));

    $display("case: a corrupt copy falls back to the other");
    registers.delete();
    flash.memory[SETTINGS_B_ADDRESS + 24'd100] = 8'h00;
    fill_registers(32'h3333_0000);
    power_up();
    wait_restore();
    read_register(REG_SETTINGS, value);
    check(value == 32'h10, $sformatf("no valid copy left, restore done (%02h)", value));
    run_command(COMMAND_SAVE, status);
    registers.delete();
    power_up();
    wait_restore();
    read_register(REG_SETTINGS, value);
    check(status[11:8] == ERROR_NONE && value == 32'h15 && registers_hold(32'h3333_0000),
          $sformatf("new save into A restored after a power-up (%02h)", value));

    $display("case: identity taken after an eth reset");
    put_identity();
    eth_reset_pulse();
    wait (boot_ready);
    check(board_mac == 48'h0252_4400_0042 && board_ip == 32'hC0A8_0142, "MAC and IPv4 from the identity");
    read_register(REG_IDENTITY, value);
    check(value == 32'd1, "identity status read");
    read_register(REG_SERIAL, value);
    check(value == 32'd4242, "serial number");
    read_register(REG_SETTINGS, value);
    check(value[4] && !outputs_hold, "restore not run again after an eth reset");

    $display("case: a header of an earlier build confirms nothing");
    put_header(EARLIER);
    put_word(CONFIRMATION_ADDRESS, CONFIRMED);
    power_up();
    wait (boot_ready);
    wait_restore();
    read_register(REG_IMAGE, value);
    check(value == 32'h0000_0129, $sformatf("confirmed earlier header: not confirmed, timer running (%08h)", value));
    run_command(COMMAND_CONFIRM, status);
    check(status[11:8] == ERROR_NO_HEADER, $sformatf("confirm answers error 6 (%08h)", status));
    read_register(REG_IMAGE, value);
    check(value == 32'h0000_0121, $sformatf("still not confirmed, timer stopped (%08h)", value));
    blank_confirmation();
    power_up();
    wait (boot_ready);
    wait_restore();
    run_command(COMMAND_CONFIRM, status);
    check(status[11:8] == ERROR_NO_HEADER && flash_word(CONFIRMATION_ADDRESS) == 32'hFFFF_FFFF,
          $sformatf("blank word under an earlier header: error 6, nothing programmed (%08h)", status));

    $display("case: a torn confirmation word is refused");
    put_header(BUILD);
    put_word(CONFIRMATION_ADDRESS, 32'h434F_FFFF);
    power_up();
    wait (boot_ready);
    wait_restore();
    read_register(REG_IMAGE, value);
    check(value == 32'h0000_0129, $sformatf("torn word: not confirmed, timer running (%08h)", value));
    run_command(COMMAND_CONFIRM, status);
    check(status[11:8] == ERROR_NO_HEADER && flash_word(CONFIRMATION_ADDRESS) == 32'h434F_FFFF,
          $sformatf("confirm answers error 6 and programs nothing (%08h)", status));
    read_register(REG_IMAGE, value);
    check(value == 32'h0000_0121, $sformatf("timer stopped (%08h)", value));

    $display("case: confirm with a valid header");
    blank_confirmation();
    put_header(BUILD);
    power_up();
    wait (boot_ready);
    wait_restore();
    read_register(REG_IMAGE, value);
    check(value == 32'h0000_0129, $sformatf("header valid, not confirmed (%08h)", value));
    run_command(COMMAND_CONFIRM, status);
    check(status[11:8] == ERROR_NONE && flash_word(CONFIRMATION_ADDRESS) == CONFIRMED,
          $sformatf("confirmation word programmed (%08h)", status));
    read_register(REG_IMAGE, value);
    check(value[2] && !value[3], $sformatf("confirmed, timer stopped (%08h)", value));
    power_up();
    wait (boot_ready);
    wait_restore();
    repeat (20_000) @(posedge clk_eth);
    read_register(REG_IMAGE, value);
    check(value == 32'h0000_0115, $sformatf("reason 1 after the next power-up (%08h)", value));

    $display("case: reboot command");
    combs_zero = 1'b0;
    hold_cycles = 0;
    operation(1'b1, REG_COMMAND, {28'd0, COMMAND_REBOOT});
    fork
      begin
        repeat (100) @(posedge clk_eth);
        check(outputs_hold && !reload, "hold raised, PROGRAMN not yet");
        combs_zero = 1'b1;
        repeat (100) @(posedge clk_eth);
        check(!reload, "PROGRAMN waits for the end of the request");
        request_end();
        repeat (100) @(posedge clk_eth);
        check(!reload, "PROGRAMN waits for the reply");
        @(negedge clk_eth) reply_done = 1'b1;
        @(negedge clk_eth) reply_done = 1'b0;
        repeat (60) @(posedge clk_eth);
        check(!reload, "PROGRAMN held while the reply's last bytes leave the pins");
        repeat (10) @(posedge clk_eth);
        check(reload, "PROGRAMN low 70 cycles after the reply");
      end
    join
    eth_reset_pulse();
    repeat (100) @(posedge clk_eth);
    check(reload, "PROGRAMN kept low");

    $display("case: reboot with the reply sent during the ramp");
    combs_zero = 1'b0;
    power_up();
    wait (boot_ready);
    wait_restore();
    repeat (20_000) @(posedge clk_eth);
    operation(1'b1, REG_COMMAND, {28'd0, COMMAND_REBOOT});
    @(negedge clk_eth) reply_done = 1'b1;
    @(negedge clk_eth) reply_done = 1'b0;
    request_end();
    repeat (50) @(posedge clk_eth);
    @(negedge clk_eth) reply_done = 1'b1;
    @(negedge clk_eth) reply_done = 1'b0;
    repeat (200) @(posedge clk_eth);
    check(outputs_hold && !reload, "PROGRAMN waits for the combs once the reply has gone");
    @(negedge clk_eth) combs_zero = 1'b1;
    hold_cycles = 0;
    while (!reload && hold_cycles < 5_000) begin
      @(posedge clk_eth);
      hold_cycles++;
    end
    check(reload && hold_cycles <= 8,
          $sformatf("PROGRAMN %0d cycles after the combs reach zero, the reply sent during the ramp", hold_cycles));

    $display("case: golden image reports whether the primary slot holds a bitstream");
    combs_zero = 1'b0;
    dut.role_memory.words[0] = ROLE_GOLDEN;
    for (int i = 0; i < 256; i++)
      flash.memory.delete(24'(i));
    put_word(PRIMARY_BITSTREAM_ADDRESS, 32'hFFFF_BDB3);
    power_up();
    wait (boot_ready);
    repeat (20_000) @(posedge clk_eth);
    read_register(REG_IMAGE, value);
    check(value[1:0] == 2'd2 && value[7:4] == 4'd4,
          $sformatf("golden image, primary slot holds a bitstream: reason 4 (%08h)", value));
    for (int i = 0; i < 4; i++)
      flash.memory.delete(PRIMARY_BITSTREAM_ADDRESS + 24'(i));
    power_up();
    wait (boot_ready);
    repeat (20_000) @(posedge clk_eth);
    read_register(REG_IMAGE, value);
    check(value[1:0] == 2'd2 && value[7:4] == 4'd3,
          $sformatf("golden image, primary slot blank: reason 3 (%08h)", value));
    dut.role_memory.words[0] = ROLE_PRIMARY;

    $display("case: unconfirmed primary erases block 0 when the timer runs out");
    combs_zero = 1'b0;
    blank_confirmation();
    put_word(24'd0, 32'hAABB_CCDD);
    power_up();
    start_time = $realtime;
    wait (boot_ready);
    repeat (100_000) @(posedge clk_eth);
    read_register(REG_CONFIRM_TIME, value);
    check(!reload && flash_word(24'd0) == 32'hAABB_CCDD && value >= 32'd57 && value <= 32'd59,
          $sformatf("slot kept while the timer runs, %0d s left", value));

    // an eth reset in the middle of the time
    repeat (1_250_000) @(posedge clk_eth);
    read_register(REG_CONFIRM_TIME, value);
    seconds_before = int'(value);
    eth_reset_pulse();
    wait (boot_ready);
    repeat (20_000) @(posedge clk_eth);
    read_register(REG_IMAGE, status);
    read_register(REG_CONFIRM_TIME, value);
    check(status[3] && int'(value) <= seconds_before && int'(value) >= seconds_before - 1 && seconds_before < 50,
          $sformatf("timer runs on through an eth reset, %0d s left before and %0d after", seconds_before, value));
    wait (reload || $realtime > start_time + 100.0e6);
    check(reload && flash_word(24'd0) == 32'hFFFF_FFFF && $realtime < start_time + 26.0e6,
          $sformatf("block 0 erased, then PROGRAMN, %.2f ms after the power-up", ($realtime - start_time) / 1.0e6));

    check(flash.violations == 0, $sformatf("flash model saw %0d violations", flash.violations));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
