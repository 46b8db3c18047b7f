// Configuration flash controller

module flash_top
  import flash_pkg::*;
#(
  parameter int          DETECTORS           = 68,
  parameter logic [47:0] BOARD_MAC           = 48'h02_52_44_00_00_01,
  parameter logic [31:0] BOARD_IP            = 32'hC0A8_0164,
  parameter logic [31:0] BUILD_COMMIT        = 32'h0000_0000,
  parameter int          CONFIRM_SECONDS     = 600,
  parameter int          SECOND_CYCLES       = 125_000_000,
  parameter int          BUSY_TIMEOUT_CYCLES = 500_000_000,
  parameter int          RETRY_CYCLES        = 2_500_000,
  parameter int          RAMP_WAIT_CYCLES    = 250_000,
  parameter int          REPLY_WAIT_CYCLES   = 125_000
) (
  input  logic        clk_eth,
  input  logic        eth_reset,
  input  logic        eth_power_up_reset,

  // register port
  input  logic        flash_request,
  input  logic        flash_write,
  input  logic [15:0] flash_address,
  input  logic [31:0] flash_data,
  input  logic        flash_request_end,
  output logic        flash_acknowledge,
  output logic [31:0] flash_read_data,
  output logic [7:0]  flash_status,

  // register operations of the settings engine
  output logic        engine_request,
  output logic        engine_write,
  output logic [31:0] engine_address,
  output logic [31:0] engine_data,
  input  logic        engine_done,
  input  logic [31:0] engine_read_data,
  input  logic [7:0]  engine_status,

  // board
  input  logic [3:0]  sequencer_step,
  input  logic        combs_zero,
  input  logic        reply_done,
  output logic        outputs_hold,
  output logic        boot_ready,
  output logic [47:0] board_mac,
  output logic [31:0] board_ip,

  // pins
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output logic        reload
);

  localparam int REGISTERS = 0;
  localparam int BOOT      = 1;
  localparam int SETTINGS  = 2;

  // access clients
  logic                 access_ready;
  logic [2:0]           access_request;
  logic [2:0][2:0]      access_kind;
  logic [2:0][23:0]     access_address;
  logic [2:0][24:0]     access_count;
  logic [2:0]           access_done;
  logic [2:0]           access_error;
  logic [2:0]           write_valid;
  logic [2:0][7:0]      write_byte;
  logic [2:0]           write_ready;
  logic [2:0]           read_valid;
  logic [2:0][7:0]      read_byte;
  logic [2:0]           read_ready;
  logic [2:0]           read_check;
  logic                 check_clear;
  logic                 check_valid;
  logic [7:0]           check_byte;
  logic [31:0]          check_crc;

  logic spi_clock;
  logic spi_select_n;
  logic spi_data_out;
  logic spi_data_in;

  // engine status
  logic        role_golden;
  logic        settings_locked;
  logic [31:0] image_status;
  logic [9:0]  confirm_seconds;
  logic [2:0]  identity_status;
  logic [31:0] serial_number;
  logic [5:0]  settings_status;
  logic [31:0] settings_sequence;
  logic [23:0] flash_id;
  logic [17:0] role_signature;
  logic        reads_done;
  logic [9:0]  role_address;
  logic [17:0] role_data;

  // commands
  logic        engine_command_start;
  logic [3:0]  engine_command;
  logic        engine_command_busy;
  logic [3:0]  engine_command_error;
  logic        boot_command_start;
  logic        boot_busy;
  logic [3:0]  boot_error;
  logic        save_start;
  logic        save_busy;
  logic [3:0]  save_error;
  logic        last_save;
  logic        boot_hold;
  logic        settings_hold;

  flash_registers registers (
    .clk_eth, .eth_reset, .eth_power_up_reset,
    .flash_request, .flash_write, .flash_address, .flash_data, .flash_request_end,
    .flash_acknowledge, .flash_read_data, .flash_status,
    .access_request (access_request[REGISTERS]), .access_kind (access_kind[REGISTERS]),
    .access_address (access_address[REGISTERS]), .access_count (access_count[REGISTERS]),
    .access_done (access_done[REGISTERS]), .access_error (access_error[REGISTERS]),
    .write_valid (write_valid[REGISTERS]), .write_byte (write_byte[REGISTERS]),
    .write_ready (write_ready[REGISTERS]), .read_valid (read_valid[REGISTERS]),
    .read_byte (read_byte[REGISTERS]), .read_ready (read_ready[REGISTERS]),
    .read_check (read_check[REGISTERS]), .check_crc,
    .boot_ready, .role_golden, .settings_locked, .image_status, .confirm_seconds,
    .identity_status, .serial_number, .board_mac, .board_ip, .settings_status,
    .settings_sequence, .flash_id, .role_signature,
    .engine_command_start, .engine_command, .engine_command_busy, .engine_command_error
  );

  flash_access #(
    .BUSY_TIMEOUT_CYCLES (BUSY_TIMEOUT_CYCLES),
    .CLIENTS             (3)
  ) access (
    .clk_eth, .eth_reset, .access_ready,
    .access_request, .access_kind, .access_address, .access_count, .access_done, .access_error,
    .write_valid, .write_byte, .write_ready, .read_valid, .read_byte, .read_ready,
    .read_check, .check_clear, .check_valid, .check_byte, .check_crc,
    .spi_clock, .spi_select_n, .spi_data_out, .spi_data_in
  );

  flash_io pins (
    .spi_clock, .spi_select_n, .spi_data_out, .spi_data_in,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n
  );

  flash_role role_memory (
    .clk (clk_eth), .address (role_address), .data (role_data)
  );

  // hand the save to the settings engine, confirm and reboot to the boot engine
  assign save_start         = engine_command_start && engine_command == COMMAND_SAVE;
  assign boot_command_start = engine_command_start && engine_command != COMMAND_SAVE;

  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset)
      last_save <= 1'b0;
    else if (engine_command_start)
      last_save <= engine_command == COMMAND_SAVE;

  assign engine_command_busy  = boot_busy || save_busy;
  assign engine_command_error = last_save ? save_error : boot_error;

  flash_boot #(
    .BOARD_MAC         (BOARD_MAC),
    .BOARD_IP          (BOARD_IP),
    .BUILD_COMMIT      (BUILD_COMMIT),
    .CONFIRM_SECONDS   (CONFIRM_SECONDS),
    .SECOND_CYCLES     (SECOND_CYCLES),
    .RAMP_WAIT_CYCLES  (RAMP_WAIT_CYCLES),
    .REPLY_WAIT_CYCLES (REPLY_WAIT_CYCLES)
  ) boot (
    .clk_eth, .eth_reset, .eth_power_up_reset,
    .role_address, .role_data, .access_ready,
    .access_request (access_request[BOOT]), .access_kind (access_kind[BOOT]),
    .access_address (access_address[BOOT]), .access_count (access_count[BOOT]),
    .access_done (access_done[BOOT]), .access_error (access_error[BOOT]),
    .write_valid (write_valid[BOOT]), .write_byte (write_byte[BOOT]),
    .write_ready (write_ready[BOOT]), .read_valid (read_valid[BOOT]),
    .read_byte (read_byte[BOOT]), .read_ready (read_ready[BOOT]),
    .read_check (read_check[BOOT]), .check_crc,
    .command_start (boot_command_start), .command (engine_command),
    .command_busy (boot_busy), .command_error (boot_error),
    .combs_zero, .flash_request_end, .reply_done, .outputs_hold (boot_hold), .reload,
    .boot_ready, .reads_done, .role_golden, .image_status, .confirm_seconds, .identity_status,
    .serial_number, .board_mac, .board_ip, .flash_id, .role_signature
  );

  // The sequencer sits apart from the flash logic, and its step only gates the restore and
  // the save, so a cycle of delay costs nothing.
  logic [3:0] sequencer_step_held;

  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset)
      sequencer_step_held <= '0;
    else
      sequencer_step_held <= sequencer_step;

  flash_settings #(
    .DETECTORS    (DETECTORS),
    .RETRY_CYCLES (RETRY_CYCLES)
  ) settings (
    .clk_eth, .eth_reset, .eth_power_up_reset,
    .start (reads_done), .sequencer_step (sequencer_step_held), .access_ready,
    .access_request (access_request[SETTINGS]), .access_kind (access_kind[SETTINGS]),
    .access_address (access_address[SETTINGS]), .access_count (access_count[SETTINGS]),
    .access_done (access_done[SETTINGS]), .access_error (access_error[SETTINGS]),
    .write_valid (write_valid[SETTINGS]), .write_byte (write_byte[SETTINGS]),
    .write_ready (write_ready[SETTINGS]), .read_valid (read_valid[SETTINGS]),
    .read_byte (read_byte[SETTINGS]), .read_ready (read_ready[SETTINGS]),
    .read_check (read_check[SETTINGS]), .check_clear, .check_valid, .check_byte, .check_crc,
    .save_start, .save_busy, .save_error,
    .engine_request, .engine_write, .engine_address, .engine_data, .engine_done,
    .engine_read_data, .engine_status,
    .settings_status, .settings_sequence, .settings_locked, .outputs_hold (settings_hold)
  );

  // The hold crosses to local, so it leaves a register rather than the OR of two.
  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset)
      outputs_hold <= 1'b1;
    else
      outputs_hold <= boot_hold || settings_hold;

endmodule
