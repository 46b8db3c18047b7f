// ADC 2-to-14 gearbox

module adc_gearbox (
    input  logic        clk,
    input  logic [1:0]  pair,
    input  logic        slip,
    output logic [13:0] word,
    output logic        word_valid
);

    logic [14:0] history;
    logic [2:0]  count;
    logic [2:0]  boundary;
    logic        offset;

    initial begin
        history = '0;
        count = '0;
        boundary = '0;
        offset = 1'b0;
    end

    // The alignment is a setting found by training and is kept through an adc_bit reset
    always_ff @(posedge clk) begin
        history <= {history[12:0], pair};
        count <= (count == 3'd6) ? 3'd0 : count + 3'd1;

        // Cut a word every seven cycles
        word_valid <= count == boundary;
        if (count == boundary)
            word <= offset ? history[14:1] : history[13:0];

        // Move the boundary one bit later
        if (slip) begin
            if (offset) begin
                offset <= 1'b0;
            end else begin
                offset <= 1'b1;
                boundary <= (boundary == 3'd6) ? 3'd0 : boundary + 3'd1;
            end
        end
    end

endmodule
