// ============================================================================
// ODDRX1F.v  Behavioural model of the ECP5 ODDRX1F cell
// ============================================================================
`default_nettype none

// Both inputs are taken on the rising edge of SCLK. D0 is driven while SCLK
// is high and D1 while it is low, one SCLK cycle after capture.
// GSR is kept for the cell's parameter list only.
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule

`default_nettype wire
