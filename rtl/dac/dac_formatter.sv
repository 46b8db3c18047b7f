// DAC formatter

module dac_formatter #(
    parameter int BUSES = 8,
    parameter int BITS = 16
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic [2:0]                 slot,
    input  logic [BUSES-1:0][BITS-1:0] carrier_word,
    input  logic [BUSES-1:0][BITS-1:0] nuller_word,
    output logic [BUSES-1:0][BITS-1:0] hold_word,
    output logic [BUSES-1:0]           hold_slot
);

    // Sample s arrives at slot 5 of period s - 4 and its carrier edge must fall in FCO period s.
    // One stage and the holding register would reach period s - 2, so two period stages pad
    // the path to the budgeted four samples.
    localparam int STAGES = 3;

    logic [BUSES-1:0][BITS-1:0] carrier_stage [STAGES];
    logic [BUSES-1:0][BITS-1:0] nuller_stage [STAGES];
    logic [BUSES-1:0][BITS-1:0] pending;

    initial begin
        hold_word = '0;
        hold_slot = '0;
        for (int i = 0; i < STAGES; i++) begin
            carrier_stage[i] = '0;
            nuller_stage[i] = '0;
        end
        pending = '0;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < STAGES; i++) begin
                carrier_stage[i] <= '0;
                nuller_stage[i] <= '0;
            end
            pending <= '0;
            hold_word <= '0;
        end else begin
            // Take the input word pair and delay it by whole periods
            if (slot == 3'd5) begin
                carrier_stage[0] <= carrier_word;
                nuller_stage[0] <= nuller_word;
                for (int i = 1; i < STAGES; i++) begin
                    carrier_stage[i] <= carrier_stage[i-1];
                    nuller_stage[i] <= nuller_stage[i-1];
                end
            end

            // Change the holding registers at slots 4 and 1, clear of the dac edges at 0 and 3
            if (slot == 3'd3) begin
                hold_word <= carrier_stage[STAGES-1];
                pending <= nuller_stage[STAGES-1];
            end else if (slot == 3'd0) begin
                hold_word <= pending;
            end
        end
    end

    // Mark the carrier word, also in reset so the forwarded clock keeps its phase
    always_ff @(posedge clk) begin
        if (slot == 3'd3)
            hold_slot <= '1;
        else if (slot == 3'd0)
            hold_slot <= '0;
    end

endmodule
