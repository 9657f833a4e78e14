// ============================================================================
// loop_disable_tb.v  Loop disable pulses into integration control
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module loop_disable_tb;

    localparam LENGTH        = 8;
    localparam FIRST_SAMPLE  = 1000;
    localparam RESET_CYCLES  = 4;
    localparam DRAIN_CYCLES  = 200;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    integer pulse_start;
    integer pulse_length;
    integer spacing;
    integer hold;
    integer commit_cycle;
    integer samples;
    integer first_release;
    integer limit;

    initial begin
        if (!$value$plusargs("pulse=%d", pulse_start))
            pulse_start = -1;
        if (!$value$plusargs("length=%d", pulse_length))
            pulse_length = 1;
        if (!$value$plusargs("spacing=%d", spacing))
            spacing = 60;
        if (!$value$plusargs("hold=%d", hold))
            hold = 0;
        if (!$value$plusargs("commit=%d", commit_cycle))
            commit_cycle = -1;
        if (!$value$plusargs("samples=%d", samples))
            samples = 40;
        if (!$value$plusargs("first=%d", first_release))
            first_release = 40;
        if (!$value$plusargs("limit=%d", limit))
            limit = 100000;
    end

    // ------------------------------------------------------------------------
    // Clock, reset and stimulus registers
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #5 clk = ~clk;

    reg         event_valid  = 1'b0;
    reg  [31:0] event_sample = FIRST_SAMPLE;
    reg         loop_enable  = 1'b1;
    reg         loop_seen    = 1'b1;
    reg  [15:0] config_tag   = 16'd0;
    reg         commit_armed = 1'b0;

    integer cycle        = 0;
    integer released     = 0;
    integer next_release = 0;
    integer finish_cycle = -1;
    integer slot_held    = 0;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    wire        event_ready;
    wire        config_apply;
    wire        dispatch_bc_valid;
    wire        dispatch_cor_valid;
    wire        dispatch_use;
    wire        dispatch_first;
    wire        dispatch_bank;
    wire [8:0]  dispatch_seq;
    wire [6:0]  dispatch_reference_x;
    wire [6:0]  dispatch_reference_y;
    wire        dump_start;
    wire        dump_bank;
    wire [31:0] dump_integration;
    wire [31:0] dump_first_sample;
    wire [31:0] dump_length;
    wire [15:0] dump_status;
    wire [15:0] dump_config_tag;
    wire        dump_cut;
    wire        grid_anchored;
    wire [31:0] last_integration;
    wire        event_good;
    wire        event_bad;
    wire        event_abandoned;
    wire        stream_start;
    wire        stream_refresh;
    wire        stream_bank;
    wire [31:0] stream_integration;
    wire [15:0] stream_config_tag;
    wire [9:0]  stream_config;
    wire        stream_abort;
    wire        settled;
    wire        event_solved;

    // A busy broadcaster leaves the slot full for hold cycles
    wire dispatch_bc_take  = dispatch_bc_valid && slot_held >= hold;
    wire dispatch_cor_take = dispatch_cor_valid;

    // Grade-7 period and timer with a short dump delay and startup wait, so a
    // run stays within a few thousand cycles. Solving is enabled from reset,
    // as if a configuration had been committed, so an integration that should
    // have been abandoned shows as a solve.
    integration_control #(
        .PERIOD_EIGHTHS (2565),
        .TIMER_MARGIN   (95000),
        .DUMP_DELAY     (16),
        .STARTUP_SETTLE (16)
    ) dut (
        .clk                  (clk),
        .rst                  (rst),
        .event_valid          (event_valid),
        .event_ready          (event_ready),
        .event_release        (1'b1),
        .event_sample         (event_sample),
        .event_seq            (event_sample[8:0]),
        .event_flags          (7'd0),
        .event_second         (1'b0),
        .event_second_sample  (32'd0),
        .link_locked          (3'b111),
        .cfg_loop_enable      (loop_enable),
        .cfg_length           (LENGTH),
        .cfg_reference_x      (7'd0),
        .cfg_reference_y      (7'd1),
        .cfg_config_tag       (config_tag),
        .cfg_solver_config    (10'd0),
        .cfg_weight_latency   (16'd0),
        .cfg_solve_enable     (1'b1),
        .config_apply         (config_apply),
        .dispatch_bc_valid    (dispatch_bc_valid),
        .dispatch_cor_valid   (dispatch_cor_valid),
        .dispatch_bc_take     (dispatch_bc_take),
        .dispatch_cor_take    (dispatch_cor_take),
        .dispatch_use         (dispatch_use),
        .dispatch_first       (dispatch_first),
        .dispatch_bank        (dispatch_bank),
        .dispatch_seq         (dispatch_seq),
        .dispatch_reference_x (dispatch_reference_x),
        .dispatch_reference_y (dispatch_reference_y),
        .bc_bank_busy         (2'b00),
        .cor_bank_busy        (2'b00),
        .bc_valid             (1'b0),
        .bc_bank              (1'b0),
        .dump_start           (dump_start),
        .dump_bank            (dump_bank),
        .dump_integration     (dump_integration),
        .dump_first_sample    (dump_first_sample),
        .dump_length          (dump_length),
        .dump_status          (dump_status),
        .dump_config_tag      (dump_config_tag),
        .dump_cut             (dump_cut),
        .dump_busy            (1'b0),
        .grid_anchored        (grid_anchored),
        .last_integration     (last_integration),
        .event_good           (event_good),
        .event_bad            (event_bad),
        .event_abandoned      (event_abandoned),
        .stream_start         (stream_start),
        .stream_refresh       (stream_refresh),
        .stream_bank          (stream_bank),
        .stream_integration   (stream_integration),
        .stream_config_tag    (stream_config_tag),
        .stream_config        (stream_config),
        .stream_abort         (stream_abort),
        .stream_busy          (1'b0),
        .set_sent             (1'b0),
        .set_sent_tag         (16'd0),
        .settled              (settled),
        .event_solved         (event_solved)
    );

    // ------------------------------------------------------------------------
    // One clocked process
    // ------------------------------------------------------------------------
    // Every line is stamped with the number of the edge at which the device
    // samples the value. Outputs are read before the edge updates them, and
    // inputs are driven with nonblocking assignments for the next edge.
    always @(posedge clk) begin
        cycle = cycle + 1;

        if (cycle == RESET_CYCLES) begin
            rst          <= 1'b0;
            next_release  = first_release;
        end

        // Event log
        if (!rst) begin
            if (loop_enable != loop_seen)
                $display("LOOP %0d %0d", cycle, loop_enable);
            loop_seen = loop_enable;
            if (event_valid && event_ready)
                $display("RELEASE %0d %0d", cycle, event_sample);
            if (config_apply)
                $display("APPLY %0d %0d", cycle, config_tag);
            if (event_good)
                $display("GOOD %0d", cycle);
            if (event_bad)
                $display("BAD %0d", cycle);
            if (event_abandoned)
                $display("ABANDON %0d", cycle);
            if (dispatch_bc_valid && dispatch_bc_take)
                $display("TAKE %0d %0d %0d %0d", cycle, dispatch_seq, dispatch_use,
                         dispatch_first);
            if (dump_start)
                $display("DUMP %0d %0d %0d %0d %0d %0d", cycle, dump_integration,
                         dump_first_sample, dump_length, dump_status, dump_config_tag);
            if (stream_start)
                $display("STREAM %0d %0d %0d %0d", cycle, stream_refresh,
                         stream_integration, stream_config_tag);
        end

        // Loop enable for the next edge
        loop_enable <= !(cycle + 1 >= pulse_start && pulse_start >= 0 &&
                         cycle + 1 < pulse_start + pulse_length);

        // Register file: a commit takes effect at the next config_apply
        if (!rst) begin
            if (config_apply && commit_armed)
                config_tag <= (config_tag == 16'hFFFF) ? 16'd1 : config_tag + 16'd1;
            if (cycle == commit_cycle) begin
                commit_armed <= 1'b1;
                $display("COMMIT %0d", cycle);
            end else if (config_apply) begin
                commit_armed <= 1'b0;
            end
        end

        // Broadcaster
        if (dispatch_bc_valid && !dispatch_bc_take)
            slot_held <= slot_held + 1;
        else
            slot_held <= 0;

        // Releases at a fixed spacing
        if (!rst && event_valid && event_ready) begin
            event_valid  <= 1'b0;
            event_sample <= event_sample + 1;
            released      = released + 1;
            next_release  = cycle + spacing;
            if (released == samples)
                finish_cycle = cycle + DRAIN_CYCLES;
        end else if (!rst && !event_valid && released < samples &&
                     cycle + 1 >= next_release) begin
            event_valid <= 1'b1;
        end

        if (cycle == finish_cycle) begin
            $display("END %0d %0d", cycle, released);
            $finish(0);
        end
        if (cycle == limit) begin
            $display("TIMEOUT %0d %0d", cycle, released);
            $finish(0);
        end
    end

endmodule

`default_nettype wire
