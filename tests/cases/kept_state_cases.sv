// Kept state check cases

module kept_state_power_up (
  input  logic clk_dsp,
  input  logic power_on,
  output logic reset
);

  logic [1:0] chain;

  always_ff @(posedge clk_dsp or posedge power_on)
    if (power_on)
      chain <= '1;
    else
      chain <= {chain[0], 1'b0};

  assign reset = chain[1];

endmodule

// The write strobe is cleared by the request itself, between clock edges.
module kept_async_reset (
  input  logic       clk_dsp,
  input  logic       power_on,
  input  logic       reset_request,
  input  logic       write,
  input  logic [3:0] data,
  output logic [3:0] value
);

  logic       power_up_reset;
  logic       strobe;
  logic [3:0] kept;

  kept_state_power_up power_up (.clk_dsp, .power_on, .reset (power_up_reset));

  always_ff @(posedge clk_dsp or posedge reset_request)
    if (reset_request)
      strobe <= 1'b0;
    else
      strobe <= write;

  always_ff @(posedge clk_dsp or posedge power_up_reset)
    if (power_up_reset)
      kept <= '0;
    else if (strobe)
      kept <= data;

  assign value = kept;

endmodule

// The request sets the first flop at once and two more flops follow it.
module kept_two_flop (
  input  logic       clk_dsp,
  input  logic       power_on,
  input  logic       reset_request,
  input  logic       write,
  input  logic [3:0] data,
  output logic [3:0] value
);

  logic       power_up_reset;
  logic [2:0] chain;
  logic       reset;
  logic       strobe;
  logic [3:0] kept;

  kept_state_power_up power_up (.clk_dsp, .power_on, .reset (power_up_reset));

  always_ff @(posedge clk_dsp or posedge reset_request)
    if (reset_request)
      chain[0] <= 1'b1;
    else
      chain[0] <= 1'b0;

  always_ff @(posedge clk_dsp)
    chain[2:1] <= chain[1:0];

  assign reset = chain[2];

  always_ff @(posedge clk_dsp or posedge reset)
    if (reset)
      strobe <= 1'b0;
    else
      strobe <= write;

  always_ff @(posedge clk_dsp or posedge power_up_reset)
    if (power_up_reset)
      kept <= '0;
    else if (strobe && !reset)
      kept <= data;

  assign value = kept;

endmodule

// The request sets the first flop at once and the write side takes the next one.
module kept_single_stage (
  input  logic       clk_dsp,
  input  logic       power_on,
  input  logic       reset_request,
  input  logic       write,
  input  logic [3:0] data,
  output logic [3:0] value
);

  logic       power_up_reset;
  logic [1:0] chain;
  logic       reset;
  logic [3:0] kept;

  kept_state_power_up power_up (.clk_dsp, .power_on, .reset (power_up_reset));

  always_ff @(posedge clk_dsp or posedge reset_request)
    if (reset_request)
      chain[0] <= 1'b1;
    else
      chain[0] <= 1'b0;

  always_ff @(posedge clk_dsp)
    chain[1] <= chain[0];

  assign reset = chain[1];

  always_ff @(posedge clk_dsp or posedge power_up_reset)
    if (power_up_reset)
      kept <= '0;
    else if (write && !reset)
      kept <= data;

  assign value = kept;

endmodule

// The kept register takes a payload held in another clock domain.
module kept_crossing (
  input  logic       clk_dsp,
  input  logic       clk_eth,
  input  logic       power_on,
  input  logic       write,
  input  logic [3:0] data,
  output logic [3:0] value
);

  logic       power_up_reset;
  logic [3:0] payload;
  logic [3:0] kept;

  kept_state_power_up power_up (.clk_dsp, .power_on, .reset (power_up_reset));

  always_ff @(posedge clk_eth)
    payload <= data;

  always_ff @(posedge clk_dsp or posedge power_up_reset)
    if (power_up_reset)
      kept <= '0;
    else if (write)
      kept <= payload;

  assign value = kept;

endmodule
