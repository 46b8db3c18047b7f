// Flash controller testbench

`timescale 1ns / 1ps

module tb_flash;
  import flash_pkg::*;

  localparam int TIMEOUT_CYCLES = 40_000;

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

  // access clients
  logic            access_ready;
  logic [2:0]      access_request;
  logic [2:0][2:0] access_kind;
  logic [2:0][23:0] access_address;
  logic [2:0][24:0] access_count;
  logic [2:0]      access_done;
  logic [2:0]      access_error;
  logic [2:0]      write_valid;
  logic [2:0][7:0] write_byte;
  logic [2:0]      write_ready;
  logic [2:0]      read_valid;
  logic [2:0][7:0] read_byte;
  logic [2:0]      read_ready;
  logic [2:0]      read_check;
  logic [31:0]     check_crc;

  // clients 1 (boot) and 2 (settings) are driven here
  logic [2:1]       client_request = '0;
  logic [2:1][2:0]  client_kind = '0;
  logic [2:1][23:0] client_address = '0;
  logic [2:1][24:0] client_count = '0;
  logic [2:1]       client_write_valid = '0;
  logic [2:1][7:0]  client_write_byte = '0;
  logic [2:1]       client_read_ready = '0;

  assign access_request[2:1] = client_request;
  assign access_kind[2:1]    = client_kind;
  assign access_address[2:1] = client_address;
  assign access_count[2:1]   = client_count;
  assign write_valid[2:1]    = client_write_valid;
  assign write_byte[2:1]     = client_write_byte;
  assign read_ready[2:1]     = client_read_ready;
  assign read_check[2:1]     = '0;

  // engine side
  logic        boot_ready = 1'b0;
  logic        role_golden = 1'b0;
  logic        settings_locked = 1'b0;
  logic        engine_command_start;
  logic [3:0]  engine_command;
  logic        engine_command_busy = 1'b0;
  logic [3:0]  engine_command_error = '0;

  localparam logic [31:0] IMAGE_STATUS      = 32'h0000_0125;
  localparam logic [9:0]  CONFIRM_SECONDS   = 10'd537;
  localparam logic [2:0]  IDENTITY_STATUS   = 3'b001;
  localparam logic [31:0] SERIAL_NUMBER     = 32'h0000_4D2A;
  localparam logic [47:0] BOARD_MAC         = 48'h02_52_44_00_00_17;
  localparam logic [31:0] BOARD_IP          = 32'hC0A8_0117;
  localparam logic [5:0]  SETTINGS_STATUS   = 6'b01_0110;
  localparam logic [31:0] SETTINGS_SEQUENCE = 32'h0000_0009;
  localparam logic [17:0] ROLE_SIGNATURE    = 18'h2_5A3C;

  logic [23:0] flash_id = '0;

  // pins
  logic spi_clock, spi_select_n, spi_data_out, spi_data_in;
  logic flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
  wire  flash_sck;

  flash_registers registers (
    .clk_eth, .eth_reset, .eth_power_up_reset,
    .flash_request, .flash_write, .flash_address, .flash_data, .flash_request_end,
    .flash_acknowledge, .flash_read_data, .flash_status,
    .access_request (access_request[0]), .access_kind (access_kind[0]),
    .access_address (access_address[0]), .access_count (access_count[0]),
    .access_done (access_done[0]), .access_error (access_error[0]),
    .write_valid (write_valid[0]), .write_byte (write_byte[0]), .write_ready (write_ready[0]),
    .read_valid (read_valid[0]), .read_byte (read_byte[0]), .read_ready (read_ready[0]),
    .read_check (read_check[0]), .check_crc,
    .boot_ready, .role_golden, .settings_locked,
    .image_status (IMAGE_STATUS), .confirm_seconds (CONFIRM_SECONDS),
    .identity_status (IDENTITY_STATUS), .serial_number (SERIAL_NUMBER), .board_mac (BOARD_MAC),
    .board_ip (BOARD_IP), .settings_status (SETTINGS_STATUS),
    .settings_sequence (SETTINGS_SEQUENCE), .flash_id, .role_signature (ROLE_SIGNATURE),
    .engine_command_start, .engine_command, .engine_command_busy, .engine_command_error
  );

  flash_access #(
    .BUSY_TIMEOUT_CYCLES (TIMEOUT_CYCLES)
  ) access (
    .clk_eth, .eth_reset, .access_ready,
    .access_request, .access_kind, .access_address, .access_count, .access_done, .access_error,
    .write_valid, .write_byte, .write_ready, .read_valid, .read_byte, .read_ready,
    .read_check, .check_clear (1'b0), .check_valid (1'b0), .check_byte (8'h00), .check_crc,
    .spi_clock, .spi_select_n, .spi_data_out, .spi_data_in
  );

  flash_io pins (
    .spi_clock, .spi_select_n, .spi_data_out, .spi_data_in,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n
  );

  // the clock reaches the flash through the USRMCLK model
  assign flash_sck = pins.clock_out.MCLK;

  spi_nor_model flash (
    .sck (flash_sck), .cs_n (flash_cs_n), .mosi (flash_mosi), .miso (flash_miso),
    .wp_n (flash_wp_n), .hold_n (flash_hold_n)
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

  function automatic logic [31:0] crc32(input logic [7:0] bytes [$]);
    logic [31:0] remainder = '1;
    foreach (bytes[k])
      for (int i = 0; i < 8; i++)
        remainder = (remainder >> 1) ^ ((remainder[0] ^ bytes[k][i]) ? 32'hEDB8_8320 : 32'h0);
    return ~remainder;
  endfunction

  // engine commands answer from the cycle after their start, and an eth reset ends them
  int          engine_cycles = 50;
  int          engine_left = 0;
  logic [3:0]  engine_result = '0;
  int          engine_starts = 0;
  logic [3:0]  engine_last = '0;
  bit          engine_hold = 1'b0;

  always @(posedge clk_eth or posedge eth_reset)
    if (eth_reset)
      engine_command_busy <= 1'b0;
    else if (engine_command_start) begin
      engine_starts++;
      engine_last = engine_command;
      engine_command_busy <= 1'b1;
      engine_left <= engine_cycles;
    end else if (engine_command_busy) begin
      if (engine_left > 0)
        engine_left <= engine_left - 1;
      else if (!engine_hold) begin
        engine_command_error <= engine_result;
        engine_command_busy  <= 1'b0;
      end
    end

  // register port operations
  logic [7:0]  last_status;
  logic [31:0] last_data;

  // Drive and sample the ports at the falling edge, half a cycle away from the flops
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
    last_status = flash_acknowledge ? flash_status : 8'hFF;
    last_data   = flash_read_data;
    flash_request = 1'b0;
    while (flash_acknowledge && waited < 8192) begin
      @(negedge clk_eth);
      waited++;
    end
  endtask

  task automatic request_end();
    @(negedge clk_eth);
    flash_request_end = 1'b1;
    @(negedge clk_eth);
    flash_request_end = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] location, input logic [31:0] value,
                                input logic [7:0] expected, input string name);
    operation(1'b1, location, value);
    check(last_status == expected, $sformatf("%s: status %0d, expected %0d", name, last_status, expected));
  endtask

  function automatic logic [31:0] status_word_of(input bit busy, input bit done, input logic [3:0] command,
                                                 input logic [3:0] code);
    return {20'd0, code, command, 1'b0, code != 4'd0 && done, done, busy};
  endfunction

  task automatic read_register(input logic [15:0] location, output logic [31:0] value);
    operation(1'b0, location, 32'd0);
    value = last_data;
  endtask

  // wait for the status to read not busy
  task automatic wait_idle(output logic [31:0] status, input realtime limit = 4.0e6);
    realtime start = $realtime;
    do begin
      repeat (20) @(posedge clk_eth);
      read_register(REG_STATUS, status);
    end while (status[0] && $realtime - start < limit);
  endtask

  // one command in one request, then the end of that request
  task automatic command(input logic [3:0] code, input logic [7:0] expected, input string name);
    write_register(REG_COMMAND, {28'd0, code}, expected, name);
    request_end();
  endtask

  task automatic run_command(input logic [3:0] code, input logic [3:0] error, input string name);
    logic [31:0] status;
    command(code, PORT_DONE, {name, " starts"});
    wait_idle(status);
    check(status == status_word_of(1'b0, 1'b1, code, error),
          $sformatf("%s: status %08h, expected %08h", name, status, status_word_of(1'b0, 1'b1, code, error)));
  endtask

  task automatic set_address(input logic [23:0] location);
    write_register(REG_ADDRESS, {8'd0, location}, PORT_DONE, $sformatf("address %06h written", location));
  endtask

  // read or program through client 1 or 2, stalling the stream at random
  task automatic client_read(input int client, input logic [2:0] kind, input logic [23:0] location,
                             input int count, input int stall, output logic [7:0] bytes [$],
                             output bit error);
    int cycles = 0;
    bytes = {};
    @(negedge clk_eth);
    client_request[client] = 1'b1;
    client_kind[client]    = kind;
    client_address[client] = location;
    client_count[client]   = 25'(count);
    forever begin
      @(negedge clk_eth);
      cycles++;
      if (access_done[client] || cycles > 5_000_000)
        break;
      client_read_ready[client] = stall == 0 || $urandom_range(99) >= stall;
      if (read_valid[client] && client_read_ready[client])
        bytes.push_back(read_byte[client]);
    end
    error = access_error[client];
    client_request[client]    = 1'b0;
    client_read_ready[client] = 1'b0;
  endtask

  task automatic client_program(input int client, input logic [23:0] location,
                                input logic [7:0] bytes [$], input int stall, output bit error);
    int index = 0;
    int cycles = 0;
    bit moved = 1'b0;
    @(negedge clk_eth);
    client_request[client] = 1'b1;
    client_kind[client]    = ACCESS_PROGRAM;
    client_address[client] = location;
    client_count[client]   = 25'(bytes.size());
    forever begin
      @(negedge clk_eth);
      cycles++;
      if (moved)
        index++;
      if (access_done[client] || cycles > 5_000_000)
        break;
      if (index < bytes.size() && (client_write_valid[client] && !moved || stall == 0
                                   || $urandom_range(99) >= stall)) begin
        client_write_valid[client] = 1'b1;
        client_write_byte[client]  = bytes[index];
      end else
        client_write_valid[client] = 1'b0;
      moved = client_write_valid[client] && write_ready[client];
    end
    check(index == bytes.size(), $sformatf("client %0d wrote %0d of %0d bytes", client, index, bytes.size()));
    error = access_error[client];
    client_request[client]     = 1'b0;
    client_write_valid[client] = 1'b0;
  endtask

  // the boot engine's part after an eth reset: the JEDEC ID through client 1
  task automatic boot();
    logic [7:0] bytes [$];
    bit error;
    int waited = 0;
    boot_ready = 1'b0;
    while (!access_ready && waited < 1_000_000) begin
      @(posedge clk_eth);
      waited++;
    end
    client_read(1, ACCESS_READ_ID, 24'd0, 3, 0, bytes, error);
    flash_id   = bytes.size() == 3 ? {bytes[0], bytes[1], bytes[2]} : 24'hDEAD00;
    boot_ready = 1'b1;
    @(negedge clk_eth);
  endtask

  task automatic eth_reset_pulse(input bit power_up);
    @(posedge clk_eth);
    #1;
    flash.cut_allowed = 1'b1;
    eth_reset = 1'b1;
    eth_power_up_reset = power_up;
    boot_ready = 1'b0;
    repeat (4) @(posedge clk_eth);
    #1;
    eth_reset = 1'b0;
    eth_power_up_reset = 1'b0;
    flash.cut_allowed = 1'b0;
  endtask

  function automatic logic [7:0] flash_byte(input logic [23:0] location);
    return flash.read_byte(location);
  endfunction

  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] page_words [64];
  logic [7:0]  bytes [$];
  logic [7:0]  expected_bytes [$];
  bit          error;
  int          mismatches;
  int          count;
  realtime     erase_end;
  logic [15:0] read_only [13];
  logic [31:0] read_only_values [13];
  logic [31:0] unknown_codes [5] = '{32'd0, 32'd9, 32'd15, 32'h12, 32'h8000_0001};
  logic [23:0] protected_addresses [7] = '{24'h33_0000, 24'h33_FFFF, 24'h34_0000, 24'h63_FFFF, 24'h64_0000,
                                           24'hFF_FF00, 24'hFF_FFFF};
  logic [23:0] settings_addresses [2] = '{24'h31_0000, 24'h32_8000};
  logic [3:0]  busy_codes [10] = '{4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd0, 4'd12};

  initial begin
    $display("flash: unit testbench");

    // power-up, with the status busy until the boot engine is done
    repeat (5) @(posedge clk_eth);
    #1;
    eth_reset = 1'b0;
    eth_power_up_reset = 1'b0;
    check(flash_cs_n && !flash_sck && flash_wp_n && flash_hold_n, "pins idle after reset");

    $display("flash: power-up");
    read_register(REG_STATUS, status);
    check(last_status == PORT_DONE && status[0], "status reads busy before boot ready");
    write_register(REG_COMMAND, 32'd1, PORT_BUSY, "command before boot ready");
    write_register(16'h0005, 32'h1234, PORT_BUSY, "buffer write before boot ready");
    write_register(REG_ADDRESS, 32'h1234, PORT_BUSY, "address write before boot ready");
    write_register(REG_LENGTH, 32'h1234, PORT_BUSY, "length write before boot ready");
    boot();
    check(flash_id == 24'hEF_4018, $sformatf("JEDEC ID through client 1 reads %06h", flash_id));
    check(flash.status_reads >= 1, "status polled before access ready");
    read_register(REG_STATUS, status);
    check(status == 32'd0, $sformatf("status after power-up %08h", status));

    // read-only registers
    $display("flash: read-only registers");
    read_only = '{REG_CRC, REG_IMAGE, REG_CONFIRM_TIME, REG_IDENTITY, REG_SERIAL, REG_MAC_HIGH,
                  REG_MAC_LOW, REG_IP, REG_SETTINGS, REG_SEQUENCE, REG_FLASH_ID, REG_SIGNATURE, REG_STATUS};
    read_only_values = '{32'd0, IMAGE_STATUS, {22'd0, CONFIRM_SECONDS}, {29'd0, IDENTITY_STATUS},
                         SERIAL_NUMBER, {16'd0, BOARD_MAC[47:32]}, BOARD_MAC[31:0], BOARD_IP,
                         {26'd0, SETTINGS_STATUS}, SETTINGS_SEQUENCE, 32'h00EF_4018,
                         {14'd0, ROLE_SIGNATURE}, 32'd0};
    foreach (read_only[i]) begin
      read_register(read_only[i], value);
      check(value == read_only_values[i] && last_status == PORT_DONE,
            $sformatf("register %04h reads %08h", read_only[i], value));
      write_register(read_only[i], 32'hFFFF_FFFF, PORT_REFUSED, $sformatf("write to read-only %04h", read_only[i]));
    end
    read_register(REG_STATUS, status);
    check(status == 32'd0, "refused register writes leave the status");
    read_register(REG_COMMAND, value);
    check(value == 32'd0, "command reads 0");
    read_register(REG_UNLOCK, value);
    check(value == 32'd0, "unlock reads 0");
    read_register(16'h0051, value);
    check(value == 32'd0 && last_status == PORT_DONE, "unused address reads 0");
    write_register(16'h0051, 32'h5, PORT_DONE, "unused address ignores a write");
    write_register(16'h8000, 32'h5, PORT_DONE, "far address ignores a write");

    // address, length and page buffer
    $display("flash: address, length and page buffer");
    write_register(REG_ADDRESS, 32'hFFFF_FFFF, PORT_DONE, "address write");
    read_register(REG_ADDRESS, value);
    check(value == 32'h00FF_FFFF, $sformatf("address keeps 24 bits, %08h", value));
    write_register(REG_LENGTH, 32'hFFFF_FFFF, PORT_DONE, "length write");
    read_register(REG_LENGTH, value);
    check(value == 32'h01FF_FFFF, $sformatf("length keeps 25 bits, %08h", value));
    for (int i = 0; i < 64; i++) begin
      page_words[i] = $urandom;
      operation(1'b1, 16'(i), page_words[i]);
    end
    mismatches = 0;
    for (int i = 0; i < 64; i++) begin
      read_register(16'(i), value);
      if (value != page_words[i])
        mismatches++;
    end
    check(mismatches == 0, $sformatf("page buffer written and read back, %0d mismatches", mismatches));

    // erase a sector that holds data, leaving its neighbours
    $display("flash: erase sector");
    for (int i = 0; i < 3 * 4096; i++)
      flash.memory[24'h0A_0000 + 24'(i)] = 8'h5A;
    set_address(24'h0A_1234);
    run_command(COMMAND_ERASE_SECTOR, ERROR_NONE, "erase sector");
    mismatches = 0;
    for (int i = 0; i < 3 * 4096; i++)
      if (flash_byte(24'h0A_0000 + 24'(i)) != (i / 4096 == 1 ? 8'hFF : 8'h5A))
        mismatches++;
    check(mismatches == 0, $sformatf("sector 0x0A1000 erased, neighbours kept, %0d mismatches", mismatches));

    // program the page buffer into the erased sector
    $display("flash: program page");
    set_address(24'h0A_12FF);
    run_command(COMMAND_PROGRAM_PAGE, ERROR_NONE, "program page");
    mismatches = 0;
    for (int i = 0; i < 256; i++)
      if (flash_byte(24'h0A_1200 + 24'(i)) != page_words[i / 4][31 - 8 * (i % 4) -: 8])
        mismatches++;
    check(mismatches == 0, $sformatf("page 0x0A1200 holds the buffer big-endian, %0d mismatches", mismatches));
    check(flash_byte(24'h0A_11FF) == 8'hFF && flash_byte(24'h0A_1300) == 8'hFF, "bytes around the page untouched");

    // read a page into the buffer
    $display("flash: read page");
    for (int i = 0; i < 256; i++)
      flash.memory[24'h34_5600 + 24'(i)] = 8'($urandom);
    set_address(24'h34_5678);
    run_command(COMMAND_READ_PAGE, ERROR_NONE, "read page in the golden image");
    mismatches = 0;
    for (int i = 0; i < 64; i++) begin
      read_register(16'(i), value);
      if (value != {flash_byte(24'h34_5600 + 24'(4 * i)), flash_byte(24'h34_5601 + 24'(4 * i)),
                    flash_byte(24'h34_5602 + 24'(4 * i)), flash_byte(24'h34_5603 + 24'(4 * i))})
        mismatches++;
    end
    check(mismatches == 0, $sformatf("buffer holds the page big-endian, %0d mismatches", mismatches));

    // page buffer reads while a read page runs
    set_address(24'h0A_1200);
    command(COMMAND_READ_PAGE, PORT_DONE, "read page for a buffer read during it");
    count = 0;
    for (int i = 0; i < 20; i++) begin
      read_register(16'(i), value);
      if (last_status == PORT_DONE)
        count++;
    end
    check(count == 20, "buffer reads answered while a read page runs");
    wait_idle(status);
    read_register(16'd63, value);
    check(value == page_words[63], "read page back after reads during it");

    // erase a block
    $display("flash: erase block");
    for (int i = 0; i < 65536; i += 255)
      flash.memory[24'h05_0000 + 24'(i)] = 8'h00;
    flash.memory[24'h06_0000] = 8'h11;
    set_address(24'h05_ABCD);
    run_command(COMMAND_ERASE_BLOCK, ERROR_NONE, "erase block");
    mismatches = 0;
    for (int i = 0; i < 65536; i++)
      if (flash_byte(24'h05_0000 + 24'(i)) != 8'hFF)
        mismatches++;
    check(mismatches == 0 && flash_byte(24'h06_0000) == 8'h11,
          $sformatf("block 5 erased, block 6 kept, %0d mismatches", mismatches));

    // CRC against the reference and zlib's check value
    $display("flash: CRC");
    expected_bytes = {};
    for (int i = 0; i < 9; i++) begin
      flash.memory[24'h20_0000 + 24'(i)] = 8'h31 + 8'(i);
      expected_bytes.push_back(8'h31 + 8'(i));
    end
    set_address(24'h20_0000);
    write_register(REG_LENGTH, 32'd9, PORT_DONE, "length 9");
    run_command(COMMAND_CRC, ERROR_NONE, "CRC of 123456789");
    read_register(REG_CRC, value);
    check(value == 32'hCBF4_3926, $sformatf("CRC of 123456789 reads %08h", value));
    expected_bytes = {};
    for (int i = 0; i < 3000; i++) begin
      flash.memory[24'hFF_F000 + 24'(i)] = 8'($urandom);
    end
    for (int i = 0; i < 5000; i++)
      expected_bytes.push_back(flash_byte(24'hFF_F000 + 24'(i)));
    set_address(24'hFF_F000);
    write_register(REG_LENGTH, 32'd5000, PORT_DONE, "length 5000");
    erase_end = $realtime;
    run_command(COMMAND_CRC, ERROR_NONE, "CRC across the end of the flash");
    check($realtime - erase_end < 5000 * 384.0 + 10_000.0,
          $sformatf("CRC of 5000 bytes in %0.1f us, 0.384 us a byte and no gaps", ($realtime - erase_end) / 1000.0));
    read_register(REG_CRC, value);
    check(value == crc32(expected_bytes), $sformatf("CRC of 5000 bytes from 0xFFF000 reads %08h, expected %08h",
                                                   value, crc32(expected_bytes)));
    write_register(REG_LENGTH, 32'd0, PORT_DONE, "length 0");
    run_command(COMMAND_CRC, ERROR_NONE, "CRC of no bytes");
    read_register(REG_CRC, value);
    check(value == 32'd0, $sformatf("CRC of no bytes reads %08h", value));

    // unknown codes
    $display("flash: refusals");
    foreach (unknown_codes[i]) begin
      logic [31:0] code;
      code = unknown_codes[i];
      write_register(REG_COMMAND, code, PORT_REFUSED, $sformatf("unknown command %08h", code));
      request_end();
      read_register(REG_STATUS, status);
      check(status == status_word_of(1'b0, 1'b1, code[3:0], ERROR_UNKNOWN),
            $sformatf("status after unknown command %08h: %08h", code, status));
    end

    // protected ranges, nothing sent to the flash
    count = flash.programs + flash.erases;
    foreach (protected_addresses[i]) begin
      logic [23:0] location;
      location = protected_addresses[i];
      set_address(location);
      for (int code = COMMAND_PROGRAM_PAGE; code <= COMMAND_ERASE_BLOCK; code++) begin
        command(4'(code), PORT_REFUSED, $sformatf("command %0d at %06h refused", code, location));
        read_register(REG_STATUS, status);
        check(status == status_word_of(1'b0, 1'b1, 4'(code), ERROR_PROTECTED),
              $sformatf("status after command %0d at %06h: %08h", code, location, status));
      end
    end
    repeat (100) @(posedge clk_eth);
    check(flash.programs + flash.erases == count, "refused commands reach no flash");

    // the last writable sector and page of block 50
    set_address(24'h32_FFFF);
    run_command(COMMAND_ERASE_SECTOR, ERROR_NONE, "erase the last sector of block 50");
    run_command(COMMAND_PROGRAM_PAGE, ERROR_NONE, "program the last page of block 50");
    check(flash_byte(24'h32_FF00) == page_words[0][31:24], "last page of block 50 programmed");

    // unlock scoped to its request
    $display("flash: unlock");
    set_address(24'h33_0100);
    write_register(REG_UNLOCK, UNLOCK_KEY, PORT_DONE, "unlock");
    write_register(REG_COMMAND, {28'd0, COMMAND_ERASE_SECTOR}, PORT_DONE, "identity erase after an unlock in the request");
    wait_idle(status);
    check(status == status_word_of(1'b0, 1'b1, COMMAND_ERASE_SECTOR, ERROR_NONE), "identity sector erased");
    write_register(REG_COMMAND, {28'd0, COMMAND_PROGRAM_PAGE}, PORT_DONE, "identity program later in the same request");
    wait_idle(status);
    check(flash_byte(24'h33_0100) == page_words[0][31:24], "identity page programmed");
    request_end();
    command(COMMAND_PROGRAM_PAGE, PORT_REFUSED, "identity program after the request ended");
    write_register(REG_UNLOCK, UNLOCK_KEY, PORT_DONE, "unlock again");
    write_register(REG_UNLOCK, 32'h1DE7_0B0D, PORT_DONE, "wrong key");
    command(COMMAND_ERASE_BLOCK, PORT_REFUSED, "identity erase after a wrong key");
    write_register(REG_UNLOCK, UNLOCK_KEY, PORT_DONE, "unlock in its own request");
    request_end();
    command(COMMAND_ERASE_BLOCK, PORT_REFUSED, "identity erase in the request after the unlock");
    set_address(24'h34_0000);
    write_register(REG_UNLOCK, UNLOCK_KEY, PORT_DONE, "unlock before a golden erase");
    command(COMMAND_ERASE_SECTOR, PORT_REFUSED, "golden erase refused with the unlock");

    // settings copies locked by a save or the restore
    $display("flash: settings lock");
    settings_locked = 1'b1;
    read_register(REG_STATUS, status);
    foreach (settings_addresses[i]) begin
      set_address(settings_addresses[i]);
      for (int code = COMMAND_PROGRAM_PAGE; code <= COMMAND_ERASE_BLOCK; code++)
        command(4'(code), PORT_BUSY, $sformatf("command %0d on settings copy %0d while locked", code, i));
    end
    count = engine_starts;
    command(COMMAND_SAVE, PORT_BUSY, "save while the settings are locked");
    check(engine_starts == count, "locked save not handed to the engine");
    read_register(REG_STATUS, value);
    check(value == status, "settings lock refusals leave the status");
    set_address(24'h31_0000);
    run_command(COMMAND_READ_PAGE, ERROR_NONE, "read page of copy A while locked");
    set_address(24'h30_0000);
    run_command(COMMAND_ERASE_SECTOR, ERROR_NONE, "header erase while locked");
    settings_locked = 1'b0;
    set_address(24'h31_0000);
    run_command(COMMAND_ERASE_SECTOR, ERROR_NONE, "copy A erase after the lock");

    // refusals while a command runs
    $display("flash: busy");
    read_register(16'd7, page_words[7]);
    flash.memory[24'h01_0000] = 8'h00;
    set_address(24'h01_0000);
    command(COMMAND_ERASE_BLOCK, PORT_DONE, "erase block for the busy checks");
    read_register(REG_STATUS, status);
    check(status == status_word_of(1'b1, 1'b0, COMMAND_ERASE_BLOCK, ERROR_NONE), $sformatf("status busy %08h", status));
    foreach (busy_codes[i])
      command(busy_codes[i], PORT_BUSY, $sformatf("command %0d while busy", busy_codes[i]));
    write_register(16'd7, 32'h0, PORT_BUSY, "buffer write while busy");
    write_register(REG_ADDRESS, 32'h0, PORT_BUSY, "address write while busy");
    write_register(REG_LENGTH, 32'h0, PORT_BUSY, "length write while busy");
    write_register(REG_UNLOCK, 32'h0, PORT_DONE, "unlock write while busy");
    read_register(16'd7, value);
    check(value == page_words[7] && last_status == PORT_DONE, "buffer read while busy");
    read_register(REG_ADDRESS, value);
    check(value == 32'h01_0000, "address kept while busy");
    wait_idle(status);
    check(status == status_word_of(1'b0, 1'b1, COMMAND_ERASE_BLOCK, ERROR_NONE) && flash_byte(24'h01_0000) == 8'hFF,
          "erase block after the busy checks");

    // engine commands
    $display("flash: engine commands");
    count = engine_starts;
    engine_result = ERROR_NONE;
    run_command(COMMAND_SAVE, ERROR_NONE, "save");
    check(engine_starts == count + 1 && engine_last == COMMAND_SAVE, "save handed to the engine");
    engine_result = ERROR_SAVE;
    run_command(COMMAND_SAVE, ERROR_SAVE, "save with a read-back error");
    engine_result = ERROR_NONE;
    run_command(COMMAND_CONFIRM, ERROR_NONE, "confirm on the primary image");
    check(engine_last == COMMAND_CONFIRM, "confirm handed to the engine");
    engine_result = ERROR_NO_HEADER;
    run_command(COMMAND_CONFIRM, ERROR_NO_HEADER, "confirm without a header");
    role_golden = 1'b1;
    count = engine_starts;
    command(COMMAND_CONFIRM, PORT_REFUSED, "confirm on the golden image");
    read_register(REG_STATUS, status);
    check(status == status_word_of(1'b0, 1'b1, COMMAND_CONFIRM, ERROR_GOLDEN) && engine_starts == count,
          $sformatf("status after a golden confirm %08h", status));
    role_golden = 1'b0;
    engine_result = ERROR_NONE;
    engine_hold = 1'b1;
    command(COMMAND_REBOOT, PORT_DONE, "reboot");
    repeat (200) @(posedge clk_eth);
    read_register(REG_STATUS, status);
    check(status == status_word_of(1'b1, 1'b0, COMMAND_REBOOT, ERROR_NONE) && engine_last == COMMAND_REBOOT,
          "reboot runs");
    command(COMMAND_READ_PAGE, PORT_BUSY, "read page during a reboot");
    write_register(16'd1, 32'h0, PORT_BUSY, "buffer write during a reboot");

    // an eth reset cancels the reboot and reports it cut
    eth_reset_pulse(1'b0);
    engine_hold = 1'b0;
    boot();
    read_register(REG_STATUS, status);
    check(status == status_word_of(1'b0, 1'b1, COMMAND_REBOOT, ERROR_INTERRUPTED),
          $sformatf("reboot cut by an eth reset, status %08h", status));

    // time-out of a flash that stays busy
    $display("flash: time-out");
    flash.sector_time = 1_000_000.0;
    set_address(24'h02_0000);
    run_command(COMMAND_ERASE_SECTOR, ERROR_TIMEOUT, "erase sector that never ends");
    flash.sector_time = 60_000.0;
    while (flash.busy()) @(posedge clk_eth);
    run_command(COMMAND_ERASE_SECTOR, ERROR_NONE, "erase sector after the time-out");

    // eth reset in the middle of a program
    $display("flash: eth reset during a program");
    for (int i = 0; i < 64; i++)
      operation(1'b1, 16'(i), 32'h0000_0000);
    set_address(24'h0A_2000);
    count = flash.cancelled;
    command(COMMAND_PROGRAM_PAGE, PORT_DONE, "program page to be cut");
    repeat (200) @(posedge clk_eth);
    while (!(flash.opcode == 8'h02 && flash.bits > 100 && flash.bits % 8 == 3)) @(posedge clk_eth);
    eth_reset_pulse(1'b0);
    check(flash_cs_n && !flash_sck, "chip select high and clock low at once");
    check(flash.cancelled == count + 1, "cut program not taken by the flash");
    read_register(REG_STATUS, status);
    check(status[0], "status busy after the reset until boot ready");
    boot();
    read_register(REG_STATUS, status);
    check(status == status_word_of(1'b0, 1'b1, COMMAND_PROGRAM_PAGE, ERROR_INTERRUPTED),
          $sformatf("program cut by an eth reset, status %08h", status));
    read_register(REG_ADDRESS, value);
    check(value == 32'h000A_2000, "address keeps its value through an eth reset");

    // eth reset in the middle of an erase, the flash finishes it
    $display("flash: eth reset during an erase");
    set_address(24'h0B_0000);
    command(COMMAND_ERASE_BLOCK, PORT_DONE, "erase block to be cut");
    while (!flash.busy()) @(posedge clk_eth);
    erase_end = flash.busy_until;
    repeat (100) @(posedge clk_eth);
    eth_reset_pulse(1'b0);
    repeat (50) @(posedge clk_eth);
    read_register(REG_STATUS, status);
    check(status[0] && !access_ready, "status busy and access not ready while the flash erases");
    while (!access_ready) @(posedge clk_eth);
    check($realtime >= erase_end && $realtime < erase_end + 5_000.0,
          $sformatf("access ready %0.0f ns after the erase ended", $realtime - erase_end));
    boot();
    read_register(REG_STATUS, status);
    check(status == status_word_of(1'b0, 1'b1, COMMAND_ERASE_BLOCK, ERROR_INTERRUPTED),
          $sformatf("erase cut by an eth reset, status %08h", status));

    // a power-up clears the record of a cut command
    set_address(24'h0C_0000);
    command(COMMAND_ERASE_SECTOR, PORT_DONE, "erase before a power-up");
    repeat (300) @(posedge clk_eth);
    eth_reset_pulse(1'b1);
    boot();
    read_register(REG_STATUS, status);
    check(status == 32'd0, $sformatf("status after a power-up mid-erase %08h", status));

    // a request held across a reset waits to be seen low
    $display("flash: requests across a reset");
    @(negedge clk_eth);
    flash_request = 1'b1;
    flash_write   = 1'b0;
    flash_address = REG_STATUS;
    eth_reset_pulse(1'b0);
    repeat (50) @(negedge clk_eth);
    check(!flash_acknowledge, "request high through a reset not taken");
    flash_request = 1'b0;
    @(negedge clk_eth);
    flash_request = 1'b1;
    repeat (10) @(negedge clk_eth);
    check(flash_acknowledge && flash_status == PORT_DONE && flash_read_data[0], "request after it was seen low taken");
    flash_request = 1'b0;
    repeat (5) @(posedge clk_eth);
    boot();

    // a request in the first cycle after a reset
    @(posedge clk_eth);
    #1;
    eth_reset = 1'b1;
    boot_ready = 1'b0;
    repeat (3) @(posedge clk_eth);
    #1;
    eth_reset = 1'b0;
    flash_request = 1'b1;
    flash_write   = 1'b1;
    flash_address = REG_ADDRESS;
    flash_data    = 32'h77;
    count = 0;
    while (!flash_acknowledge && count < 100) begin
      @(negedge clk_eth);
      count++;
    end
    check(flash_acknowledge && flash_status == PORT_BUSY, "write in the first cycle after a reset refused busy");
    @(negedge clk_eth);
    flash_request = 1'b0;
    repeat (5) @(posedge clk_eth);
    boot();

    // client priority and streams with stalls
    $display("flash: clients");
    for (int i = 0; i < 700; i++)
      flash.memory[24'h40_0000 + 24'(i)] = 8'($urandom);
    fork
      begin
        client_read(2, ACCESS_READ, 24'h40_0000, 700, 60, bytes, error);
        mismatches = 0;
        foreach (bytes[i])
          if (bytes[i] != flash_byte(24'h40_0000 + 24'(i)))
            mismatches++;
        check(bytes.size() == 700 && mismatches == 0 && !error,
              $sformatf("client 2 read of 700 bytes with stalls, %0d bytes, %0d mismatches", bytes.size(), mismatches));
      end
      begin
        logic [7:0] id [$];
        bit id_error;
        int boot_done;
        int register_done;
        repeat (2000) @(posedge clk_eth);
        set_address(24'h40_0000);
        write_register(REG_LENGTH, 32'd700, PORT_DONE, "length for the priority case");
        command(COMMAND_CRC, PORT_DONE, "CRC queued behind client 2");
        client_read(1, ACCESS_READ_ID, 24'd0, 3, 0, id, id_error);
        boot_done = int'($realtime);
        check(registers.command_active, "client 1 served before the waiting client 0");
        wait_idle(status);
        register_done = int'($realtime);
        check(boot_done < register_done && id.size() == 3 && status == status_word_of(1'b0, 1'b1, COMMAND_CRC, 0),
              $sformatf("client 0 served after client 1, at %0d and %0d ns, status %08h", boot_done,
                        register_done, status));
        read_register(REG_CRC, value);
        check(value == crc32(bytes), "CRC of the 700 bytes");
      end
    join
    expected_bytes = {};
    for (int i = 0; i < 256; i++)
      expected_bytes.push_back(8'($urandom));
    set_address(24'h0D_0000);
    run_command(COMMAND_ERASE_SECTOR, ERROR_NONE, "erase for client 2");
    client_program(2, 24'h0D_0000, expected_bytes, 70, error);
    mismatches = 0;
    foreach (expected_bytes[i])
      if (flash_byte(24'h0D_0000 + 24'(i)) != expected_bytes[i])
        mismatches++;
    check(mismatches == 0 && !error, $sformatf("client 2 program with stalls, %0d mismatches", mismatches));
    client_read(2, ACCESS_READ, 24'h0D_0000, 0, 0, bytes, error);
    check(bytes.size() == 0 && !error, "read of no bytes ends at once");

    // the flash model saw no illegal access
    repeat (100) @(posedge clk_eth);
    check(flash.violations == 0, $sformatf("flash model violations: %0d", flash.violations));
    check(flash.shortest_high == 24.0 && flash.shortest_low == 24.0,
          $sformatf("SPI clock high at least %0.1f ns and low at least %0.1f ns", flash.shortest_high, flash.shortest_low));
    $display("flash: %0d programs, %0d erases, %0d status reads", flash.programs, flash.erases, flash.status_reads);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #200ms;
    $display("FAIL time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
