// Snapshot memory

module snapshot_memory (
  input  logic             clk_sdram,
  input  logic             sdram_reset,
  input  logic             clk_dsp,
  input  logic             dsp_reset,
  input  logic             sample_valid,
  input  logic [7:0][13:0] samples,
  input  logic             frame_start,
  input  logic [47:0]      frame_count,
  input  logic             clk_eth,
  input  logic             eth_reset,
  input  logic             eth_power_up_reset,

  // register bridge
  input  logic             snapshot_request,
  input  logic             snapshot_write,
  input  logic             snapshot_block,
  input  logic [23:0]      snapshot_address,
  input  logic [31:0]      snapshot_data,
  input  logic [8:0]       snapshot_count,
  output logic             snapshot_acknowledge,
  output logic [2:0]       snapshot_status,
  output logic [31:0]      snapshot_read_data,
  output logic [31:0]      readback_data,
  output logic             readback_valid,
  input  logic             readback_pop,
  output logic             readback_open,

  // pins
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  output logic [31:0]      sdram_dq_out,
  output logic [31:0]      sdram_dq_release,
  input  logic [31:0]      sdram_dq_in,
  output logic             sdram_ready_status
);

  // Retime the sdram reset, which rises between clock edges. A pin register cleared there
  // would change inside the SDRAM's hold window, so every sdram-side register takes the
  // reset from the second stage. The command and I/O registers take it synchronously, one
  // edge after the logic that feeds them has reset.
  (* async_reg = "true" *) logic [1:0] reset_stages;
  /* verilator lint_off SYNCASYNCNET */
  logic                                reset_retimed;
  /* verilator lint_on SYNCASYNCNET */

  initial reset_stages = '1;

  always_ff @(posedge clk_sdram)
    reset_stages <= {reset_stages[0], sdram_reset};

  assign reset_retimed = reset_stages[1];

  // eth to sdram port
  logic        port_request;
  logic        port_write;
  logic        port_block;
  logic [23:0] port_address;
  logic [31:0] port_data;
  logic [8:0]  port_count;
  logic [7:0]  port_modules;
  logic [15:0] port_pages;
  logic        port_acknowledge;
  logic [2:0]  port_status;
  logic [31:0] port_read_data;
  logic        port_ready;

  snapshot_port u_port (
    .clk_eth              (clk_eth),
    .eth_reset            (eth_reset),
    .eth_power_up_reset   (eth_power_up_reset),
    .snapshot_request     (snapshot_request),
    .snapshot_write       (snapshot_write),
    .snapshot_block       (snapshot_block),
    .snapshot_address     (snapshot_address),
    .snapshot_data        (snapshot_data),
    .snapshot_count       (snapshot_count),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_status      (snapshot_status),
    .snapshot_read_data   (snapshot_read_data),
    .port_request         (port_request),
    .port_write           (port_write),
    .port_block           (port_block),
    .port_address         (port_address),
    .port_data            (port_data),
    .port_count           (port_count),
    .port_modules         (port_modules),
    .port_pages           (port_pages),
    .port_acknowledge     (port_acknowledge),
    .port_status          (port_status),
    .port_read_data       (port_read_data),
    .port_ready           (port_ready)
  );

  // dsp side and capture FIFO
  logic        capture_enable;
  logic [7:0]  capture_modules;
  logic [15:0] capture_pages;
  logic        capture_acknowledge;
  logic        capture_write;
  logic [33:0] capture_write_data;
  logic        capture_commit;
  logic        capture_abort;
  logic [10:0] capture_free;
  logic        capture_write_open;
  logic        capture_read;
  logic [33:0] capture_head;
  logic        capture_valid;
  logic        capture_open;

  snapshot_capture u_capture (
    .clk_dsp             (clk_dsp),
    .dsp_reset           (dsp_reset),
    .sample_valid        (sample_valid),
    .samples             (samples),
    .frame_start         (frame_start),
    .frame_count         (frame_count),
    .capture_enable      (capture_enable),
    .capture_modules     (capture_modules),
    .capture_pages       (capture_pages),
    .capture_acknowledge (capture_acknowledge),
    .write_enable        (capture_write),
    .write_data          (capture_write_data),
    .write_commit        (capture_commit),
    .write_abort         (capture_abort),
    .write_free          (capture_free),
    .write_open          (capture_write_open)
  );

  async_fifo #(
    .WIDTH        (34),
    .ADDRESS_BITS (10)
  ) u_capture_fifo (
    .write_clock  (clk_dsp),
    .write_reset  (dsp_reset),
    .write_enable (capture_write),
    .write_data   (capture_write_data),
    .write_commit (capture_commit),
    .write_abort  (capture_abort),
    .write_free   (capture_free),
    .write_open   (capture_write_open),
    .read_clock   (clk_sdram),
    .read_reset   (reset_retimed),
    .read_enable  (capture_read),
    .read_data    (capture_head),
    .read_valid   (capture_valid),
    .read_open    (capture_open)
  );

  // sdram side
  logic        initialized;
  logic        controller_pop;
  logic        controller_writing;
  logic        capture_page_ready;
  logic [14:0] capture_page;
  logic        capture_page_written;
  logic        capture_burst_broken;
  logic        readback_start;
  logic [23:0] readback_address;
  logic [8:0]  readback_count;
  logic        readback_busy;
  logic        readback_write;
  logic [31:0] readback_word;
  logic [8:0]  readback_free;
  logic        readback_write_open;

  snapshot_control u_control (
    .clk                  (clk_sdram),
    .reset                (reset_retimed),
    .initialized          (initialized),
    .port_request         (port_request),
    .port_write           (port_write),
    .port_block           (port_block),
    .port_address         (port_address),
    .port_data            (port_data),
    .port_count           (port_count),
    .port_modules         (port_modules),
    .port_pages           (port_pages),
    .port_acknowledge     (port_acknowledge),
    .port_status          (port_status),
    .port_read_data       (port_read_data),
    .port_ready           (port_ready),
    .capture_enable       (capture_enable),
    .capture_modules      (capture_modules),
    .capture_pages        (capture_pages),
    .capture_acknowledge  (capture_acknowledge),
    .capture_head         (capture_head),
    .capture_valid        (capture_valid),
    .capture_open         (capture_open),
    .controller_pop       (controller_pop),
    .controller_writing   (controller_writing),
    .capture_read         (capture_read),
    .capture_page_ready   (capture_page_ready),
    .capture_page         (capture_page),
    .capture_page_written (capture_page_written),
    .capture_burst_broken (capture_burst_broken),
    .readback_start       (readback_start),
    .readback_address     (readback_address),
    .readback_count       (readback_count),
    .readback_busy        (readback_busy),
    .readback_free        (readback_free),
    .readback_open        (readback_write_open)
  );

  logic        command_cke;
  logic        command_cs_n;
  logic        command_ras_n;
  logic        command_cas_n;
  logic        command_we_n;
  logic [1:0]  command_ba;
  logic [12:0] command_a;
  logic        command_dqm;
  logic [31:0] command_dq;
  logic        command_dq_enable;
  logic [31:0] pin_dq;

  sdram_controller u_controller (
    .clk                  (clk_sdram),
    .reset                (reset_retimed),
    .initialized          (initialized),
    .capture_page_ready   (capture_page_ready),
    .capture_page         (capture_page),
    .capture_word_valid   (capture_valid && capture_head[33:32] == 2'd0),
    .capture_word         (capture_head[31:0]),
    .capture_pop          (controller_pop),
    .capture_writing      (controller_writing),
    .capture_page_written (capture_page_written),
    .capture_burst_broken (capture_burst_broken),
    .readback_start       (readback_start),
    .readback_address     (readback_address),
    .readback_count       (readback_count),
    .readback_cancel      (!readback_write_open),
    .readback_busy        (readback_busy),
    .readback_write       (readback_write),
    .readback_word        (readback_word),
    .command_cke          (command_cke),
    .command_cs_n         (command_cs_n),
    .command_ras_n        (command_ras_n),
    .command_cas_n        (command_cas_n),
    .command_we_n         (command_we_n),
    .command_ba           (command_ba),
    .command_a            (command_a),
    .command_dqm          (command_dqm),
    .command_dq           (command_dq),
    .command_dq_enable    (command_dq_enable),
    .pin_dq               (pin_dq)
  );

  assign sdram_ready_status = initialized;

  sdram_io u_io (
    .clk               (clk_sdram),
    .reset             (reset_retimed),
    .command_cke       (command_cke),
    .command_cs_n      (command_cs_n),
    .command_ras_n     (command_ras_n),
    .command_cas_n     (command_cas_n),
    .command_we_n      (command_we_n),
    .command_ba        (command_ba),
    .command_a         (command_a),
    .command_dqm       (command_dqm),
    .command_dq        (command_dq),
    .command_dq_enable (command_dq_enable),
    .pin_dq            (pin_dq),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_ba          (sdram_ba),
    .sdram_a           (sdram_a),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq_out      (sdram_dq_out),
    .sdram_dq_release  (sdram_dq_release),
    .sdram_dq_in       (sdram_dq_in)
  );

  // sdram to eth readback FIFO
  async_fifo #(
    .WIDTH        (32),
    .ADDRESS_BITS (8)
  ) u_readback_fifo (
    .write_clock  (clk_sdram),
    .write_reset  (reset_retimed),
    .write_enable (readback_write),
    .write_data   (readback_word),
    .write_commit (1'b1),
    .write_abort  (1'b0),
    .write_free   (readback_free),
    .write_open   (readback_write_open),
    .read_clock   (clk_eth),
    .read_reset   (eth_reset),
    .read_enable  (readback_pop),
    .read_data    (readback_data),
    .read_valid   (readback_valid),
    .read_open    (readback_open)
  );

endmodule
