// ============================================================================
// crc16.v  CRC-16/CCITT-FALSE update, most significant bit first
// ============================================================================
`default_nettype none

module crc16 #(
    parameter WIDTH = 4
) (
    input  wire [15:0]      crc_in,
    input  wire [WIDTH-1:0] data,
    output reg  [15:0]      crc_out
);

    integer bit_index;

    always @* begin
        crc_out = crc_in;
        for (bit_index = WIDTH - 1; bit_index >= 0; bit_index = bit_index - 1) begin
            if (crc_out[15] ^ data[bit_index])
                crc_out = {crc_out[14:0], 1'b0} ^ 16'h1021;
            else
                crc_out = {crc_out[14:0], 1'b0};
        end
    end

endmodule

`default_nettype wire
