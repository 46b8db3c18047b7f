// SPI NOR flash, 128 Mbit

`timescale 1ps/1ps

module spi_flash #(
  parameter int          BYTES = 16 * 1024 * 1024,
  parameter logic [23:0] JEDEC_ID = 24'hEF4018,
  parameter longint      MINIMUM_PERIOD_PS = 20_000   // 50 MHz, the read command's limit
) (
  input  logic cs_n,
  input  logic sclk,
  input  logic mosi,
  output logic miso,
  input  logic wp_n,
  input  logic hold_n,
  input  logic reload
);
  localparam int PAGE = 256;
  localparam int SECTOR = 4096;
  localparam int BLOCK = 65536;

  // settings, program and erase times scaled down for simulation
  string  load_path = "";
  string  save_path = "";
  string  log_path = "";
  longint page_program_ps = 40_000_000;
  longint sector_erase_ps = 450_000_000;
  longint block_erase_ps = 1_500_000_000;
  string  loss_kind = "";
  longint loss_count = 1;
  longint loss_low = 0;
  longint loss_high = BYTES - 1;
  longint loss_percent = 50;
  string  slow_kind = "";
  longint slow_count = 1;
  longint slow_low = 0;
  longint slow_high = BYTES - 1;
  longint slow_ps = 0;
  int     log_file = 0;

  logic [7:0] memory [BYTES];

  // counts the testbench reads
  longint violations = 0;
  longint reads = 0;
  longint programs = 0;
  longint sector_erases = 0;
  longint block_erases = 0;
  logic   powered = 1'b1;

  function automatic void flag(string text);
    violations++;
    $display("spi_flash: error: %s at %0t", text, $time);
    if (log_file != 0) $fdisplay(log_file, "violation %0d %s", $time, text);
  endfunction

  function automatic void note(string text);
    if (log_file != 0) begin
      $fdisplay(log_file, "%0d %s", $time, text);
      $fflush(log_file);
    end
  endfunction

  // contents file: one line per page that is not blank, "@address" and its 256 bytes
  task automatic save(string reason);
    int file;
    longint pages;
    if (save_path == "") return;
    file = $fopen(save_path, "w");
    if (file == 0) begin
      flag($sformatf("cannot write %s", save_path));
      return;
    end
    pages = 0;
    for (int base = 0; base < BYTES; base += PAGE) begin
      logic blank;
      blank = 1'b1;
      for (int offset = 0; offset < PAGE && blank; offset++)
        if (memory[base + offset] != 8'hFF) blank = 1'b0;
      if (!blank) begin
        string text;
        text = "";
        for (int offset = 0; offset < PAGE; offset++) text = {text, $sformatf("%02x", memory[base + offset])};
        $fdisplay(file, "@%06x %s", base, text);
        pages++;
      end
    end
    $fclose(file);
    $display("spi_flash: %0d pages written to %s (%s)", pages, save_path, reason);
  endtask

  initial begin
    void'($value$plusargs("flash_load=%s", load_path));
    void'($value$plusargs("flash_save=%s", save_path));
    void'($value$plusargs("flash_log=%s", log_path));
    void'($value$plusargs("flash_page_ps=%d", page_program_ps));
    void'($value$plusargs("flash_sector_ps=%d", sector_erase_ps));
    void'($value$plusargs("flash_block_ps=%d", block_erase_ps));
    void'($value$plusargs("flash_loss=%s", loss_kind));
    void'($value$plusargs("flash_loss_count=%d", loss_count));
    void'($value$plusargs("flash_loss_low=%h", loss_low));
    void'($value$plusargs("flash_loss_high=%h", loss_high));
    void'($value$plusargs("flash_loss_percent=%d", loss_percent));
    void'($value$plusargs("flash_slow=%s", slow_kind));
    void'($value$plusargs("flash_slow_count=%d", slow_count));
    void'($value$plusargs("flash_slow_low=%h", slow_low));
    void'($value$plusargs("flash_slow_high=%h", slow_high));
    void'($value$plusargs("flash_slow_ps=%d", slow_ps));
    if (log_path != "") log_file = $fopen(log_path, "w");

    // load the contents left by the last run
    for (int index = 0; index < BYTES; index++) memory[index] = 8'hFF;
    if (load_path != "") begin
      int file;
      longint pages;
      file = $fopen(load_path, "r");
      if (file == 0) begin
        flag($sformatf("cannot read %s", load_path));
      end else begin
        string line;
        pages = 0;
        while ($fgets(line, file) > 0) begin
          int base;
          string text;
          if (line.len() < 2) continue;
          if ($sscanf(line, "@%h %s", base, text) != 2 || text.len() != 2 * PAGE || base % PAGE != 0 || base >= BYTES) begin
            flag($sformatf("unparsed line in %s: %s", load_path, line));
            continue;
          end
          for (int offset = 0; offset < PAGE; offset++)
            memory[base + offset] = 8'(text.substr(2 * offset, 2 * offset + 1).atohex());
          pages++;
        end
        $fclose(file);
        $display("spi_flash: %0d pages read from %s", pages, load_path);
      end
    end
  end

  // Status and the operation in progress
  logic         write_in_progress = 1'b0;
  logic         write_enabled = 1'b0;
  longint       operation_number = 0;
  string        operation_kind = "";
  longint       operation_address = 0;
  longint       operation_started = 0;
  longint       operation_ps = 0;
  byte unsigned operation_data [$];
  longint       matching_operations = 0;
  longint       slow_operations = 0;

  function automatic logic [7:0] status_byte();
    return {6'b0, write_enabled, write_in_progress};
  endfunction

  // A power loss applies the part of the operation that its elapsed time allows.
  task automatic apply(string kind, longint address, longint percent);
    longint size, done;
    if (kind == "program") begin
      done = operation_data.size() * percent / 100;
      for (int index = 0; index < done; index++)
        memory[address + index] &= operation_data[index];
    end else begin
      size = kind == "sector" ? SECTOR : BLOCK;
      done = size * percent / 100;
      for (longint index = 0; index < done; index++) memory[address + index] = 8'hFF;
    end
  endtask

  task automatic run_operation(longint number, string kind, longint address, longint duration);
    logic lose;
    write_in_progress = 1'b1;
    operation_number = number;
    operation_kind = kind;
    operation_address = address;
    operation_started = $time;
    operation_ps = duration;

    // A worn part takes longer than its maximum time on the chosen operation, and stays busy.
    if (slow_kind != "" && (slow_kind == kind || (slow_kind == "erase" && kind != "program"))
        && address >= slow_low && address <= slow_high) begin
      slow_operations++;
      if (slow_operations == slow_count) begin
        duration = slow_ps;
        operation_ps = duration;
        note($sformatf("slow %s %06x %0d", kind, address, duration));
        $display("spi_flash: %s at %06x takes %0d ps", kind, address, duration);
      end
    end

    // power loss at the chosen point of the chosen operation
    lose = 1'b0;
    if (loss_kind != "" && (loss_kind == kind || (loss_kind == "erase" && kind != "program"))
        && address >= loss_low && address <= loss_high) begin
      matching_operations++;
      lose = matching_operations == loss_count;
    end
    if (lose) begin
      #(duration * loss_percent / 100);
      apply(kind, address, loss_percent);
      note($sformatf("power_loss %s %06x %0d", kind, address, loss_percent));
      $display("spi_flash: power lost %0d %% into a %s at %06x", loss_percent, kind, address);
      power_down("power loss");
      return;
    end

    #(duration);
    if (!powered || operation_number != number) return;
    apply(kind, address, 100);
    write_in_progress = 1'b0;
    write_enabled = 1'b0;
    note($sformatf("done %s %06x", kind, address));
  endtask

  task automatic power_down(string reason);
    if (!powered) return;
    save(reason);
    powered = 1'b0;
    write_in_progress = 1'b0;
    operation_number++;
    note($sformatf("off %s", reason));
  endtask

  // A reload of the FPGA ends the run. The flash finishes the operation in progress on its
  // own, and every access after it is flagged, because the pins float while the device loads.
  logic reloaded = 1'b0;

  always @(posedge reload) begin
    if (powered && !reloaded) begin
      if (write_in_progress) begin
        apply(operation_kind, operation_address, 100);
        operation_number++;
        write_in_progress = 1'b0;
        write_enabled = 1'b0;
        note($sformatf("done %s %06x at reload", operation_kind, operation_address));
      end
      save("reload");
      reloaded = 1'b1;
      note("reload");
    end
  end

  always @(negedge cs_n) if (reloaded && powered) flag("access after the reload began");

  final if (powered && !reloaded) save("end of run");

  // Serial interface, mode 0
  logic [7:0]   shift_in;
  int           bits_in = 0;
  int           bytes_in = 0;
  logic [7:0]   command = 8'h00;
  longint       address = 0;
  longint       read_position = 0;
  logic [7:0]   shift_out = 8'hFF;
  int           bits_out = 0;
  logic         output_on = 1'b0;
  byte unsigned program_bytes [$];
  longint       last_rise = -1;
  logic         busy_flagged = 1'b0;
  logic         clock_flagged = 1'b0;
  longint       operation_count = 0;

  assign miso = (powered && output_on && !cs_n) ? shift_out[7] : 1'bz;

  function automatic logic [7:0] next_output();
    logic [7:0] value;
    case (command)
      8'h03: begin
        value = memory[read_position];
        read_position = (read_position + 1) % BYTES;
        reads++;
      end
      8'h05: value = status_byte();
      8'h9F: begin
        value = bytes_in - 1 < 3 ? JEDEC_ID[23 - 8 * (bytes_in - 1) -: 8] : 8'hFF;
      end
      default: value = 8'hFF;
    endcase
    return value;
  endfunction

  always @(negedge cs_n) begin
    bits_in = 0;
    bytes_in = 0;
    bits_out = 0;
    output_on = 1'b0;
    last_rise = -1;
    busy_flagged = 1'b0;
    clock_flagged = 1'b0;
    program_bytes.delete();
    if (powered && (wp_n !== 1'b1 || hold_n !== 1'b1))
      flag($sformatf("chip select with write protect %b and hold %b, both must be high", wp_n, hold_n));
  end

  always @(posedge sclk) begin
    if (powered && cs_n === 1'b0) begin
      if (last_rise >= 0 && $time - last_rise < MINIMUM_PERIOD_PS && !clock_flagged) begin
        clock_flagged = 1'b1;
        flag($sformatf("clock period %0d ps below the %0d ps limit", $time - last_rise, MINIMUM_PERIOD_PS));
      end
      last_rise = $time;
      shift_in = {shift_in[6:0], mosi === 1'b1};
      bits_in++;
      if (bits_in % 8 == 0) begin
        bytes_in++;
        if (bytes_in == 1) begin
          command = shift_in;
          if (write_in_progress && command != 8'h05 && !busy_flagged) begin
            busy_flagged = 1'b1;
            flag($sformatf("command %02x while busy with a %s", command, operation_kind));
          end
          if (!(command inside {8'h03, 8'h02, 8'h20, 8'hD8, 8'h06, 8'h05, 8'h9F}))
            flag($sformatf("unsupported command %02x", command));
          if (command == 8'h05 || command == 8'h9F) output_on = 1'b1;
        end else if (bytes_in <= 4 && command inside {8'h03, 8'h02, 8'h20, 8'hD8}) begin
          address = {address[15:0], shift_in};
          if (bytes_in == 4 && command == 8'h03) begin
            read_position = address % BYTES;
            output_on = 1'b1;
          end
        end else if (command == 8'h02 && bytes_in > 4) begin
          program_bytes.push_back(shift_in);
        end
      end
    end
  end

  always @(negedge sclk) begin
    if (powered && cs_n === 1'b0 && output_on) begin
      if (bits_out == 0) shift_out = next_output();
      else shift_out = {shift_out[6:0], 1'b1};
      bits_out = (bits_out + 1) % 8;
    end
  end

  always @(posedge cs_n) begin
    if (powered && bytes_in > 0 && !busy_flagged) begin
      longint number;
      string  kind;
      kind = "";
      if (bits_in % 8 != 0 && command inside {8'h02, 8'h20, 8'hD8, 8'h06}) begin
        note($sformatf("ignored %02x after %0d bits", command, bits_in));
      end else begin
        case (command)
          8'h06: begin
            write_enabled = 1'b1;
            note("write_enable");
          end
          8'h03: note($sformatf("read %06x %0d", address, bytes_in > 4 ? bytes_in - 4 : 0));
          8'h02, 8'h20, 8'hD8: begin
            kind = command == 8'h02 ? "program" : command == 8'h20 ? "sector" : "block";
            if (bytes_in < 4 || (command == 8'h02 && bytes_in < 5)) begin
              flag($sformatf("%s command cut after %0d bytes", kind, bytes_in));
              kind = "";
            end else if (!write_enabled) begin
              flag($sformatf("%s at %06x without write enable", kind, address));
              kind = "";
            end else if (command == 8'h02 && address % PAGE + program_bytes.size() > PAGE) begin
              flag($sformatf("program of %0d bytes at %06x across a page", program_bytes.size(), address));
              kind = "";
              write_enabled = 1'b0;
            end
          end
          default: ;
        endcase
      end
      if (kind != "") begin
        longint base;
        operation_count++;
        number = operation_count + 1000;
        if (kind == "program") begin
          base = address;
          operation_data = program_bytes;
          programs++;
          note($sformatf("program %06x %0d", address, program_bytes.size()));
          fork run_operation(number, kind, base, page_program_ps); join_none
        end else if (kind == "sector") begin
          base = address / SECTOR * SECTOR;
          sector_erases++;
          note($sformatf("erase_sector %06x", base));
          fork run_operation(number, kind, base, sector_erase_ps); join_none
        end else begin
          base = address / BLOCK * BLOCK;
          block_erases++;
          note($sformatf("erase_block %06x", base));
          fork run_operation(number, kind, base, block_erase_ps); join_none
        end
      end
    end
    output_on = 1'b0;
  end
endmodule
