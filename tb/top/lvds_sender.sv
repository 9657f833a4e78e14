// ============================================================================
// lvds_sender.sv  Bit-level sender of one four-lane LVDS link
// ============================================================================
`timescale 1ps / 1fs

module lvds_sender #(
    parameter      NAME     = "beam",
    parameter int  PAYLOAD  = 72,
    parameter real PHASE_PS = 100000.0,
    parameter real TICK0_PS = 2000000.0,
    parameter bit  LAGGED   = 1'b0,
    parameter bit  RUNTIME  = 1'b0
) (
    output logic       clk_out,
    output logic [3:0] data_out,
    output logic       done,
    output int         errors
);

    localparam int  FRAME_WORDS = PAYLOAD + 4;
    localparam real BIT_PS      = 1.0e6 / 560.0;
    localparam real SLOT_PS     = 3375000.0;
    localparam int  RING_SLOTS  = 32;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    string  dir;
    int     samples;
    real    ppm;
    real    ppm_sample;
    real    lag_ps;
    real    skew_fs [4];
    real    bit_ps;
    real    word_ps;
    real    slot_ps;
    real    phase_ps;
    real    skew_max_ps;
    bit     runtime_source;
    bit     ready = 1'b0;

    logic [31:0] control [];
    longint      frame_start [];
    int          frame_length [];
    longint      stop_begin [];
    longint      stop_end [];
    int          stop_count;
    longint      last_word;

    function automatic real plus_real(input string name, input real fallback);
        real parsed;
        if ($value$plusargs($sformatf("%0s=%%f", name), parsed))
            return parsed;
        return fallback;
    endfunction

    function automatic longint slot_boundary(input int slot);
        real start;
        start = TICK0_PS + slot * slot_ps + lag_ps - phase_ps;
        if (start <= 0.0)
            return 0;
        return longint'($ceil(start / word_ps - 1.0e-9));
    endfunction

    function automatic longint max_word(input longint a, input longint b);
        return (a > b) ? a : b;
    endfunction

    // Word schedule of every slot, fixed before the first bit is sent
    task automatic build_schedule();
        longint previous_end;
        longint boundary;
        longint start;
        longint stall;
        bit     stopped;
        logic [31:0] bits;

        frame_start  = new[samples];
        frame_length = new[samples];
        stop_begin   = new[samples + 1];
        stop_end     = new[samples + 1];
        stop_count   = 0;
        previous_end = -16;
        stopped      = 1'b0;

        for (int k = 0; k < samples; k++) begin
            bits            = control[k];
            stall           = longint'(bits[15:0]);
            boundary        = slot_boundary(k);
            frame_start[k]  = -1;
            frame_length[k] = 0;

            if (stopped) begin
                if (bits[17])
                    continue;
                stop_end[stop_count - 1] = max_word(boundary, stop_begin[stop_count - 1]);
                stopped      = 1'b0;
                previous_end = stop_end[stop_count - 1] - 2;
            end

            if (bits[18] && !bits[16]) begin
                start           = max_word(boundary, previous_end + 2) + stall;
                frame_start[k]  = start;
                frame_length[k] = FRAME_WORDS / 2;
                stop_begin[stop_count] = start + longint'(FRAME_WORDS) / 2;
                stop_count++;
                stopped = 1'b1;
                continue;
            end

            if (bits[17]) begin
                stop_begin[stop_count] = max_word(boundary, previous_end);
                stop_count++;
                stopped = 1'b1;
                continue;
            end

            if (bits[16])
                continue;

            start           = max_word(boundary, previous_end + 2) + stall;
            frame_start[k]  = start;
            frame_length[k] = FRAME_WORDS;
            previous_end    = start + longint'(FRAME_WORDS);
        end

        if (stopped)
            stop_end[stop_count - 1] = 64'h7fff_ffff_ffff_ffff;
        last_word = (previous_end > 0) ? previous_end : 0;
        if (stop_count > 0 && stop_begin[stop_count - 1] > last_word)
            last_word = stop_begin[stop_count - 1];
    endtask

    // ------------------------------------------------------------------------
    // Setup
    // ------------------------------------------------------------------------
    int     control_file;
    logic [31:0] control_word;
    int     frame_file;

    initial begin
        errors   = 0;
        done     = 1'b0;
        clk_out  = 1'b0;

        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR: %0s sender: +dir not given", NAME);
            errors++;
        end
        if (!$value$plusargs("samples=%d", samples) || samples <= 0) begin
            $display("ERROR: %0s sender: +samples not given", NAME);
            errors++;
            samples = 0;
        end
        ppm        = plus_real($sformatf("ppm_%0s", NAME), 0.0);
        ppm_sample = plus_real("ppm_sample", 0.0);
        lag_ps     = LAGGED ? plus_real("lag_ps", 1.0e6) : plus_real($sformatf("lag_%0s_ps", NAME), 0.0);
        skew_max_ps = 0.0;
        for (int l = 0; l < 4; l++) begin
            skew_fs[l] = plus_real($sformatf("skew_%0s_%0d_fs", NAME, l), 0.0);
            if (skew_fs[l] * 1.0e-3 > skew_max_ps)
                skew_max_ps = skew_fs[l] * 1.0e-3;
        end

        // A common phase puts the bit edges of every link at the same
        // times, which saves simulation time steps.
        phase_ps       = plus_real("phase_ps", PHASE_PS);
        runtime_source = RUNTIME && plus_real("loop", 0.0) != 0.0;

        bit_ps  = BIT_PS / (1.0 + ppm * 1.0e-6);
        word_ps = 16.0 * bit_ps;
        slot_ps = SLOT_PS * (1.0 - ppm_sample * 1.0e-6);

        control = new[samples];
        control_file = $fopen($sformatf("%0s/%0s.control.hex", dir, NAME), "r");
        if (control_file == 0) begin
            $display("ERROR: %0s sender: cannot open %0s/%0s.control.hex", NAME, dir, NAME);
            errors++;
        end else begin
            for (int k = 0; k < samples; k++) begin
                if ($fscanf(control_file, "%h", control_word) != 1) begin
                    $display("ERROR: %0s sender: control file ends at slot %0d", NAME, k);
                    errors++;
                    control_word = 32'h0001_0000;
                end
                control[k] = control_word;
            end
            $fclose(control_file);
        end

        if (!runtime_source)
            frame_file = $fopen($sformatf("%0s/%0s.frames.hex", dir, NAME), "r");
        if (!runtime_source && frame_file == 0) begin
            $display("ERROR: %0s sender: cannot open %0s/%0s.frames.hex", NAME, dir, NAME);
            errors++;
        end

        build_schedule();
        ready = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Word producer
    // ------------------------------------------------------------------------
    // Each word is placed in the ring one word time before it is due, so lane
    // processes running up to two words late on their skew still find it.
    logic [15:0] ring_word [16][4];
    bit          ring_stop [16];
    logic [15:0] frame [4 * FRAME_WORDS];
    int          file_slot = 0;

    task automatic load_frame(input int slot);
        logic [15:0] word;
        if (runtime_source) begin
            load_runtime(slot);
            return;
        end
        while (file_slot <= slot) begin
            for (int i = 0; i < 4 * FRAME_WORDS; i++) begin
                if (frame_file == 0 || $fscanf(frame_file, "%h", word) != 1) begin
                    if (file_slot == slot && i == 0) begin
                        $display("ERROR: %0s sender: frame file ends at slot %0d", NAME, slot);
                        errors++;
                    end
                    word = 16'h5555;
                end
                frame[i] = word;
            end
            file_slot++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Runtime payload
    // ------------------------------------------------------------------------
    // Frames formed during the run wait in a ring until their slot is due.
    logic [15:0] runtime_frame [RING_SLOTS][4 * FRAME_WORDS];
    int          runtime_slot [RING_SLOTS];

    initial
        for (int r = 0; r < RING_SLOTS; r++)
            runtime_slot[r] = -1;

    task automatic put_word(input int slot, input int index, input logic [15:0] word);
        runtime_frame[slot % RING_SLOTS][index] = word;
        if (index == 4 * FRAME_WORDS - 1)
            runtime_slot[slot % RING_SLOTS] = slot;
    endtask

    task automatic load_runtime(input int slot);
        if (runtime_slot[slot % RING_SLOTS] != slot) begin
            $display("ERROR: %0s sender: no runtime frame for slot %0d", NAME, slot);
            errors++;
            for (int i = 0; i < 4 * FRAME_WORDS; i++)
                frame[i] = 16'h5555;
            return;
        end
        for (int i = 0; i < 4 * FRAME_WORDS; i++)
            frame[i] = runtime_frame[slot % RING_SLOTS][i];
    endtask

    // End of the last word of a slot's frame at the pins, -1 when not sent
    function automatic real frame_end_ps(input int slot);
        if (!ready || slot < 0 || slot >= samples || frame_start[slot] < 0)
            return -1.0;
        return phase_ps + (frame_start[slot] + frame_length[slot]) * word_ps + skew_max_ps;
    endfunction

    initial begin : producer
        int     slot;
        int     position;
        int     stop_index;
        bit     in_frame;
        bit     stopped;
        longint w;

        wait (ready);
        slot       = 0;
        position   = 0;
        stop_index = 0;
        in_frame   = 1'b0;

        for (w = 0; ; w++) begin
            #(phase_ps + (w - 1) * word_ps - $realtime);

            while (stop_index < stop_count && w >= stop_end[stop_index])
                stop_index++;
            stopped = stop_index < stop_count && w >= stop_begin[stop_index];

            if (!in_frame) begin
                while (slot < samples && frame_start[slot] < 0)
                    slot++;
                if (slot < samples && frame_start[slot] < w) begin
                    $display("ERROR: %0s sender: slot %0d scheduled in the past", NAME, slot);
                    errors++;
                    slot++;
                end else if (slot < samples && frame_start[slot] == w) begin
                    load_frame(slot);
                    in_frame = 1'b1;
                    position = 0;
                end
            end

            ring_stop[w[3:0]] = stopped;
            for (int l = 0; l < 4; l++)
                ring_word[w[3:0]][l] = 16'h5555;

            if (in_frame && !stopped) begin
                for (int l = 0; l < 4; l++)
                    ring_word[w[3:0]][l] = frame[l * FRAME_WORDS + position];
                position++;
                if (position == frame_length[slot]) begin
                    in_frame = 1'b0;
                    slot++;
                end
            end

            if (w == last_word + 4)
                done = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Forwarded clock and lanes
    // ------------------------------------------------------------------------
    // Rising edges open the even bits, so every word starts on a rising edge.
    // Lanes without skew are driven by the clock process, which saves one
    // process wake-up per lane and bit.
    logic [3:0] lane_value = 4'b0000;

    assign data_out = lane_value;

    initial begin : forwarded_clock
        longint j;
        wait (ready);
        for (j = 0; ; j++) begin
            #(phase_ps + j * bit_ps - $realtime);
            if (ring_stop[j[7:4]]) begin
                clk_out = 1'b0;
            end else begin
                clk_out = ~j[0];
                for (int l = 0; l < 4; l++)
                    if (skew_fs[l] == 0.0)
                        lane_value[l] = ring_word[j[7:4]][l][4'd15 - j[3:0]];
            end
        end
    end

    for (genvar l = 0; l < 4; l++) begin : lane
        initial begin : serializer
            longint j;
            longint w;
            real    skew_ps;
            wait (ready);
            skew_ps = skew_fs[l] * 1.0e-3;
            if (skew_fs[l] != 0.0)
                for (j = 0; ; j++) begin
                    #(phase_ps + skew_ps + j * bit_ps - $realtime);
                    w = j >> 4;
                    if (!ring_stop[w[3:0]])
                        lane_value[l] = ring_word[w[3:0]][l][4'd15 - j[3:0]];
                end
        end
    end

endmodule
