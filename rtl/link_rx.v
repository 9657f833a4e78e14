// ============================================================================
// link_rx.v  Four-lane LVDS link receiver with record FIFO
// ============================================================================
`default_nettype none

module link_rx #(
    parameter PAYLOAD_WORDS = 72,
    parameter FIFO_WORDS    = 512,
    parameter SCAN_DWELL    = 48
) (
    input  wire        rx_clk_pad,
    input  wire [3:0]  rx_data_pad,
    input  wire        rx_reset_request,
    output wire        rx_clk,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        fifo_read,
    input  wire [9:0]  fifo_offset,
    output wire [71:0] fifo_data,
    input  wire        fifo_release,
    output wire [9:0]  fifo_level,
    output wire        fifo_flush,
    input  wire        fifo_hold,
    output wire [3:0]  lane_locked,
    output reg         link_locked,
    output reg         link_active
);

    localparam [6:0] LAST_GROUP   = PAYLOAD_WORDS + 3;
    localparam       RECORD_WORDS = PAYLOAD_WORDS + 2;

    // ------------------------------------------------------------------------
    // Forwarded clock tree
    // ------------------------------------------------------------------------
    reg  eclk_stop;
    reg  divider_reset;
    wire eclk;

    ECLKSYNCB edge_clock_sync (
        .ECLKI (rx_clk_pad),
        .STOP  (eclk_stop),
        .ECLKO (eclk)
    );

    CLKDIVF #(
        .DIV     ("2.0")
    ) word_clock_divider (
        .CLKI    (eclk),
        .RST     (divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_clk)
    );

    // ------------------------------------------------------------------------
    // Clock activity and receive reset sequence
    // ------------------------------------------------------------------------
    // The sequence runs on the core clock because the word clock is the thing
    // being watched. Stop the edge clock, reset the divider and the IDDRX2F
    // cells, restart the edge clock, then release the receive domain once the
    // word clock is seen running.
    localparam [1:0] C_STOP    = 2'd0;
    localparam [1:0] C_RELEASE = 2'd1;
    localparam [1:0] C_START   = 2'd2;
    localparam [1:0] C_RUN     = 2'd3;

    wire       control_rst;
    wire       activity_synced;
    reg  [2:0] activity_count;
    reg        activity_previous;
    reg        activity_edge;
    reg  [1:0] control_state;
    reg  [7:0] control_timer;
    reg  [2:0] edge_count;
    reg        receive_hold;

    reset_sync control_reset_sync (
        .clk     (core_clk),
        .rst_in  (rx_reset_request),
        .rst_out (control_rst)
    );

    // divider_reset is released only while the edge clock is stopped.
    always @(posedge rx_clk or posedge divider_reset) begin
        if (divider_reset)
            activity_count <= 3'd0;
        else
            activity_count <= activity_count + 3'd1;
    end

    sync_bit activity_sync (
        .clk (core_clk),
        .rst (control_rst),
        .d   (activity_count[2]),
        .q   (activity_synced)
    );

    always @(posedge core_clk or posedge control_rst) begin
        if (control_rst) begin
            control_state     <= C_STOP;
            control_timer     <= 8'd0;
            edge_count        <= 3'd0;
            activity_previous <= 1'b0;
            activity_edge     <= 1'b0;
            eclk_stop         <= 1'b1;
            divider_reset     <= 1'b1;
            receive_hold      <= 1'b1;
            link_active       <= 1'b0;
        end else begin
            activity_previous <= activity_synced;
            activity_edge     <= activity_synced ^ activity_previous;
            control_timer     <= control_timer + 8'd1;

            case (control_state)
            C_STOP: begin
                if (control_timer == 8'd15) begin
                    divider_reset <= 1'b0;
                    control_timer <= 8'd0;
                    control_state <= C_RELEASE;
                end
            end

            C_RELEASE: begin
                if (control_timer == 8'd15) begin
                    eclk_stop     <= 1'b0;
                    control_timer <= 8'd0;
                    edge_count    <= 3'd0;
                    control_state <= C_START;
                end
            end

            C_START: begin
                if (activity_edge)
                    edge_count <= edge_count + 3'd1;
                if (edge_count == 3'd4) begin
                    receive_hold  <= 1'b0;
                    link_active   <= 1'b1;
                    control_timer <= 8'd0;
                    control_state <= C_RUN;
                end else if (control_timer == 8'd255) begin
                    eclk_stop     <= 1'b1;
                    divider_reset <= 1'b1;
                    control_timer <= 8'd0;
                    control_state <= C_STOP;
                end
            end

            default: begin
                if (activity_edge)
                    control_timer <= 8'd0;
                if (control_timer == 8'd63) begin
                    eclk_stop     <= 1'b1;
                    divider_reset <= 1'b1;
                    receive_hold  <= 1'b1;
                    link_active   <= 1'b0;
                    control_timer <= 8'd0;
                    control_state <= C_STOP;
                end
            end
            endcase
        end
    end

    wire rx_rst;

    reset_sync receive_reset_sync (
        .clk     (rx_clk),
        .rst_in  (receive_hold),
        .rst_out (rx_rst)
    );

    // ------------------------------------------------------------------------
    // Eye scan sequence, shared by the four lanes
    // ------------------------------------------------------------------------
    // Every tap is observed until all lanes have seen a clean run or 1,024
    // cycles have passed, which covers two time samples and so at least one
    // whole idle gap. Any lane without a good tap restarts the whole scan.
    // The state is one-hot and every wait lasts 16 cycles, so each decision
    // depends on a few registered flags only.
    //
    // The delay lines return to their centres by a load to tap 0 and steps
    // up, never by a move down or a move at tap 127. The vendor simulation
    // model of DELAYF takes each move in the direction latched at the move
    // before and ignores every move once a tap has reached 127.
    localparam K_LOAD    = 0;
    localparam K_SETTLE  = 1;
    localparam K_OBSERVE = 2;
    localparam K_RECORD  = 3;
    localparam K_CHECK   = 4;
    localparam K_RETURN  = 5;
    localparam K_DONE    = 6;

    reg  [6:0] scan_state;
    reg  [3:0] scan_timer;
    reg        scan_timer_end;
    reg  [9:0] scan_window;
    reg        scan_window_end;
    reg        scan_all_good;
    reg        scan_all_stopped;
    reg        scan_all_found;
    reg        scan_tap_top;
    reg  [6:0] scan_tap;
    reg        scan_loadn;
    reg        scan_restart;
    reg        scan_step;
    reg        scan_observe;
    reg        scan_record;
    reg        scan_return;
    reg        scan_done;
    wire [3:0] scan_good;
    wire [3:0] scan_found;
    wire [3:0] scan_stopped;

    wire scan_load_end    = scan_state[K_LOAD] && scan_timer_end;
    wire scan_settle_end  = scan_state[K_SETTLE] && scan_timer_end;
    wire scan_observe_end = scan_state[K_OBSERVE] && (scan_all_good || scan_window_end);
    wire scan_check_end   = scan_state[K_CHECK] && scan_timer_end;
    wire scan_return_end  = scan_state[K_RETURN] && scan_timer_end;
    wire scan_leave       = scan_load_end || scan_settle_end || scan_observe_end ||
                            scan_state[K_RECORD] || scan_check_end || scan_return_end;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            scan_state       <= 7'd1 << K_LOAD;
            scan_timer       <= 4'd0;
            scan_timer_end   <= 1'b0;
            scan_window      <= 10'd0;
            scan_window_end  <= 1'b0;
            scan_all_good    <= 1'b0;
            scan_all_stopped <= 1'b0;
            scan_all_found   <= 1'b0;
            scan_tap_top     <= 1'b0;
            scan_tap         <= 7'd0;
            scan_loadn       <= 1'b0;
            scan_restart     <= 1'b1;
            scan_step        <= 1'b0;
            scan_observe     <= 1'b0;
            scan_record      <= 1'b0;
            scan_return      <= 1'b0;
            scan_done        <= 1'b0;
        end else begin
            scan_timer       <= scan_leave ? 4'd0 : scan_timer + 4'd1;
            scan_timer_end   <= !scan_leave && (scan_timer == 4'd14);
            scan_window      <= scan_state[K_OBSERVE] ? scan_window + 10'd1 : 10'd0;
            scan_window_end  <= scan_window == 10'd1022;
            scan_all_good    <= &scan_good;
            scan_all_stopped <= &scan_stopped;
            scan_all_found   <= &scan_found;
            scan_tap_top     <= scan_tap == 7'd127;
            scan_step        <= 1'b0;
            scan_record      <= 1'b0;

            // Load tap 0, then scan or return
            if (scan_load_end) begin
                scan_loadn   <= 1'b1;
                scan_restart <= 1'b0;
                scan_return  <= !scan_restart;
                scan_state   <= scan_restart ? 7'd1 << K_SETTLE : 7'd1 << K_RETURN;
            end

            // Tap scan upwards from zero
            if (scan_settle_end) begin
                scan_observe <= 1'b1;
                scan_state   <= 7'd1 << K_OBSERVE;
            end

            if (scan_observe_end) begin
                scan_observe <= 1'b0;
                scan_record  <= 1'b1;
                scan_state   <= 7'd1 << K_RECORD;
            end

            if (scan_state[K_RECORD]) begin
                if (scan_tap_top) begin
                    scan_state <= 7'd1 << K_CHECK;
                end else begin
                    scan_step  <= 1'b1;
                    scan_tap   <= scan_tap + 7'd1;
                    scan_state <= 7'd1 << K_SETTLE;
                end
            end

            // Every lane found a run, or the scan starts again
            if (scan_check_end) begin
                scan_loadn   <= 1'b0;
                scan_restart <= !scan_all_found;
                scan_tap     <= 7'd0;
                scan_state   <= 7'd1 << K_LOAD;
            end

            // Step up until every delay line has stopped at its centre
            if (scan_return_end) begin
                if (scan_all_stopped) begin
                    scan_done  <= 1'b1;
                    scan_state <= 7'd1 << K_DONE;
                end else begin
                    scan_step  <= 1'b1;
                    scan_tap   <= scan_tap + 7'd1;
                    scan_state <= 7'd1 << K_RETURN;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    wire [3:0]  entry_valid;
    wire [7:0]  entry_kind;
    wire [63:0] entry_data;
    wire [3:0]  rx_lane_locked;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            lane_rx #(
                .PAYLOAD_WORDS (PAYLOAD_WORDS),
                .SCAN_DWELL    (SCAN_DWELL)
            ) receiver (
                .clk            (rx_clk),
                .eclk           (eclk),
                .rst            (rx_rst),
                .iddr_rst       (divider_reset),
                .data_pad       (rx_data_pad[lane]),
                .scan_loadn     (scan_loadn),
                .scan_restart   (scan_restart),
                .scan_step      (scan_step),
                .scan_observe   (scan_observe),
                .scan_record    (scan_record),
                .scan_return    (scan_return),
                .scan_done      (scan_done),
                .scan_tap       (scan_tap),
                .scan_good      (scan_good[lane]),
                .scan_found     (scan_found[lane]),
                .scan_stopped   (scan_stopped[lane]),
                .entry_valid    (entry_valid[lane]),
                .entry_kind     (entry_kind[2*lane +: 2]),
                .entry_data     (entry_data[16*lane +: 16]),
                .locked         (rx_lane_locked[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Deskew
    // ------------------------------------------------------------------------
    wire        write_rst;
    wire        group_valid;
    wire        group_start;
    wire [3:0]  group_flag;
    wire [63:0] group_data;

    lane_deskew deskew (
        .clk         (rx_clk),
        .rst         (write_rst),
        .entry_valid (entry_valid),
        .entry_kind  (entry_kind),
        .entry_data  (entry_data),
        .group_valid (group_valid),
        .group_start (group_start),
        .group_flag  (group_flag),
        .group_data  (group_data)
    );

    // ------------------------------------------------------------------------
    // Record writer
    // ------------------------------------------------------------------------
    wire        fifo_room;
    reg         recording;
    reg  [6:0]  group_index;
    reg         overflow_pending;
    reg  [15:0] sample_high;
    reg  [2:0]  lane_match;
    reg         high_seen;
    reg         low_seen;
    reg         high_equal;
    reg         sample_equal;
    reg         write_enable;
    reg         write_commit;
    reg  [6:0]  write_word;
    reg  [1:0]  write_tag;
    reg  [63:0] write_payload;

    wire lanes_equal  = &lane_match;
    wire sample_group = (group_index == 7'd2);
    wire status_group = (group_index == LAST_GROUP);

    always @(posedge rx_clk or posedge write_rst) begin
        if (write_rst) begin
            recording        <= 1'b0;
            group_index      <= 7'd0;
            overflow_pending <= 1'b0;
            write_enable     <= 1'b0;
            write_commit     <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            write_commit <= 1'b0;

            if (group_valid && group_start) begin
                group_index <= 7'd2;
                if (fifo_room)
                    recording <= 1'b1;
                else begin
                    recording        <= 1'b0;
                    overflow_pending <= 1'b1;
                end
            end else if (group_valid && recording) begin
                group_index  <= group_index + 7'd1;
                write_enable <= 1'b1;
                if (status_group) begin
                    recording        <= 1'b0;
                    overflow_pending <= 1'b0;
                    write_commit     <= 1'b1;
                end
            end
        end
    end

    // Record word fields, loaded with every group. The lane comparison is
    // registered and so lags its group by one cycle.
    always @(posedge rx_clk) begin
        lane_match  <= {group_data[63:48] == group_data[15:0],
                        group_data[47:32] == group_data[15:0],
                        group_data[31:16] == group_data[15:0]};
        high_seen   <= group_valid && group_start;
        low_seen    <= group_valid && !group_start && sample_group;

        if (group_valid && group_start)
            sample_high <= group_data[15:0];
        if (high_seen)
            high_equal <= lanes_equal;
        if (low_seen)
            sample_equal <= high_equal && lanes_equal;

        write_word <= group_index - 7'd2;

        if (sample_group)
            write_tag <= 2'b01;
        else if (status_group)
            write_tag <= 2'b10;
        else
            write_tag <= 2'b00;

        // A lane can drop lock only where a sync is due, never inside a
        // frame, so a recorded frame always had all four lanes locked. Status
        // bit 5 is therefore set and bit 7 (padded) is never set.
        if (status_group)
            write_payload[15:0] <= {8'd0, 1'b0, overflow_pending, 1'b1, sample_equal, group_flag};
        else
            write_payload[15:0] <= group_data[15:0];

        if (status_group)
            write_payload[31:16] <= 16'd0;
        else if (sample_group)
            write_payload[31:16] <= sample_high;
        else
            write_payload[31:16] <= group_data[31:16];

        if (status_group || sample_group)
            write_payload[63:32] <= 32'd0;
        else
            write_payload[63:32] <= group_data[63:32];
    end

    // ------------------------------------------------------------------------
    // Link FIFO
    // ------------------------------------------------------------------------
    link_fifo #(
        .RECORD_WORDS (RECORD_WORDS),
        .FIFO_WORDS   (FIFO_WORDS)
    ) fifo (
        .wr_clk     (rx_clk),
        .wr_rst_in  (rx_rst),
        .wr_rst     (write_rst),
        .wr_enable  (write_enable),
        .wr_word    (write_word),
        .wr_data    ({write_tag, 6'd0, write_payload}),
        .wr_commit  (write_commit),
        .wr_room    (fifo_room),
        .rd_clk     (core_clk),
        .rd_rst_in  (core_rst),
        .rd_read    (fifo_read),
        .rd_offset  (fifo_offset),
        .rd_data    (fifo_data),
        .rd_release (fifo_release),
        .rd_level   (fifo_level),
        .rd_flush   (fifo_flush),
        .rd_hold    (fifo_hold)
    );

    // ------------------------------------------------------------------------
    // Core-domain status
    // ------------------------------------------------------------------------
    sync_bit #(.WIDTH(4)) lock_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (rx_lane_locked),
        .q   (lane_locked)
    );

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            link_locked <= 1'b0;
        else
            link_locked <= &lane_locked;
    end

endmodule

`default_nettype wire
