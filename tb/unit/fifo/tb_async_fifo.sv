// Asynchronous FIFO testbench

`timescale 1ns / 1ps

module tb_async_fifo;

    localparam int WIDTH = 32;
    localparam int ADDRESS_BITS = 11;
    localparam int DEPTH = 1 << ADDRESS_BITS;
    localparam int CAPACITY = DEPTH + 2;
    localparam int FRAMES = 1 << 19;

    localparam byte PENDING = 0;
    localparam byte COMMITTED = 1;
    localparam byte ABORTED = 2;
    localparam byte BROKEN = 3;
    localparam byte ABANDONED = 4;

    // Clocks
    logic write_clock = 1'b0;
    logic read_clock = 1'b0;
    real  write_half = 4.0;
    real  read_half = 4.165;
    real  write_base = 4.0;
    real  read_base = 4.165;
    bit   write_running = 1'b1;
    bit   read_running = 1'b1;
    bit   drifting = 1'b0;
    real  drift_phase = 0.0;

    always begin
        #(write_half);
        if (write_running)
            write_clock = ~write_clock;
    end

    always begin
        #(read_half);
        if (read_running)
            read_clock = ~read_clock;
    end

    // Swing both periods by 3 % at different rates
    always @(posedge read_clock)
        if (drifting) begin
            drift_phase = drift_phase + 0.0007;
            write_half = write_base * (1.0 + 0.03 * $sin(drift_phase));
            read_half = read_base * (1.0 + 0.03 * $sin(1.7 * drift_phase + 1.0));
        end

    // Device under test
    logic                  write_reset = 1'b1;
    logic                  write_enable = 1'b0;
    logic [WIDTH-1:0]      write_data = '0;
    logic                  write_commit = 1'b0;
    logic                  write_abort = 1'b0;
    logic [ADDRESS_BITS:0] write_free;
    logic                  write_open;
    logic                  read_reset = 1'b1;
    logic                  read_enable = 1'b0;
    logic [WIDTH-1:0]      read_data;
    logic                  read_valid;
    logic                  read_open;

    async_fifo #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) dut (.*);

    // Checks
    int passed = 0;
    int failed = 0;

    task automatic check(bit ok, string what);
        if (ok) begin
            passed++;
            $display("PASS %s", what);
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    int sequence_errors, frame_errors, order_errors, loss_errors, port_errors;
    int reported;

    task automatic note(string what);
        if (reported < 12)
            $display("  at %0t ns: %s", $time / 1000, what);
        reported++;
    endtask

    // Frame records shared by writer and reader
    byte frame_status [FRAMES];
    int  frame_size [FRAMES];

    // Writer controls
    bit writer_run = 1'b0;
    bit writer_stream = 1'b0;
    bit writer_respect_free = 1'b1;
    int writer_idle_percent = 10;
    int writer_gap_percent = 5;
    int writer_abort_percent = 0;
    int writer_max_length = 64;
    int writer_last_delay = 0;
    int writer_fixed_length = 0;
    bit writer_pause = 1'b0;

    // Writer state
    int next_frame_id = 1;
    int frame_id = 0;
    int frame_length = 0;
    int frame_index = 0;
    int frame_delay = 0;
    bit frame_active = 1'b0;
    bit frame_clean = 1'b0;
    bit frame_abort = 1'b0;
    int accepted_words = 0;
    int dropped_words = 0;
    bit saw_write_closed = 1'b0;

    always @(posedge write_clock) begin
        automatic bit accepted = write_enable && write_open && write_free != '0;
        automatic int available;

        // Score the cycle that ends now
        if (write_reset && write_open) begin
            port_errors++;
            note("write_open high during write_reset");
        end
        if (!write_open)
            saw_write_closed = 1'b1;
        if (accepted)
            accepted_words++;
        if (write_enable && !accepted) begin
            dropped_words++;
            frame_clean = 1'b0;
        end
        if (frame_active && !write_open)
            frame_clean = 1'b0;
        if (frame_active && write_reset) begin
            frame_status[frame_id] = ABANDONED;
            frame_active = 1'b0;
        end else if (frame_active && frame_index == frame_length && (write_commit || write_abort)) begin
            frame_status[frame_id] = write_abort ? ABORTED : frame_clean ? COMMITTED : BROKEN;
            frame_active = 1'b0;
        end

        // Start a frame
        available = int'(write_free) - (accepted ? 1 : 0);
        if (writer_run && !frame_active) begin
            automatic int length = writer_stream ? 1 : writer_fixed_length > 0 ? writer_fixed_length
                                                       : $urandom_range(writer_max_length, 1);
            automatic bit start = write_reset || $urandom_range(99) >= writer_idle_percent;
            if (writer_respect_free && !write_reset && !(write_open && available >= length))
                start = 1'b0;
            if (start) begin
                frame_id = next_frame_id++;
                frame_length = length;
                frame_index = 0;
                frame_delay = writer_last_delay > 0 ? $urandom_range(writer_last_delay) : 0;
                frame_active = 1'b1;
                frame_clean = 1'b1;
                frame_abort = $urandom_range(99) < writer_abort_percent;
                frame_status[frame_id] = PENDING;
                frame_size[frame_id] = length;
            end
        end

        // Offer the next word, finishing a frame even after the writer is stopped
        write_enable <= 1'b0;
        write_commit <= writer_stream;
        write_abort <= 1'b0;
        if (frame_active && frame_index < frame_length && !writer_pause) begin
            automatic bit last = frame_index == frame_length - 1;
            automatic bit gap = $urandom_range(99) < writer_gap_percent;
            if (last && frame_delay > 0) begin
                frame_delay--;
                gap = 1'b1;
            end
            if (!gap) begin
                write_enable <= 1'b1;
                write_data <= {last, frame_id[18:0], frame_index[11:0]};
                if (last) begin
                    write_commit <= !frame_abort;
                    write_abort <= frame_abort;
                end
                frame_index++;
            end
        end
    end

    // Reader controls and state
    bit reader_run = 1'b0;
    int reader_stall_percent = 10;
    bit assembling = 1'b0;
    int assembly_id = 0;
    int assembly_index = 0;
    int last_delivered = 0;
    bit closure_since = 1'b0;
    int delivered_frames = 0;
    int taken_words = 0;
    int dropped_partials = 0;
    bit saw_read_closed = 1'b0;
    int idle_read_cycles = 0;

    task automatic deliver(int id);
        if (id <= last_delivered) begin
            order_errors++;
            note($sformatf("frame %0d delivered after frame %0d", id, last_delivered));
            return;
        end
        for (int skipped = last_delivered + 1; skipped < id; skipped++)
            if (frame_status[skipped] == COMMITTED && !closure_since) begin
                loss_errors++;
                note($sformatf("committed frame %0d lost without a flush", skipped));
            end
        last_delivered = id;
        closure_since = 1'b0;
        delivered_frames++;
    endtask

    task automatic take(logic [WIDTH-1:0] word);
        automatic bit last = word[31];
        automatic int id = int'(word[30:12]);
        automatic int index = int'(word[11:0]);
        taken_words++;
        if (frame_status[id] != COMMITTED) begin
            frame_errors++;
            note($sformatf("word %0d of frame %0d read, frame status %0d", index, id, frame_status[id]));
        end
        if (!assembling) begin
            if (index != 0) begin
                sequence_errors++;
                note($sformatf("frame %0d begins at word %0d", id, index));
                return;
            end
            assembling = 1'b1;
            assembly_id = id;
            assembly_index = 0;
        end
        if (id != assembly_id || index != assembly_index) begin
            sequence_errors++;
            note($sformatf("word %0d of frame %0d read, expected word %0d of frame %0d",
                           index, id, assembly_index, assembly_id));
            assembling = 1'b0;
            return;
        end
        assembly_index++;
        if (last != (index == frame_size[id] - 1)) begin
            sequence_errors++;
            note($sformatf("frame %0d ends at word %0d of %0d", id, index, frame_size[id]));
        end
        if (last) begin
            assembling = 1'b0;
            deliver(id);
        end
    endtask

    always @(posedge read_clock) begin
        if (read_reset && (read_open || read_valid)) begin
            port_errors++;
            note($sformatf("read side open during read_reset (open %0d valid %0d)", read_open, read_valid));
        end
        if (read_valid && read_enable)
            take(read_data);
        idle_read_cycles = read_valid ? 0 : idle_read_cycles + 1;

        // Drop the rest of a frame cut by a flush
        if (!read_open) begin
            saw_read_closed = 1'b1;
            closure_since = 1'b1;
            if (assembling)
                dropped_partials++;
            assembling = 1'b0;
        end

        read_enable <= reader_run && $urandom_range(99) >= reader_stall_percent;
    end

    // Helpers for the cases
    task automatic write_cycles(int count);
        repeat (count) @(posedge write_clock);
    endtask

    task automatic read_cycles(int count);
        repeat (count) @(posedge read_clock);
    endtask

    task automatic set_clocks(real write_period, real read_period, bit drift);
        write_base = write_period / 2.0;
        read_base = read_period / 2.0;
        write_half = write_base;
        read_half = read_base;
        drifting = drift;
    endtask

    function automatic string clock_name();
        return drifting ? $sformatf("%.2f/%.2f ns drifting", 2.0 * write_base, 2.0 * read_base)
                        : $sformatf("%.2f/%.2f ns", 2.0 * write_base, 2.0 * read_base);
    endfunction

    task automatic start_case(string name, string what);
        $display("== %s (%s): %s", name, clock_name(), what);
        sequence_errors = 0;
        frame_errors = 0;
        order_errors = 0;
        loss_errors = 0;
        port_errors = 0;
        reported = 0;
        delivered_frames = 0;
        dropped_partials = 0;
        accepted_words = 0;
        dropped_words = 0;
    endtask

    // Wait for both sides to open, at most 400 cycles of a 10 ns clock
    task automatic wait_open(output bit opened, output real wait_time);
        automatic real start = $realtime;
        opened = 1'b0;
        while ($realtime - start < 4000.0) begin
            #1;
            if (write_open && read_open) begin
                opened = 1'b1;
                break;
            end
        end
        wait_time = $realtime - start;
    endtask

    // Stop the writer, empty the FIFO and check that nothing committed was lost
    task automatic drain(string name);
        automatic int pending = 0;
        writer_run = 1'b0;
        write_cycles(4);
        while (frame_active)
            write_cycles(1);
        reader_run = 1'b1;
        reader_stall_percent = 0;
        idle_read_cycles = 0;
        while (idle_read_cycles < 400)
            read_cycles(1);
        for (int id = last_delivered + 1; id < next_frame_id; id++)
            if (frame_status[id] == COMMITTED)
                pending++;
        if (pending > 0 && !closure_since) begin
            loss_errors++;
            note($sformatf("%0d committed frames never delivered", pending));
        end
        check(sequence_errors == 0 && order_errors == 0,
              $sformatf("%s: no stale, duplicated or partial frame (%0d frames, %0d sequence and %0d order errors)",
                        name, delivered_frames, sequence_errors, order_errors));
        check(frame_errors == 0,
              $sformatf("%s: only committed frames read (%0d words of other frames)", name, frame_errors));
        check(loss_errors == 0,
              $sformatf("%s: no committed frame lost without a flush (%0d lost)", name, loss_errors));
        check(port_errors == 0,
              $sformatf("%s: no port open during its own reset (%0d cycles)", name, port_errors));
    endtask

    task automatic traffic_defaults();
        writer_stream = 1'b0;
        writer_respect_free = 1'b1;
        writer_idle_percent = 10;
        writer_gap_percent = 5;
        writer_abort_percent = 0;
        writer_max_length = 64;
        writer_last_delay = 0;
        reader_stall_percent = 10;
    endtask

    // Cases
    task automatic random_traffic();
        start_case("random_traffic", "frames of 1 to 300 words, random gaps and stalls, all delivered in order");
        traffic_defaults();
        writer_max_length = 300;
        writer_gap_percent = 10;
        writer_last_delay = 40;
        reader_stall_percent = 30;
        writer_run = 1'b1;
        reader_run = 1'b1;
        write_cycles(60000);
        drain("random_traffic");
        check(dropped_words == 0, $sformatf("random_traffic: no word dropped by a writer that keeps to write_free (%0d)",
                                            dropped_words));
        check(delivered_frames > 300, $sformatf("random_traffic: %0d frames delivered", delivered_frames));
    endtask

    task automatic commit_abort();
        start_case("commit_abort", "commits and aborts mixed, aborted and unfinished frames never read");
        traffic_defaults();
        writer_abort_percent = 40;
        writer_max_length = 200;
        writer_gap_percent = 20;
        writer_last_delay = 400;
        reader_stall_percent = 5;
        writer_run = 1'b1;
        reader_run = 1'b1;
        write_cycles(60000);

        // keep writing until enough frames are through, since the mix follows the seed
        for (int extra = 0; extra < 20 && delivered_frames <= 120; extra++)
            write_cycles(5000);
        drain("commit_abort");
        check(delivered_frames > 100, $sformatf("commit_abort: %0d frames delivered", delivered_frames));
    endtask

    task automatic stream();
        start_case("stream", "write_commit tied high, one word per frame at full rate");
        traffic_defaults();
        writer_stream = 1'b1;
        writer_idle_percent = 0;
        writer_gap_percent = 0;
        reader_stall_percent = 0;
        writer_run = 1'b1;
        reader_run = 1'b1;
        write_cycles(30000);
        drain("stream");
        check(delivered_frames == accepted_words,
              $sformatf("stream: every word delivered (%0d of %0d)", delivered_frames, accepted_words));
    endtask

    task automatic full_and_empty();
        automatic int free_when_full;
        automatic int free_when_empty;
        start_case("full_and_empty", "fill with the reader stopped, drain, and overflow a frame");
        traffic_defaults();
        reader_run = 1'b0;
        read_cycles(200);
        check(!read_valid, "full_and_empty: read_valid low while empty");
        writer_stream = 1'b1;
        writer_respect_free = 1'b0;
        writer_idle_percent = 0;
        writer_gap_percent = 0;
        writer_run = 1'b1;
        write_cycles(CAPACITY + 200);
        writer_run = 1'b0;
        write_cycles(10);
        free_when_full = int'(write_free);
        check(accepted_words == CAPACITY && free_when_full == 0,
              $sformatf("full_and_empty: %0d words accepted (expected %0d), write_free %0d when full",
                        accepted_words, CAPACITY, free_when_full));
        check(dropped_words >= 190,
              $sformatf("full_and_empty: words offered while full dropped (%0d)", dropped_words));
        drain("full_and_empty");
        write_cycles(20);
        free_when_empty = int'(write_free);
        check(delivered_frames == CAPACITY && free_when_empty == DEPTH,
              $sformatf("full_and_empty: %0d words read back, write_free %0d when empty",
                        delivered_frames, free_when_empty));

        // Drop only the last word of a frame
        start_case("full_and_empty", "a frame of 2,049 words loses its last word and is discarded, freeing its space");
        traffic_defaults();
        writer_respect_free = 1'b0;
        writer_idle_percent = 0;
        writer_gap_percent = 0;
        writer_fixed_length = DEPTH + 1;
        reader_run = 1'b0;
        writer_run = 1'b1;
        write_cycles(20);
        writer_run = 1'b0;
        while (frame_active)
            write_cycles(1);
        writer_fixed_length = 20;
        writer_run = 1'b1;
        write_cycles(3);
        writer_run = 1'b0;
        drain("last_word_dropped");
        writer_fixed_length = 0;
        check(dropped_words == 1 && delivered_frames == 1,
              $sformatf("last_word_dropped: %0d word dropped, only the next frame read (%0d frames)",
                        dropped_words, delivered_frames));

        // Overflow frames with the reader stopped
        start_case("full_and_empty", "frames written past full are discarded whole");
        traffic_defaults();
        writer_respect_free = 1'b0;
        writer_idle_percent = 0;
        writer_gap_percent = 0;
        writer_max_length = 300;
        reader_run = 1'b0;
        writer_run = 1'b1;
        write_cycles(5000);
        drain("overflow");
        check(delivered_frames > 3 && dropped_words > 0,
              $sformatf("overflow: %0d whole frames read, %0d words dropped", delivered_frames, dropped_words));
    endtask

    // Reset one side in mid-frame while traffic runs
    int slow_reopens;
    real longest_reopen;
    int unseen_closures;

    task automatic reset_one(bit write_side);
        automatic bit opened;
        automatic real wait_time;
        automatic int hold = $urandom_range(12, 2);

        // Wait for a frame in progress on the side to be reset
        if (write_side) begin
            while (!(frame_active && frame_index > 0 && frame_index < frame_length && write_open))
                write_cycles(1);
        end else begin
            while (!(assembling && read_open))
                read_cycles(1);
        end

        // Assert between clock edges, release on an edge like a reset synchronizer
        #($urandom_range(7900, 100) / 1000.0);
        saw_write_closed = 1'b0;
        saw_read_closed = 1'b0;
        if (write_side) begin
            write_reset = 1'b1;
            write_cycles(hold);
            write_reset <= 1'b0;
        end else begin
            writer_pause = $urandom_range(1);
            read_reset = 1'b1;
            read_cycles(hold);
            read_reset <= 1'b0;
        end

        wait_open(opened, wait_time);
        writer_pause = 1'b0;
        if (!opened)
            slow_reopens++;
        if (wait_time > longest_reopen)
            longest_reopen = wait_time;
        if (!saw_write_closed || !saw_read_closed)
            unseen_closures++;
        write_cycles($urandom_range(900, 100));
    endtask

    task automatic reset_each_side();
        start_case("reset_each_side",
                   "write and read side reset alone in mid-frame, an access in the first cycle after each release");
        traffic_defaults();
        writer_idle_percent = 2;
        writer_gap_percent = 2;
        writer_max_length = 400;
        reader_stall_percent = 0;
        slow_reopens = 0;
        longest_reopen = 0.0;
        unseen_closures = 0;
        writer_run = 1'b1;
        reader_run = 1'b1;
        write_cycles(500);
        for (int round = 0; round < 30; round++) begin
            reset_one(1'b1);
            reset_one(1'b0);
        end
        drain("reset_each_side");
        check(slow_reopens == 0 && unseen_closures == 0,
              $sformatf("reset_each_side: both halves closed and reopened after every reset (longest %.0f ns, %0d late, %0d one-sided)",
                        longest_reopen, slow_reopens, unseen_closures));
        check(dropped_partials > 0, $sformatf("reset_each_side: %0d partly read frames dropped by the reader",
                                              dropped_partials));
    endtask

    task automatic reset_overlap();
        automatic bit opened;
        automatic real wait_time;
        start_case("reset_overlap", "both sides reset at random overlapping times");
        traffic_defaults();
        writer_max_length = 200;
        writer_abort_percent = 20;
        slow_reopens = 0;
        writer_run = 1'b1;
        reader_run = 1'b1;
        write_cycles(500);
        for (int round = 0; round < 40; round++) begin
            fork
                begin
                    #($urandom_range(40000, 0) / 1000.0);
                    write_reset = 1'b1;
                    write_cycles($urandom_range(20, 2));
                    write_reset <= 1'b0;
                end
                begin
                    #($urandom_range(40000, 0) / 1000.0);
                    read_reset = 1'b1;
                    read_cycles($urandom_range(20, 2));
                    read_reset <= 1'b0;
                end
            join
            wait_open(opened, wait_time);
            if (!opened)
                slow_reopens++;
            write_cycles($urandom_range(600, 20));
        end
        drain("reset_overlap");
        check(slow_reopens == 0, $sformatf("reset_overlap: reopened after every pair (%0d late)", slow_reopens));
    endtask

    task automatic stopped_clock();
        automatic int words_before;
        automatic int accepted_before;
        automatic bit stayed_closed;
        automatic bit opened;
        automatic real wait_time;
        start_case("stopped_clock", "a side held in reset with its clock stopped keeps the other side closed");
        traffic_defaults();
        writer_max_length = 200;
        reader_stall_percent = 0;
        writer_run = 1'b1;
        reader_run = 1'b1;
        write_cycles(3000);

        // Stop the write clock, then reset the write side
        write_running = 1'b0;
        #20;
        write_reset = 1'b1;
        read_cycles(8);
        check(!read_open, "stopped_clock: read side closed within 8 cycles of a write reset with no write clock");
        words_before = taken_words;
        stayed_closed = 1'b1;
        repeat (5000) begin
            @(posedge read_clock);
            if (read_open || read_valid)
                stayed_closed = 1'b0;
        end
        check(stayed_closed && taken_words == words_before,
              $sformatf("stopped_clock: nothing read while the write clock is stopped (%0d words)",
                        taken_words - words_before));
        write_running = 1'b1;
        write_cycles(3);
        write_reset <= 1'b0;
        wait_open(opened, wait_time);
        check(opened, $sformatf("stopped_clock: reopens %.0f ns after the write clock returns", wait_time));
        write_cycles(3000);

        // Stop the read clock, then reset the read side
        read_running = 1'b0;
        #20;
        read_reset = 1'b1;
        write_cycles(8);
        check(!write_open && write_free == '0,
              "stopped_clock: write side closed within 8 cycles of a read reset with no read clock");
        accepted_before = accepted_words;
        stayed_closed = 1'b1;
        repeat (5000) begin
            @(posedge write_clock);
            if (write_open || write_free != '0)
                stayed_closed = 1'b0;
        end
        check(stayed_closed && accepted_words == accepted_before,
              $sformatf("stopped_clock: nothing written while the read clock is stopped (%0d words)",
                        accepted_words - accepted_before));
        read_running = 1'b1;
        read_cycles(3);
        read_reset <= 1'b0;
        wait_open(opened, wait_time);
        check(opened, $sformatf("stopped_clock: reopens %.0f ns after the read clock returns", wait_time));
        write_cycles(3000);
        drain("stopped_clock");
    endtask

    // Clock pairs: 8.0 and 8.33 ns, 10 and 8 ns, 8 and 10 ns, and a drifting pair
    real write_periods [4] = '{8.0, 10.0, 8.0, 8.0};
    real read_periods [4] = '{8.33, 8.0, 10.0, 8.2};
    bit  drift_pairs [4] = '{1'b0, 1'b0, 1'b0, 1'b1};

    initial begin
        automatic bit opened;
        automatic real wait_time;
        automatic bit quick = $test$plusargs("quick");

        for (int pair = 0; pair < 4; pair++) begin
            set_clocks(write_periods[pair], read_periods[pair], drift_pairs[pair]);
            $display("== clocks %s", clock_name());

            // Power up, asserting both resets between clock edges
            start_case("power_up", "both sides reset together, then released");
            #1.3;
            write_reset = 1'b1;
            read_reset = 1'b1;
            write_cycles(5);
            write_reset <= 1'b0;
            read_cycles(3);
            read_reset <= 1'b0;
            wait_open(opened, wait_time);
            check(opened && port_errors == 0,
                  $sformatf("power_up: both sides open %.0f ns after the resets end, none open in reset", wait_time));

            random_traffic();
            if (!quick || pair == 0) begin
                commit_abort();
                stream();
                full_and_empty();
            end
            reset_each_side();
            reset_overlap();
            if (!quick || pair == 0)
                stopped_clock();
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #50ms;
        check(1'b0, "time-out");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
