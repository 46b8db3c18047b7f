// Timestream packetizer

module timestream_packetizer #(
  parameter int          DETECTORS_PER_MODULE = readout_pkg::DETECTORS,
  parameter logic [15:0] STREAM_SOURCE_PORT   = 16'd4951
) (
  input  logic        clk_eth,
  input  logic        eth_reset,
  input  logic        eth_power_up_reset,
  input  logic [31:0] board_ip,

  output logic        read_enable,
  input  logic [32:0] read_data,
  input  logic        read_valid,
  input  logic        read_open,

  input  logic        stream_register_write,
  input  logic [15:0] stream_register_address,
  input  logic [31:0] stream_register_data,
  input  logic [47:0] stream_register_host_mac,
  output logic [31:0] stream_register_read_data,

  output logic        stream_request,
  output logic [47:0] stream_destination_mac,
  output logic [31:0] stream_destination_ip,
  output logic [15:0] stream_source_port,
  output logic [15:0] stream_destination_port,
  output logic [10:0] stream_length,
  input  logic        stream_grant,
  input  logic [10:0] stream_address,
  output logic [7:0]  stream_data,
  input  logic        stream_done,

  input  logic [15:0] dropped_gray,
  output logic [15:0] status_stream_dropped
);

  localparam int          DATAGRAM_WORDS = 6 + 2 * DETECTORS_PER_MODULE;
  localparam int          PAYLOAD_BYTES  = 4 * DATAGRAM_WORDS;
  localparam logic [15:0] MODULE_ENABLE  = 16'h0000;
  localparam logic [15:0] DESTINATION    = 16'h0001;
  localparam logic [15:0] PORT           = 16'h0002;
  localparam logic [15:0] BOARD_ADDRESS  = 16'h0003;
  localparam logic [15:0] MAC_HIGH       = 16'h0004;
  localparam logic [15:0] MAC_LOW        = 16'h0005;

  if (DATAGRAM_WORDS > 256 || PAYLOAD_BYTES > 1472) begin : gen_size_check
    $error("timestream_packetizer: a datagram of %0d words does not fit a buffer slot", DATAGRAM_WORDS);
  end

  // Write registers, kept through eth resets. A write is taken only outside an eth reset,
  // because the bridge behind it is cleared asynchronously.
  logic [7:0]  module_enable;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;
  logic [47:0] destination_mac;

  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      module_enable    <= '0;
      destination_ip   <= '0;
      destination_port <= STREAM_SOURCE_PORT;
      destination_mac  <= '0;
    end else if (stream_register_write && !eth_reset) begin
      case (stream_register_address)
        MODULE_ENABLE: module_enable <= stream_register_data[7:0];
        DESTINATION: begin
          destination_ip  <= stream_register_data;
          destination_mac <= stream_register_host_mac;
        end
        PORT:          destination_port       <= stream_register_data[15:0];
        MAC_HIGH:      destination_mac[47:32] <= stream_register_data[15:0];
        MAC_LOW:       destination_mac[31:0]  <= stream_register_data;
        default:       ;
      endcase
    end

  // read registers
  always_ff @(posedge clk_eth)
    case (stream_register_address)
      MODULE_ENABLE: stream_register_read_data <= {24'd0, module_enable};
      DESTINATION:   stream_register_read_data <= destination_ip;
      PORT:          stream_register_read_data <= {16'd0, destination_port};
      BOARD_ADDRESS: stream_register_read_data <= board_ip;
      MAC_HIGH:      stream_register_read_data <= {16'd0, destination_mac[47:32]};
      MAC_LOW:       stream_register_read_data <= destination_mac[31:0];
      default:       stream_register_read_data <= '0;
    endcase

  // fill buffer from FIFO
  // A marked word always starts a body. One that arrives in mid-body means the FIFO dropped
  // the rest of the earlier body, which is then discarded.
  logic [7:0]  buffer [2048];
  logic [1:0]  slot_full;
  logic        fill_slot, send_slot, filling, word_marked, fill_last, fill_done;
  logic [7:0]  fill_index;
  logic [2:0]  fill_module;

  // Each word is written one byte per cycle. The read side is then a byte port with
  // nothing after the EBR's slow output, and a body still fills faster than it is sent.
  logic        holding, hold_last, hold_free;
  logic [1:0]  hold_byte;
  logic [8:0]  hold_word;
  logic [31:0] hold_data;

  assign read_enable = read_valid && read_open && !slot_full[fill_slot] && hold_free;
  assign word_marked = read_data[32];
  assign fill_last   = filling && !word_marked && fill_index == 8'(DATAGRAM_WORDS - 1);
  assign fill_done   = holding && hold_byte == 2'd3 && hold_last;

  always_ff @(posedge clk_eth)
    if (eth_reset || !read_open) begin
      filling    <= 1'b0;
      fill_index <= '0;
    end else if (read_enable) begin
      if (word_marked) begin
        filling    <= 1'b1;
        fill_index <= 8'd1;
      end else if (filling) begin
        filling    <= !fill_last;
        fill_index <= fill_index + 8'd1;
      end
    end

  always_ff @(posedge clk_eth)
    if (eth_reset || !read_open)
      holding <= 1'b0;
    else if (read_enable)
      holding <= word_marked || filling;
    else if (holding && hold_byte == 2'd3)
      holding <= 1'b0;

  // Load the held word whenever the holder is free, without the FIFO's handshake in the
  // enable. A word loaded with no read behind it is never written, because holding stays
  // low. The read enable in the clear of hold_word set the eth figure of a seed on the
  // complete image.
  assign hold_free = !holding || (hold_byte == 2'd3 && !hold_last);

  always_ff @(posedge clk_eth) begin
    hold_byte <= holding ? hold_byte + 2'd1 : 2'd0;
    if (hold_free) begin
      hold_last <= fill_last;
      hold_word <= {fill_slot, word_marked ? 8'd0 : fill_index};
      hold_data <= read_data[31:0];
    end
  end

  always_ff @(posedge clk_eth)
    if (holding)
      buffer[{hold_word, hold_byte}] <= hold_data[31 - 8 * hold_byte -: 8];

  always_ff @(posedge clk_eth)
    if (read_enable && word_marked)
      fill_module <= read_data[10:8];

  // follow the decimator's drop count
  // The count is kept in dsp from power-up and steps by one, so its Gray code crosses bit by
  // bit. The synchronizer has no reset and reads the true count in the first cycle after an
  // eth reset.
  logic [15:0] dropped_gray_seen;

  bit_sync #(
    .WIDTH(16)
  ) dropped_sync (
    .clk(clk_eth),
    .in(dropped_gray),
    .out(dropped_gray_seen)
  );

  always_ff @(posedge clk_eth)
    for (int b = 0; b < 16; b++)
      status_stream_dropped[b] <= ^(dropped_gray_seen >> b);

  // queue enabled bodies
  logic send_finished;

  always_ff @(posedge clk_eth)
    if (eth_reset) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
    end else begin
      if (fill_done && module_enable[fill_module]) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot            <= !fill_slot;
      end
      if (send_finished)
        slot_full[send_slot] <= 1'b0;
    end

  // offer datagram to MAC
  // The MAC is placed far from here, so its done pulse is registered on arrival and the
  // request falls a cycle later, well inside the 11 cycles the MAC allows.
  logic done_seen;

  always_ff @(posedge clk_eth)
    if (eth_reset)
      done_seen <= 1'b0;
    else
      done_seen <= stream_done;

  // Keep the request twice: the output for the MAC and its complement for the logic here,
  // so that the placer can leave each beside its users. The complement keeps synthesis
  // from merging the two.
  logic request_idle;

  assign send_finished = !request_idle && done_seen;

  always_ff @(posedge clk_eth)
    if (eth_reset) begin
      stream_request <= 1'b0;
      request_idle   <= 1'b1;
      send_slot      <= 1'b0;
    end else if (send_finished) begin
      stream_request <= 1'b0;
      request_idle   <= 1'b1;
      send_slot      <= !send_slot;
    end else if (request_idle && slot_full[send_slot]) begin
      stream_request <= 1'b1;
      request_idle   <= 1'b0;
    end

  // the destination registers sit with the MAC, so they take the output copy as enable
  always_ff @(posedge clk_eth)
    if (!stream_request) begin
      stream_destination_ip   <= destination_ip;
      stream_destination_port <= destination_port;
      if (destination_ip[31:28] == 4'he)
        stream_destination_mac <= {24'h01_00_5e, 1'b0, destination_ip[22:0]};
      else
        stream_destination_mac <= destination_mac;
    end

  assign stream_source_port = STREAM_SOURCE_PORT;
  assign stream_length      = 11'(PAYLOAD_BYTES);

  // serve payload bytes
  logic [7:0] send_byte;

  always_ff @(posedge clk_eth) begin
    send_byte   <= buffer[{send_slot, stream_address[9:0]}];
    stream_data <= send_byte;
  end

`ifndef SYNTHESIS
  // check MAC handshake
  always @(posedge clk_eth)
    if (!eth_reset && stream_grant && !stream_request)
      $error("timestream_packetizer: grant without a request");
`endif

endmodule
