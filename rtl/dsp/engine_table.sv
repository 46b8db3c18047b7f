// Detector table

module engine_table
  import readout_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    write_strobe,
  input  logic                    read_strobe,
  input  logic [15:0]             address,
  input  logic [31:0]             write_data,
  output logic [31:0]             read_data,

  input  logic                    protect,
  input  logic [2:0]              protect_module,
  input  logic                    engine_read,
  input  logic [9:0]              engine_address,
  output logic [84:0]             engine_entry,
  output logic                    read_hold,

  output logic [MODULES-1:0][3:0] gain
);

  localparam int          ENTRIES     = MODULES * DETECTOR_SLOTS;
  localparam logic [15:0] MODULE_BASE = 16'h2000;
  localparam int          QUEUE_DEPTH = 32;

  // One memory per field, so that a host write is a plain write of one word.
  // The engine's read never meets a host write (see protect below), so Yosys
  // need not build collision logic around the EBRs.
  (* no_rw_check *) logic [FREQ_BITS-1:0]    frequencies     [ENTRIES];
  (* no_rw_check *) logic [17:0]             coefficients_re [ENTRIES];
  (* no_rw_check *) logic [17:0]             coefficients_im [ENTRIES];
  (* no_rw_check *) logic [CARRIER_BITS-1:0] carriers        [ENTRIES];
  (* no_rw_check *) logic                    enables         [ENTRIES];

  typedef struct packed {
    logic [2:0]  field;
    logic [9:0]  index;
    logic [31:0] data;
  } table_write_t;

  table_write_t            queue [QUEUE_DEPTH];
  logic [5:0]              queue_head, queue_tail;
  logic                    queue_empty;
  table_write_t            incoming, outgoing, pending;
  logic                    pending_valid;
  logic                    detector_field, module_register, accept_write, accept_read;
  logic                    direct, enqueue, drain, port_a_write;
  logic [9:0]              port_a_address;
  logic [MODULES-1:0][3:0] gain_register;

  // Set power-up values. The write side has no reset, so a write that was
  // strobed before a reset of the dsp domain still lands.
  initial begin
    for (int i = 0; i < ENTRIES; i++) begin
      frequencies[i]     = '0;
      coefficients_re[i] = '0;
      coefficients_im[i] = '0;
      carriers[i]        = '0;
      enables[i]         = 1'b0;
    end
    gain_register = '0;
    queue_head    = '0;
    queue_tail    = '0;
    pending_valid = 1'b0;
    read_hold     = 1'b0;
  end

  // decode host address
  assign detector_field  = address[15:13] == 3'd0 && address[2:0] <= 3'd4;
  assign module_register = address[15:7] == MODULE_BASE[15:7] && address[3:0] == 4'd0;
  assign accept_write    = write_strobe && !reset && detector_field;
  assign accept_read     = read_strobe && !write_strobe && !reset;
  assign incoming        = {address[2:0], address[12:3], write_data};
  assign outgoing        = queue[queue_head[4:0]];
  assign queue_empty     = queue_head == queue_tail;

  // A write to the module in its window (protect) waits in the queue until
  // the engine has read the module's last entry, so every frame sees the
  // table as it was when its window opened. Later writes queue behind it to
  // keep their order. The engine starts reading two cycles after protect
  // rises, by when a write decided before then has landed.
  assign direct  = accept_write && queue_empty && !(protect && address[12:10] == protect_module);
  assign enqueue = accept_write && !direct;
  assign drain   = !queue_empty && !(protect && outgoing.index[9:7] == protect_module)
                   && !(pending_valid && accept_read);

  // queue held writes
  always_ff @(posedge clk) begin
    if (enqueue) begin
      queue[queue_tail[4:0]] <= incoming;
      queue_tail             <= queue_tail + 6'd1;
    end
    if (drain)
      queue_head <= queue_head + 6'd1;
  end

  // Register each write before the EBRs. A host read takes port A first, and
  // the write then waits one cycle.
  always_ff @(posedge clk)
    if (direct || drain) begin
      pending       <= direct ? incoming : outgoing;
      pending_valid <= 1'b1;
    end else if (port_a_write) begin
      pending_valid <= 1'b0;
    end

  assign port_a_write   = pending_valid && !accept_read;
  assign port_a_address = accept_read ? address[12:3] : pending.index;

  // Hold host reads while a write waits or is about to land, so that a read
  // returns every write that came before it. The port strobes a read in the
  // cycle after it sees the flag low and never strobes a write in between.
  always_ff @(posedge clk)
    read_hold <= accept_write || !queue_empty || pending_valid;

  // port A, host
  logic [FREQ_BITS-1:0]    frequency_a;
  logic [17:0]             coefficient_re_a, coefficient_im_a;
  logic [CARRIER_BITS-1:0] carrier_a;
  logic                    enable_a;

  always_ff @(posedge clk) begin
    if (port_a_write && pending.field == 3'd0)
      frequencies[port_a_address] <= pending.data;
    if (port_a_write && pending.field == 3'd1)
      coefficients_re[port_a_address] <= pending.data[17:0];
    if (port_a_write && pending.field == 3'd2)
      coefficients_im[port_a_address] <= pending.data[17:0];
    if (port_a_write && pending.field == 3'd3)
      carriers[port_a_address] <= pending.data[CARRIER_BITS-1:0];
    if (port_a_write && pending.field == 3'd4)
      enables[port_a_address] <= pending.data[0];
    frequency_a      <= frequencies[port_a_address];
    coefficient_re_a <= coefficients_re[port_a_address];
    coefficient_im_a <= coefficients_im[port_a_address];
    carrier_a        <= carriers[port_a_address];
    enable_a         <= enables[port_a_address];
  end

  // port B, engine
  always_ff @(posedge clk)
    if (engine_read)
      engine_entry <= {enables[engine_address], carriers[engine_address], coefficients_im[engine_address],
                       coefficients_re[engine_address], frequencies[engine_address]};

  // write gain registers, clamped to 14 so a 32-bit integrator step cannot overflow
  always_ff @(posedge clk)
    if (write_strobe && !reset && module_register)
      gain_register[address[6:4]] <= write_data[31:4] != '0 || write_data[3:0] > 4'd14 ? 4'd14 : write_data[3:0];

  assign gain = gain_register;

  // register read fields
  logic [3:0]              read_kind, read_gain;
  logic                    read_1;
  logic [FREQ_BITS-1:0]    read_frequency;
  logic [17:0]             read_coefficient_re, read_coefficient_im;
  logic [CARRIER_BITS-1:0] read_carrier;
  logic                    read_enable;

  initial read_kind = 4'd15;

  always_ff @(posedge clk) begin
    read_1 <= accept_read;
    if (accept_read) begin
      read_kind <= detector_field ? {1'b0, address[2:0]} : module_register ? 4'd8 : 4'd15;
      read_gain <= gain_register[address[6:4]];
    end
    if (read_1) begin
      read_frequency      <= frequency_a;
      read_coefficient_re <= coefficient_re_a;
      read_coefficient_im <= coefficient_im_a;
      read_carrier        <= carrier_a;
      read_enable         <= enable_a;
    end
  end

  // select read field
  always_comb
    case (read_kind)
      4'd0:    read_data = read_frequency;
      4'd1:    read_data = {14'd0, read_coefficient_re};
      4'd2:    read_data = {14'd0, read_coefficient_im};
      4'd3:    read_data = {16'd0, read_carrier};
      4'd4:    read_data = {31'd0, read_enable};
      4'd8:    read_data = {28'd0, read_gain};
      default: read_data = 32'd0;
    endcase

`ifndef SYNTHESIS
  logic protect_1;

  always @(posedge clk)
    protect_1 <= protect;

  // check queue room, queue use and port collisions
  always @(posedge clk) begin
    if (enqueue && queue_tail == {!queue_head[5], queue_head[4:0]})
      $error("table write queue overflow");
    if (port_a_write && engine_read && port_a_address == engine_address)
      $error("engine read meets a table write of entry %0d", engine_address);
    if (accept_read && (!queue_empty || pending_valid))
      $error("host read of %04h overtakes a queued table write", address);
    if (protect && !protect_1 && !queue_empty)
      $error("table writes still queued when the window of module %0d opens", protect_module);
  end
`endif

endmodule
