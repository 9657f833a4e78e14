// ============================================================================
// sync_bit.v  Two-flop synchronizer for level signals
// ============================================================================
`default_nettype none

module sync_bit #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 1'b0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] stable;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            meta   <= {WIDTH{RESET_VALUE}};
            stable <= {WIDTH{RESET_VALUE}};
        end else begin
            meta   <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule

`default_nettype wire
