// ============================================================================
// core_datapath.v  Aligner, broadcaster, correlator and integration control
// ============================================================================
`default_nettype none

module core_datapath #(
    parameter BEAMS               = 72,
    parameter VECTOR_PERIOD       = 100,
    parameter CORRELATOR_CHANNELS = 1,
    parameter PERIOD_EIGHTHS      = 3375,
    parameter TIMER_MARGIN        = 125000,
    parameter DUMP_DELAY          = 256,
    parameter STARTUP_SETTLE      = 524288
) (
    input  wire        clk,
    input  wire        rst,

    output wire        beam_fifo_read,
    output wire [9:0]  beam_fifo_offset,
    input  wire [71:0] beam_fifo_data,
    output wire        beam_fifo_release,
    input  wire [9:0]  beam_fifo_level,
    input  wire        beam_fifo_flush,
    output wire        beam_fifo_hold,

    output wire        elem_a_fifo_read,
    output wire [9:0]  elem_a_fifo_offset,
    input  wire [71:0] elem_a_fifo_data,
    output wire        elem_a_fifo_release,
    input  wire [9:0]  elem_a_fifo_level,
    input  wire        elem_a_fifo_flush,
    output wire        elem_a_fifo_hold,

    output wire        elem_b_fifo_read,
    output wire [9:0]  elem_b_fifo_offset,
    input  wire [71:0] elem_b_fifo_data,
    output wire        elem_b_fifo_release,
    input  wire [9:0]  elem_b_fifo_level,
    input  wire        elem_b_fifo_flush,
    output wire        elem_b_fifo_hold,

    input  wire [2:0]  link_locked,

    input  wire        cfg_loop_enable,
    input  wire [31:0] cfg_length,
    input  wire [6:0]  cfg_reference_x,
    input  wire [6:0]  cfg_reference_y,
    input  wire [15:0] cfg_config_tag,
    input  wire [9:0]  cfg_solver_config,
    input  wire [15:0] cfg_weight_latency,
    input  wire        cfg_solve_enable,
    output wire        config_apply,

    output wire        bc_valid,
    output wire [6:0]  bc_beam,
    output wire [15:0] bc_sample,
    output wire [1:0]  bc_channel,
    output wire        bc_last,
    output wire        bc_first,
    output wire        bc_bank,

    input  wire        cor_dump_read,
    input  wire        cor_dump_polarization,
    input  wire [8:0]  cor_dump_address,
    input  wire        cor_dump_bank,
    output wire [63:0] cor_dump_data,
    output wire        cor_dump_valid,

    output wire        dump_start,
    output wire        dump_bank,
    output wire [31:0] dump_integration,
    output wire [31:0] dump_first_sample,
    output wire [31:0] dump_length,
    output wire [15:0] dump_status,
    output wire [15:0] dump_config_tag,
    output wire        dump_cut,
    input  wire        dump_busy,

    output wire        grid_anchored,
    output wire [31:0] last_integration,
    output wire        event_good,
    output wire        event_bad,
    output wire        event_abandoned,
    output wire [2:0]  event_drop_crc,
    output wire [2:0]  event_drop_other,
    output wire [2:0]  event_overflow,

    output wire        stream_write,
    output wire [65:0] stream_data,
    input  wire        stream_ready,
    input  wire        set_sent,
    input  wire [15:0] set_sent_tag,
    output wire        settled,
    output wire        event_solved
);

    // link FIFO port sharing
    wire         bc_read;
    wire [2:0]   bc_seq;
    wire [6:0]   bc_word;
    wire         beam_quiet;
    wire [2:0]   cor_read;
    wire [8:0]   cor_seq;
    wire [20:0]  cor_word;
    wire [2:0]   cor_grant;
    wire [215:0] port_data;

    // aligner events
    wire         event_valid;
    wire         event_ready;
    wire         event_release;
    wire [31:0]  event_sample;
    wire [8:0]   event_seq;
    wire [6:0]   event_flags;
    wire         event_second;
    wire [31:0]  event_second_sample;

    // dispatch of released samples
    wire         dispatch_bc_valid;
    wire         dispatch_cor_valid;
    wire         dispatch_bc_take;
    wire         dispatch_cor_take;
    wire         dispatch_use;
    wire         dispatch_first;
    wire         dispatch_bank;
    wire [8:0]   dispatch_seq;
    wire [6:0]   dispatch_reference_x;
    wire [6:0]   dispatch_reference_y;

    wire         bc_done;
    wire [1:0]   bc_bank_busy;
    wire         cor_done;
    wire [1:0]   cor_bank_busy;

    // correlation stream to the solver
    wire         stream_start;
    wire         stream_refresh;
    wire         stream_bank;
    wire [31:0]  stream_integration;
    wire [15:0]  stream_config_tag;
    wire [9:0]   stream_config;
    wire         stream_abort;
    wire         stream_busy;
    wire         stream_read;
    wire         stream_polarization;
    wire [8:0]   stream_address;
    wire         stream_read_bank;

    // correlator read port, shared with the dump formatter
    wire         bank_read;
    wire         bank_polarization;
    wire [8:0]   bank_address;
    wire         bank_select;
    wire         bank_valid;
    reg  [5:0]   stream_reads;
    wire         stream_owns;

    stream_aligner #(
        .BEAMS (BEAMS)
    ) aligner (
        .clk                 (clk),
        .rst                 (rst),
        .beam_fifo_read      (beam_fifo_read),
        .beam_fifo_offset    (beam_fifo_offset),
        .beam_fifo_data      (beam_fifo_data),
        .beam_fifo_release   (beam_fifo_release),
        .beam_fifo_level     (beam_fifo_level),
        .beam_fifo_flush     (beam_fifo_flush),
        .beam_fifo_hold      (beam_fifo_hold),
        .elem_a_fifo_read    (elem_a_fifo_read),
        .elem_a_fifo_offset  (elem_a_fifo_offset),
        .elem_a_fifo_data    (elem_a_fifo_data),
        .elem_a_fifo_release (elem_a_fifo_release),
        .elem_a_fifo_level   (elem_a_fifo_level),
        .elem_a_fifo_flush   (elem_a_fifo_flush),
        .elem_a_fifo_hold    (elem_a_fifo_hold),
        .elem_b_fifo_read    (elem_b_fifo_read),
        .elem_b_fifo_offset  (elem_b_fifo_offset),
        .elem_b_fifo_data    (elem_b_fifo_data),
        .elem_b_fifo_release (elem_b_fifo_release),
        .elem_b_fifo_level   (elem_b_fifo_level),
        .elem_b_fifo_flush   (elem_b_fifo_flush),
        .elem_b_fifo_hold    (elem_b_fifo_hold),
        .bc_read             (bc_read),
        .bc_seq              (bc_seq),
        .bc_word             (bc_word),
        .beam_quiet          (beam_quiet),
        .cor_read            (cor_read),
        .cor_seq             (cor_seq),
        .cor_word            (cor_word),
        .cor_grant           (cor_grant),
        .port_data           (port_data),
        .bc_done             (bc_done),
        .cor_done            (cor_done),
        .event_valid         (event_valid),
        .event_ready         (event_ready),
        .event_release       (event_release),
        .event_sample        (event_sample),
        .event_seq           (event_seq),
        .event_flags         (event_flags),
        .event_second        (event_second),
        .event_second_sample (event_second_sample),
        .drop_crc            (event_drop_crc),
        .drop_other          (event_drop_other),
        .overflow_seen       (event_overflow)
    );

    integration_control #(
        .BEAMS          (BEAMS),
        .PERIOD_EIGHTHS (PERIOD_EIGHTHS),
        .TIMER_MARGIN   (TIMER_MARGIN),
        .DUMP_DELAY     (DUMP_DELAY),
        .STARTUP_SETTLE (STARTUP_SETTLE)
    ) control (
        .clk                  (clk),
        .rst                  (rst),
        .event_valid          (event_valid),
        .event_ready          (event_ready),
        .event_release        (event_release),
        .event_sample         (event_sample),
        .event_seq            (event_seq),
        .event_flags          (event_flags),
        .event_second         (event_second),
        .event_second_sample  (event_second_sample),
        .link_locked          (link_locked),
        .cfg_loop_enable      (cfg_loop_enable),
        .cfg_length           (cfg_length),
        .cfg_reference_x      (cfg_reference_x),
        .cfg_reference_y      (cfg_reference_y),
        .cfg_config_tag       (cfg_config_tag),
        .cfg_solver_config    (cfg_solver_config),
        .cfg_weight_latency   (cfg_weight_latency),
        .cfg_solve_enable     (cfg_solve_enable),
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
        .bc_bank_busy         (bc_bank_busy),
        .cor_bank_busy        (cor_bank_busy),
        .bc_valid             (bc_valid),
        .bc_bank              (bc_bank),
        .dump_start           (dump_start),
        .dump_bank            (dump_bank),
        .dump_integration     (dump_integration),
        .dump_first_sample    (dump_first_sample),
        .dump_length          (dump_length),
        .dump_status          (dump_status),
        .dump_config_tag      (dump_config_tag),
        .dump_cut             (dump_cut),
        .dump_busy            (dump_busy),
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
        .stream_busy          (stream_busy),
        .set_sent             (set_sent),
        .set_sent_tag         (set_sent_tag),
        .settled              (settled),
        .event_solved         (event_solved)
    );

    solver_stream stream (
        .clk              (clk),
        .rst              (rst),
        .start            (stream_start),
        .refresh          (stream_refresh),
        .bank             (stream_bank),
        .integration      (stream_integration),
        .config_tag       (stream_config_tag),
        .solver_config    (stream_config),
        .abort            (stream_abort),
        .busy             (stream_busy),
        .cor_read         (stream_read),
        .cor_polarization (stream_polarization),
        .cor_address      (stream_address),
        .cor_bank         (stream_read_bank),
        .cor_data         (cor_dump_data),
        .cor_valid        (bank_valid & stream_owns),
        .stream_write     (stream_write),
        .stream_data      (stream_data),
        .stream_ready     (stream_ready)
    );

    // The stream and the dump never read in the same cycle, because a solved
    // set ends before its dump starts and a refresh set reads nothing. The
    // port follows each read, and read data goes to whichever side issued
    // it, tracked over the read latency.
    assign stream_owns = stream_reads != 6'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            stream_reads <= 6'd0;
        else
            stream_reads <= {stream_reads[4:0], stream_read};
    end

    assign bank_read         = stream_read | cor_dump_read;
    assign bank_polarization = stream_read ? stream_polarization : cor_dump_polarization;
    assign bank_address      = stream_read ? stream_address      : cor_dump_address;
    assign bank_select       = stream_read ? stream_read_bank    : cor_dump_bank;
    assign cor_dump_valid    = bank_valid & !stream_owns;

    vector_broadcast #(
        .BEAMS         (BEAMS),
        .VECTOR_PERIOD (VECTOR_PERIOD)
    ) broadcast (
        .clk            (clk),
        .rst            (rst),
        .dispatch_valid (dispatch_bc_valid),
        .dispatch_use   (dispatch_use),
        .dispatch_first (dispatch_first),
        .dispatch_bank  (dispatch_bank),
        .dispatch_seq   (dispatch_seq[2:0]),
        .dispatch_take  (dispatch_bc_take),
        .beam_read      (bc_read),
        .beam_seq       (bc_seq),
        .beam_word      (bc_word),
        .beam_quiet     (beam_quiet),
        .beam_data      (port_data[71:0]),
        .bc_valid       (bc_valid),
        .bc_beam        (bc_beam),
        .bc_sample      (bc_sample),
        .bc_channel     (bc_channel),
        .bc_last        (bc_last),
        .bc_first       (bc_first),
        .bc_bank        (bc_bank),
        .done           (bc_done),
        .bank_busy      (bc_bank_busy)
    );

    ref_correlator #(
        .CHANNELS_PER_CYCLE    (CORRELATOR_CHANNELS)
    ) correlator (
        .clk                   (clk),
        .rst                   (rst),
        .dispatch_valid        (dispatch_cor_valid),
        .dispatch_use          (dispatch_use),
        .dispatch_first        (dispatch_first),
        .dispatch_bank         (dispatch_bank),
        .dispatch_seq          (dispatch_seq),
        .dispatch_reference_x  (dispatch_reference_x),
        .dispatch_reference_y  (dispatch_reference_y),
        .dispatch_take         (dispatch_cor_take),
        .port_read             (cor_read),
        .port_seq              (cor_seq),
        .port_word             (cor_word),
        .port_grant            (cor_grant),
        .port_data             (port_data),
        .done                  (cor_done),
        .bank_busy             (cor_bank_busy),
        .cor_dump_read         (bank_read),
        .cor_dump_polarization (bank_polarization),
        .cor_dump_address      (bank_address),
        .cor_dump_bank         (bank_select),
        .cor_dump_data         (cor_dump_data),
        .cor_dump_valid        (bank_valid)
    );

endmodule

`default_nettype wire
