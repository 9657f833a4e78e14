// ============================================================================
// tb_top.sv  Self-checking top-level testbench of sc_top
// ============================================================================
`timescale 1ps / 1fs

module tb_top #(
    parameter int LENGTH        = 300,
    parameter int REFERENCE_X   = 0,
    parameter int REFERENCE_Y   = 1,
    parameter int LENGTH_MIN    = 64,
    parameter int RX_SCAN_DWELL = 8,
    parameter int FIRST_TICK_US = 400
);

    // The senders idle until the first tick, long enough for every lane to
    // finish its eye scan, so the three links lock on the same frames.
    localparam real TICK0_PS         = FIRST_TICK_US * 1.0e6;
    localparam real SLOT_PS          = 3.375e6;
    localparam real BOARD_RESET_PS   = 1.0e6;
    localparam real RX_RESET_PS      = 200.0e3;
    localparam real CORE_PROBE_PS    = 1.0e6;
    localparam real ETH_SETTLE_PS    = 2.0e6;
    localparam real REGISTER_WAIT_PS = 200.0e6;
    localparam real QUIET_PS         = 40.0e6;
    localparam real DRAIN_PS         = 20.0e6;

    localparam logic [15:0] BOARD_ID         = 16'h0000;
    localparam logic [15:0] CONTROL          = 16'h0004;
    localparam logic [15:0] STATUS           = 16'h000C;
    localparam logic [15:0] CONFIG_TAG       = 16'h0010;
    localparam logic [15:0] LAST_INTEGRATION = 16'h0014;
    localparam logic [15:0] LENGTH_ACTIVE    = 16'h0030;
    localparam logic [15:0] COUNT_GOOD       = 16'h0080;
    localparam logic [15:0] COUNT_BAD        = 16'h0084;
    localparam logic [15:0] COUNT_ABANDONED  = 16'h0088;
    localparam logic [15:0] COUNT_DUMP_CUT   = 16'h008C;
    localparam logic [15:0] DROP_CRC         = 16'h0090;
    localparam logic [15:0] DROP_OTHER       = 16'h00A0;
    localparam logic [15:0] OVERFLOW         = 16'h00B0;
    localparam logic [15:0] LOCK_LOSS        = 16'h00C0;

    localparam logic [31:0] BOARD_ID_VALUE   = 32'h5343_0001;
    localparam logic [31:0] CONTROL_DEFAULT  = 32'h0000_0003;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------
    function automatic string stamp();
        return $sformatf("[%0.3f us]", $realtime * 1.0e-6);
    endfunction

    string dir;
    int    samples = 0;
    real   ppm_board;
    real   ppm_sample;
    real   lag_ps;
    real   slot_ps;
    real   watchdog_ps;
    int    errors = 0;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR: +dir not given");
            errors++;
        end
        if (!$value$plusargs("samples=%d", samples) || samples <= 0) begin
            $display("ERROR: +samples not given");
            errors++;
            samples = 0;
        end
        if (!$value$plusargs("ppm_board=%f", ppm_board))
            ppm_board = 0.0;
        if (!$value$plusargs("ppm_sample=%f", ppm_sample))
            ppm_sample = 0.0;
        if (!$value$plusargs("lag_ps=%f", lag_ps))
            lag_ps = 1.0e6;
        slot_ps = SLOT_PS * (1.0 - ppm_sample * 1.0e-6);
        if ($value$plusargs("watchdog_us=%f", watchdog_ps))
            watchdog_ps = watchdog_ps * 1.0e6;
        else
            watchdog_ps = TICK0_PS + (samples + 1) * slot_ps + lag_ps + 3.0e9;
    end

    // ------------------------------------------------------------------------
    // Board oscillator and reset
    // ------------------------------------------------------------------------
    logic osc_25m       = 1'b0;
    logic board_reset_n = 1'b0;

    initial begin : oscillator
        real half_ps;
        #1;
        half_ps = 20.0e3 / (1.0 + ppm_board * 1.0e-6);
        #(7.3e3);
        forever begin
            osc_25m = ~osc_25m;
            #(half_ps);
        end
    end

    // ------------------------------------------------------------------------
    // Link senders
    // ------------------------------------------------------------------------
    wire       beam_clk;
    wire [3:0] beam_data;
    wire       elem_a_clk;
    wire [3:0] elem_a_data;
    wire       elem_b_clk;
    wire [3:0] elem_b_data;
    wire       beam_done;
    wire       elem_a_done;
    wire       elem_b_done;
    int        beam_errors;
    int        elem_a_errors;
    int        elem_b_errors;

    lvds_sender #(
        .NAME     ("beam"),
        .PAYLOAD  (72),
        .PHASE_PS (100317.0),
        .TICK0_PS (TICK0_PS),
        .LAGGED   (1'b1)
    ) beam_sender (
        .clk_out  (beam_clk),
        .data_out (beam_data),
        .done     (beam_done),
        .errors   (beam_errors)
    );

    lvds_sender #(
        .NAME     ("elem_a"),
        .PAYLOAD  (94),
        .PHASE_PS (100771.0),
        .TICK0_PS (TICK0_PS),
        .LAGGED   (1'b0)
    ) elem_a_sender (
        .clk_out  (elem_a_clk),
        .data_out (elem_a_data),
        .done     (elem_a_done),
        .errors   (elem_a_errors)
    );

    lvds_sender #(
        .NAME     ("elem_b"),
        .PAYLOAD  (94),
        .PHASE_PS (101129.0),
        .TICK0_PS (TICK0_PS),
        .LAGGED   (1'b0)
    ) elem_b_sender (
        .clk_out  (elem_b_clk),
        .data_out (elem_b_data),
        .done     (elem_b_done),
        .errors   (elem_b_errors)
    );

    // ------------------------------------------------------------------------
    // Ethernet PHY
    // ------------------------------------------------------------------------
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    logic      eth_excuse      = 1'b1;
    logic      foreign_request = 1'b0;
    int        phy_frames;
    int        phy_errors;
    wire       phy_in_frame;
    wire       phy_reset_n;

    rgmii_phy phy (
        .txc             (rgmii_txc),
        .tx_ctl          (rgmii_tx_ctl),
        .txd             (rgmii_txd),
        .rxc             (rgmii_rxc),
        .rx_ctl          (rgmii_rx_ctl),
        .rxd             (rgmii_rxd),
        .phy_reset_n     (phy_reset_n),
        .excuse          (eth_excuse),
        .foreign_request (foreign_request),
        .frames          (phy_frames),
        .errors          (phy_errors),
        .in_frame        (phy_in_frame)
    );

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    wire        weight_clk;
    wire [3:0]  weight_data;
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire        phy_mdc;
    wire        phy_mdio;
    wire [3:0]  led;

    real         answer_ps      = -1.0;
    logic        reg_valid      = 1'b0;
    logic        reg_write      = 1'b0;
    logic [15:0] reg_address    = 16'h0000;
    logic [31:0] reg_write_data = 32'h0000_0000;
    wire         reg_ready;
    wire [31:0]  reg_read_data;

    sc_top #(
        .LENGTH_MIN        (LENGTH_MIN),
        .LENGTH_RESET      (LENGTH),
        .LOOP_ENABLE_RESET (1),
        .DUMP_ENABLE_RESET (1),
        .REFERENCE_X_RESET (REFERENCE_X),
        .REFERENCE_Y_RESET (REFERENCE_Y),
        .RX_SCAN_DWELL     (RX_SCAN_DWELL)
    ) dut (
        .osc_25m           (osc_25m),
        .board_reset_n     (board_reset_n),
        .beam_clk          (beam_clk),
        .beam_data         (beam_data),
        .elem_a_clk        (elem_a_clk),
        .elem_a_data       (elem_a_data),
        .elem_b_clk        (elem_b_clk),
        .elem_b_data       (elem_b_data),
        .weight_clk        (weight_clk),
        .weight_data       (weight_data),
        .sdram_clk         (sdram_clk),
        .sdram_cke         (sdram_cke),
        .sdram_cs_n        (sdram_cs_n),
        .sdram_ras_n       (sdram_ras_n),
        .sdram_cas_n       (sdram_cas_n),
        .sdram_we_n        (sdram_we_n),
        .sdram_ba          (sdram_ba),
        .sdram_a           (sdram_a),
        .sdram_dqm         (sdram_dqm),
        .sdram_dq          (sdram_dq),
        .rgmii_txc         (rgmii_txc),
        .rgmii_tx_ctl      (rgmii_tx_ctl),
        .rgmii_txd         (rgmii_txd),
        .rgmii_rxc         (rgmii_rxc),
        .rgmii_rx_ctl      (rgmii_rx_ctl),
        .rgmii_rxd         (rgmii_rxd),
        .phy_mdc           (phy_mdc),
        .phy_mdio          (phy_mdio),
        .phy_reset_n       (phy_reset_n),
        .led               (led),
        .tb_reg_valid      (reg_valid),
        .tb_reg_write      (reg_write),
        .tb_reg_address    (reg_address),
        .tb_reg_write_data (reg_write_data),
        .tb_reg_ready      (reg_ready),
        .tb_reg_read_data  (reg_read_data)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    // The port has no clock of its own. Valid is raised between core clock
    // edges and dropped in the time step in which ready rises, so the next
    // core edge already sees it low. A request made while the core is in
    // reset stays pending until the register file accepts it.
    task automatic register_access(input  bit          write,
                                   input  logic [15:0] address,
                                   input  logic [31:0] data,
                                   output logic [31:0] read_data);
        bit answered;
        if (reg_ready)
            wait (!reg_ready);
        reg_write      = write;
        reg_address    = address;
        reg_write_data = data;
        reg_valid      = 1'b1;
        answered       = 1'b0;
        fork
            begin
                @(posedge reg_ready);
                answered  = 1'b1;
                answer_ps = $realtime;
            end
            begin
                #(REGISTER_WAIT_PS);
            end
        join_any
        disable fork;
        read_data = reg_read_data;
        reg_valid = 1'b0;
        if (!answered) begin
            $display("%0s ERROR: register %s of 0x%04x not answered", stamp(),
                     write ? "write" : "read", address);
            errors++;
            read_data = 32'hxxxx_xxxx;
        end
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        register_access(1'b1, address, data, unused);
    endtask

    task automatic register_read(input logic [15:0] address, output logic [31:0] data);
        register_access(1'b0, address, 32'h0, data);
    endtask

    task automatic expect_board_id(input string context_name);
        logic [31:0] value;
        register_read(BOARD_ID, value);
        if (value !== BOARD_ID_VALUE) begin
            $display("%0s ERROR: BOARD_ID read 0x%08x after %0s", stamp(), value, context_name);
            errors++;
        end
    endtask

    initial forever begin : spurious_ready
        real rise_ps;
        @(posedge reg_ready);
        rise_ps = $realtime;
        #1;
        if (answer_ps != rise_ps && board_reset_n) begin
            $display("%0s ERROR: register ready without a request", stamp());
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic [31:0] control_value = CONTROL_DEFAULT;
    logic [31:0] events [];
    bit          eth_held      = 1'b0;
    real         eth_settle_ps = 1.0e18;
    bit          x_check       = 1'b0;

    task automatic board_reset();
        $display("%0s board reset", stamp());
        board_reset_n = 1'b0;
        x_check       = 1'b0;
        eth_excuse    = 1'b1;
        eth_settle_ps = 1.0e18;
        #(BOARD_RESET_PS);
        control_value = CONTROL_DEFAULT;
        eth_held      = 1'b0;
        fork
            expect_board_id("board reset");
        join_none
        #1;
        eth_settle_ps   = $realtime + ETH_SETTLE_PS;
        board_reset_n   = 1'b1;
        foreign_request = ~foreign_request;
        wait fork;
        x_check = 1'b1;
    endtask

    // Back-to-back reads are kept up across the reset pulse, so one of them
    // is pending in the first core cycle after the reset ends.
    task automatic core_reset();
        real until_ps;
        $display("%0s core reset", stamp());
        register_write(CONTROL, control_value | 32'h0000_8000);
        until_ps = $realtime + CORE_PROBE_PS;
        while ($realtime < until_ps)
            expect_board_id("core reset");
    endtask

    task automatic receive_reset(input logic [2:0] links);
        $display("%0s receive reset of links %03b", stamp(), links);
        register_write(CONTROL, control_value | {21'h0, links, 8'h00});
        #(RX_RESET_PS);
        register_write(CONTROL, control_value);
    endtask

    task automatic ethernet_reset(input bit hold);
        if (hold && !eth_held) begin
            $display("%0s Ethernet reset asserted", stamp());
            eth_excuse    = 1'b1;
            eth_held      = 1'b1;
            control_value = control_value | 32'h0000_2000;
            register_write(CONTROL, control_value);
        end else if (!hold && eth_held) begin
            $display("%0s Ethernet reset released", stamp());
            eth_held      = 1'b0;
            control_value = control_value & ~32'h0000_2000;
            foreign_request = ~foreign_request;
            register_write(CONTROL, control_value);
            eth_settle_ps = $realtime + ETH_SETTLE_PS;
        end
    endtask

    always @(posedge osc_25m)
        if (!eth_held && board_reset_n && $realtime > eth_settle_ps)
            eth_excuse <= 1'b0;

    // ------------------------------------------------------------------------
    // Outputs after reset
    // ------------------------------------------------------------------------
    // Only a four-state simulator can show X here, the check is kept so that
    // the same testbench reports it there.
    wire [42:0] outputs = {weight_clk, weight_data, sdram_clk, sdram_cke, sdram_cs_n,
                           sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm,
                           rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n, led,
                           reg_ready};
    int         unknown_reports = 0;

    always @(posedge osc_25m)
        if (x_check && $isunknown(outputs)) begin
            if (unknown_reports < 10)
                $display("%0s ERROR: unknown value on an output, %b", stamp(), outputs);
            unknown_reports++;
            errors++;
        end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    int          events_file;
    int          all_errors;
    int          quiet_frames;
    logic [31:0] event_bits;
    real         quiet_since_ps;
    logic [31:0] value;

    // Lock and grid changes, for the log
    logic [31:0] status_seen = 32'h0;
    int          first_lock [3] = '{-1, -1, -1};

    task automatic watch_status(input int slot);
        logic [31:0] status;
        register_read(STATUS, status);
        if ({status[16], status[2:0]} != {status_seen[16], status_seen[2:0]})
            $display("%0s slot %0d: links locked %03b, grid %0s", stamp(), slot, status[2:0],
                     status[16] ? "anchored" : "not anchored");
        for (int i = 0; i < 3; i++)
            if (status[i] && first_lock[i] < 0) begin
                first_lock[i] = slot;
                if (first_lock[0] >= 0 && first_lock[1] >= 0 && first_lock[2] >= 0)
                    $display("%0s links first locked at slots %0d, %0d and %0d", stamp(),
                             first_lock[0], first_lock[1], first_lock[2]);
            end
        status_seen = status;
    endtask

    task automatic report_register(input string name, input logic [15:0] address);
        register_read(address, value);
        $display("  %-18s 0x%08x %0d", name, value, value);
    endtask

    initial begin : run
        #2;
        events = new[samples];
        events_file = $fopen($sformatf("%0s/events.hex", dir), "r");
        if (events_file == 0) begin
            $display("ERROR: cannot open %0s/events.hex", dir);
            errors++;
        end
        for (int k = 0; k < samples; k++) begin
            event_bits = 32'h0;
            if (events_file != 0 && $fscanf(events_file, "%h", event_bits) != 1) begin
                $display("ERROR: events file ends at slot %0d", k);
                errors++;
                events_file = 0;
            end
            events[k] = event_bits;
        end

        $display("tb_top: %0d slots, L %0d, lag %0.0f ps, board %0.1f ppm, sample tick %0.1f ppm",
                 samples, LENGTH, lag_ps, ppm_board, ppm_sample);

        #(BOARD_RESET_PS - $realtime);
        eth_settle_ps = $realtime + ETH_SETTLE_PS;
        board_reset_n = 1'b1;
        expect_board_id("power-up");
        x_check = 1'b1;

        for (int k = 0; k < samples; k++) begin
            if (TICK0_PS + k * slot_ps > $realtime)
                #(TICK0_PS + k * slot_ps - $realtime);
            event_bits = events[k];
            if (event_bits[5])
                board_reset();
            if (event_bits[0])
                core_reset();
            if (event_bits[4:2] != 3'b000)
                receive_reset(event_bits[4:2]);
            ethernet_reset(event_bits[1]);
            if (k % 199 == 150)
                foreign_request = ~foreign_request;
            watch_status(k);
        end
        ethernet_reset(1'b0);

        // Drain until the last dump has left
        wait (beam_done && elem_a_done && elem_b_done);
        #(DRAIN_PS);
        quiet_frames   = phy_frames;
        quiet_since_ps = $realtime;
        while ($realtime - quiet_since_ps < QUIET_PS) begin
            #(1.0e6);
            if (phy_frames != quiet_frames || phy_in_frame) begin
                quiet_frames   = phy_frames;
                quiet_since_ps = $realtime;
            end
        end

        $display("tb_top: %0d Ethernet frames at %0.3f ms", phy_frames, $realtime * 1.0e-9);
        report_register("STATUS", STATUS);
        report_register("CONFIG_TAG", CONFIG_TAG);
        report_register("LAST_INTEGRATION", LAST_INTEGRATION);
        report_register("LENGTH_ACTIVE", LENGTH_ACTIVE);
        report_register("COUNT_GOOD", COUNT_GOOD);
        report_register("COUNT_BAD", COUNT_BAD);
        report_register("COUNT_ABANDONED", COUNT_ABANDONED);
        report_register("COUNT_DUMP_CUT", COUNT_DUMP_CUT);
        for (int i = 0; i < 3; i++) begin
            report_register($sformatf("DROP_CRC[%0d]", i), DROP_CRC + 16'(4 * i));
            report_register($sformatf("DROP_OTHER[%0d]", i), DROP_OTHER + 16'(4 * i));
            report_register($sformatf("OVERFLOW[%0d]", i), OVERFLOW + 16'(4 * i));
            report_register($sformatf("LOCK_LOSS[%0d]", i), LOCK_LOSS + 16'(4 * i));
        end

        all_errors = errors + beam_errors + elem_a_errors + elem_b_errors + phy_errors;
        if (all_errors != 0) begin
            $display("tb_top: FAIL, %0d errors", all_errors);
            $fatal(1, "testbench errors");
        end
        $display("tb_top: PASS");
        $finish;
    end

    initial begin : watchdog
        #3;
        #(watchdog_ps);
        $display("%0s ERROR: watchdog, run did not end", stamp());
        $fatal(1, "watchdog");
    end

endmodule
