// ============================================================================
// mdio_phy.sv  Clause 22 management interface of the PHY model
// ============================================================================
`timescale 1ps / 1fs

module mdio_phy #(
    parameter logic [4:0] ADDRESS         = 5'd1,
    parameter real        OUTPUT_DELAY_PS = 100.0e3
) (
    input wire mdc,
    inout wire mdio
);

    logic [15:0] registers [32];
    logic        drive = 1'b0;
    logic        level = 1'b1;
    int          frames_read    = 0;
    int          frames_written = 0;

    assign mdio = drive ? level : 1'bz;

    initial
        for (int index = 0; index < 32; index++)
            registers[index] = 16'h5A00 | 16'(index);

    // ------------------------------------------------------------------------
    // Frame decoder
    // ------------------------------------------------------------------------
    // Bits are taken as MDC rises. Position 0 is the first start bit after at
    // least 32 preamble ones, 2 and 3 the operation, 4 to 8 the PHY address,
    // 9 to 13 the register, 14 and 15 the turnaround and 16 to 31 the data.
    // A read is answered from the turnaround's second bit, each bit driven
    // OUTPUT_DELAY_PS after the edge that took the previous one.
    int          ones     = 0;
    int          position = -1;
    logic [13:0] header   = 14'd0;
    logic [15:0] data     = 16'd0;
    bit          reading  = 1'b0;

    always @(posedge mdc) begin
        if (position < 0) begin
            if (mdio === 1'b1)
                ones++;
            else begin
                if (mdio === 1'b0 && ones >= 32)
                    position = 1;
                ones = 0;
            end
        end else begin
            if (position <= 13)
                header = {header[12:0], mdio === 1'b1};
            if (position == 13)
                reading = header[11:10] == 2'b10 && header[9:5] == ADDRESS;
            if (position >= 16 && !reading)
                data = {data[14:0], mdio === 1'b1};
            if (reading && position >= 14 && position <= 30)
                answer(position == 14 ? 1'b0 : registers[header[4:0]][30 - position]);
            if (position == 31) begin
                if (reading) begin
                    release_pin();
                    frames_read++;
                end else if (header[11:10] == 2'b01 && header[9:5] == ADDRESS) begin
                    registers[header[4:0]] = data;
                    frames_written++;
                end
                position = -1;
                reading  = 1'b0;
            end else begin
                position++;
            end
        end
    end

    task automatic answer(input logic value);
        drive <= #(OUTPUT_DELAY_PS) 1'b1;
        level <= #(OUTPUT_DELAY_PS) value;
    endtask

    task automatic release_pin();
        drive <= #(OUTPUT_DELAY_PS) 1'b0;
        level <= #(OUTPUT_DELAY_PS) 1'b1;
    endtask

endmodule
