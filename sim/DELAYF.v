// ============================================================================
// DELAYF.v  Behavioural model of the ECP5 input delay cell
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module DELAYF (A, LOADN, MOVE, DIRECTION, Z, CFLAG);

    parameter DEL_MODE  = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    input  wire A;
    input  wire LOADN;
    input  wire MOVE;
    input  wire DIRECTION;
    output reg  Z;
    output wire CFLAG;

    localparam real TAP_NS = 0.025;

    // ------------------------------------------------------------------------
    // Tap control
    // ------------------------------------------------------------------------
    // The tap moves on the falling edge of MOVE, up when DIRECTION is low.
    reg [6:0] tap;

    initial begin
        tap = DEL_VALUE;
        if (DEL_MODE != "USER_DEFINED")
            $display("DELAYF: only DEL_MODE \"USER_DEFINED\" is modelled");
    end

    always @(negedge MOVE or negedge LOADN) begin
        if (!LOADN)
            tap <= DEL_VALUE;
        else if (!DIRECTION && (tap != 7'd127))
            tap <= tap + 7'd1;
        else if (DIRECTION && (tap != 7'd0))
            tap <= tap - 7'd1;
    end

    assign CFLAG = DIRECTION ? (tap == 7'd0) : (tap == 7'd127);

    // ------------------------------------------------------------------------
    // Transport delay
    // ------------------------------------------------------------------------
    // Each edge is queued with its due time. An inertial delay would swallow
    // bits shorter than the delay, and a fork per edge is costly in Verilator.
    reg       queued_value [0:7];
    realtime  queued_due   [0:7];
    reg [2:0] head;
    reg [2:0] tail;

    initial begin
        Z    = 1'b0;
        head = 3'd0;
        tail = 3'd0;
    end

    /* verilator lint_off BLKSEQ */
    always @(posedge A or negedge A) begin
        queued_value[tail] = A;
        queued_due[tail]   = $realtime + tap * TAP_NS;
        tail               = tail + 3'd1;
    end
    /* verilator lint_on BLKSEQ */

    always begin
        wait (head != tail);
        /* verilator lint_off ZERODLY */
        if (queued_due[head] > $realtime)
            #(queued_due[head] - $realtime);
        /* verilator lint_on ZERODLY */
        Z    = queued_value[head];
        head = head + 3'd1;
    end

endmodule

`default_nettype wire
