// Sample phase counter

module sample_phase_counter (
    input  logic       clk20,
    output logic [1:0] sample_phase
);

    logic [1:0] gray;

    initial begin
        gray = 2'b00;
    end

    // Step the Gray code 00, 01, 11, 10 on every sample boundary
    always_ff @(posedge clk20)
        gray <= {gray[0], ~gray[1]};

    assign sample_phase = gray;

endmodule
