// ============================================================================
// IDDRX1F.v  Behavioural model of the ECP5 1:2 input register
// ============================================================================
// Q0 holds the bit sampled on an SCLK rising edge and Q1 the bit sampled on
// the falling edge after it. Both change on the next rising edge.
`timescale 1ns / 1ps
`default_nettype none

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rising_sample;
    reg falling_sample;

    initial begin
        rising_sample  = 1'b0;
        falling_sample = 1'b0;
        Q0             = 1'b0;
        Q1             = 1'b0;
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            falling_sample <= 1'b0;
        else
            falling_sample <= D;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rising_sample <= 1'b0;
            Q0            <= 1'b0;
            Q1            <= 1'b0;
        end else begin
            rising_sample <= D;
            Q0            <= rising_sample;
            Q1            <= falling_sample;
        end
    end

endmodule

`default_nettype wire
