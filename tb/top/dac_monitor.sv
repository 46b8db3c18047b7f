// DAC bus capture

`timescale 1ps/1ps

module dac_monitor #(
  parameter int BUSES = 8,
  parameter int FRAME_PS = 50008
) (
  input logic [BUSES-1:0][15:0] data,
  input logic [BUSES-1:0]       clock,
  input int                     file
);
  // carrier on the rising edge, nuller on the falling edge, indexed by FCO period
  genvar bus;
  for (bus = 0; bus < BUSES; bus++) begin : g_bus
    longint last_rise = -1;
    longint last_fall = -1;
    longint rises_in_period = 0;

    always @(posedge clock[bus]) begin
      longint index;
      index = $time / FRAME_PS - 1;
      if (file != 0) $fdisplay(file, "c %0d %0d %04h", index, bus, data[bus]);
      if (index == last_rise) rises_in_period++;
      last_rise = index;
    end

    always @(negedge clock[bus]) begin
      longint index;
      index = $time / FRAME_PS - 1;
      if (file != 0) $fdisplay(file, "n %0d %0d %04h", index, bus, data[bus]);
      last_fall = index;
    end
  end
endmodule
