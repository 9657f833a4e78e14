// ============================================================================
// event_sync.v  Single-cycle event crossing by toggle
// ============================================================================
`default_nettype none

module event_sync (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_event,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_event
);

    reg src_toggle;

    always @(posedge src_clk or posedge src_rst) begin
        if (src_rst)
            src_toggle <= 1'b0;
        else if (src_event)
            src_toggle <= ~src_toggle;
    end

    wire toggle_synced;
    reg  toggle_seen;

    sync_bit sync_toggle (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (src_toggle),
        .q   (toggle_synced)
    );

    // A one-sided reset can leave the two toggles unequal, which shows up as
    // one spurious event. Receivers of these events only count or flag them.
    always @(posedge dst_clk or posedge dst_rst) begin
        if (dst_rst)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_synced;
    end

    assign dst_event = toggle_synced ^ toggle_seen;

endmodule

`default_nettype wire
