// Serial LVDS ADC model

`timescale 1ps/1ps

module adc_device #(
  parameter int LANES = 8,
  parameter int FRAME_PS = 50008,
  parameter int MAX_SAMPLES = 262144
) (
  input  logic             running,
  input  logic             test_pattern,
  input  logic             twos_complement,
  input  int               dco_phase_ps,
  input  int               lane_skew_ps [LANES],
  output logic [LANES-1:0] data,
  output logic             dco,
  output logic             fco,
  output longint           frame_index
);
  localparam int BIT_PS = FRAME_PS / 14;

  logic [13:0]      code_memory [MAX_SAMPLES * LANES];
  longint           code_count = 0;

  initial begin
    data = '0;
    dco = 1'b0;
    fco = 1'b0;
    frame_index = -1;
  end

  // load sample codes, [index][lane], one hexadecimal code per line
  function automatic void load_codes(string path, longint samples);
    if (samples > MAX_SAMPLES) $fatal(1, "adc_device: %0d samples, at most %0d", samples, MAX_SAMPLES);
    $readmemh(path, code_memory, 0, samples * LANES - 1);
    code_count = samples;
  endfunction

  // code for the first pass: a fixed hash of index and lane, so the origin can be found
  function automatic logic [13:0] hash_code(longint index, int lane);
    logic [63:0] value;
    value = index * 64'd2654435761 + lane * 64'd40503 + 64'd12345;
    value = value ^ (value >> 29);
    value = value * 64'd1099087573;
    return value[40:27];
  endfunction

  function automatic logic [13:0] sample_code(longint index, int lane);
    if (code_count == 0) return hash_code(index, lane);
    if (index < 0 || index >= code_count) return 14'd0;
    return code_memory[index * LANES + lane];
  endfunction

  // Frames on an absolute grid: frame f starts at (f + 1) * FRAME_PS. The words of the
  // last four frames are kept, so a lane delayed by more than a bit still finds its word.
  logic [13:0] frame_words [4][LANES];
  logic        frame_running [4];

  initial foreach (frame_running[i]) frame_running[i] = 1'b0;

  // frames whose start has passed, for the bit schedules that wait out a stopped clock
  longint frames_begun = 0;
  event   frame_begun;

  initial begin : frames
    longint frame;
    frame = 0;
    forever begin
      #((frame + 1) * FRAME_PS - $time);
      frame_running[frame % 4] = running;
      frames_begun = frame + 1;
      -> frame_begun;
      if (running) begin
        frame_index = frame;
        for (int lane = 0; lane < LANES; lane++) begin
          if (test_pattern)
            frame_words[frame % 4][lane] = 14'b10000000000000;
          else if (twos_complement)
            frame_words[frame % 4][lane] = sample_code(frame, lane);
          else
            frame_words[frame % 4][lane] = sample_code(frame, lane) ^ 14'h2000;
        end
      end
      fco = 1'b0;
      #1 fco = running;
      #(FRAME_PS / 2 - 1) fco = 1'b0;
      frame++;
    end
  end

  // Each bit schedule sleeps from a stopped frame to the start of the next running one,
  // because every edge in between would write the low level that the pin already has. The
  // first edge of a frame comes after the frame's start only for a phase of zero or more.
  task automatic wait_running_frame(inout longint frame);
    frame++;
    while (frames_begun <= frame || !frame_running[frame % 4]) begin
      if (frames_begun > frame) frame++;
      else @(frame_begun);
    end
  endtask

  // DCO rising in the middle of even bits, falling in the middle of odd bits
  initial begin : bit_clock
    longint edge_number;
    longint frame;
    edge_number = 0;
    forever begin
      frame = edge_number / 14;
      #(FRAME_PS + edge_number * BIT_PS + BIT_PS / 2 + dco_phase_ps + 1 - $time);
      dco = frame_running[frame % 4] ? ~edge_number[0] : 1'b0;
      edge_number++;
      if (!frame_running[frame % 4] && dco_phase_ps >= 0) begin
        wait_running_frame(frame);
        edge_number = frame * 14;
      end
    end
  end

  // each lane on its own schedule, shifted by the DCO phase and its skew
  genvar lane_index;
  for (lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    initial begin
      longint bit_count;
      longint frame;
      bit_count = 0;
      forever begin
        frame = bit_count / 14;
        #(FRAME_PS + bit_count * BIT_PS + dco_phase_ps + lane_skew_ps[lane_index] + 1 - $time);
        data[lane_index] = frame_running[frame % 4]
                           ? frame_words[frame % 4][lane_index][13 - bit_count % 14] : 1'b0;
        bit_count++;
        if (!frame_running[frame % 4] && dco_phase_ps + lane_skew_ps[lane_index] >= 0) begin
          wait_running_frame(frame);
          bit_count = frame * 14;
        end
      end
    end
  end
endmodule
