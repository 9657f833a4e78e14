// ============================================================================
// weight_receiver.sv  Beamformer end of the weight link, bit level
// ============================================================================
`timescale 1ps / 1fs

module weight_receiver #(
    parameter int    PAYLOAD     = 94,
    parameter real   BIT_PS      = 1.0e6 / 560.0,
    parameter string LOG         = "weight_receiver.log",
    parameter bit    LOG_PAYLOAD = 1'b1
) (
    input  logic       weight_clk,
    input  logic [3:0] weight_data,
    output int         frame_count,
    output int         set_count,
    output int         error_count
);

    localparam int          FRAME_WORDS = PAYLOAD + 4;
    localparam int          LANE_PORTS  = PAYLOAD / 2;
    localparam int          PORTS       = 4 * LANE_PORTS;
    localparam int          BEAMS       = 72;
    localparam int          SET_FRAMES  = 4 * BEAMS;
    localparam logic [15:0] SYNC_WORD   = 16'h1ACF;
    localparam logic [15:0] IDLE_WORD   = 16'h5555;

    // A running link leaves fewer idle words than IDLE_LIMIT between
    // frames. A longer run is a link held in reset, which restarts with
    // RESTART_FRAMES keep-alive frames before its first weight frame.
    localparam int          IDLE_LIMIT     = 128;
    localparam int          RESTART_FRAMES = 64;

    localparam int HUNT  = 0;
    localparam int FRAME = 1;
    localparam int GAP   = 2;

    // ------------------------------------------------------------------------
    // Last frame, valid at frame_done
    // ------------------------------------------------------------------------
    event        frame_done;
    real         frame_start_ps;
    real         frame_end_ps;
    longint      frame_start_bit;
    int          frame_gap;
    logic [31:0] frame_number;
    logic [3:0]  frame_crc_good;
    bit          frame_good;
    bit          frame_keep_alive;
    int          frame_index;
    logic [31:0] frame_weight [PORTS];

    // ------------------------------------------------------------------------
    // Last set taken into use, valid at set_done
    // ------------------------------------------------------------------------
    event        set_done;
    real         set_start_ps;
    real         set_end_ps;
    logic [15:0] set_number;
    logic [31:0] set_weight [SET_FRAMES][PORTS];

    // ------------------------------------------------------------------------
    // Log
    // ------------------------------------------------------------------------
    int log_file = 0;

    initial begin
        frame_count = 0;
        set_count   = 0;
        error_count = 0;
        if (LOG != "") begin
            log_file = $fopen(LOG, "w");
            if (log_file == 0)
                $fatal(1, "weight_receiver: cannot open %0s", LOG);
        end
    end

    final
        if (log_file != 0)
            $fclose(log_file);

    function automatic void report_error(input string text);
        error_count++;
        if (log_file != 0)
            $fdisplay(log_file, "error %0.1f %0s", $realtime, text);
    endfunction

    function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] word);
        logic feedback;
        for (int position = 15; position >= 0; position--) begin
            feedback = crc[15] ^ word[position];
            crc      = {crc[14:0], 1'b0};
            if (feedback)
                crc = crc ^ 16'h1021;
        end
        return crc;
    endfunction

    // ------------------------------------------------------------------------
    // Forwarded clock and data transitions
    // ------------------------------------------------------------------------
    // Data may move only within 0.2 UI of a clock edge. Each bit is taken at
    // the next edge as the level that the lane held half a bit time earlier,
    // which needs no time step of its own. A clock stop drops lock on every
    // lane, so a truncated frame is never completed with the bits sent after
    // the restart.
    real        edge_ps      = -1.0;
    real        change_ps [4];
    logic [3:0] data_seen    = 4'd0;
    logic [3:0] data_before  = 4'd0;
    longint     bit_index    = 0;
    real        bit_edge_ps [16];

    initial
        for (int lane = 0; lane < 4; lane++)
            change_ps[lane] = -1.0;

    always @(weight_data) begin
        for (int lane = 0; lane < 4; lane++)
            if (weight_data[lane] !== data_seen[lane]) begin
                data_before[lane] = data_seen[lane];
                change_ps[lane]   = $realtime;
            end
        data_seen = weight_data;
    end

    // The data process may run before or after the clock process in the
    // same time step, and both orders give the same level
    function automatic logic [3:0] level_at(input real sample_ps);
        logic [3:0] value;
        for (int lane = 0; lane < 4; lane++)
            value[lane] = (change_ps[lane] > sample_ps) ? data_before[lane] : data_seen[lane];
        return value;
    endfunction

    // A simulator may also run this block once at time 0 with no edge
    logic clock_seen = 1'b0;

    always @(weight_clk) begin
        real now;
        real interval;
        bit  running;

        now     = $realtime;
        running = 1'b0;
        if (weight_clk !== clock_seen && !$isunknown(weight_clk)) begin
            if (edge_ps >= 0.0) begin
                interval = now - edge_ps;
                if (interval < 0.9 * BIT_PS || (interval > 1.1 * BIT_PS && interval < 1.5 * BIT_PS))
                    report_error($sformatf("clock edge %0.1f ps after the previous one", interval));
                running = interval < 1.5 * BIT_PS;
                if (!running)
                    drop_lock(edge_ps, now);
            end
            if (running)
                for (int lane = 0; lane < 4; lane++)
                    if (change_ps[lane] > edge_ps + 0.2 * BIT_PS &&
                        change_ps[lane] < now - 0.2 * BIT_PS)
                        report_error($sformatf("lane %0d moved %0.1f ps after a clock edge",
                                               lane, change_ps[lane] - edge_ps));
            if (running)
                take_bits(level_at(now - BIT_PS / 2.0), edge_ps);
            edge_ps = now;
        end
        clock_seen = weight_clk;
    end

    // ------------------------------------------------------------------------
    // Lane framing
    // ------------------------------------------------------------------------
    // Each lane hunts for the sync word at every bit offset, then parses one
    // frame and checks every word between frames on that boundary. Only the
    // exact idle and sync words are taken, so any other word is reported.
    int          state [4];
    logic [15:0] shift [4];
    int          bit_count [4];
    int          word_count [4];
    int          gap [4];
    logic [15:0] words [4][FRAME_WORDS];
    longint      lane_start_bit [4];
    real         lane_start_ps [4];
    int          lane_gap [4];

    bit          pending [4];
    longint      pending_start_bit [4];
    longint      pending_end_bit [4];
    real         pending_start_ps [4];
    int          pending_gap [4];
    logic [15:0] pending_words [4][FRAME_WORDS];

    initial
        for (int lane = 0; lane < 4; lane++) begin
            state[lane]   = HUNT;
            shift[lane]   = 16'd0;
            pending[lane] = 1'b0;
        end

    task automatic drop_lock(input real stopped_ps, input real restarted_ps);
        if (log_file != 0)
            $fdisplay(log_file, "stop %0.1f %0.1f", stopped_ps, restarted_ps);
        for (int lane = 0; lane < 4; lane++) begin
            state[lane]   = HUNT;
            shift[lane]   = 16'd0;
            pending[lane] = 1'b0;
        end
        discard(stopped_ps, "clock stopped");
    endtask

    task automatic start_frame(input int lane, input int idle_words);
        state[lane]          = FRAME;
        bit_count[lane]      = 0;
        word_count[lane]     = 1;
        words[lane][0]       = SYNC_WORD;
        lane_start_bit[lane] = bit_index - 15;
        lane_start_ps[lane]  = bit_edge_ps[int'((bit_index - 15) & 15)];
        lane_gap[lane]       = idle_words;
    endtask

    task automatic finish_lane(input int lane);
        if (pending[lane])
            report_error($sformatf("lane %0d ended a frame while another lane had none", lane));
        pending[lane]           = 1'b1;
        pending_start_bit[lane] = lane_start_bit[lane];
        pending_end_bit[lane]   = bit_index;
        pending_start_ps[lane]  = lane_start_ps[lane];
        pending_gap[lane]       = lane_gap[lane];
        for (int word = 0; word < FRAME_WORDS; word++)
            pending_words[lane][word] = words[lane][word];
        state[lane]     = GAP;
        bit_count[lane] = 0;
        gap[lane]       = 0;
    endtask

    task automatic take_bits(input logic [3:0] value, input real launched_ps);
        bit_edge_ps[int'(bit_index & 15)] = launched_ps;
        for (int lane = 0; lane < 4; lane++) begin
            shift[lane] = {shift[lane][14:0], value[lane] === 1'b1};
            case (state[lane])
            HUNT:
                if (shift[lane] == SYNC_WORD)
                    start_frame(lane, -1);
            FRAME: begin
                bit_count[lane]++;
                if (bit_count[lane] == 16) begin
                    bit_count[lane] = 0;
                    words[lane][word_count[lane]] = shift[lane];
                    word_count[lane]++;
                    if (word_count[lane] == FRAME_WORDS)
                        finish_lane(lane);
                end
            end
            default: begin
                bit_count[lane]++;
                if (bit_count[lane] == 16) begin
                    bit_count[lane] = 0;
                    if (shift[lane] == SYNC_WORD) begin
                        start_frame(lane, gap[lane]);
                    end else if (shift[lane] == IDLE_WORD) begin
                        gap[lane]++;
                    end else begin
                        report_error($sformatf("lane %0d word %04h between frames",
                                               lane, shift[lane]));
                        state[lane] = HUNT;
                    end
                end
            end
            endcase
        end

        if (pending[0] && pending[1] && pending[2] && pending[3]) begin
            combine(launched_ps + BIT_PS);
        end else begin
            for (int lane = 0; lane < 4; lane++)
                if (pending[lane] && bit_index - pending_end_bit[lane] > 64) begin
                    report_error($sformatf("lane %0d frame without the other lanes", lane));
                    pending[lane] = 1'b0;
                end
        end
        bit_index++;
    endtask

    // ------------------------------------------------------------------------
    // Frame record
    // ------------------------------------------------------------------------
    logic [31:0] lane_number [4];

    task automatic combine(input real end_ps);
        logic [15:0] crc;
        bit          agree;
        string       text;

        agree = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
            crc = 16'hFFFF;
            for (int word = 1; word <= PAYLOAD + 2; word++)
                crc = crc_word(crc, pending_words[lane][word]);
            frame_crc_good[lane] = crc == pending_words[lane][PAYLOAD + 3];
            lane_number[lane]    = {pending_words[lane][1], pending_words[lane][2]};
            if (lane_number[lane] != lane_number[0] ||
                pending_start_bit[lane] != pending_start_bit[0] ||
                pending_gap[lane] != pending_gap[0])
                agree = 1'b0;
            pending[lane] = 1'b0;
        end
        if (!agree)
            report_error($sformatf("lanes disagree, starts %0d %0d %0d %0d",
                                   pending_start_bit[0], pending_start_bit[1],
                                   pending_start_bit[2], pending_start_bit[3]));

        for (int port = 0; port < PORTS; port++)
            frame_weight[port] = {pending_words[port / LANE_PORTS][3 + 2 * (port % LANE_PORTS)],
                                  pending_words[port / LANE_PORTS][4 + 2 * (port % LANE_PORTS)]};

        frame_start_ps   = pending_start_ps[0];
        frame_end_ps     = end_ps;
        frame_start_bit  = pending_start_bit[0];
        frame_gap        = pending_gap[0];
        frame_number     = lane_number[0];
        frame_good       = agree && frame_crc_good == 4'hF;
        frame_keep_alive = frame_number[15:0] == 16'hFFFF;
        if (frame_number[15:8] < 8'd4 && frame_number[7:0] < 8'(BEAMS))
            frame_index = BEAMS * int'(frame_number[15:8]) + int'(frame_number[7:0]);
        else
            frame_index = -1;

        if (log_file != 0) begin
            text = $sformatf("frame %0.1f %0.1f %0d %0d %08h %08h %08h %08h %1h",
                             frame_start_ps, frame_end_ps, frame_start_bit, frame_gap,
                             lane_number[0], lane_number[1], lane_number[2], lane_number[3],
                             frame_crc_good);
            if (LOG_PAYLOAD)
                for (int port = 0; port < PORTS; port++)
                    text = {text, $sformatf(" %08h", frame_weight[port])};
            $fdisplay(log_file, "%0s", text);
        end

        check_restart();
        collect();
        frame_count++;
        -> frame_done;
    endtask

    // ------------------------------------------------------------------------
    // Restart after a long idle run
    // ------------------------------------------------------------------------
    bit restarting     = 1'b0;
    int restart_frames = 0;

    function automatic void check_restart();
        if (frame_gap >= IDLE_LIMIT) begin
            restarting     = frame_keep_alive;
            restart_frames = 0;
            if (!frame_keep_alive)
                report_error($sformatf("frame %08h first after %0d idle words, not a keep-alive frame",
                                       frame_number, frame_gap));
        end
        if (!restarting || !frame_good)
            return;
        if (!frame_keep_alive) begin
            report_error($sformatf("weight frame after %0d keep-alive frames of a restart", restart_frames));
            restarting = 1'b0;
        end else begin
            restart_frames++;
            if (restart_frames == RESTART_FRAMES)
                restarting = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Set acceptance
    // ------------------------------------------------------------------------
    // A set is taken into use when its 288 frames arrive in order with good
    // CRCs. A good keep-alive frame neither counts nor breaks a set, and any
    // bad frame discards the set being collected.
    bit          collecting = 1'b0;
    real         collect_start_ps;
    logic [15:0] collect_number;
    int          collect_next;
    logic [31:0] collect_weight [SET_FRAMES][PORTS];

    function automatic void discard(input real when_ps, input string reason);
        if (collecting && log_file != 0)
            $fdisplay(log_file, "discard %0.1f %0d %0d %0s", when_ps, collect_number,
                      collect_next, reason);
        collecting = 1'b0;
    endfunction

    task automatic collect();
        if (!frame_good) begin
            discard(frame_end_ps, "bad frame");
        end else if (!frame_keep_alive) begin
            if (frame_index == 0) begin
                discard(frame_end_ps, "restarted");
                collecting     = 1'b1;
                collect_number   = frame_number[31:16];
                collect_next     = 0;
                collect_start_ps = frame_start_ps;
            end
            if (collecting && frame_index == collect_next &&
                frame_number[31:16] == collect_number) begin
                for (int port = 0; port < PORTS; port++)
                    collect_weight[frame_index][port] = frame_weight[port];
                collect_next++;
                if (collect_next == SET_FRAMES) begin
                    for (int index = 0; index < SET_FRAMES; index++)
                        for (int port = 0; port < PORTS; port++)
                            set_weight[index][port] = collect_weight[index][port];
                    set_number   = collect_number;
                    set_start_ps = collect_start_ps;
                    set_end_ps   = frame_end_ps;
                    collecting = 1'b0;
                    if (log_file != 0)
                        $fdisplay(log_file, "set %0.1f %0d accepted", set_end_ps, set_number);
                    set_count++;
                    -> set_done;
                end
            end else begin
                discard(frame_end_ps, "out of order");
            end
        end
    endtask

endmodule
