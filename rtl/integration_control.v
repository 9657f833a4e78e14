// ============================================================================
// integration_control.v  Integration grid, validity, timer and dump record
// ============================================================================
`default_nettype none

module integration_control #(
    parameter BEAMS          = 72,
    parameter PERIOD_EIGHTHS = 3375,
    parameter TIMER_MARGIN   = 125000,
    parameter DUMP_DELAY     = 256,
    parameter STARTUP_SETTLE = 524288
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        event_valid,
    output wire        event_ready,
    input  wire        event_release,
    input  wire [31:0] event_sample,
    input  wire [8:0]  event_seq,
    input  wire [6:0]  event_flags,
    input  wire        event_second,
    input  wire [31:0] event_second_sample,

    input  wire [2:0]  link_locked,
    input  wire        cfg_loop_enable,
    input  wire [31:0] cfg_length,
    input  wire [6:0]  cfg_reference_x,
    input  wire [6:0]  cfg_reference_y,
    input  wire [15:0] cfg_config_tag,
    input  wire [9:0]  cfg_solver_config,
    input  wire [15:0] cfg_weight_latency,
    input  wire        cfg_solve_enable,
    output reg         config_apply,

    // dispatch slot towards broadcaster and correlator
    output reg         dispatch_bc_valid,
    output reg         dispatch_cor_valid,
    input  wire        dispatch_bc_take,
    input  wire        dispatch_cor_take,
    output reg         dispatch_use,
    output reg         dispatch_first,
    output reg         dispatch_bank,
    output reg  [8:0]  dispatch_seq,
    output reg  [6:0]  dispatch_reference_x,
    output reg  [6:0]  dispatch_reference_y,

    // activity in the banks
    input  wire [1:0]  bc_bank_busy,
    input  wire [1:0]  cor_bank_busy,
    input  wire        bc_valid,
    input  wire        bc_bank,

    output reg         dump_start,
    output reg         dump_bank,
    output reg  [31:0] dump_integration,
    output reg  [31:0] dump_first_sample,
    output reg  [31:0] dump_length,
    output reg  [15:0] dump_status,
    output reg  [15:0] dump_config_tag,
    output reg         dump_cut,
    input  wire        dump_busy,

    output reg         grid_anchored,
    output reg  [31:0] last_integration,
    output reg         event_good,
    output reg         event_bad,
    output reg         event_abandoned,

    // correlation stream and weight settling
    output reg         stream_start,
    output reg         stream_refresh,
    output reg         stream_bank,
    output reg  [31:0] stream_integration,
    output reg  [15:0] stream_config_tag,
    output reg  [9:0]  stream_config,
    output reg         stream_abort,
    input  wire        stream_busy,
    input  wire        set_sent,
    input  wire [15:0] set_sent_tag,
    output reg         settled,
    output reg         event_solved
);

    localparam [3:0] IDLE     = 4'd0;
    localparam [3:0] OFFSET   = 4'd1;
    localparam [3:0] COMPARE  = 4'd2;
    localparam [3:0] CHARGE   = 4'd3;
    localparam [3:0] DECIDE   = 4'd4;
    localparam [3:0] APPLY    = 4'd5;
    localparam [3:0] SETTLE   = 4'd6;
    localparam [3:0] START    = 4'd7;
    localparam [3:0] DISPATCH = 4'd8;

    localparam [6:0] FLAG_FEWER = 7'b0001000;
    localparam [6:0] FLAG_RESET = 7'b0100000;

    localparam [16:0] SETTLE_MARGIN = 17'd16;

    localparam [11:0] PERIOD  = PERIOD_EIGHTHS[11:0];
    localparam        MARGIN_WIDTH = $clog2(TIMER_MARGIN + 1);
    localparam [MARGIN_WIDTH-1:0] MARGIN = TIMER_MARGIN[MARGIN_WIDTH-1:0];
    localparam        DELAY_WIDTH = $clog2(DUMP_DELAY + 1);
    localparam [DELAY_WIDTH-1:0] DELAY = DUMP_DELAY;
    localparam [6:0]  LAST_BEAM = BEAMS - 1;

    reg  [3:0]  state;

    // open integration
    reg         bank;
    reg  [31:0] number;
    reg  [31:0] next_number;
    reg  [31:0] begin_sample;
    reg  [31:0] end_sample;
    reg  [31:0] length;
    reg  [6:0]  reference_x;
    reg  [6:0]  reference_y;
    reg  [15:0] config_tag;
    reg  [9:0]  solver_config;
    reg         open_settled;
    reg  [6:0]  flags;
    reg  [6:0]  next_flags;
    reg  [31:0] released;
    reg         reset_pending;

    // event under decision
    reg         is_release;
    reg  [31:0] sample;
    reg  [31:0] previous_sample;
    reg  [31:0] since_previous;
    reg         forward;
    reg         lasted;
    reg  [31:0] span_periods;
    reg  [8:0]  seq;
    reg  [6:0]  charge_flags;
    reg         second;
    reg  [31:0] second_sample;
    reg  [31:0] offset;
    reg  [31:0] after_end;
    reg         charge_open;
    reg         charge_next;
    reg         in_open;
    reg         in_next;
    reg         complete;
    reg         first;
    reg         use_sample;

    // timer
    reg  [11:0]             timer_phase;
    reg  [31:0]             timer_periods;
    reg  [MARGIN_WIDTH-1:0] timer_margin;
    reg                     timer_expired;

    // dump hand-off
    reg                     dump_pending;
    reg  [DELAY_WIDTH-1:0]  quiet_cycles;
    reg                     solve_pending;
    reg                     refresh_pending;
    reg                     closing;
    reg                     commit_seen;

    // settling after a set of the tag in force was sent
    reg  [15:0]             tag_seen;
    reg                     settle_wait;
    reg  [16:0]             settle_periods;
    reg  [11:0]             settle_phase;

    // A loop disable is held until it is acted on, because a short one can
    // begin and end while integration control waits in DISPATCH or decides
    // on an event. The sample under decision was released before it, so it
    // neither accumulates nor anchors.
    reg  loop_dropped;

    wire loop_live  = cfg_loop_enable && !loop_dropped;
    wire can_anchor = loop_live && &link_locked;
    wire give_up    = grid_anchored && (!loop_live || timer_expired);

    assign event_ready = state == IDLE && !give_up;

    wire [32:0] double_length = {length, 1'b0};

    wire [31:0] new_length = (cfg_length == 32'd0) ? 32'd1 : cfg_length;
    wire [6:0]  new_ref_x  = (cfg_reference_x > LAST_BEAM) ? LAST_BEAM : cfg_reference_x;
    wire [6:0]  new_ref_y  = (cfg_reference_y > LAST_BEAM) ? LAST_BEAM : cfg_reference_y;

    wire        slot_free  = !dispatch_bc_valid && !dispatch_cor_valid;
    wire [6:0]  close_flags = flags | (complete ? 7'd0 : FLAG_FEWER);
    wire        close_good  = close_flags == 7'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state                <= IDLE;
            grid_anchored        <= 1'b0;
            loop_dropped         <= 1'b0;
            bank                 <= 1'b0;
            number               <= 32'd0;
            next_number          <= 32'd0;
            begin_sample         <= 32'd0;
            end_sample           <= 32'd1;
            length               <= 32'd1;
            reference_x          <= 7'd0;
            reference_y          <= 7'd0;
            config_tag           <= 16'd0;
            solver_config        <= 10'd0;
            open_settled         <= 1'b0;
            flags                <= 7'd0;
            next_flags           <= 7'd0;
            released             <= 32'd0;
            reset_pending        <= 1'b1;
            is_release           <= 1'b0;
            sample               <= 32'd0;
            previous_sample      <= 32'd0;
            since_previous       <= 32'd0;
            forward              <= 1'b0;
            lasted               <= 1'b0;
            span_periods         <= 32'd0;
            seq                  <= 9'd0;
            charge_flags         <= 7'd0;
            second               <= 1'b0;
            second_sample        <= 32'd0;
            offset               <= 32'd0;
            after_end            <= 32'd0;
            charge_open          <= 1'b0;
            charge_next          <= 1'b0;
            in_open              <= 1'b0;
            in_next              <= 1'b0;
            complete             <= 1'b0;
            first                <= 1'b0;
            use_sample           <= 1'b0;
            config_apply         <= 1'b0;
            dispatch_bc_valid    <= 1'b0;
            dispatch_cor_valid   <= 1'b0;
            dispatch_use         <= 1'b0;
            dispatch_first       <= 1'b0;
            dispatch_bank        <= 1'b0;
            dispatch_seq         <= 9'd0;
            dispatch_reference_x <= 7'd0;
            dispatch_reference_y <= 7'd0;
            dump_start           <= 1'b0;
            dump_bank            <= 1'b0;
            dump_integration     <= 32'd0;
            dump_first_sample    <= 32'd0;
            dump_length          <= 32'd0;
            dump_status          <= 16'd0;
            dump_config_tag      <= 16'd0;
            dump_cut             <= 1'b0;
            dump_pending         <= 1'b0;
            quiet_cycles         <= {DELAY_WIDTH{1'b0}};
            solve_pending        <= 1'b0;
            refresh_pending      <= 1'b0;
            closing              <= 1'b0;
            commit_seen          <= 1'b0;
            stream_start         <= 1'b0;
            stream_refresh       <= 1'b0;
            stream_bank          <= 1'b0;
            stream_integration   <= 32'd0;
            stream_config_tag    <= 16'd0;
            stream_config        <= 10'd0;
            stream_abort         <= 1'b0;
            event_solved         <= 1'b0;
            last_integration     <= 32'd0;
            event_good           <= 1'b0;
            event_bad            <= 1'b0;
            event_abandoned      <= 1'b0;
        end else begin
            config_apply    <= 1'b0;
            dump_start      <= 1'b0;
            dump_cut        <= 1'b0;
            event_good      <= 1'b0;
            event_bad       <= 1'b0;
            event_abandoned <= 1'b0;
            stream_start    <= 1'b0;
            stream_abort    <= 1'b0;
            event_solved    <= 1'b0;

            if (!cfg_loop_enable)
                loop_dropped <= 1'b1;

            // T_min in whole sample periods
            if (length > 32'd16 + (length >> 9))
                span_periods <= length - (length >> 9) - 32'd16;
            else
                span_periods <= 32'd0;

            if (dispatch_bc_take)
                dispatch_bc_valid <= 1'b0;
            if (dispatch_cor_take)
                dispatch_cor_valid <= 1'b0;

            case (state)
                IDLE: begin
                    if (give_up) begin
                        grid_anchored   <= 1'b0;
                        loop_dropped    <= !cfg_loop_enable;
                        event_abandoned <= 1'b1;
                    end else if (!grid_anchored) begin
                        loop_dropped <= !cfg_loop_enable;
                    end

                    if (!give_up && event_valid) begin
                        is_release    <= event_release;
                        sample        <= event_sample;
                        seq           <= event_seq;
                        charge_flags  <= event_flags;
                        second        <= event_second;
                        second_sample <= event_second_sample;
                        state         <= OFFSET;
                    end
                end

                // Position of the sample number in the grid, modulo 2^32
                OFFSET: begin
                    offset         <= sample - begin_sample;
                    after_end      <= sample - end_sample;
                    since_previous <= sample - previous_sample;
                    state          <= COMPARE;
                end

                // A release before E accumulates, one from E to E + L - 1 is a
                // boundary. A charge marks the open integration from B to
                // E - 1 and the next one from E to E + L - 1.
                COMPARE: begin
                    in_open     <= after_end[31] && after_end[30:0] != 31'd0;
                    in_next     <= after_end < length;
                    charge_open <= offset < length;
                    charge_next <= offset >= length && {1'b0, offset} < double_length;
                    complete    <= released == length;
                    forward     <= since_previous[31:0] != 32'd0 && !since_previous[31];
                    lasted      <= timer_periods >= span_periods;
                    state       <= is_release ? DECIDE : CHARGE;
                end

                CHARGE: begin
                    if (grid_anchored && charge_open)
                        flags <= flags | charge_flags;
                    if (grid_anchored && charge_next)
                        next_flags <= next_flags | charge_flags;
                    if (second) begin
                        second <= 1'b0;
                        sample <= second_sample;
                        state  <= OFFSET;
                    end else begin
                        state  <= IDLE;
                    end
                end

                // A release must follow the previous one to accumulate, and
                // the integration must have lasted T_min to reach a boundary;
                // anything else abandons and anchors again.
                DECIDE: begin
                    previous_sample <= sample;
                    if (grid_anchored && loop_live && in_open && forward) begin
                        released   <= released + 32'd1;
                        use_sample <= 1'b1;
                        first      <= 1'b0;
                        state      <= DISPATCH;
                    end else if (grid_anchored && loop_live && in_next && lasted) begin
                        // Boundary: close, hand the record to the dump path, swap
                        dump_pending      <= 1'b1;
                        dump_bank         <= bank;
                        dump_integration  <= number;
                        dump_first_sample <= begin_sample;
                        dump_length       <= length;
                        dump_status       <= {8'd0, !open_settled, close_flags[6:1],
                                              close_good};
                        dump_config_tag   <= config_tag;
                        dump_cut          <= dump_busy;
                        solve_pending     <= close_good && open_settled;
                        stream_abort      <= stream_busy;
                        closing           <= 1'b1;
                        stream_bank       <= bank;
                        stream_integration <= number;
                        stream_config_tag <= config_tag;
                        stream_config     <= solver_config;
                        quiet_cycles      <= {DELAY_WIDTH{1'b0}};
                        last_integration  <= number;
                        event_good        <= close_good;
                        event_bad         <= !close_good;

                        bank         <= !bank;
                        begin_sample <= end_sample;
                        flags        <= next_flags;
                        next_flags   <= 7'd0;
                        config_apply <= 1'b1;
                        state        <= APPLY;
                    end else begin
                        if (grid_anchored) begin
                            grid_anchored   <= 1'b0;
                            event_abandoned <= 1'b1;
                        end
                        if (can_anchor) begin
                            begin_sample  <= sample;
                            closing       <= 1'b0;
                            flags         <= reset_pending ? FLAG_RESET : 7'd0;
                            next_flags    <= 7'd0;
                            reset_pending <= 1'b0;
                            config_apply  <= 1'b1;
                            state         <= APPLY;
                        end else begin
                            loop_dropped <= !cfg_loop_enable;
                            use_sample   <= 1'b0;
                            first        <= 1'b0;
                            state        <= DISPATCH;
                        end
                    end
                end

                // Active configuration changes the cycle after config_apply
                APPLY:
                    state <= SETTLE;

                // The integration closed where a commit takes effect was
                // formed with the old weights, so it is never solved.
                SETTLE: begin
                    commit_seen <= cfg_config_tag != config_tag;
                    if (closing && cfg_config_tag != config_tag) begin
                        dump_status[7] <= 1'b1;
                        solve_pending  <= 1'b0;
                    end
                    state <= START;
                end

                START: begin
                    grid_anchored <= 1'b1;
                    length        <= new_length;
                    end_sample    <= begin_sample + new_length;
                    reference_x   <= new_ref_x;
                    reference_y   <= new_ref_y;
                    config_tag    <= cfg_config_tag;
                    solver_config <= cfg_solver_config;
                    // The h table is the host's, so nothing is solved
                    // before the first commit after a core reset
                    open_settled  <= settled && !commit_seen && cfg_solve_enable;
                    if (cfg_config_tag != 16'd0 && (!settled || commit_seen))
                        refresh_pending <= 1'b1;
                    number        <= next_number;
                    next_number   <= next_number + 32'd1;
                    released      <= 32'd1;
                    use_sample    <= 1'b1;
                    first         <= 1'b1;
                    state         <= DISPATCH;
                end

                DISPATCH:
                    if (slot_free) begin
                        dispatch_bc_valid    <= 1'b1;
                        dispatch_cor_valid   <= 1'b1;
                        dispatch_use         <= use_sample;
                        dispatch_first       <= first;
                        dispatch_bank        <= bank;
                        dispatch_seq         <= seq;
                        dispatch_reference_x <= reference_x;
                        dispatch_reference_y <= reference_y;
                        state                <= IDLE;
                    end

                default: state <= IDLE;
            endcase

            // The dump waits until nothing in flight still writes the closed bank
            if (dump_pending) begin
                if (state == DECIDE || (bc_valid && bc_bank == dump_bank) ||
                    bc_bank_busy[dump_bank] || cor_bank_busy[dump_bank] ||
                    (!slot_free && dispatch_use && dispatch_bank == dump_bank))
                    quiet_cycles <= {DELAY_WIDTH{1'b0}};
                else if (quiet_cycles != DELAY)
                    quiet_cycles <= quiet_cycles + 1'b1;

                // The solver's stream reads the closed bank before the dump
                if (quiet_cycles == DELAY && !dump_busy && state != DECIDE &&
                    !stream_busy && !stream_start) begin
                    if (solve_pending) begin
                        stream_start   <= 1'b1;
                        stream_refresh <= 1'b0;
                        solve_pending  <= 1'b0;
                        event_solved   <= 1'b1;
                    end else begin
                        dump_start   <= 1'b1;
                        dump_pending <= 1'b0;
                    end
                end
            end else if (refresh_pending && !stream_busy && !stream_start &&
                         state == IDLE) begin
                stream_start       <= 1'b1;
                stream_refresh     <= 1'b1;
                stream_integration <= number;
                stream_config_tag  <= config_tag;
                stream_config      <= solver_config;
                refresh_pending    <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Settled flag: the set of the tag in force was sent, then the
    // beamformer's weight latency and 16 sample periods passed
    // ------------------------------------------------------------------------

    // No set goes out under tag 0, the tag after a core reset, so the
    // beamformer keeps the weights it has until the first commit. The
    // weights count as settled once every set of the configuration before
    // the reset can have left the solver and the corrector.
    localparam STARTUP_WIDTH = $clog2(STARTUP_SETTLE + 1);
    localparam [STARTUP_WIDTH-1:0] STARTUP_LAST = STARTUP_SETTLE;

    reg [STARTUP_WIDTH-1:0] startup_cycles;
    reg                     startup_done;
    reg                     periods_done;

    // The tag compares are registered, so the settled flag follows a commit
    // and a set report one cycle late. They left the register file's tag
    // and the settle decision on one path across the device.
    reg tag_changed;
    reg tag_zero;
    reg sent_in_force;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tag_seen      <= 16'd0;
            tag_changed   <= 1'b0;
            tag_zero      <= 1'b1;
            sent_in_force <= 1'b0;
        end else begin
            tag_seen      <= cfg_config_tag;
            tag_changed   <= cfg_config_tag != tag_seen;
            tag_zero      <= cfg_config_tag == 16'd0;
            sent_in_force <= set_sent && set_sent_tag == cfg_config_tag;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            settled        <= 1'b0;
            settle_wait    <= 1'b0;
            settle_periods <= 17'd0;
            periods_done   <= 1'b0;
            settle_phase   <= 12'd0;
            startup_cycles <= {STARTUP_WIDTH{1'b0}};
            startup_done   <= 1'b0;
        end else begin
            if (tag_changed) begin
                settled     <= 1'b0;
                settle_wait <= 1'b0;
            end else if (tag_zero) begin
                if (startup_done) begin
                    settled <= 1'b1;
                end else begin
                    startup_cycles <= startup_cycles + 1'b1;
                    startup_done   <= startup_cycles == STARTUP_LAST - 1'b1;
                end
            end else if (sent_in_force && !settled) begin
                settle_wait    <= 1'b1;
                settle_periods <= {1'b0, cfg_weight_latency} + SETTLE_MARGIN;
                periods_done   <= 1'b0;
                settle_phase   <= 12'd0;
            end else if (settle_wait) begin
                if (periods_done) begin
                    settled     <= 1'b1;
                    settle_wait <= 1'b0;
                end else if (settle_phase + 12'd8 >= PERIOD) begin
                    settle_phase   <= settle_phase + 12'd8 - PERIOD;
                    settle_periods <= settle_periods - 17'd1;
                    periods_done   <= settle_periods == 17'd1;
                end else begin
                    settle_phase <= settle_phase + 12'd8;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Timer: L sample periods of PERIOD_EIGHTHS / 8 cycles, then the margin
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            timer_phase   <= 12'd0;
            timer_periods <= 32'd0;
            timer_margin  <= {MARGIN_WIDTH{1'b0}};
            timer_expired <= 1'b0;
        end else if (state == START || !grid_anchored) begin
            timer_phase   <= 12'd0;
            timer_periods <= 32'd0;
            timer_margin  <= {MARGIN_WIDTH{1'b0}};
            timer_expired <= 1'b0;
        end else if (!timer_expired) begin
            if (timer_periods != length) begin
                if (timer_phase + 12'd8 >= PERIOD) begin
                    timer_phase   <= timer_phase + 12'd8 - PERIOD;
                    timer_periods <= timer_periods + 32'd1;
                end else begin
                    timer_phase <= timer_phase + 12'd8;
                end
            end else if (timer_margin != MARGIN) begin
                timer_margin <= timer_margin + 1'b1;
            end else begin
                timer_expired <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
