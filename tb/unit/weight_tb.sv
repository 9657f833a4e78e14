// ============================================================================
// weight_tb.sv  Weight corrector and weight link unit testbench
// ============================================================================
`timescale 1ps / 1fs

module weight_tb;

    localparam int  SET_WORDS       = 54144;
    localparam int  CORRECTION_SETS = 16;
    localparam int  FIFO_WORDS      = 512;
    localparam int  REFRESH_PERIOD  = 750;
    localparam int  REFRESH_CYCLES  = 12;
    localparam int  ROW_CYCLES      = 6;
    localparam int  FIRST_WORD      = 6;
    localparam int  STALLS          = 8;
    localparam real SDRAM_HALF_PS   = 5000.0;
    localparam real CORE_HALF_PS    = 4000.0;
    localparam real EDGE_HALF_PS    = 1.0e6 / 280.0 / 2.0;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    string script_path;
    real   limit_us     = 4000.0;
    int    gap_percent  = 0;
    int    host_percent = 0;
    int    ready_delay  = 200;
    int    seed         = 1;

    initial begin
        if (!$value$plusargs("script=%s", script_path))
            $fatal(1, "weight_tb: +script= missing");
        void'($value$plusargs("limit_us=%f", limit_us));
        void'($value$plusargs("ready_delay=%d", ready_delay));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
    end

    function automatic void fail(input string check, input string text);
        $display("FAIL %0.1f %0s %0s", $realtime, check, text);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic sdram_clk  = 1'b0;
    logic tx_bit_clk = 1'b0;
    logic core_clk   = 1'b0;
    logic sdram_rst  = 1'b1;
    logic tx_rst     = 1'b1;
    logic core_rst   = 1'b1;

    function automatic real plus_phase(input string name);
        real phase;
        if (!$value$plusargs({name, "=%f"}, phase))
            phase = 0.0;
        return phase;
    endfunction

    initial begin
        #(plus_phase("sdram_phase") + 1.0);
        forever #(SDRAM_HALF_PS) sdram_clk = ~sdram_clk;
    end

    initial begin
        #(plus_phase("edge_phase") + 1.0);
        forever #(EDGE_HALF_PS) tx_bit_clk = ~tx_bit_clk;
    end

    initial begin
        #(plus_phase("core_phase") + 1.0);
        forever #(CORE_HALF_PS) core_clk = ~core_clk;
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------
    logic        handoff_valid      = 1'b0;
    logic [15:0] handoff_tag        = 16'd0;
    logic        handoff_weight_set = 1'b0;
    logic        handoff_abort      = 1'b0;
    wire         handoff_take;
    wire  [9:0]  correction_index;
    logic [35:0] correction_data;

    logic        port_ready;
    wire         read_start;
    wire  [16:0] read_address;
    logic [31:0] read_data;
    logic        read_valid;
    wire         read_take;
    wire         read_stop;

    wire         frame_write;
    wire  [8:0]  frame_address;
    wire  [31:0] frame_data;
    wire  [1:0]  frame_free;
    wire         frame_ready;
    wire         frame_post;
    wire         frame_half;
    wire  [31:0] frame_number;
    wire         frame_last;
    wire  [15:0] frame_tag;

    wire         tx_word_clk;
    wire         set_sent;
    wire  [15:0] set_sent_tag;
    wire         weight_clk;
    wire  [3:0]  weight_data;

    weight_corrector corrector (
        .clk                (sdram_clk),
        .rst                (sdram_rst),
        .handoff_valid      (handoff_valid),
        .handoff_tag        (handoff_tag),
        .handoff_weight_set (handoff_weight_set),
        .handoff_abort      (handoff_abort),
        .handoff_take       (handoff_take),
        .correction_index   (correction_index),
        .correction_data    (correction_data),
        .sdram_ready        (port_ready),
        .read_start         (read_start),
        .read_address       (read_address),
        .read_data          (read_data),
        .read_valid         (read_valid),
        .read_take          (read_take),
        .read_stop          (read_stop),
        .frame_write        (frame_write),
        .frame_address      (frame_address),
        .frame_data         (frame_data),
        .frame_free         (frame_free),
        .frame_ready        (frame_ready),
        .frame_post         (frame_post),
        .frame_half         (frame_half),
        .frame_number       (frame_number),
        .frame_last         (frame_last),
        .frame_tag          (frame_tag)
    );

    weight_link_tx link (
        .tx_bit_clk    (tx_bit_clk),
        .tx_pll_locked (1'b1),
        .tx_rst        (tx_rst),
        .tx_word_clk   (tx_word_clk),
        .frame_clk     (sdram_clk),
        .frame_rst     (sdram_rst),
        .frame_write   (frame_write),
        .frame_address (frame_address),
        .frame_data    (frame_data),
        .frame_free    (frame_free),
        .frame_ready   (frame_ready),
        .frame_post    (frame_post),
        .frame_half    (frame_half),
        .frame_number  (frame_number),
        .frame_last    (frame_last),
        .frame_tag     (frame_tag),
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .set_sent      (set_sent),
        .set_sent_tag  (set_sent_tag),
        .weight_clk    (weight_clk),
        .weight_data   (weight_data)
    );

    int receiver_frames;
    int receiver_sets;
    int receiver_errors;

    weight_receiver #(
        .LOG ("receiver.log")
    ) receiver (
        .weight_clk  (weight_clk),
        .weight_data (weight_data),
        .frame_count (receiver_frames),
        .set_count   (receiver_sets),
        .error_count (receiver_errors)
    );

    // ------------------------------------------------------------------------
    // Correction handoff stub
    // ------------------------------------------------------------------------
    // The script drives handoff_valid. The stub logs each take, switches the
    // correction table to the set taken and answers every index two cycles
    // later, as the solver's handoff buffer does.
    logic [35:0] corrections [CORRECTION_SETS * 1024];
    int          offered_correction = -1;
    int          active_correction  = -1;
    int          take_count         = 0;
    int          offer_serial       = 0;
    int          taken_serial       = -1;
    logic [35:0] correction_stage;

    initial
        $readmemh("corrections.hex", corrections);

    always @(posedge sdram_clk or posedge sdram_rst) begin
        if (sdram_rst) begin
            active_correction <= -1;
        end else if (handoff_take) begin
            if (!handoff_valid)
                fail("port", "handoff_take without a set waiting");
            else if (taken_serial == offer_serial)
                fail("port", "second take of one set");
            taken_serial = offer_serial;
            $display("take %0.1f %0d %0d", $realtime, handoff_tag, handoff_weight_set);
            active_correction <= offered_correction;
            take_count++;
        end
    end

    always @(posedge sdram_clk) begin
        if (active_correction < 0 || correction_index >= 10'd752)
            correction_stage <= 36'hA_5A5A_5A5A;
        else
            correction_stage <= corrections[active_correction * 1024 + int'(correction_index)];
        correction_data <= correction_stage;
    end

    // ------------------------------------------------------------------------
    // SDRAM stream read port model
    // ------------------------------------------------------------------------
    // Words are fetched into a 512-word FIFO in stream order. Refresh, row
    // changes, host accesses and scripted stalls leave fetch gaps, a full
    // FIFO holds the fetch back, and random output gaps drop read_valid.
    logic [31:0] base [1 << 17];
    logic [31:0] fifo [FIFO_WORDS];
    int          fifo_head;
    int          fifo_count;
    bit          fetching;
    int          fetched;
    int          delivered;
    logic [16:0] fetch_address;
    int          busy;
    int          refresh_timer;
    int          ready_count;
    int          stall_word [STALLS];
    int          stall_cycles [STALLS];
    bit          stall_done [STALLS];
    int          stall_count = 0;
    int          full_cycles = 0;
    int          empty_cycles = 0;
    int          most_words = 0;

    initial
        $readmemh("base.hex", base);

    task automatic flush_port();
        fifo_count = 0;
        fifo_head  = 0;
        fetching   = 1'b0;
        busy       = 0;
    endtask

    always @(posedge sdram_clk or posedge sdram_rst) begin
        bit take;
        int tail;

        if (sdram_rst) begin
            port_ready  <= 1'b0;
            read_valid  <= 1'b0;
            read_data   <= 32'd0;
            ready_count = 0;
            refresh_timer = 0;
            flush_port();
        end else begin
            if (!port_ready) begin
                ready_count++;
                if (ready_count >= ready_delay)
                    port_ready <= 1'b1;
            end

            take = read_valid && read_take;
            if (take)
                delivered++;

            if (read_start) begin
                if (!port_ready)
                    fail("port", "read_start before the controller is ready");
                $display("read_start %0.1f %05h", $realtime, read_address);
                flush_port();
                fetching      = 1'b1;
                fetch_address = read_address;
                fetched       = 0;
                delivered     = 0;
                busy          = FIRST_WORD;
                for (int stall = 0; stall < STALLS; stall++)
                    stall_done[stall] = 1'b0;
            end
            if (read_stop) begin
                $display("read_stop %0.1f %0d", $realtime, delivered);
                flush_port();
            end

            // Output register
            if ((!read_valid || take) && fifo_count > 0 && !read_start && !read_stop &&
                $urandom_range(99) >= gap_percent) begin
                read_data  <= fifo[fifo_head];
                read_valid <= 1'b1;
                fifo_head  = (fifo_head + 1) % FIFO_WORDS;
                fifo_count--;
            end else if (take || read_start || read_stop) begin
                read_valid <= 1'b0;
            end

            // Fetch
            refresh_timer++;
            if (refresh_timer == REFRESH_PERIOD) begin
                refresh_timer = 0;
                busy          = busy + REFRESH_CYCLES;
            end
            for (int stall = 0; stall < stall_count; stall++)
                if (fetching && !stall_done[stall] && fetched == stall_word[stall]) begin
                    stall_done[stall] = 1'b1;
                    busy              = busy + stall_cycles[stall];
                    $display("stall %0.1f %0d %0d", $realtime, fetched, stall_cycles[stall]);
                end
            if (busy > 0) begin
                busy--;
            end else if (fetching && fetched < SET_WORDS && fifo_count < FIFO_WORDS) begin
                if ($urandom_range(99) < host_percent) begin
                    busy = 1;
                end else begin
                    tail       = (fifo_head + fifo_count) % FIFO_WORDS;
                    fifo[tail] = base[int'(fetch_address) + fetched];
                    fifo_count++;
                    fetched++;
                    if (((int'(fetch_address) + fetched) & 511) == 0)
                        busy = ROW_CYCLES;
                end
            end

            if (fetching && fifo_count == FIFO_WORDS)
                full_cycles++;
            if (fetching && delivered < SET_WORDS && fifo_count == 0 && !read_valid)
                empty_cycles++;
            if (fifo_count > most_words)
                most_words = fifo_count;
        end
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    int sent_count = 0;

    always @(posedge core_clk) begin
        if ($isunknown(set_sent))
            fail("sent", "set_sent unknown");
        if (set_sent === 1'b1) begin
            if (core_rst)
                fail("sent", "set_sent in core reset");
            $display("sent %0.1f %0d", $realtime, set_sent_tag);
            sent_count++;
        end
    end

    // A set streams from its read start until its last frame is posted or
    // the set is cut, and no set may be taken meanwhile.
    bit streaming = 1'b0;

    always @(posedge sdram_clk or posedge sdram_rst or posedge tx_rst) begin
        if (sdram_rst || tx_rst) begin
            streaming <= 1'b0;
        end else begin
            if (handoff_take && streaming)
                fail("port", "set taken while another streams");
            if (read_start)
                streaming <= 1'b1;
            else if (read_stop || (frame_post && frame_last))
                streaming <= 1'b0;
        end
    end

    always @(posedge sdram_clk)
        if (!sdram_rst && frame_post && frame_free[frame_half])
            $display("post %0.1f %08h %0d", $realtime, frame_number, frame_half);

    real word_edge_ps = -1.0;

    always @(posedge tx_word_clk) begin
        if (word_edge_ps >= 0.0 && ($realtime - word_edge_ps > 4.0 * EDGE_HALF_PS + 1.0 ||
                                    $realtime - word_edge_ps < 4.0 * EDGE_HALF_PS - 1.0))
            fail("link", $sformatf("tx_word_clk period %0.1f ps", $realtime - word_edge_ps));
        word_edge_ps = $realtime;
    end

    always @(posedge sdram_clk) begin
        if (sdram_rst && (handoff_take || read_start || read_take))
            fail("port", "transfer while the SDRAM domain is in reset");
        if ($isunknown({handoff_take, read_start, read_take, read_stop}))
            fail("port", "unknown handoff or read port control");
    end

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------
    task automatic present(input int tag, input int weight_set, input int correction);
        handoff_tag        = 16'(tag);
        handoff_weight_set = weight_set[0];
        offered_correction = correction;
        handoff_valid      = 1'b1;
        offer_serial++;
        $display("offer %0.1f %0d %0d %0d", $realtime, tag, weight_set, correction);
    endtask

    // The solver's request falls a few cycles after the take has crossed
    initial begin : request_drop
        int serial;
        forever begin
            do
                @(posedge sdram_clk);
            while (handoff_take !== 1'b1);
            serial = offer_serial;
            repeat (3) @(posedge sdram_clk);
            #100;
            if (offer_serial == serial)
                handoff_valid = 1'b0;
        end
    end

    task automatic pulse_reset(input string domain, input real length_ns, input int tag,
                               input int weight_set, input int correction);
        real asserted;
        asserted = $realtime;
        case (domain)
        "tx":    tx_rst = 1'b1;
        "core":  core_rst = 1'b1;
        default: begin
            sdram_rst     = 1'b1;
            handoff_valid = 1'b0;
            offer_serial++;
        end
        endcase
        #(length_ns * 1000.0);
        case (domain)
        "tx":    begin @(posedge tx_bit_clk); #100; tx_rst = 1'b0; end
        "core":  begin @(posedge core_clk); #100; core_rst = 1'b0; end
        default: begin @(posedge sdram_clk); #100; sdram_rst = 1'b0; end
        endcase
        $display("reset %0s %0.1f %0.1f", domain, asserted, $realtime);
        if (tag >= 0)
            present(tag, weight_set, correction);
    endtask

    // A solver-side reset of the correction handoff reaches the corrector as
    // handoff_abort, synchronous to the SDRAM clock, and withdraws the set
    // on offer. The buffer handshake to the link stays out of reset.
    task automatic pulse_abort(input real length_ns, input int tag, input int weight_set,
                               input int correction);
        real asserted;
        @(posedge sdram_clk);
        #100;
        asserted      = $realtime;
        handoff_abort = 1'b1;
        handoff_valid = 1'b0;
        offer_serial++;
        #(length_ns * 1000.0);
        @(posedge sdram_clk);
        #100;
        handoff_abort = 1'b0;
        $display("abort %0.1f %0.1f", asserted, $realtime);
        if (tag >= 0)
            present(tag, weight_set, correction);
    endtask

    initial begin : script
        int    file;
        int    code;
        string command;
        string domain;
        real   value;
        int    tag;
        int    weight_set;
        int    correction;
        int    count;

        #1;
        file = $fopen(script_path, "r");
        if (file == 0)
            $fatal(1, "weight_tb: cannot open %0s", script_path);

        #200000;
        @(posedge core_clk); #100; core_rst = 1'b0;
        @(posedge tx_bit_clk); #100; tx_rst = 1'b0;
        $display("start %0.1f", $realtime);
        @(posedge sdram_clk); #100; sdram_rst = 1'b0;

        forever begin
            code = $fscanf(file, "%s", command);
            if (code != 1) begin
                fail("script", "no end command");
                $display("END %0.1f", $realtime);
                $finish;
            end
            case (command)
            "wait_us": begin
                code = $fscanf(file, "%f", value);
                #(value * 1.0e6);
            end
            "offer": begin
                code = $fscanf(file, "%d %d %d", tag, weight_set, correction);
                @(posedge sdram_clk);
                #100;
                present(tag, weight_set, correction);
            end
            "wait_take": begin
                count = take_count;
                wait (take_count != count);
            end
            "wait_index": begin
                code = $fscanf(file, "%d", count);
                do
                    @(receiver.frame_done);
                while (!receiver.frame_good || receiver.frame_keep_alive ||
                       receiver.frame_index != count);
            end
            "wait_sent": begin
                count = sent_count;
                wait (sent_count != count);
            end
            "reset": begin
                code = $fscanf(file, "%s %f %d %d %d", domain, value, tag, weight_set,
                               correction);
                pulse_reset(domain, value, tag, weight_set, correction);
            end
            "abort": begin
                code = $fscanf(file, "%f %d %d %d", value, tag, weight_set, correction);
                pulse_abort(value, tag, weight_set, correction);
            end
            "stall": begin
                code = $fscanf(file, "%d %d", stall_word[stall_count], stall_cycles[stall_count]);
                stall_count++;
            end
            "gaps": begin
                code = $fscanf(file, "%d %d", gap_percent, host_percent);
            end
            "end": begin
                $display("port %0.1f full_cycles %0d empty_cycles %0d most_words %0d",
                         $realtime, full_cycles, empty_cycles, most_words);
                $display("receiver %0.1f frames %0d sets %0d errors %0d", $realtime,
                         receiver_frames, receiver_sets, receiver_errors);
                $display("END %0.1f", $realtime);
                $finish;
            end
            default: begin
                fail("script", {"unknown command ", command});
                $display("END %0.1f", $realtime);
                $finish;
            end
            endcase
        end
    end

    initial begin
        #1;
        #(limit_us * 1.0e6);
        fail("completed", $sformatf("simulation time-out at %0.0f us", limit_us));
        $finish;
    end

endmodule
