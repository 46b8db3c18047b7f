// RGMII PHY and link partner

`timescale 1ps/1ps

module rgmii_phy (
  input  logic       phy_reset_n,
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd,
  input  logic       mdc,
  inout  wire        mdio,
  input  longint     sample_index,
  input  logic [7:0] triggers,
  output logic [7:0] host_events
);
  // settings
  string  schedule_path = "";
  string  log_path = "phy.txt";
  longint rxc_ppm = 100;
  longint rx_clock_delay_ps = 2000;
  longint tx_clock_delay_ps = 0;
  longint boot_ps = 2_000_000;
  longint link_delay_ps = 4_000_000;
  int     phy_address = 0;
  int     log_file = 0;
  logic   schedule_done = 1'b0;

  initial begin
    void'($value$plusargs("phy_schedule=%s", schedule_path));
    void'($value$plusargs("phy_log=%s", log_path));
    void'($value$plusargs("rxc_ppm=%d", rxc_ppm));
    void'($value$plusargs("rx_clock_delay=%d", rx_clock_delay_ps));
    void'($value$plusargs("tx_clock_delay=%d", tx_clock_delay_ps));
    void'($value$plusargs("phy_boot=%d", boot_ps));
    void'($value$plusargs("phy_link_delay=%d", link_delay_ps));
    void'($value$plusargs("phy_address=%d", phy_address));
    log_file = $fopen(log_path, "w");
    if (log_file == 0) $display("rgmii_phy: error: cannot write %s", log_path);
  end

  // Reset and link

  logic   booted = 1'b0;
  logic   link_up = 1'b0;
  logic   link_forced = 1'b0;
  logic   rxc_enabled = 1'b1;
  longint boot_count = 0;

  task automatic boot(longint count);
    #(boot_ps);
    if (phy_reset_n !== 1'b1 || count != boot_count) return;
    booted = 1'b1;
    #(link_delay_ps);
    if (!booted || count != boot_count || link_forced) return;
    link_up = 1'b1;
    $display("rgmii_phy: link up at sample %0d", sample_index);
  endtask

  always @(phy_reset_n) begin
    booted = 1'b0;
    boot_count++;
    if (!link_forced) link_up = 1'b0;
    if (phy_reset_n === 1'b1) begin
      $display("rgmii_phy: out of reset at sample %0d", sample_index);
      fork boot(boot_count); join_none
    end
  end

  wire rx_clock_on = booted && rxc_enabled;

  // Receive path towards the board

  byte unsigned line_bytes [$];
  logic         line_errors [$];
  longint       idle_bytes = 0;
  longint       half_period_fs;

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    #1;
    half_period_fs = (8_000_000 + 8 * rxc_ppm) / 2;
    if (rx_clock_delay_ps < 0 || rx_clock_delay_ps * 1000 >= half_period_fs)
      $display("rgmii_phy: error: RX clock delay %0d ps outside one half period", rx_clock_delay_ps);
    forever begin
      longint edge_fs;
      wait (rx_clock_on);
      edge_fs = $time * 1000;
      while (rx_clock_on) begin
        byte unsigned current;
        logic valid, error;

        // rising edge, low nibble and data valid
        valid = line_bytes.size() > 0;
        current = valid ? line_bytes.pop_front() : {4'h0, 1'b1, 2'b10, link_up};
        error = valid ? line_errors.pop_front() : 1'b0;
        if (!valid) current[7:4] = current[3:0];
        idle_bytes = valid ? 0 : idle_bytes + 1;
        rgmii_rxd = current[3:0];
        rgmii_rx_ctl = valid;
        #(rx_clock_delay_ps);
        rgmii_rxc = 1'b1;

        // Falling edge, high nibble and valid xor error. An idle byte repeats its nibble, and
        // the pins are skipped when they would not change, to save a time step per byte.
        edge_fs += half_period_fs;
        if (rgmii_rxd === current[7:4] && rgmii_rx_ctl === (valid ^ error)) begin
          #(edge_fs / 1000 - $time + rx_clock_delay_ps);
        end else begin
          #(edge_fs / 1000 - $time);
          rgmii_rxd = current[7:4];
          rgmii_rx_ctl = valid ^ error;
          #(rx_clock_delay_ps);
        end
        rgmii_rxc = 1'b0;
        edge_fs += half_period_fs;
        #(edge_fs / 1000 - $time);
      end
      rgmii_rx_ctl = 1'b0;
    end
  end

  // Transmit capture from the board

  string  captured_headers [$];
  longint captured_count = 0;
  logic   in_frame = 1'b0;
  logic   frame_error = 1'b0;
  logic   low_valid = 1'b0;
  logic [3:0] low_nibble;
  longint frame_start_ps, frame_start_sample;
  byte unsigned frame_bytes [$];
  longint last_change_ps = 0;
  longint last_sample_ps = -1;
  longint setup_min_ps = 1 << 40;
  longint hold_min_ps = 1 << 40;
  longint last_rise_ps = -1;
  longint period_min_ps = 1 << 40;
  longint period_max_ps = 0;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if (in_frame && last_sample_ps >= 0 && $time - last_sample_ps < hold_min_ps)
      hold_min_ps = $time - last_sample_ps;
    last_change_ps = $time;
  end

  task automatic end_frame();
    string header;
    $fwrite(log_file, "tx %0d %0d %s ", frame_start_ps, frame_start_sample, frame_error ? "error" : "-");
    foreach (frame_bytes[index]) $fwrite(log_file, "%02x", frame_bytes[index]);
    $fwrite(log_file, "\n");
    header = "";
    for (int index = 0; index < 96 && index < frame_bytes.size(); index++)
      header = {header, $sformatf("%02x", frame_bytes[index])};
    captured_headers.push_back(header);
    captured_count++;
    if (!link_up) $fwrite(log_file, "note frame above sent while the link was down\n");
    $fflush(log_file);
    frame_bytes.delete();
    in_frame = 1'b0;
    frame_error = 1'b0;
  endtask

  always @(posedge rgmii_txc) begin
    // Leave out the first edge after a pause of TXC, which a reset may cause.
    if (last_rise_ps >= 0 && phy_reset_n === 1'b1 && $time - last_rise_ps < 16000) begin
      if ($time - last_rise_ps < period_min_ps) period_min_ps = $time - last_rise_ps;
      if ($time - last_rise_ps > period_max_ps) period_max_ps = $time - last_rise_ps;
    end
    last_rise_ps = $time;
    if (tx_clock_delay_ps > 0) #(tx_clock_delay_ps);
    if (rgmii_tx_ctl === 1'b1 && in_frame && $time - last_change_ps < setup_min_ps) setup_min_ps = $time - last_change_ps;
    last_sample_ps = $time;
    low_nibble = rgmii_txd;
    low_valid = rgmii_tx_ctl === 1'b1;
    if (low_valid && !in_frame && phy_reset_n === 1'b1) begin
      in_frame = 1'b1;
      frame_start_ps = $time;
      frame_start_sample = sample_index;
    end else if (!low_valid && in_frame) begin
      end_frame();
    end
  end

  always @(negedge rgmii_txc) begin
    if (tx_clock_delay_ps > 0) #(tx_clock_delay_ps);
    if (in_frame) begin
      if ($time - last_change_ps < setup_min_ps) setup_min_ps = $time - last_change_ps;
      last_sample_ps = $time;
      if ((rgmii_tx_ctl === 1'b1) != low_valid || $isunknown({rgmii_txd, low_nibble})) frame_error = 1'b1;
      frame_bytes.push_back({rgmii_txd, low_nibble});
    end
  end

  final begin
    if (log_file != 0) begin
      $fdisplay(log_file, "timing %0d %0d %0d %0d", setup_min_ps, hold_min_ps, period_min_ps, period_max_ps);
      $fdisplay(log_file, "end");
      $fclose(log_file);
    end
  end

  // Management interface, clause 22

  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b1;
  int          ones = 0;
  int          position = -1;
  logic [13:0] command;
  logic [15:0] write_value;
  logic [15:0] read_value;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  function automatic logic [15:0] register_value(logic [4:0] register);
    case (register)
      5'd0: return 16'h1140;
      5'd1: return link_up ? 16'h796D : 16'h7949;
      5'd2: return 16'h0022;
      5'd3: return 16'h1622;
      default: return 16'h0000;
    endcase
  endfunction

  always @(posedge mdc) begin
    logic bit_in;
    bit_in = mdio !== 1'b0;
    if (position < 0) begin
      if (bit_in) ones++;
      else begin
        if (ones >= 32) begin
          command[13] = 1'b0;
          position = 1;
        end
        ones = 0;
      end
    end else begin
      if (position < 14) command[13 - position] = bit_in;
      position++;
      if (position == 14) begin
        if (command[13:12] != 2'b01 || command[11:10] == 2'b00 || command[11:10] == 2'b11) begin
          $fdisplay(log_file, "note MDIO frame with start %b and operation %b ignored", command[13:12], command[11:10]);
          position = -1;
        end else if (command[11:10] == 2'b10) begin
          read_value = register_value(command[4:0]);
        end
      end else if (command[11:10] == 2'b10 && position >= 15 && position <= 31) begin
        // Drive the turnaround zero, then the data, each shortly after the clock rises.
        #10000;
        mdio_drive = phy_reset_n === 1'b1 && command[9:5] == 5'(phy_address);
        mdio_value = position == 15 ? 1'b0 : read_value[31 - position];
      end else if (command[11:10] == 2'b01 && position >= 17) begin
        write_value[32 - position] = bit_in;
      end
      if (position == 32) begin
        #10000;
        mdio_drive = 1'b0;
        $fdisplay(log_file, "mdio %0d %s %0d %0d %04h %0d", $time, command[11:10] == 2'b10 ? "read" : "write",
                  command[9:5], command[4:0], command[11:10] == 2'b10 ? read_value : write_value, sample_index);
        position = -1;
        ones = 0;
      end
    end
  end

  // Trigger edges

  longint trigger_rises [8] = '{default: 0};

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_trigger
    always @(posedge triggers[bit_index]) trigger_rises[bit_index]++;
  end

  // Schedule

  function automatic logic header_matches(string header, int offset, string pattern);
    if (2 * offset + pattern.len() > header.len()) return 1'b0;
    for (int index = 0; index < pattern.len(); index++)
      if (pattern[index] != "-" && pattern[index] != header[2 * offset + index]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int     file;
    string  line, command_name, label, text;
    longint value, timeout_ps;
    int     offset, bit_index, count;
    longint sent_count;
    longint sent_counts [string];
    string  pattern;

    #2;
    sent_count = 0;
    host_events = 8'h00;
    if (schedule_path == "") begin
      $fdisplay(log_file, "note no schedule");
    end else begin
      file = $fopen(schedule_path, "r");
      if (file == 0) begin
        $display("rgmii_phy: error: cannot open %s", schedule_path);
        $fdisplay(log_file, "note error schedule missing");
      end else begin
        while ($fgets(line, file) > 0) begin
          if ($sscanf(line, "%s", command_name) != 1) continue;
          case (command_name)
            "time": begin
              void'($sscanf(line, "%s %d", command_name, value));
              if (value > $time) #(value - $time);
            end
            "sample": begin
              void'($sscanf(line, "%s %d", command_name, value));
              wait (sample_index >= value);
            end
            "delay": begin
              void'($sscanf(line, "%s %d", command_name, value));
              #(value);
            end
            "trigger": begin
              void'($sscanf(line, "%s %d %d", command_name, bit_index, count));
              wait (trigger_rises[bit_index] >= longint'(count));
            end
            "rxc": begin
              void'($sscanf(line, "%s %d", command_name, value));
              rxc_enabled = value != 0;
              text = rxc_enabled ? "running" : "stopped";
              $display("rgmii_phy: RXC %s at sample %0d", text, sample_index);
              $fdisplay(log_file, "note RXC %s at %0d sample %0d", text, $time, sample_index);
            end
            "link": begin
              void'($sscanf(line, "%s %d", command_name, value));
              link_forced = 1'b1;
              link_up = value != 0;
              text = link_up ? "up" : "down";
              $display("rgmii_phy: link %s at sample %0d", text, sample_index);
              $fdisplay(log_file, "note link %s at %0d sample %0d", text, $time, sample_index);
            end
            "toggle": begin
              void'($sscanf(line, "%s %d", command_name, bit_index));
              host_events[bit_index] = ~host_events[bit_index];
              $fdisplay(log_file, "note toggle %0d at %0d sample %0d", bit_index, $time, sample_index);
            end
            "note": begin
              void'($sscanf(line, "%s %s", command_name, text));
              $display("rgmii_phy: %s at sample %0d", text, sample_index);
            end
            "send": begin
              void'($sscanf(line, "%s %s %s", command_name, label, text));

              // Wait for a running clock and a quiet line, then queue the frame
              wait (rx_clock_on && line_bytes.size() == 0 && idle_bytes >= 12);
              if (!link_up) begin
                $fdisplay(log_file, "dropped %s %0d %0d", label, $time, sample_index);
              end else begin
                sent_count = captured_count;
                sent_counts[label] = captured_count;
                for (int index = 0; index + 1 < text.len(); index += 2) begin
                  line_bytes.push_back(8'(text.substr(index, index + 1).atohex()));
                  line_errors.push_back(1'b0);
                end
                $fdisplay(log_file, "sent %s %0d %0d", label, $time, sample_index);
                wait (line_bytes.size() == 0);
              end
            end
            "reply": begin
              longint deadline, checked;
              logic found;
              void'($sscanf(line, "%s %s %d %d %s", command_name, label, timeout_ps, offset, pattern));
              deadline = $time + timeout_ps;

              // Look at every frame since the awaited request went out, or since the last send.
              checked = sent_counts.exists(label) ? sent_counts[label] : sent_count;
              found = 1'b0;
              while (!found && $time < deadline) begin
                while (!found && checked < captured_count) begin
                  found = header_matches(captured_headers[checked], offset, pattern);
                  checked++;
                end
                if (!found) #80000;
              end
              if (!found) begin
                $display("rgmii_phy: no reply to %s at sample %0d", label, sample_index);
                $fdisplay(log_file, "timeout %s %0d %0d", label, $time, sample_index);
              end
            end
            // Mark a point of the schedule for a host that drives it through a named pipe, which
            // reads the log up to this line before it writes its next command.
            "sync": begin
              void'($sscanf(line, "%s %s", command_name, label));
              $fdisplay(log_file, "sync %s %0d %0d", label, $time, sample_index);
              $fflush(log_file);
            end
            "end": break;
            // Power the board off here, so the flash model keeps what the run wrote
            "finish": begin
              $display("rgmii_phy: finish at sample %0d", sample_index);
              $fdisplay(log_file, "finish %0d %0d", $time, sample_index);
              $finish;
            end
            default: begin
              $display("rgmii_phy: error: unknown schedule line %s", line);
              $fdisplay(log_file, "note error unknown schedule line");
            end
          endcase
        end
        $fclose(file);
        $display("rgmii_phy: schedule done at sample %0d", sample_index);
        $fdisplay(log_file, "done %0d %0d", $time, sample_index);
        schedule_done = 1'b1;
      end
    end
  end
endmodule
