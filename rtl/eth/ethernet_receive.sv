// Ethernet receive, RXC domain

module ethernet_receive #(
    parameter int FREE_BITS = 12
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic [47:0]          board_mac,
    input  logic [7:0]           rx_byte,
    input  logic                 rx_valid,
    input  logic                 rx_error,
    output logic                 write_enable,
    output logic [8:0]           write_data,
    output logic                 write_commit,
    output logic                 write_abort,
    input  logic [FREE_BITS-1:0] write_free,
    input  logic                 write_open,
    output logic [1:0]           crc_error_gray,
    output logic [1:0]           length_error_gray,
    output logic [1:0]           dropped_gray
);

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    logic        in_frame;
    logic [10:0] count;
    logic [31:0] crc;
    logic [31:0] next_crc;
    logic        unicast;
    logic [47:0] address_copy;
    logic [7:0]  address_byte;
    logic        broadcast;
    logic [7:0]  type_high;
    logic        vlan_tagged;
    logic        errored;
    logic        blocked;
    logic [7:0]  held;
    logic        held_valid;
    logic        room;

    logic        length_bad;

    // Copy the address in this domain, so that the compare starts from registers beside the
    // pins. The flash logic's register changes only while this domain is held in reset.
    always_ff @(posedge clk)
        address_copy <= board_mac;

    // Select the address byte that the next received byte meets, a cycle ahead, so that the
    // compare reads one register and not a mux on the byte count.
    always_ff @(posedge clk) begin
        if (!in_frame)
            address_byte <= address_copy[47:40];
        else if (rx_valid && count < 11'd5)
            address_byte <= address_copy[8 * (4 - count[2:0]) +: 8];
    end
    logic        crc_bad;
    logic        accept;

    logic [1:0]  crc_error_count;
    logic [1:0]  length_error_count;
    logic [1:0]  dropped_count;

    function automatic logic [1:0] gray_step(input logic [1:0] gray);
        return {gray[0], ~gray[1]};
    endfunction

    ethernet_crc crc_step (
        .crc(crc),
        .data(rx_byte),
        .next_crc(next_crc)
    );

    // Keep one entry in hand because write_free may trail a write by a cycle
    assign room = write_free > 2;

    // Judge the frame when RX_DV falls
    assign length_bad = count < 11'd64 || count > (vlan_tagged ? 11'd1522 : 11'd1518);
    assign crc_bad = crc != CRC_RESIDUE || errored;
    assign accept = held_valid && !length_bad && !crc_bad && (unicast || broadcast) && !blocked && room;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            in_frame <= 1'b0;
            count <= '0;
            crc <= '1;
            unicast <= 1'b0;
            broadcast <= 1'b0;
            type_high <= '0;
            vlan_tagged <= 1'b0;
            errored <= 1'b0;
            blocked <= 1'b0;
            held <= '0;
            held_valid <= 1'b0;
            write_enable <= 1'b0;
            write_data <= '0;
            write_commit <= 1'b0;
            write_abort <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            write_commit <= 1'b0;
            write_abort <= 1'b0;

            if (!in_frame) begin
                // Wait for the SFD, whatever the preamble length
                if (rx_valid && rx_byte == 8'hD5) begin
                    in_frame <= 1'b1;
                    count <= '0;
                    crc <= '1;
                    unicast <= 1'b1;
                    broadcast <= 1'b1;
                    vlan_tagged <= 1'b0;
                    errored <= rx_error;
                    blocked <= !write_open;
                    held_valid <= 1'b0;
                end
            end else if (rx_valid) begin
                if (count != 11'h7FF)
                    count <= count + 1'b1;
                crc <= next_crc;
                errored <= errored | rx_error;

                // Match the destination address
                if (count < 11'd6) begin
                    unicast <= unicast & (rx_byte == address_byte);
                    broadcast <= broadcast & (rx_byte == 8'hFF);
                end

                // Note a VLAN tag, which allows four more bytes
                if (count == 11'd12)
                    type_high <= rx_byte;
                if (count == 11'd13)
                    vlan_tagged <= {type_high, rx_byte} == 16'h8100;

                // Write the byte before this one, so the last can carry the commit
                held <= rx_byte;
                held_valid <= 1'b1;
                if (held_valid) begin
                    if (!write_open || !room)
                        blocked <= 1'b1;
                    else if (!blocked) begin
                        write_enable <= 1'b1;
                        write_data <= {1'b0, held};
                    end
                end
            end else begin
                in_frame <= 1'b0;
                if (accept) begin
                    write_enable <= 1'b1;
                    write_data <= {1'b1, held};
                    write_commit <= 1'b1;
                end else
                    write_abort <= 1'b1;
            end
        end
    end

    // Count errors in Gray code for the eth domain. The counts have no reset, so the eth side
    // never sees a jump when this domain is reset.
    initial begin
        crc_error_count = '0;
        length_error_count = '0;
        dropped_count = '0;
    end

    always_ff @(posedge clk) begin
        if (in_frame && !rx_valid) begin
            if (length_bad)
                length_error_count <= gray_step(length_error_count);
            else if (crc_bad)
                crc_error_count <= gray_step(crc_error_count);
            else if ((unicast || broadcast) && (blocked || !room))
                dropped_count <= gray_step(dropped_count);
        end
    end

    assign crc_error_gray = crc_error_count;
    assign length_error_gray = length_error_count;
    assign dropped_gray = dropped_count;

endmodule
