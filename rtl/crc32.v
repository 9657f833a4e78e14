// ============================================================================
// crc32.v  Ethernet CRC-32, one byte per step
// ============================================================================
`default_nettype none

// Reflected form (polynomial 0xEDB88320), so bit 0 of the byte enters first,
// as it does on the wire. The caller sets the initial value and complements
// the result for the FCS.
module crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output reg  [31:0] crc_out
);

    integer i;

    always @(*) begin
        crc_out = crc_in;
        for (i = 0; i < 8; i = i + 1) begin
            if (crc_out[0] ^ data[i])
                crc_out = {1'b0, crc_out[31:1]} ^ 32'hEDB88320;
            else
                crc_out = {1'b0, crc_out[31:1]};
        end
    end

endmodule

`default_nettype wire
