// ============================================================================
// link_rx_tb.sv  Bit-level testbench of one link receiver
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module link_rx_tb;

    parameter int  PAYLOAD_WORDS = 72;
    parameter int  FIFO_WORDS    = 512;
    parameter int  SCAN_DWELL    = 16;
    parameter real PPM           = 300.0;
    parameter int  SEED          = 1;

    localparam int  RECORD_WORDS = PAYLOAD_WORDS + 2;
    localparam int  FRAME_WORDS  = PAYLOAD_WORDS + 4;
    localparam int  FULL_RECORDS = FIFO_WORDS / RECORD_WORDS;
    localparam int  SAMPLE_BITS  = 1890;
    localparam int  TICK_OFFSET  = 100;
    localparam int  FRAMES       = 1400;
    localparam real UI_NS        = 1000.0 / 560.0 / (1.0 + PPM * 1.0e-6);
    localparam real CORE_NS      = 8.0;
    localparam logic [15:0] SYNC = 16'h1ACF;
    localparam logic [15:0] IDLE = 16'h5555;
    localparam logic [31:0] FIRST_SAMPLE = 32'hFFFF_FF80;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic        fwd_clk = 1'b0;
    logic [3:0]  lane_pad = 4'd0;
    logic        rx_reset_request = 1'b1;
    wire         rx_clk;
    logic        core_clk = 1'b0;
    logic        core_rst = 1'b1;
    logic        fifo_read = 1'b0;
    logic [9:0]  fifo_offset = 10'd0;
    wire  [71:0] fifo_data;
    logic        fifo_release = 1'b0;
    wire  [9:0]  fifo_level;
    wire         fifo_flush;
    wire         fifo_hold;
    wire  [3:0]  lane_locked;
    wire         link_locked;
    wire         link_active;

    link_rx #(
        .PAYLOAD_WORDS (PAYLOAD_WORDS),
        .FIFO_WORDS    (FIFO_WORDS),
        .SCAN_DWELL    (SCAN_DWELL)
    ) dut (
        .rx_clk_pad       (fwd_clk),
        .rx_data_pad      (lane_pad),
        .rx_reset_request (rx_reset_request),
        .rx_clk           (rx_clk),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .fifo_read        (fifo_read),
        .fifo_offset      (fifo_offset),
        .fifo_data        (fifo_data),
        .fifo_release     (fifo_release),
        .fifo_level       (fifo_level),
        .fifo_flush       (fifo_flush),
        .fifo_hold        (fifo_hold),
        .lane_locked      (lane_locked),
        .link_locked      (link_locked),
        .link_active      (link_active)
    );

    always #(CORE_NS / 2.0) core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("%t FAIL %s", $realtime, what);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Frame content
    // ------------------------------------------------------------------------
    logic [15:0] frame_word [FRAMES][4][FRAME_WORDS];
    bit          sync_damaged [FRAMES][4];
    int          skew_bits  [4] = '{0, 32, 11, 5};
    real         phase_ui   [4] = '{0.0, 0.2, -0.2, 0.1};
    logic [31:0] random_state = 32'h1234_5678 ^ SEED;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] word);
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            if (crc[15] ^ word[bit_index])
                crc = {crc[14:0], 1'b0} ^ 16'h1021;
            else
                crc = {crc[14:0], 1'b0};
        end
        return crc;
    endfunction

    function automatic logic [15:0] frame_crc(input int frame, input int lane);
        logic [15:0] crc = 16'hFFFF;
        for (int i = 1; i <= PAYLOAD_WORDS + 2; i++)
            crc = crc_word(crc, frame_word[frame][lane][i]);
        return crc;
    endfunction

    function automatic void build_frame(input int frame);
        logic [31:0] sample = FIRST_SAMPLE + frame;
        logic [31:0] random;
        for (int lane = 0; lane < 4; lane++) begin
            frame_word[frame][lane][0] = SYNC;
            frame_word[frame][lane][1] = sample[31:16];
            frame_word[frame][lane][2] = sample[15:0];
            for (int k = 0; k < PAYLOAD_WORDS; k++) begin
                random = next_random();
                frame_word[frame][lane][3 + k] = random[15:0];
            end
            // Sync and idle patterns inside the payload stress the hunt
            if (frame % 7 == 3) begin
                frame_word[frame][lane][8] = SYNC;
                frame_word[frame][lane][9] = IDLE;
            end
            frame_word[frame][lane][PAYLOAD_WORDS + 3] = frame_crc(frame, lane);
        end
    endfunction

    // The ASCII string 12345678 as four words gives 0xA12B, the value that
    // CRC-16/CCITT-FALSE gives for those eight bytes.
    initial begin
        logic [15:0] crc = 16'hFFFF;
        crc = crc_word(crc, 16'h3132);
        crc = crc_word(crc, 16'h3334);
        crc = crc_word(crc, 16'h3536);
        crc = crc_word(crc, 16'h3738);
        check(crc == 16'hA12B, $sformatf("reference CRC %h", crc));
        for (int frame = 0; frame < FRAMES; frame++)
            build_frame(frame);
    end

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------
    // Word slots count 16-bit words on each lane from the lane's own first
    // bit. A frame starts at the first slot after its time sample tick.
    function automatic longint frame_start(input int frame);
        return (longint'(frame) * SAMPLE_BITS + TICK_OFFSET) / 16 + 1;
    endfunction

    function automatic int frame_of_slot(input longint slot);
        int frame = int'((slot * 16 - TICK_OFFSET) / SAMPLE_BITS);
        if (slot < frame_start(0))
            return -1;
        if (frame + 1 < FRAMES && frame_start(frame + 1) <= slot)
            frame++;
        while (frame > 0 && frame_start(frame) > slot)
            frame--;
        return frame;
    endfunction

    longint stuck_from [4] = '{0, 0, 0, 0};
    longint stuck_to   [4] = '{0, 0, 0, 0};

    function automatic logic [15:0] slot_word(input int lane, input longint slot);
        int frame;
        longint word_index;
        if (slot >= stuck_from[lane] && slot < stuck_to[lane])
            return 16'h0000;
        frame = frame_of_slot(slot);
        if (frame < 0 || frame >= FRAMES)
            return IDLE;
        word_index = slot - frame_start(frame);
        if (word_index >= FRAME_WORDS)
            return IDLE;
        return frame_word[frame][lane][word_index];
    endfunction

    function automatic logic lane_bit(input int lane, input longint bit_index);
        logic [15:0] word;
        if (bit_index < 0)
            return bit_index[0];
        word = slot_word(lane, bit_index / 16);
        return word[15 - int'(bit_index % 16)];
    endfunction

    // Events inside one unit interval, in time order
    int  event_lane   [5];
    real event_offset [5];

    initial begin
        int order [5] = '{2, 4, 0, 3, 1};
        for (int e = 0; e < 5; e++) begin
            event_lane[e]   = order[e];
            event_offset[e] = (order[e] == 4) ? 0.0 : phase_ui[order[e]] * UI_NS;
        end
    end

    logic   clock_stopped = 1'b0;
    longint sent_bits     = 0;
    int     current_frame = -1;

    initial begin : serializer
        real base = 50.0;
        real due;
        forever begin
            if (clock_stopped) begin
                wait (!clock_stopped);
                base = $realtime + 1.0 - sent_bits * UI_NS;
            end
            for (int e = 0; e < 5; e++) begin
                due = base + sent_bits * UI_NS + event_offset[e] + 0.5 * UI_NS;
                if (due > $realtime)
                    #(due - $realtime);
                if (event_lane[e] == 4)
                    fwd_clk = ~fwd_clk;
                else
                    lane_pad[event_lane[e]] = lane_bit(event_lane[e], sent_bits - skew_bits[event_lane[e]]);
            end
            sent_bits++;
            if (sent_bits % 16 == 0)
                current_frame = frame_of_slot(sent_bits / 16);
        end
    end

    // ------------------------------------------------------------------------
    // Expected records
    // ------------------------------------------------------------------------
    function automatic logic [15:0] sent_word(input int frame, input int lane, input int word_index);
        return slot_word(lane, frame_start(frame) + word_index);
    endfunction

    function automatic logic [71:0] expected_word(input int frame, input int offset, input bit overflow);
        logic [15:0] crc;
        logic [7:0]  status;
        if (offset == 0)
            return {2'b01, 38'd0, sent_word(frame, 0, 1), sent_word(frame, 0, 2)};
        if (offset <= PAYLOAD_WORDS)
            return {2'b00, 6'd0, sent_word(frame, 3, offset + 2), sent_word(frame, 2, offset + 2),
                    sent_word(frame, 1, offset + 2), sent_word(frame, 0, offset + 2)};
        status = {1'b0, overflow, 1'b1, 1'b1, 4'd0};
        for (int lane = 0; lane < 4; lane++) begin
            crc = 16'hFFFF;
            for (int i = 1; i <= PAYLOAD_WORDS + 2; i++)
                crc = crc_word(crc, sent_word(frame, lane, i));
            status[lane] = crc == sent_word(frame, lane, PAYLOAD_WORDS + 3);
            // A frame taken on a damaged sync word is reported as CRC-bad
            if (sync_damaged[frame][lane])
                status[lane] = 1'b0;
            if ({sent_word(frame, lane, 1), sent_word(frame, lane, 2)} !=
                {sent_word(frame, 0, 1), sent_word(frame, 0, 2)})
                status[4] = 1'b0;
        end
        return {2'b10, 62'd0, status};
    endfunction

    // ------------------------------------------------------------------------
    // Core-side reader
    // ------------------------------------------------------------------------
    // Words are read at scrambled offsets, so the offset path is exercised,
    // and the record is released after its last word has returned. Sequence
    // requests are set on the falling edge and taken on the rising edge.
    logic [71:0] record [RECORD_WORDS];
    logic [9:0]  pipe_offset [2];
    logic        pipe_valid  [2] = '{1'b0, 1'b0};
    logic        pipe_probe  [2] = '{1'b0, 1'b0};
    logic        pipe_deep   [2] = '{1'b0, 1'b0};
    int          returned = 0;
    int          issued   = 0;
    logic        reading  = 1'b0;
    logic        stall    = 1'b0;
    logic        probe    = 1'b0;
    logic        probe_request = 1'b0;
    logic        deep     = 1'b0;
    logic        deep_request = 1'b0;
    int          deep_issued   = 0;
    int          deep_returned = 0;
    logic [71:0] deep_header [FULL_RECORDS];
    int          core_reset_cycles = 0;
    int          records_checked = 0;
    int          last_frame      = -1;
    logic        excused         = 1'b1;
    logic        overflow_window = 1'b0;
    logic        overflow_seen   = 1'b0;
    int          crc_error_frame = -1;
    int          mismatch_frame  = -1;
    int          stuck_frame     = -1;
    bit          crc_error_seen  = 1'b0;
    bit          mismatch_seen   = 1'b0;
    bit          stuck_seen      = 1'b0;
    int          probes          = 0;
    int          first_after_stuck = -1;
    bit          level_bad       = 1'b0;
    int          pause_cycles    = 0;
    int          held_frame      = -1;
    bit          held_seen       = 1'b0;
    int          next_after_held = -1;
    int          sync_error_frame = -1;
    bit          sync_error_seen  = 1'b0;
    logic [7:0]  sync_error_status;
    int          good_after_sync_error = 0;
    int          relock_frame     = -1;
    int          first_after_relock = -1;

    function automatic int scrambled(input int k);
        return (k * 7) % RECORD_WORDS;
    endfunction

    function automatic void check_record();
        int   frame;
        bit   gap;
        bit   overflow;
        bit   match = 1'b1;
        logic [31:0] sample = record[0][31:0];
        frame = int'(sample - FIRST_SAMPLE);
        if (record[0][71:70] != 2'b01 || frame < 0 || frame >= FRAMES) begin
            check(1'b0, $sformatf("record head %h is not a sample word", record[0]));
            return;
        end
        gap = (last_frame >= 0) && (frame != last_frame + 1);
        check(frame > last_frame, $sformatf("frame %0d after frame %0d", frame, last_frame));
        check(!gap || excused, $sformatf("frames %0d to %0d missing", last_frame + 1, frame - 1));
        overflow = gap && overflow_window;
        for (int offset = 0; offset < RECORD_WORDS; offset++) begin
            if (record[offset] !== expected_word(frame, offset, overflow)) begin
                if (match)
                    $display("%t frame %0d word %0d: read %h, expected %h", $realtime, frame,
                             offset, record[offset], expected_word(frame, offset, overflow));
                match = 1'b0;
            end
        end
        check(match, $sformatf("record of frame %0d", frame));
        if (overflow) begin
            overflow_seen   = 1'b1;
            overflow_window = 1'b0;
        end
        crc_error_seen |= (frame == crc_error_frame);
        mismatch_seen  |= (frame == mismatch_frame);
        stuck_seen     |= (frame == stuck_frame);
        if (stuck_frame >= 0 && first_after_stuck < 0 && frame > stuck_frame)
            first_after_stuck = frame;
        if (frame == sync_error_frame) begin
            sync_error_seen   = 1'b1;
            sync_error_status = record[RECORD_WORDS - 1][7:0];
        end
        if (sync_error_frame >= 0 && frame > sync_error_frame && frame <= sync_error_frame + 3 &&
            match && record[RECORD_WORDS - 1][3:0] == 4'hF)
            good_after_sync_error++;
        if (relock_frame >= 0 && first_after_relock < 0 && frame > relock_frame)
            first_after_relock = frame;
        // Every record written after the receive reset must arrive
        if (held_seen && next_after_held < 0) begin
            next_after_held = frame;
            excused = 1'b0;
        end
        held_seen |= (frame == held_frame);
        last_frame = frame;
        records_checked++;
    endfunction

    always @(posedge core_clk) begin
        pipe_valid[1]  <= pipe_valid[0];
        pipe_offset[1] <= pipe_offset[0];
        pipe_probe[1]  <= pipe_probe[0];
        pipe_deep[1]   <= pipe_deep[0];
        pipe_valid[0]  <= fifo_read;
        pipe_offset[0] <= fifo_offset;
        pipe_probe[0]  <= probe;
        pipe_deep[0]   <= deep;

        if (pipe_valid[1] && pipe_probe[1]) begin
            check(fifo_data == 72'd0, $sformatf("first-cycle read returned %h", fifo_data));
        end else if (pipe_valid[1] && pipe_deep[1]) begin
            deep_header[pipe_offset[1] / RECORD_WORDS] <= fifo_data;
            deep_returned <= deep_returned + 1;
        end else if (pipe_valid[1] && reading) begin
            record[pipe_offset[1]] <= fifo_data;
            returned <= returned + 1;
        end
    end

    // Scans started again because a lane found no good tap. A receive reset
    // also raises the restart strobe, so those edges are not counted.
    int scans = 0;

    always @(posedge dut.scan_restart)
        if (!dut.rx_rst) begin
            scans++;
            $display("%t scan started again", $realtime);
        end

    always @(posedge dut.scan_done)
        $display("%t scan done", $realtime);

    // Lock watch over a sync error case
    bit lock_watch   = 1'b0;
    bit lock_dropped = 1'b0;

    always @(posedge core_clk)
        if (lock_watch && lane_locked != 4'hF && !lock_dropped) begin
            $display("%t lane_locked %b inside the watch", $realtime, lane_locked);
            lock_dropped <= 1'b1;
        end

    // Only whole records are ever visible
    always @(posedge core_clk)
        if (fifo_level % RECORD_WORDS != 0 || fifo_level > FIFO_WORDS) begin
            if (!level_bad)
                $display("%t fifo_level %0d is not a whole number of records", $realtime, fifo_level);
            level_bad <= 1'b1;
        end

    // The reader holds a record from the cycle it starts reading it until
    // its release, and takes no new one while a flush is pending.
    assign fifo_hold = reading | fifo_release;

    logic flush_previous = 1'b0;
    always @(posedge core_clk)
        flush_previous <= fifo_flush;
    wire flush_ending = flush_previous && !fifo_flush;

    int flush_cycles = 0;
    always @(posedge core_clk)
        if (fifo_flush)
            flush_cycles <= flush_cycles + 1;

    // The write side stays in reset for the whole of a pending flush
    bit flush_write_bad = 1'b0;
    always @(posedge core_clk)
        if (fifo_flush && dut.write_rst !== 1'b1 && !flush_write_bad) begin
            flush_write_bad <= 1'b1;
            check(1'b0, "write side out of reset while a flush is pending");
        end

    // A read and a release in the first cycle after a reset or a flush ends.
    // Both must be refused, so the data returns zero and no record is freed.
    task automatic issue_probe();
        check(fifo_level == 10'd0, "fifo_level zero in the first cycle after a reset or flush");
        fifo_read    <= 1'b1;
        fifo_offset  <= 10'd0;
        fifo_release <= 1'b1;
        probe        <= 1'b1;
        probes++;
    endtask

    always @(posedge core_clk) begin
        fifo_release <= 1'b0;
        fifo_read    <= 1'b0;
        probe        <= 1'b0;
        deep         <= 1'b0;

        if (core_reset_cycles > 0) begin
            core_reset_cycles <= core_reset_cycles - 1;
            reading <= 1'b0;
            if (core_reset_cycles == 1) begin
                core_rst <= 1'b0;
                issue_probe();
            end else begin
                core_rst <= 1'b1;
            end
        end else if (probe_request || flush_ending) begin
            check(!(flush_ending && reading), "flush ended while the reader held a record");
            probe_request <= 1'b0;
            reading       <= 1'b0;
            issue_probe();
        end else if (reading && fifo_level < RECORD_WORDS) begin
            check(1'b0, "record taken away under the reader");
            reading <= 1'b0;
        end else if (reading) begin
            if (issued == RECORD_WORDS / 2 && pause_cycles > 0) begin
                pause_cycles <= pause_cycles - 1;
            end else if (issued < RECORD_WORDS) begin
                fifo_read   <= 1'b1;
                fifo_offset <= 10'(scrambled(issued));
                issued      <= issued + 1;
            end else if (returned == RECORD_WORDS) begin
                check_record();
                fifo_release <= 1'b1;
                reading      <= 1'b0;
            end
        end else if (deep_request) begin
            if (deep_issued < FULL_RECORDS) begin
                fifo_read   <= 1'b1;
                fifo_offset <= 10'(deep_issued * RECORD_WORDS);
                deep        <= 1'b1;
                deep_issued <= deep_issued + 1;
            end else begin
                deep_request <= 1'b0;
            end
        end else if (!core_rst && !stall && !fifo_release && !fifo_flush &&
                     fifo_level >= RECORD_WORDS) begin
            reading  <= 1'b1;
            issued   <= 0;
            returned <= 0;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence helpers
    // ------------------------------------------------------------------------
    localparam int LINK_ACTIVE = 0;
    localparam int LINK_LOCKED = 1;
    localparam int LANE2_LOCKED = 2;

    function automatic logic status(input int which);
        case (which)
            LINK_ACTIVE: return link_active;
            LINK_LOCKED: return link_locked;
            default:     return lane_locked[2];
        endcase
    endfunction

    task automatic wait_status(input int which, input logic value, input real limit_us, input string what);
        real limit = $realtime + limit_us * 1000.0;
        while (status(which) !== value && $realtime < limit)
            @(posedge core_clk);
        check(status(which) === value, what);
    endtask

    task automatic wait_records(input int count, input real limit_us, input string what);
        int   target = records_checked + count;
        real  limit  = $realtime + limit_us * 1000.0;
        while (records_checked < target && $realtime < limit)
            @(posedge core_clk);
        check(records_checked >= target, {"records after ", what});
    endtask

    task automatic settle(input int count, input string what);
        wait_records(count, 400.0, what);
        excused = 1'b0;
        $display("%t settled after %s: frame %0d, taps %0d %0d %0d %0d", $realtime, what, last_frame,
                 dut.lanes[0].receiver.delay_line.tap, dut.lanes[1].receiver.delay_line.tap,
                 dut.lanes[2].receiver.delay_line.tap, dut.lanes[3].receiver.delay_line.tap);
    endtask

    task automatic wait_level_zero(input real limit_us, input string what);
        real limit = $realtime + limit_us * 1000.0;
        while (fifo_level != 10'd0 && $realtime < limit)
            @(posedge core_clk);
        check(fifo_level == 10'd0, what);
    endtask

    task automatic wait_mid_frame(input int bits);
        while (current_frame < 0 || sent_bits - frame_start(current_frame) * 16 < bits)
            @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin : scenario
        int frame;
        int probes_before;
        int queued_words;
        int reset_frame;
        int error_lane [4] = '{1, 2, 3, 0};
        int error_bit  [4] = '{15, 0, 8, 4};
        real limit;

        // Power-up, scan and lock
        #200.0;
        rx_reset_request = 1'b0;
        @(negedge core_clk);
        core_reset_cycles = 1;
        wait_status(LINK_ACTIVE, 1'b1, 10.0, "link_active after power-up");
        wait_status(LINK_LOCKED, 1'b1, 2000.0, "link_locked after the eye scan");
        settle(12, "lock");

        // CRC error on lane 1, and lane 3 sending another sample number
        // under a correct CRC
        frame = current_frame + 3;
        crc_error_frame = frame;
        frame_word[frame][1][20] ^= 16'h0010;
        mismatch_frame = frame + 2;
        frame_word[mismatch_frame][3][2] ^= 16'h0001;
        frame_word[mismatch_frame][3][PAYLOAD_WORDS + 3] = frame_crc(mismatch_frame, 3);
        wait_records(10, 100.0, "CRC error and sample mismatch");
        check(crc_error_seen, "record of the frame with a CRC error");
        check(mismatch_seen, "record of the frame with a sample mismatch");

        // Reader stall until frames are dropped for want of space
        stall = 1'b1;
        excused = 1'b1;
        overflow_window = 1'b1;
        #60000.0;
        check(fifo_level == 10'(FULL_RECORDS * RECORD_WORDS), "fifo_level when full");

        // Header of every record held, the last ones above offset 511 in a
        // FIFO of 1,024 words
        deep_issued   = 0;
        deep_returned = 0;
        deep_request  = 1'b1;
        limit = $realtime + 1000.0;
        while (deep_returned < FULL_RECORDS && $realtime < limit)
            @(posedge core_clk);
        check(deep_returned == FULL_RECORDS,
              $sformatf("%0d of %0d headers read back when full", deep_returned, FULL_RECORDS));
        for (int k = 0; k < FULL_RECORDS; k++)
            check(deep_header[k] == {2'b01, 38'd0, FIRST_SAMPLE + 32'(last_frame + 1 + k)},
                  $sformatf("header of held record %0d at offset %0d: %h", k, k * RECORD_WORDS,
                            deep_header[k]));
        stall = 1'b0;
        settle(12, "overflow");
        check(overflow_seen, "overflow flag in the first record after the drop");

        // Lane 2 stuck low from the middle of a frame for three frames
        frame = current_frame + 2;
        stuck_frame = frame;
        stuck_from[2] = frame_start(frame) + 40;
        stuck_to[2]   = frame_start(frame + 3) + 30;
        excused       = 1'b1;
        wait_status(LANE2_LOCKED, 1'b0, 40.0, "lane 2 loses lock");
        check(lane_locked[0] && lane_locked[1] && lane_locked[3], "other lanes stay locked");
        wait_status(LINK_LOCKED, 1'b1, 100.0, "lane 2 locks again");
        settle(10, "lane lock loss");
        check(stuck_seen, "record of the frame in which lane 2 broke");
        // Lane 2 resumes in the middle of the third frame after it broke, so
        // syncs of the next four frames lock it and the fourth is recorded.
        check(first_after_stuck == stuck_frame + 7,
              $sformatf("first record after relock is frame %0d", first_after_stuck));

        // Core reset in the middle of a record
        while (!(reading && issued > RECORD_WORDS / 2))
            @(posedge core_clk);
        excused = 1'b1;
        probes_before = probes;
        @(negedge core_clk);
        core_reset_cycles = 20;
        repeat (10) @(posedge core_clk);
        check(fifo_level == 10'd0, "fifo_level zero during core reset");
        settle(10, "core reset");
        check(probes == probes_before + 2, "first-cycle reads after core reset");
        check(link_locked, "lanes keep lock through a core reset");

        // Receive reset request in the middle of a frame
        wait_mid_frame(400);
        excused = 1'b1;
        probes_before = probes;
        rx_reset_request = 1'b1;
        #1000.0;
        wait_level_zero(5.0, "fifo_level zero during receive reset");
        check(lane_locked == 4'd0, "lanes unlocked during receive reset");
        // Lane 3 stuck low through the first scan, so no tap of it is good
        // and the scan must start again
        stuck_from[3] = sent_bits / 16;
        stuck_to[3]   = 64'h7FFF_FFFF_FFFF;
        scans = 0;
        @(negedge core_clk);
        rx_reset_request = 1'b0;
        probe_request = 1'b1;
        while (scans < 1)
            @(posedge core_clk);
        check(!link_locked && dut.scan_done == 1'b0, "no lock while lane 3 has no good tap");
        stuck_to[3] = sent_bits / 16 - 40;
        wait_status(LINK_LOCKED, 1'b1, 2000.0, "link_locked after receive reset");
        check(scans == 1, $sformatf("%0d repeated scans after receive reset with lane 3 stuck", scans));
        settle(10, "receive reset");
        check(probes == probes_before + 2, "first-cycle reads after receive reset");

        // Forwarded clock stopped in the middle of a frame
        wait_mid_frame(700);
        excused = 1'b1;
        probes_before = probes;
        clock_stopped = 1'b1;
        wait_status(LINK_ACTIVE, 1'b0, 5.0, "link_active falls with the clock stopped");
        wait_level_zero(5.0, "fifo_level zero with the clock stopped");
        #10000.0;
        check(!link_active && lane_locked == 4'd0, "link stays down while the clock is stopped");
        clock_stopped = 1'b0;
        wait_status(LINK_ACTIVE, 1'b1, 20.0, "link_active after the clock restarts");
        wait_status(LINK_LOCKED, 1'b1, 2000.0, "link_locked after the clock restarts");
        settle(10, "clock restart");
        check(probes == probes_before + 1, "first-cycle read after the clock restarts");

        // Receive reset while the reader holds a record with three more
        // behind it. The held record must read back intact and be released,
        // the records behind it are discarded, and every record written after
        // the reset must arrive.
        stall = 1'b1;
        while (fifo_level < 10'(4 * RECORD_WORDS))
            @(posedge core_clk);
        pause_cycles = 2000;
        stall = 1'b0;
        while (!(reading && issued == RECORD_WORDS / 2))
            @(posedge core_clk);
        held_frame = int'(record[0][31:0] - FIRST_SAMPLE);
        queued_words = int'(fifo_level);
        reset_frame = current_frame;
        excused = 1'b1;
        probes_before = probes;
        flush_cycles = 0;
        rx_reset_request = 1'b1;
        #2000.0;
        check(fifo_flush && int'(fifo_level) >= queued_words,
              "records kept while the reader holds one");
        @(negedge core_clk);
        rx_reset_request = 1'b0;
        wait_level_zero(20.0, "fifo_level zero after the held record is released");
        check(held_seen, $sformatf("held record of frame %0d read back and released", held_frame));
        check(flush_cycles > 1500, $sformatf("flush pending for %0d cycles", flush_cycles));
        $display("%t held frame %0d kept through a flush pending for %0d cycles, %0d words behind it",
                 $realtime, held_frame, flush_cycles, queued_words - RECORD_WORDS);
        wait_status(LINK_LOCKED, 1'b1, 2000.0, "link_locked after the receive reset");
        settle(10, "receive reset with a held record");
        check(next_after_held > reset_frame && next_after_held > held_frame + 3,
              $sformatf("first record after the held frame %0d is frame %0d, reset in frame %0d",
                        held_frame, next_after_held, reset_frame));
        check(probes == probes_before + 1, "first-cycle read after the held record");

        // Single bit errors in sync words, one lane and one frame at a time.
        // Bit 15 goes out first and bit 0 last.
        for (int trial = 0; trial < 4; trial++) begin
            frame = current_frame + 3;
            frame_word[frame][error_lane[trial]][0] ^= 16'd1 << error_bit[trial];
            sync_damaged[frame][error_lane[trial]] = 1'b1;
            sync_error_frame      = frame;
            sync_error_seen       = 1'b0;
            sync_error_status     = 8'hFF;
            good_after_sync_error = 0;
            lock_dropped          = 1'b0;
            lock_watch            = 1'b1;
            limit = $realtime + 40000.0;
            while (last_frame < frame + 3 && $realtime < limit)
                @(posedge core_clk);
            lock_watch = 1'b0;
            check(!lock_dropped,
                  $sformatf("lanes stay locked with bit %0d of the lane %0d sync word in error",
                            error_bit[trial], error_lane[trial]));
            check(sync_error_seen, $sformatf("record of frame %0d with a damaged sync on lane %0d",
                                             frame, error_lane[trial]));
            check(sync_error_status[3:0] == (4'hF & ~(4'd1 << error_lane[trial])),
                  $sformatf("frame %0d CRC flags %b, damaged sync on lane %0d", frame,
                            sync_error_status[3:0], error_lane[trial]));
            check(good_after_sync_error == 3,
                  $sformatf("%0d of 3 good records after the damaged sync of frame %0d",
                            good_after_sync_error, frame));
            $display("%t sync bit %0d of lane %0d in frame %0d: status %h, lock %s", $realtime,
                     error_bit[trial], error_lane[trial], frame, sync_error_status,
                     lock_dropped ? "lost" : "kept");
            if (lock_dropped) begin
                excused = 1'b1;
                wait_status(LINK_LOCKED, 1'b1, 100.0, "link_locked again after a lost lock");
                settle(4, "a lost lock");
            end
        end

        // Damaged sync words on lane 2 in two frames in a row. The second
        // drops lock, and the fourth good sync after it locks the lane, so
        // the first frame recorded again is the fifth after the first damaged
        // one. The hunt starts inside the frame of the second damaged sync,
        // so that frame must not carry a planted sync in its payload.
        frame = current_frame + 3;
        while ((frame + 1) % 7 == 3)
            frame++;
        frame_word[frame][2][0]     ^= 16'h0100;
        frame_word[frame + 1][2][0] ^= 16'h0002;
        sync_damaged[frame][2]       = 1'b1;
        sync_damaged[frame + 1][2]   = 1'b1;
        sync_error_frame   = frame;
        sync_error_seen    = 1'b0;
        sync_error_status  = 8'hFF;
        relock_frame       = frame;
        first_after_relock = -1;
        wait_status(LANE2_LOCKED, 1'b0, 40.0, "lane 2 loses lock after two damaged syncs");
        check(current_frame == frame + 1,
              $sformatf("lane 2 lost lock while frame %0d was sent, second damaged sync in frame %0d",
                        current_frame, frame + 1));
        check(lane_locked[0] && lane_locked[1] && lane_locked[3], "other lanes stay locked");
        limit = $realtime + 20000.0;
        while (last_frame < frame && $realtime < limit)
            @(posedge core_clk);
        excused = 1'b1;
        check(sync_error_seen && sync_error_status[3:0] == 4'b1011,
              $sformatf("record of frame %0d, the first damaged sync, CRC flags %b", frame,
                        sync_error_status[3:0]));
        wait_status(LINK_LOCKED, 1'b1, 100.0, "lane 2 locks again after two damaged syncs");
        settle(4, "two damaged syncs");
        check(first_after_relock == frame + 5,
              $sformatf("first record after two damaged syncs from frame %0d is frame %0d", frame,
                        first_after_relock));

        check(!level_bad, "fifo_level always a whole number of records");
        check(current_frame < FRAMES - 20, "frame table long enough");
        $display("%0d records checked, last frame %0d, %0d first-cycle reads", records_checked,
                 last_frame, probes);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "link_rx_tb failed");
        $finish;
    end

    initial begin : watchdog
        #6000000.0;
        check(1'b0, "simulation time limit");
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "link_rx_tb timed out");
    end

endmodule

`default_nettype wire
