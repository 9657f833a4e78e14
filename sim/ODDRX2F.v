// ============================================================================
// ODDRX2F.v  Behavioural model of the ECP5 4:1 output serializer
// ============================================================================
// ECLK runs at twice SCLK, with SCLK rising on ECLK rising edges as
// CLKDIVF produces it. D0 leaves first and D3 last. A word taken at an SCLK
// rising edge is loaded at the next ECLK falling edge while SCLK is high and
// leaves on that edge and the three ECLK edges after it.
`timescale 1ns / 1ps
`default_nettype none

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output reg  Q
);

    reg [3:0] captured;
    reg [3:0] shift;
    reg [1:0] slot;

    initial begin
        captured = 4'd0;
        shift    = 4'd0;
        slot     = 2'd0;
        Q        = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            captured <= 4'd0;
        else
            captured <= {D3, D2, D1, D0};
    end

    // SCLK only changes on ECLK rising edges, so its level is stable at
    // every falling edge and marks the first slot of a word.
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            shift <= 4'd0;
            slot  <= 2'd0;
            Q     <= 1'b0;
        end else if (ECLK) begin
            Q     <= (slot == 2'd1) ? shift[1] : shift[3];
        end else if (SCLK) begin
            shift <= captured;
            slot  <= 2'd1;
            Q     <= captured[0];
        end else begin
            slot  <= 2'd3;
            Q     <= shift[2];
        end
    end

endmodule

`default_nettype wire
