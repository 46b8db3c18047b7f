// Slot counter copy

module slot_repeater #(
    parameter logic [2:0] MASK = 3'd0
) (
    input  logic       clk,
    input  logic [2:0] slot,
    output logic [2:0] slot_copy,
    output logic       first_slot
);

    // Three registers carry the slot across the die next to its user, and the copy is
    // advanced by three slots, so it equals the counter in every cycle once the counter runs.
    // Each copy holds its own masked value so that synthesis keeps the copies apart.
    logic [2:0] near, middle;

    initial begin
        near = MASK;
        middle = MASK;
        slot_copy = '0;
        first_slot = 1'b1;
    end

    wire [2:0] delayed = middle ^ MASK;

    (* keep *)
    always_ff @(posedge clk) begin
        near      <= slot ^ MASK;
        middle    <= near;
        slot_copy <= (delayed >= 3'd3) ? delayed - 3'd3 : delayed + 3'd3;
        first_slot <= delayed == 3'd3;
    end

endmodule
