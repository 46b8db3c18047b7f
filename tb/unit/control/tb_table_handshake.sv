// Table handshake testbench

`timescale 1ns / 1ps

module tb_table_handshake;

  localparam int MAX_TRANSFERS = 8192;
  localparam int OK        = 1;
  localparam int ERROR     = 2;
  localparam int ABANDONED = 3;

  logic clk_eth = 1'b0;
  logic clk_dsp = 1'b0;
  logic eth_reset = 1'b1;
  logic dsp_reset = 1'b1;
  logic dsp_reset_request = 1'b0;
  logic dsp_ready;
  logic [1:0] dsp_ready_pipe;

  logic        client_request = 1'b0;
  logic        client_write = 1'b0;
  logic [15:0] client_address = '0;
  logic [31:0] client_data = '0;
  logic        client_acknowledge;
  logic [31:0] client_read_data;
  logic        client_error;

  logic        table_request;
  logic        table_write;
  logic [15:0] table_address;
  logic [31:0] table_data;
  logic        table_acknowledge;
  logic [31:0] table_acknowledge_data;

  logic        table_write_strobe;
  logic        table_read_strobe;
  logic [15:0] engine_address;
  logic [31:0] engine_write_data;
  logic [31:0] engine_read_data;
  logic        engine_read_hold = 1'b0;

  control_table_arbiter arbiter (
    .clk                (clk_eth),
    .reset              (eth_reset),
    .dsp_reset_request  (dsp_reset_request),
    .dsp_ready          (dsp_ready),
    .client_request     (client_request),
    .client_write       (client_write),
    .client_address     (client_address),
    .client_data        (client_data),
    .client_acknowledge (client_acknowledge),
    .client_read_data   (client_read_data),
    .client_error       (client_error),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .table_acknowledge  (table_acknowledge),
    .table_read_data    (table_acknowledge_data)
  );

  table_port_dsp port (
    .clk_dsp                (clk_dsp),
    .dsp_reset              (dsp_reset),
    .table_request          (table_request),
    .table_write            (table_write),
    .table_request_address  (table_address),
    .table_data             (table_data),
    .table_acknowledge      (table_acknowledge),
    .table_acknowledge_data (table_acknowledge_data),
    .table_write_strobe     (table_write_strobe),
    .table_read_strobe      (table_read_strobe),
    .table_address          (engine_address),
    .table_write_data       (engine_write_data),
    .table_read_data        (engine_read_data),
    .table_read_hold        (engine_read_hold)
  );

  always #4.0 clk_eth = ~clk_eth;
  always #4.1667 clk_dsp = ~clk_dsp;

  // raise dsp ready two cycles after reset release
  always @(posedge clk_dsp or posedge dsp_reset)
    if (dsp_reset)
      dsp_ready_pipe <= 2'b00;
    else
      dsp_ready_pipe <= {dsp_ready_pipe[0], 1'b1};

  assign dsp_ready = dsp_ready_pipe[1];

  // Engine: table memory survives a dsp reset. Read data is valid only in the
  // second cycle after the strobe cycle, so a port sampling early or late reads
  // a marker value.
  logic [31:0] memory [0:63];
  logic [31:0] read_stage1;
  logic [31:0] read_stage2;
  logic        read_valid1 = 1'b0;
  logic        read_valid2 = 1'b0;

  int          executed = 0;
  bit          execution_write [MAX_TRANSFERS];
  logic [15:0] execution_address [MAX_TRANSFERS];
  logic [31:0] execution_data [MAX_TRANSFERS];
  logic [31:0] execution_result [MAX_TRANSFERS];
  real         execution_time [MAX_TRANSFERS];
  int          pending_read = -1;

  initial
    for (int i = 0; i < 64; i++)
      memory[i] = 32'h0;

  // While the engine window is open, writes wait in a queue that drains one
  // a cycle after it closes, and the hold flag follows the queue a cycle late.
  bit          window_enable = 1'b0;
  bit          window = 1'b0;
  int          window_timer = 0;
  logic [5:0]  queued_address [$];
  logic [31:0] queued_data [$];
  int          overtaken = 0;

  always @(posedge clk_dsp) begin
    window_timer <= window_timer == 191 ? 0 : window_timer + 1;
    window       <= window_enable && window_timer < 130;
  end

  always @(posedge clk_dsp) begin
    read_valid1 <= table_read_strobe;
    read_valid2 <= read_valid1;
    read_stage1 <= memory[engine_address[5:0]];
    read_stage2 <= read_stage1;
    if (table_read_strobe && queued_address.size() != 0)
      overtaken++;
    if (table_write_strobe || table_read_strobe) begin
      execution_write[executed]   = table_write_strobe;
      execution_address[executed] = engine_address;
      execution_data[executed]    = engine_write_data;
      execution_time[executed]    = $realtime;
      execution_result[executed]  = memory[engine_address[5:0]];
      executed++;
    end
    if (queued_address.size() != 0 && !window) begin
      memory[queued_address[0]] <= queued_data[0];
      void'(queued_address.pop_front());
      void'(queued_data.pop_front());
    end
    if (table_write_strobe && (window || queued_address.size() != 0)) begin
      queued_address.push_back(engine_address[5:0]);
      queued_data.push_back(engine_write_data);
    end else if (table_write_strobe)
      memory[engine_address[5:0]] <= engine_write_data;
    engine_read_hold <= table_write_strobe || queued_address.size() != 0;
  end

  assign engine_read_data = read_valid2 ? read_stage2 : 32'hBAD0BAD0;

  // record the transfers issued by the host
  int          issued = 1;
  bit          transfer_write [MAX_TRANSFERS];
  logic [15:0] transfer_address [MAX_TRANSFERS];
  real         transfer_issued [MAX_TRANSFERS];
  real         transfer_replied [MAX_TRANSFERS];
  int          transfer_outcome [MAX_TRANSFERS];
  logic [31:0] transfer_read [MAX_TRANSFERS];

  int  eth_epoch = 0;
  int  passed = 0;

  // order of reads behind queued writes
  logic [31:0] shadow [0:63];
  int  order_wrong = 0;
  int  order_refused = 0;
  int  held_reads = 0;
  int  hold_cycles = 0;
  int  longest_hold = 0;

  always @(posedge clk_dsp) begin
    if (port.state == 3'd6)
      hold_cycles <= hold_cycles + 1;
    else if (hold_cycles != 0) begin
      held_reads++;
      if (hold_cycles > longest_hold)
        longest_hold = hold_cycles;
      hold_cycles <= 0;
    end
  end
  int  failed = 0;
  int  refused_late = 0;
  int  refused_in_load = 0;
  int  raised_unready = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // drop the host request with an eth reset
  always @(posedge eth_reset) begin
    eth_epoch++;
    client_request = 1'b0;
  end

  // count requests raised while dsp is not ready
  logic request_previous = 1'b0;
  logic available_previous = 1'b0;
  always @(posedge clk_eth) begin
    if (table_request && !request_previous && !available_previous)
      raised_unready++;
    request_previous   = table_request;
    available_previous = arbiter.dsp_available;
  end

  // issue one access now, just after an eth edge
  task automatic access(input bit write, input logic [5:0] address);
    int id;
    int epoch;
    int waited;
    id = issued++;
    epoch = eth_epoch;
    transfer_write[id]     = write;
    transfer_address[id]   = {10'd0, address};
    transfer_issued[id]    = $realtime;
    transfer_outcome[id]   = 0;
    client_write           = write;
    client_address         = {10'd0, address};
    client_data            = 32'h5A00_0000 | id;
    client_request         = 1'b1;
    waited = 0;
    while (transfer_outcome[id] == 0 && waited < 5000) begin
      @(posedge clk_eth);
      waited++;
      if (eth_epoch != epoch)
        transfer_outcome[id] = ABANDONED;
      else if (client_acknowledge) begin
        transfer_outcome[id] = client_error ? ERROR : OK;
        transfer_read[id]    = client_read_data;
        transfer_replied[id] = $realtime - 8.0;
      end
    end
    #1;
    if (eth_epoch == epoch) begin
      client_request = 1'b0;
      while (client_acknowledge && eth_epoch == epoch)
        @(posedge clk_eth);
      #1;
    end
    if (transfer_outcome[id] == 0)
      $display("  transfer %0d not answered in 40 us", id);
  endtask

  task automatic eth_reset_pulse(input int cycles);
    eth_reset = 1'b1;
    repeat (cycles) @(posedge clk_eth);
    #1 eth_reset = 1'b0;
  endtask

  task automatic dsp_reset_pulse(input real width);
    dsp_reset = 1'b1;
    #(width);
    @(posedge clk_dsp);
    #0.5 dsp_reset = 1'b0;
  endtask

  task automatic wait_ready;
    wait (dsp_ready && !dsp_reset);
    repeat (6) @(posedge clk_eth);
    #1;
  endtask

  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      access(1'($urandom_range(0, 1)), 6'($urandom_range(0, 63)));
      repeat ($urandom_range(0, 3)) @(posedge clk_eth);
      #1;
    end
  endtask

  // compare every execution with the transfers
  task automatic audit(input string name);
    int count [MAX_TRANSFERS];
    real first [MAX_TRANSFERS];
    int phantom, duplicate, lost, late, wrong_read, ok_count, error_count, abandoned_count;
    int error_executed, abandoned_executed;
    int id;
    error_executed = 0; abandoned_executed = 0;
    phantom = 0; duplicate = 0; lost = 0; late = 0; wrong_read = 0;
    ok_count = 0; error_count = 0; abandoned_count = 0;
    for (int i = 0; i < issued; i++) count[i] = 0;
    for (int e = 0; e < executed; e++) begin
      id = int'(execution_data[e] & 32'h00FF_FFFF);
      if ((execution_data[e] & 32'hFF00_0000) != 32'h5A00_0000 || id == 0 || id >= issued
          || execution_write[e] != transfer_write[id] || execution_address[e] != transfer_address[id]) begin
        phantom++;
        $display("  phantom execution %0d at %0.1f ns: write %0d address %0d data %h",
                 e, execution_time[e], execution_write[e], execution_address[e], execution_data[e]);
      end else begin
        if (count[id] == 0) first[id] = execution_time[e];
        count[id]++;
        if (count[id] > 1) begin
          duplicate++;
          $display("  transfer %0d executed again at %0.1f ns", id, execution_time[e]);
        end
        if (transfer_outcome[id] != ABANDONED && execution_time[e] > transfer_replied[id]) begin
          late++;
          $display("  transfer %0d executed at %0.1f ns after its reply at %0.1f ns",
                   id, execution_time[e], transfer_replied[id]);
        end
        if (!execution_write[e] && transfer_outcome[id] == OK && transfer_read[id] != execution_result[e]) begin
          wrong_read++;
          $display("  transfer %0d read %h, engine returned %h", id, transfer_read[id], execution_result[e]);
        end
      end
    end
    for (int i = 1; i < issued; i++) begin
      if (transfer_outcome[i] == ERROR && count[i] > 0) error_executed++;
      if (transfer_outcome[i] == ABANDONED && count[i] > 0) abandoned_executed++;
      if (transfer_outcome[i] == OK) ok_count++;
      if (transfer_outcome[i] == ERROR) error_count++;
      if (transfer_outcome[i] == ABANDONED) abandoned_count++;
      if (transfer_outcome[i] == OK && count[i] != 1) begin
        lost++;
        $display("  transfer %0d acknowledged but executed %0d times", i, count[i]);
      end
      if (transfer_outcome[i] == 0) begin
        lost++;
        $display("  transfer %0d never answered", i);
      end
    end
    $display("  %s: %0d transfers (%0d ok, %0d error of which %0d executed before the reply, %0d cut by reset of which %0d executed), %0d executions",
             name, issued - 1, ok_count, error_count, error_executed, abandoned_count, abandoned_executed, executed);
    check(phantom == 0 && duplicate == 0 && lost == 0 && late == 0 && wrong_read == 0,
          $sformatf("%s: none lost, duplicated, invented or executed after its reply", name));
  endtask

  initial begin
    #50;
    @(posedge clk_eth) #1 eth_reset = 1'b0;
    @(posedge clk_dsp) #0.5 dsp_reset = 1'b0;
    wait_ready;

    // run plain host traffic
    $display("normal traffic");
    random_traffic(400);
    #500;
    audit("normal traffic");

    // reset dsp alone while the request is high
    $display("dsp reset with the request high");
    for (int k = 0; k < 48; k++) begin
      wait_ready;
      fork
        access(1'(k % 2), 6'(k));
        begin
          @(posedge table_request);
          #(k * 1.9);
          dsp_reset_pulse(20.0 + 23.0 * (k % 7));
        end
      join
      #300;
    end
    audit("dsp reset, request high");

    // reset dsp too briefly for the eth side to notice
    $display("short dsp reset with the request high");
    for (int k = 0; k < 40; k++) begin
      wait_ready;
      fork
        access(1'(k % 2), 6'(k));
        begin
          @(posedge table_request);
          #(k * 1.5);
          dsp_reset_pulse(0.5);
        end
      join
      #300;
    end
    audit("short dsp reset, request high");

    // reset dsp alone while the request is low, idle or acknowledged
    $display("dsp reset with the request low");
    for (int k = 0; k < 32; k++) begin
      wait_ready;
      fork
        access(1'(k % 2), 6'(k));
        begin
          @(negedge table_request);
          #(k * 1.3);
          dsp_reset_pulse(10.0 + 17.0 * (k % 5));
        end
      join
      wait_ready;
      dsp_reset_pulse(30.0);
      wait_ready;
      access(1'b0, 6'(k));
    end
    #300;
    audit("dsp reset, request low");

    // reset eth alone while the request is high
    $display("eth reset with the request high");
    for (int k = 0; k < 48; k++) begin
      wait_ready;
      fork
        access(1'(k % 2), 6'(k));
        begin
          @(posedge table_request);
          #(k * 1.7);
          eth_reset_pulse(1 + k % 4);
        end
      join
      #300;
    end
    audit("eth reset, request high");

    // reset eth alone while the request is low
    $display("eth reset with the request low");
    for (int k = 0; k < 32; k++) begin
      wait_ready;
      fork
        access(1'(k % 2), 6'(k));
        begin
          @(negedge table_request);
          #(k * 1.3);
          eth_reset_pulse(1 + k % 3);
        end
      join
      @(posedge clk_eth) #1;
      eth_reset_pulse(2);
      wait_ready;
      access(1'b0, 6'(k));
    end
    #300;
    audit("eth reset, request low");

    // access in the first cycle after an eth reset
    $display("access in the first cycle after an eth reset");
    for (int k = 0; k < 16; k++) begin
      wait_ready;
      @(posedge clk_eth) #1;
      eth_reset_pulse(1 + k % 4);
      access(1'(k % 2), 6'(k));
      check(transfer_outcome[issued - 1] == OK, $sformatf("first-cycle access %0d after an eth reset served", k));
    end
    #300;
    audit("first cycle after eth reset");

    // cut a request short by an eth reset, then access in the first cycle
    $display("eth reset with the request high, then a first-cycle access");
    for (int k = 0; k < 32; k++) begin
      wait_ready;
      fork
        access(1'(k % 2), 6'(k));
        begin
          @(posedge table_request);
          #(k * 0.5);
          eth_reset_pulse(1);
        end
      join
      access(1'((k + 1) % 2), 6'(k + 1));
      #300;
    end
    audit("eth reset, request high, first-cycle access");

    // access in the first cycle after a dsp reset
    $display("access in the first cycle after a dsp reset");
    for (int k = 0; k < 16; k++) begin
      wait_ready;
      dsp_reset_pulse(8.0 + 40.0 * (k % 4));
      @(posedge clk_eth) #1;
      access(1'(k % 2), 6'(k));
      check(transfer_outcome[issued - 1] == ERROR,
            $sformatf("first-cycle access %0d after a dsp reset refused", k));
    end
    #2000;
    audit("first cycle after dsp reset");

    // access while dsp is held in reset
    $display("access while dsp is in reset");
    dsp_reset = 1'b1;
    dsp_reset_request = 1'b1;
    repeat (10) @(posedge clk_eth);
    #1;
    for (int k = 0; k < 16; k++) begin
      access(1'(k % 2), 6'(k));
      if (transfer_outcome[issued - 1] != ERROR || transfer_replied[issued - 1] - transfer_issued[issued - 1] > 24.0)
        refused_late++;
    end
    check(refused_late == 0, "accesses during a dsp reset refused within three cycles");
    @(posedge clk_dsp) #0.5 dsp_reset = 1'b0;
    @(posedge clk_eth) #1 dsp_reset_request = 1'b0;
    wait_ready;
    random_traffic(100);
    #2000;
    audit("refused during reset");

    // withdraw dsp in the cycle between taking a request and raising it
    $display("dsp reset request in the load cycle");
    for (int k = 0; k < 8; k++) begin
      wait_ready;
      fork
        access(1'(k % 2), 6'(k));
        begin
          wait (arbiter.state == 3'd2);
          dsp_reset_request = 1'b1;
          @(posedge clk_eth) #1 dsp_reset_request = 1'b0;
        end
      join
      if (transfer_outcome[issued - 1] == ERROR)
        refused_in_load++;
    end
    check(refused_in_load == 8, $sformatf("accesses withdrawn in the load cycle refused (%0d of 8)", refused_in_load));
    #300;
    audit("dsp reset request in the load cycle");

    // stop the dsp clock under a request, then reset dsp
    $display("dsp clock stopped");
    wait_ready;
    fork
      access(1'b1, 6'd7);
      begin
        @(posedge table_request);
        force clk_dsp = 1'b0;
      end
    join
    check(transfer_outcome[issued - 1] == ERROR, "stopped dsp clock answered with an error after the time-out");
    dsp_reset = 1'b1;
    #100;
    release clk_dsp;
    #100;
    @(posedge clk_dsp) #0.5 dsp_reset = 1'b0;
    wait_ready;
    random_traffic(50);
    #2000;
    audit("stopped dsp clock");

    // reads and writes while the engine window queues writes
    $display("reads behind queued writes");
    wait_ready;
    for (int i = 0; i < 64; i++)
      shadow[i] = memory[i];
    window_enable = 1'b1;
    for (int k = 0; k < 400; k++) begin
      int          id;
      logic [5:0]  address;
      bit          write;
      address = 6'($urandom_range(0, 7));
      write   = k % 3 != 2 && $urandom_range(0, 1) == 1;
      id      = issued;
      access(write, address);
      if (transfer_outcome[id] != OK)
        order_refused++;
      else if (write)
        shadow[address] = 32'h5A00_0000 | id;
      else if (transfer_read[id] != shadow[address]) begin
        order_wrong++;
        if (order_wrong <= 3)
          $display("  read %0d of address %0d returned %h, last write %h", id, address, transfer_read[id],
                   shadow[address]);
      end
    end
    window_enable = 1'b0;
    #2000;
    $display("  %0d reads held, longest %0d dsp cycles", held_reads, longest_hold);
    check(order_wrong == 0 && order_refused == 0 && overtaken == 0 && held_reads > 0,
          $sformatf("reads behind queued writes: each returns the last write to its address, none overtakes a queued write (%0d wrong, %0d refused, %0d overtaken, %0d held)",
                    order_wrong, order_refused, overtaken, held_reads));
    audit("reads behind queued writes");

    check(raised_unready == 0, $sformatf("requests raised only while dsp ready (%0d violations)", raised_unready));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
