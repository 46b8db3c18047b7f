// Local register space

module control_local_registers #(
  parameter int GOOD_CYCLES = 250_000,
  parameter int COUNT_BITS  = 10
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  local_request,
  input  logic                  local_write,
  input  logic [15:0]           local_address,
  input  logic [31:0]           local_data,
  output logic                  local_acknowledge,
  output logic [31:0]           local_read_data,
  output logic                  local_error,
  input  logic [2:0]            fault_state,
  input  logic [7:0]            conditions,
  input  logic [3:0]            frame_fault_flags,
  input  logic [COUNT_BITS-1:0] dco_count,
  input  logic [COUNT_BITS-1:0] reference_count,
  input  logic [3:0][9:0]       limits,
  input  logic [7:0]            lane_ok,
  input  logic                  training_passed,
  input  logic                  training_running,
  input  logic                  slot_alignment_fault,
  input  logic                  dac_phase_fault,
  output logic                  reset_request,
  output logic [1:0]            reset_kind,
  input  logic                  reset_acknowledge
);

  localparam logic [15:0] FAULT_STATE     = 16'h0000;
  localparam logic [15:0] CONDITIONS      = 16'h0001;
  localparam logic [15:0] STICKY_FAULTS   = 16'h0002;
  localparam logic [15:0] DCO_COUNT       = 16'h0003;
  localparam logic [15:0] REFERENCE_COUNT = 16'h0004;
  localparam logic [15:0] LANE_TRAINING   = 16'h0005;
  localparam logic [15:0] ALIGNMENT       = 16'h0006;
  localparam logic [15:0] STICKY_STATUS   = 16'h0007;
  localparam logic [15:0] RESET_REQUEST   = 16'h0008;
  localparam logic [15:0] DCO_LOW_LIMIT   = 16'h0010;
  localparam logic [15:0] DCO_HIGH_LIMIT  = 16'h0011;
  localparam logic [15:0] REF_LOW_LIMIT   = 16'h0012;
  localparam logic [15:0] REF_HIGH_LIMIT  = 16'h0013;
  localparam logic [15:0] GOOD_TIME       = 16'h0014;

  logic       request_seen;
  logic       armed;
  logic       act;
  logic [3:0] sticky;
  logic [3:0] clear_mask;
  logic [2:0] sticky_status;
  logic [2:0] status_clear_mask;
  logic [2:0] status_faults;
  logic       running_before;
  logic [7:0] trainings;
  logic       reset_write;
  logic       reset_waiting;
  logic       read_only;
  logic       unused_data;

  // Only the sticky flags and the reset request take write data.
  assign unused_data = ^local_data[31:4];

  // The synchronizer resets high, so a request already high at the release is not taken.
  control_synchronizer #(.RESET_VALUE (1'b1)) request_sync (
    .clk (clk), .reset (reset), .data_in (local_request), .data_out (request_seen)
  );

  // act once on a request that rose after it was seen low
  assign act = request_seen && armed && !local_acknowledge;

  always_comb
    case (local_address)
      FAULT_STATE, CONDITIONS, DCO_COUNT, REFERENCE_COUNT, LANE_TRAINING, ALIGNMENT,
      DCO_LOW_LIMIT, DCO_HIGH_LIMIT, REF_LOW_LIMIT, REF_HIGH_LIMIT, GOOD_TIME: read_only = 1'b1;
      default:                                                             read_only = 1'b0;
    endcase

  always_comb begin
    clear_mask = '0;
    if (act && local_write && local_address == STICKY_FAULTS)
      clear_mask = local_data[3:0];
  end

  always_comb begin
    status_clear_mask = '0;
    if (act && local_write && local_address == STICKY_STATUS)
      status_clear_mask = local_data[2:0];
  end

  assign status_faults = {dac_phase_fault, !training_passed, slot_alignment_fault};

  // keep the sticky flags, a fault wins over a clear
  always_ff @(posedge clk or posedge reset)
    if (reset)
      sticky <= 4'hF;
    else
      sticky <= (sticky & ~clear_mask) | frame_fault_flags;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      sticky_status <= 3'b111;
    else
      sticky_status <= (sticky_status & ~status_clear_mask) | status_faults;

  // count the trainings the sequencer starts, up to 255
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      running_before <= 1'b0;
      trainings      <= '0;
    end else begin
      running_before <= training_running;
      if (training_running && !running_before && trainings != 8'hFF)
        trainings <= trainings + 1'b1;
    end

  // Pass a reset request to the sequencer, the kind one cycle ahead of the request. The
  // write is acknowledged only once the sequencer has taken it, so a later operation of
  // the same host request already finds the dsp domain in reset.
  assign reset_write = act && local_write && local_address == RESET_REQUEST && local_data[1:0] != '0;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reset_kind    <= '0;
      reset_request <= 1'b0;
      reset_waiting <= 1'b0;
    end else if (reset_write && !reset_waiting) begin
      reset_kind    <= local_data[1:0];
      reset_waiting <= 1'b1;
    end else if (reset_waiting && !reset_request && !reset_acknowledge)
      reset_request <= 1'b1;
    else if (reset_request && reset_acknowledge) begin
      reset_request <= 1'b0;
      reset_waiting <= 1'b0;
    end

  // The read data and error settle one cycle before the acknowledge rises, and they
  // hold while it is high, so the eth side samples them after its synchronizer.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      armed             <= 1'b0;
      local_acknowledge <= 1'b0;
      local_read_data   <= '0;
      local_error       <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed             <= 1'b1;
        local_acknowledge <= 1'b0;
      end else if (act) begin
        armed       <= 1'b0;
        local_error <= local_write && read_only;
        case (local_address)
          FAULT_STATE:     local_read_data <= 32'(fault_state);
          CONDITIONS:      local_read_data <= 32'(conditions);
          STICKY_FAULTS:   local_read_data <= 32'(sticky);
          DCO_COUNT:       local_read_data <= 32'(dco_count);
          REFERENCE_COUNT: local_read_data <= 32'(reference_count);
          LANE_TRAINING:   local_read_data <= {8'd0, trainings, 6'd0, training_running, training_passed, lane_ok};
          ALIGNMENT:       local_read_data <= {30'd0, !dac_phase_fault, !slot_alignment_fault};
          STICKY_STATUS:   local_read_data <= 32'(sticky_status);
          DCO_LOW_LIMIT:   local_read_data <= 32'(limits[0]);
          DCO_HIGH_LIMIT:  local_read_data <= 32'(limits[1]);
          REF_LOW_LIMIT:   local_read_data <= 32'(limits[2]);
          REF_HIGH_LIMIT:  local_read_data <= 32'(limits[3]);
          GOOD_TIME:       local_read_data <= 32'(GOOD_CYCLES);
          default:         local_read_data <= '0;
        endcase
      end else if (!armed && !local_acknowledge && !reset_waiting)
        local_acknowledge <= 1'b1;
    end

endmodule
