// ============================================================================
// CLKDIVF.v  Behavioural model of the ECP5 edge clock divider
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module CLKDIVF (CLKI, RST, ALIGNWD, CDIVX);

    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "DISABLED";
    /* verilator lint_on UNUSEDPARAM */
    parameter DIV = "2.0";

    input  wire CLKI;
    input  wire RST;
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD;
    /* verilator lint_on UNUSEDSIGNAL */
    output wire CDIVX;

    // Only the divide by two is modelled, and ALIGNWD is ignored. The output
    // rises with CLKI through a non-blocking update, so IDDRX2F sees the
    // edge-clock sample of the same instant before its word clock edge.
    reg divided;

    initial begin
        divided = 1'b0;
        if (DIV != "2.0")
            $display("CLKDIVF: only DIV \"2.0\" is modelled");
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST)
            divided <= 1'b0;
        else
            divided <= ~divided;
    end

    assign CDIVX = divided;

endmodule

`default_nettype wire
