// UDP register bridge

module register_bridge #(
  parameter int          REGISTER_PORT        = 4950,
  parameter logic [31:0] BUILD_COMMIT         = 32'h0,
  parameter bit          BUILD_DIRTY          = 1'b0,
  parameter int          DETECTORS_PER_MODULE = 64,
  parameter int          HANDSHAKE_BITS       = 12,     // 4,096 cycles, 32.8 us
  parameter int          DSP_WAIT_BITS        = 8,      // 256 cycles, 2.0 us
  parameter int          WORD_WAIT_BITS       = 12      // 4,096 cycles, 32.8 us
) (
  input  logic        clk_eth,
  input  logic        eth_reset,
  input  logic        eth_power_up_reset,

  input  logic        request_valid,
  input  logic [10:0] request_length,
  input  logic [47:0] request_source_mac,
  input  logic [31:0] request_source_ip,
  input  logic [15:0] request_source_port,
  output logic [10:0] request_address,
  input  logic [7:0]  request_data,
  output logic        request_release,

  output logic        reply_request,
  output logic [47:0] reply_destination_mac,
  output logic [31:0] reply_destination_ip,
  output logic [15:0] reply_source_port,
  output logic [15:0] reply_destination_port,
  output logic [10:0] reply_length,
  input  logic        reply_grant,
  input  logic [10:0] reply_address,
  output logic [7:0]  reply_data,
  input  logic        reply_done,

  output logic        host_request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_data,
  input  logic        host_acknowledge,
  input  logic [31:0] host_read_data,
  input  logic        host_error,

  output logic        local_request,
  output logic        local_write,
  output logic [15:0] local_address,
  output logic [31:0] local_data,
  input  logic        local_acknowledge,
  input  logic [31:0] local_read_data,
  input  logic        local_error,

  output logic        stream_register_write,
  output logic [15:0] stream_register_address,
  output logic [31:0] stream_register_data,
  output logic [47:0] stream_register_host_mac,
  input  logic [31:0] stream_register_read_data,

  output logic        snapshot_request,
  output logic        snapshot_write,
  output logic        snapshot_block,
  output logic [23:0] snapshot_address,
  output logic [31:0] snapshot_data,
  output logic [8:0]  snapshot_count,
  input  logic        snapshot_acknowledge,
  input  logic [2:0]  snapshot_status,
  input  logic [31:0] snapshot_read_data,
  input  logic [31:0] readback_data,
  input  logic        readback_valid,
  output logic        readback_pop,
  input  logic        readback_open,

  output logic        flash_request,
  output logic        flash_write,
  output logic [15:0] flash_address,
  output logic [31:0] flash_data,
  input  logic        flash_acknowledge,
  input  logic [31:0] flash_read_data,
  input  logic [7:0]  flash_status,
  output logic        flash_request_end,

  input  logic        engine_request,
  input  logic        engine_write,
  input  logic [31:0] engine_address,
  input  logic [31:0] engine_data,
  output logic        engine_done,
  output logic [31:0] engine_read_data,
  output logic [7:0]  engine_status,

  input  logic [3:0]  sequencer_step,
  input  logic [7:0]  domain_status,
  input  logic [31:0] status_rx_frames,
  input  logic [31:0] status_tx_frames,
  input  logic [15:0] status_crc_errors,
  input  logic [15:0] status_length_errors,
  input  logic [15:0] status_rx_dropped,
  input  logic [15:0] status_phy,
  input  logic [15:0] status_stream_dropped,
  output logic        restart_request
);

  localparam int MAX_PAYLOAD    = 1472;
  localparam int MAX_OPERATIONS = 122;
  localparam int MAX_BLOCK      = 256;
  localparam int TIMER_BITS     = (DSP_WAIT_BITS > WORD_WAIT_BITS ? DSP_WAIT_BITS : WORD_WAIT_BITS) + 1;

  localparam logic [7:0] READ       = 8'd1;
  localparam logic [7:0] WRITE      = 8'd2;
  localparam logic [7:0] BLOCK_READ = 8'd3;
  localparam logic [7:0] QUERY      = 8'd4;

  localparam logic [7:0] DONE      = 8'd0;
  localparam logic [7:0] IN_RESET  = 8'd1;
  localparam logic [7:0] READ_ONLY = 8'd2;
  localparam logic [7:0] UNKNOWN   = 8'd4;
  localparam logic [7:0] STALE     = 8'd5;
  localparam logic [7:0] MALFORMED = 8'd6;

  localparam logic [3:0] STEP_RELEASE_DSP = 4'd7;
  localparam logic [3:0] STEP_READY       = 4'd8;

  typedef enum logic [4:0] {
    IDLE, VALIDATE, DECIDE, CHECK, CLASSIFY, BUILD, ZERO, COMMIT, FETCH, DISPATCH, WAIT_DSP,
    HOST, LOCAL, SNAPSHOT, FLASH, DRAIN, BLOCK, WORDS, RESULT, NEXT, RELEASE, SEND, SETTLE,
    ENGINE
  } state_t;

  typedef enum logic [2:0] {
    KIND_DROP, KIND_MALFORMED, KIND_QUERY, KIND_STALE, KIND_REPEAT, KIND_NEWER
  } kind_t;

  state_t state;
  kind_t  kind;

  // sequence state, cleared at power-up only
  logic        known;
  logic [31:0] last;
  logic        stored_page;
  logic [31:0] stored_ip;
  logic [15:0] stored_port;
  logic [10:0] stored_length;
  logic        commit;

  // request in progress
  logic [10:0] length;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;

  // request reader
  logic        stream_start;
  logic [10:0] stream_base;
  logic [10:0] stream_count;
  logic        stream_active;
  logic [10:0] stream_next;
  logic [10:0] stream_last;
  logic        issue_valid;
  logic        issue_last;
  logic        stage_valid;
  logic        stage_last;
  logic [10:0] stage_offset;
  logic        byte_valid;
  logic [10:0] byte_offset;
  logic        last_byte;
  logic        byte_in_ops;
  logic        byte_after_block;

  // header and operation fields
  logic [3:0]  op_byte;
  logic [6:0]  op_index;
  logic [15:0] version;
  logic [15:0] op_total;
  logic [31:0] sequence_number;
  logic [7:0]  op_code;
  logic [15:0] op_count;
  logic [31:0] op_address;
  logic [31:0] op_data;
  logic        op_write;

  // validation
  logic        op_bad;
  logic        ops_bad;
  logic [1:0]  blocks_seen;
  logic        query_seen;
  logic [6:0]  ops_complete;
  logic [6:0]  ops_to_mark;
  logic [8:0]  block_count;
  logic [10:0] block_words_base;
  logic [20:0] expected_length;
  logic [20:0] full_length;
  logic        header_bad;
  logic        malformed;
  logic [31:0] difference;
  logic        source_matches;
  logic        is_newer;
  logic        is_repeat;

  // reply building
  logic        build_page;
  logic [7:0]  echo_status;
  logic [31:0] query_data;
  logic [10:0] gap;
  logic        page_write;
  logic [11:0] page_address;
  logic [7:0]  page_data;
  logic        send_page;
  logic [10:0] zero_left;
  logic [10:0] zero_pointer;

  // execution
  logic [10:0] request_op_base;
  logic [10:0] reply_op_base;
  logic [10:0] word_pointer;
  logic [8:0]  words_left;
  logic [31:0] word;
  logic [2:0]  word_byte;
  logic [7:0]  result_status;
  logic [31:0] result_data;
  logic [2:0]  result_step;
  logic [TIMER_BITS-1:0] timer;
  logic [4:0]  quiet;
  logic [6:0]  ops_left;

  // ports and registers
  logic        host_start, host_done, host_timed_out;
  logic        local_start, local_done, local_timed_out;
  logic        snapshot_start, snapshot_done, snapshot_timed_out;
  logic        flash_start, flash_done, flash_timed_out;
  logic        engine_active;
  logic        engine_turn;
  logic [7:0]  domain_first, domain_seen;
  logic [3:0]  eth_select;
  logic [31:0] eth_read_data;
  logic        eth_read_only;

  // decodes registered ahead of their use
  logic        request_seen;
  logic        length_bad;
  logic        op_rejected;
  logic        block_read;
  logic        space_dsp, space_eth, space_local, space_stream, space_snapshot, space_flash;
  logic        restart_address;
  logic        step_ready;
  logic        step_releasing;
  logic        unused_grant;

  assign unused_grant = reply_grant;

  // synchronize the domain status from every domain
  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      domain_first <= '0;
      domain_seen  <= '0;
    end else begin
      domain_first <= domain_status;
      domain_seen  <= domain_first;
    end

  // read the request buffer
  // Bytes arrive two cycles after their address, tagged with their offset.
  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      stream_active   <= 1'b0;
      stream_next     <= '0;
      stream_last     <= '0;
      issue_valid      <= 1'b0;
      issue_last       <= 1'b0;
      request_address  <= '0;
      stage_valid      <= 1'b0;
      stage_last       <= 1'b0;
      stage_offset     <= '0;
      byte_valid       <= 1'b0;
      last_byte        <= 1'b0;
      byte_offset      <= '0;
      byte_in_ops      <= 1'b0;
      byte_after_block <= 1'b0;
    end else begin
      issue_valid <= 1'b0;
      issue_last  <= 1'b0;
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_next   <= stream_base;
        stream_last   <= stream_base + stream_count - 11'd1;
      end else if (stream_active) begin
        request_address <= stream_next;
        issue_valid     <= 1'b1;
        stream_next     <= stream_next + 11'd1;
        if (stream_next == stream_last) begin
          stream_active <= 1'b0;
          issue_last    <= 1'b1;
        end
      end
      stage_valid      <= issue_valid;
      stage_last       <= issue_last;
      stage_offset     <= request_address;
      byte_valid       <= stage_valid;
      last_byte        <= stage_last;
      byte_offset      <= stage_offset;
      byte_in_ops      <= stage_offset >= 11'd8;
      byte_after_block <= stage_offset >= block_words_base;
    end

  // check one operation once its address is in
  always_comb begin
    op_bad = 1'b0;
    if (op_code < READ || op_code > QUERY)
      op_bad = 1'b1;
    if (op_code == BLOCK_READ
        && (op_count == 16'd0 || op_count > 16'(MAX_BLOCK) || op_address[31:24] != 8'h01
            || 25'(op_address[23:0]) + 25'(op_count) > 25'h100_0000))
      op_bad = 1'b1;
  end

  // Register the checks that feed the state register. Each input has been stable for at
  // least one cycle when its check is read: the request buffer from the release through
  // the settle wait, the operation fields from their last byte to the end of the fetch.
  always_ff @(posedge clk_eth) begin
    request_seen    <= request_valid;
    length_bad      <= request_length < 11'd8 || request_length > 11'(MAX_PAYLOAD);
    op_rejected     <= op_bad;
    block_read      <= op_code == BLOCK_READ;
    space_dsp       <= op_address[31:16] == 16'h0000;
    space_eth       <= op_address[31:16] == 16'h0001;
    space_local     <= op_address[31:16] == 16'h0002;
    space_stream    <= op_address[31:16] == 16'h0003;
    space_snapshot  <= op_address[31:16] == 16'h0004;
    space_flash     <= op_address[31:16] == 16'h0005;
    restart_address <= op_address[15:0] == 16'h0012;
    step_ready      <= sequencer_step == STEP_READY;
    step_releasing  <= sequencer_step == STEP_RELEASE_DSP;
  end

  assign gap             = 11'(block_count) << 2;
  assign query_data      = known ? last : 32'd0;
  assign op_write        = op_code == WRITE;

  // Keep the sequence state through eth resets. Writes to it and to the stored reply are
  // taken only outside an eth reset, because the request logic is cleared asynchronously.
  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      known         <= 1'b0;
      last          <= '0;
      stored_page   <= 1'b0;
      stored_ip     <= '0;
      stored_port   <= '0;
      stored_length <= '0;
    end else if (commit && !eth_reset) begin
      known         <= 1'b1;
      last          <= sequence_number;
      stored_page   <= build_page;
      stored_ip     <= source_ip;
      stored_port   <= source_port;
      stored_length <= 11'(full_length);
    end

  assign commit = state == COMMIT;

  // run the request
  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      state                 <= IDLE;
      kind                  <= KIND_DROP;
      length                <= '0;
      source_mac            <= '0;
      source_ip             <= '0;
      source_port           <= '0;
      stream_start          <= 1'b0;
      stream_base           <= '0;
      stream_count          <= '0;
      op_byte               <= '0;
      op_index              <= '0;
      version               <= '0;
      op_total              <= '0;
      sequence_number       <= '0;
      op_code               <= '0;
      op_count              <= '0;
      op_address            <= '0;
      op_data               <= '0;
      ops_bad               <= 1'b0;
      blocks_seen           <= '0;
      query_seen            <= 1'b0;
      ops_complete          <= '0;
      ops_to_mark           <= '0;
      block_count           <= '0;
      block_words_base      <= '0;
      expected_length       <= '0;
      full_length           <= '0;
      header_bad            <= 1'b0;
      malformed             <= 1'b0;
      difference            <= '0;
      source_matches        <= 1'b0;
      is_newer              <= 1'b0;
      is_repeat             <= 1'b0;
      build_page            <= 1'b0;
      echo_status           <= '0;
      page_write            <= 1'b0;
      page_address          <= '0;
      page_data             <= '0;
      send_page             <= 1'b0;
      zero_left             <= '0;
      zero_pointer          <= '0;
      request_op_base       <= '0;
      reply_op_base         <= '0;
      word_pointer          <= '0;
      words_left            <= '0;
      word                  <= '0;
      word_byte             <= '0;
      result_status         <= '0;
      result_data           <= '0;
      result_step           <= '0;
      timer                 <= '0;
      quiet                 <= '0;
      ops_left              <= '0;
      host_start            <= 1'b0;
      local_start           <= 1'b0;
      snapshot_start        <= 1'b0;
      snapshot_block        <= 1'b0;
      flash_start           <= 1'b0;
      flash_request_end     <= 1'b0;
      engine_active         <= 1'b0;
      engine_turn           <= 1'b0;
      engine_done           <= 1'b0;
      engine_read_data      <= '0;
      engine_status         <= '0;
      stream_register_write <= 1'b0;
      readback_pop          <= 1'b0;
      restart_request       <= 1'b0;
      request_release       <= 1'b0;
      reply_request         <= 1'b0;
      reply_length          <= '0;
    end else begin
      stream_start          <= 1'b0;
      page_write            <= 1'b0;
      host_start            <= 1'b0;
      local_start           <= 1'b0;
      snapshot_start        <= 1'b0;
      flash_start           <= 1'b0;
      flash_request_end     <= 1'b0;
      engine_done           <= 1'b0;
      stream_register_write <= 1'b0;
      readback_pop          <= 1'b0;
      restart_request       <= 1'b0;
      request_release       <= 1'b0;

      case (state)
        // Take an engine operation or the waiting request, in turn when both wait. The
        // operation uses the operation fields only, so the sequence state and the pages
        // stay as the last request left them.
        IDLE:
          if (engine_request && !engine_done && (engine_turn || !(request_valid && request_seen))) begin
            engine_active <= 1'b1;
            engine_turn   <= 1'b0;
            op_code       <= engine_write ? WRITE : READ;
            op_count      <= 16'd1;
            op_address    <= engine_address;
            op_data       <= engine_data;
            quiet         <= '0;
            state         <= ENGINE;
          end else if (request_valid && request_seen) begin
            engine_turn <= 1'b1;
            length      <= request_length;
            source_mac  <= request_source_mac;
            source_ip   <= request_source_ip;
            source_port <= request_source_port;
            build_page  <= !stored_page;
            if (length_bad) begin
              kind  <= KIND_DROP;
              state <= RELEASE;
            end else begin
              stream_start <= 1'b1;
              stream_base  <= '0;
              stream_count <= request_length;
              op_byte      <= '0;
              op_index     <= '0;
              ops_bad      <= 1'b0;
              blocks_seen  <= '0;
              query_seen   <= 1'b0;
              ops_complete <= '0;
              block_count  <= '0;
              state        <= VALIDATE;
            end
          end

        // parse the header and every operation
        VALIDATE: begin
          if (byte_valid) begin
            if (!byte_in_ops)
              case (byte_offset[2:0])
                3'd0: version[15:8]          <= request_data;
                3'd1: version[7:0]           <= request_data;
                3'd2: op_total[15:8]         <= request_data;
                3'd3: op_total[7:0]          <= request_data;
                3'd4: sequence_number[31:24] <= request_data;
                3'd5: sequence_number[23:16] <= request_data;
                3'd6: sequence_number[15:8]  <= request_data;
                default: sequence_number[7:0] <= request_data;
              endcase
            else begin
              case (op_byte)
                4'd0: op_code          <= request_data;
                4'd2: op_count[15:8]   <= request_data;
                4'd3: op_count[7:0]    <= request_data;
                4'd4: op_address[31:24] <= request_data;
                4'd5: op_address[23:16] <= request_data;
                4'd6: op_address[15:8]  <= request_data;
                4'd7: op_address[7:0]   <= request_data;
                default: ;
              endcase
              if (op_byte == 4'd11) begin
                op_byte      <= '0;
                op_index     <= op_index + 7'd1;
                ops_complete <= ops_complete + 7'd1;
                ops_bad      <= ops_bad || op_rejected;
                if (op_code == QUERY)
                  query_seen <= 1'b1;
                if (block_read) begin
                  if (blocks_seen != 2'd2)
                    blocks_seen <= blocks_seen + 2'd1;
                  block_count      <= op_count[8:0];
                  block_words_base <= byte_offset + 11'd1;
                end
              end else
                op_byte <= op_byte + 4'd1;
            end
          end
          if (last_byte)
            state <= DECIDE;
        end

        // size the reply and compare the number, then judge
        DECIDE: begin
          expected_length <= 21'd8 + 21'({op_total, 3'd0}) + 21'({op_total, 2'd0});
          full_length     <= 21'd8 + 21'({op_total, 3'd0}) + 21'({op_total, 2'd0})
                             + 21'({block_count, 2'd0});
          header_bad      <= version != 16'd1 || op_total == 16'd0 || op_total > 16'(MAX_OPERATIONS);
          difference      <= sequence_number - last;
          source_matches  <= source_ip == stored_ip && source_port == stored_port;
          state           <= CHECK;
        end

        CHECK: begin
          malformed <= header_bad || expected_length != 21'(length) || ops_bad || blocks_seen > 2'd1
                       || (query_seen && op_total != 16'd1) || full_length > 21'(MAX_PAYLOAD);
          is_newer  <= !known || (difference != 32'd0 && !difference[31]);
          is_repeat <= known && difference == 32'd0 && source_matches;
          state     <= CLASSIFY;
        end

        // newer, repeat or stale
        CLASSIFY: begin
          stream_start <= 1'b1;
          op_byte      <= '0;
          op_index     <= '0;
          ops_to_mark  <= ops_complete;
          state        <= BUILD;
          if (malformed) begin
            kind        <= KIND_MALFORMED;
            echo_status <= MALFORMED;
            block_count <= '0;
          end else if (query_seen) begin
            kind        <= KIND_QUERY;
            echo_status <= known ? DONE : IN_RESET;
          end else if (is_newer) begin
            kind        <= KIND_NEWER;
            echo_status <= UNKNOWN;
          end else if (is_repeat) begin
            kind         <= KIND_REPEAT;
            stream_start <= 1'b0;
            state        <= RELEASE;
          end else begin
            kind        <= KIND_STALE;
            echo_status <= STALE;
            block_count <= '0;
          end
        end

        // Write the reply into the free page. Every operation of a request that will run
        // reads "outcome unknown" until its own result replaces it.
        BUILD: begin
          if (byte_valid) begin
            page_write   <= 1'b1;
            page_address <= {build_page, byte_offset + (kind == KIND_NEWER && block_count != 9'd0
                                                        && byte_after_block ? gap : 11'd0)};
            page_data    <= request_data;
            if (byte_in_ops) begin
              if (op_byte == 4'd1 && ops_to_mark != 7'd0)
                page_data <= echo_status;
              if (kind == KIND_QUERY && op_byte >= 4'd8)
                case (op_byte[1:0])
                  2'd0:    page_data <= query_data[31:24];
                  2'd1:    page_data <= query_data[23:16];
                  2'd2:    page_data <= query_data[15:8];
                  default: page_data <= query_data[7:0];
                endcase
              if (op_byte == 4'd11) begin
                op_byte  <= '0;
                op_index <= op_index + 7'd1;
                if (ops_to_mark != 7'd0)
                  ops_to_mark <= ops_to_mark - 7'd1;
              end else
                op_byte <= op_byte + 4'd1;
            end
          end
          if (last_byte) begin
            zero_left    <= gap;
            zero_pointer <= block_words_base;
            if (kind != KIND_NEWER) begin
              send_page    <= build_page;
              reply_length <= length;
              state        <= RELEASE;
            end else if (block_count != 9'd0)
              state <= ZERO;
            else
              state <= COMMIT;
          end
        end

        // clear the block read words
        ZERO:
          if (zero_left == 11'd0)
            state <= COMMIT;
          else begin
            page_write   <= 1'b1;
            page_address <= {build_page, zero_pointer};
            page_data    <= 8'd0;
            zero_pointer <= zero_pointer + 11'd1;
            zero_left    <= zero_left - 11'd1;
          end

        // Take last and the stored page in one cycle, before the first operation runs.
        COMMIT: begin
          send_page       <= build_page;
          ops_left        <= 7'(op_total) - 7'd1;
          op_index        <= '0;
          request_op_base <= 11'd8;
          reply_op_base   <= 11'd8;
          stream_start    <= 1'b1;
          stream_base     <= 11'd8;
          stream_count    <= 11'd12;
          op_byte         <= '0;
          state           <= FETCH;
        end

        // read one operation
        FETCH: begin
          if (byte_valid) begin
            case (op_byte)
              4'd0:  op_code           <= request_data;
              4'd2:  op_count[15:8]    <= request_data;
              4'd3:  op_count[7:0]     <= request_data;
              4'd4:  op_address[31:24] <= request_data;
              4'd5:  op_address[23:16] <= request_data;
              4'd6:  op_address[15:8]  <= request_data;
              4'd7:  op_address[7:0]   <= request_data;
              4'd8:  op_data[31:24]    <= request_data;
              4'd9:  op_data[23:16]    <= request_data;
              4'd10: op_data[15:8]     <= request_data;
              4'd11: op_data[7:0]      <= request_data;
              default: ;
            endcase
            op_byte <= op_byte + 4'd1;
          end
          if (last_byte)
            state <= DISPATCH;
        end

        // send the operation to its space
        DISPATCH: begin
          result_status <= DONE;
          result_data   <= '0;
          result_step   <= '0;
          timer         <= '0;
          quiet         <= '0;
          state         <= RESULT;
          if (block_read)
            state <= DRAIN;
          else if (space_dsp) begin
            if (step_ready) begin
              host_start <= 1'b1;
              state      <= HOST;
            end else if (step_releasing)
              state <= WAIT_DSP;
            else
              result_status <= IN_RESET;
          end else if (space_eth) begin
            if (op_write) begin
              if (eth_read_only)
                result_status <= READ_ONLY;
              else if (restart_address)
                restart_request <= op_data[0];
            end else
              result_data <= eth_read_data;
          end else if (space_local) begin
            local_start <= 1'b1;
            state       <= LOCAL;
          end else if (space_stream) begin
            if (op_write)
              stream_register_write <= 1'b1;
            else
              result_data <= stream_register_read_data;
          end else if (space_snapshot) begin
            snapshot_block <= 1'b0;
            snapshot_start <= 1'b1;
            state          <= SNAPSHOT;
          end else if (space_flash) begin
            flash_start <= 1'b1;
            state       <= FLASH;
          end
        end

        // wait for the address decode, then run the operation as a request's
        ENGINE:
          if (!quiet[1])
            quiet <= quiet + 5'd1;
          else if (space_dsp || space_stream || space_snapshot)
            state <= DISPATCH;
          else begin
            result_status <= IN_RESET;
            result_data   <= '0;
            result_step   <= '0;
            state         <= RESULT;
          end

        // Hold a dsp operation while the sequencer releases the dsp domain. Step 8 means
        // the arbiter has seen dsp ready as well.
        WAIT_DSP:
          if (step_ready) begin
            host_start <= 1'b1;
            state      <= HOST;
          end else if (!step_releasing || timer[DSP_WAIT_BITS]) begin
            result_status <= IN_RESET;
            state         <= RESULT;
          end else
            timer <= timer + 1'b1;

        HOST:
          if (host_done) begin
            state       <= RESULT;
            result_data <= host_read_data;
            if (host_timed_out || host_error) begin
              result_status <= op_write ? UNKNOWN : IN_RESET;
              result_data   <= '0;
            end
          end

        LOCAL:
          if (local_done) begin
            state       <= RESULT;
            result_data <= local_read_data;
            if (local_timed_out) begin
              result_status <= op_write ? UNKNOWN : IN_RESET;
              result_data   <= '0;
            end else if (local_error)
              result_status <= READ_ONLY;
          end

        SNAPSHOT:
          if (snapshot_done) begin
            state         <= RESULT;
            result_data   <= snapshot_read_data;
            result_status <= 8'(snapshot_status);
            if (snapshot_timed_out) begin
              result_status <= op_write ? UNKNOWN : IN_RESET;
              result_data   <= '0;
            end
          end

        FLASH:
          if (flash_done) begin
            state         <= RESULT;
            result_data   <= flash_read_data;
            result_status <= flash_status;
            if (flash_timed_out) begin
              result_status <= op_write ? UNKNOWN : IN_RESET;
              result_data   <= '0;
            end
          end

        // Drop words left behind by a block read that failed earlier.
        DRAIN:
          if (readback_valid && !readback_pop) begin
            readback_pop <= 1'b1;
            quiet        <= '0;
          end else if (quiet[4]) begin
            snapshot_block <= 1'b1;
            snapshot_start <= 1'b1;
            state          <= BLOCK;
          end else
            quiet <= quiet + 5'd1;

        BLOCK:
          if (snapshot_done) begin
            words_left   <= op_count[8:0];
            word_pointer <= reply_op_base + 11'd12;
            word_byte    <= 3'd4;
            timer        <= '0;
            if (snapshot_timed_out) begin
              result_status <= IN_RESET;
              state         <= RESULT;
            end else if (snapshot_status != 3'd0) begin
              result_status <= 8'(snapshot_status);
              state         <= RESULT;
            end else
              state <= WORDS;
          end

        // copy the words, most significant byte first
        WORDS:
          if (word_byte != 3'd4) begin
            page_write   <= 1'b1;
            page_address <= {send_page, word_pointer};
            case (word_byte[1:0])
              2'd0:    page_data <= word[31:24];
              2'd1:    page_data <= word[23:16];
              2'd2:    page_data <= word[15:8];
              default: page_data <= word[7:0];
            endcase
            word_pointer <= word_pointer + 11'd1;
            word_byte    <= word_byte + 3'd1;
          end else if (words_left == 9'd0)
            state <= RESULT;
          else if (!readback_open || timer[WORD_WAIT_BITS]) begin
            result_status <= IN_RESET;
            state         <= RESULT;
          end else if (readback_valid) begin
            readback_pop <= 1'b1;
            word         <= readback_data;
            word_byte    <= 3'd0;
            words_left   <= words_left - 9'd1;
            timer        <= '0;
          end else
            timer <= timer + 1'b1;

        // write the read data, then the status
        RESULT: begin
          result_step <= result_step + 3'd1;
          page_write  <= 1'b1;
          case (result_step)
            3'd0: begin
              page_address <= {send_page, reply_op_base + 11'd8};
              page_data    <= result_data[31:24];
            end
            3'd1: begin
              page_address <= {send_page, reply_op_base + 11'd9};
              page_data    <= result_data[23:16];
            end
            3'd2: begin
              page_address <= {send_page, reply_op_base + 11'd10};
              page_data    <= result_data[15:8];
            end
            3'd3: begin
              page_address <= {send_page, reply_op_base + 11'd11};
              page_data    <= result_data[7:0];
            end
            default: begin
              page_address <= {send_page, reply_op_base + 11'd1};
              page_data    <= result_status;
              state        <= NEXT;
            end
          endcase
          if (result_step < 3'd4 && op_code != READ)
            page_write <= 1'b0;

          // hand an engine result back instead of writing it into the reply
          if (engine_active) begin
            page_write <= 1'b0;
            if (result_step == 3'd4) begin
              engine_active    <= 1'b0;
              engine_done      <= 1'b1;
              engine_read_data <= result_data;
              engine_status    <= result_status;
              state            <= IDLE;
            end
          end
        end

        NEXT: begin
          op_index        <= op_index + 7'd1;
          request_op_base <= request_op_base + 11'd12;
          reply_op_base   <= reply_op_base + 11'd12 + (block_read ? gap : 11'd0);
          op_byte         <= '0;
          ops_left        <= ops_left - 7'd1;
          if (ops_left == 7'd0) begin
            reply_length <= stored_length;
            state        <= RELEASE;
          end else begin
            stream_start <= 1'b1;
            stream_base  <= request_op_base + 11'd12;
            stream_count <= 11'd12;
            state        <= FETCH;
          end
        end

        RELEASE: begin
          request_release   <= 1'b1;
          flash_request_end <= 1'b1;
          quiet           <= '0;
          if (kind == KIND_DROP)
            state <= SETTLE;
          else begin
            if (kind == KIND_REPEAT) begin
              send_page    <= stored_page;
              reply_length <= stored_length;
            end
            reply_request <= 1'b1;
            state         <= SEND;
          end
        end

        SEND:
          if (reply_done) begin
            reply_request <= 1'b0;
            quiet         <= '0;
            state         <= SETTLE;
          end

        // give the MAC time to drop request_valid after the release
        default:
          if (quiet[2])
            state <= IDLE;
          else
            quiet <= quiet + 5'd1;
      endcase
    end

  // drive the port payloads from the operation
  assign host_write               = op_write;
  assign host_address             = op_address[15:0];
  assign host_data                = op_data;
  assign local_write              = op_write;
  assign local_address            = op_address[15:0];
  assign local_data               = op_data;
  assign stream_register_address  = op_address[15:0];
  assign stream_register_data     = op_data;
  assign stream_register_host_mac = source_mac;
  assign snapshot_write           = op_write;
  assign snapshot_address         = snapshot_block ? op_address[23:0] : {8'd0, op_address[15:0]};
  assign snapshot_data            = op_data;
  assign snapshot_count           = snapshot_block ? op_count[8:0] : 9'd1;
  assign flash_write              = op_write;
  assign flash_address            = op_address[15:0];
  assign flash_data               = op_data;

  assign reply_destination_mac  = source_mac;
  assign reply_destination_ip   = source_ip;
  assign reply_destination_port = source_port;
  assign reply_source_port      = 16'(REGISTER_PORT);

  // The build word keeps the commit in LUT truth tables, so that the netlist is the same
  // for every commit of the same RTL.
  logic [31:0] build_commit;
  logic        build_dirty;

  build_word #(.WIDTH(33), .VALUE({BUILD_DIRTY, BUILD_COMMIT})) identity (
    .select(eth_select),
    .value ({build_dirty, build_commit})
  );

  // decode the eth space, then select
  always_ff @(posedge clk_eth) begin
    eth_read_only <= 1'b1;
    case (op_address[15:0])
      16'h0000: eth_select <= 4'd0;
      16'h0001: eth_select <= 4'd1;
      16'h0010: eth_select <= 4'd2;
      16'h0011: eth_select <= 4'd3;
      16'h0020: eth_select <= 4'd4;
      16'h0030: eth_select <= 4'd5;
      16'h0031: eth_select <= 4'd6;
      16'h0032: eth_select <= 4'd7;
      16'h0033: eth_select <= 4'd8;
      16'h0034: eth_select <= 4'd9;
      16'h0035: eth_select <= 4'd10;
      16'h0036: eth_select <= 4'd11;
      default: begin
        eth_select    <= 4'd15;
        eth_read_only <= 1'b0;
      end
    endcase

    case (eth_select)
      4'd0:    eth_read_data <= build_commit;
      4'd1:    eth_read_data <= {15'd0, build_dirty, 8'd1, 8'(DETECTORS_PER_MODULE)};
      4'd2:    eth_read_data <= {28'd0, sequencer_step};
      4'd3:    eth_read_data <= {24'd0, domain_seen};
      4'd4:    eth_read_data <= known ? last : 32'd0;
      4'd5:    eth_read_data <= status_rx_frames;
      4'd6:    eth_read_data <= status_tx_frames;
      4'd7:    eth_read_data <= {16'd0, status_crc_errors};
      4'd8:    eth_read_data <= {16'd0, status_length_errors};
      4'd9:    eth_read_data <= {16'd0, status_rx_dropped};
      4'd10:   eth_read_data <= {16'd0, status_phy};
      4'd11:   eth_read_data <= {16'd0, status_stream_dropped};
      default: eth_read_data <= '0;
    endcase
  end

  // hold the reply pages
  bridge_reply_memory pages (
    .clk           (clk_eth),
    .write_enable  (page_write && !eth_reset),
    .write_address (page_address),
    .write_data    (page_data),
    .read_address  ({send_page, reply_address}),
    .read_data     (reply_data)
  );

  // run the four-phase ports
  bridge_handshake #(
    .TIMEOUT_BITS (HANDSHAKE_BITS),
    .SYNCHRONIZE  (1'b0)
  ) host_port (
    .clk (clk_eth), .reset (eth_reset), .start (host_start), .request (host_request),
    .acknowledge (host_acknowledge), .done (host_done), .timed_out (host_timed_out)
  );

  bridge_handshake #(
    .TIMEOUT_BITS (HANDSHAKE_BITS)
  ) local_port (
    .clk (clk_eth), .reset (eth_reset), .start (local_start), .request (local_request),
    .acknowledge (local_acknowledge), .done (local_done), .timed_out (local_timed_out)
  );

  bridge_handshake #(
    .TIMEOUT_BITS (HANDSHAKE_BITS),
    .SYNCHRONIZE  (1'b0)
  ) flash_port (
    .clk (clk_eth), .reset (eth_reset), .start (flash_start), .request (flash_request),
    .acknowledge (flash_acknowledge), .done (flash_done), .timed_out (flash_timed_out)
  );

  bridge_handshake #(
    .TIMEOUT_BITS (HANDSHAKE_BITS)
  ) snapshot_port (
    .clk (clk_eth), .reset (eth_reset), .start (snapshot_start), .request (snapshot_request),
    .acknowledge (snapshot_acknowledge), .done (snapshot_done), .timed_out (snapshot_timed_out)
  );

`ifndef SYNTHESIS
  // check that each registered decode matches the value it is used with
  always @(posedge clk_eth) begin
    if (state == IDLE && request_valid && request_seen
        && length_bad != (request_length < 11'd8 || request_length > 11'(MAX_PAYLOAD)))
      $error("register_bridge: length check of another request buffer");
    if (state == VALIDATE && byte_valid && byte_in_ops && op_byte == 4'd11
        && (op_rejected != op_bad || block_read != (op_code == BLOCK_READ)))
      $error("register_bridge: operation check of other fields");
    if (state == DISPATCH
        && (block_read != (op_code == BLOCK_READ) || space_dsp != (op_address[31:16] == 16'h0000)
            || space_eth != (op_address[31:16] == 16'h0001) || space_local != (op_address[31:16] == 16'h0002)
            || space_stream != (op_address[31:16] == 16'h0003)
            || space_snapshot != (op_address[31:16] == 16'h0004)
            || space_flash != (op_address[31:16] == 16'h0005)
            || restart_address != (op_address[15:0] == 16'h0012)))
      $error("register_bridge: dispatch on a stale address decode");
  end
`endif

endmodule
