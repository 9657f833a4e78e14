// ============================================================================
// stream_aligner.v  Link FIFO read ports, record release, alignment rules
// ============================================================================
`default_nettype none

module stream_aligner #(
    parameter BEAMS = 72
) (
    input  wire         clk,
    input  wire         rst,

    output wire         beam_fifo_read,
    output wire [9:0]   beam_fifo_offset,
    input  wire [71:0]  beam_fifo_data,
    output wire         beam_fifo_release,
    input  wire [9:0]   beam_fifo_level,
    input  wire         beam_fifo_flush,
    output wire         beam_fifo_hold,

    output wire         elem_a_fifo_read,
    output wire [9:0]   elem_a_fifo_offset,
    input  wire [71:0]  elem_a_fifo_data,
    output wire         elem_a_fifo_release,
    input  wire [9:0]   elem_a_fifo_level,
    input  wire         elem_a_fifo_flush,
    output wire         elem_a_fifo_hold,

    output wire         elem_b_fifo_read,
    output wire [9:0]   elem_b_fifo_offset,
    input  wire [71:0]  elem_b_fifo_data,
    output wire         elem_b_fifo_release,
    input  wire [9:0]   elem_b_fifo_level,
    input  wire         elem_b_fifo_flush,
    output wire         elem_b_fifo_hold,

    // reads for the broadcaster (beam link only) and the correlator
    input  wire         bc_read,
    input  wire [2:0]   bc_seq,
    input  wire [6:0]   bc_word,
    output wire         beam_quiet,
    input  wire [2:0]   cor_read,
    input  wire [8:0]   cor_seq,
    input  wire [20:0]  cor_word,
    output wire [2:0]   cor_grant,
    output wire [215:0] port_data,

    // consumers finished the oldest dispatched sample
    input  wire         bc_done,
    input  wire         cor_done,

    // releases and charges towards integration control
    output reg          event_valid,
    input  wire         event_ready,
    output reg          event_release,
    output reg  [31:0]  event_sample,
    output reg  [8:0]   event_seq,
    output reg  [6:0]   event_flags,
    output reg          event_second,
    output reg  [31:0]  event_second_sample,

    output reg  [2:0]   drop_crc,
    output reg  [2:0]   drop_other,
    output reg  [2:0]   overflow_seen
);

    localparam [9:0] BEAM_SIZE    = BEAMS + 2;
    localparam [9:0] ELEMENT_SIZE = 10'd96;

    // Cycles after a release or a flush before the level is believed again.
    // It covers the two output stages, the level register of the link FIFO,
    // the registered compares here and up to four further cycles of delay.
    localparam [2:0] GUARD = 3'd7;

    localparam [1:0] PEEK_IDLE   = 2'd0;
    localparam [1:0] PEEK_HEADER = 2'd1;
    localparam [1:0] PEEK_STATUS = 2'd2;
    localparam [1:0] PEEK_WAIT   = 2'd3;

    // Words held by a number of whole records, as a table of constants
    function [12:0] record_words;
        input [3:0] count;
        input [9:0] size;
        begin
            case (count)
                4'd0:    record_words = 13'd0;
                4'd1:    record_words = {3'd0, size};
                4'd2:    record_words = {2'd0, size, 1'b0};
                4'd3:    record_words = {2'd0, size, 1'b0} + {3'd0, size};
                4'd4:    record_words = {1'd0, size, 2'b0};
                4'd5:    record_words = {1'd0, size, 2'b0} + {3'd0, size};
                4'd6:    record_words = {1'd0, size, 2'b0} + {2'd0, size, 1'b0};
                4'd7:    record_words = {1'd0, size, 2'b0} + {2'd0, size, 1'b0} + {3'd0, size};
                4'd8:    record_words = {size, 3'b0};
                default: record_words = {size, 3'b0} + {3'd0, size};
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sample completion
    // ------------------------------------------------------------------------

    reg  [2:0] bc_finished;
    reg  [2:0] cor_finished;
    reg        sample_done;
    wire       both_finished = (bc_finished != 3'd0 || bc_done) &&
                               (cor_finished != 3'd0 || cor_done);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bc_finished  <= 3'd0;
            cor_finished <= 3'd0;
            sample_done  <= 1'b0;
        end else begin
            bc_finished  <= bc_finished  + {2'd0, bc_done}  - {2'd0, both_finished};
            cor_finished <= cor_finished + {2'd0, cor_done} - {2'd0, both_finished};
            sample_done  <= both_finished;
        end
    end

    // ------------------------------------------------------------------------
    // Engine strobes and per-link state
    // ------------------------------------------------------------------------

    reg  [2:0]   consume;
    reg          consume_sample;
    reg  [2:0]   expect_increment;
    reg  [2:0]   expect_load;
    reg  [2:0]   expect_load_next;
    reg  [2:0]   want_next;
    reg  [2:0]   taking;

    wire [2:0]   cur_valid;
    wire [2:0]   nxt_valid;
    wire [2:0]   expect_valid;
    wire [95:0]  cur_sample;
    wire [95:0]  nxt_sample;
    wire [95:0]  expected;
    wire [23:0]  cur_status;
    wire [23:0]  nxt_status;
    wire [2:0]   cur_tag_ok;
    wire [2:0]   nxt_tag_ok;
    wire [8:0]   look_seq_all;
    wire [2:0]   unread;
    wire [2:0]   taken_full;
    wire [2:0]   link_changed;

    wire [215:0] fifo_data_all  = {elem_b_fifo_data, elem_a_fifo_data, beam_fifo_data};
    wire [29:0]  fifo_level_all = {elem_b_fifo_level, elem_a_fifo_level, beam_fifo_level};
    wire [2:0]   fifo_flush_all = {elem_b_fifo_flush, elem_a_fifo_flush, beam_fifo_flush};
    wire [2:0]   fifo_hold_all;
    wire [2:0]   fifo_read_all;
    wire [29:0]  fifo_offset_all;
    wire [2:0]   fifo_release_all;

    assign beam_fifo_read      = fifo_read_all[0];
    assign elem_a_fifo_read    = fifo_read_all[1];
    assign elem_b_fifo_read    = fifo_read_all[2];
    assign beam_fifo_offset    = fifo_offset_all[9:0];
    assign elem_a_fifo_offset  = fifo_offset_all[19:10];
    assign elem_b_fifo_offset  = fifo_offset_all[29:20];
    assign beam_fifo_release   = fifo_release_all[0];
    assign elem_a_fifo_release = fifo_release_all[1];
    assign elem_b_fifo_release = fifo_release_all[2];
    assign beam_fifo_hold      = fifo_hold_all[0];
    assign elem_a_fifo_hold    = fifo_hold_all[1];
    assign elem_b_fifo_hold    = fifo_hold_all[2];

    genvar link;
    generate
        for (link = 0; link < 3; link = link + 1) begin : port
            localparam [9:0] SIZE = (link == 0) ? BEAM_SIZE : ELEMENT_SIZE;

            wire [9:0] level = fifo_level_all[10*link +: 10];
            wire       flush = fifo_flush_all[link];

            // Record bookkeeping
            //   head_seq  oldest record still in the FIFO
            //   look_seq  oldest record the rules have not decided on yet
            //   kind      per record between them, 1 when part of a sample
            reg  [2:0]  head_seq;
            reg  [2:0]  look_seq;
            reg  [7:0]  kind;
            reg  [2:0]  done_count;
            reg  [2:0]  guard;
            reg         quiet;
            reg         flush_previous;
            reg         hold;
            reg         held_full;

            wire [2:0]  held = look_seq - head_seq;

            // Peeks at header and status
            reg  [1:0]  peek_state;
            reg         peek_next;
            reg  [4:0]  peek_pipe;
            reg  [4:0]  peek_pipe_status;
            reg  [31:0] peek_sample;
            reg         peek_header_ok;

            reg         cur_v;
            reg  [31:0] cur_s;
            reg  [7:0]  cur_st;
            reg         cur_ok;
            reg         nxt_v;
            reg  [31:0] nxt_s;
            reg  [7:0]  nxt_st;
            reg         nxt_ok;
            reg  [31:0] expect_number;
            reg         expect_known;

            reg  [71:0] data_r;
            reg         read_r;
            reg  [9:0]  offset_r;
            reg         release_r;

            // Presence of records, from the level. The word counts and the
            // compares are registered. A release or the end of a flush sets
            // the guard, and a consume holds off peeks for two cycles, so a
            // stale compare is never used.
            reg  [12:0] cur_words;
            reg  [12:0] nxt_words;
            reg         cur_present;
            reg         nxt_present;
            reg         release_ready;
            reg  [1:0]  consumed;

            wire        head_is_sample = kind[head_seq];

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    cur_words     <= record_words(4'd1, SIZE);
                    nxt_words     <= record_words(4'd2, SIZE);
                    cur_present   <= 1'b0;
                    nxt_present   <= 1'b0;
                    release_ready <= 1'b0;
                    consumed      <= 2'd0;
                end else begin
                    cur_words     <= record_words({1'b0, held} + 4'd1, SIZE);
                    nxt_words     <= record_words({1'b0, held} + 4'd2, SIZE);
                    cur_present   <= {3'd0, level} >= cur_words;
                    nxt_present   <= {3'd0, level} >= nxt_words;
                    release_ready <= held != 3'd0 && level >= SIZE &&
                                     (!head_is_sample || done_count != 3'd0);
                    consumed      <= {consumed[0], consume[link]};
                end
            end

            wire        peek_allowed = guard == 3'd0 && consumed == 2'd0 &&
                                       !flush && !flush_previous;
            wire        release_due  = release_ready && guard == 3'd0;

            // Port arbitration: broadcaster, release, correlator, peeks
            wire        bc_request   = (link == 0) && bc_read;
            wire        cor_request  = cor_read[link];
            wire        peek_request = peek_state == PEEK_HEADER ||
                                       peek_state == PEEK_STATUS;
            wire        do_release   = release_due && !bc_request;
            wire        grant_cor    = cor_request && quiet && !bc_request && !do_release;
            wire        grant_peek   = peek_request && quiet && !bc_request &&
                                       !do_release && !cor_request;
            wire        read_now     = bc_request || grant_cor || grant_peek;

            wire [2:0]  read_seq  = bc_request  ? bc_seq :
                                    cor_request ? cor_seq[3*link +: 3] :
                                                  look_seq + {2'd0, peek_next};
            wire [6:0]  read_word = bc_request  ? bc_word :
                                    cor_request ? cor_word[7*link +: 7] :
                                    (peek_state == PEEK_STATUS) ? SIZE[6:0] - 7'd1 :
                                                                  7'd0;

            // Link FIFO port registers. A granted read is registered first and
            // its offset formed in the next cycle. No read is granted in the
            // cycle of a release, so the head does not move in between. The
            // release is delayed by the same stage, which keeps reads and
            // releases in order at the link FIFO.
            reg         request_read;
            reg  [2:0]  request_seq;
            reg  [6:0]  request_word;
            reg         request_release;

            wire [2:0]  read_position  = request_seq - head_seq;
            wire [12:0] position_words = record_words({1'b0, read_position}, SIZE);
            wire [9:0]  read_offset    = position_words[9:0] + {3'd0, request_word};
            wire        unused_position = &{1'b0, position_words[12:10]};

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    request_read    <= 1'b0;
                    request_seq     <= 3'd0;
                    request_word    <= 7'd0;
                    request_release <= 1'b0;
                    read_r          <= 1'b0;
                    offset_r        <= 10'd0;
                    release_r       <= 1'b0;
                end else begin
                    request_read    <= read_now;
                    request_seq     <= read_seq;
                    request_word    <= read_word;
                    request_release <= do_release;
                    read_r          <= request_read;
                    offset_r        <= read_offset;
                    release_r       <= request_release;
                end
            end

            always @(posedge clk)
                data_r <= fifo_data_all[72*link +: 72];

            // Release bookkeeping
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    head_seq       <= 3'd0;
                    look_seq       <= 3'd0;
                    kind           <= 8'd0;
                    done_count     <= 3'd0;
                    guard          <= 3'd0;
                    quiet          <= 1'b1;
                    flush_previous <= 1'b0;
                end else begin
                    quiet          <= !do_release;
                    flush_previous <= flush;

                    if (guard != 3'd0)
                        guard <= guard - 3'd1;

                    if (do_release) begin
                        head_seq <= head_seq + 3'd1;
                        guard    <= GUARD;
                    end

                    if (flush_previous && !flush)
                        guard <= GUARD;

                    done_count <= done_count + {2'd0, sample_done}
                                - {2'd0, do_release && head_is_sample};

                    if (consume[link]) begin
                        look_seq       <= look_seq + 3'd1;
                        kind[look_seq] <= consume_sample;
                    end
                end
            end

            // Hold towards the link FIFO. It covers a record from the cycle
            // in which the rules take it until its release has reached the
            // link FIFO, so a flush never removes a record that is still read.
            // The rules take only a current record and never during a flush,
            // so a current record outside a flush stands in for the take,
            // which keeps the decision off a path across the device.
            always @(posedge clk or posedge rst) begin
                if (rst)
                    hold <= 1'b0;
                else
                    hold <= held != 3'd0 || (cur_v && !flush) || consume[link] ||
                            request_release || release_r;
            end

            // Registered, since a rule step follows a take by four cycles
            always @(posedge clk or posedge rst) begin
                if (rst)
                    held_full <= 1'b0;
                else
                    held_full <= held == 3'd7;
            end

            // Header and status peeks
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    peek_state       <= PEEK_IDLE;
                    peek_next        <= 1'b0;
                    peek_pipe        <= 5'd0;
                    peek_pipe_status <= 5'd0;
                    peek_sample      <= 32'd0;
                    peek_header_ok   <= 1'b0;
                    cur_v            <= 1'b0;
                    cur_s            <= 32'd0;
                    cur_st           <= 8'd0;
                    cur_ok           <= 1'b0;
                    nxt_v            <= 1'b0;
                    nxt_s            <= 32'd0;
                    nxt_st           <= 8'd0;
                    nxt_ok           <= 1'b0;
                end else if (flush) begin
                    // Records not yet taken are about to be discarded
                    peek_state <= PEEK_IDLE;
                    peek_pipe  <= 5'd0;
                    cur_v      <= 1'b0;
                    nxt_v      <= 1'b0;
                end else begin
                    peek_pipe        <= {peek_pipe[3:0], grant_peek};
                    peek_pipe_status <= {peek_pipe_status[3:0], peek_state == PEEK_STATUS};

                    case (peek_state)
                        PEEK_IDLE:
                            if (!cur_v && cur_present && peek_allowed) begin
                                peek_next  <= 1'b0;
                                peek_state <= PEEK_HEADER;
                            end else if (cur_v && !nxt_v && want_next[link] && nxt_present &&
                                         peek_allowed) begin
                                peek_next  <= 1'b1;
                                peek_state <= PEEK_HEADER;
                            end
                        PEEK_HEADER:
                            if (grant_peek)
                                peek_state <= PEEK_STATUS;
                        PEEK_STATUS:
                            if (grant_peek)
                                peek_state <= PEEK_WAIT;
                        default: ;
                    endcase

                    if (peek_pipe[4] && !peek_pipe_status[4]) begin
                        peek_sample    <= data_r[31:0];
                        peek_header_ok <= data_r[71:70] == 2'b01;
                    end

                    // Consuming the oldest record moves the next one up
                    if (consume[link]) begin
                        cur_v  <= nxt_v;
                        cur_s  <= nxt_s;
                        cur_st <= nxt_st;
                        cur_ok <= nxt_ok;
                        nxt_v  <= 1'b0;
                        if (peek_state != PEEK_IDLE)
                            peek_next <= 1'b0;
                    end

                    if (peek_pipe[4] && peek_pipe_status[4]) begin
                        peek_state <= PEEK_IDLE;
                        if (peek_next && !consume[link]) begin
                            nxt_v  <= 1'b1;
                            nxt_s  <= peek_sample;
                            nxt_st <= data_r[7:0];
                            nxt_ok <= peek_header_ok && data_r[71:70] == 2'b10;
                        end else begin
                            cur_v  <= 1'b1;
                            cur_s  <= peek_sample;
                            cur_st <= data_r[7:0];
                            cur_ok <= peek_header_ok && data_r[71:70] == 2'b10;
                        end
                    end
                end
            end

            // Expected sample number
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    expect_number <= 32'd0;
                    expect_known  <= 1'b0;
                end else if (expect_load[link]) begin
                    expect_number <= cur_s;
                    expect_known  <= 1'b1;
                end else if (expect_load_next[link]) begin
                    expect_number <= cur_s + 32'd1;
                end else if (expect_increment[link]) begin
                    expect_number <= expect_number + 32'd1;
                end
            end

            assign fifo_read_all[link]          = read_r;
            assign fifo_offset_all[10*link +: 10] = offset_r;
            assign fifo_release_all[link]       = release_r;
            if (link == 0) begin : beam_port
                assign beam_quiet = quiet;
            end
            assign cor_grant[link]              = grant_cor;
            assign port_data[72*link +: 72]     = data_r;

            assign cur_valid[link]            = cur_v;
            assign nxt_valid[link]            = nxt_v;
            assign cur_sample[32*link +: 32]  = cur_s;
            assign nxt_sample[32*link +: 32]  = nxt_s;
            assign cur_status[8*link +: 8]    = cur_st;
            assign nxt_status[8*link +: 8]    = nxt_st;
            assign cur_tag_ok[link]           = cur_ok;
            assign nxt_tag_ok[link]           = nxt_ok;
            assign expected[32*link +: 32]    = expect_number;
            assign expect_valid[link]         = expect_known;
            assign look_seq_all[3*link +: 3]  = look_seq;
            assign unread[link]               = !cur_v && (cur_present || peek_state != PEEK_IDLE);
            assign taken_full[link]           = held_full;
            assign link_changed[link]         = flush || (peek_pipe[4] && peek_pipe_status[4]);
            assign fifo_hold_all[link]        = hold;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Record classification
    // ------------------------------------------------------------------------

    function status_good;
        input [7:0] status;
        input       tag_ok;
        begin
            status_good = tag_ok && status[3:0] == 4'hF && status[4] && status[5] &&
                          !status[6] && !status[7];
        end
    endfunction

    function [1:0] first_of;
        input [2:0] bits;
        begin
            first_of = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd0;
        end
    endfunction

    wire [31:0] sample0 = cur_sample[31:0];
    wire [31:0] sample1 = cur_sample[63:32];
    wire [31:0] sample2 = cur_sample[95:64];

    function ahead;
        input [31:0] diff;
        begin
            ahead = diff != 32'd0 && !diff[31];
        end
    endfunction

    function back;
        input [31:0] diff;
        begin
            back = diff[31] && diff[30:0] != 31'd0;
        end
    endfunction

    // Leads of more than LEAD_LIMIT either way. A distance of exactly 2^31
    // counts as a lead in both directions.
    localparam [3:0] LEAD_LIMIT = 4'd13;

    function far_ahead;
        input [31:0] diff;
        begin
            far_ahead = (!diff[31] && (diff[30:4] != 27'd0 || diff[3:0] > LEAD_LIMIT)) ||
                        (diff[31] && diff[30:0] == 31'd0);
        end
    endfunction

    function far_back;
        input [31:0] diff;
        begin
            far_back = diff[31] && (diff[30:4] != {27{1'b1}} || diff[3:0] < 4'd0 - LEAD_LIMIT);
        end
    endfunction

    // Behind the floor by 1 to LEAD_LIMIT, from the difference of the
    // expected numbers taken either way round
    function near_up;
        input [31:0] diff;
        input        past;
        begin
            near_up = diff[31:4] == 28'd0 &&
                      (past ? diff[3:0] <= LEAD_LIMIT - 4'd1
                            : diff[3:0] != 4'd0 && diff[3:0] <= LEAD_LIMIT);
        end
    endfunction

    function near_down;
        input [31:0] diff;
        input        past;
        begin
            near_down = (past && diff == 32'd0) ||
                        (diff[31:4] == {28{1'b1}} &&
                         diff[3:0] >= (past ? 4'd0 - (LEAD_LIMIT - 4'd1) : 4'd0 - LEAD_LIMIT));
        end
    endfunction

    function [2:0] first_bit;
        input [2:0] bits;
        begin
            first_bit = bits[0] ? 3'b001 : bits[1] ? 3'b010 : bits[2] ? 3'b100 : 3'b000;
        end
    endfunction

    // The classification is registered in two stages to keep the 32-bit
    // arithmetic out of the decision path: differences first, then the
    // compares. After every change of the peeked records or the expected
    // numbers the engine waits two cycles for it to catch up.
    reg  [31:0] diff01;
    reg  [31:0] diff02;
    reg  [31:0] diff12;
    reg  [95:0] step_diff;
    reg  [2:0]  next_good;
    reg  [2:0]  mismatch_raw;

    reg  [2:0] bad;
    reg  [2:0] bad_crc;
    reg  [2:0] bad_lanes;
    reg  [2:0] bad_over;
    reg  [2:0] mismatch;
    reg  [2:0] confirmed;
    reg        all_equal;
    reg  [2:0] equal_pair;
    reg  [1:0] settle;

    reg  [2:0] behind;
    reg  [2:0] passed;
    reg  [2:0] differs;
    reg  [2:0] trailing;
    reg  [2:0] leading;

    // Rule 5: differences of the expected numbers, and per victim i and
    // waiting link j whether i is behind j's floor by LEAD_LIMIT at most.
    // The floor is one past the expected number when j holds a record.
    reg  [31:0] expect01;
    reg  [31:0] expect02;
    reg  [31:0] expect12;
    reg  [5:0]  near_floor;
    reg  [5:0]  near_head;
    reg  [5:0]  lead_pair;
    reg  [95:0] jump_diff;
    reg  [2:0]  jump_back;

    // Rule 4 victim, from the compares in a third stage. Only a rule 4 drop
    // waits for it, one cycle longer than the other rules.
    reg  [1:0] drop_link;
    reg        drop_leading;
    reg  [2:0] drop_chosen;
    reg        drop_ready;
    reg  [2:0] run_full;
    // Rule 5 victim and, after a full run, its leader
    reg  [1:0] early_link;
    reg        early_leading;
    reg  [2:0] early_chosen;
    reg        early_ready;

    wire [2:0] oldest    = behind & ~passed;
    wire [2:0] candidate = first_bit(oldest != 3'd0 ? oldest :
                                     behind != 3'd0 ? behind : differs);
    wire       give_way  = (candidate & trailing & run_full) != 3'd0;

    integer i;
    integer j;
    always @(posedge clk) begin
        // Sample numbers modulo 2^32: a is behind b when b - a lies in
        // 1 .. 2^31-1
        diff01 <= sample1 - sample0;
        diff02 <= sample2 - sample0;
        diff12 <= sample2 - sample1;
        expect01 <= expected[63:32] - expected[31:0];
        expect02 <= expected[95:64] - expected[31:0];
        expect12 <= expected[95:64] - expected[63:32];
        for (j = 0; j < 3; j = j + 1) begin
            step_diff[32*j +: 32] <= nxt_sample[32*j +: 32] - cur_sample[32*j +: 32];
            next_good[j]          <= status_good(nxt_status[8*j +: 8], nxt_tag_ok[j]);
            mismatch_raw[j]       <= expect_valid[j] &&
                                     cur_sample[32*j +: 32] != expected[32*j +: 32];
            jump_diff[32*j +: 32] <= expected[32*j +: 32] - cur_sample[32*j +: 32];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bad       <= 3'd0;
            bad_crc   <= 3'd0;
            bad_lanes <= 3'd0;
            bad_over  <= 3'd0;
            mismatch  <= 3'd0;
            confirmed <= 3'd0;
            behind    <= 3'd0;
            passed    <= 3'd0;
            differs   <= 3'd0;
            trailing  <= 3'd0;
            leading   <= 3'd0;
            near_floor <= 6'd0;
            near_head  <= 6'd0;
            lead_pair  <= 6'd0;
            jump_back  <= 3'd0;
            all_equal <= 1'b0;
            equal_pair <= 3'd0;
        end else begin
            for (i = 0; i < 3; i = i + 1) begin
                bad[i]       <= !status_good(cur_status[8*i +: 8], cur_tag_ok[i]);
                bad_crc[i]   <= cur_status[8*i +: 4] != 4'hF;
                bad_lanes[i] <= !cur_status[8*i+4] || !cur_status[8*i+5] ||
                                cur_status[8*i+7] || !cur_tag_ok[i];
                bad_over[i]  <= cur_status[8*i+6];
                mismatch[i]  <= mismatch_raw[i];
                confirmed[i] <= next_good[i] && step_diff[32*i +: 32] == 32'd1;
            end
            all_equal <= diff01 == 32'd0 && diff02 == 32'd0;
            equal_pair <= {diff12 == 32'd0, diff02 == 32'd0, diff01 == 32'd0};
            behind    <= {back(diff02) | back(diff12),
                          ahead(diff12) | back(diff01),
                          ahead(diff01) | ahead(diff02)};
            passed    <= {ahead(diff02) | ahead(diff12),
                          ahead(diff01) | back(diff12),
                          back(diff01) | back(diff02)};
            // Differences of exactly 2^31 leave no record behind; the first
            // link that differs from another is then taken as behind.
            differs   <= {diff02 != 32'd0 || diff12 != 32'd0,
                          diff01 != 32'd0 || diff12 != 32'd0,
                          diff01 != 32'd0 || diff02 != 32'd0};
            trailing  <= {far_back(diff02) | far_back(diff12),
                          far_back(diff01) | far_ahead(diff12),
                          far_ahead(diff01) | far_ahead(diff02)};
            leading   <= {far_ahead(diff02) | far_ahead(diff12),
                          far_ahead(diff01) | far_back(diff12),
                          far_back(diff01) | far_back(diff02)};

            // Pairs as {victim, waiting link}: 01 02 10 12 20 21
            near_floor <= {near_down(expect12, cur_valid[1]), near_down(expect02, cur_valid[0]),
                           near_up(expect12, cur_valid[2]),   near_down(expect01, cur_valid[0]),
                           near_up(expect02, cur_valid[2]),   near_up(expect01, cur_valid[1])};
            // A jump back stands at its own number instead
            near_head  <= {near_down(diff12, 1'b0), near_down(diff02, 1'b0),
                           near_up(diff12, 1'b0),   near_down(diff01, 1'b0),
                           near_up(diff02, 1'b0),   near_up(diff01, 1'b0)};
            for (i = 0; i < 3; i = i + 1)
                jump_back[i] <= ahead(jump_diff[32*i +: 32]);
            // Pairs as {leader, victim}, in the same order
            lead_pair  <= {far_ahead(diff12), far_ahead(diff02),
                           far_back(diff12),  far_ahead(diff01),
                           far_back(diff02),  far_back(diff01)};
        end
    end

    // A link that has lost BEHIND_RUN records in a row as behind and is
    // still far behind cannot be stale, so the leader is dropped instead
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            drop_link    <= 2'd0;
            drop_leading <= 1'b0;
            drop_chosen  <= 3'd0;
            drop_ready   <= 1'b0;
        end else begin
            drop_link    <= first_of(give_way ? leading : candidate);
            drop_leading <= give_way;
            drop_chosen  <= candidate;
            drop_ready   <= settle == 2'd0;
        end
    end

    // A link waits when it holds no record, or when its oldest record is bad
    // or not numbered as expected. A current record behind a waiting link's
    // floor is dropped without waiting for that link, so a single bad frame
    // does not hold the other link FIFOs for another sample. A link whose
    // next complete record is still being peeked has no known floor, so
    // rule 5 waits for the peek.
    wire [2:0] waiting     = ~cur_valid | bad | mismatch;
    wire [2:0] current     = cur_valid & ~bad & ~mismatch;
    wire [2:0] back_jump   = cur_valid & ~bad & mismatch & jump_back;
    wire [5:0] near_either = {back_jump[1] ? near_head[5] : near_floor[5],
                              back_jump[0] ? near_head[4] : near_floor[4],
                              back_jump[2] ? near_head[3] : near_floor[3],
                              back_jump[0] ? near_head[2] : near_floor[2],
                              back_jump[2] ? near_head[1] : near_floor[1],
                              back_jump[1] ? near_head[0] : near_floor[0]};
    wire [2:0] victims     = current & {waiting[1] & near_either[5] | waiting[0] & near_either[4],
                                        waiting[2] & near_either[3] | waiting[0] & near_either[2],
                                        waiting[2] & near_either[1] | waiting[1] & near_either[0]};
    wire [2:0] victim      = first_bit(victims);
    wire [2:0] over_victim = current & {victim[1] & lead_pair[5] | victim[0] & lead_pair[4],
                                        victim[2] & lead_pair[3] | victim[0] & lead_pair[2],
                                        victim[2] & lead_pair[1] | victim[1] & lead_pair[0]};
    wire       early_give  = (victim & run_full) != 3'd0 && over_victim != 3'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            early_link    <= 2'd0;
            early_leading <= 1'b0;
            early_chosen  <= 3'd0;
            early_ready   <= 1'b0;
        end else begin
            early_link    <= first_of(early_give ? over_victim : victims);
            early_leading <= early_give;
            early_chosen  <= victim;
            early_ready   <= settle == 2'd0 && victims != 3'd0 && expect_valid == 3'b111 &&
                             unread == 3'd0;
        end
    end

    // A jump is confirmed at once by another link's jump to the same number,
    // whether that one is confirmed already or not
    reg  [2:0]  jumped;
    wire [2:0]  jump_now      = cur_valid & (mismatch | jumped);
    wire [2:0]  matched       = {equal_pair[1] & jump_now[0] | equal_pair[2] & jump_now[1],
                                 equal_pair[0] & jump_now[0] | equal_pair[2] & jump_now[2],
                                 equal_pair[0] & jump_now[1] | equal_pair[1] & jump_now[2]};
    wire [2:0]  bad_present   = bad & cur_valid;
    wire [1:0]  bad_link      = first_of(bad_present);
    wire [1:0]  believe_link  = first_of(~expect_valid);
    wire [1:0]  mismatch_link = first_of(mismatch);

    // Rule 2 plan for the first jump in link order. A jump that another
    // link's jump carries too is a step of both and needs no next record.
    reg  [1:0]  jump_link;
    reg         jump_confirm;
    reg         jump_reject;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            jump_link    <= 2'd0;
            jump_confirm <= 1'b0;
            jump_reject  <= 1'b0;
        end else begin
            jump_link    <= mismatch_link;
            jump_confirm <= matched[mismatch_link] ||
                            (nxt_valid[mismatch_link] && confirmed[mismatch_link]);
            jump_reject  <= !matched[mismatch_link] && nxt_valid[mismatch_link] &&
                            !confirmed[mismatch_link];
        end
    end

    // ------------------------------------------------------------------------
    // Rule engine: one rule step every four cycles, five for a drop under
    // rule 4 or 5
    // ------------------------------------------------------------------------

    localparam [3:0] ACT_NONE        = 4'd0;
    localparam [3:0] ACT_DROP_BAD    = 4'd1;
    localparam [3:0] ACT_BELIEVE     = 4'd2;
    localparam [3:0] ACT_CONFIRM     = 4'd3;
    localparam [3:0] ACT_UNCONFIRMED = 4'd4;
    localparam [3:0] ACT_RELEASE     = 4'd5;
    localparam [3:0] ACT_BEHIND      = 4'd6;

    // The decision is registered and carried out in the following cycle
    reg [3:0] decision;
    reg [1:0] decision_link;
    reg [2:0] decision_next;
    reg       decision_early;
    reg [3:0] action;
    reg [1:0] action_link;
    reg       action_leading;
    reg [2:0] action_chosen;

    always @* begin
        decision      = ACT_NONE;
        decision_link = 2'd0;
        decision_next = 3'd0;
        decision_early = 1'b0;

        // No record is taken while a link FIFO waits to flush, or while a
        // link has seven records taken and not yet freed, the most that its
        // 3-bit sequence numbers can tell apart. A bad record goes as soon
        // as it is seen, the other rules but rule 5 need a record on every
        // link.
        if (!event_valid && settle == 2'd0 && action == ACT_NONE &&
            fifo_flush_all == 3'd0 && taken_full == 3'd0) begin
            if (bad_present != 3'd0) begin
                decision      = ACT_DROP_BAD;
                decision_link = bad_link;
            end else if (&cur_valid) begin
                if (expect_valid != 3'b111) begin
                    decision      = ACT_BELIEVE;
                    decision_link = believe_link;
                end else if (mismatch != 3'd0) begin
                    // Rule 2 acts on the registered plan, one cycle after
                    // the compares have settled
                    decision_link = jump_link;
                    if (!drop_ready) begin
                        decision = ACT_NONE;
                    end else if (jump_confirm) begin
                        decision = ACT_CONFIRM;
                    end else if (jump_reject) begin
                        decision = ACT_UNCONFIRMED;
                    end else begin
                        decision_next[jump_link] = 1'b1;
                        if (early_ready) begin
                            decision       = ACT_BEHIND;
                            decision_link  = early_link;
                            decision_early = 1'b1;
                        end
                    end
                end else if (all_equal) begin
                    decision = ACT_RELEASE;
                end else if (drop_ready) begin
                    decision      = ACT_BEHIND;
                    decision_link = drop_link;
                end
            end else if (early_ready) begin
                decision       = ACT_BEHIND;
                decision_link  = early_link;
                decision_early = 1'b1;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            action         <= ACT_NONE;
            action_link    <= 2'd0;
            action_leading <= 1'b0;
            action_chosen  <= 3'd0;
            want_next      <= 3'd0;
        end else begin
            action         <= decision;
            action_link    <= decision_link;
            action_leading <= decision == ACT_BEHIND &&
                              (decision_early ? early_leading : drop_leading);
            action_chosen  <= decision_early ? early_chosen : drop_chosen;
            want_next      <= decision_next;
        end
    end

    // Records of each link dropped in a row as behind, up to BEHIND_RUN.
    // A leader dropped for a full run starts that run again, so a trailing
    // link keeps losing records and never fills with stale ones.
    localparam [3:0] BEHIND_RUN = 4'd10;

    integer m;
    always @(posedge clk or posedge rst) begin
        if (rst)
            jumped <= 3'd0;
        else
            for (m = 0; m < 3; m = m + 1)
                if (consume[m] || fifo_flush_all[m])
                    jumped[m] <= 1'b0;
                else if (action == ACT_CONFIRM && action_link == m[1:0])
                    jumped[m] <= 1'b1;
    end

    integer k;

    reg [11:0] behind_run;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            behind_run <= 12'd0;
            run_full   <= 3'd0;
        end else begin
            for (k = 0; k < 3; k = k + 1) begin
                if (action_leading && action_chosen[k]) begin
                    behind_run[4*k +: 4] <= 4'd0;
                    run_full[k]          <= 1'b0;
                end else if (consume[k]) begin
                    if (action != ACT_BEHIND || action_leading) begin
                        behind_run[4*k +: 4] <= 4'd0;
                        run_full[k]          <= 1'b0;
                    end else if (!run_full[k]) begin
                        behind_run[4*k +: 4] <= behind_run[4*k +: 4] + 4'd1;
                        run_full[k]          <= behind_run[4*k +: 4] == BEHIND_RUN - 4'd1;
                    end
                end
            end
        end
    end

    // Per-link strobes, decoded from the decision and registered with it
    reg [2:0] decision_onehot;
    always @* begin
        decision_onehot = 3'd0;
        decision_onehot[decision_link] = 1'b1;
    end

    always @* begin
        case (decision)
            ACT_DROP_BAD, ACT_UNCONFIRMED, ACT_BEHIND: taking = decision_onehot;
            ACT_RELEASE:                               taking = 3'b111;
            default:                                   taking = 3'd0;
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            consume          <= 3'd0;
            consume_sample   <= 1'b0;
            expect_increment <= 3'd0;
            expect_load      <= 3'd0;
            expect_load_next <= 3'd0;
        end else begin
            consume          <= taking;
            consume_sample   <= 1'b0;
            expect_increment <= 3'd0;
            expect_load      <= 3'd0;
            expect_load_next <= 3'd0;

            case (decision)
                // A record that is not believed moves the expected number on
                // by one. After discarded frames, and after a record dropped
                // as behind or leading, it follows the record's own header.
                ACT_DROP_BAD:
                    if (bad_over[decision_link])
                        expect_load_next <= decision_onehot;
                    else
                        expect_increment <= decision_onehot;
                ACT_UNCONFIRMED:
                    expect_increment <= decision_onehot;
                ACT_BEHIND:
                    expect_load_next <= decision_onehot;
                ACT_BELIEVE, ACT_CONFIRM:
                    expect_load <= decision_onehot;
                ACT_RELEASE: begin
                    consume_sample   <= 1'b1;
                    expect_increment <= 3'b111;
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Events and counters
    // ------------------------------------------------------------------------

    localparam [6:0] FLAG_CRC    = 7'b0000010;
    localparam [6:0] FLAG_LANES  = 7'b0000100;
    localparam [6:0] FLAG_OVER   = 7'b0010000;
    localparam [6:0] FLAG_BEHIND = 7'b1000000;

    wire [31:0] link_sample   = cur_sample[32*action_link +: 32];
    wire [31:0] link_expected = expected[32*action_link +: 32];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            event_valid         <= 1'b0;
            event_release       <= 1'b0;
            event_sample        <= 32'd0;
            event_seq           <= 9'd0;
            event_flags         <= 7'd0;
            event_second        <= 1'b0;
            event_second_sample <= 32'd0;
            drop_crc            <= 3'd0;
            drop_other          <= 3'd0;
            overflow_seen       <= 3'd0;
            settle              <= 2'd2;
        end else begin
            if (action != ACT_NONE || link_changed != 3'd0)
                settle <= 2'd2;
            else if (settle != 2'd0)
                settle <= settle - 2'd1;
            drop_crc      <= 3'd0;
            drop_other    <= 3'd0;
            overflow_seen <= 3'd0;

            if (event_valid && event_ready)
                event_valid <= 1'b0;

            case (action)
                ACT_DROP_BAD: begin
                    if (bad_crc[action_link])
                        drop_crc[action_link] <= 1'b1;
                    else
                        drop_other[action_link] <= 1'b1;
                    if (bad_over[action_link])
                        overflow_seen[action_link] <= 1'b1;

                    if (expect_valid[action_link] || bad_over[action_link]) begin
                        event_valid         <= 1'b1;
                        event_release       <= 1'b0;
                        event_flags         <= (bad_crc[action_link]   ? FLAG_CRC   : 7'd0) |
                                               (bad_lanes[action_link] ? FLAG_LANES : 7'd0) |
                                               (bad_over[action_link]  ? FLAG_OVER  : 7'd0);
                        event_sample        <= expect_valid[action_link] ? link_expected
                                                                         : link_sample;
                        event_second        <= expect_valid[action_link] &&
                                               bad_over[action_link];
                        event_second_sample <= link_sample;
                    end
                end

                ACT_UNCONFIRMED, ACT_BEHIND: begin
                    drop_other[action_link] <= 1'b1;
                    event_valid   <= 1'b1;
                    event_release <= 1'b0;
                    event_sample  <= (action == ACT_BEHIND) ? link_sample : link_expected;
                    event_flags   <= FLAG_BEHIND;
                    event_second  <= 1'b0;
                end

                ACT_RELEASE: begin
                    event_valid      <= 1'b1;
                    event_release    <= 1'b1;
                    event_sample     <= sample0;
                    event_seq        <= look_seq_all;
                    event_flags      <= 7'd0;
                    event_second     <= 1'b0;
                end

                default: ;
            endcase
        end
    end

endmodule

`default_nettype wire
