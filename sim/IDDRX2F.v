// ============================================================================
// IDDRX2F.v  Behavioural model of the ECP5 x2 gearing input cell
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);

    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED";
    /* verilator lint_on UNUSEDPARAM */

    input  wire D;
    input  wire SCLK;
    input  wire ECLK;
    input  wire RST;
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD;
    /* verilator lint_on UNUSEDSIGNAL */
    output wire Q3;
    output wire Q2;
    output wire Q1;
    output wire Q0;

    // Data that changed less than this before an edge-clock edge is sampled
    // as noise, which gives the eye scan a closed region around each data
    // transition. ALIGNWD is ignored.
    localparam real SETUP_NS = 0.080;

    realtime   last_change;
    reg [15:0] noise;
    reg [3:0]  samples;
    reg [3:0]  word;

    initial begin
        last_change = 0.0;
        noise       = 16'hACE1;
    end

    // Edge events, because Verilator treats a bare @(D) with a body that
    // does not read D as combinational logic and never runs it.
    /* verilator lint_off BLKSEQ */
    always @(posedge D or negedge D)
        last_change = $realtime;
    /* verilator lint_on BLKSEQ */

    // ------------------------------------------------------------------------
    // Edge-clock sampling, both edges
    // ------------------------------------------------------------------------
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            samples <= 4'd0;
        end else if ($realtime - last_change < SETUP_NS) begin
            samples <= {samples[2:0], noise[0]};
            noise   <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        end else begin
            samples <= {samples[2:0], D};
        end
    end

    // ------------------------------------------------------------------------
    // Word-clock transfer, Q0 the oldest bit
    // ------------------------------------------------------------------------
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            word <= 4'd0;
        else
            word <= samples;
    end

    assign Q0 = word[3];
    assign Q1 = word[2];
    assign Q2 = word[1];
    assign Q3 = word[0];

endmodule

`default_nettype wire
