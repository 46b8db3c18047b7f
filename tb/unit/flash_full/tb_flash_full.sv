// Full-size flash update testbench

`timescale 1ps/1ps

module tb_flash_full #(
  parameter logic [31:0] BUILD_COMMIT = 32'h1234_5678
) (
  input logic clk_eth
);
  import flash_pkg::*;

  // The DSP side is not in this bench. The combs read zero once the outputs have been held
  // for the ramp-down (0.55 ms) and the 4,800 quiet samples (0.24 ms) of the interface.
  localparam longint COMBS_ZERO_PS = 790_000_000;
  localparam longint REPLY_PS = 2_000_000;

  logic eth_reset = 1'b1;
  logic eth_power_up_reset = 1'b1;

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
    .DETECTORS    (68),
    .BUILD_COMMIT (BUILD_COMMIT)
  ) dut (.*);

  pullup (flash_miso);

  spi_flash flash (
    .cs_n (flash_cs_n), .sclk (dut.pins.clock_out.USRMCLKI), .mosi (flash_mosi), .miso (flash_miso),
    .wp_n (flash_wp_n), .hold_n (flash_hold_n), .reload (reload)
  );

  // files
  string command_path = "";
  string result_path = "";
  string log_path = "";
  int    commands = 0;
  int    results = 0;
  int    log_file = 0;

  function automatic void note(string text);
    if (log_file != 0) begin
      $fdisplay(log_file, "%0d %s", $time, text);
      $fflush(log_file);
    end
  endfunction

  // model the combs reaching zero
  longint hold_since = -1;

  always @(posedge clk_eth) begin
    if (!outputs_hold)
      hold_since = -1;
    else if (hold_since < 0)
      hold_since = $time;
    combs_zero <= outputs_hold && $time - hold_since >= COMBS_ZERO_PS;
  end

  // send the reply of each request 2 us after its end
  always @(posedge flash_request_end)
    fork begin
      #(REPLY_PS);
      @(posedge clk_eth);
      #1 reply_done = 1'b1;
      @(posedge clk_eth);
      #1 reply_done = 1'b0;
    end join_none

  // registers behind the bridge's engine port
  logic [31:0] registers [logic [31:0]];

  int engine_wait = 0;

  always @(posedge clk_eth) begin
    engine_done <= 1'b0;
    if (engine_wait > 1)
      engine_wait <= engine_wait - 1;
    else if (engine_wait == 1) begin
      engine_wait   <= 0;
      engine_done   <= 1'b1;
      engine_status <= PORT_DONE;
      if (engine_write)
        registers[engine_address] = engine_data;
      else
        engine_read_data <= registers.exists(engine_address) ? registers[engine_address] : 32'd0;
    end else if (engine_request && !engine_done)
      engine_wait <= 12;
  end

  // command times, power-up reads and PROGRAMN
  longint     command_started = 0;
  logic [3:0] command_code = '0;
  logic       boot_seen = 1'b0;
  logic       image_seen = 1'b0;
  logic       reload_seen = 1'b0;

  always @(posedge clk_eth) if (!eth_reset) begin
    if (dut.registers.event_start) begin
      command_started = $time;
      command_code    = dut.registers.event_command;
    end
    if (dut.registers.event_end)
      note($sformatf("command %0d %0d %0d", command_code, command_started, $time));
    if (boot_ready && !boot_seen) begin
      boot_seen = 1'b1;
      note("boot_ready");
    end
    if (dut.reads_done && !image_seen) begin
      image_seen = 1'b1;
      note($sformatf("image %08h", dut.image_status));
    end
    if (reload && !reload_seen) begin
      reload_seen = 1'b1;
      note("reload");
      $display("tb_flash_full: PROGRAMN fell at %0d ps", $time);
    end
  end

  // register operation through the four-phase port, the bridge's 4,096-cycle time-out
  task automatic operation(input bit write, input logic [15:0] location, input logic [31:0] value,
                           output logic [7:0] status, output logic [31:0] data);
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
    status = flash_acknowledge ? flash_status : (write ? 8'd4 : 8'd1);
    data   = flash_read_data;
    flash_request = 1'b0;
    while (flash_acknowledge) @(negedge clk_eth);
  endtask

  task automatic request_end();
    @(negedge clk_eth);
    flash_request_end = 1'b1;
    @(negedge clk_eth);
    flash_request_end = 1'b0;
  endtask

  // run the host's lines
  initial begin
    string line;
    void'($value$plusargs("commands=%s", command_path));
    void'($value$plusargs("results=%s", result_path));
    void'($value$plusargs("log=%s", log_path));
    if (log_path != "") log_file = $fopen(log_path, "w");

    // power-up
    repeat (20) @(negedge clk_eth);
    eth_reset          = 1'b0;
    eth_power_up_reset = 1'b0;
    note("power_up");

    commands = $fopen(command_path, "r");
    results  = $fopen(result_path, "w");
    if (commands == 0 || results == 0) begin
      $display("tb_flash_full: error: cannot open %s and %s", command_path, result_path);
      $finish;
    end

    while ($fgets(line, commands) > 0) begin
      string       word;
      longint      first, second;
      logic [7:0]  status;
      logic [31:0] data;
      if ($sscanf(line, "%s", word) != 1) continue;
      case (word)
        "w": begin
          void'($sscanf(line, "w %h %h", first, second));
          operation(1'b1, 16'(first), 32'(second), status, data);
          $fdisplay(results, "op %0d %08h", status, data);
        end
        "r": begin
          void'($sscanf(line, "r %h", first));
          operation(1'b0, 16'(first), 32'd0, status, data);
          $fdisplay(results, "op %0d %08h", status, data);
        end
        "end": request_end();
        "delay": begin
          void'($sscanf(line, "delay %d", first));
          #(first);
        end

        // change one byte of the flash behind the controller's back
        "poke": begin
          void'($sscanf(line, "poke %h %h", first, second));
          flash.memory[first] = 8'(second);
          note($sformatf("poke %06x %02x", first, second));
        end
        "sync": begin
          $fdisplay(results, "sync %0d %0d", $time, reload);
          $fflush(results);
        end
        "finish": break;
        default: begin
          $display("tb_flash_full: error: unknown line %s", line);
          $fdisplay(results, "error unknown line");
          $fflush(results);
        end
      endcase
    end

    $display("tb_flash_full: flash model: %0d violations, %0d programs, %0d sector erases, %0d block erases",
             flash.violations, flash.programs, flash.sector_erases, flash.block_erases);
    note($sformatf("violations %0d", flash.violations));
    $display("tb_flash_full: finished at %0d ps", $time);
    $finish;
  end

endmodule
