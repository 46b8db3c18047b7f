// Power-on reset

module power_on_reset #(
    parameter int CYCLES = 4096
) (
    input  logic clk,
    output logic reset
);

    localparam int COUNT_BITS = $clog2(CYCLES + 1);
    localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(CYCLES - 1);

    logic [COUNT_BITS-1:0] count;
    logic                  active;

    initial begin
        count = '0;
        active = 1'b1;
    end

    // Count clk25 cycles after configuration, then release for good
    always_ff @(posedge clk) begin
        if (count != LAST)
            count <= count + 1'b1;
        active <= count != LAST;
    end

    assign reset = active;

endmodule
