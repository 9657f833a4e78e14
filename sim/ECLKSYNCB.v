// ============================================================================
// ECLKSYNCB.v  Behavioural model of the ECP5 edge clock gate
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module ECLKSYNCB (ECLKI, STOP, ECLKO);

    input  wire ECLKI;
    input  wire STOP;
    output wire ECLKO;

    // STOP is taken while the clock is low, so the output never glitches.
    reg stopped;

    initial
        stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule

`default_nettype wire
