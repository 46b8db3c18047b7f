// Monitor clock divider

module clock_divider #(
    parameter int RATIO = 8
) (
    input  logic clk,
    output logic divided
);

    logic [$clog2(RATIO)-1:0] count;

    initial begin
        count = '0;
    end

    // Free running, outside every reset, so the monitor sees the clock whenever it runs
    always_ff @(posedge clk)
        count <= count + 1'b1;

    assign divided = count[$clog2(RATIO)-1];

endmodule
