// ============================================================================
// core_tb.sv  Scenario testbench for core_datapath with link FIFO models
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module core_tb;

    parameter int BEAMS               = 72;
    parameter int VECTOR_PERIOD       = 100;
    parameter int PERIOD_EIGHTHS      = 3375;
    parameter int CORRELATOR_CHANNELS = 1;
    parameter int TIMER_MARGIN        = 4000;
    parameter int DUMP_DELAY          = 256;
    parameter int STARTUP_SETTLE      = 4096;
    parameter bit LATE_POINTER        = 0;
    parameter int LEVEL_LAG           = 0;

    localparam int BEAM_SIZE      = BEAMS + 2;
    localparam int ELEMENT_SIZE   = 96;
    localparam int BEAM_DEPTH     = 512;
    localparam int ELEMENT_DEPTH  = 1024;
    localparam int DUMP_LATENCY   = 4;
    localparam int PIPELINE_DEPTH = 7;
    localparam int DUMP_WORDS     = 2 * 4 * 95;
    localparam int STREAM_DEPTH   = 8;

    // ------------------------------------------------------------------------
    // Clock, reset, cycle count
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;
    longint cycle = 0;
    int failures = 0;

    always #4 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        $display("FAIL %0d %s", cycle, message);
        failures++;
    endtask

    // ------------------------------------------------------------------------
    // Register model: shadow and active configuration
    // ------------------------------------------------------------------------

    logic        cfg_loop_enable = 1'b1;
    logic [31:0] cfg_length;
    logic [6:0]  cfg_reference_x;
    logic [6:0]  cfg_reference_y;
    logic [15:0] cfg_config_tag = 16'd0;
    logic [2:0]  link_locked = 3'b111;
    logic [31:0] shadow_length;
    logic [6:0]  shadow_reference_x;
    logic [6:0]  shadow_reference_y;
    logic [3:0]  shadow_solver_gain;
    logic [3:0]  shadow_table_shift;
    logic        shadow_weight_set;
    logic        commit_armed = 1'b0;
    logic        config_apply;
    logic        solve_enabled = 1'b0;
    int          solve_tied = 1;

    // ------------------------------------------------------------------------
    // Device under test and link FIFO models
    // ------------------------------------------------------------------------

    logic        beam_fifo_read, elem_a_fifo_read, elem_b_fifo_read;
    logic [9:0]  beam_fifo_offset, elem_a_fifo_offset, elem_b_fifo_offset;
    logic [71:0] beam_fifo_data, elem_a_fifo_data, elem_b_fifo_data;
    logic        beam_fifo_release, elem_a_fifo_release, elem_b_fifo_release;
    logic [9:0]  beam_fifo_level, elem_a_fifo_level, elem_b_fifo_level;
    logic        beam_fifo_flush, elem_a_fifo_flush, elem_b_fifo_flush;
    logic        beam_fifo_hold, elem_a_fifo_hold, elem_b_fifo_hold;

    logic        bc_valid, bc_last, bc_first, bc_bank;
    logic [6:0]  bc_beam;
    logic [15:0] bc_sample;
    logic [1:0]  bc_channel;

    logic        cor_dump_read = 1'b0;
    logic        cor_dump_polarization = 1'b0;
    logic [8:0]  cor_dump_address = 9'd0;
    logic        cor_dump_bank = 1'b0;
    logic [63:0] cor_dump_data;
    logic        cor_dump_valid;

    logic        dump_start, dump_bank, dump_cut;
    logic [31:0] dump_integration, dump_first_sample, dump_length;
    logic [15:0] dump_status, dump_config_tag;
    logic        dump_busy = 1'b0;

    logic        grid_anchored;
    logic [31:0] last_integration;
    logic        event_good, event_bad, event_abandoned;
    logic [2:0]  event_drop_crc, event_drop_other, event_overflow;

    // Correlation stream and weight settling
    logic        stream_write;
    logic [65:0] stream_data;
    logic        stream_ready = 1'b1;
    logic        set_sent = 1'b0;
    logic [15:0] set_sent_tag = 16'd0;
    logic        settled, event_solved;
    logic [9:0]  cfg_solver_config;
    logic [15:0] cfg_weight_latency;

    // CORRELATOR_CHANNELS is passed only in builds that define
    // CORE_CORRELATOR_CHANNELS, so a core_datapath without that parameter
    // (CORE_RTL) still elaborates for the other variants.
    core_datapath #(
        .BEAMS               (BEAMS),
        .VECTOR_PERIOD       (VECTOR_PERIOD),
