// ============================================================================
// reg_file_tb.sv  Register map, shadow, commit and solver access checks
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module reg_file_tb;

    localparam int TABLE_WORDS = 752;
    localparam int TIMEOUT     = 32;

    // ------------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------------

    localparam logic [15:0] BOARD_ID         = 16'h0000;
    localparam logic [15:0] CONTROL          = 16'h0004;
    localparam logic [15:0] COMMIT           = 16'h0008;
    localparam logic [15:0] STATUS           = 16'h000C;
    localparam logic [15:0] CONFIG_TAG       = 16'h0010;
    localparam logic [15:0] LAST_INTEGRATION = 16'h0014;
    localparam logic [15:0] LENGTH           = 16'h0020;
    localparam logic [15:0] REFERENCE_BEAMS  = 16'h0024;
    localparam logic [15:0] SOLVER_GAIN      = 16'h0028;
    localparam logic [15:0] WEIGHT_SET       = 16'h002C;
    localparam logic [15:0] LENGTH_ACTIVE    = 16'h0030;
    // An access completes three cycles after it is presented (interface, 2.1)
    localparam int          ACCESS_CYCLES    = 3;
    localparam logic [15:0] REFERENCE_ACTIVE = 16'h0034;
    localparam logic [15:0] WEIGHT_LATENCY   = 16'h0038;
    localparam logic [15:0] HOST_MAC_HIGH    = 16'h0040;
    localparam logic [15:0] HOST_MAC_LOW     = 16'h0044;
    localparam logic [15:0] HOST_IP          = 16'h0048;
    localparam logic [15:0] HOST_PORT        = 16'h004C;
    localparam logic [15:0] BOARD_MAC_HIGH   = 16'h0050;
    localparam logic [15:0] BOARD_MAC_LOW    = 16'h0054;
    localparam logic [15:0] BOARD_IP         = 16'h0058;
    localparam logic [15:0] BOARD_PORT       = 16'h005C;
    localparam logic [15:0] MDIO_COMMAND     = 16'h0060;
    localparam logic [15:0] MDIO_STATUS      = 16'h0064;
    localparam logic [15:0] COUNT_GOOD       = 16'h0080;
    localparam logic [15:0] COUNT_BAD        = 16'h0084;
    localparam logic [15:0] COUNT_ABANDONED  = 16'h0088;
    localparam logic [15:0] COUNT_DUMP_CUT   = 16'h008C;
    localparam logic [15:0] DROP_CRC         = 16'h0090;
    localparam logic [15:0] DROP_OTHER       = 16'h00A0;
    localparam logic [15:0] OVERFLOW         = 16'h00B0;
    localparam logic [15:0] LOCK_LOSS        = 16'h00C0;
    localparam logic [15:0] COUNT_SOLVED     = 16'h00D0;
    localparam logic [15:0] COUNT_SETS_SENT  = 16'h00D4;
    localparam logic [15:0] H_TABLE          = 16'h1000;
    localparam logic [15:0] GAIN             = 16'h2000;

    // ------------------------------------------------------------------------
    // Clock, reset, results
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst = 1'b1;
    int   passed = 0;
    int   failed = 0;

    always #4 clk = ~clk;

    task automatic check(input bit ok, input string name, input string detail = "");
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s%s", name, detail == "" ? "" : {": ", detail});
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        reg_valid = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_address = 16'd0;
    logic [31:0] reg_write_data = 32'd0;
    logic        reg_ready;
    logic [31:0] reg_read_data;
    logic [1:0]  reg_status;
    logic        config_apply = 1'b0;

    logic        cfg_loop_enable, cfg_dump_enable, core_reset_pulse, phy_reset_start;
    logic        phy_reset_active = 1'b0;
    logic        response_commit  = 1'b0;
    logic        response_idle    = 1'b1;
    logic        bridge_hold;
    logic [7:0]  cfg_domain_reset;
    logic [31:0] cfg_length;
    logic [6:0]  cfg_reference_x, cfg_reference_y;
    logic [3:0]  cfg_solver_gain, cfg_table_shift;
    logic        cfg_weight_set, cfg_h_bank, cfg_solve_enable;
    logic [15:0] cfg_config_tag, cfg_weight_latency;

    logic        table_lock, table_write, table_bank, table_done;
    logic [9:0]  table_index;
    logic [31:0] table_data;
    logic        gain_read, gain_done;
    logic [9:0]  gain_index;
    logic [35:0] gain_data;

    logic        mdio_start, mdio_busy;
    logic [26:0] mdio_command;
    logic [15:0] mdio_read_data;

    logic [47:0] cfg_host_mac, cfg_board_mac;
    logic [31:0] cfg_host_ip, cfg_board_ip;
    logic [15:0] cfg_host_port, cfg_board_port;

    logic [2:0]  link_locked = 3'b000;
    logic [11:0] lane_locked = 12'd0;
    logic [2:0]  link_active = 3'b000;
    logic        grid_anchored = 1'b0;
    logic        dump_busy = 1'b0;
    logic        rx_activity = 1'b0;
    logic [31:0] last_integration = 32'd0;
    logic        settled = 1'b0;

    logic        event_good = 1'b0, event_bad = 1'b0, event_abandoned = 1'b0;
    logic        event_dump_cut = 1'b0, event_solved = 1'b0, event_set_sent = 1'b0;
    logic [2:0]  event_drop_crc = 3'd0, event_drop_other = 3'd0, event_overflow = 3'd0;

    reg_file dut (
        .clk                (clk),
        .rst                (rst),
        .reg_valid          (reg_valid),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_ready          (reg_ready),
        .reg_read_data      (reg_read_data),
        .reg_status         (reg_status),
        .config_apply       (config_apply),
        .cfg_loop_enable    (cfg_loop_enable),
        .cfg_dump_enable    (cfg_dump_enable),
        .cfg_domain_reset   (cfg_domain_reset),
        .core_reset_pulse   (core_reset_pulse),
        .phy_reset_start    (phy_reset_start),
        .phy_reset_active   (phy_reset_active),
        .response_commit    (response_commit),
        .response_idle      (response_idle),
        .bridge_hold        (bridge_hold),
        .cfg_length         (cfg_length),
        .cfg_reference_x    (cfg_reference_x),
        .cfg_reference_y    (cfg_reference_y),
        .cfg_solver_gain    (cfg_solver_gain),
        .cfg_table_shift    (cfg_table_shift),
        .cfg_weight_set     (cfg_weight_set),
        .cfg_config_tag     (cfg_config_tag),
        .cfg_weight_latency (cfg_weight_latency),
        .cfg_h_bank         (cfg_h_bank),
        .cfg_solve_enable   (cfg_solve_enable),
        .table_lock         (table_lock),
        .table_write        (table_write),
        .table_bank         (table_bank),
        .table_index        (table_index),
        .table_data         (table_data),
        .table_done         (table_done),
        .gain_read          (gain_read),
        .gain_index         (gain_index),
        .gain_data          (gain_data),
        .gain_done          (gain_done),
        .mdio_start         (mdio_start),
        .mdio_command       (mdio_command),
        .mdio_busy          (mdio_busy),
        .mdio_read_data     (mdio_read_data),
        .cfg_host_mac       (cfg_host_mac),
        .cfg_host_ip        (cfg_host_ip),
        .cfg_host_port      (cfg_host_port),
        .cfg_board_mac      (cfg_board_mac),
        .cfg_board_ip       (cfg_board_ip),
        .cfg_board_port     (cfg_board_port),
        .link_locked        (link_locked),
        .lane_locked        (lane_locked),
        .link_active        (link_active),
        .grid_anchored      (grid_anchored),
        .dump_busy          (dump_busy),
        .rx_activity        (rx_activity),
        .last_integration   (last_integration),
        .settled            (settled),
        .event_good         (event_good),
        .event_bad          (event_bad),
        .event_abandoned    (event_abandoned),
        .event_dump_cut     (event_dump_cut),
        .event_drop_crc     (event_drop_crc),
        .event_drop_other   (event_drop_other),
        .event_overflow     (event_overflow),
        .event_solved       (event_solved),
        .event_set_sent     (event_set_sent)
    );

    // ------------------------------------------------------------------------
    // Solver stub: answers a table write or gain read solver_delay cycles
    // after the request rises, or never when solver_delay is 0
    // ------------------------------------------------------------------------

    int          solver_delay = 4;
    int          solver_left = -1;
    logic        solver_is_read;
    logic        table_write_last = 1'b0;
    logic        gain_read_last = 1'b0;
    int          table_requests = 0;
    int          gain_requests = 0;
    logic        request_bank;
    logic [9:0]  request_index;
    logic [31:0] request_data;
    logic [31:0] h_table [2][TABLE_WORDS];
    logic [35:0] gains [TABLE_WORDS];

    always @(posedge clk) begin
        table_done       <= 1'b0;
        gain_done        <= 1'b0;
        table_write_last <= table_write;
        gain_read_last   <= gain_read;
        // gain_data is only valid with gain_done
        gain_data        <= 36'hA_5A5A_5A5A;

        if (table_write && !table_write_last) begin
            table_requests++;
            request_bank   = table_bank;
            request_index  = table_index;
            request_data   = table_data;
            solver_is_read = 1'b0;
            solver_left    = solver_delay;
        end else if (gain_read && !gain_read_last) begin
            gain_requests++;
            request_index  = gain_index;
            solver_is_read = 1'b1;
            solver_left    = solver_delay;
        end

        if (solver_left > 1) begin
            solver_left--;
        end else if (solver_left == 1) begin
            solver_left = -1;
            if (solver_is_read) begin
                gain_done <= 1'b1;
                gain_data <= gains[request_index];
            end else begin
                table_done <= 1'b1;
                h_table[request_bank][request_index] = request_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // PHY management stub: a frame of mdio_frame cycles, a read returns its
    // own register and address bits mixed into a fixed pattern
    // ------------------------------------------------------------------------

    int          mdio_frame = 200;
    int          mdio_left = 0;
    int          mdio_starts = 0;
    logic [26:0] mdio_last;

    initial begin
        mdio_busy      = 1'b0;
        mdio_read_data = 16'd0;
    end

    always @(posedge clk) begin
        if (mdio_start) begin
            mdio_starts++;
            mdio_last = mdio_command;
            mdio_left = mdio_frame;
            mdio_busy <= 1'b1;
        end else if (mdio_left > 1) begin
            mdio_left--;
        end else if (mdio_left == 1) begin
            mdio_left = 0;
            mdio_busy <= 1'b0;
            if (!mdio_last[26])
                mdio_read_data <= 16'hB000 | {6'd0, mdio_last[25:16]};
        end
    end

    // ------------------------------------------------------------------------
    // PHY reset counter of clock_reset, and the response FIFO as the bridge
    // and the MAC use it
    // ------------------------------------------------------------------------

    localparam int PHY_RESET_CYCLES = 2097152;
    localparam int RESPONSE_TAIL    = 256;
    localparam int RESET_WAIT       = 16384;

    int cycle = 0;
    int phy_count = 0;
    int phy_starts = 0;
    int core_pulses = 0;
    int phy_start_cycle = -1;
    int core_pulse_cycle = -1;
    int idle_cycle = -1;

    always @(posedge clk) begin
        cycle++;
        if (phy_reset_start) begin
            phy_starts++;
            phy_start_cycle = cycle;
            phy_count       = PHY_RESET_CYCLES;
        end else if (phy_count > 0) begin
            phy_count--;
        end
        if (core_reset_pulse) begin
            core_pulses++;
            core_pulse_cycle = cycle;
        end
        phy_reset_active <= phy_reset_start || phy_count > 0;
    end

    // The bridge commits the response delay cycles after the write is done,
    // and the MAC takes drain cycles to empty the FIFO
    task automatic respond(input int delay, input int drain);
        repeat (delay) @(negedge clk);
        response_commit = 1'b1;
        response_idle   = 1'b0;
        @(negedge clk);
        response_commit = 1'b0;
        repeat (drain) @(negedge clk);
        response_idle = 1'b1;
        idle_cycle    = cycle;
    endtask

    // Cycles from the write until a reset output pulses, at most limit
    task automatic wait_reset_output(input bit phy, input int limit, output int waited);
        int starts;
        starts = phy ? phy_starts : core_pulses;
        waited = 0;
        while ((phy ? phy_starts : core_pulses) == starts && waited < limit) begin
            @(posedge clk);
            #1;
            waited++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bus access: presented on a falling edge, held until reg_ready. cycles
    // counts rising edges from the one that sees the request to the one
    // after which reg_ready is high.
    // ------------------------------------------------------------------------

    logic [31:0] read_data;
    logic [1:0]  status;
    int          cycles;

    task automatic access(input bit write, input logic [15:0] address,
                          input logic [31:0] data, input bit apply = 1'b0);
        @(negedge clk);
        reg_valid      = 1'b1;
        reg_write      = write;
        reg_address    = address;
        reg_write_data = data;
        config_apply   = apply;
        cycles = 0;
        do begin
            @(posedge clk);
            #1;
            config_apply = 1'b0;
            cycles++;
        end while (!reg_ready && cycles < 200);
        read_data = reg_read_data;
        status    = reg_status;
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                  input bit apply = 1'b0);
        access(1'b1, address, data, apply);
    endtask

    task automatic read_value(input logic [15:0] address, output logic [31:0] value);
        access(1'b0, address, 32'd0);
        value = read_data;
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] want,
                               input string name);
        logic [31:0] value;
        read_value(address, value);
        check(value === want && status == 2'd0 && cycles == ACCESS_CYCLES, name,
              $sformatf("0x%04h read 0x%08h status %0d in %0d cycles, expected 0x%08h",
                        address, value, status, cycles, want));
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                                input logic [1:0] want_status, input string name);
        write_register(address, data);
        check(status == want_status && read_data == 32'd0 && cycles == ACCESS_CYCLES, name,
              $sformatf("write 0x%08h to 0x%04h: status %0d, read data 0x%08h, %0d cycles",
                        data, address, status, read_data, cycles));
    endtask

    task automatic apply_pulse();
        @(negedge clk);
        config_apply = 1'b1;
        @(negedge clk);
        config_apply = 1'b0;
    endtask

    task automatic pulse_events(input int which, input int count);
        repeat (count) begin
            @(negedge clk);
            case (which)
                0:  event_good       = 1'b1;
                1:  event_bad        = 1'b1;
                2:  event_abandoned  = 1'b1;
                3:  event_dump_cut   = 1'b1;
                4:  event_drop_crc   = 3'b001;
                5:  event_drop_crc   = 3'b010;
                6:  event_drop_crc   = 3'b100;
                7:  event_drop_other = 3'b001;
                8:  event_drop_other = 3'b010;
                9:  event_drop_other = 3'b100;
                10: event_overflow   = 3'b001;
                11: event_overflow   = 3'b010;
                12: event_overflow   = 3'b100;
                13: link_locked      = 3'b110;
                14: link_locked      = 3'b101;
                15: link_locked      = 3'b011;
                16: event_solved     = 1'b1;
                17: event_set_sent   = 1'b1;
                default: ;
            endcase
            @(negedge clk);
            {event_good, event_bad, event_abandoned, event_dump_cut} = 4'd0;
            {event_drop_crc, event_drop_other, event_overflow} = 9'd0;
            {event_solved, event_set_sent} = 2'd0;
            link_locked = 3'b111;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset values of the register map and of the configuration outputs
    // ------------------------------------------------------------------------

    task automatic check_reset_values(input string group);
        expect_read(BOARD_ID,         32'h5343_0001, {group, "/BOARD_ID"});
        expect_read(CONTROL,          32'h0000_0003, {group, "/CONTROL"});
        expect_read(COMMIT,           32'h0000_0000, {group, "/COMMIT"});
        expect_read(CONFIG_TAG,       32'h0000_0000, {group, "/CONFIG_TAG"});
        expect_read(LENGTH,           32'd2963,      {group, "/LENGTH"});
        expect_read(REFERENCE_BEAMS,  32'h0000_0100, {group, "/REFERENCE_BEAMS"});
        expect_read(SOLVER_GAIN,      32'h0000_0003, {group, "/SOLVER_GAIN"});
        expect_read(WEIGHT_SET,       32'h0000_0000, {group, "/WEIGHT_SET"});
        expect_read(LENGTH_ACTIVE,    32'd2963,      {group, "/LENGTH_ACTIVE"});
        expect_read(REFERENCE_ACTIVE, 32'h0000_0100, {group, "/REFERENCE_ACTIVE"});
        expect_read(WEIGHT_LATENCY,   32'h0000_0000, {group, "/WEIGHT_LATENCY"});
        expect_read(HOST_MAC_HIGH,    32'h0000_0200, {group, "/HOST_MAC_HIGH"});
        expect_read(HOST_MAC_LOW,     32'h0000_0001, {group, "/HOST_MAC_LOW"});
        expect_read(HOST_IP,          32'h0A00_0001, {group, "/HOST_IP"});
        expect_read(HOST_PORT,        32'd16384,     {group, "/HOST_PORT"});
        expect_read(BOARD_MAC_HIGH,   32'h0000_0200, {group, "/BOARD_MAC_HIGH"});
        expect_read(BOARD_MAC_LOW,    32'h0000_0002, {group, "/BOARD_MAC_LOW"});
        expect_read(BOARD_IP,         32'h0A00_0002, {group, "/BOARD_IP"});
        expect_read(BOARD_PORT,       32'd16385,     {group, "/BOARD_PORT"});
        for (int i = 0; i < 18; i++) begin
            logic [15:0] address;
            address = i < 4  ? COUNT_GOOD + 16'(4 * i) :
                      i < 16 ? DROP_CRC + 16'(16 * ((i - 4) / 3) + 4 * ((i - 4) % 3)) :
                               COUNT_SOLVED + 16'(4 * (i - 16));
            expect_read(address, 32'd0, $sformatf("%s/counter_0x%04h", group, address));
        end
        check(cfg_loop_enable && cfg_dump_enable && cfg_domain_reset == 8'd0 &&
              !phy_reset_start && !core_reset_pulse && !bridge_hold, {group, "/control_outputs"});
        check(cfg_length == 32'd2963 && cfg_reference_x == 7'd0 && cfg_reference_y == 7'd1 &&
              cfg_solver_gain == 4'd3 && cfg_table_shift == 4'd0 && !cfg_weight_set &&
              cfg_config_tag == 16'd0 && cfg_weight_latency == 16'd0 && !cfg_h_bank,
              {group, "/active_outputs"});
        check(!cfg_solve_enable, {group, "/solve_disabled"});
        check(cfg_host_mac == 48'h0200_0000_0001 && cfg_host_ip == 32'h0A00_0001 &&
              cfg_host_port == 16'd16384 && cfg_board_mac == 48'h0200_0000_0002 &&
              cfg_board_ip == 32'h0A00_0002 && cfg_board_port == 16'd16385,
              {group, "/network_outputs"});
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] value;
        int          requests_before;

        for (int i = 0; i < TABLE_WORDS; i++) begin
            gains[i] = {18'(i * 341 - 100000), 18'(70000 - i * 97)};
            h_table[0][i] = 32'd0;
            h_table[1][i] = 32'd0;
        end
        last_integration = 32'h1234_5678;

        // no access is taken while the core domain is in reset
        repeat (3) @(negedge clk);
        reg_valid   = 1'b1;
        reg_address = BOARD_ID;
        begin
            int ready_seen = 0;
            repeat (6) begin
                @(posedge clk);
                #1;
                if (reg_ready)
                    ready_seen++;
            end
            check(ready_seen == 0, "reset/no_access", $sformatf("%0d ready cycles", ready_seen));
        end
        @(negedge clk);
        reg_valid = 1'b0;
        rst = 1'b0;
        repeat (2) @(negedge clk);

        check_reset_values("reset");
        expect_read(LAST_INTEGRATION, 32'h1234_5678, "reset/LAST_INTEGRATION");
        expect_read(STATUS, 32'd0, "reset/STATUS");
        expect_read(MDIO_STATUS, 32'd0, "reset/MDIO_STATUS");

        // --------------------------------------------------------------------
        // Read-back and reserved bits of the read-write registers
        // --------------------------------------------------------------------

        begin
            logic [15:0] address [11] = '{WEIGHT_LATENCY, HOST_MAC_HIGH, HOST_MAC_LOW, HOST_IP,
                                          HOST_PORT, BOARD_MAC_HIGH, BOARD_MAC_LOW, BOARD_IP,
                                          BOARD_PORT, SOLVER_GAIN, CONTROL};
            logic [31:0] mask [11] = '{32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF,
                                       32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
                                       32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
                                       32'h0000_0F0F, 32'h0000_5F03};
            logic [31:0] pattern [3] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'h0000_0000};
            foreach (address[i]) begin
                foreach (pattern[p]) begin
                    logic [31:0] data;
                    // Bits 13, 15, 16 and 17 of CONTROL start timed
                    // resets, checked below
                    data = address[i] == CONTROL ? pattern[p] & ~32'h0003_A000 : pattern[p];
                    expect_write(address[i], data, 2'd0,
                                 $sformatf("readback/write_0x%04h_%0d", address[i], p));
                    expect_read(address[i], data & mask[i],
                                $sformatf("readback/0x%04h_%0d", address[i], p));
                end
            end
        end

        // network outputs follow their registers at once
        write_register(HOST_MAC_HIGH, 32'h0000_1122);
        write_register(HOST_MAC_LOW, 32'h3344_5566);
        write_register(HOST_IP, 32'hC0A8_0102);
        write_register(HOST_PORT, 32'h0000_1F90);
        write_register(BOARD_MAC_HIGH, 32'h0000_AABB);
        write_register(BOARD_MAC_LOW, 32'hCCDD_EEFF);
        write_register(BOARD_IP, 32'hC0A8_0103);
        write_register(BOARD_PORT, 32'h0000_1F91);
        check(cfg_host_mac == 48'h1122_3344_5566 && cfg_host_ip == 32'hC0A8_0102 &&
              cfg_host_port == 16'h1F90 && cfg_board_mac == 48'hAABB_CCDD_EEFF &&
              cfg_board_ip == 32'hC0A8_0103 && cfg_board_port == 16'h1F91,
              "readback/network_outputs");
        write_register(WEIGHT_LATENCY, 32'h0001_0123);
        check(cfg_weight_latency == 16'h0123, "readback/weight_latency_output");

        // read-only registers ignore writes
        begin
            logic [15:0] address [6] = '{BOARD_ID, STATUS, CONFIG_TAG, LAST_INTEGRATION,
                                         LENGTH_ACTIVE, REFERENCE_ACTIVE};
            logic [31:0] want [6] = '{32'h5343_0001, 32'd0, 32'd0, 32'h1234_5678, 32'd2963,
                                      32'h0000_0100};
            foreach (address[i]) begin
                expect_write(address[i], 32'hFFFF_FFFF, 2'd0,
                             $sformatf("read_only/write_0x%04h", address[i]));
                expect_read(address[i], want[i], $sformatf("read_only/0x%04h", address[i]));
            end
            expect_write(COUNT_GOOD, 32'hFFFF_FFFF, 2'd0, "read_only/write_COUNT_GOOD");
            expect_read(COUNT_GOOD, 32'd0, "read_only/COUNT_GOOD");
            expect_write(MDIO_STATUS, 32'hFFFF_FFFF, 2'd0, "read_only/write_MDIO_STATUS");
            expect_read(MDIO_STATUS, 32'd0, "read_only/MDIO_STATUS");
            check(mdio_starts == 0, "read_only/no_mdio_frame");
        end

        // unmapped addresses read zero and ignore writes
        begin
            logic [15:0] address [15] = '{16'h0018, 16'h001C, 16'h003C, 16'h0068, 16'h007C,
                                          16'h009C, 16'h00D8, 16'h0FFC, 16'h1BC0, 16'h1FFC,
                                          16'h3780, 16'h4000, 16'h8038, 16'hC020, 16'hFFFC};
            requests_before = table_requests + gain_requests;
            foreach (address[i]) begin
                expect_write(address[i], 32'hFFFF_FFFF, 2'd0,
                             $sformatf("unmapped/write_0x%04h", address[i]));
                expect_read(address[i], 32'd0, $sformatf("unmapped/0x%04h", address[i]));
            end
            check(table_requests + gain_requests == requests_before, "unmapped/no_solver_access");
            expect_read(LENGTH, 32'd2963, "unmapped/LENGTH_kept");
            expect_read(WEIGHT_LATENCY, 32'h0000_0123, "unmapped/WEIGHT_LATENCY_kept");
        end

        // byte address bits 1 and 0 are ignored
        expect_read(BOARD_ID | 16'd1, 32'h5343_0001, "byte_address/read_1");
        expect_read(BOARD_ID | 16'd2, 32'h5343_0001, "byte_address/read_2");
        expect_read(BOARD_ID | 16'd3, 32'h5343_0001, "byte_address/read_3");
        write_register(WEIGHT_LATENCY | 16'd3, 32'h0000_0456);
        expect_read(WEIGHT_LATENCY, 32'h0000_0456, "byte_address/write_3");

        // --------------------------------------------------------------------
        // Clamping of LENGTH and REFERENCE_BEAMS
        // --------------------------------------------------------------------

        begin
            logic [31:0] length_in [8] = '{32'd5000, 32'd0, 32'd2962, 32'd2963, 32'd29630,
                                           32'd29631, 32'hFFFF_FFFF, 32'h8000_0BB8};
            logic [31:0] length_out [8] = '{32'd5000, 32'd2963, 32'd2963, 32'd2963,
                                            32'd29630, 32'd29630, 32'd29630, 32'd29630};
            logic [31:0] beams_in [6] = '{32'h0000_2A05, 32'h0000_4747, 32'h0000_4848,
                                          32'hFFFF_FFFF, 32'h0000_8080, 32'h0000_4700};
            logic [31:0] beams_out [6] = '{32'h0000_2A05, 32'h0000_4747, 32'h0000_4747,
                                           32'h0000_4747, 32'h0000_0000, 32'h0000_4700};
            foreach (length_in[i]) begin
                write_register(LENGTH, length_in[i]);
                expect_read(LENGTH, length_out[i], $sformatf("clamp/LENGTH_%0d", length_in[i]));
            end
            foreach (beams_in[i]) begin
                write_register(REFERENCE_BEAMS, beams_in[i]);
                expect_read(REFERENCE_BEAMS, beams_out[i],
                            $sformatf("clamp/REFERENCE_BEAMS_%08h", beams_in[i]));
            end
        end

        // --------------------------------------------------------------------
        // Shadow registers and commit
        // --------------------------------------------------------------------

        settled = 1'b1;
        write_register(LENGTH, 32'd4000);
        write_register(REFERENCE_BEAMS, 32'h0000_0A05);
        write_register(SOLVER_GAIN, 32'h0000_0205);
        expect_write(WEIGHT_SET, 32'd1, 2'd0, "commit/weight_set_write");
        expect_read(LENGTH, 32'd4000, "commit/shadow_LENGTH");
        expect_read(WEIGHT_SET, 32'd1, "commit/shadow_WEIGHT_SET");
        expect_read(LENGTH_ACTIVE, 32'd2963, "commit/active_before");
        check(cfg_length == 32'd2963 && cfg_reference_x == 7'd0 && cfg_solver_gain == 4'd3 &&
              !cfg_weight_set, "commit/outputs_before");

        apply_pulse();
        check(cfg_length == 32'd2963 && cfg_config_tag == 16'd0 && !cfg_h_bank,
              "commit/apply_without_commit");
        check(!cfg_solve_enable, "commit/solve_disabled_without_commit");

        expect_write(COMMIT, 32'd1, 2'd0, "commit/arm");
        expect_read(COMMIT, 32'd1, "commit/armed");
        check(table_lock, "commit/table_lock_armed");
        expect_write(COMMIT, 32'd0, 2'd0, "commit/write_zero");
        expect_read(COMMIT, 32'd1, "commit/zero_keeps_armed");

        // active values change in the cycle after config_apply
        @(negedge clk);
        config_apply = 1'b1;
        @(posedge clk);
        #1;
        config_apply = 1'b0;
        check(cfg_length == 32'd4000 && cfg_reference_x == 7'd5 && cfg_reference_y == 7'd10 &&
              cfg_solver_gain == 4'd5 && cfg_table_shift == 4'd2 && cfg_weight_set &&
              cfg_config_tag == 16'd1 && cfg_h_bank && !table_bank,
              "commit/active_after_apply",
              $sformatf("L %0d x %0d y %0d k %0d s %0d w %0d tag %0d h %0d bank %0d",
                        cfg_length, cfg_reference_x, cfg_reference_y, cfg_solver_gain,
                        cfg_table_shift, cfg_weight_set, cfg_config_tag, cfg_h_bank,
                        table_bank));
        check(cfg_solve_enable, "commit/solve_enabled");
        expect_read(COMMIT, 32'd0, "commit/disarmed");
        expect_read(CONFIG_TAG, 32'd1, "commit/CONFIG_TAG");
        expect_read(LENGTH_ACTIVE, 32'd4000, "commit/LENGTH_ACTIVE");
        expect_read(REFERENCE_ACTIVE, 32'h0000_0A05, "commit/REFERENCE_ACTIVE");

        // a commit armed in the apply cycle waits for the next apply
        write_register(LENGTH, 32'd5000);
        write_register(COMMIT, 32'd1, 1'b1);
        check(cfg_length == 32'd4000 && cfg_config_tag == 16'd1, "commit/armed_in_apply_kept",
              $sformatf("L %0d tag %0d", cfg_length, cfg_config_tag));
        expect_read(COMMIT, 32'd1, "commit/armed_in_apply_reads_1");
        apply_pulse();
        check(cfg_length == 32'd5000 && cfg_config_tag == 16'd2 && !cfg_h_bank && table_bank,
              "commit/armed_in_apply_applied_next");

        // a shadow write in the apply cycle lands in the shadow only
        write_register(LENGTH, 32'd6000);
        write_register(COMMIT, 32'd1);
        write_register(LENGTH, 32'd7000, 1'b1);
        check(cfg_length == 32'd6000 && cfg_config_tag == 16'd3, "commit/write_in_apply",
              $sformatf("L %0d tag %0d", cfg_length, cfg_config_tag));
        expect_read(LENGTH, 32'd7000, "commit/write_in_apply_shadow");
        expect_read(COMMIT, 32'd0, "commit/write_in_apply_disarmed");
        write_register(COMMIT, 32'd1);
        apply_pulse();
        check(cfg_length == 32'd7000 && cfg_config_tag == 16'd4, "commit/write_in_apply_next");

        // an armed commit written again in the apply cycle is applied and kept
        write_register(LENGTH, 32'd8000);
        write_register(COMMIT, 32'd1);
        write_register(COMMIT, 32'd1, 1'b1);
        check(cfg_length == 32'd8000 && cfg_config_tag == 16'd5, "commit/rearmed_in_apply");
        expect_read(COMMIT, 32'd1, "commit/rearmed_in_apply_kept");
        apply_pulse();
        check(cfg_config_tag == 16'd6 && cfg_h_bank == 1'b0, "commit/rearmed_applied_again");
        expect_read(COMMIT, 32'd0, "commit/rearmed_disarmed");

        // --------------------------------------------------------------------
        // Table lock: H_TABLE writes refused with status 2, while the
        // WEIGHT_SET shadow register takes writes as any shadow does
        // --------------------------------------------------------------------

        requests_before = table_requests;
        settled = 1'b0;
        @(negedge clk);
        check(table_lock, "lock/unsettled_output");
        expect_write(H_TABLE + 16'd8, 32'h1111_2222, 2'd2, "lock/h_table_unsettled");
        expect_write(WEIGHT_SET, 32'd1, 2'd0, "lock/weight_set_unsettled");
        expect_read(WEIGHT_SET, 32'd1, "lock/weight_set_taken_unsettled");
        settled = 1'b1;
        write_register(COMMIT, 32'd1);
        check(table_lock, "lock/armed_output");
        expect_write(H_TABLE + 16'd8, 32'h1111_2222, 2'd2, "lock/h_table_armed");
        expect_write(WEIGHT_SET, 32'd1, 2'd0, "lock/weight_set_armed");
        expect_read(WEIGHT_SET, 32'd1, "lock/weight_set_taken_armed");
        check(table_requests == requests_before, "lock/no_solver_write");
        apply_pulse();
        @(negedge clk);
        check(!table_lock, "lock/released");

        // --------------------------------------------------------------------
        // H_TABLE writes through the solver stub, into the inactive bank
        // --------------------------------------------------------------------

        begin
            int index [4] = '{0, 187, 188, 751};
            logic [31:0] data [4] = '{32'h4000_0000, 32'hC000_7FFF, 32'h0123_FEDC,
                                      32'h8000_8000};
            for (int pass = 0; pass < 2; pass++) begin
                logic bank;
                bank = !cfg_h_bank;
                foreach (index[i]) begin
                    solver_delay = 1 + 4 * i + pass;
                    requests_before = table_requests;
                    write_register(H_TABLE + 16'(4 * index[i]), data[i] ^ 32'(pass));
                    check(status == 2'd0 && read_data == 32'd0 && table_requests == requests_before + 1 &&
                          cycles <= solver_delay + ACCESS_CYCLES + 2,
                          $sformatf("h_table/write_%0d_%0d", pass, index[i]),
                          $sformatf("status %0d, %0d requests, %0d cycles", status,
                                    table_requests - requests_before, cycles));
                    check(request_bank == bank && request_index == 10'(index[i]) &&
                          h_table[bank][index[i]] == (data[i] ^ 32'(pass)),
                          $sformatf("h_table/port_%0d_%0d", pass, index[i]),
                          $sformatf("bank %0d index %0d data %08h", request_bank,
                                    request_index, request_data));
                end
                // reads of H_TABLE return zero without a solver access
                requests_before = table_requests + gain_requests;
                expect_read(H_TABLE + 16'(4 * 187), 32'd0, $sformatf("h_table/read_%0d", pass));
                check(table_requests + gain_requests == requests_before,
                      $sformatf("h_table/read_no_access_%0d", pass));
                // a commit that takes effect swaps the banks
                write_register(COMMIT, 32'd1);
                apply_pulse();
                check(cfg_h_bank == bank && table_bank == !bank,
                      $sformatf("h_table/bank_swap_%0d", pass));
            end

            // the solver domain in reset never answers
            solver_delay = 0;
            requests_before = table_requests;
            write_register(H_TABLE + 16'd12, 32'h7777_7777);
            check(status == 2'd1 && read_data == 32'd0 && cycles >= TIMEOUT &&
                  cycles <= TIMEOUT + ACCESS_CYCLES + 1 && table_requests == requests_before + 1, "h_table/time_out",
                  $sformatf("status %0d after %0d cycles", status, cycles));
            $display("h_table time-out after %0d cycles", cycles);
            solver_delay = 4;
            write_register(H_TABLE + 16'd12, 32'h7777_7777);
            check(status == 2'd0, "h_table/after_time_out");
        end

        // --------------------------------------------------------------------
        // GAIN reads: real part at +0, imaginary part at +4, sign-extended
        // --------------------------------------------------------------------

        begin
            int index [5] = '{0, 1, 187, 188, 751};
            gains[1] = {18'h20000, 18'h1FFFF};
            foreach (index[i]) begin
                for (int part = 0; part < 2; part++) begin
                    logic [17:0] raw;
                    logic [31:0] want;
                    raw  = part == 0 ? gains[index[i]][35:18] : gains[index[i]][17:0];
                    want = {{14{raw[17]}}, raw};
                    solver_delay = 2 + 3 * i + part;
                    requests_before = gain_requests;
                    read_value(GAIN + 16'(8 * index[i] + 4 * part), value);
                    check(value == want && status == 2'd0 && gain_requests == requests_before + 1 &&
                          request_index == 10'(index[i]) && cycles <= solver_delay + ACCESS_CYCLES + 2,
                          $sformatf("gain/read_%0d_%0d", index[i], part),
                          $sformatf("0x%08h status %0d index %0d in %0d cycles, expected 0x%08h",
                                    value, status, request_index, cycles, want));
                end
            end
            // allowed while locked, because only writes are locked
            settled = 1'b0;
            solver_delay = 3;
            read_value(GAIN + 16'd12, value);
            check(value == {{14{gains[1][17]}}, gains[1][17:0]} && status == 2'd0,
                  "gain/read_while_locked");
            settled = 1'b1;
            // writes to GAIN are ignored and never reach the solver
            requests_before = table_requests + gain_requests;
            expect_write(GAIN + 16'd8, 32'hFFFF_FFFF, 2'd0, "gain/write_ignored");
            check(table_requests + gain_requests == requests_before, "gain/write_no_access");
            // time-out with status 1 and zero data
            solver_delay = 0;
            read_value(GAIN + 16'd16, value);
            check(status == 2'd1 && value == 32'd0 && cycles >= TIMEOUT && cycles <= TIMEOUT + ACCESS_CYCLES + 1,
                  "gain/time_out", $sformatf("status %0d data 0x%08h after %0d cycles",
                                              status, value, cycles));
            $display("gain time-out after %0d cycles", cycles);
            solver_delay = 4;
        end

        // --------------------------------------------------------------------
        // MDIO_COMMAND and MDIO_STATUS
        // --------------------------------------------------------------------

        begin
            logic [31:0] command;
            command = 32'h0000_0000 | (32'd3 << 21) | (32'd17 << 16) | 32'h0000;
            requests_before = mdio_starts;
            expect_write(MDIO_COMMAND, command | 32'hF800_0000, 2'd0, "mdio/write_read_frame");
            @(negedge clk);
            check(mdio_starts == requests_before + 1 && mdio_last == command[26:0], "mdio/frame_started",
                  $sformatf("%0d frames, command %07h", mdio_starts - requests_before, mdio_last));
            expect_read(MDIO_COMMAND, command, "mdio/command_readback");
            read_value(MDIO_STATUS, value);
            check(value[16] == 1'b1, "mdio/busy", $sformatf("0x%08h", value));
            // ignored while the frame runs
            expect_write(MDIO_COMMAND, 32'h0400_FFFF, 2'd0, "mdio/write_while_busy");
            @(negedge clk);
            check(mdio_starts == requests_before + 1, "mdio/write_while_busy_ignored");
            expect_read(MDIO_COMMAND, command, "mdio/command_kept");
            wait (!mdio_busy);
            repeat (2) @(negedge clk);
            expect_read(MDIO_STATUS, 32'h0000_B000 | {6'd0, command[25:16]}, "mdio/read_data");
            // a write frame
            command = 32'h0400_0000 | (32'd1 << 21) | (32'd4 << 16) | 32'h1DE1;
            expect_write(MDIO_COMMAND, command, 2'd0, "mdio/write_write_frame");
            @(negedge clk);
            check(mdio_starts == requests_before + 2 && mdio_last == command[26:0], "mdio/write_frame");
            wait (!mdio_busy);
            repeat (2) @(negedge clk);
            read_value(MDIO_STATUS, value);
            check(value[16] == 1'b0, "mdio/idle");
        end

        // --------------------------------------------------------------------
        // CONTROL: enables, domain resets, core reset pulse, PHY reset
        // --------------------------------------------------------------------

        for (int bit_index = 8; bit_index < 15; bit_index++) begin
            if (bit_index == 13)
                continue;
            write_register(CONTROL, 32'h0000_0003 | (32'd1 << bit_index));
            check(cfg_domain_reset == 8'(1 << (bit_index - 8)) && !phy_reset_start &&
                  cfg_loop_enable && cfg_dump_enable,
                  $sformatf("control/domain_reset_%0d", bit_index));
        end
        write_register(CONTROL, 32'h0000_0003);

        // Ethernet resets end by themselves after 1,023 cycles
        for (int position = 0; position < 2; position++) begin
            int bit_index;
            int output_index;
            int cycles;
            logic [31:0] value;
            bit_index    = position == 0 ? 13 : 17;
            output_index = position == 0 ? 5 : 7;
            cycles       = 0;
            write_register(CONTROL, 32'h0000_0003 | (32'd1 << bit_index));
            check(cfg_domain_reset == 8'(1 << output_index),
                  $sformatf("control/eth_reset_%0d", bit_index));
            read_value(CONTROL, value);
            check(value == (32'h0000_0003 | (32'd1 << bit_index)),
                  $sformatf("control/eth_reset_%0d_readback", bit_index), $sformatf("%08x", value));
            while (cfg_domain_reset[output_index] && cycles < 2000) begin
                @(posedge clk);
                #1;
                cycles++;
            end
            check(cycles > 1000 && cycles < 1023 && cfg_domain_reset == 8'd0,
                  $sformatf("control/eth_reset_%0d_ends", bit_index), $sformatf("%0d cycles", cycles));
            expect_read(CONTROL, 32'h0000_0003, $sformatf("control/eth_reset_%0d_cleared", bit_index));
        end
        write_register(CONTROL, 32'h0000_0003);

        // --------------------------------------------------------------------
        // CONTROL bits 15 and 16 act after the write's response has left
        // --------------------------------------------------------------------

        // Core reset: the bridge is held from the write, and the pulse
        // follows RESPONSE_TAIL cycles after the FIFO has emptied
        begin
            int waited;
            int pulses;
            pulses = core_pulses;
            write_register(CONTROL, 32'h0000_8003);
            check(bridge_hold && core_pulses == pulses, "core_reset/held_after_write",
                  $sformatf("hold %0d, %0d pulses", bridge_hold, core_pulses - pulses));
            expect_read(CONTROL, 32'h0000_0003, "core_reset/readback");
            repeat (500) @(negedge clk);
            check(bridge_hold && core_pulses == pulses, "core_reset/waits_for_the_response");
            fork
                respond(6, 40);
                wait_reset_output(1'b0, 2000, waited);
            join
            check(core_pulses == pulses + 1 && core_pulse_cycle - idle_cycle >= RESPONSE_TAIL &&
                  core_pulse_cycle - idle_cycle <= RESPONSE_TAIL + 4, "core_reset/after_response",
                  $sformatf("%0d pulses, %0d cycles after the FIFO emptied", core_pulses - pulses,
                            core_pulse_cycle - idle_cycle));
            @(negedge clk);
            check(!core_reset_pulse && !bridge_hold && phy_starts == 0, "core_reset/one_pulse_then_free");
            repeat (RESET_WAIT + 100) @(negedge clk);
            check(core_pulses == pulses + 1, "core_reset/once");

            // A response that never leaves is given up RESET_WAIT cycles after
            // the write
            pulses = core_pulses;
            write_register(CONTROL, 32'h0000_8003);
            wait_reset_output(1'b0, RESET_WAIT + 100, waited);
            check(core_pulses == pulses + 1 && waited >= RESET_WAIT - 4 && waited <= RESET_WAIT + 4,
                  "core_reset/time_out", $sformatf("pulse %0d cycles after the write", waited));
            $display("core reset time-out after %0d cycles", waited);
            check(!bridge_hold, "core_reset/hold_ends_at_time_out");

            // A response committed but still in the FIFO at the time-out
            pulses = core_pulses;
            write_register(CONTROL, 32'h0000_8003);
            fork
                respond(10, RESET_WAIT);
                wait_reset_output(1'b0, RESET_WAIT + 100, waited);
            join_any
            wait (response_idle);
            check(core_pulses == pulses + 1 && waited >= RESET_WAIT - 4 && waited <= RESET_WAIT + 4,
                  "core_reset/time_out_fifo_busy", $sformatf("pulse %0d cycles after the write", waited));
        end

        // PHY reset: bit 16 reads 1 from the write, the start follows the
        // response, the PHY reset runs PHY_RESET_CYCLES, a second write starts
        // it again, a write of 0 leaves it running, and the bridge is never
        // held for it
        begin
            int waited;
            int starts;
            int restart_cycle;
            starts = phy_starts;
            write_register(CONTROL, 32'h0001_0003);
            expect_read(CONTROL, 32'h0001_0003, "phy_reset/reads_1_from_the_write");
            repeat (500) @(negedge clk);
            check(phy_starts == starts && !bridge_hold, "phy_reset/waits_for_the_response");
            fork
                respond(4, 25);
                wait_reset_output(1'b1, 2000, waited);
            join
            check(phy_starts == starts + 1 && phy_start_cycle - idle_cycle >= RESPONSE_TAIL &&
                  phy_start_cycle - idle_cycle <= RESPONSE_TAIL + 4, "phy_reset/after_response",
                  $sformatf("%0d starts, %0d cycles after the FIFO emptied", phy_starts - starts,
                            phy_start_cycle - idle_cycle));
            check(cfg_loop_enable && cfg_dump_enable && cfg_domain_reset == 8'd0, "phy_reset/enables_kept");
            repeat (1000) @(negedge clk);
            expect_read(CONTROL, 32'h0001_0003, "phy_reset/reads_1_while_it_runs");

            // A write of 0 does nothing
            starts = phy_starts;
            write_register(CONTROL, 32'h0000_0003);
            repeat (RESET_WAIT + 100) @(negedge clk);
            check(phy_starts == starts && phy_reset_active, "phy_reset/zero_ignored");
            expect_read(CONTROL, 32'h0001_0003, "phy_reset/reads_1_after_zero");

            // A second write starts it again
            write_register(CONTROL, 32'h0001_0003);
            fork
                respond(4, 25);
                wait_reset_output(1'b1, 2000, waited);
            join
            restart_cycle = phy_start_cycle;
            check(phy_starts == starts + 1, "phy_reset/restart", $sformatf("%0d starts", phy_starts - starts));
            while (phy_reset_active) begin
                @(posedge clk);
                #1;
            end
            check(cycle - restart_cycle >= PHY_RESET_CYCLES && cycle - restart_cycle <= PHY_RESET_CYCLES + 4,
                  "phy_reset/length_from_the_restart", $sformatf("%0d cycles", cycle - restart_cycle));
            repeat (2) @(negedge clk);
            expect_read(CONTROL, 32'h0000_0003, "phy_reset/reads_0_after_it_ends");

            // Time-out without a response
            starts = phy_starts;
            write_register(CONTROL, 32'h0001_0003);
            wait_reset_output(1'b1, RESET_WAIT + 100, waited);
            check(phy_starts == starts + 1 && waited >= RESET_WAIT - 4 && waited <= RESET_WAIT + 4 &&
                  !bridge_hold, "phy_reset/time_out", $sformatf("start %0d cycles after the write", waited));

            // Bits 15 and 16 together, and a second write that adds its
            // reset to the one waiting
            starts = phy_starts;
            waited = core_pulses;
            write_register(CONTROL, 32'h0001_8003);
            @(negedge clk);
            check(bridge_hold, "phy_reset/both_hold");
            respond(4, 25);
            repeat (RESPONSE_TAIL + 10) @(negedge clk);
            check(phy_starts == starts + 1 && core_pulses == waited + 1 && phy_start_cycle == core_pulse_cycle,
                  "phy_reset/both_together", $sformatf("%0d starts, %0d pulses", phy_starts - starts,
                                                       core_pulses - waited));
            starts = phy_starts;
            waited = core_pulses;
            write_register(CONTROL, 32'h0001_0003);
            repeat (100) @(negedge clk);
            write_register(CONTROL, 32'h0000_8003);
            respond(4, 25);
            repeat (RESPONSE_TAIL + 10) @(negedge clk);
            check(phy_starts == starts + 1 && core_pulses == waited + 1 && phy_start_cycle == core_pulse_cycle,
                  "phy_reset/second_write_adds", $sformatf("%0d starts, %0d pulses", phy_starts - starts,
                                                          core_pulses - waited));
            while (phy_reset_active) begin
                @(posedge clk);
                #1;
            end
        end
        write_register(CONTROL, 32'h0000_0003);

        // --------------------------------------------------------------------
        // STATUS bits from the inputs, bit 22 weights settled
        // --------------------------------------------------------------------

        settled = 1'b0;
        for (int bit_index = 0; bit_index < 23; bit_index++) begin
            logic [31:0] want;
            want = 32'd1 << bit_index;
            {settled, link_active, rx_activity, dump_busy, grid_anchored} = '0;
            lane_locked = 12'd0;
            link_locked = 3'd0;
            case (bit_index) inside
                [0:2]:   link_locked = 3'(1 << bit_index);
                [3:14]:  lane_locked = 12'(1 << (bit_index - 3));
                15:      want = 32'd0;
                16:      grid_anchored = 1'b1;
                17:      dump_busy = 1'b1;
                18:      rx_activity = 1'b1;
                [19:21]: link_active = 3'(1 << (bit_index - 19));
                22:      settled = 1'b1;
                default: ;
            endcase
            expect_read(STATUS, want, $sformatf("status/bit_%0d", bit_index));
        end
        {settled, link_active, rx_activity, dump_busy, grid_anchored} = '0;
        link_locked = 3'b111;
        lane_locked = 12'hFFF;
        settled = 1'b1;
        expect_read(STATUS, 32'h0040_7FFF, "status/locked_settled");

        // --------------------------------------------------------------------
        // Event counters, each pulsed a different number of times
        // --------------------------------------------------------------------

        // The walk above dropped each link lock once, so the counts start
        // from what is read here.
        begin
            logic [15:0] address [18];
            logic [31:0] start [18];
            repeat (2) @(negedge clk);
            for (int i = 0; i < 18; i++) begin
                address[i] = i < 4  ? COUNT_GOOD + 16'(4 * i) :
                             i < 16 ? DROP_CRC + 16'(16 * ((i - 4) / 3) + 4 * ((i - 4) % 3)) :
                                      COUNT_SOLVED + 16'(4 * (i - 16));
                read_value(address[i], start[i]);
            end
            check(start[13] == 32'd1 && start[14] == 32'd1 && start[15] == 32'd1,
                  "counters/lock_loss_of_walk");
            for (int i = 0; i < 18; i++)
                pulse_events(i, i + 1);
            for (int i = 0; i < 18; i++)
                expect_read(address[i], start[i] + 32'(i + 1),
                            $sformatf("counters/0x%04h", address[i]));
        end

        // --------------------------------------------------------------------
        // Configuration tag: commits count it up to 65,535 and then on from
        // 1, because tag 0 belongs to the reset configuration only
        // --------------------------------------------------------------------

        begin
            logic [15:0] expected;
            int          commits = 0;
            int          wrong = 0;
            int          zeros = 0;
            while (cfg_config_tag != 16'hFFFF && commits < 65536) begin
                expected = cfg_config_tag + 16'd1;
                write_register(COMMIT, 32'd1);
                apply_pulse();
                commits++;
                if (cfg_config_tag != expected)
                    wrong++;
                if (cfg_config_tag == 16'd0)
                    zeros++;
            end
            check(cfg_config_tag == 16'hFFFF && wrong == 0 && zeros == 0, "tag/count_to_65535",
                  $sformatf("tag %0d after %0d commits, %0d steps wrong, %0d at tag 0",
                            cfg_config_tag, commits, wrong, zeros));
            expect_read(CONFIG_TAG, 32'h0000_FFFF, "tag/CONFIG_TAG_65535");
            write_register(COMMIT, 32'd1);
            apply_pulse();
            check(cfg_config_tag == 16'd1 && cfg_solve_enable, "tag/65535_to_1",
                  $sformatf("tag %0d", cfg_config_tag));
            expect_read(CONFIG_TAG, 32'd1, "tag/CONFIG_TAG_after_65535");
            write_register(COMMIT, 32'd1);
            apply_pulse();
            check(cfg_config_tag == 16'd2, "tag/1_to_2", $sformatf("tag %0d", cfg_config_tag));
        end

        // --------------------------------------------------------------------
        // A core reset returns every register to its reset value
        // --------------------------------------------------------------------

        write_register(CONTROL, 32'h0001_7F00);
        write_register(WEIGHT_LATENCY, 32'h0000_0321);
        write_register(REFERENCE_BEAMS, 32'h0000_1213);
        write_register(SOLVER_GAIN, 32'h0000_0907);
        write_register(WEIGHT_SET, 32'd0);
        write_register(COMMIT, 32'd1);
        settled = 1'b0;
        link_locked = 3'd0;
        lane_locked = 12'd0;
        @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
        check_reset_values("core_reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        // the 65,535 commits of the tag check take 4.2 ms, and the PHY resets
        // two runs of 16.8 ms
        #50ms;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
