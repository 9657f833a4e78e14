// ============================================================================
// weight_link_tx.v  Weight link framer, frame buffer and output cells
// ============================================================================
`default_nettype none

module weight_link_tx #(
    parameter RESTART_FRAMES = 64
) (
    input  wire        tx_bit_clk,
    input  wire        tx_pll_locked,
    input  wire        tx_rst,
    output wire        tx_word_clk,

    input  wire        frame_clk,
    input  wire        frame_rst,
    input  wire        frame_write,
    input  wire [8:0]  frame_address,
    input  wire [31:0] frame_data,
    output wire [1:0]  frame_free,
    output wire        frame_ready,
    input  wire        frame_post,
    input  wire        frame_half,
    input  wire [31:0] frame_number,
    input  wire        frame_last,
    input  wire [15:0] frame_tag,

    input  wire        core_clk,
    input  wire        core_rst,
    output reg         set_sent,
    output reg  [15:0] set_sent_tag,

    output wire        weight_clk,
    output wire [3:0]  weight_data
);

    localparam [15:0] SYNC_WORD       = 16'h1ACF;
    localparam [15:0] IDLE_WORD       = 16'h5555;
    localparam [15:0] KEEP_ALIVE_LOW  = 16'hFFFF;
    localparam [6:0]  CRC_POSITION    = 7'd97;
    localparam [6:0]  KEEP_ALIVE_WAIT = 7'd117;

    // ------------------------------------------------------------------------
    // Edge clock and word clock
    // ------------------------------------------------------------------------
    wire edge_clk;

    ECLKSYNCB edge_sync (
        .ECLKI (tx_bit_clk),
        .STOP  (1'b0),
        .ECLKO (edge_clk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) word_divider (
        .CLKI    (edge_clk),
        .RST     (~tx_pll_locked),
        .ALIGNWD (1'b0),
        .CDIVX   (tx_word_clk)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // The buffer handshake is held in reset on both sides while either the
    // transmit or the SDRAM domain is in reset. The SDRAM side holds its
    // reset for five cycles, so frame_ready falls, two cycles late, while
    // the handshake still refuses posts. The sent report is held in reset
    // while either the transmit or the core domain is in reset.
    wire link_rst;

    // The transmit side of the handshake samples its own reset, through a
    // synchronizer, to mark a frame in flight as cut.
    /* verilator lint_off SYNCASYNCNET */
    wire buffer_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire frame_side_rst;
    wire report_rst;
    wire core_side_rst;

    reset_sync link_reset (
        .clk     (tx_word_clk),
        .rst_in  (tx_rst | ~tx_pll_locked),
        .rst_out (link_rst)
    );

    // The output cells are reset only while the PLL is unlocked. An
    // asynchronous reset of the clock cell would cut a clock pulse short,
    // so a domain reset changes the lanes at a word boundary instead and
    // the forwarded clock keeps running.
    wire serializer_rst;

    reset_sync serializer_reset (
        .clk     (tx_word_clk),
        .rst_in  (~tx_pll_locked),
        .rst_out (serializer_rst)
    );

    reset_sync buffer_reset (
        .clk     (tx_word_clk),
        .rst_in  (link_rst | frame_rst),
        .rst_out (buffer_rst)
    );

    reset_sync #(
        .STAGES (5)
    ) frame_side_reset (
        .clk     (frame_clk),
        .rst_in  (frame_rst | link_rst),
        .rst_out (frame_side_rst)
    );

    reset_sync report_reset (
        .clk     (tx_word_clk),
        .rst_in  (link_rst | core_rst),
        .rst_out (report_rst)
    );

    reset_sync core_side_reset (
        .clk     (core_clk),
        .rst_in  (core_rst | link_rst),
        .rst_out (core_side_rst)
    );

    // ------------------------------------------------------------------------
    // Frame buffer
    // ------------------------------------------------------------------------
    wire [15:0] buffer_q;
    wire [9:0]  buffer_read_address;

    weight_frame_buffer buffer (
        .write_clk     (frame_clk),
        .write_enable  (frame_write && frame_ready),
        .write_address (frame_address),
        .write_data    (frame_data),
        .read_clk      (tx_word_clk),
        .read_address  (buffer_read_address),
        .read_data     (buffer_q)
    );

    // ------------------------------------------------------------------------
    // Buffer handshake, SDRAM side
    // ------------------------------------------------------------------------
    reg  [1:0]  post_toggle;
    wire [1:0]  release_synced;
    reg  [31:0] held_number [0:1];
    reg  [15:0] held_tag [0:1];
    reg  [1:0]  held_last;
    reg  [1:0]  release_toggle;

    assign frame_free = {2{~frame_side_rst}} & ~(post_toggle ^ release_synced);

    wire post_accept = frame_post && frame_free[frame_half];

    sync_bit #(
        .WIDTH (2)
    ) release_sync (
        .clk (frame_clk),
        .rst (frame_side_rst),
        .d   (release_toggle),
        .q   (release_synced)
    );

    sync_bit ready_sync (
        .clk (frame_clk),
        .rst (frame_rst),
        .d   (~frame_side_rst),
        .q   (frame_ready)
    );

    always @(posedge frame_clk or posedge frame_side_rst) begin
        if (frame_side_rst)
            post_toggle <= 2'b00;
        else if (post_accept)
            post_toggle[frame_half] <= ~post_toggle[frame_half];
    end

    // Quasi-static fields, read by the framer only after the post toggle has
    // crossed
    always @(posedge frame_clk) begin
        if (post_accept) begin
            held_number[frame_half] <= frame_number;
            held_tag[frame_half]    <= frame_tag;
            held_last[frame_half]   <= frame_last;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer handshake, transmit side
    // ------------------------------------------------------------------------
    wire [1:0] post_synced;
    wire       cut_seen;
    reg        next_half;
    wire       release_frame;

    wire       frame_posted = post_synced[next_half] ^ release_toggle[next_half];

    sync_bit #(
        .WIDTH (2)
    ) post_sync (
        .clk (tx_word_clk),
        .rst (buffer_rst),
        .d   (post_toggle),
        .q   (post_synced)
    );

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) cut_sync (
        .clk (tx_word_clk),
        .rst (link_rst),
        .d   (buffer_rst),
        .q   (cut_seen)
    );

    always @(posedge tx_word_clk or posedge buffer_rst) begin
        if (buffer_rst) begin
            release_toggle <= 2'b00;
            next_half      <= 1'b0;
        end else if (release_frame) begin
            release_toggle[next_half] <= ~release_toggle[next_half];
            next_half                 <= ~next_half;
        end
    end

    // ------------------------------------------------------------------------
    // Framer
    // ------------------------------------------------------------------------
    // A word takes four word clock cycles, one nibble each. The next word is
    // planned in phase 1, assembled in phase 2 and loaded in phase 3.
    localparam [2:0] W_IDLE    = 3'd0;
    localparam [2:0] W_SYNC    = 3'd1;
    localparam [2:0] W_HIGH    = 3'd2;
    localparam [2:0] W_LOW     = 3'd3;
    localparam [2:0] W_PAYLOAD = 3'd4;
    localparam [2:0] W_CRC     = 3'd5;

    reg  [1:0]  phase;
    reg         in_frame;
    reg  [6:0]  position;
    reg         gap_done;
    reg  [6:0]  since_start;
    reg  [2:0]  plan;
    reg         plan_weight;
    reg         frame_weight;
    reg         frame_buffer_half;
    reg         frame_final;
    reg         frame_cut;
    reg  [31:0] number;
    reg  [15:0] frame_set_tag;
    reg  [15:0] last_set;
    reg  [6:0]  fetch_word;
    reg         crc_good;
    reg         report_armed;

    // The far end relocks on keep-alive frames after the clock restarts
    localparam RESTART_WIDTH = $clog2(RESTART_FRAMES + 1);
    reg  [RESTART_WIDTH-1:0] restart_count;
    wire                     restarted = restart_count == RESTART_FRAMES[RESTART_WIDTH-1:0];

    // Phase 3 events, registered in phase 2
    reg         boundary;
    reg         starts;
    reg         crc_begins;
    reg         frame_ends;

    wire plan_time   = phase == 2'd1;
    wire build_time  = phase == 2'd2;

    // A weight frame cut by a handshake reset is finished with its CRC
    // inverted, so the far end rejects it whatever the buffer then held.
    wire crc_spoiled = frame_weight && (frame_cut || cut_seen);

    assign release_frame = crc_begins && frame_weight && !crc_spoiled;

    // The word grid runs on through a link reset, so the far end keeps its
    // word alignment and sees idle words while the link is held
    always @(posedge tx_word_clk or posedge serializer_rst) begin
        if (serializer_rst) begin
            phase    <= 2'd0;
            boundary <= 1'b0;
        end else begin
            phase    <= phase + 2'd1;
            boundary <= build_time;
        end
    end

    always @(posedge tx_word_clk or posedge link_rst) begin
        if (link_rst) begin
            in_frame          <= 1'b0;
            position          <= 7'd0;
            gap_done          <= 1'b1;
            since_start       <= 7'd0;
            plan              <= W_IDLE;
            plan_weight       <= 1'b0;
            frame_weight      <= 1'b0;
            frame_buffer_half <= 1'b0;
            frame_final       <= 1'b0;
            frame_cut         <= 1'b0;
            number            <= 32'd0;
            frame_set_tag     <= 16'd0;
            last_set          <= 16'd0;
            fetch_word        <= 7'd0;
            crc_good          <= 1'b0;
            report_armed      <= 1'b0;
            restart_count     <= {RESTART_WIDTH{1'b0}};
            starts            <= 1'b0;
            crc_begins        <= 1'b0;
            frame_ends        <= 1'b0;
        end else begin
            starts     <= build_time && (plan == W_SYNC);
            crc_begins <= build_time && (plan == W_CRC);
            frame_ends <= build_time && in_frame && (plan == W_IDLE);

            // Next word
            if (plan_time) begin
                if (in_frame) begin
                    case (position)
                    7'd0:         plan <= W_HIGH;
                    7'd1:         plan <= W_LOW;
                    7'd96:        plan <= W_CRC;
                    CRC_POSITION: plan <= W_IDLE;
                    default:      plan <= W_PAYLOAD;
                    endcase
                end else if (gap_done && frame_posted && !cut_seen && restarted) begin
                    plan        <= W_SYNC;
                    plan_weight <= 1'b1;
                end else if (gap_done && since_start >= KEEP_ALIVE_WAIT) begin
                    plan        <= W_SYNC;
                    plan_weight <= 1'b0;
                end else begin
                    plan        <= W_IDLE;
                end
            end

            // Word counts
            if (boundary) begin
                if (plan == W_SYNC) begin
                    in_frame    <= 1'b1;
                    position    <= 7'd0;
                    since_start <= 7'd0;
                end else begin
                    if (since_start != 7'd127)
                        since_start <= since_start + 7'd1;
                    if (plan == W_IDLE) begin
                        in_frame <= 1'b0;
                        gap_done <= !in_frame;
                    end else begin
                        position <= position + 7'd1;
                    end
                end
            end

            if (starts && !plan_weight && !restarted)
                restart_count <= restart_count + 1'b1;

            // Frame fields, latched at the sync word
            if (starts) begin
                frame_weight      <= plan_weight;
                frame_buffer_half <= next_half;
                frame_final       <= plan_weight && held_last[next_half];
                frame_set_tag     <= held_tag[next_half];
                frame_cut         <= plan_weight && cut_seen;
                if (plan_weight) begin
                    number   <= held_number[next_half];
                    last_set <= held_number[next_half][31:16];
                end else begin
                    number   <= {last_set, KEEP_ALIVE_LOW};
                end
            end else if (cut_seen && in_frame && frame_weight) begin
                frame_cut <= 1'b1;
            end

            // Payload word k is fetched in word k + 1, two words ahead
            if (starts)
                fetch_word <= 7'd127;
            else if (boundary)
                fetch_word <= fetch_word + 7'd1;

            if (build_time && plan == W_CRC)
                crc_good <= !crc_spoiled;

            if (crc_begins)
                report_armed <= frame_final && crc_good && !crc_spoiled;
            else if (frame_ends)
                report_armed <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer read
    // ------------------------------------------------------------------------
    // One read per cycle, lane l in phase l, staged two cycles later. Every
    // stage then holds its word from phase 1 onwards when the next words are
    // assembled in phase 2.
    reg [15:0] stage [0:3];
    wire [1:0] stage_lane = phase - 2'd2;

    assign buffer_read_address = {frame_buffer_half, phase, fetch_word};

    always @(posedge tx_word_clk)
        stage[stage_lane] <= buffer_q;

    // ------------------------------------------------------------------------
    // Lane words and CRC
    // ------------------------------------------------------------------------
    // The CRC takes each word as it is loaded for sending, so it is complete
    // when the CRC word is assembled in the phase 2 of word 96.
    reg  [15:0] next_word [0:3];
    reg  [15:0] lane_word [0:3];
    reg  [15:0] lane_crc [0:3];
    wire [15:0] lane_crc_next [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            crc16 #(
                .WIDTH (16)
            ) crc_step (
                .crc_in  (lane_crc[lane]),
                .data    (next_word[lane]),
                .crc_out (lane_crc_next[lane])
            );

            // A link reset lets the word on the lanes finish, so a cut
            // frame ends at a word boundary
            always @(posedge tx_word_clk or posedge serializer_rst) begin
                if (serializer_rst)
                    lane_word[lane] <= IDLE_WORD;
                else if (boundary)
                    lane_word[lane] <= next_word[lane];
                else
                    lane_word[lane] <= {lane_word[lane][11:0], 4'd0};
            end

            always @(posedge tx_word_clk or posedge link_rst) begin
                if (link_rst) begin
                    next_word[lane] <= IDLE_WORD;
                    lane_crc[lane]  <= 16'hFFFF;
                end else begin
                    if (build_time) begin
                        case (plan)
                        W_SYNC:    next_word[lane] <= SYNC_WORD;
                        W_HIGH:    next_word[lane] <= number[31:16];
                        W_LOW:     next_word[lane] <= number[15:0];
                        W_PAYLOAD: next_word[lane] <= frame_weight ? stage[lane] : 16'd0;
                        W_CRC:     next_word[lane] <= lane_crc[lane] ^ {16{crc_spoiled}};
                        default:   next_word[lane] <= IDLE_WORD;
                        endcase
                    end

                    if (boundary) begin
                        if (plan == W_SYNC)
                            lane_crc[lane] <= 16'hFFFF;
                        else if (plan == W_HIGH || plan == W_LOW || plan == W_PAYLOAD)
                            lane_crc[lane] <= lane_crc_next[lane];
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output serializers
    // ------------------------------------------------------------------------
    // D0 leaves first. The forwarded clock is high in the first bit of every
    // pair, so its edges fall on the data transitions and every word starts
    // with a rising edge.
    wire [4:0] pad_out;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : serializer
            ODDRX2F ddr (
                .SCLK (tx_word_clk),
                .ECLK (edge_clk),
                .RST  (serializer_rst),
                .D0   (lane_word[lane][15]),
                .D1   (lane_word[lane][14]),
                .D2   (lane_word[lane][13]),
                .D3   (lane_word[lane][12]),
                .Q    (pad_out[lane])
            );
        end
    endgenerate

    ODDRX2F clock_ddr (
        .SCLK (tx_word_clk),
        .ECLK (edge_clk),
        .RST  (serializer_rst),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (pad_out[4])
    );

    assign weight_data = pad_out[3:0];
    assign weight_clk  = pad_out[4];

    // ------------------------------------------------------------------------
    // Set sent report
    // ------------------------------------------------------------------------
    // The serializer takes the last CRC nibble at the edge that ends the
    // frame and sends it within the next cycle. The toggle follows three
    // cycles after that edge.
    reg  [2:0]  report_delay;
    reg         sent_toggle;
    reg  [15:0] sent_tag_held;
    wire        sent_synced;
    reg         sent_seen;

    always @(posedge tx_word_clk or posedge report_rst) begin
        if (report_rst) begin
            report_delay  <= 3'd0;
            sent_toggle   <= 1'b0;
            sent_tag_held <= 16'd0;
        end else begin
            report_delay <= {report_delay[1:0], frame_ends && report_armed};
            if (report_delay[2]) begin
                sent_toggle   <= ~sent_toggle;
                sent_tag_held <= frame_set_tag;
            end
        end
    end

    sync_bit sent_sync (
        .clk (core_clk),
        .rst (core_side_rst),
        .d   (sent_toggle),
        .q   (sent_synced)
    );

    // sent_tag_held changes only with the toggle, and the next toggle is a
    // whole set later, so the tag is settled when the event is seen.
    always @(posedge core_clk or posedge core_side_rst) begin
        if (core_side_rst) begin
            sent_seen    <= 1'b0;
            set_sent     <= 1'b0;
            set_sent_tag <= 16'd0;
        end else begin
            sent_seen <= sent_synced;
            set_sent  <= sent_synced ^ sent_seen;
            if (sent_synced ^ sent_seen)
                set_sent_tag <= sent_tag_held;
        end
    end

endmodule

`default_nettype wire