`ifdef CORE_CORRELATOR_CHANNELS
        .CORRELATOR_CHANNELS (CORRELATOR_CHANNELS),
`endif
        .PERIOD_EIGHTHS      (PERIOD_EIGHTHS),
        .TIMER_MARGIN        (TIMER_MARGIN),
        .DUMP_DELAY          (DUMP_DELAY),
        .STARTUP_SETTLE      (STARTUP_SETTLE)
    ) dut (
        .clk                   (clk),
        .rst                   (rst),
        .beam_fifo_read        (beam_fifo_read),
        .beam_fifo_offset      (beam_fifo_offset),
        .beam_fifo_data        (beam_fifo_data),
        .beam_fifo_release     (beam_fifo_release),
        .beam_fifo_level       (beam_fifo_level),
        .beam_fifo_flush       (beam_fifo_flush),
        .beam_fifo_hold        (beam_fifo_hold),
        .elem_a_fifo_read      (elem_a_fifo_read),
        .elem_a_fifo_offset    (elem_a_fifo_offset),
        .elem_a_fifo_data      (elem_a_fifo_data),
        .elem_a_fifo_release   (elem_a_fifo_release),
        .elem_a_fifo_level     (elem_a_fifo_level),
        .elem_a_fifo_flush     (elem_a_fifo_flush),
        .elem_a_fifo_hold      (elem_a_fifo_hold),
        .elem_b_fifo_read      (elem_b_fifo_read),
        .elem_b_fifo_offset    (elem_b_fifo_offset),
        .elem_b_fifo_data      (elem_b_fifo_data),
        .elem_b_fifo_release   (elem_b_fifo_release),
        .elem_b_fifo_level     (elem_b_fifo_level),
        .elem_b_fifo_flush     (elem_b_fifo_flush),
        .elem_b_fifo_hold      (elem_b_fifo_hold),
        .link_locked           (link_locked),
        .cfg_loop_enable       (cfg_loop_enable),
        .cfg_length            (cfg_length),
        .cfg_reference_x       (cfg_reference_x),
        .cfg_reference_y       (cfg_reference_y),
        .cfg_config_tag        (cfg_config_tag),
        .cfg_solver_config     (cfg_solver_config),
        .cfg_weight_latency    (cfg_weight_latency),
        .cfg_solve_enable      (solve_tied != 0 || solve_enabled),
        .config_apply          (config_apply),
        .bc_valid              (bc_valid),
        .bc_beam               (bc_beam),
        .bc_sample             (bc_sample),
        .bc_channel            (bc_channel),
        .bc_last               (bc_last),
        .bc_first              (bc_first),
        .bc_bank               (bc_bank),
        .cor_dump_read         (cor_dump_read),
        .cor_dump_polarization (cor_dump_polarization),
        .cor_dump_address      (cor_dump_address),
        .cor_dump_bank         (cor_dump_bank),
        .cor_dump_data         (cor_dump_data),
        .cor_dump_valid        (cor_dump_valid),
        .dump_start            (dump_start),
        .dump_bank             (dump_bank),
        .dump_integration      (dump_integration),
        .dump_first_sample     (dump_first_sample),
        .dump_length           (dump_length),
        .dump_status           (dump_status),
        .dump_config_tag       (dump_config_tag),
        .dump_cut              (dump_cut),
        .dump_busy             (dump_busy),
        .grid_anchored         (grid_anchored),
        .last_integration      (last_integration),
        .event_good            (event_good),
        .event_bad             (event_bad),
        .event_abandoned       (event_abandoned),
        .event_drop_crc        (event_drop_crc),
        .event_drop_other      (event_drop_other),
        .event_overflow        (event_overflow),
        .stream_write          (stream_write),
        .stream_data           (stream_data),
        .stream_ready          (stream_ready),
        .set_sent              (set_sent),
        .set_sent_tag          (set_sent_tag),
        .settled               (settled),
        .event_solved          (event_solved)
    );

    logic [2:0]  push_flush;
    int          write_reset_cycles [3] = '{0, 0, 0};
    int          fifo_errors [3];
    int          fifo_released [3];
    string       directory = "";

    core_fifo_model #(.NAME("beam"), .SIZE(BEAM_SIZE), .DEPTH(BEAM_DEPTH),
                      .LATE_POINTER(LATE_POINTER), .LEVEL_LAG(LEVEL_LAG)) beam_fifo (
        .clk (clk), .rst (rst),
        .cycle (cycle), .directory (directory), .write_flush (push_flush[0]),
        .write_reset_cycles (write_reset_cycles[0]),
        .fifo_read (beam_fifo_read), .fifo_offset (beam_fifo_offset),
        .fifo_data (beam_fifo_data), .fifo_release (beam_fifo_release),
        .fifo_level (beam_fifo_level), .fifo_flush (beam_fifo_flush),
        .fifo_hold (beam_fifo_hold), .errors (fifo_errors[0]),
        .records_released (fifo_released[0])
    );

    core_fifo_model #(.NAME("elem_a"), .SIZE(ELEMENT_SIZE), .DEPTH(ELEMENT_DEPTH),
                      .LATE_POINTER(LATE_POINTER), .LEVEL_LAG(LEVEL_LAG)) elem_a_fifo (
        .clk (clk), .rst (rst),
        .cycle (cycle), .directory (directory), .write_flush (push_flush[1]),
        .write_reset_cycles (write_reset_cycles[1]),
        .fifo_read (elem_a_fifo_read), .fifo_offset (elem_a_fifo_offset),
        .fifo_data (elem_a_fifo_data), .fifo_release (elem_a_fifo_release),
        .fifo_level (elem_a_fifo_level), .fifo_flush (elem_a_fifo_flush),
        .fifo_hold (elem_a_fifo_hold), .errors (fifo_errors[1]),
        .records_released (fifo_released[1])
    );

    core_fifo_model #(.NAME("elem_b"), .SIZE(ELEMENT_SIZE), .DEPTH(ELEMENT_DEPTH),
                      .LATE_POINTER(LATE_POINTER), .LEVEL_LAG(LEVEL_LAG)) elem_b_fifo (
        .clk (clk), .rst (rst),
        .cycle (cycle), .directory (directory), .write_flush (push_flush[2]),
        .write_reset_cycles (write_reset_cycles[2]),
        .fifo_read (elem_b_fifo_read), .fifo_offset (elem_b_fifo_offset),
        .fifo_data (elem_b_fifo_data), .fifo_release (elem_b_fifo_release),
        .fifo_level (elem_b_fifo_level), .fifo_flush (elem_b_fifo_flush),
        .fifo_hold (elem_b_fifo_hold), .errors (fifo_errors[2]),
        .records_released (fifo_released[2])
    );

    // ------------------------------------------------------------------------
    // Stimulus files
    // ------------------------------------------------------------------------

    typedef struct {
        longint cycle;
        string  name;
        longint a;
        longint b;
        longint c;
    } command_t;
    command_t commands [$];

    int hold_until_cut [int];
    int stall_after [int];
    int stall_cycles [int];
    int ready_mode = 1;
    longint end_cycle = 0;

    initial begin
        int fd;
        command_t command;
        int length;
        int reference_x;
        int reference_y;
        int solver_gain;
        int table_shift;
        int weight_set;
        int weight_latency;
        string path;

        if (!$value$plusargs("dir=%s", path)) begin
            $display("FAIL 0 no +dir given");
            $finish;
        end
        if (!$value$plusargs("length=%d", length))
            length = 8;
        if (!$value$plusargs("reference_x=%d", reference_x))
            reference_x = 0;
        if (!$value$plusargs("reference_y=%d", reference_y))
            reference_y = 1;
        if (!$value$plusargs("solver_gain=%d", solver_gain))
            solver_gain = 3;
        if (!$value$plusargs("table_shift=%d", table_shift))
            table_shift = 0;
        if (!$value$plusargs("weight_set=%d", weight_set))
            weight_set = 0;
        if (!$value$plusargs("weight_latency=%d", weight_latency))
            weight_latency = 0;
        if (!$value$plusargs("ready=%d", ready_mode))
            ready_mode = 1;
        if (!$value$plusargs("solve_tied=%d", solve_tied))
            solve_tied = 1;
        cfg_length         = 32'(length);
        cfg_reference_x    = 7'(reference_x);
        cfg_reference_y    = 7'(reference_y);
        shadow_solver_gain = 4'(solver_gain);
        shadow_table_shift = 4'(table_shift);
        shadow_weight_set  = 1'(weight_set);
        cfg_solver_config  = {1'(weight_set), 4'(table_shift), 4'(solver_gain), 1'b0};
        cfg_weight_latency = 16'(weight_latency);

        fd = $fopen({path, "/commands.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL 0 cannot open commands.txt");
            $finish;
        end
        while ($fscanf(fd, "%d %s %d %d %d", command.cycle, command.name,
                       command.a, command.b, command.c) == 5) begin
            if (command.name == "hold") begin
                hold_until_cut[int'(command.a)] = 1;
            end else if (command.name == "stall") begin
                stall_after[int'(command.a)]  = int'(command.b);
                stall_cycles[int'(command.a)] = int'(command.c);
            end else if (command.name == "end") begin
                end_cycle = command.cycle;
            end else begin
                commands.push_back(command);
            end
        end
        $fclose(fd);
        if (end_cycle == 0) begin
            $display("FAIL 0 no end command");
            $finish;
        end
        $display("START %s %0d", path, commands.size());
        $display("STARTUP %0d", STARTUP_SETTLE);
        directory = path;
    end

    // ------------------------------------------------------------------------
    // Commands: configuration, resets, flushes, set-sent reports
    // ------------------------------------------------------------------------

    int          reset_left = 4;
    logic [15:0] next_tag;

    // Loop pulse: armed by a command, fired in the DISPATCH wait that follows
    // the release of pulse_sample while the dispatch slot is still full
    logic        pulse_armed = 1'b0;
    logic [31:0] pulse_sample;
    int          pulse_cycles;
    int          pulse_left = 0;
    logic        pulse_escaped = 1'b0;
    logic [31:0] control_sample = 32'd0;
    logic        dispatch_wait;

    assign dispatch_wait = dut.control.state == dut.control.DISPATCH &&
                           (dut.dispatch_bc_valid || dut.dispatch_cor_valid);

    assign next_tag = cfg_config_tag == 16'hFFFF ? 16'd1 : cfg_config_tag + 16'd1;

    always @(posedge clk) begin
        push_flush <= 3'b000;
        set_sent   <= 1'b0;

        if (reset_left != 0) begin
            reset_left <= reset_left - 1;
            rst <= 1'b1;
        end else begin
            rst <= 1'b0;
        end

        while (commands.size() != 0 && commands[0].cycle <= cycle) begin
            command_t command;
            command = commands.pop_front();
            $display("CMD %0d %s %0d %0d %0d", cycle, command.name,
                     command.a, command.b, command.c);
            case (command.name)
                "commit": begin
                    shadow_length      <= 32'(command.a);
                    shadow_reference_x <= 7'(command.b);
                    shadow_reference_y <= 7'(command.c);
                    commit_armed       <= 1'b1;
                end
                "gain": begin
                    shadow_solver_gain <= 4'(command.a);
                    shadow_table_shift <= 4'(command.b);
                    shadow_weight_set  <= 1'(command.c);
                end
                "sent": begin
                    set_sent     <= 1'b1;
                    set_sent_tag <= command.a < 0 ? cfg_config_tag : 16'(command.a);
                end
                "loop":   cfg_loop_enable <= command.a != 0;
                "pulse": begin
                    pulse_armed  <= 1'b1;
                    pulse_sample <= 32'(command.a);
                    pulse_cycles <= int'(command.b);
                end
                "lock":   link_locked <= 3'(command.a);
                "reset":  reset_left <= int'(command.a);
                "flush": begin
                    push_flush[command.a]         <= 1'b1;
                    write_reset_cycles[command.a] <= int'(command.b);
                end
                default:  fail({"unknown command ", command.name});
            endcase
        end

        // Sample of the release that integration control is handling
        if (!rst && dut.event_valid && dut.event_ready && dut.event_release)
            control_sample <= dut.event_sample;

        // The pulse must lie wholly inside one DISPATCH wait, or the test
        // would pass without ever meeting the fault it is written for.
        if (pulse_left != 0) begin
            if (dut.control.state != dut.control.DISPATCH && !pulse_escaped) begin
                fail($sformatf("loop pulse of sample %0d left the DISPATCH wait with %0d of %0d cycles to go",
                               pulse_sample, pulse_left, pulse_cycles));
                pulse_escaped <= 1'b1;
            end
            if (pulse_left == 1)
                cfg_loop_enable <= 1'b1;
            pulse_left <= pulse_left - 1;
        end else if (pulse_armed && !rst && dispatch_wait && control_sample == pulse_sample) begin
            $display("PULSE %0d %0d %0d", cycle, pulse_sample, pulse_cycles);
            cfg_loop_enable <= 1'b0;
            pulse_left      <= pulse_cycles;
            pulse_armed     <= 1'b0;
        end

        if (config_apply && commit_armed) begin
            cfg_length        <= shadow_length;
            cfg_reference_x   <= shadow_reference_x;
            cfg_reference_y   <= shadow_reference_y;
            cfg_config_tag    <= next_tag;
            cfg_solver_config <= {shadow_weight_set, shadow_table_shift, shadow_solver_gain,
                                  !cfg_solver_config[0]};
            commit_armed      <= 1'b0;
            solve_enabled     <= 1'b1;
            $display("C %0d %0d", cycle, next_tag);
        end

        // A core reset returns the tag to 0, as the register file does
        if (rst) begin
            cfg_config_tag <= 16'd0;
            commit_armed   <= 1'b0;
            solve_enabled  <= 1'b0;
        end

        if (cycle >= end_cycle && end_cycle != 0) begin
            if (pulse_armed)
                fail($sformatf("loop pulse of sample %0d never fired", pulse_sample));
            for (int i = 0; i < 3; i++)
                failures += fifo_errors[i];
            $display("RELEASED %0d %0d %0d", fifo_released[0], fifo_released[1],
                     fifo_released[2]);
            $display("END %0d %0d", cycle, failures);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast bus monitor
    // ------------------------------------------------------------------------

    logic [15:0] vector_words [BEAMS];
    int          beat = 0;
    longint      vector_start_cycle = -100000;
    longint      last_beat_cycle [2] = '{-100000, -100000};
    logic [1:0]  vector_channel;
    logic        vector_bank;
    logic        vector_first;

    always @(posedge clk) begin
        if (!rst && bc_valid) begin
            last_beat_cycle[bc_bank] = cycle;
            if (beat == 0) begin
                if (cycle - vector_start_cycle < VECTOR_PERIOD)
                    fail($sformatf("vector start %0d cycles after the previous one",
                                   cycle - vector_start_cycle));
                vector_start_cycle = cycle;
                vector_channel = bc_channel;
                vector_bank    = bc_bank;
                vector_first   = bc_first;
            end else if (bc_channel != vector_channel || bc_bank != vector_bank ||
                         bc_first != vector_first) begin
                fail("channel, bank or first flag changes within a vector");
            end
            if (32'(bc_beam) != beat)
                fail($sformatf("beat %0d carries beam %0d", beat, bc_beam));
            if (bc_last != (beat == BEAMS - 1))
                fail($sformatf("bc_last %0d at beat %0d", bc_last, beat));
            vector_words[beat] = bc_sample;
            if (beat == BEAMS - 1) begin
                string line;
                line = $sformatf("V %0d %0d %0d %0d ", vector_start_cycle, vector_channel,
                                 vector_bank, vector_first);
                for (int i = 0; i < BEAMS; i++)
                    line = {line, $sformatf("%04h", vector_words[i])};
                $display("%s", line);
                beat = 0;
            end else begin
                beat++;
            end
        end else if (!rst && beat != 0) begin
            fail($sformatf("vector broken after %0d beats", beat));
            beat = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator read-modify-write: an address is revisited no sooner than
    // the pipeline depth, and a read never meets a write to the same word
    // ------------------------------------------------------------------------

    longint last_read [2][2][512];
    initial
        foreach (last_read[p, b, a])
            last_read[p][b][a] = -100000;

    logic       rmw_read   [2];
    logic [8:0] rmw_read_address [2];
    logic       rmw_read_bank [2];
    logic       rmw_write  [2];
    logic [8:0] rmw_write_address [2];
    logic       rmw_write_bank [2];

    assign rmw_read[0]          = dut.correlator.engine[0].valid[3];
    assign rmw_read_address[0]  = dut.correlator.engine[0].address[35:27];
    assign rmw_read_bank[0]     = dut.correlator.engine[0].in_bank[3];
    assign rmw_write[0]         = dut.correlator.engine[0].valid[6];
    assign rmw_write_address[0] = dut.correlator.engine[0].address[62:54];
    assign rmw_write_bank[0]    = dut.correlator.engine[0].in_bank[6];
    assign rmw_read[1]          = dut.correlator.engine[1].valid[3];
    assign rmw_read_address[1]  = dut.correlator.engine[1].address[35:27];
    assign rmw_read_bank[1]     = dut.correlator.engine[1].in_bank[3];
    assign rmw_write[1]         = dut.correlator.engine[1].valid[6];
    assign rmw_write_address[1] = dut.correlator.engine[1].address[62:54];
    assign rmw_write_bank[1]    = dut.correlator.engine[1].in_bank[6];

    int rmw_reads = 0;
    longint closest_revisit = 1000000;

    always @(posedge clk) begin
        if (!rst) begin
            for (int p = 0; p < 2; p++) begin
                if (rmw_read[p]) begin
                    longint distance;
                    distance = cycle - last_read[p][rmw_read_bank[p]][rmw_read_address[p]];
                    if (distance < closest_revisit)
                        closest_revisit = distance;
                    if (distance < PIPELINE_DEPTH)
                        fail($sformatf("accumulator %0d/%0d/%0d revisited after %0d cycles",
                                       p, rmw_read_bank[p], rmw_read_address[p], distance));
                    last_read[p][rmw_read_bank[p]][rmw_read_address[p]] = cycle;
                    rmw_reads++;
                    if (rmw_write[p] && rmw_write_bank[p] == rmw_read_bank[p] &&
                        rmw_write_address[p] == rmw_read_address[p])
                        fail("accumulator read meets a write to the same word");
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Dump formatter model
    // ------------------------------------------------------------------------

    int     dump_state = 0;
    int     dump_issued = 0;
    int     dump_received = 0;
    int     dump_hold = 0;
    int     dump_number = 0;
    int     dump_wait = 0;
    logic   dump_seen_cut = 1'b0;
    longint read_issue_cycle [$];

    always @(posedge clk) begin
        cor_dump_read <= 1'b0;

        if (dump_cut) begin
            $display("X %0d", cycle);
            dump_seen_cut = 1'b1;
        end
        if (event_good)
            $display("G %0d", cycle);
        if (event_bad)
            $display("B %0d", cycle);
        if (event_abandoned)
            $display("A %0d", cycle);
        // Releases and charges as the aligner hands them over. A charge with
        // a second sample number is one record charged twice.
        if (!rst && dut.event_valid && dut.event_ready)
            $display("E %0d %0d %0d %0d %0d %0d", cycle, dut.event_release,
                     dut.event_sample, dut.event_flags, dut.event_second,
                     dut.event_second_sample);
        for (int link = 0; link < 3; link++) begin
            if (event_drop_crc[link])
                $display("R %0d crc %0d", link, cycle);
            if (event_drop_other[link])
                $display("R %0d other %0d", link, cycle);
            if (event_overflow[link])
                $display("R %0d overflow %0d", link, cycle);
        end

        if (cor_dump_valid) begin
            longint issued;
            if (read_issue_cycle.size() == 0) begin
                fail("cor_dump_valid without a read");
            end else begin
                issued = read_issue_cycle.pop_front();
                if (cycle - issued != DUMP_LATENCY)
                    fail($sformatf("cor_dump latency %0d", cycle - issued));
            end
            $display("W %0d %016h", dump_received, cor_dump_data);
            dump_received++;
        end

        if (dump_start) begin
            $display("D %0d %0d %0d %0d %0d %0d %0d", cycle, dump_integration,
                     dump_first_sample, dump_length, dump_status, dump_config_tag,
                     dump_bank);
            if (dump_busy || dump_state != 0)
                fail("dump_start while the dump path is busy");
            if (cycle - last_beat_cycle[dump_bank] <= DUMP_DELAY)
                fail($sformatf("dump_start %0d cycles after the last beat of its bank",
                               cycle - last_beat_cycle[dump_bank]));
            dump_state    <= 1;
            dump_issued   <= 0;
            dump_received <= 0;
            dump_number   <= int'(dump_integration);
            dump_busy     <= 1'b1;
            dump_seen_cut  = 1'b0;
        end

        case (dump_state)
            // A cut stops the reads, because the closed bank begins to take
            // the next integration.
            1: begin
                if (dump_issued < DUMP_WORDS && !dump_seen_cut) begin
                    int polarization;
                    int channel;
                    int port;
                    polarization = dump_issued / 380;
                    channel      = (dump_issued % 380) / 95;
                    port         = dump_issued % 95;
                    cor_dump_read         <= 1'b1;
                    cor_dump_polarization <= polarization[0];
                    cor_dump_bank         <= dump_bank;
                    cor_dump_address      <= {channel[1:0], port[6:0]};
                    read_issue_cycle.push_back(cycle + 1);
                    dump_issued <= dump_issued + 1;
                    dump_wait   <= 0;
                end else if (dump_received == dump_issued) begin
                    dump_state <= dump_seen_cut ? 3 : 2;
                    dump_hold  <= dump_seen_cut ? 30 : 60;
                end else if (dump_wait == DUMP_LATENCY + 32) begin
                    // Reads that never return would hold the dump path
                    // busy for good and hide every later dump.
                    fail($sformatf("dump %0d: %0d of %0d reads returned no data",
                                   dump_number, dump_issued - dump_received, dump_issued));
                    read_issue_cycle.delete();
                    dump_state <= 2;
                    dump_hold  <= 60;
                end else begin
                    dump_wait <= dump_wait + 1;
                end
            end
            2: begin
                if (hold_until_cut.exists(dump_number)) begin
                    if (dump_seen_cut) begin
                        dump_state <= 3;
                        dump_hold  <= 30;
                    end
                end else if (dump_hold == 0) begin
                    dump_state <= 0;
                    dump_busy  <= 1'b0;
                end else begin
                    dump_hold <= dump_hold - 1;
                end
            end
            3: begin
                if (dump_hold == 0) begin
                    dump_state <= 0;
                    dump_busy  <= 1'b0;
                end else begin
                    dump_hold <= dump_hold - 1;
                end
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Correlation stream FIFO
    // ------------------------------------------------------------------------
    // ready_mode 1 drains the FIFO at once. Mode 2 drains one word on about
    // one cycle in eight, so the FIFO fills and stream_ready drops only after
    // a write, as a real FIFO's would. A stall holds stream_ready low for its
    // length once the set it names has written the given number of data
    // words.

    int          stream_count = 0;
    logic [15:0] drain_lfsr = 16'hACE1;
    longint      stall_until = 0;
    int          set_number = -1;
    int          set_words = 0;

    always @(posedge clk) begin
        int count;
        logic stalled;

        drain_lfsr <= {drain_lfsr[14:0],
                       drain_lfsr[15] ^ drain_lfsr[13] ^ drain_lfsr[12] ^ drain_lfsr[10]};
        count = stream_count;

        if (rst) begin
            count      = 0;
            set_number = -1;
        end else if (stream_write) begin
            if (!stream_ready) begin
                fail($sformatf("stream word %0d:%016h written while the FIFO is full",
                               stream_data[65:64], stream_data[63:0]));
            end else begin
                $display("S %0d %0d %016h", cycle, stream_data[65:64], stream_data[63:0]);
                count++;
                case (stream_data[65:64])
                    2'd1: begin
                        set_number = int'(stream_data[31:0]);
                        set_words  = 0;
                    end
                    2'd0: begin
                        set_words++;
                        if (stall_after.exists(set_number) &&
                            set_words == stall_after[set_number]) begin
                            stall_until = cycle + longint'(stall_cycles[set_number]);
                            $display("STALL %0d %0d %0d", cycle, set_number,
                                     stall_cycles[set_number]);
                        end
                    end
                    2'd2: ;
                    default: fail("stream word of kind 3");
                endcase
            end
        end

        stalled = cycle + 1 < stall_until;
        if (ready_mode != 2)
            count = 0;
        else if (count != 0 && drain_lfsr[2:0] == 3'd0)
            count--;
        stream_count <= count;

        if (ready_mode == 2)
            stream_ready <= !stalled && count < STREAM_DEPTH;
        else
            stream_ready <= !stalled;
    end

    // ------------------------------------------------------------------------
    // Settling, set-sent reports and solved integrations
    // ------------------------------------------------------------------------

    logic settled_seen = 1'b0;
    logic rst_seen = 1'b1;

    // U marks the first edge at which the DUT is out of reset, T the edge
    // after settled changed
    always @(posedge clk) begin
        if (rst !== rst_seen) begin
            if (!rst)
                $display("U %0d", cycle);
            rst_seen <= rst;
        end
        if (settled !== settled_seen) begin
            $display("T %0d %0d", cycle, settled);
            settled_seen <= settled;
        end
        if (set_sent)
            $display("P %0d %0d", cycle, set_sent_tag);
        if (event_solved)
            $display("Q %0d", cycle);
    end

    // ------------------------------------------------------------------------
    // Samples taken for release and not yet finished by both consumers. A
    // link FIFO flush waits for at most these.
    // ------------------------------------------------------------------------

    int in_flight = 0;
    int in_flight_most = 0;

    always @(posedge clk) begin
        if (rst) begin
            in_flight = 0;
        end else begin
            in_flight += int'(dut.aligner.consume_sample) - int'(dut.aligner.sample_done);
            if (in_flight > in_flight_most)
                in_flight_most = in_flight;
        end
    end

    // ------------------------------------------------------------------------
    // Correlator pace
    // ------------------------------------------------------------------------
    // O marks a sample offered to the correlator, F its two reference beam
    // words read, K the read of the first element word of a sample on link
    // 1 or 2 (the start of its run), J a sample finished by both
    // polarizations.

    logic offer_seen = 1'b0;
    logic ready_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            offer_seen <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            if (dut.dispatch_cor_valid && !offer_seen)
                $display("O %0d", cycle);
            offer_seen <= dut.dispatch_cor_valid;
            if (dut.correlator.next_ready && !ready_seen)
                $display("F %0d", cycle);
            ready_seen <= dut.correlator.next_ready;
            for (int link = 1; link < 3; link++)
                if (dut.cor_read[link] && dut.cor_grant[link] && dut.cor_word[7*link +: 7] == 7'd1)
                    $display("K %0d %0d", cycle, link);
            if (dut.cor_done)
                $display("J %0d", cycle);
        end
    end

    final begin
        $display("RMW %0d reads, closest revisit %0d cycles", rmw_reads, closest_revisit);
        $display("INFLIGHT %0d", in_flight_most);
    end

endmodule

`default_nettype wire
