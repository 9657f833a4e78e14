// ============================================================================
// dump_path_tb.sv  Unit testbench for the dump path
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module dump_path_tb;

    parameter BEAMS       = 72;
    parameter LANES       = 28;
    parameter COV_LATENCY = 3;
    parameter COR_LATENCY = 5;
    parameter FULL        = 1;
    parameter CORE_HALF   = 3.0;
    // 192.168.171.96 makes the first packet's header sum fold twice
    parameter [31:0] HOST_IP = 32'hC0A8_0A01;

    localparam PAIRS         = BEAMS * (BEAMS + 1) / 2;
    localparam RUN_SHORT     = PAIRS / LANES;
    localparam LONG_RUNS     = PAIRS % LANES;
    localparam STREAM_WORDS  = PAIRS + 190;
    localparam PACKETS       = (STREAM_WORDS + 127) / 128;
    localparam TOTAL_PACKETS = 4 * PACKETS;

    localparam [47:0] HOST_MAC   = 48'h02_11_22_33_44_55;
    localparam [47:0] BOARD_MAC  = 48'h02_66_77_88_99_AA;
    localparam [31:0] BOARD_IP   = 32'hC0A8_0A02;
    localparam [15:0] HOST_PORT  = 16'd16384;
    localparam [15:0] BOARD_PORT = 16'd16385;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg core_clk  = 1'b0;
    reg eth_clk   = 1'b0;
    reg eth_clk90 = 1'b0;
    reg core_rst  = 1'b1;
    reg eth_rst   = 1'b1;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #4.0 eth_clk = ~eth_clk;
    initial begin
        #2.0;
        forever #4.0 eth_clk90 = ~eth_clk90;
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         dump_start        = 1'b0;
    reg         dump_bank         = 1'b0;
    reg  [31:0] dump_integration  = 32'd0;
    reg  [31:0] dump_first_sample = 32'd0;
    reg  [31:0] dump_length       = 32'd0;
    reg  [15:0] dump_status       = 16'd0;
    reg  [15:0] dump_config_tag   = 16'd0;
    reg         dump_cut          = 1'b0;
    reg         cfg_dump_enable   = 1'b1;
    wire        dump_busy;
    wire        event_dump_cut;

    wire        cov_dump_read;
    wire [5:0]  cov_dump_lane;
    wire [8:0]  cov_dump_address;
    wire        cov_dump_bank;
    wire [63:0] cov_dump_data;
    wire        cov_dump_valid;
    wire        cor_dump_read;
    wire        cor_dump_polarization;
    wire [8:0]  cor_dump_address;
    wire        cor_dump_bank;
    wire [63:0] cor_dump_data;
    wire        cor_dump_valid;

    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;

    dump_path #(
        .BEAMS (BEAMS),
        .LANES (LANES)
    ) dut (
        .core_clk              (core_clk),
        .core_rst              (core_rst),
        .dump_start            (dump_start),
        .dump_bank             (dump_bank),
        .dump_integration      (dump_integration),
        .dump_first_sample     (dump_first_sample),
        .dump_length           (dump_length),
        .dump_status           (dump_status),
        .dump_config_tag       (dump_config_tag),
        .dump_cut              (dump_cut),
        .dump_busy             (dump_busy),
        .cov_dump_read         (cov_dump_read),
        .cov_dump_lane         (cov_dump_lane),
        .cov_dump_address      (cov_dump_address),
        .cov_dump_bank         (cov_dump_bank),
        .cov_dump_data         (cov_dump_data),
        .cov_dump_valid        (cov_dump_valid),
        .cor_dump_read         (cor_dump_read),
        .cor_dump_polarization (cor_dump_polarization),
        .cor_dump_address      (cor_dump_address),
        .cor_dump_bank         (cor_dump_bank),
        .cor_dump_data         (cor_dump_data),
        .cor_dump_valid        (cor_dump_valid),
        .cfg_dump_enable       (cfg_dump_enable),
        .cfg_host_mac          (HOST_MAC),
        .cfg_host_ip           (HOST_IP),
        .cfg_host_port         (HOST_PORT),
        .cfg_board_mac         (BOARD_MAC),
        .cfg_board_ip          (BOARD_IP),
        .cfg_board_port        (BOARD_PORT),
        .event_dump_cut        (event_dump_cut),
        .eth_clk               (eth_clk),
        .eth_clk90             (eth_clk90),
        .eth_rst               (eth_rst),
        .rgmii_txc             (rgmii_txc),
        .rgmii_tx_ctl          (rgmii_tx_ctl),
        .rgmii_txd             (rgmii_txd)
    );

    // ------------------------------------------------------------------------
    // Check counters
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task automatic check(input ok, input [8*96-1:0] what);
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 40)
                    $display("FAIL at %0t: %0s", $realtime, what);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference values
    // ------------------------------------------------------------------------

    function [63:0] cell_value(input kind, input bank, input [5:0] index,
                               input [8:0] address);
        reg [63:0] key;
        begin
            key        = {46'd0, kind, bank, index, address} + 64'd1;
            cell_value = (key * 64'h9E3779B97F4A7C15) ^ (key << 37) ^ 64'h0F1E2D3C4B5A6978;
        end
    endfunction

    function integer run_length(input integer lane);
        run_length = (lane < LONG_RUNS) ? RUN_SHORT + 1 : RUN_SHORT;
    endfunction

    function [63:0] stream_value(input [1:0] channel, input integer word, input bank);
        integer lane;
        integer start;
        integer j;
        begin
            stream_value = 64'd0;
            if (word < PAIRS) begin
                start = 0;
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    if (word >= start && word < start + run_length(lane))
                        stream_value = cell_value(1'b0, bank, lane[5:0],
                                                  {channel, 7'(word - start)});
                    start = start + run_length(lane);
                end
            end else begin
                j = word - PAIRS;
                if (j < 94)
                    stream_value = cell_value(1'b1, bank, 6'd0, {channel, 7'(j)});
                else if (j < 188)
                    stream_value = cell_value(1'b1, bank, 6'd1, {channel, 7'(j - 94)});
                else if (j == 188)
                    stream_value = cell_value(1'b1, bank, 6'd0, {channel, 7'd94});
                else
                    stream_value = cell_value(1'b1, bank, 6'd1, {channel, 7'd94});
            end
        end
    endfunction

    function [31:0] crc32_step(input [31:0] crc, input [7:0] data);
        integer b;
        begin
            crc32_step = crc;
            for (b = 0; b < 8; b = b + 1)
                crc32_step = (crc32_step[0] ^ data[b]) ? ((crc32_step >> 1) ^ 32'hEDB88320)
                                                       : (crc32_step >> 1);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Bank read port models
    // ------------------------------------------------------------------------

    reg [63:0] cov_pipe_data  [0:15];
    reg        cov_pipe_valid [0:15];
    reg [63:0] cor_pipe_data  [0:15];
    reg        cor_pipe_valid [0:15];
    integer    pipe_stage;
    integer    bad_requests = 0;
    integer    overlap_reads = 0;

    always @(posedge core_clk) begin
        for (pipe_stage = 15; pipe_stage > 0; pipe_stage = pipe_stage - 1) begin
            cov_pipe_data[pipe_stage]  <= cov_pipe_data[pipe_stage - 1];
            cov_pipe_valid[pipe_stage] <= cov_pipe_valid[pipe_stage - 1] && !core_rst;
            cor_pipe_data[pipe_stage]  <= cor_pipe_data[pipe_stage - 1];
            cor_pipe_valid[pipe_stage] <= cor_pipe_valid[pipe_stage - 1] && !core_rst;
        end
        cov_pipe_valid[0] <= cov_dump_read && !core_rst;
        cov_pipe_data[0]  <= cell_value(1'b0, cov_dump_bank, cov_dump_lane, cov_dump_address);
        cor_pipe_valid[0] <= cor_dump_read && !core_rst;
        cor_pipe_data[0]  <= cell_value(1'b1, cor_dump_bank, {5'd0, cor_dump_polarization},
                                        cor_dump_address);

        if (cov_dump_read && (cov_dump_lane >= LANES ||
                              cov_dump_address[6:0] >= run_length(cov_dump_lane)))
            bad_requests = bad_requests + 1;
        if (cor_dump_read && cor_dump_address[6:0] > 94)
            bad_requests = bad_requests + 1;
        if (cov_dump_read && cor_dump_read)
            overlap_reads = overlap_reads + 1;
    end

    initial begin
        for (pipe_stage = 0; pipe_stage < 16; pipe_stage = pipe_stage + 1) begin
            cov_pipe_valid[pipe_stage] = 1'b0;
            cor_pipe_valid[pipe_stage] = 1'b0;
            cov_pipe_data[pipe_stage]  = 64'd0;
            cor_pipe_data[pipe_stage]  = 64'd0;
        end
    end

    assign cov_dump_valid = cov_pipe_valid[COV_LATENCY - 1];
    assign cov_dump_data  = cov_pipe_valid[COV_LATENCY - 1] ? cov_pipe_data[COV_LATENCY - 1] : 64'hx;
    assign cor_dump_valid = cor_pipe_valid[COR_LATENCY - 1];
    assign cor_dump_data  = cor_pipe_valid[COR_LATENCY - 1] ? cor_pipe_data[COR_LATENCY - 1] : 64'hx;

    // ------------------------------------------------------------------------
    // Dump records
    // ------------------------------------------------------------------------

    reg [31:0] record_first  [0:15];
    reg [31:0] record_length [0:15];
    reg [15:0] record_status [0:15];
    reg [15:0] record_tag    [0:15];
    reg        record_bank   [0:15];

    function [31:0] integration_number(input integer k);
        integration_number = 32'h8A5C_0000 | k;
    endfunction

    task automatic start_dump(input integer k, input bank);
        begin
            record_first[k]  = 32'hF000_0000 + k * 29630;
            record_length[k] = 2963 + k;
            record_status[k] = 16'h0001 | (k << 8);
            record_tag[k]    = 16'h1230 + k;
            record_bank[k]   = bank;
            dump_start        <= 1'b1;
            dump_bank         <= bank;
            dump_integration  <= integration_number(k);
            dump_first_sample <= record_first[k];
            dump_length       <= record_length[k];
            dump_status       <= record_status[k];
            dump_config_tag   <= record_tag[k];
            @(posedge core_clk);
            dump_start <= 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Core side monitors
    // ------------------------------------------------------------------------

    integer commit_count    = 0;
    integer cut_events      = 0;
    integer busy_rises      = 0;
    integer busy_falls      = 0;
    integer commits_at_fall = 0;
    reg     busy_seen       = 1'b0;
    integer late_reads      = 0;
    reg     cut_taken       = 1'b0;

    always @(posedge core_clk) begin
        if (dut.fifo_commit && dut.fifo_ready)
            commit_count = commit_count + 1;

        // No bank read from the cycle after a cut to the end of that dump
        if (cut_taken && (cov_dump_read || cor_dump_read))
            late_reads = late_reads + 1;
        if (!dut.formatter.active)
            cut_taken = 1'b0;
        if (dump_cut && dut.formatter.active)
            cut_taken = 1'b1;

        if (event_dump_cut)
            cut_events = cut_events + 1;
        if (dump_busy && !busy_seen)
            busy_rises = busy_rises + 1;
        if (!dump_busy && busy_seen) begin
            busy_falls      = busy_falls + 1;
            commits_at_fall = commit_count;
        end
        busy_seen = dump_busy;
    end

    // ------------------------------------------------------------------------
    // RGMII receiver
    // ------------------------------------------------------------------------

    reg [7:0]  rx [0:4095];
    integer    rx_length      = 0;
    reg        rx_in_frame    = 1'b0;
    reg [3:0]  rx_low_nibble  = 4'd0;
    reg        rx_ctl_rising  = 1'b0;
    integer    idle_bytes     = 1000;
    integer    short_gaps     = 0;
    integer    error_symbols  = 0;
    integer    unknown_outputs = 0;
    integer    aborted_frames = 0;
    integer    frames_started = 0;
    realtime   last_frame_start = 0;

    integer    log_count = 0;
    integer    frame_total [0:15];
    integer    last_seen   [0:15];
    reg [31:0] log_integration [0:2047];
    reg [1:0]  log_channel     [0:2047];
    reg [15:0] log_packet      [0:2047];
    reg [7:0]  log_flags       [0:2047];
    reg [15:0] log_words       [0:2047];
    reg [15:0] log_ident       [0:2047];
    realtime   log_start       [0:2047];

    always @(posedge rgmii_txc) begin
        rx_low_nibble = rgmii_txd;
        rx_ctl_rising = rgmii_tx_ctl;
        if (!core_rst && !eth_rst && ((^rgmii_txd) === 1'bx || (^rgmii_tx_ctl) === 1'bx))
            unknown_outputs = unknown_outputs + 1;
    end

    always @(negedge rgmii_txc) begin
        if (rx_ctl_rising) begin
            if (!rx_in_frame) begin
                rx_in_frame      = 1'b1;
                rx_length        = 0;
                frames_started   = frames_started + 1;
                last_frame_start = $realtime;
                if (idle_bytes < 12)
                    short_gaps = short_gaps + 1;
            end
            if (rgmii_tx_ctl !== 1'b1)
                error_symbols = error_symbols + 1;
            if (rx_length < 4096)
                rx[rx_length] = {rgmii_txd, rx_low_nibble};
            rx_length = rx_length + 1;
        end else begin
            if (rx_in_frame) begin
                rx_in_frame = 1'b0;
                idle_bytes  = 0;
                process_frame;
            end
            idle_bytes = idle_bytes + 1;
        end
    end

    function [15:0] be16(input integer offset);
        be16 = {rx[offset], rx[offset + 1]};
    endfunction

    function [31:0] be32(input integer offset);
        be32 = {rx[offset], rx[offset + 1], rx[offset + 2], rx[offset + 3]};
    endfunction

    function [63:0] be64(input integer offset);
        be64 = {be32(offset), be32(offset + 4)};
    endfunction

    // Frame offsets past the preamble: Ethernet 8, IP 22, UDP 42, dump
    // header 50, data 82
    task automatic process_frame;
        integer    i;
        integer    k;
        integer    count;
        integer    first;
        integer    bad_words;
        reg [31:0] crc;
        reg [31:0] fcs;
        reg [31:0] sum;
        reg [1:0]  channel;
        reg        bank;
        begin
            crc = 32'hFFFFFFFF;
            for (i = 8; i < rx_length - 4; i = i + 1)
                crc = crc32_step(crc, rx[i]);
            fcs = ~crc;
            if (rx_length < 8 + 78 || rx_length > 4096 ||
                {rx[rx_length - 1], rx[rx_length - 2], rx[rx_length - 3], rx[rx_length - 4]} != fcs) begin
                aborted_frames = aborted_frames + 1;
                $display("note at %0t: frame of %0d bytes ends without a valid FCS",
                         $realtime, rx_length);
            end else begin
                check(rx[0] == 8'h55 && rx[1] == 8'h55 && rx[2] == 8'h55 && rx[3] == 8'h55 &&
                      rx[4] == 8'h55 && rx[5] == 8'h55 && rx[6] == 8'h55, "preamble");
                check(rx[7] == 8'hD5, "SFD");

                // Ethernet and IP
                check({be32(8), be16(12)} == HOST_MAC, "destination MAC");
                check({be32(14), be16(18)} == BOARD_MAC, "source MAC");
                check(be16(20) == 16'h0800, "EtherType");
                check(be16(22) == 16'h4500, "IP version, IHL and TOS");
                check(be16(24) == rx_length - 8 - 14 - 4, "IP total length");
                check(be16(28) == 16'h4000, "IP flags DF");
                check(rx[30] == 8'd64, "IP TTL");
                check(rx[31] == 8'd17, "IP protocol");
                check(be32(34) == BOARD_IP, "IP source");
                check(be32(38) == HOST_IP, "IP destination");
                sum = 0;
                for (i = 22; i < 42; i = i + 2)
                    sum = sum + be16(i);
                sum = sum[15:0] + sum[31:16];
                sum = sum[15:0] + sum[31:16];
                check(sum[15:0] == 16'hFFFF, "IP header checksum");

                // UDP
                check(be16(42) == BOARD_PORT, "UDP source port");
                check(be16(44) == HOST_PORT, "UDP destination port");
                check(be16(46) == rx_length - 8 - 14 - 20 - 4, "UDP length");
                check(be16(48) == 16'h0000, "UDP checksum zero");

                // Dump header
                k       = be32(54) & 32'hF;
                channel = rx[70][1:0];
                count   = be16(76);
                first   = be16(74);
                bank    = record_bank[k];
                check(be32(50) == 32'h53434431, "magic");
                check((be32(54) & 32'hFFFF_FFF0) == 32'h8A5C_0000, "integration number");
                check(be32(58) == record_first[k], "first sample");
                check(be32(62) == record_length[k], "integration length");
                check(be16(66) == record_status[k], "status flags");
                check(be16(68) == record_tag[k], "configuration tag");
                check(rx[70] < 4, "channel");
                check(rx[71] < 4, "packet flag bits");
                check(first == be16(72) * 128, "first stream word");
                // Header-only packets end a cut dump and carry flags 0x03
                check(count == ((STREAM_WORDS - first > 128) ? 128 : STREAM_WORDS - first) ||
                      (count == 0 && rx[71] == 8'h03), "word count");
                check(be32(78) == 32'd0, "header zero word");
                check(rx_length == 8 + 14 + 20 + 8 + 32 + 8 * count + 4, "frame length");

                // Data words
                bad_words = 0;
                for (i = 0; i < count; i = i + 1)
                    if (be64(82 + 8 * i) !== stream_value(channel, first + i, bank))
                        bad_words = bad_words + 1;
                check(bad_words == 0, "data words");

                if (log_count < 2048) begin
                    log_integration[log_count] = be32(54);
                    log_channel[log_count]     = channel;
                    log_packet[log_count]      = be16(72);
                    log_flags[log_count]       = rx[71];
                    log_words[log_count]       = count;
                    log_ident[log_count]       = be16(26);
                    log_start[log_count]       = last_frame_start;
                    log_count                  = log_count + 1;
                end
                frame_total[k] = frame_total[k] + 1;
                if (rx[71][0])
                    last_seen[k] = 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenario helpers
    // ------------------------------------------------------------------------

    function integer frames_of(input integer k);
        frames_of = frame_total[k];
    endfunction

    function integer last_frame_of(input integer k);
        last_frame_of = last_seen[k];
    endfunction

    // Log entry of the last packet of one integration, -1 if none
    function integer last_entry_of(input integer k);
        integer i;
        begin
            last_entry_of = -1;
            for (i = 0; i < log_count; i = i + 1)
                if (log_integration[i] == integration_number(k))
                    last_entry_of = i;
        end
    endfunction

    // Last packet of a cut dump: header-only at the expected place, with no
    // other empty packet before it
    task automatic check_header_only(input integer k, input integer channel,
                                     input integer packet);
        integer i;
        integer last;
        integer short_packets;
        begin
            last          = last_entry_of(k);
            short_packets = 0;
            for (i = 0; i < log_count; i = i + 1)
                if (log_integration[i] == integration_number(k) && i != last &&
                    log_words[i] == 0)
                    short_packets = short_packets + 1;
            check(last >= 0, "cut dump has packets");
            if (last >= 0) begin
                check(log_words[last] == 0, "last packet of the cut dump is header-only");
                check(log_flags[last] == 8'h03, "header-only packet has flags 0x03");
                check(log_channel[last] == channel && log_packet[last] == packet,
                      "header-only packet keeps the interrupted packet's place");
                if (log_channel[last] != channel || log_packet[last] != packet)
                    $display("  integration %0d: header-only at channel %0d packet %0d, expected %0d and %0d",
                             k, log_channel[last], log_packet[last], channel, packet);
            end
            check(short_packets == 0, "no other empty packet in the cut dump");
        end
    endtask

    task automatic pulse_cut;
        begin
            dump_cut <= 1'b1;
            @(posedge core_clk);
            dump_cut <= 1'b0;
        end
    endtask

    task automatic wait_dump_end(input integer k, input integer limit_us);
        realtime limit;
        begin
            limit = $realtime + limit_us * 1000.0;
            while (!last_frame_of(k) && $realtime < limit)
                @(posedge core_clk);
            check(last_frame_of(k) != 0, "dump reached its last packet");
            repeat (200) @(posedge eth_clk);
        end
    endtask

    // Packets of one integration in stream order, from packet 0 unless a gap
    // is allowed, each one step after the last outside the gap
    task automatic check_sequence(input integer k, input integer expect_frames,
                                  input integer allow_gap, input integer last_flags);
        integer i;
        integer n;
        integer position;
        integer previous;
        integer gaps;
        integer order_bad;
        integer flags_bad;
        integer ident_bad;
        integer last_index;
        begin
            n         = 0;
            previous  = -1;
            gaps      = 0;
            order_bad = 0;
            flags_bad = 0;
            ident_bad = 0;
            last_index = -1;
            for (i = 0; i < log_count; i = i + 1) begin
                if (log_integration[i] == integration_number(k)) begin
                    position = log_channel[i] * PACKETS + log_packet[i];
                    if (position != previous + 1) begin
                        if (allow_gap && position > previous + 1)
                            gaps = gaps + 1;
                        else
                            order_bad = order_bad + 1;
                    end
                    if (last_index >= 0 && log_ident[i] != log_ident[last_index] + 16'd1 &&
                        !(allow_gap && position != previous + 1))
                        ident_bad = ident_bad + 1;
                    if (log_flags[i] != 0 && n != expect_frames - 1)
                        flags_bad = flags_bad + 1;
                    if (n == expect_frames - 1 && log_flags[i] != last_flags)
                        flags_bad = flags_bad + 1;
                    previous   = position;
                    last_index = i;
                    n          = n + 1;
                end
            end
            check(n == expect_frames, "frame count of the dump");
            check(order_bad == 0, "packet order");
            check(gaps <= allow_gap, "gaps in the packet sequence");
            check(flags_bad == 0, "packet flags");
            check(ident_bad == 0, "IP identification sequence");
            if (n != expect_frames)
                $display("  integration %0d: %0d frames, expected %0d", k, n, expect_frames);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    integer    k;
    integer    commits_before;
    integer    cuts_before;
    integer    aborted_before;
    integer    log_before;
    integer    reset_channel;
    integer    reset_packet;
    integer    cut_channel;
    integer    cut_packet;
    integer    wait_channel;
    integer    wait_packet;
    integer    first_after;
    integer    i;
    realtime   release_time;
    realtime   ready_time;
    realtime   write_time;
    reg        busy_at_start;

    initial begin
        $timeformat(-6, 3, " us", 12);
        for (k = 0; k < 16; k = k + 1) begin
            frame_total[k] = 0;
            last_seen[k]   = 0;
        end

        // CRC self-test on the standard check string
        crc_check_string;

        repeat (10) @(posedge core_clk);
        core_rst <= 1'b0;
        @(posedge eth_clk);
        eth_rst <= 1'b0;
        repeat (50) @(posedge core_clk);

        // A: dumps disabled
        if (FULL) begin
            cfg_dump_enable <= 1'b0;
            start_dump(0, 1'b0);
            repeat (3000) @(posedge core_clk);
            check(frames_started == 0, "no frame while dumps are disabled");
            check(busy_rises == 0, "dump_busy stays low while dumps are disabled");
            cfg_dump_enable <= 1'b1;
            @(posedge core_clk);
        end

        // B: one full dump
        start_dump(1, 1'b1);
        @(posedge core_clk);
        check(dump_busy == 1'b1, "dump_busy high after dump_start");
        commits_before = commit_count;
        wait_dump_end(1, 3000);
        check_sequence(1, TOTAL_PACKETS, 0, 1);
        check(commits_at_fall - commits_before == TOTAL_PACKETS,
              "dump_busy falls with the last frame written");
        check(aborted_frames == 0, "no aborted frame in a full dump");

        if (FULL) begin
            // C: cut after the packet's last read, next record queued behind it
            cuts_before = cut_events;
            commits_before = commit_count;
            start_dump(2, 1'b0);
            while (frames_of(2) < 5) @(posedge core_clk);
            while (!(dut.formatter.state == 3'd3 && !dut.formatter.issue_more))
                @(posedge core_clk);
            k = commit_count - commits_before;
            dump_cut <= 1'b1;
            @(posedge core_clk);
            dump_cut <= 1'b0;
            // Sooner than integration control would, so the record queues
            repeat (2) @(posedge core_clk);
            busy_at_start = dump_busy;
            start_dump(3, 1'b1);
            wait_dump_end(2, 1000);
            wait_dump_end(3, 3000);
            check(cut_events - cuts_before == 1, "one cut event");
            check(busy_at_start == 1'b1, "second record arrived while the cut dump was busy");
            check_sequence(2, k + 1, 0, 3);
            check(last_entry_of(2) >= 0 && log_words[last_entry_of(2)] == 128,
                  "packet read before the cut is sent whole");
            check_sequence(3, TOTAL_PACKETS, 0, 1);
            dump_cut <= 1'b1;
            @(posedge core_clk);
            dump_cut <= 1'b0;
            repeat (10) @(posedge core_clk);
            check(cut_events - cuts_before == 1, "no cut event while idle");

            // C2: cut while the packet's reads are being issued
            cuts_before = cut_events;
            start_dump(7, 1'b0);
            while (frames_of(7) < 3) @(posedge core_clk);
            while (!(dut.formatter.state == 3'd3 && dut.formatter.issue_more &&
                     dut.formatter.words_received > 3))
                @(posedge core_clk);
            cut_channel = dut.formatter.channel;
            cut_packet  = dut.formatter.packet_index;
            pulse_cut;
            repeat (300) @(posedge core_clk);
            start_dump(8, 1'b1);

            // C3: cut while waiting for frame FIFO space
            while (frames_of(8) < 3) @(posedge core_clk);
            while (!(dut.formatter.state == 3'd2 && dut.formatter.packet_index > 4))
                @(posedge core_clk);
            wait_channel = dut.formatter.channel;
            wait_packet  = dut.formatter.packet_index;
            pulse_cut;
            wait_dump_end(7, 1000);
            wait_dump_end(8, 1000);
            check(cut_events - cuts_before == 2, "one cut event per cut dump");
            check_header_only(7, cut_channel, cut_packet);
            check_sequence(7, cut_channel * PACKETS + cut_packet + 1, 0, 3);
            check_header_only(8, wait_channel, wait_packet);
            check_sequence(8, wait_channel * PACKETS + wait_packet + 1, 0, 3);

            // D: Ethernet reset in mid-frame and mid-packet
            aborted_before = aborted_frames;
            start_dump(4, 1'b0);
            while (frames_of(4) < 3) @(posedge core_clk);
            while (!(dut.formatter.state == 3'd3 && dut.formatter.words_received > 20 &&
                     rgmii_tx_ctl))
                @(posedge core_clk);
            reset_channel = dut.formatter.channel;
            reset_packet  = dut.formatter.packet_index;
            log_before    = log_count;
            @(posedge eth_clk);
            eth_rst <= 1'b1;
            repeat (40) @(posedge eth_clk);
            eth_rst <= 1'b0;
            release_time = $realtime;
            @(posedge core_clk);
            while (!dut.fifo_ready) @(posedge core_clk);
            ready_time = $realtime;
            while (!dut.fifo_write) @(posedge core_clk);
            write_time = $realtime;
            check(write_time - ready_time <= (COV_LATENCY + COR_LATENCY + 4) * 2 * CORE_HALF,
                  "first FIFO write within the first cycles after reset");
            while (log_count == log_before && $realtime < release_time + 20000.0)
                @(posedge core_clk);
            check(log_count > log_before, "frame after the Ethernet reset");
            first_after = log_before;
            check(log_start[first_after] - release_time < 3000.0,
                  "first frame starts within 3 us of the reset release");
            check(log_channel[first_after] == reset_channel &&
                  log_packet[first_after] == reset_packet,
                  "interrupted packet is built again after the reset");
            wait_dump_end(4, 3000);
            check(aborted_frames - aborted_before == 1, "one frame cut on the wire by the reset");
            check_sequence(4, frames_of(4), 1, 1);
            check(frames_of(4) < TOTAL_PACKETS, "queued frames were flushed by the reset");

            // E: core reset in mid-dump, record taken in the first cycle after
            aborted_before = aborted_frames;
            start_dump(5, 1'b1);
            while (frames_of(5) < 3) @(posedge core_clk);
            while (!(rgmii_tx_ctl && dut.mac.state == 3'd3)) @(posedge core_clk);
            repeat (100) @(posedge core_clk);
            core_rst <= 1'b1;
            repeat (10) @(posedge core_clk);
            core_rst <= 1'b0;
            log_before = log_count;
            start_dump(6, 1'b0);
            wait_dump_end(6, 3000);
            check(aborted_frames - aborted_before <= 1, "at most one frame cut by the core reset");
            k = 0;
            for (i = log_before; i < log_count; i = i + 1)
                if (log_integration[i] == integration_number(5))
                    k = k + 1;
            check(k == 0, "no frame of the reset dump after the core reset");
            check_sequence(6, TOTAL_PACKETS, 0, 1);
            for (i = 0; i < log_count; i = i + 1)
                if (log_integration[i] == integration_number(6) && log_channel[i] == 0 &&
                    log_packet[i] == 0)
                    check(log_ident[i] == 16'd0, "IP identification restarts after core reset");
        end

        // F: Ethernet reset held across a cut, next record queued behind it
        cuts_before    = cut_events;
        aborted_before = aborted_frames;
        start_dump(9, 1'b0);
        while (frames_of(9) < 4) @(posedge core_clk);
        while (!(dut.formatter.state == 3'd3 && dut.formatter.words_received > 20 &&
                 rgmii_tx_ctl))
            @(posedge core_clk);
        @(posedge eth_clk);
        eth_rst <= 1'b1;
        repeat (200) @(posedge eth_clk);
        cut_channel = dut.formatter.channel;
        cut_packet  = dut.formatter.packet_index;
        check(!dut.fifo_ready, "frame FIFO in reset when the cut arrives");
        pulse_cut;
        repeat (300) @(posedge core_clk);
        start_dump(10, 1'b1);
        repeat (2000) @(posedge eth_clk);
        log_before = log_count;
        check(frames_of(9) < TOTAL_PACKETS && !last_frame_of(9),
              "cut dump not ended while the Ethernet side is in reset");
        eth_rst <= 1'b0;
        wait_dump_end(9, 100);
        wait_dump_end(10, 3000);
        check(log_count > log_before && log_integration[log_before] == integration_number(9),
              "header-only packet is the first frame after the reset");
        check(cut_events - cuts_before == 1, "one cut event for the reset dump");
        check(aborted_frames - aborted_before == 1, "one frame cut on the wire by the reset");
        check_header_only(9, cut_channel, cut_packet);
        check_sequence(9, frames_of(9), 1, 3);
        check_sequence(10, TOTAL_PACKETS, 0, 1);

        // Whole-run checks
        check(late_reads == 0, "no bank read after a cut");
        check(bad_requests == 0, "read requests inside the lane runs");
        check(overlap_reads == 0, "no overlapping reads on the two ports");
        check(short_gaps == 0, "inter-frame gap of at least 12 bytes");
        check(error_symbols == 0, "no transmit error symbols");
        check(unknown_outputs == 0, "no unknown value on the RGMII outputs");
        check(dump_busy == 1'b0, "dump_busy low at the end");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "dump_path_tb failed");
        $finish;
    end

    task automatic crc_check_string;
        reg [31:0] crc;
        reg [7:0]  text [0:8];
        integer    n;
        begin
            for (n = 0; n < 9; n = n + 1)
                text[n] = 8'h31 + n;
            crc = 32'hFFFFFFFF;
            for (n = 0; n < 9; n = n + 1)
                crc = crc32_step(crc, text[n]);
            check(~crc == 32'hCBF43926, "testbench CRC-32 check value");
        end
    endtask

    // Watchdog
    initial begin
        #60_000_000;
        $display("FAIL: watchdog expired");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "dump_path_tb timed out");
    end

endmodule

`default_nettype wire
