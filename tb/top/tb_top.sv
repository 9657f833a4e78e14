// ============================================================================
// tb_top.sv  Self-checking top-level testbench of sc_top
// ============================================================================
`timescale 1ps / 1fs

module tb_top #(
    parameter int LENGTH         = 300,
    parameter int REFERENCE_X    = 0,
    parameter int REFERENCE_Y    = 1,
    parameter int LENGTH_MIN     = 64,
    parameter int RX_SCAN_DWELL  = 8,
    parameter int FIRST_TICK_US  = 400,
    parameter int LANES          = 28,
    parameter int VECTOR_PERIOD  = 100,
    parameter int CORE_CLOCK_MHZ = 125
);

    // The senders idle until the first tick, long enough for every lane to
    // finish its eye scan, so the three links lock on the same frames.
    localparam real TICK0_PS         = FIRST_TICK_US * 1.0e6;
    localparam real SLOT_PS          = 3.375e6;
    localparam real BOARD_RESET_PS   = 1.0e6;
    localparam real RX_RESET_PS      = 200.0e3;
    localparam real ETH_SETTLE_PS    = 2.0e6;
    localparam real QUIET_PS         = 40.0e6;
    localparam real DRAIN_PS         = 20.0e6;
    localparam real LOOP_DRAIN_PS    = 1.6e9;
    localparam real SDRAM_DELAY_NS   = 2.6;
    localparam real KEEP_ALIVE_PS    = 118 * 16 * 1.0e6 / 560.0;
    localparam real CORE_PERIOD_PS   = 1.0e6 / CORE_CLOCK_MHZ;

    localparam logic [15:0] BOARD_ID         = 16'h0000;
    localparam logic [15:0] CONTROL          = 16'h0004;
    localparam logic [15:0] COMMIT           = 16'h0008;
    localparam logic [15:0] STATUS           = 16'h000C;
    localparam logic [15:0] CONFIG_TAG       = 16'h0010;
    localparam logic [15:0] LAST_INTEGRATION = 16'h0014;
    localparam logic [15:0] REFERENCE_BEAMS  = 16'h0024;
    localparam logic [15:0] SOLVER_GAIN      = 16'h0028;
    localparam logic [15:0] LENGTH_ACTIVE    = 16'h0030;
    localparam logic [15:0] REFERENCE_ACTIVE = 16'h0034;
    localparam logic [15:0] WEIGHT_LATENCY   = 16'h0038;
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

    localparam int          ELEMENTS         = 752;
    localparam int          SET_FRAMES       = 288;
    localparam int          PORTS            = 188;
    localparam int          BEAM_FRAME_WORDS = 4 * 76;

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
    real   ppm_rxc;
    real   lag_ps;
    real   lag_elem_a_ps;
    real   lag_elem_b_ps;
    real   slot_ps;
    real   watchdog_ps;
    int    errors = 0;

    // Loop case settings
    bit    loop_case;
    int    weight_latency;
    int    solver_gain;
    int    reference_beams;
    bit    latency_probe;
    real   latency_limit_ps;
    int    latency_count;
    int    solver_reset_stream;
    int    sdram_reset_set;
    int    sdram_reset_refresh;
    int    tx_reset_set;
    int    solver_cut_frames;

    // Host settings of any case
    int    phy_reset_slot;
    bit    core_reset_write;
    bit    loop_toggle;

    function automatic int plus_int(input string name, input int fallback);
        int parsed;
        if ($value$plusargs({name, "=%d"}, parsed))
            return parsed;
        return fallback;
    endfunction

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
        if (!$value$plusargs("lag_elem_a_ps=%f", lag_elem_a_ps))
            lag_elem_a_ps = 0.0;
        if (!$value$plusargs("lag_elem_b_ps=%f", lag_elem_b_ps))
            lag_elem_b_ps = 0.0;
        if (!$value$plusargs("ppm_rxc=%f", ppm_rxc))
            ppm_rxc = 0.0;
        slot_ps = SLOT_PS * (1.0 - ppm_sample * 1.0e-6);
        loop_case           = plus_int("loop", 0) != 0;
        weight_latency      = plus_int("weight_latency", 0);
        solver_gain         = plus_int("solver_gain", 3);
        reference_beams     = plus_int("reference_beams", REFERENCE_X | (REFERENCE_Y << 8));
        latency_probe       = plus_int("latency", 0) != 0;
        latency_limit_ps    = plus_int("latency_limit_us", 2000) * 1.0e6;
        latency_count       = plus_int("latency_count", 3);
        solver_reset_stream = plus_int("solver_reset", 0);
        sdram_reset_set     = plus_int("sdram_reset_set", 0);
        sdram_reset_refresh = plus_int("sdram_reset_refresh", 0);
        tx_reset_set        = plus_int("tx_reset_set", 0);
        solver_cut_frames   = plus_int("solver_cut_frames", 0);
        phy_reset_slot      = plus_int("phy_reset_write", -1);
        core_reset_write    = plus_int("core_reset_write", 0) != 0;
        loop_toggle         = plus_int("loop_toggle", 0) != 0;

        if ($value$plusargs("watchdog_us=%f", watchdog_ps))
            watchdog_ps = watchdog_ps * 1.0e6;
        else
            watchdog_ps = TICK0_PS + (samples + 1) * slot_ps + lag_ps + 3.0e9 +
                          (loop_case ? 2.0 * LOOP_DRAIN_PS : 0.0);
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
        .LAGGED   (1'b1),
        .RUNTIME  (1'b1)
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
    // Ethernet PHY and host
    // ------------------------------------------------------------------------
    // The PHY model takes the dump packets from the transmit pins. The host
    // drives the receive pins with bridge requests and takes the responses
    // from the transmit pins.
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    logic      eth_excuse = 1'b1;
    int        phy_frames;
    int        phy_host_frames;
    int        phy_errors;
    wire       phy_in_frame;
    wire       phy_reset_n;
    int        host_errors;
    int        host_responses;
    int        host_arp_replies;
    int        host_dump_frames;

    rgmii_phy phy (
        .txc         (rgmii_txc),
        .tx_ctl      (rgmii_tx_ctl),
        .txd         (rgmii_txd),
        .phy_reset_n (phy_reset_n),
        .excuse      (eth_excuse),
        .frames      (phy_frames),
        .host_frames (phy_host_frames),
        .errors      (phy_errors),
        .in_frame    (phy_in_frame)
    );

    host_port host (
        .txc         (rgmii_txc),
        .tx_ctl      (rgmii_tx_ctl),
        .txd         (rgmii_txd),
        .rxc         (rgmii_rxc),
        .rx_ctl      (rgmii_rx_ctl),
        .rxd         (rgmii_rxd),
        .excuse      (eth_excuse),
        .errors      (host_errors),
        .responses   (host_responses),
        .arp_replies (host_arp_replies),
        .dump_frames (host_dump_frames)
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

`ifdef SC_NETLIST
    sc_top dut (
`else
    sc_top #(
        .LENGTH_MIN        (LENGTH_MIN),
        .LENGTH_RESET      (LENGTH),
        .LOOP_ENABLE_RESET (1),
        .DUMP_ENABLE_RESET (1),
        .REFERENCE_X_RESET (REFERENCE_X),
        .REFERENCE_Y_RESET (REFERENCE_Y),
        .RX_SCAN_DWELL     (RX_SCAN_DWELL),
        .LANES             (LANES),
        .VECTOR_PERIOD     (VECTOR_PERIOD),
        .CORE_CLOCK_MHZ    (CORE_CLOCK_MHZ)
    ) dut (
`endif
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
        .led               (led)
    );

    // ------------------------------------------------------------------------
    // SDRAM part and weight link receiver
    // ------------------------------------------------------------------------
    // The part model stops the run on any timing violation.
    sdram_model #(
        .OUTPUT_DELAY_NS (SDRAM_DELAY_NS)
    ) sdram_part (
        .clk   (sdram_clk),
        .cke   (sdram_cke),
        .cs_n  (sdram_cs_n),
        .ras_n (sdram_ras_n),
        .cas_n (sdram_cas_n),
        .we_n  (sdram_we_n),
        .ba    (sdram_ba),
        .a     (sdram_a),
        .dqm   (sdram_dqm),
        .dq    (sdram_dq)
    );

    // Rows open when the SDRAM domain enters reset stay open until the
    // controller initializes again, which the part model must be told.
    always @(posedge dut.sdram_rst)
        sdram_part.controller_reset();

    int receiver_frames;
    int receiver_sets;
    int receiver_errors;

    weight_receiver #(
        .LOG ("weight_receiver.log")
    ) weight_rx (
        .weight_clk  (weight_clk),
        .weight_data (weight_data),
        .frame_count (receiver_frames),
        .set_count   (receiver_sets),
        .error_count (receiver_errors)
    );

    // ------------------------------------------------------------------------
    // Register access through the host
    // ------------------------------------------------------------------------
    // Every access is a bridge request on the RGMII pins. The host keeps one
    // request outstanding, so processes share it through bus_busy, and a
    // sequence that must not be interleaved holds it with bus_acquire. The
    // words of a write go in host.request_words, and those read come back
    // in host.reply_words.
    localparam logic [7:0] READ_REGISTER  = 8'd1;
    localparam logic [7:0] WRITE_REGISTER = 8'd2;
    localparam logic [7:0] READ_SDRAM     = 8'd3;
    localparam logic [7:0] WRITE_SDRAM    = 8'd4;
    localparam int         BLOCK_WORDS    = 64;
    localparam real        HOST_WAIT_US   = 60.0;

    bit bus_busy = 1'b0;

    initial begin
        host.timeout_us = HOST_WAIT_US;
        host.quiet      = 1'b1;
        #1;
        host.rxc_period_ps = 8000.0 / (1.0 + ppm_rxc * 1.0e-6);
    end

    task automatic bus_acquire();
        while (bus_busy)
            wait (!bus_busy);
        bus_busy = 1'b1;
    endtask

    task automatic bus_release();
        bus_busy = 1'b0;
    endtask

    function automatic string command_name(input logic [7:0] command);
        case (command)
            READ_REGISTER:  return "register read";
            WRITE_REGISTER: return "register write";
            READ_SDRAM:     return "SDRAM read";
            default:        return "SDRAM write";
        endcase
    endfunction

    // Status 1 is taken where the caller expects a domain in reset
    task automatic held_request(input  logic [7:0]  command,
                                input  logic [31:0] address,
                                input  int          count,
                                output int          status,
                                input  bit          refused_ok = 1'b0);
        host.transfer(command, address, count, status);
        if (status > 0 && !(refused_ok && status == 1)) begin
            $display("%0s ERROR: %0s of %0d words at 0x%05x answered with status %0d", stamp(),
                     command_name(command), count, address, status);
            errors++;
        end
    endtask

    task automatic held_write(input logic [15:0] address, input logic [31:0] data);
        int status;
        host.request_words[0] = data;
        held_request(WRITE_REGISTER, {16'd0, address}, 1, status);
    endtask

    task automatic held_read(input logic [15:0] address, output logic [31:0] data);
        int status;
        held_request(READ_REGISTER, {16'd0, address}, 1, status);
        data = (status == 0) ? host.reply_words[0] : 32'hxxxx_xxxx;
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] data);
        bus_acquire();
        held_write(address, data);
        bus_release();
    endtask

    task automatic register_read(input logic [15:0] address, output logic [31:0] data);
        bus_acquire();
        held_read(address, data);
        bus_release();
    endtask

    task automatic expect_board_id(input string context_name);
        logic [31:0] value;
        register_read(BOARD_ID, value);
        if (value !== BOARD_ID_VALUE) begin
            $display("%0s ERROR: BOARD_ID read 0x%08x after %0s", stamp(), value, context_name);
            errors++;
        end
    endtask

    // CONTROL writes as the register file executes them. A write that pulses
    // the core reset is never answered on the register bus.
    logic [31:0] control_value    = CONTROL_DEFAULT;
    int          control_writes   = 0;
    real         control_write_ps = -1.0;

`ifndef SC_NETLIST
    always @(posedge dut.core_clk)
        if (dut.registers.write_access && dut.registers.word == 14'd1) begin
            control_writes++;
            control_write_ps = $realtime;
        end
`endif

    // ------------------------------------------------------------------------
    // Transfers after resets
    // ------------------------------------------------------------------------
    // After each reset a transfer is placed where the domain can first take
    // it, and it must go through. Host requests start on the first RXC edge
    // after the release that their data can meet. The bounds on the first
    // frames are the MAC and transmitter pipelines with a few cycles to
    // spare.
    localparam real PROBE_WAIT_US      = 60.0;
    localparam real ETH_FIRST_FRAME_PS = 200.0e3;
    localparam real TX_FIRST_FRAME_PS  = KEEP_ALIVE_PS + 200.0e3;
    localparam real SDRAM_GRACE_PS     = 100.0e3;
    localparam real SDRAM_WAIT_PS      = 400.0e6;

    int after_reset_checks = 0;

    // A BOARD_ID read queued at once, so that its first preamble nibble goes
    // out on the next RXC edge whose setup time it can meet. It is sent once
    // and must be answered. With exact set, the release is an RXC edge and
    // the frame must start on the next one.
    task automatic probe_request(input string domain, input real release_ps, input bit exact = 1'b0);
        int  sequence_number;
        int  status;
        real period_ps;
        real offset_ps;
        period_ps = host.rxc_period_ps;
        if (host.rx_queue.size() != 0) begin
            $display("%0s ERROR: %0s: host busy at the release, no request placed", stamp(), domain);
            errors++;
            return;
        end
        host.post(READ_REGISTER, {16'd0, BOARD_ID}, 1, sequence_number);
        host.collect(sequence_number, PROBE_WAIT_US, status);
        offset_ps = host.rx_start_ps - release_ps;
        after_reset_checks++;
        if (exact ? (offset_ps < 0.99 * period_ps || offset_ps > 1.01 * period_ps)
                  : (offset_ps <= 0.0 || offset_ps > 1.26 * period_ps)) begin
            $display("%0s ERROR: %0s: request started %0.1f ns after the release, not on the first RXC edge",
                     stamp(), domain, offset_ps * 1.0e-3);
            errors++;
        end
        if (status != 0 || host.reply_words[0] !== BOARD_ID_VALUE) begin
            $display("%0s ERROR: %0s: request started %0.1f ns after the release answered with status %0d, data 0x%08x",
                     stamp(), domain, offset_ps * 1.0e-3, status, host.reply_words[0]);
            errors++;
        end else begin
            $display("%0s %0s: request started %0.1f ns after the release, answered", stamp(), domain,
                     offset_ps * 1.0e-3);
        end
    endtask

    // The first frame on the RGMII pins after an Ethernet transmit reset
    // must be whole and start within ETH_FIRST_FRAME_PS of a frame becoming
    // ready on the Ethernet side of either FIFO
    task automatic eth_tx_first_frame(input real release_ps);
        int  frames_before;
        real ready_ps;
        real until_ps;
        frames_before = phy_frames;
        until_ps      = $realtime + PROBE_WAIT_US * 1.0e6;
`ifndef SC_NETLIST
        do
            @(posedge dut.eth_clk);
        while (!(dut.dump.frame_ready || dut.dump.response_frame_ready) && $realtime < until_ps);
`endif
        ready_ps = $realtime;
        while (phy_frames == frames_before && $realtime < until_ps)
            @(posedge dut.eth_clk);
        after_reset_checks++;
        if (phy_frames == frames_before || !phy.last_whole ||
            phy.last_start_ps - ready_ps > ETH_FIRST_FRAME_PS) begin
            $display("%0s ERROR: eth_tx: first frame after the release %0s, %0.1f ns after one was ready",
                     stamp(), phy_frames == frames_before ? "missing" : phy.last_whole ? "late" : "not whole",
                     (phy.last_start_ps - ready_ps) * 1.0e-3);
            errors++;
        end else begin
            $display("%0s eth_tx: first frame ready %0.1f ns after the release, on the pins %0.1f ns later",
                     stamp(), (ready_ps - release_ps) * 1.0e-3, (phy.last_start_ps - ready_ps) * 1.0e-3);
        end
    endtask

    // The first frame of the weight link after a transmit reset must be a
    // good keep-alive frame starting within TX_FIRST_FRAME_PS. The link
    // idles for one keep-alive period before it.
    task automatic tx_first_frame(input real release_ps);
        int  frames_before;
        real until_ps;
        frames_before = receiver_frames;
        until_ps      = $realtime + 10.0 * KEEP_ALIVE_PS;
        while ((receiver_frames == frames_before || weight_rx.frame_start_ps < release_ps) &&
               $realtime < until_ps) begin
            if (receiver_frames != frames_before && weight_rx.frame_start_ps < release_ps)
                frames_before = receiver_frames;
            @(posedge dut.tx_word_clk);
        end
        after_reset_checks++;
        if (receiver_frames == frames_before || !weight_rx.frame_keep_alive || !weight_rx.frame_good ||
            weight_rx.frame_start_ps - release_ps > TX_FIRST_FRAME_PS) begin
            $display("%0s ERROR: tx_link: first frame after the release %0s, started %0.1f ns after it",
                     stamp(), receiver_frames == frames_before ? "missing" :
                     !weight_rx.frame_keep_alive ? "not a keep-alive frame" :
                     !weight_rx.frame_good ? "bad" : "late",
                     (weight_rx.frame_start_ps - release_ps) * 1.0e-3);
            errors++;
        end else begin
            $display("%0s tx_link: keep-alive frame %0.1f ns after the release", stamp(),
                     (weight_rx.frame_start_ps - release_ps) * 1.0e-3);
        end
    endtask

    // An H_TABLE write and a GAIN read of element 0 queued behind the write
    // that ends the solver reset. The write's status must follow the state
    // it met: 2 with the table locked, 1 while the crossing to the solver was
    // in reset, 0 otherwise. The read must return the reset gain of 1 with
    // status 0, or zero with status 1 while the crossing was in reset.
    logic [31:0] h_first = 32'h4000_0000;
    real         table_access_ps;
    bit          table_locked;
    bit          table_in_reset;
    real         crossing_release_ps = -1.0;

    real         gain_access_ps;
    bit          gain_in_reset;

`ifndef SC_NETLIST
    always @(posedge dut.core_clk) begin
        if (dut.registers.write_access && dut.registers.word == 14'h400) begin
            table_access_ps = $realtime;
            table_locked    = dut.table_lock;
            table_in_reset  = dut.solver.link_core_reset;
        end
        if (dut.registers.access && !dut.registers.request_write && dut.registers.word == 14'h800) begin
            gain_access_ps = $realtime;
            gain_in_reset  = dut.solver.link_core_reset;
        end
    end

    always @(negedge dut.solver.link_core_reset)
        crossing_release_ps = $realtime;
`endif

    task automatic solver_release_with_write(output real release_ps);
        int          clear_sequence;
        int          probe_sequence;
        int          gain_sequence;
        int          clear_status;
        int          status;
        int          gain_status;
        int          expected;
        int          writes;
        logic [31:0] gain;
        writes = control_writes;
        host.request_words[0] = control_value;
        host.post(WRITE_REGISTER, {16'd0, CONTROL}, 1, clear_sequence);
        host.request_words[0] = h_first;
        host.post(WRITE_REGISTER, {16'd0, H_TABLE}, 1, probe_sequence);
        host.post(READ_REGISTER, {16'd0, GAIN}, 1, gain_sequence);
        host.collect(clear_sequence, PROBE_WAIT_US, clear_status);
        host.collect(probe_sequence, PROBE_WAIT_US, status);
        host.collect(gain_sequence, PROBE_WAIT_US, gain_status);
        gain = host.reply_words[0];
        if (clear_status != 0 || control_writes == writes) begin
            $display("%0s ERROR: solver: reset not cleared, status %0d", stamp(), clear_status);
            errors++;
        end
        wait (!dut.solver_rst);
        release_ps = $realtime;
`ifndef SC_NETLIST
        wait (!dut.solver.link_core_reset);
`endif
        expected = table_locked ? 2 : table_in_reset ? 1 : 0;
        after_reset_checks++;
        if (status != expected) begin
            $display("%0s ERROR: solver: H_TABLE write %0.1f ns after the crossing left reset answered with status %0d, %0d expected",
                     stamp(), (table_access_ps - crossing_release_ps) * 1.0e-3, status, expected);
            errors++;
        end else begin
            $display("%0s solver: H_TABLE write %0.1f ns after the crossing left reset, status %0d", stamp(),
                     (table_access_ps - crossing_release_ps) * 1.0e-3, status);
        end
        expected = gain_in_reset ? 1 : 0;
        after_reset_checks++;
        if (gain_status != expected || gain !== (expected == 0 ? 32'd16384 : 32'd0)) begin
            $display("%0s ERROR: solver: GAIN read %0.1f ns after the crossing left reset answered with status %0d, data %0d; status %0d expected",
                     stamp(), (gain_access_ps - crossing_release_ps) * 1.0e-3, gain_status, $signed(gain),
                     expected);
            errors++;
        end else begin
            $display("%0s solver: GAIN read %0.1f ns after the crossing left reset, status %0d, data %0d", stamp(),
                     (gain_access_ps - crossing_release_ps) * 1.0e-3, gain_status, $signed(gain));
        end
    endtask

    // SDRAM reads of word 0 follow the write that ends the SDRAM reset back
    // to back. A read presented before the controller is ready must be
    // refused and one presented after it must be served, with a grace of
    // SDRAM_GRACE_PS for the crossing of the ready flag.
    real sdram_ready_ps = -1.0;
    real sdram_access_ps;

    always @(posedge dut.sdram_ready)
        sdram_ready_ps = $realtime;

`ifndef SC_NETLIST
    always @(posedge dut.host_valid)
        sdram_access_ps = $realtime;
`endif

    task automatic sdram_release_with_reads(output real release_ps);
        int          status;
        int          reads;
        real         until_ps;
        bit          served;
        logic [31:0] expected;
        held_write(CONTROL, control_value);
        sdram_ready_ps = -1.0;
        wait (!dut.sdram_rst);
        release_ps = $realtime;
        until_ps   = $realtime + SDRAM_WAIT_PS;
        reads      = 0;
        served     = 1'b0;
        while (!served && $realtime < until_ps) begin
            held_request(READ_SDRAM, 32'h0, 1, status, 1'b1);
            reads++;
            served = status == 0;
            if (status == 0 && sdram_ready_ps < 0.0 || status == 1 && sdram_ready_ps >= 0.0 &&
                sdram_access_ps > sdram_ready_ps + SDRAM_GRACE_PS) begin
                $display("%0s ERROR: sdram: read %0.1f ns after the controller was ready answered with status %0d",
                         stamp(), (sdram_access_ps - sdram_ready_ps) * 1.0e-3, status);
                errors++;
            end
        end
        after_reset_checks++;
        expected = sdram_part.peek(0);
        if (!served) begin
            $display("%0s ERROR: sdram: no read served within %0.0f us of the release", stamp(),
                     SDRAM_WAIT_PS * 1.0e-6);
            errors++;
        end else if (sdram_part.guaranteed(0) && host.reply_words[0] !== expected) begin
            $display("%0s ERROR: sdram: word 0 read 0x%08x, 0x%08x expected", stamp(), host.reply_words[0],
                     expected);
            errors++;
        end else begin
            $display("%0s sdram: %0d reads, the first served %0.1f ns after the controller was ready", stamp(),
                     reads, (sdram_access_ps - sdram_ready_ps) * 1.0e-3);
        end
    endtask

    // The first frame of each link whose start is seen after the link FIFO's
    // write side leaves reset must be recorded. Checked on the word clock.
    bit          fifo_armed [3]  = '{1'b0, 1'b0, 1'b0};
    bit          fifo_started [3];
    bit          fifo_out [3]    = '{1'b0, 1'b0, 1'b0};
    real         fifo_release_ps [3];
    real         fifo_start_ps [3];
    logic [31:0] fifo_sample [3];
    logic [31:0] first_record [3];
    bit          first_record_good [3];
    string       link_names [3]    = '{"rx_beam", "rx_elem_a", "rx_elem_b"};

    task automatic watch_records(input int          link,
                                 input bit          write_reset,
                                 input bit          start,
                                 input bit          sample_write,
                                 input logic [31:0] payload,
                                 input bit          commit);
        if (write_reset) begin
            arm_records(link);
            return;
        end
        if (!fifo_armed[link])
            return;
        if (!fifo_out[link]) begin
            fifo_out[link]        = 1'b1;
            fifo_release_ps[link] = $realtime;
        end
        if (start) begin
            if (fifo_started[link]) begin
                $display("%0s ERROR: %0s: first frame after the FIFO reset, started %0.1f ns after it, not recorded",
                         stamp(), link_names[link], (fifo_start_ps[link] - fifo_release_ps[link]) * 1.0e-3);
                errors++;
                fifo_armed[link] = 1'b0;
                return;
            end
            fifo_started[link]  = 1'b1;
            fifo_start_ps[link] = $realtime;
        end
        if (fifo_started[link] && sample_write)
            fifo_sample[link] = payload;
        if (fifo_started[link] && commit) begin
            first_record[link]      = fifo_sample[link];
            first_record_good[link] = payload[7:0] == 8'h3F;
            fifo_armed[link]      = 1'b0;
            after_reset_checks++;
            $display("%0s %0s: first frame after the FIFO reset recorded, sample %0d, started %0.1f ns after it",
                     stamp(), link_names[link], fifo_sample[link],
                     (fifo_start_ps[link] - fifo_release_ps[link]) * 1.0e-3);
        end
    endtask

    // The write side may enter reset while the word clock is stopped
    task automatic arm_records(input int link);
        fifo_armed[link]   = 1'b1;
        fifo_started[link] = 1'b0;
        fifo_out[link]     = 1'b0;
    endtask

`ifndef SC_NETLIST
    always @(posedge dut.rx_beam.write_rst)
        arm_records(0);

    always @(posedge dut.rx_elem_a.write_rst)
        arm_records(1);

    always @(posedge dut.rx_elem_b.write_rst)
        arm_records(2);

    always @(posedge dut.rx_beam.rx_clk)
        watch_records(0, dut.rx_beam.write_rst, dut.rx_beam.group_valid && dut.rx_beam.group_start,
                      dut.rx_beam.write_enable && dut.rx_beam.write_tag == 2'b01,
                      dut.rx_beam.write_payload[31:0], dut.rx_beam.write_commit);

    always @(posedge dut.rx_elem_a.rx_clk)
        watch_records(1, dut.rx_elem_a.write_rst, dut.rx_elem_a.group_valid && dut.rx_elem_a.group_start,
                      dut.rx_elem_a.write_enable && dut.rx_elem_a.write_tag == 2'b01,
                      dut.rx_elem_a.write_payload[31:0], dut.rx_elem_a.write_commit);

    always @(posedge dut.rx_elem_b.rx_clk)
        watch_records(2, dut.rx_elem_b.write_rst, dut.rx_elem_b.group_valid && dut.rx_elem_b.group_start,
                      dut.rx_elem_b.write_enable && dut.rx_elem_b.write_tag == 2'b01,
                      dut.rx_elem_b.write_payload[31:0], dut.rx_elem_b.write_commit);
`endif

    // After a core reset the aligner believes the first good record of each
    // link, so the first sample released is the latest of the three, unless
    // two of them lie exactly 2^31 apart
    bit core_release_due = 1'b0;

    function automatic bit is_behind(input logic [31:0] a, input logic [31:0] b);
        logic [31:0] difference;
        difference = b - a;
        return difference != 32'd0 && !difference[31];
    endfunction

`ifndef SC_NETLIST
    always @(posedge dut.core_clk)
        if (core_release_due && dut.datapath.event_valid && dut.datapath.event_ready &&
            dut.datapath.event_release) begin
            logic [31:0] latest;
            bit          comparable;
            core_release_due = 1'b0;
            latest     = first_record[0];
            comparable = !fifo_armed[0] && !fifo_armed[1] && !fifo_armed[2] &&
                         first_record_good[0] && first_record_good[1] && first_record_good[2];
            for (int link = 0; link < 3; link++) begin
                if (first_record[link] - first_record[0] == 32'h8000_0000)
                    comparable = 1'b0;
                if (is_behind(latest, first_record[link]))
                    latest = first_record[link];
            end
            if (!comparable) begin
                $display("%0s first release after the core reset, sample %0d, not compared", stamp(),
                         dut.datapath.event_sample);
            end else if (dut.datapath.event_sample != latest) begin
                $display("%0s ERROR: first release after the core reset is sample %0d, first records %0d %0d %0d",
                         stamp(), dut.datapath.event_sample, first_record[0], first_record[1],
                         first_record[2]);
                errors++;
            end else begin
                after_reset_checks++;
                $display("%0s first release after the core reset is sample %0d", stamp(), latest);
            end
        end
`endif

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // Every reset made is logged to resets.log as "reset DOMAIN FROM_PS
    // TO_PS", from the execution of its CONTROL write, or the board reset
    // pin, to its release at the domain's synchronized reset.
    localparam int SOLVER_BIT  = 11;
    localparam int SDRAM_BIT   = 12;
    localparam int ETH_RX_BIT  = 13;
    localparam int TX_BIT      = 14;
    localparam int CORE_BIT    = 15;
    localparam int ETH_TX_BIT  = 17;

    logic [31:0] events [];
    real         eth_settle_ps = 1.0e18;
    bit          x_check       = 1'b0;
    int          resets_file   = 0;

    initial begin
        #1;
        resets_file = $fopen("resets.log", "w");
        if (resets_file == 0) begin
            $display("ERROR: cannot write resets.log");
            errors++;
        end
    end

    final
        if (resets_file != 0)
            $fclose(resets_file);

    task automatic log_reset(input string domain, input real from_ps, input real to_ps);
        if (resets_file != 0) begin
            $fdisplay(resets_file, "reset %0s %0.1f %0.1f", domain, from_ps, to_ps);
            $fflush(resets_file);
        end
    endtask

    // The Ethernet transmit domain's own reset excuses frames cut short on
    // the pins, from its assertion until 2 us after its release
    bit eth_in_reset = 1'b1;

    always @(posedge dut.eth_rst) begin
        eth_excuse    = 1'b1;
        eth_in_reset  = 1'b1;
        eth_settle_ps = 1.0e18;
    end

    always @(negedge dut.eth_rst) begin
        eth_in_reset  = 1'b0;
        eth_settle_ps = $realtime + ETH_SETTLE_PS;
    end

    always @(posedge osc_25m)
        if (!eth_in_reset && board_reset_n && $realtime > eth_settle_ps)
            eth_excuse <= 1'b0;

    // Domains must be out of reset before the host is heard
    task automatic wait_host_path();
        wait (board_reset_n && !dut.core_rst && !dut.eth_rx_rst && !dut.eth_rst);
    endtask

    task automatic board_reset();
        real asserted_ps;
        real released_ps;
        $display("%0s board reset", stamp());
        bus_acquire();
        asserted_ps   = $realtime;
        board_reset_n = 1'b0;
        x_check       = 1'b0;
        #(BOARD_RESET_PS);
        control_value = CONTROL_DEFAULT;
        board_reset_n = 1'b1;
        wait_host_path();
        released_ps = $realtime;
        log_reset("board", asserted_ps, released_ps);
        probe_request("board", released_ps);
        bus_release();
        expect_board_id("board reset");
        host.send_foreign(4);
        x_check = 1'b1;
    endtask

    // A CONTROL write that pulses the core reset is sent once, because the
    // reset clears the bridge's stored response and a repeat would reset the
    // core again. The register file holds the reset until the response has
    // left, so a response that comes back must end on the pins before
    // core_rst rises. With strict set it must come back with status 0 and
    // the reset must start within CORE_HOLD_CYCLES of the write. A
    // WEIGHT_LATENCY read is then sent at once, which the bridge holds
    // until the reset loses it, and its repeat with the same sequence
    // number must be executed after the reset. The reset is logged from the
    // rise of core_rst.
    localparam int  CORE_HOLD_CYCLES = 16384;
    localparam real CORE_WAIT_US     = 60.0;
    localparam real HELD_WAIT_US     = 20.0;

    task automatic core_reset(input bit strict = 1'b0);
        int  status;
        int  writes;
        int  held_sequence;
        int  held_status;
        int  following;
        real written_ps;
        real started_ps;
        real released_ps;
        real reply_ps;
        real held_ps;
        $display("%0s core reset", stamp());
        bus_acquire();
        writes        = control_writes;
        reply_ps      = -1.0;
        held_sequence = -1;
        host.request_words[0] = control_value | (32'h1 << CORE_BIT);
        fork
            begin
                host.send_once(WRITE_REGISTER, {16'd0, CONTROL}, 1, CORE_WAIT_US, status);
                reply_ps = host.reply_ps;
                if (strict) begin
                    host.post(READ_REGISTER, {16'd0, WEIGHT_LATENCY}, 1, held_sequence);
                    held_ps = $realtime;
                end
            end
            begin
                wait (control_writes != writes);
                written_ps = control_write_ps;
                wait (dut.core_rst);
                started_ps = $realtime;
                core_release_due = 1'b1;
                wait (!dut.core_rst);
                released_ps = $realtime;
                probe_request("core", released_ps);
            end
        join

        // The held read is lost, and its repeat is executed
        if (held_sequence >= 0) begin
            host.collect(held_sequence, HELD_WAIT_US, held_status);
            if (held_ps > started_ps) begin
                $display("%0s ERROR: read sent %0.3f us after the core reset started, not held", stamp(),
                         (held_ps - started_ps) * 1.0e-6);
                errors++;
            end else if (held_status >= 0) begin
                $display("%0s ERROR: read sent %0.3f us before the core reset started answered at its first try",
                         stamp(), (started_ps - held_ps) * 1.0e-6);
                errors++;
            end
            following          = host.next_sequence;
            host.next_sequence = held_sequence;
            host.post(READ_REGISTER, {16'd0, WEIGHT_LATENCY}, 1, held_sequence);
            host.next_sequence = following;
            host.collect(held_sequence, HOST_WAIT_US, held_status);
            after_reset_checks++;
            if (held_status != 0 || host.reply_words[0] !== 32'd0) begin
                $display("%0s ERROR: repeat of the read lost in the core reset answered with status %0d, data %0d",
                         stamp(), held_status, host.reply_words[0]);
                errors++;
            end else if (held_ps <= started_ps) begin
                $display("%0s read sent %0.3f us before the core reset lost in it, its repeat executed", stamp(),
                         (started_ps - held_ps) * 1.0e-6);
            end
        end
        bus_release();
        log_reset("core", started_ps, released_ps);

        if (status < 0) begin
            $display("%0s core reset %0.3f us after its write, the write not answered", stamp(),
                     (started_ps - written_ps) * 1.0e-6);
            if (strict) begin
                $display("%0s ERROR: core reset write not answered at the first try", stamp());
                errors++;
            end
        end else if (status != 0 || reply_ps > started_ps) begin
            $display("%0s ERROR: core reset write answered with status %0d, %0.3f us after the reset started",
                     stamp(), status, (reply_ps - started_ps) * 1.0e-6);
            errors++;
        end else begin
            $display("%0s core reset %0.3f us after its write, %0.3f us after the response ended", stamp(),
                     (started_ps - written_ps) * 1.0e-6, (started_ps - reply_ps) * 1.0e-6);
        end
        if (strict && started_ps - written_ps > CORE_HOLD_CYCLES * CORE_PERIOD_PS * 1.01) begin
            $display("%0s ERROR: core reset %0.3f us after its write, later than %0d core cycles", stamp(),
                     (started_ps - written_ps) * 1.0e-6, CORE_HOLD_CYCLES);
            errors++;
        end
        expect_board_id("core reset");
    endtask

    task automatic receive_reset(input logic [2:0] links);
        real   asserted_ps;
        string names [3] = '{"rx_beam", "rx_elem_a", "rx_elem_b"};
        $display("%0s receive reset of links %03b", stamp(), links);
        bus_acquire();
        held_write(CONTROL, control_value | {21'h0, links, 8'h00});
        asserted_ps = control_write_ps;
        fork
            if (links[0]) wait_receive_release(0, names[0], asserted_ps);
            if (links[1]) wait_receive_release(1, names[1], asserted_ps);
            if (links[2]) wait_receive_release(2, names[2], asserted_ps);
        join_none
        #(RX_RESET_PS);
        held_write(CONTROL, control_value);
        bus_release();
    endtask

    // A link's receive domain leaves reset once its word clock runs again
    task automatic wait_receive_release(input int link, input string name, input real asserted_ps);
`ifndef SC_NETLIST
        case (link)
            0:       begin wait (dut.rx_beam.rx_rst);   wait (!dut.rx_beam.rx_rst);   end
            1:       begin wait (dut.rx_elem_a.rx_rst); wait (!dut.rx_elem_a.rx_rst); end
            default: begin wait (dut.rx_elem_b.rx_rst); wait (!dut.rx_elem_b.rx_rst); end
        endcase
`endif
        log_reset(name, asserted_ps, $realtime);
    endtask

    // The Ethernet domains end their own reset after 1,023 core cycles. The
    // write that starts an eth reset normally loses its response in the
    // reset, and its repeat is answered from the bridge's stored response.
    task automatic pulse_reset(input int position, input string domain);
        int  writes;
        real written_ps;
        real released_ps;
        $display("%0s %0s reset", stamp(), domain);
        bus_acquire();
        writes = control_writes;
        fork
            held_write(CONTROL, control_value | (32'h1 << position));
            begin
                wait (control_writes != writes);
                written_ps = control_write_ps;
                if (position == ETH_RX_BIT) begin
                    wait (dut.eth_rx_rst);
                    wait (!dut.eth_rx_rst);
                    released_ps = $realtime;
                    probe_request(domain, released_ps, 1'b1);
                end else begin
                    wait (dut.eth_rst);
                    wait (!dut.eth_rst);
                    released_ps = $realtime;
                    eth_tx_first_frame(released_ps);
                end
                log_reset(domain, written_ps, released_ps);
            end
        join
        bus_release();
        host.send_foreign(4);
    endtask

    // ------------------------------------------------------------------------
    // Scheduled domain resets and host actions
    // ------------------------------------------------------------------------
    // reset_hold.txt gives "SLOT DOMAIN HOLD_US" for every domain reset of the
    // event words, and host_actions.txt "SLOT write ADDRESS WORD ..." or
    // "SLOT commit" in order. Slots with host actions are marked in the
    // event words with HOST_MARK, which the generator never sets.
    localparam int          HOST_MARK    = 31;
    localparam int          PHY_MARK     = 30;
    localparam logic [31:0] KNOWN_EVENTS = 32'h0000_07FD;

    int          hold_slot [$];
    string       hold_domain [$];
    real         hold_us [$];
    int          action_slot [$];
    bit          action_commit [$];
    logic [15:0] action_address [$];
    int          action_first [$];
    int          action_count [$];
    logic [31:0] action_words [$];
    int          host_log = 0;

    function automatic bit is_space(input byte character);
        return character == " " || character == "\t" || character == "\n" || character == 8'd13;
    endfunction

    // Splits a line into its fields, at most 1,024
    string fields [$];

    task automatic split_line(input string line);
        int start;
        fields = {};
        start  = -1;
        for (int i = 0; i <= line.len(); i++) begin
            if (i == line.len() || is_space(line[i])) begin
                if (start >= 0 && fields.size() < 1024)
                    fields.push_back(line.substr(start, i - 1));
                start = -1;
            end else if (start < 0) begin
                start = i;
            end
        end
    endtask

    function automatic bit is_hex(input string text);
        if (text.len() == 0 || text.len() > 8)
            return 1'b0;
        for (int i = 0; i < text.len(); i++)
            if (!(text[i] >= "0" && text[i] <= "9" || text[i] >= "a" && text[i] <= "f" ||
                  text[i] >= "A" && text[i] <= "F"))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit is_decimal(input string text);
        if (text.len() == 0)
            return 1'b0;
        for (int i = 0; i < text.len(); i++)
            if (!(text[i] >= "0" && text[i] <= "9"))
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic read_schedule();
        int    file;
        int    number;
        string line;

        file = $fopen($sformatf("%0s/reset_hold.txt", dir), "r");
        if (file == 0) begin
            $display("ERROR: cannot open %0s/reset_hold.txt", dir);
            errors++;
        end else begin
            number = 0;
            while ($fgets(line, file) > 0) begin
                number++;
                split_line(line);
                if (fields.size() == 0)
                    continue;
                if (fields.size() != 3 || !is_decimal(fields[0]) || fields[0].atoi() >= samples ||
                    !(fields[1] == "solver" || fields[1] == "sdram" || fields[1] == "tx_link" ||
                      fields[1] == "eth_rx" || fields[1] == "eth_tx")) begin
                    $display("ERROR: reset_hold.txt line %0d not understood: %0s", number, line);
                    errors++;
                    continue;
                end
                hold_slot.push_back(fields[0].atoi());
                hold_domain.push_back(fields[1]);
                hold_us.push_back(fields[2].atoreal());
            end
            $fclose(file);
        end

        file = $fopen($sformatf("%0s/host_actions.txt", dir), "r");
        if (file == 0) begin
            $display("ERROR: cannot open %0s/host_actions.txt", dir);
            errors++;
            return;
        end
        number = 0;
        while ($fgets(line, file) > 0) begin
            bit good;
            number++;
            split_line(line);
            if (fields.size() == 0)
                continue;
            good = fields.size() >= 2 && is_decimal(fields[0]) && fields[0].atoi() < samples;
            if (good && fields[1] == "commit")
                good = fields.size() == 2;
            else if (good && fields[1] == "write") begin
                good = fields.size() >= 4 && fields.size() < 1024;
                for (int i = 2; i < fields.size() && good; i++)
                    good = is_hex(fields[i]);
            end else
                good = 1'b0;
            if (!good) begin
                $display("ERROR: host_actions.txt line %0d not understood: %0s", number, line);
                errors++;
                continue;
            end
            action_slot.push_back(fields[0].atoi());
            action_commit.push_back(fields[1] == "commit");
            action_address.push_back(fields.size() > 2 ? 16'(fields[2].atohex()) : 16'h0);
            action_first.push_back(action_words.size());
            action_count.push_back(fields.size() > 3 ? fields.size() - 3 : 0);
            for (int i = 3; i < fields.size(); i++)
                action_words.push_back(fields[i].atohex());
            events[fields[0].atoi()] = events[fields[0].atoi()] | (32'h1 << HOST_MARK);
        end
        $fclose(file);
    endtask

    // Held resets are set at the slot's tick and cleared HOLD_US after the
    // set write was executed. The host is free in between.
    task automatic scheduled_reset(input int slot, input int position, input string domain);
        real hold_ps;
        real asserted_ps;
        real released_ps;
        hold_ps = -1.0;
        foreach (hold_slot[i])
            if (hold_slot[i] == slot && hold_domain[i] == domain)
                hold_ps = hold_us[i] * 1.0e6;
        if (hold_ps <= 0.0) begin
            $display("%0s ERROR: no hold time for the %0s reset of slot %0d", stamp(), domain, slot);
            errors++;
            return;
        end
        $display("%0s %0s reset for %0.3f us", stamp(), domain, hold_ps * 1.0e-6);
        bus_acquire();
        held_write(CONTROL, control_value | (32'h1 << position));
        asserted_ps = control_write_ps;
        bus_release();
        if (asserted_ps + hold_ps > $realtime)
            #(asserted_ps + hold_ps - $realtime);
        bus_acquire();
        if (domain == "solver")
            solver_release_with_write(released_ps);
        else if (domain == "sdram")
            sdram_release_with_reads(released_ps);
        else
            fork
                held_write(CONTROL, control_value);
                begin
                    wait (!dut.tx_rst);
                    released_ps = $realtime;
                    tx_first_frame(released_ps);
                end
            join
        bus_release();
        log_reset(domain, asserted_ps, released_ps);
    endtask

    // State of the loop toggle behind a host commit
    bit          toggle_done      = 1'b0;
    bit          toggle_checked   = 1'b0;
    logic [31:0] toggle_reference = 32'hxxxx_xxxx;
    logic [31:0] toggle_tag;
    logic [31:0] toggle_abandoned;
    logic [31:0] toggle_sets;
    logic [31:0] toggle_last;
    real         loop_off_ps;
    real         loop_on_ps;

    // host.log takes "write ADDRESS COUNT STATUS TIME_PS" per write response
    // and "commit TIME_PS" per COMMIT write response. A write refused for a
    // locked table (status 2) is logged and not an error.
    task automatic host_actions(input int slot);
        int status;
        int count;
        bit toggle_due;
        if (host_log == 0) begin
            $display("%0s ERROR: host.log not open", stamp());
            errors++;
            return;
        end
        foreach (action_slot[i]) begin
            if (action_slot[i] != slot)
                continue;
            bus_acquire();
            if (action_commit[i]) begin
                toggle_due = loop_toggle && !toggle_done;
                if (toggle_due)
                    loop_toggle_before();
                host.request_words[0] = 32'h1;
                held_request(WRITE_REGISTER, {16'd0, COMMIT}, 1, status);
                $fdisplay(host_log, "commit %0.1f", host.reply_ps);
                $display("%0s host commit, status %0d", stamp(), status);
                if (toggle_due)
                    loop_toggle_writes();
            end else begin
                for (int first = 0; first < action_count[i]; first += BLOCK_WORDS) begin
                    count = action_count[i] - first;
                    if (count > BLOCK_WORDS)
                        count = BLOCK_WORDS;
                    for (int word = 0; word < count; word++) begin
                        host.request_words[word] = action_words[action_first[i] + first + word];
                        if (action_address[i] + 16'(4 * (first + word)) == H_TABLE)
                            h_first = host.request_words[word];
                        if (action_address[i] + 16'(4 * (first + word)) == REFERENCE_BEAMS)
                            toggle_reference = host.request_words[word];
                    end
                    host.transfer(WRITE_REGISTER, {16'd0, action_address[i]} + 32'(4 * first), count, status);
                    if (status != 0 && status != 2) begin
                        $display("%0s ERROR: host write at 0x%04x answered with status %0d", stamp(),
                                 action_address[i] + 16'(4 * first), status);
                        errors++;
                    end
                    $fdisplay(host_log, "write %04x %0d %0d %0.1f", action_address[i] + 16'(4 * first),
                              status < 0 ? 0 : int'(host.last_response.count), status, host.reply_ps);
                end
                $display("%0s host wrote %0d words at 0x%04x", stamp(), action_count[i],
                         action_address[i]);
            end
            $fflush(host_log);
            bus_release();
            if (action_commit[i] && toggle_due)
                loop_toggle_checks();
        end
    endtask

    initial begin
        #1;
        host_log = $fopen("host.log", "w");
    end

    final
        if (host_log != 0)
            $fclose(host_log);

    // ------------------------------------------------------------------------
    // Outputs after reset
    // ------------------------------------------------------------------------
    // Only a four-state simulator can show X here, the check is kept so that
    // the same testbench reports it there.
    wire [41:0] outputs = {weight_clk, weight_data, sdram_clk, sdram_cke, sdram_cs_n,
                           sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm,
                           rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n, led};
    int         unknown_reports = 0;

    always @(posedge osc_25m)
        if (x_check && $isunknown(outputs)) begin
            if (unknown_reports < 10)
                $display("%0s ERROR: unknown value on an output, %b", stamp(), outputs);
            unknown_reports++;
            errors++;
        end

    // ------------------------------------------------------------------------
    // Beamformer and beam link payload
    // ------------------------------------------------------------------------
    // Each beam frame is formed at its slot's tick, with the weights in use
    // at that tick, and waits in the beam sender until its slot is due.
    beamformer former ();

    initial begin : beam_source
        #2;
        if (loop_case) begin
            former.start(dir, weight_latency);
            for (int k = 0; k < samples; k++) begin
                if (TICK0_PS + k * slot_ps > $realtime)
                    #(TICK0_PS + k * slot_ps - $realtime);
                former.form(k, TICK0_PS + k * slot_ps);
                for (int i = 0; i < BEAM_FRAME_WORDS; i++)
                    beam_sender.put_word(k, i, former.frame[i]);
            end
        end
    end

    // Sets accepted, in order
    int  accepted_number [$];
    real accepted_start_ps [$];
    real accepted_end_ps [$];
    int  accepted_total = 0;
    int  gains_started  = 0;

    always @(receiver_sets)
        if (receiver_sets > 0) begin
            accepted_number.push_back(int'(weight_rx.set_number));
            accepted_start_ps.push_back(weight_rx.set_start_ps);
            accepted_end_ps.push_back(weight_rx.set_end_ps);
            accepted_total++;
            $display("%0s weight set %0d accepted, %0d in all", stamp(), weight_rx.set_number,
                     receiver_sets);
            if (loop_case) begin
                for (int index = 0; index < SET_FRAMES; index++)
                    for (int port = 0; port < PORTS; port++)
                        former.take_word(PORTS * index + port, weight_rx.set_weight[index][port]);
                former.take_set(int'(weight_rx.set_number), weight_rx.set_end_ps);
            end
        end

    // ------------------------------------------------------------------------
    // Committed gains after each set
    // ------------------------------------------------------------------------
    // Read once the link sends keep-alive frames again, so that the read
    // falls between two solves.
    int gains_file    = 0;
    int gains_written = 0;

    task automatic wait_link_idle();
        do
            @(receiver_frames);
        while (!(weight_rx.frame_good && weight_rx.frame_keep_alive));
    endtask

    initial begin : gain_reader
        int          number;
        int          count;
        int          status;
        logic [31:0] value;
        #2;
        if (loop_case) begin
            gains_file = $fopen("gains.log", "w");
            if (gains_file == 0) begin
                $display("ERROR: cannot write gains.log");
                errors++;
            end
            forever begin
                wait (accepted_total > gains_started);
                number = accepted_number[gains_started];
                gains_started++;
                wait_link_idle();
                bus_acquire();
                if (gains_file != 0)
                    $fwrite(gains_file, "gains %0d %0.1f", number, $realtime);
                for (int first = 0; first < 2 * ELEMENTS; first += BLOCK_WORDS) begin
                    count = (2 * ELEMENTS - first < BLOCK_WORDS) ? 2 * ELEMENTS - first : BLOCK_WORDS;
                    held_request(READ_REGISTER, {16'd0, GAIN} + 32'(4 * first), count, status);
                    for (int i = 0; i < count; i++) begin
                        value = (status == 0) ? host.reply_words[i] : 32'hxxxx_xxxx;
                        if (gains_file != 0)
                            $fwrite(gains_file, " %0d", $signed(value));
                    end
                end
                bus_release();
                if (gains_file != 0)
                    $fwrite(gains_file, "\n");
                gains_written++;
            end
        end
    end

    final
        if (gains_file != 0)
            $fclose(gains_file);

    // ------------------------------------------------------------------------
    // Loop setup
    // ------------------------------------------------------------------------
    // No set is sent under tag 0, and H_TABLE is locked until tag 0 counts
    // as settled, SETTLE_CYCLES core cycles after the core reset. STATUS is
    // polled from POLL_CYCLES before that, and the table and the commit
    // follow at once, so that the commit takes effect at the next opening.
    localparam int  SETTLE_CYCLES  = 524288;
    localparam int  POLL_CYCLES    = 2500;
    localparam real POLL_PS        = 1.0e6;
    localparam real SETTLE_WAIT_PS = 100.0e6;

    logic [31:0] h_table [ELEMENTS];
    bit          commit_done = 1'b0;
    int          core_cycles = 0;

    always @(posedge dut.core_clk)
        core_cycles <= dut.core_rst ? 0 : core_cycles + 1;

    task automatic sdram_backdoor();
        logic [31:0] base [SET_FRAMES * PORTS];
        for (int set = 0; set < 2; set++) begin
            for (int index = 0; index < SET_FRAMES * PORTS; index++)
                base[index] = 32'hxxxx_xxxx;
            $readmemh($sformatf("%0s/base_set%0d.hex", dir, set), base);
            for (int index = 0; index < SET_FRAMES * PORTS; index++) begin
                if ($isunknown(base[index])) begin
                    $display("ERROR: base_set%0d.hex has no word %0d", set, index);
                    errors++;
                    break;
                end
                sdram_part.poke(65536 * set + index, base[index]);
            end
        end
    endtask

    task automatic loop_setup();
        logic [31:0] value;
        real         until_ps;
        real         settled_ps;
        int          status;

        for (int index = 0; index < ELEMENTS; index++)
            h_table[index] = 32'hxxxx_xxxx;
        $readmemh($sformatf("%0s/h_table.hex", dir), h_table);
        for (int index = 0; index < ELEMENTS; index++)
            if ($isunknown(h_table[index])) begin
                $display("ERROR: h_table.hex has no word %0d", index);
                errors++;
                break;
            end

        h_first = h_table[0];
        register_write(WEIGHT_LATENCY, weight_latency);
        register_write(SOLVER_GAIN, solver_gain);
        register_write(REFERENCE_BEAMS, reference_beams);

        // Bit 22 must still be clear when the polling starts
        wait (core_cycles >= SETTLE_CYCLES - POLL_CYCLES);
        register_read(STATUS, value);
        if (value[22]) begin
            $display("%0s ERROR: STATUS bit 22 set %0d core cycles after the core reset, %0d expected",
                     stamp(), core_cycles, SETTLE_CYCLES);
            errors++;
        end
        until_ps = $realtime + SETTLE_WAIT_PS;
        while (!value[22] && $realtime < until_ps) begin
            #(POLL_PS);
            register_read(STATUS, value);
        end
        if (!value[22]) begin
            $display("%0s ERROR: STATUS bit 22 still clear %0d core cycles after the core reset", stamp(),
                     core_cycles);
            errors++;
        end
        settled_ps = $realtime;
        $display("%0s weights settled, %0d core cycles after the core reset, writing H_TABLE", stamp(),
                 core_cycles);

        bus_acquire();
        for (int first = 0; first < ELEMENTS; first += BLOCK_WORDS) begin
            for (int i = 0; i < BLOCK_WORDS && first + i < ELEMENTS; i++)
                host.request_words[i] = h_table[first + i];
            held_request(WRITE_REGISTER, {16'd0, H_TABLE} + 32'(4 * first),
                         ELEMENTS - first < BLOCK_WORDS ? ELEMENTS - first : BLOCK_WORDS, status);
        end
        held_read(STATUS, value);
        if (!value[22]) begin
            $display("%0s ERROR: weights unsettled while H_TABLE was written", stamp());
            errors++;
        end
        held_write(COMMIT, 32'h1);
        bus_release();
        $display("%0s H_TABLE and COMMIT written %0.1f us after bit 22 was seen", stamp(),
                 ($realtime - settled_ps) * 1.0e-6);

        until_ps = $realtime + 4.0 * LENGTH * slot_ps;
        do begin
            #(slot_ps);
            register_read(COMMIT, value);
        end while (value[0] && $realtime < until_ps);
        register_read(CONFIG_TAG, value);
        if (value != 32'd1) begin
            $display("%0s ERROR: commit not in force, CONFIG_TAG %0d", stamp(), value);
            errors++;
        end
        $display("%0s commit in force, CONFIG_TAG %0d", stamp(), value);
        commit_done = 1'b1;
    endtask

    // The register port's time-out ends with disable fork, so the setup runs
    // in a process of its own.
    initial begin : loop_configuration
        #2;
        if (loop_case) begin
            wait (board_reset_n);
            wait_host_path();
            #(2.0e6);
            loop_setup();
        end
    end

    // ------------------------------------------------------------------------
    // Probes of the loop
    // ------------------------------------------------------------------------
    // Solved streams, their trailers, handoffs, first SDRAM reads and the
    // sets that follow are matched in order. Refresh sets are left out.
    localparam int RECORDS = 256;
    localparam int RELEASES = 64;

    int          release_sample [RELEASES];
    real         release_ps [RELEASES];
    int          releases = 0;

    int          solved_streams = 0;
    int          stream_words = 0;
    bit          stream_refresh = 1'b0;
    int          record_integration [RECORDS];
    real         record_elements_ps [RECORDS];
    real         record_pins_ps [RECORDS];
    real         record_release_ps [RECORDS];
    real         record_start_ps [RECORDS];
    real         record_trailer_ps [RECORDS];
    real         record_handoff_ps [RECORDS];
    real         record_read_ps [RECORDS];
    real         record_end_ps [RECORDS];
    int          trailers = 0;
    int          handoffs = 0;
    int          first_reads = 0;
    int          set_ends = 0;
    bit          handoff_seen = 1'b0;
    bit          read_wait = 1'b0;

    function automatic real released_at(input logic [31:0] sample);
        for (int index = 0; index < RELEASES; index++)
            if (release_sample[index] == int'(sample) && index < releases)
                return release_ps[index];
        return -1.0;
    endfunction

    function automatic real latest(input real a, input real b, input real c);
        real result;
        result = a > b ? a : b;
        return result > c ? result : c;
    endfunction

`ifndef SC_NETLIST
    always @(posedge dut.core_clk) begin
        logic [31:0] last;
        int          slot;

        if (dut.datapath.event_valid && dut.datapath.event_ready && dut.datapath.event_release) begin
            release_sample[releases % RELEASES] = int'(dut.datapath.event_sample);
            release_ps[releases % RELEASES]     = $realtime;
            releases++;
        end

        if (dut.datapath.stream_start) begin
            stream_refresh = dut.datapath.stream_refresh;
            stream_words   = 0;
            if (!stream_refresh && solved_streams < RECORDS) begin
                last = dut.dump_first_sample + dut.dump_length - 32'd1;
                slot = int'(last - former.first_number);
                record_integration[solved_streams] = int'(dut.datapath.stream_integration);
                record_release_ps[solved_streams]  = released_at(last);
                record_pins_ps[solved_streams]     = latest(beam_sender.frame_end_ps(slot),
                                                            elem_a_sender.frame_end_ps(slot),
                                                            elem_b_sender.frame_end_ps(slot));
                record_elements_ps[solved_streams] = latest(-1.0, elem_a_sender.frame_end_ps(slot),
                                                            elem_b_sender.frame_end_ps(slot));
                record_start_ps[solved_streams]    = $realtime;
            end
            if (!stream_refresh)
                solved_streams++;
        end

        if (dut.stream_write) begin
            stream_words++;
            if (dut.stream_data[65:64] == 2'd2 && !stream_refresh && trailers < solved_streams) begin
                if (trailers < RECORDS)
                    record_trailer_ps[trailers] = $realtime;
                trailers++;
            end
        end
    end

    always @(posedge dut.sdram_core_clk) begin
        if (dut.handoff_valid && !handoff_seen && handoffs < trailers) begin
            if (handoffs < RECORDS)
                record_handoff_ps[handoffs] = $realtime;
            handoffs++;
        end
        handoff_seen = dut.handoff_valid;

        if (dut.handoff_take && first_reads < handoffs)
            read_wait = 1'b1;
        if (read_wait && dut.read_valid) begin
            if (first_reads < RECORDS)
                record_read_ps[first_reads] = $realtime;
            first_reads++;
            read_wait = 1'b0;
        end
    end
`endif

    always @(receiver_sets)
        if (receiver_sets > 0 && set_ends < first_reads) begin
            if (set_ends < RECORDS)
                record_end_ps[set_ends] = weight_rx.set_end_ps;
            set_ends++;
        end

    // Loop latency of every solved integration whose set arrived, from the
    // end of its last sample on all three links to the end of its set
    task automatic report_latency();
        real total;
        int  measured;
        int  over;
        measured = 0;
        over     = 0;
        $display("tb_top: loop latency in us, integration, total, then lag (elements to beam, before the start),");
        $display("        receive, drain and swap, correlation stream, solver, handoff and first read, 288 frames");
        for (int r = 0; r < set_ends && r < RECORDS; r++) begin
            if (record_release_ps[r] < 0.0 || record_pins_ps[r] < 0.0) begin
                $display("  integration %0d: last sample not probed", record_integration[r]);
                continue;
            end
            total = record_end_ps[r] - record_pins_ps[r];
            $display("  latency %0d %8.1f  %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f",
                     record_integration[r], total * 1.0e-6,
                     (record_pins_ps[r] - record_elements_ps[r]) * 1.0e-6,
                     (record_release_ps[r] - record_pins_ps[r]) * 1.0e-6,
                     (record_start_ps[r] - record_release_ps[r]) * 1.0e-6,
                     (record_trailer_ps[r] - record_start_ps[r]) * 1.0e-6,
                     (record_handoff_ps[r] - record_trailer_ps[r]) * 1.0e-6,
                     (record_read_ps[r] - record_handoff_ps[r]) * 1.0e-6,
                     (record_end_ps[r] - record_read_ps[r]) * 1.0e-6);
            measured++;
            if (total > latency_limit_ps) begin
                $display("%0s ERROR: loop latency of integration %0d is %0.1f us, limit %0.1f us",
                         stamp(), record_integration[r], total * 1.0e-6, latency_limit_ps * 1.0e-6);
                over++;
            end
        end
        errors += over;
        if (measured < latency_count) begin
            $display("%0s ERROR: loop latency measured on %0d integrations, %0d needed", stamp(),
                     measured, latency_count);
            errors++;
        end
        $display("tb_top: loop latency measured on %0d integrations, %0d over %0.1f us", measured,
                 over, latency_limit_ps * 1.0e-6);
    endtask

    // ------------------------------------------------------------------------
    // Domain resets of the loop
    // ------------------------------------------------------------------------
    // Each reset is placed by the state of the loop and checked against the
    // outcome of the specification, sections 10.5, 13.2, 15.13 and 16.3. A
    // set must be accepted again within two integrations and the length of
    // the loop after each.
    localparam real SOLVER_HOLD_PS = 20.0e6;
    localparam real SDRAM_HOLD_PS  = 1.0e6;
    localparam real TX_HOLD_PS     = 1.0e6;
    localparam real HALF_FRAME_PS  = 1.5e6;

    int resets_done = 0;

    // Set a held reset, keep it for hold_ps after the write was executed
    // (and until a correction set waits, if asked), then clear it
    task automatic domain_reset_held(input int position, input real hold_ps, input string domain,
                                     input bit until_handoff = 1'b0);
        real asserted_ps;
        real until_ps;
        $display("%0s %0s reset asserted", stamp(), domain);
        held_write(CONTROL, control_value | (32'h1 << position));
        asserted_ps = control_write_ps;
        if (asserted_ps + hold_ps > $realtime)
            #(asserted_ps + hold_ps - $realtime);
`ifndef SC_NETLIST
        if (until_handoff) begin
            until_ps = $realtime + 2.0 * LENGTH * slot_ps;
            while (!dut.handoff_valid && $realtime < until_ps)
                @(posedge dut.sdram_core_clk);
            if (!dut.handoff_valid) begin
                $display("%0s ERROR: no correction set waited during the %0s reset", stamp(), domain);
                errors++;
            end
        end
`endif
        held_write(CONTROL, control_value);
        wait_domain_release(domain);
        $display("%0s %0s reset released", stamp(), domain);
        log_reset(domain, asserted_ps, $realtime);
    endtask

    task automatic wait_domain_release(input string domain);
        case (domain)
            "solver":  wait (!dut.solver_rst);
            "sdram":   wait (!dut.sdram_rst);
            "tx_link": wait (!dut.tx_rst);
            default:   ;
        endcase
    endtask

    task automatic expect_set_after(input string name);
        int  sets_before;
        real until_ps;
        sets_before = accepted_total;
        until_ps    = $realtime + 2.0 * LENGTH * slot_ps + LOOP_DRAIN_PS;
        while (accepted_total == sets_before && $realtime < until_ps)
            #(slot_ps);
        if (accepted_total == sets_before) begin
            $display("%0s ERROR: no set accepted within two integrations after the %0s reset", stamp(),
                     name);
            errors++;
        end else begin
            $display("%0s set %0d accepted after the %0s reset", stamp(), weight_rx.set_number, name);
        end
    endtask

    // Wait until the frame after the given position of the set that follows
    // the given number of accepted sets is half sent
    task automatic wait_set_frame(input int sets, input int position);
        wait (receiver_sets >= sets);
        do
            @(receiver_frames);
        while (!(weight_rx.frame_good && !weight_rx.frame_keep_alive &&
                 weight_rx.frame_index == position && receiver_sets >= sets));
        #(HALF_FRAME_PS);
    endtask

    task automatic solver_reset_case();
        logic [31:0] value;
        int          words;
        wait (solved_streams >= solver_reset_stream);
        wait (stream_words >= 200);
        words = stream_words;
        bus_acquire();
        domain_reset_held(SOLVER_BIT, SOLVER_HOLD_PS, "solver");

        // The first gain read after the crossing leaves reset must see the
        // reset gain of 1
`ifndef SC_NETLIST
        wait (!dut.solver.link_core_reset);
`endif
        held_read(GAIN, value);
        if (value != 32'd16384) begin
            $display("%0s ERROR: gain 0 read %0d first after the solver reset, 16384 expected",
                     stamp(), $signed(value));
            errors++;
        end
        for (int element = 0; element < ELEMENTS; element += 47) begin
            held_read(GAIN + 16'(8 * element), value);
            if (value != 32'd16384) begin
                $display("%0s ERROR: gain %0d real part %0d after the solver reset", stamp(), element,
                         $signed(value));
                errors++;
            end
            held_read(GAIN + 16'(8 * element + 4), value);
            if (value != 32'd0) begin
                $display("%0s ERROR: gain %0d imaginary part %0d after the solver reset", stamp(),
                         element, $signed(value));
                errors++;
            end
        end
        bus_release();
        $display("%0s solver reset after %0d stream words, %0d written when it ended", stamp(), words,
                 stream_words);
        resets_done++;
        expect_set_after("solver");
    endtask

    // The frame on the wire ends with every lane's CRC inverted, and the set
    // is never reported sent. The frames are watched from the reset on,
    // because the write that clears it may come several frames later.
    bit sdram_cut_seen;
    bit sdram_cut_watched;

    task automatic watch_sdram_cut();
        @(posedge dut.sdram_rst);
        for (int frame = 0; frame < 4 && !sdram_cut_seen; frame++) begin
            @(receiver_frames);
            if (!weight_rx.frame_keep_alive && weight_rx.frame_crc_good == 4'h0)
                sdram_cut_seen = 1'b1;
        end
        sdram_cut_watched = 1'b1;
    endtask

    task automatic sdram_set_case();
        wait_set_frame(sdram_reset_set, 100);
        sdram_cut_seen    = 1'b0;
        sdram_cut_watched = 1'b0;
        fork
            watch_sdram_cut();
        join_none
        bus_acquire();
        domain_reset_held(SDRAM_BIT, SDRAM_HOLD_PS, "sdram");
        bus_release();
        wait (sdram_cut_watched);
        if (!sdram_cut_seen) begin
            $display("%0s ERROR: no frame with four bad CRCs after the SDRAM reset", stamp());
            errors++;
        end
        resets_done++;
        expect_set_after("SDRAM");
        if (weight_rx.set_number != 16'd0) begin
            $display("%0s ERROR: first set after the SDRAM reset numbered %0d, 0 expected", stamp(),
                     weight_rx.set_number);
            errors++;
        end
    endtask

    task automatic sdram_refresh_case();
        real refresh_ps;
        wait (receiver_sets >= sdram_reset_refresh);
        bus_acquire();
        do
            @(posedge sdram_clk);
        while (!(sdram_cke && !sdram_cs_n && !sdram_ras_n && !sdram_cas_n && sdram_we_n));
        refresh_ps = $realtime;
        fork
            domain_reset_held(SDRAM_BIT, SDRAM_HOLD_PS, "sdram");
            begin
                @(posedge dut.sdram_rst);
                $display("%0s SDRAM reset reached the controller %0.1f ns after a REFRESH", stamp(),
                         ($realtime - refresh_ps) * 1.0e-3);
            end
        join
        bus_release();
        resets_done++;
        expect_set_after("SDRAM");
    endtask

    task automatic tx_set_case();
        real restart_ps;
        int  keep_alive;
        wait_set_frame(tx_reset_set, 150);
        bus_acquire();
        domain_reset_held(TX_BIT, TX_HOLD_PS, "tx_link", 1'b1);
        bus_release();

        // The reset is held until the next correction set waits, which the
        // corrector takes when the link leaves reset. Its first frame must
        // still come after 64 keep-alive frames.
        restart_ps = $realtime;
        keep_alive = 0;
        do begin
            @(receiver_frames);
            if (weight_rx.frame_keep_alive)
                keep_alive++;
        end while (weight_rx.frame_keep_alive || !weight_rx.frame_good);
        $display("%0s first weight frame %0.1f us after the link reset, %0d keep-alive frames before it",
                 stamp(), (weight_rx.frame_start_ps - restart_ps) * 1.0e-6, keep_alive);
        if (weight_rx.frame_start_ps - restart_ps < 63.0 * KEEP_ALIVE_PS) begin
            $display("%0s ERROR: weight frame %0.1f us after the link reset, 64 keep-alive frames take %0.1f us",
                     stamp(), (weight_rx.frame_start_ps - restart_ps) * 1.0e-6,
                     64.0 * KEEP_ALIVE_PS * 1.0e-6);
            errors++;
        end
        resets_done++;
        expect_set_after("weight link");
    endtask

    // With solver_cut_frames=N the solver domain is reset for 10 us as the
    // N-th frame of the first set ends on the link, and the host is taken a
    // few frames ahead so that the write leaves at once. The frames of the
    // cut set still on the wire must be good, and there must be an odd
    // number of them, because an odd cut is what the scenario is for. Every
    // later weight frame must come in the order of the specification,
    // section 11, two idle words after the one before unless keep-alive
    // frames lie between them, and every later set must be accepted.
    localparam real SOLVER_CUT_HOLD_PS = 10.0e6;
    localparam int  CUT_AHEAD_FRAMES   = 12;
    localparam int  FRAME_GAP_WORDS    = 2;
    localparam int  CUT_SETS           = 2;

    bit          cut_watch      = 1'b0;
    int          cut_frame      = 0;
    logic [15:0] cut_set;
    int          cut_sent       = 0;
    int          cut_faults     = 0;
    bit          later_open     = 1'b0;
    logic [15:0] later_set;
    int          later_next     = 0;
    int          later_started  = 0;
    int          later_whole    = 0;
    int          later_accepted = 0;
    int          later_late     = 0;
    bit          after_keep_alive = 1'b0;

    function automatic string frame_name(input int index);
        return $sformatf("channel %0d beam %0d", index / 72, index % 72);
    endfunction

    task automatic cut_fault(input string text);
        if (cut_faults < 10)
            $display("%0s ERROR: after the solver reset, %0s", stamp(), text);
        cut_faults++;
        errors++;
    endtask

    task automatic watch_cut_order();
        logic [15:0] number;
        int          index;
        number = weight_rx.frame_number[31:16];
        index  = weight_rx.frame_index;
        if (!weight_rx.frame_good) begin
            cut_fault($sformatf("frame %08x with CRC flags %1h", weight_rx.frame_number,
                                weight_rx.frame_crc_good));
            later_open = 1'b0;
            return;
        end
        if (weight_rx.frame_keep_alive) begin
            after_keep_alive = 1'b1;
            return;
        end

        // Frames of the cut set already handed to the link
        if (later_started == 0 && number == cut_set) begin
            if (index != cut_sent)
                cut_fault($sformatf("set %0d: %0s after %0d frames of the cut set", number, frame_name(index),
                                    cut_sent));
            cut_sent++;
            after_keep_alive = 1'b0;
            return;
        end

        if (index == 0) begin
            if (later_open)
                cut_fault($sformatf("set %0d cut after %0d frames", later_set, later_next));
            later_started++;
            later_open = 1'b1;
            later_set  = number;
            later_next = 1;
            if (number != cut_set + 16'(later_started))
                cut_fault($sformatf("set numbered %0d, %0d expected", number, cut_set + 16'(later_started)));
        end else if (!later_open || number != later_set || index != later_next) begin
            cut_fault($sformatf("set %0d: %0s in place %0d", number, frame_name(index),
                                later_open ? later_next : 0));
            later_open = 1'b0;
        end else begin
            if (after_keep_alive)
                later_late++;
            else if (weight_rx.frame_gap != FRAME_GAP_WORDS)
                cut_fault($sformatf("set %0d: %0s %0d idle words after the frame before", number,
                                    frame_name(index), weight_rx.frame_gap));
            later_next++;
            if (later_next == SET_FRAMES) begin
                later_open = 1'b0;
                later_whole++;
            end
        end
        after_keep_alive = 1'b0;
    endtask

    always @(receiver_frames)
        if (cut_watch && receiver_frames > cut_frame)
            watch_cut_order();

    always @(receiver_sets)
        if (cut_watch && receiver_sets > 0) begin
            later_accepted++;
            if (weight_rx.set_number == cut_set)
                cut_fault($sformatf("set %0d, which the reset cut, accepted", cut_set));
        end

    task automatic solver_cut_case();
        real until_ps;
        do
            @(receiver_frames);
        while (!(weight_rx.frame_good && !weight_rx.frame_keep_alive && receiver_sets == 0 &&
                 weight_rx.frame_index >= solver_cut_frames - CUT_AHEAD_FRAMES));
        bus_acquire();
        while (!(weight_rx.frame_good && !weight_rx.frame_keep_alive &&
                 weight_rx.frame_index >= solver_cut_frames - 1))
            @(receiver_frames);
        if (weight_rx.frame_index != solver_cut_frames - 1) begin
            $display("%0s ERROR: host free only after frame %0d of the first set, the solver reset was due after frame %0d",
                     stamp(), weight_rx.frame_index + 1, solver_cut_frames);
            errors++;
            bus_release();
            return;
        end
        cut_set   = weight_rx.frame_number[31:16];
        cut_sent  = solver_cut_frames;
        cut_frame = receiver_frames;
        cut_watch = 1'b1;
        $display("%0s frame %0d of set %0d ended, solver reset", stamp(), solver_cut_frames, cut_set);
        domain_reset_held(SOLVER_BIT, SOLVER_CUT_HOLD_PS, "solver");
        bus_release();
        resets_done++;
        expect_set_after("solver");

        // Registers once the later sets are in, or near the end of the run
        until_ps = TICK0_PS + (samples - 40) * slot_ps;
        while (later_accepted < CUT_SETS && $realtime < until_ps)
            #(slot_ps);
        #((weight_latency + 24) * slot_ps);
        cut_register_check("after the later sets");
    endtask

    task automatic cut_report();
        $display("tb_top: solver reset after frame %0d of set %0d, %0d frames of it sent, %0d later sets started, %0d whole, %0d accepted, %0d frames late",
                 solver_cut_frames, cut_set, cut_sent, later_started, later_whole, later_accepted, later_late);
        if (!cut_watch)
            return;
        if (cut_sent % 2 == 0 || cut_sent >= SET_FRAMES) begin
            $display("%0s ERROR: the solver reset cut set %0d after %0d frames, an odd number below %0d expected",
                     stamp(), cut_set, cut_sent, SET_FRAMES);
            errors++;
        end
        if (later_started < CUT_SETS || later_whole != later_started || later_accepted != later_started) begin
            $display("%0s ERROR: %0d sets started after the solver reset, %0d whole and %0d accepted, %0d expected of each",
                     stamp(), later_started, later_whole, later_accepted, CUT_SETS);
            errors++;
        end
    endtask

    initial begin : loop_resets
        #2;
        if (loop_case) begin
            wait (commit_done);
            if (solver_reset_stream > 0)
                solver_reset_case();
            if (sdram_reset_set > 0)
                sdram_set_case();
            if (sdram_reset_refresh > 0)
                sdram_refresh_case();
            if (tx_reset_set > 0)
                tx_set_case();
            if (solver_cut_frames > 0)
                solver_cut_case();
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    int          events_file;
    int          all_errors;
    logic [31:0] event_bits;
    logic [31:0] value;

    // Lock and grid changes, for the log
    logic [31:0] status_seen = 32'h0;
    int          first_lock [3] = '{-1, -1, -1};
    bit          status_busy    = 1'b0;

    // STATUS is read every 16 slots when the host is free and no event is
    // due in this slot or the next four, so that the read cannot delay an
    // event
    function automatic bit quiet_ahead(input int slot);
        for (int k = slot; k <= slot + 4 && k < samples; k++)
            if (events[k] != 32'h0)
                return 1'b0;
        return 1'b1;
    endfunction

    // Events of one slot, in order, in a process of their own so that the
    // next ticks are kept while the host is busy
    int events_running = 0;

    task automatic start_slot_events(input int slot);
        fork
            slot_events(slot);
        join_none
    endtask

    // Every link loses lock once its sender stops at the end of the run, so
    // the lock losses of the scenario are read two slots before that
    task automatic start_lock_report();
        fork
            begin
                int status;
                bus_acquire();
                held_request(READ_REGISTER, {16'd0, LOCK_LOSS}, 3, status);
                $display("tb_top: lock losses before the senders stop: %0d %0d %0d", host.reply_words[0],
                         host.reply_words[1], host.reply_words[2]);
                bus_release();
            end
        join_none
    endtask

    task automatic start_watch_status(input int slot);
        fork
            watch_status(slot);
        join_none
    endtask

    task automatic slot_events(input int slot);
        logic [31:0] bits;
        events_running++;
        bits = events[slot];
        if (bits[5])
            board_reset();
        if (bits[0] && core_reset_write)
            core_reset_write_case();
        else if (bits[0])
            core_reset();
        if (bits[4:2] != 3'b000)
            receive_reset(bits[4:2]);
        if (bits[6])
            scheduled_reset(slot, SOLVER_BIT, "solver");
        if (bits[7])
            scheduled_reset(slot, SDRAM_BIT, "sdram");
        if (bits[8])
            scheduled_reset(slot, TX_BIT, "tx_link");
        if (bits[9])
            pulse_reset(ETH_RX_BIT, "eth_rx");
        if (bits[10])
            pulse_reset(ETH_TX_BIT, "eth_tx");
        if (bits[HOST_MARK])
            host_actions(slot);
        if (bits[PHY_MARK])
            phy_reset_write_case();
        events_running--;
    endtask

    // The counters from COUNT_GOOD to COUNT_SETS_SENT are read with STATUS,
    // and none may fall unless a core reset came between the two reads
    localparam int COUNTERS = 22;

    logic [31:0] counters_seen [COUNTERS];
    int          counter_resets = -1;
    int          core_resets    = 0;

    // OVERFLOW and DROP_OTHER are logged from the read in which every link
    // is first seen locked, so that frames discarded and records dropped
    // while the links lock can be told from later ones
    localparam int OVERFLOW_INDEX   = (OVERFLOW - COUNT_GOOD) / 4;
    localparam int DROP_OTHER_INDEX = (DROP_OTHER - COUNT_GOOD) / 4;

    bit          overflow_at_lock_logged = 1'b0;

    // A core reset clears COUNT_SETS_SENT, while the weight link and the
    // receiver run through it. The register then counts the sets whose
    // report reaches the core after the reset ends: at most the sets that
    // the receiver accepted since the reset began, at least those accepted
    // since 2 us after it ended, which covers the report's crossing.
    localparam real SENT_REPORT_PS = 2.0e6;

    int sets_before_core_reset = 0;
    int sets_after_core_reset  = 0;

    always @(posedge dut.core_rst) begin
        core_resets++;
        sets_before_core_reset = receiver_sets;
        sets_after_core_reset  = receiver_sets;
    end

    always @(negedge dut.core_rst) begin
        #(SENT_REPORT_PS);
        if (!dut.core_rst)
            sets_after_core_reset = receiver_sets;
    end

    task automatic watch_status(input int slot);
        logic [31:0] status;
        int          code;
        int          resets;
        status_busy = 1'b1;
        bus_acquire();
        resets = core_resets;
        held_read(STATUS, status);
        held_request(READ_REGISTER, {16'd0, COUNT_GOOD}, COUNTERS, code);
        if (code == 0) begin
            if (counter_resets == resets && core_resets == resets)
                for (int i = 0; i < COUNTERS; i++)
                    if (host.reply_words[i] < counters_seen[i]) begin
                        $display("%0s ERROR: counter at 0x%04x fell from %0d to %0d", stamp(),
                                 COUNT_GOOD + 16'(4 * i), counters_seen[i], host.reply_words[i]);
                        errors++;
                    end
            for (int i = 0; i < COUNTERS; i++)
                counters_seen[i] = host.reply_words[i];
            counter_resets = core_resets == resets ? resets : -1;
        end
        bus_release();
        status_busy = 1'b0;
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
        if (code == 0 && !overflow_at_lock_logged && first_lock[0] >= 0 && first_lock[1] >= 0 &&
                first_lock[2] >= 0) begin
            $display("tb_top: overflows when the links were first seen locked: %0d %0d %0d",
                     counters_seen[OVERFLOW_INDEX], counters_seen[OVERFLOW_INDEX + 1],
                     counters_seen[OVERFLOW_INDEX + 2]);
            $display("tb_top: other drops when the links were first seen locked: %0d %0d %0d",
                     counters_seen[DROP_OTHER_INDEX], counters_seen[DROP_OTHER_INDEX + 1],
                     counters_seen[DROP_OTHER_INDEX + 2]);
            overflow_at_lock_logged = 1'b1;
        end
        status_seen = status;
    endtask

    // COUNT_SETS_SENT must count the sets that the receiver accepted, within
    // the bounds of a core reset as at the end of the run, and STATUS bit 22
    // must be set exactly when a set that started after the last change of
    // the configuration tag was accepted WEIGHT_LATENCY plus 16 time samples
    // before the read
    localparam int SETTLE_SAMPLES = 16;

    real tag_change_ps = 0.0;

`ifndef SC_NETLIST
    always @(dut.cfg_config_tag)
        tag_change_ps = $realtime;
`endif

    task automatic cut_register_check(input string moment);
        logic [31:0] status_word;
        logic [31:0] sent;
        real         read_ps;
        int          taken;
        bit          good;
        bus_acquire();
        held_read(STATUS, status_word);
        read_ps = $realtime;
        held_read(COUNT_SETS_SENT, sent);
        bus_release();
        taken = 0;
        foreach (accepted_end_ps[i])
            if (accepted_start_ps[i] > tag_change_ps &&
                accepted_end_ps[i] + (weight_latency + SETTLE_SAMPLES) * slot_ps < read_ps)
                taken++;
        after_reset_checks++;
        good = 1'b1;
        if (sent > receiver_sets - sets_before_core_reset || sent < receiver_sets - sets_after_core_reset) begin
            $display("%0s ERROR: COUNT_SETS_SENT %0d %0s, the receiver accepted %0d", stamp(), sent, moment,
                     receiver_sets);
            errors++;
            good = 1'b0;
        end
        if (status_word[22] != (taken > 0)) begin
            $display("%0s ERROR: STATUS bit 22 %0s %0s, and the beamformer took %0d sets of the tag in force",
                     stamp(), status_word[22] ? "set" : "clear", moment, taken);
            errors++;
            good = 1'b0;
        end
        if (good)
            $display("%0s COUNT_SETS_SENT %0d and STATUS bit 22 %0s %0s agree with the %0d sets accepted", stamp(),
                     sent, status_word[22] ? "set" : "clear", moment, receiver_sets);
    endtask

    // The core reset of the scenario with the checks of a host that relies
    // on its response: WEIGHT_LATENCY is set first and must read back at its
    // reset value afterwards, and no second core reset may follow.
    localparam logic [31:0] LATENCY_MARK = 32'd77;

    int core_resets_at_write = -1;

    task automatic core_reset_write_case();
        logic [31:0] value;
        register_write(WEIGHT_LATENCY, LATENCY_MARK);
        register_read(WEIGHT_LATENCY, value);
        if (value !== LATENCY_MARK) begin
            $display("%0s ERROR: WEIGHT_LATENCY read %0d before the core reset, %0d written", stamp(), value,
                     LATENCY_MARK);
            errors++;
        end
        core_resets_at_write = core_resets;
        core_reset(1'b1);
        register_read(WEIGHT_LATENCY, value);
        after_reset_checks++;
        if (value !== 32'd0) begin
            $display("%0s ERROR: WEIGHT_LATENCY read %0d after the core reset, 0 expected", stamp(), value);
            errors++;
        end else begin
            $display("%0s WEIGHT_LATENCY back at 0 after the core reset", stamp());
        end
    endtask

    // ------------------------------------------------------------------------
    // Loop disabled and enabled again behind a commit
    // ------------------------------------------------------------------------
    // With loop_toggle the commit of the first host event is followed by a
    // CONTROL write that clears the loop enable and, as soon as it is
    // answered, one that sets it again. The open integration must be
    // abandoned, and the grid anchored again at the first sample released
    // after the enable, where the armed commit takes effect and a refresh
    // set is requested. The two waits below are derived in the testbench
    // README, section 3.
    localparam real ANCHOR_WAIT_PS  = 50.0e6;
    localparam real REFRESH_WAIT_PS = 1.3e9;
    localparam real SETS_POLL_PS    = 10.0e6;

    function automatic logic [31:0] clamped_reference(input logic [31:0] value);
        logic [6:0] x;
        logic [6:0] y;
        x = value[6:0] > 7'd71 ? 7'd71 : value[6:0];
        y = value[14:8] > 7'd71 ? 7'd71 : value[14:8];
        return {17'd0, y, 1'b0, x};
    endfunction

    // Called with the host held, before the commit
    task automatic loop_toggle_before();
        logic [31:0] status_word;
        held_read(STATUS, status_word);
        held_read(CONFIG_TAG, toggle_tag);
        held_read(COUNT_ABANDONED, toggle_abandoned);
        held_read(COUNT_SETS_SENT, toggle_sets);
        held_read(LAST_INTEGRATION, toggle_last);
        if (!status_word[16]) begin
            $display("%0s ERROR: loop toggle: grid not anchored before it, STATUS 0x%08x", stamp(), status_word);
            errors++;
        end
        if ($isunknown(toggle_reference)) begin
            $display("%0s ERROR: loop toggle: no REFERENCE_BEAMS write before the commit", stamp());
            errors++;
        end
    endtask

    // Called with the host held, after the commit
    task automatic loop_toggle_writes();
        int file;
        held_write(CONTROL, control_value & ~32'h1);
        loop_off_ps = control_write_ps >= 0.0 ? control_write_ps : host.reply_ps;
        held_write(CONTROL, control_value);
        loop_on_ps  = control_write_ps >= 0.0 ? control_write_ps : host.reply_ps;
        toggle_done = 1'b1;
        $display("%0s loop disabled for %0.3f us after the commit", stamp(), (loop_on_ps - loop_off_ps) * 1.0e-6);
        file = $fopen("loop_control.log", "w");
        if (file == 0) begin
            $display("%0s ERROR: cannot write loop_control.log", stamp());
            errors++;
        end else begin
            $fdisplay(file, "loop %0.1f %0.1f", loop_off_ps, loop_on_ps);
            $fclose(file);
        end
    endtask

    task automatic loop_toggle_checks();
        logic [31:0] status_word;
        logic [31:0] value;
        logic [31:0] expected;
        real         seen_ps;
        bit          anchored;

        // Abandoned and anchored again
        anchored = 1'b0;
        do begin
            register_read(COUNT_ABANDONED, value);
            register_read(STATUS, status_word);
            anchored = value != toggle_abandoned && status_word[16];
        end while (!anchored && $realtime < loop_on_ps + ANCHOR_WAIT_PS);
        seen_ps = $realtime;
        if (value != toggle_abandoned + 32'd1) begin
            $display("%0s ERROR: loop toggle: COUNT_ABANDONED %0d %0.1f us after the enable, %0d expected", stamp(),
                     value, (seen_ps - loop_on_ps) * 1.0e-6, toggle_abandoned + 32'd1);
            errors++;
        end
        if (!anchored) begin
            $display("%0s ERROR: loop toggle: grid not abandoned and anchored again within %0.0f us of the enable, STATUS 0x%08x",
                     stamp(), ANCHOR_WAIT_PS * 1.0e-6, status_word);
            errors++;
        end

        // The commit took effect at the anchor
        expected = toggle_tag == 32'd65535 ? 32'd1 : toggle_tag + 32'd1;
        register_read(CONFIG_TAG, value);
        if (value != expected) begin
            $display("%0s ERROR: loop toggle: CONFIG_TAG %0d after the anchor, %0d expected", stamp(), value, expected);
            errors++;
        end
        register_read(COMMIT, value);
        if (value[0]) begin
            $display("%0s ERROR: loop toggle: commit still armed after the anchor", stamp());
            errors++;
        end
        register_read(REFERENCE_ACTIVE, value);
        if (value != clamped_reference(toggle_reference)) begin
            $display("%0s ERROR: loop toggle: REFERENCE_ACTIVE 0x%08x after the anchor, 0x%08x written", stamp(),
                     value, clamped_reference(toggle_reference));
            errors++;
        end
        register_read(LAST_INTEGRATION, value);
        $display("%0s loop toggle: checked %0.1f us after the enable, LAST_INTEGRATION %0d before, %0d after",
                 stamp(), ($realtime - loop_on_ps) * 1.0e-6, toggle_last, value);

        // A refresh set for the anchor
        do begin
            #(SETS_POLL_PS);
            register_read(COUNT_SETS_SENT, value);
        end while (value == toggle_sets && $realtime < loop_on_ps + REFRESH_WAIT_PS);
        if (value == toggle_sets) begin
            $display("%0s ERROR: loop toggle: COUNT_SETS_SENT still %0d %0.1f us after the enable", stamp(), value,
                     ($realtime - loop_on_ps) * 1.0e-6);
            errors++;
        end else begin
            $display("%0s loop toggle: COUNT_SETS_SENT %0d, %0d before, read %0.1f us after the enable", stamp(),
                     value, toggle_sets, ($realtime - loop_on_ps) * 1.0e-6);
        end
        toggle_checked = 1'b1;
    endtask

    // Where integration control stood while the loop was off. Only DISPATCH
    // waits long enough to hide a short disable.
`ifndef SC_NETLIST
    localparam logic [3:0] CONTROL_IDLE     = 4'd0;
    localparam logic [3:0] CONTROL_DISPATCH = 4'd8;

    initial begin : loop_toggle_probe
        int         anchored_cycles;
        int         dispatch_cycles;
        int         dispatch_run;
        int         low_cycles;
        int         low_idle;
        int         run_at_fall;
        logic [3:0] state_at_fall;
        bit         low;
        bit         reported;
        #2;
        if (loop_toggle) begin
            anchored_cycles = 0;
            dispatch_cycles = 0;
            dispatch_run    = 0;
            low_cycles      = 0;
            low_idle        = 0;
            low             = 1'b0;
            reported        = 1'b0;
            while (!reported) begin
                @(negedge dut.core_clk);
                dispatch_run = dut.datapath.control.state == CONTROL_DISPATCH ? dispatch_run + 1 : 0;
                if (!dut.cfg_loop_enable) begin
                    if (!low) begin
                        low           = 1'b1;
                        state_at_fall = dut.datapath.control.state;
                        run_at_fall   = dispatch_run;
                    end
                    low_cycles++;
                    if (dut.datapath.control.state == CONTROL_IDLE)
                        low_idle++;
                end else if (low) begin
                    $display("tb_top: loop enable low for %0d core cycles; integration control in state %0d at the fall (DISPATCH for %0d cycles) and %0d at the rise (DISPATCH for %0d cycles), %0d IDLE cycles between; DISPATCH held %0.1f %% of the anchored cycles before",
                             low_cycles, state_at_fall, run_at_fall, dut.datapath.control.state, dispatch_run,
                             low_idle, 100.0 * dispatch_cycles / (anchored_cycles > 0 ? anchored_cycles : 1));
                    reported = 1'b1;
                end else if (dut.datapath.control.grid_anchored) begin
                    anchored_cycles++;
                    if (dispatch_run > 0)
                        dispatch_cycles++;
                end
            end
        end
    end
`endif

    // ------------------------------------------------------------------------
    // PHY reset by register
    // ------------------------------------------------------------------------
    // With phy_reset_write=SLOT the host waits from that slot until a dump
    // ends, so that neither edge of the PHY reset cuts a dump, and writes
    // CONTROL with bit 16 set. STATUS bit 17 falls while the last packets
    // still wait in the frame FIFO, so the pins must then stay quiet for
    // PINS_QUIET_PS as well. The write must be answered with status 0
    // before phy_reset_n falls, phy_reset_n must stay low for
    // PHY_RESET_CYCLES core cycles within PHY_CYCLE_MARGIN, and a register
    // read must be answered again within PHY_ANSWER_PS of its rise. The host
    // is held throughout, because the PHY drops every request in between.
    localparam int  PHY_BIT          = 16;
    localparam int  PHY_RESET_CYCLES = 2097152;
    localparam int  PHY_CYCLE_MARGIN = 8;
    localparam real PHY_ANSWER_PS    = 1.0e9;
    localparam real PHY_RETRY_US     = 20.0;
    localparam real DUMP_WAIT_PS     = 5.0e9;
    localparam real PINS_QUIET_PS    = 20.0e6;

    int  core_clock_count = 0;
    real phy_fall_ps      = -1.0;
    real phy_rise_ps      = -1.0;
    int  phy_fall_cycle   = 0;
    int  phy_rise_cycle   = 0;
    bit  phy_reset_done   = 1'b0;

    always @(posedge dut.core_clk)
        core_clock_count <= core_clock_count + 1;

    always @(negedge phy_reset_n)
        if (board_reset_n) begin
            phy_fall_ps    = $realtime;
            phy_fall_cycle = core_clock_count;
        end

    always @(posedge phy_reset_n)
        if (phy_fall_ps >= 0.0 && phy_rise_ps < phy_fall_ps) begin
            phy_rise_ps    = $realtime;
            phy_rise_cycle = core_clock_count;
        end

    initial begin : phy_hold
        forever begin
            host.phy_held = phy_reset_n !== 1'b1;
            @(phy_reset_n);
        end
    end

    // Returns once no frame has crossed the transmit pins for quiet_ps
    task automatic wait_pins_quiet(input real quiet_ps);
        int  frames_seen;
        real since_ps;
        frames_seen = phy_frames;
        since_ps    = $realtime;
        while ($realtime - since_ps < quiet_ps) begin
            #(1.0e6);
            if (phy_frames != frames_seen || phy_in_frame) begin
                frames_seen = phy_frames;
                since_ps    = $realtime;
            end
        end
    endtask

    task automatic phy_reset_write_case();
        logic [31:0] value;
        int          status;
        int          writes;
        int          held_cycles;
        real         written_ps;
        real         reply_ps;
        real         until_ps;
        real         answer_ps;
        $display("%0s PHY reset write", stamp());
        phy_reset_done = 1'b1;
        bus_acquire();

        // Wait for the end of a dump
        until_ps = $realtime + DUMP_WAIT_PS;
        do
            held_read(STATUS, value);
        while (!value[17] && $realtime < until_ps);
        while (value[17] && $realtime < until_ps)
            held_read(STATUS, value);
        if (value[17]) begin
            $display("%0s ERROR: PHY reset: no dump ended within %0.0f us", stamp(), DUMP_WAIT_PS * 1.0e-6);
            errors++;
        end
        wait_pins_quiet(PINS_QUIET_PS);

        // The write and its response
        writes      = control_writes;
        phy_fall_ps = -1.0;
        host.request_words[0] = control_value | (32'h1 << PHY_BIT);
        host.send_once(WRITE_REGISTER, {16'd0, CONTROL}, 1, HOST_WAIT_US, status);
        reply_ps   = host.reply_ps;
        written_ps = control_write_ps;
        if (control_writes == writes) begin
            $display("%0s ERROR: PHY reset write not executed", stamp());
            errors++;
        end
        if (status < 0) begin
            $display("%0s ERROR: PHY reset write not answered", stamp());
            errors++;
        end else if (status != 0) begin
            $display("%0s ERROR: PHY reset write answered with status %0d", stamp(), status);
            errors++;
        end

        // phy_reset_n falls after the response
        until_ps = written_ps + CORE_HOLD_CYCLES * CORE_PERIOD_PS * 1.01 + 1.0e6;
        while (phy_fall_ps < 0.0 && $realtime < until_ps)
            #(100.0e3);
        if (phy_fall_ps < 0.0) begin
            $display("%0s ERROR: phy_reset_n did not fall within %0d core cycles of the write", stamp(),
                     CORE_HOLD_CYCLES);
            errors++;
            bus_release();
            return;
        end
        if (status == 0 && phy_fall_ps < reply_ps) begin
            $display("%0s ERROR: phy_reset_n fell %0.3f us before the response to its write ended", stamp(),
                     (reply_ps - phy_fall_ps) * 1.0e-6);
            errors++;
        end
        if (status == 0)
            $display("%0s phy_reset_n fell %0.3f us after the write, %0.3f us after its response", stamp(),
                     (phy_fall_ps - written_ps) * 1.0e-6, (phy_fall_ps - reply_ps) * 1.0e-6);
        else
            $display("%0s phy_reset_n fell %0.3f us after the write", stamp(), (phy_fall_ps - written_ps) * 1.0e-6);

        // and rises PHY_RESET_CYCLES later
        until_ps = phy_fall_ps + PHY_RESET_CYCLES * CORE_PERIOD_PS * 1.01 + PHY_ANSWER_PS;
        while (phy_rise_ps < phy_fall_ps && $realtime < until_ps)
            #(1.0e6);
        if (phy_rise_ps < phy_fall_ps) begin
            $display("%0s ERROR: phy_reset_n still low %0.3f ms after it fell", stamp(),
                     ($realtime - phy_fall_ps) * 1.0e-9);
            errors++;
            log_reset("phy", phy_fall_ps, $realtime);
            bus_release();
            return;
        end
        held_cycles = phy_rise_cycle - phy_fall_cycle;
        log_reset("phy", phy_fall_ps, phy_rise_ps);
        after_reset_checks++;
        if (held_cycles < PHY_RESET_CYCLES - PHY_CYCLE_MARGIN || held_cycles > PHY_RESET_CYCLES + PHY_CYCLE_MARGIN) begin
            $display("%0s ERROR: phy_reset_n low for %0d core cycles, %0d +- %0d expected", stamp(), held_cycles,
                     PHY_RESET_CYCLES, PHY_CYCLE_MARGIN);
            errors++;
        end else begin
            $display("%0s phy_reset_n low for %0d core cycles (%0.3f ms)", stamp(), held_cycles,
                     (phy_rise_ps - phy_fall_ps) * 1.0e-9);
        end

        // Registers answer again
        answer_ps = -1.0;
        while (answer_ps < 0.0 && $realtime < phy_rise_ps + PHY_ANSWER_PS) begin
            host.send_once(READ_REGISTER, {16'd0, BOARD_ID}, 1, PHY_RETRY_US, status);
            if (status == 0 && host.reply_words[0] === BOARD_ID_VALUE) begin
                answer_ps = host.reply_ps;
            end else if (status >= 0) begin
                $display("%0s ERROR: BOARD_ID read after the PHY reset answered with status %0d, data 0x%08x",
                         stamp(), status, host.reply_words[0]);
                errors++;
            end
        end
        after_reset_checks++;
        if (answer_ps < 0.0) begin
            $display("%0s ERROR: no register read answered within %0.0f us of the PHY reset's end", stamp(),
                     PHY_ANSWER_PS * 1.0e-6);
            errors++;
        end else begin
            $display("%0s BOARD_ID read answered %0.3f us after the PHY reset ended", stamp(),
                     (answer_ps - phy_rise_ps) * 1.0e-6);
        end
        held_read(CONTROL, value);
        if (value !== control_value) begin
            $display("%0s ERROR: CONTROL read 0x%08x after the PHY reset, 0x%08x expected", stamp(), value,
                     control_value);
            errors++;
        end
        bus_release();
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
            if ((event_bits & ~KNOWN_EVENTS) != 32'h0) begin
                $display("ERROR: slot %0d has unknown event bits 0x%08x", k, event_bits);
                errors++;
            end
        end
        read_schedule();
        if (phy_reset_slot >= samples) begin
            $display("ERROR: +phy_reset_write=%0d is past the last slot", phy_reset_slot);
            errors++;
        end else if (phy_reset_slot >= 0) begin
            events[phy_reset_slot] = events[phy_reset_slot] | (32'h1 << PHY_MARK);
        end
`ifdef SC_NETLIST
        if (phy_reset_slot >= 0 || core_reset_write) begin
            $display("ERROR: host reset checks given to the netlist build");
            errors++;
        end
        // The netlist keeps only the top-level nets of sc_top, and the
        // checks around domain resets and the loop probes need the units'
        // own signals, so such a scenario is refused rather than half run.
        for (int k = 0; k < samples; k++)
            if ((events[k] & KNOWN_EVENTS) != 32'h0) begin
                $display("ERROR: slot %0d has reset events, which the netlist build does not run", k);
                errors++;
                break;
            end
        if (loop_case) begin
            $display("ERROR: loop case given to the netlist build");
            errors++;
        end
`endif

        $display("tb_top: %0d slots, L %0d, lag %0.0f ps, board %0.1f ppm, sample tick %0.1f ppm, RXC %0.1f ppm",
                 samples, LENGTH, lag_ps, ppm_board, ppm_sample, ppm_rxc);
        $display("tb_top: core clock %0d MHz, %0d lanes, vector period %0d cycles", CORE_CLOCK_MHZ, LANES,
                 VECTOR_PERIOD);
        if (lag_elem_a_ps != 0.0 || lag_elem_b_ps != 0.0)
            $display("tb_top: element links lag %0.0f ps (A) and %0.0f ps (B)", lag_elem_a_ps, lag_elem_b_ps);

        // Outside loop cases the base sets are zero, so that a four-state
        // run sends known weights
        if (loop_case)
            sdram_backdoor();
        else
            for (int index = 0; index < SET_FRAMES * PORTS; index++) begin
                sdram_part.poke(index, 32'h0);
                sdram_part.poke(65536 + index, 32'h0);
            end

        #(BOARD_RESET_PS - $realtime);
        board_reset_n = 1'b1;
        wait_host_path();
        expect_board_id("power-up");
        x_check = 1'b1;

        for (int k = 0; k < samples; k++) begin
            if (TICK0_PS + k * slot_ps > $realtime)
                #(TICK0_PS + k * slot_ps - $realtime);
            if (events[k] != 32'h0)
                start_slot_events(k);
            if (k % 199 == 150 && quiet_ahead(k))
                host.send_foreign(4);
            if (k % 16 == 0 && !bus_busy && !status_busy && quiet_ahead(k))
                start_watch_status(k);
            if (k == samples - 2)
                start_lock_report();
        end
        #1;
        wait (events_running == 0);

        // Drain until the last set and the last dump have left
        wait (beam_done && elem_a_done && elem_b_done);
        #(DRAIN_PS);
        if (loop_case) begin
            #(LOOP_DRAIN_PS);
            wait (gains_written == accepted_total);
            if (!commit_done) begin
                $display("%0s ERROR: loop setup did not finish", stamp());
                errors++;
            end
        end
        wait_pins_quiet(QUIET_PS);

        $display("tb_top: %0d Ethernet frames at %0.3f ms", phy_frames, $realtime * 1.0e-9);
`ifndef SC_NETLIST
        if (releases > 0)
            $display("tb_top: %0d samples released, the last (%0d) at %0.3f us", releases,
                     release_sample[(releases - 1) % RELEASES], release_ps[(releases - 1) % RELEASES] * 1.0e-6);
`endif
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
        report_register("COUNT_SOLVED", COUNT_SOLVED);
        report_register("COUNT_SETS_SENT", COUNT_SETS_SENT);
        $display("tb_top: weight receiver %0d frames, %0d sets, %0d errors", receiver_frames,
                 receiver_sets, receiver_errors);
        $display("tb_top: SDRAM model %0d REFRESH, %0d re-initializations, %0d rows held past tRAS max, %0d reads not guaranteed, %0d waived",
                 sdram_part.count_of("REFRESH"), sdram_part.reinitializations, sdram_part.held_rows,
                 sdram_part.doubtful_reads, sdram_part.waived);

        // Every set reported sent reached the far end whole, and no other
        if (loop_case) begin
            register_read(COUNT_SETS_SENT, value);
            if (value > receiver_sets - sets_before_core_reset ||
                    value < receiver_sets - sets_after_core_reset) begin
                $display("%0s ERROR: %0d sets reported sent, %0d to %0d accepted by the receiver", stamp(),
                         value, receiver_sets - sets_after_core_reset, receiver_sets - sets_before_core_reset);
                errors++;
            end
            if (resets_done != int'(solver_reset_stream > 0) + int'(sdram_reset_set > 0) +
                               int'(sdram_reset_refresh > 0) + int'(tx_reset_set > 0) +
                               int'(solver_cut_frames > 0)) begin
                $display("%0s ERROR: %0d domain resets made, more were asked for", stamp(), resets_done);
                errors++;
            end
            $display("tb_top: %0d gain readings written", gains_written);
        end
        if (latency_probe)
            report_latency();
        if (solver_cut_frames > 0) begin
            cut_register_check("at the end");
            cut_report();
        end
        if (core_reset_write && core_resets_at_write < 0) begin
            $display("%0s ERROR: no core reset write made", stamp());
            errors++;
        end else if (core_reset_write && core_resets != core_resets_at_write + 1) begin
            $display("%0s ERROR: %0d core resets after the core reset write, 1 expected", stamp(),
                     core_resets - core_resets_at_write);
            errors++;
        end
        if (phy_reset_slot >= 0 && !phy_reset_done) begin
            $display("%0s ERROR: PHY reset write not made", stamp());
            errors++;
        end
        if (loop_toggle && !toggle_checked) begin
            $display("%0s ERROR: loop toggle %0s", stamp(), toggle_done ? "not checked to the end" :
                     "not made, no host commit");
            errors++;
        end

        $display("tb_top: host %0d responses, %0d errors, %0d bridge frames at the PHY", host_responses,
                 host_errors, phy_host_frames);
        $display("tb_top: PHY in reset dropped %0d frames from the board, %0d seen by the host", phy.held_frames,
                 host.held_frames);
        $display("tb_top: %0d transfers checked after resets", after_reset_checks);
        host_access_report();
        all_errors = errors + beam_errors + elem_a_errors + elem_b_errors + phy_errors +
                     receiver_errors + former.errors + host_errors;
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

    `include "host_access.svh"

endmodule
