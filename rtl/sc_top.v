// ============================================================================
// sc_top.v  Calibration board top level with pins and clocks
// ============================================================================
`default_nettype none

module sc_top #(
    parameter BEAMS             = 72,
    parameter LANES             = 28,
    parameter VECTOR_PERIOD     = 100,
    parameter CORE_CLOCK_MHZ    = 125,
    parameter RX_SCAN_DWELL     = 48,
    parameter LENGTH_MIN        = 2963,
    parameter LENGTH_RESET      = 2963,
    parameter LOOP_ENABLE_RESET = 1,
    parameter DUMP_ENABLE_RESET = 1,
    parameter REFERENCE_X_RESET = 0,
    parameter REFERENCE_Y_RESET = 1
) (
    input  wire        osc_25m,
    input  wire        board_reset_n,

    input  wire        beam_clk,
    input  wire [3:0]  beam_data,
    input  wire        elem_a_clk,
    input  wire [3:0]  elem_a_data,
    input  wire        elem_b_clk,
    input  wire [3:0]  elem_b_data,

    output wire        weight_clk,
    output wire [3:0]  weight_data,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,

    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    output wire [3:0]  led
);

    localparam ELEMENT_WORDS  = 94;
    localparam ELEMENT_FIFO   = 1024;

    // Core cycles per time sample in eighths (3.375 us) and per 1 ms
    localparam PERIOD_EIGHTHS = 27 * CORE_CLOCK_MHZ;

    // Correlator channels a cycle: 380 products a sample fit the 421.9
    // cycles at 125 MHz but not the 320.6 at 95 MHz
    localparam CORRELATOR_CHANNELS = (CORE_CLOCK_MHZ < 125) ? 2 : 1;
    localparam TIMER_MARGIN   = 1000 * CORE_CLOCK_MHZ;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire       board_reset;
    wire       core_clk;

    // The core reset is released synchronously, so units may take it as a
    // synchronous or as an asynchronous reset.
    /* verilator lint_off SYNCASYNCNET */
    wire       core_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire       eth_clk;
    wire       eth_clk90;
    wire       eth_rst;
    wire       eth_rx_rst;
    wire       tx_bit_clk;
    wire       tx_word_clk;
    wire       tx_pll_locked;
    wire       tx_rst;

    wire       solver_clk;
    wire       solver_rst;
    wire       sdram_core_clk;
    wire       sdram_pin_clk;
    wire       sdram_rst;

    wire [7:0] domain_reset;
    wire       core_reset_pulse;
    wire       phy_reset_start;
    wire       phy_reset_active;

    clock_reset #(
        .CORE_CLOCK_MHZ       (CORE_CLOCK_MHZ)
    ) clocks (
        .osc_25m              (osc_25m),
        .board_reset_n        (board_reset_n),
        .eth_rx_clk           (rgmii_rxc),
        .tx_word_clk          (tx_word_clk),
        .control_solver_reset (domain_reset[3]),
        .control_sdram_reset  (domain_reset[4]),
        .control_eth_rx_reset (domain_reset[5]),
        .control_eth_tx_reset (domain_reset[7]),
        .control_tx_reset     (domain_reset[6]),
        .core_reset_pulse     (core_reset_pulse),
        .phy_reset_start      (phy_reset_start),
        .board_reset          (board_reset),
        .phy_reset_active     (phy_reset_active),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .solver_clk           (solver_clk),
        .solver_rst           (solver_rst),
        .sdram_clk            (sdram_core_clk),
        .sdram_clk_shifted    (sdram_pin_clk),
        .sdram_rst            (sdram_rst),
        .eth_clk              (eth_clk),
        .eth_clk90            (eth_clk90),
        .eth_rst              (eth_rst),
        .eth_rx_rst           (eth_rx_rst),
        .tx_bit_clk           (tx_bit_clk),
        .tx_pll_locked        (tx_pll_locked),
        .tx_rst               (tx_rst)
    );

    // ------------------------------------------------------------------------
    // Link receivers
    // ------------------------------------------------------------------------
    // The word clocks are named for their frequency constraints only.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        beam_word_clk;
    wire        elem_a_word_clk;
    wire        elem_b_word_clk;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        beam_fifo_read;
    wire [9:0]  beam_fifo_offset;
    wire [71:0] beam_fifo_data;
    wire        beam_fifo_release;
    wire [9:0]  beam_fifo_level;
    wire        beam_fifo_flush;
    wire        beam_fifo_hold;
    wire [3:0]  beam_lane_locked;
    wire        beam_link_locked;
    wire        beam_link_active;

    wire        elem_a_fifo_read;
    wire [9:0]  elem_a_fifo_offset;
    wire [71:0] elem_a_fifo_data;
    wire        elem_a_fifo_release;
    wire [9:0]  elem_a_fifo_level;
    wire        elem_a_fifo_flush;
    wire        elem_a_fifo_hold;
    wire [3:0]  elem_a_lane_locked;
    wire        elem_a_link_locked;
    wire        elem_a_link_active;

    wire        elem_b_fifo_read;
    wire [9:0]  elem_b_fifo_offset;
    wire [71:0] elem_b_fifo_data;
    wire        elem_b_fifo_release;
    wire [9:0]  elem_b_fifo_level;
    wire        elem_b_fifo_flush;
    wire        elem_b_fifo_hold;
    wire [3:0]  elem_b_lane_locked;
    wire        elem_b_link_locked;
    wire        elem_b_link_active;

    link_rx #(
        .PAYLOAD_WORDS    (BEAMS),
        .SCAN_DWELL       (RX_SCAN_DWELL)
    ) rx_beam (
        .rx_clk_pad       (beam_clk),
        .rx_data_pad      (beam_data),
        .rx_reset_request (board_reset | domain_reset[0]),
        .rx_clk           (beam_word_clk),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .fifo_read        (beam_fifo_read),
        .fifo_offset      (beam_fifo_offset),
        .fifo_data        (beam_fifo_data),
        .fifo_release     (beam_fifo_release),
        .fifo_level       (beam_fifo_level),
        .fifo_flush       (beam_fifo_flush),
        .fifo_hold        (beam_fifo_hold),
        .lane_locked      (beam_lane_locked),
        .link_locked      (beam_link_locked),
        .link_active      (beam_link_active)
    );

    link_rx #(
        .PAYLOAD_WORDS    (ELEMENT_WORDS),
        .FIFO_WORDS       (ELEMENT_FIFO),
        .SCAN_DWELL       (RX_SCAN_DWELL)
    ) rx_elem_a (
        .rx_clk_pad       (elem_a_clk),
        .rx_data_pad      (elem_a_data),
        .rx_reset_request (board_reset | domain_reset[1]),
        .rx_clk           (elem_a_word_clk),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .fifo_read        (elem_a_fifo_read),
        .fifo_offset      (elem_a_fifo_offset),
        .fifo_data        (elem_a_fifo_data),
        .fifo_release     (elem_a_fifo_release),
        .fifo_level       (elem_a_fifo_level),
        .fifo_flush       (elem_a_fifo_flush),
        .fifo_hold        (elem_a_fifo_hold),
        .lane_locked      (elem_a_lane_locked),
        .link_locked      (elem_a_link_locked),
        .link_active      (elem_a_link_active)
    );

    link_rx #(
        .PAYLOAD_WORDS    (ELEMENT_WORDS),
        .FIFO_WORDS       (ELEMENT_FIFO),
        .SCAN_DWELL       (RX_SCAN_DWELL)
    ) rx_elem_b (
        .rx_clk_pad       (elem_b_clk),
        .rx_data_pad      (elem_b_data),
        .rx_reset_request (board_reset | domain_reset[2]),
        .rx_clk           (elem_b_word_clk),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .fifo_read        (elem_b_fifo_read),
        .fifo_offset      (elem_b_fifo_offset),
        .fifo_data        (elem_b_fifo_data),
        .fifo_release     (elem_b_fifo_release),
        .fifo_level       (elem_b_fifo_level),
        .fifo_flush       (elem_b_fifo_flush),
        .fifo_hold        (elem_b_fifo_hold),
        .lane_locked      (elem_b_lane_locked),
        .link_locked      (elem_b_link_locked),
        .link_active      (elem_b_link_active)
    );

    wire [2:0]  link_locked = {elem_b_link_locked, elem_a_link_locked,
                               beam_link_locked};
    wire [2:0]  link_active = {elem_b_link_active, elem_a_link_active,
                               beam_link_active};
    wire [11:0] lane_locked = {elem_b_lane_locked, elem_a_lane_locked,
                               beam_lane_locked};

    // ------------------------------------------------------------------------
    // Core data path
    // ------------------------------------------------------------------------
    wire        cfg_loop_enable;
    wire        cfg_dump_enable;
    wire [31:0] cfg_length;
    wire [6:0]  cfg_reference_x;
    wire [6:0]  cfg_reference_y;
    wire [15:0] cfg_config_tag;
    wire        config_apply;

    wire        bc_valid;
    wire [6:0]  bc_beam;
    wire [15:0] bc_sample;
    wire [1:0]  bc_channel;
    wire        bc_last;
    wire        bc_first;
    wire        bc_bank;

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

    wire        dump_start;
    wire        dump_bank;
    wire [31:0] dump_integration;
    wire [31:0] dump_first_sample;
    wire [31:0] dump_length;
    wire [15:0] dump_status;
    wire [15:0] dump_config_tag;
    wire        dump_cut;
    wire        dump_busy;

    wire        grid_anchored;
    wire [31:0] last_integration;
    wire        event_good;
    wire        event_bad;
    wire        event_abandoned;
    wire [2:0]  event_drop_crc;
    wire [2:0]  event_drop_other;
    wire [2:0]  event_overflow;
    wire        event_dump_cut;

    wire        stream_write;
    wire [65:0] stream_data;
    wire        stream_ready;
    wire        set_sent;
    wire [15:0] set_sent_tag;
    wire        settled;
    wire        event_solved;
    wire [9:0]  cfg_solver_config;
    wire [15:0] cfg_weight_latency;

    // Register file, bridge and solver signals used across sections
    wire        response_ready;
    wire [6:0]  response_free;
    wire        response_write;
    wire [5:0]  response_offset;
    wire [68:0] response_data;
    wire        response_commit;
    wire [6:0]  response_length;
    wire        reg_ready;
    wire [31:0] reg_read_data;
    wire [3:0]  cfg_solver_gain;
    wire [3:0]  cfg_table_shift;
    wire        cfg_weight_set;
    wire        cfg_h_bank;
    wire        cfg_solve_enable;
    wire        bridge_hold;
    wire [1:0]  reg_status;
    wire        table_lock;
    wire        table_write;
    wire        table_bank;
    wire [9:0]  table_index;
    wire [31:0] table_data;
    wire        table_done;
    wire        gain_read;
    wire [9:0]  gain_index;
    wire [35:0] gain_data;
    wire        gain_done;
    wire        mdio_start;
    wire [26:0] mdio_command;
    wire        mdio_busy;
    wire [15:0] mdio_read_data;

    core_datapath #(
        .BEAMS                 (BEAMS),
        .VECTOR_PERIOD         (VECTOR_PERIOD),
        .CORRELATOR_CHANNELS   (CORRELATOR_CHANNELS),
        .PERIOD_EIGHTHS        (PERIOD_EIGHTHS),
        .TIMER_MARGIN          (TIMER_MARGIN)
    ) datapath (
        .clk                   (core_clk),
        .rst                   (core_rst),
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
        .cfg_solve_enable      (cfg_solve_enable),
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

    // ------------------------------------------------------------------------
    // Covariance array
    // ------------------------------------------------------------------------
    cov_array #(
        .BEAMS            (BEAMS),
        .LANES            (LANES),
        .VECTOR_PERIOD    (VECTOR_PERIOD)
    ) covariance (
        .clk              (core_clk),
        .rst              (core_rst),
        .bc_valid         (bc_valid),
        .bc_beam          (bc_beam),
        .bc_sample        (bc_sample),
        .bc_channel       (bc_channel),
        .bc_last          (bc_last),
        .bc_first         (bc_first),
        .bc_bank          (bc_bank),
        .cov_dump_read    (cov_dump_read),
        .cov_dump_lane    (cov_dump_lane),
        .cov_dump_address (cov_dump_address),
        .cov_dump_bank    (cov_dump_bank),
        .cov_dump_data    (cov_dump_data),
        .cov_dump_valid   (cov_dump_valid)
    );

    // ------------------------------------------------------------------------
    // Dump path and transmit MAC
    // ------------------------------------------------------------------------
    wire [47:0] cfg_host_mac;
    wire [31:0] cfg_host_ip;
    wire [15:0] cfg_host_port;
    wire [47:0] cfg_board_mac;
    wire [31:0] cfg_board_ip;
    wire [15:0] cfg_board_port;

    dump_path #(
        .BEAMS                 (BEAMS),
        .LANES                 (LANES)
    ) dump (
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
        .cfg_host_mac          (cfg_host_mac),
        .cfg_host_ip           (cfg_host_ip),
        .cfg_host_port         (cfg_host_port),
        .cfg_board_mac         (cfg_board_mac),
        .cfg_board_ip          (cfg_board_ip),
        .cfg_board_port        (cfg_board_port),
        .event_dump_cut        (event_dump_cut),
        .response_ready        (response_ready),
        .response_free         (response_free),
        .response_write        (response_write),
        .response_offset       (response_offset),
        .response_data         (response_data),
        .response_commit       (response_commit),
        .response_length       (response_length),
        .eth_clk               (eth_clk),
        .eth_clk90             (eth_clk90),
        .eth_rst               (eth_rst),
        .rgmii_txc             (rgmii_txc),
        .rgmii_tx_ctl          (rgmii_tx_ctl),
        .rgmii_txd             (rgmii_txd)
    );

    // ------------------------------------------------------------------------
    // Ethernet receive path
    // ------------------------------------------------------------------------
    wire [7:0]  rx_data;
    wire        rx_valid;
    wire        rx_error;

    rgmii_rx phy_input (
        .rgmii_rxc    (rgmii_rxc),
        .rst          (eth_rx_rst),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rx_data      (rx_data),
        .rx_valid     (rx_valid),
        .rx_error     (rx_error)
    );

    wire        rx_frame_ready;
    wire        rx_frame_read;
    wire [31:0] rx_frame_data;
    wire        rx_frame_done;

    // Released synchronously, so the bridge may sample it on its clock
    /* verilator lint_off SYNCASYNCNET */
    wire        rx_frame_reset;
    /* verilator lint_on SYNCASYNCNET */

    eth_rx mac_receive (
        .clk           (rgmii_rxc),
        .rst           (eth_rx_rst),
        .rx_data       (rx_data),
        .rx_valid      (rx_valid),
        .rx_error      (rx_error),
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .cfg_board_mac (cfg_board_mac),
        .frame_ready   (rx_frame_ready),
        .frame_read    (rx_frame_read),
        .frame_data    (rx_frame_data),
        .frame_done    (rx_frame_done),
        .frame_reset   (rx_frame_reset)
    );

    // Receive activity for STATUS, held for about 8 ms
    reg [19:0] rx_hold;
    reg        rx_active;

    always @(posedge rgmii_rxc or posedge eth_rx_rst) begin
        if (eth_rx_rst) begin
            rx_hold   <= 20'd0;
            rx_active <= 1'b0;
        end else begin
            if (rx_valid)
                rx_hold <= {20{1'b1}};
            else if (rx_hold != 20'd0)
                rx_hold <= rx_hold - 20'd1;
            rx_active <= (rx_hold != 20'd0);
        end
    end

    wire rx_activity;

    sync_bit rx_activity_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (rx_active),
        .q   (rx_activity)
    );

    // ------------------------------------------------------------------------
    // Register bridge and PHY management
    // ------------------------------------------------------------------------
    wire        bridge_reg_valid;
    wire        bridge_reg_write;
    wire [15:0] bridge_reg_address;
    wire [31:0] bridge_reg_write_data;

    wire        host_valid;
    wire        host_write;
    wire [16:0] host_address;
    wire [31:0] host_write_data;
    wire        host_done;
    wire        host_status;
    wire [31:0] host_read_data;

    reg_bridge bridge (
        .clk             (core_clk),
        .rst             (core_rst),
        .rx_frame_ready  (rx_frame_ready),
        .rx_frame_read   (rx_frame_read),
        .rx_frame_data   (rx_frame_data),
        .rx_frame_done   (rx_frame_done),
        .rx_frame_reset  (rx_frame_reset),
        .hold            (bridge_hold),
        .cfg_board_mac   (cfg_board_mac),
        .cfg_board_ip    (cfg_board_ip),
        .cfg_board_port  (cfg_board_port),
        .reg_valid       (bridge_reg_valid),
        .reg_write       (bridge_reg_write),
        .reg_address     (bridge_reg_address),
        .reg_write_data  (bridge_reg_write_data),
        .reg_ready       (reg_ready),
        .reg_read_data   (reg_read_data),
        .reg_status      (reg_status),
        .host_valid      (host_valid),
        .host_write      (host_write),
        .host_address    (host_address),
        .host_write_data (host_write_data),
        .host_done       (host_done),
        .host_status     (host_status),
        .host_read_data  (host_read_data),
        .table_lock      (table_lock),
        .cfg_weight_set  (cfg_weight_set),
        .response_ready  (response_ready),
        .response_free   (response_free),
        .response_write  (response_write),
        .response_offset (response_offset),
        .response_data   (response_data),
        .response_commit (response_commit),
        .response_length (response_length)
    );

    wire mdio_out;
    wire mdio_oe;

    mdio_master management (
        .clk       (core_clk),
        .rst       (core_rst),
        .start     (mdio_start),
        .command   (mdio_command),
        .busy      (mdio_busy),
        .read_data (mdio_read_data),
        .mdc       (phy_mdc),
        .mdio_out  (mdio_out),
        .mdio_oe   (mdio_oe),
        .mdio_in   (phy_mdio)
    );

    assign phy_mdio    = mdio_oe ? mdio_out : 1'bz;
    assign phy_reset_n = ~(board_reset | phy_reset_active);

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    wire        reg_valid;
    wire        reg_write;
    wire [15:0] reg_address;
    wire [31:0] reg_write_data;

    assign cfg_solver_config = {cfg_weight_set, cfg_table_shift, cfg_solver_gain,
                                cfg_h_bank};

    assign reg_valid        = bridge_reg_valid;
    assign reg_write        = bridge_reg_write;
    assign reg_address      = bridge_reg_address;
    assign reg_write_data   = bridge_reg_write_data;

    reg_file #(
        .BEAMS              (BEAMS),
        .LENGTH_MIN         (LENGTH_MIN),
        .LENGTH_RESET       (LENGTH_RESET),
        .LOOP_ENABLE_RESET  (LOOP_ENABLE_RESET),
        .DUMP_ENABLE_RESET  (DUMP_ENABLE_RESET),
        .REFERENCE_X_RESET  (REFERENCE_X_RESET),
        .REFERENCE_Y_RESET  (REFERENCE_Y_RESET)
    ) registers (
        .clk                (core_clk),
        .rst                (core_rst),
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
        .cfg_domain_reset   (domain_reset),
        .core_reset_pulse   (core_reset_pulse),
        .phy_reset_start    (phy_reset_start),
        .phy_reset_active   (phy_reset_active),
        .response_commit    (response_commit),
        .response_idle      (response_free == 7'd64),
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
        .event_set_sent     (set_sent)
    );

    // ------------------------------------------------------------------------
    // Gain solver
    // ------------------------------------------------------------------------
    wire        handoff_valid;
    wire [15:0] handoff_tag;
    wire        handoff_weight_set;
    wire        handoff_abort;
    wire        handoff_take;
    wire [9:0]  correction_index;
    wire [35:0] correction_data;

    /* verilator lint_off PINCONNECTEMPTY */
    gain_solver solver (
        .solver_clk         (solver_clk),
        .solver_rst         (solver_rst),
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .stream_write       (stream_write),
        .stream_data        (stream_data),
        .stream_ready       (stream_ready),
        .table_write        (table_write),
        .table_bank         (table_bank),
        .table_index        (table_index),
        .table_data         (table_data),
        .table_done         (table_done),
        .gain_read          (gain_read),
        .gain_index         (gain_index),
        .gain_data          (gain_data),
        .gain_done          (gain_done),
        .solver_busy        (),
        .sdram_clk          (sdram_core_clk),
        .sdram_rst          (sdram_rst),
        .handoff_valid      (handoff_valid),
        .handoff_tag        (handoff_tag),
        .handoff_weight_set (handoff_weight_set),
        .handoff_abort      (handoff_abort),
        .handoff_take       (handoff_take),
        .correction_index   (correction_index),
        .correction_data    (correction_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // SDRAM controller and host port
    // ------------------------------------------------------------------------
    wire        sdram_ready;
    wire        read_start;
    wire [16:0] read_address;
    wire [31:0] read_data;
    wire        read_valid;
    wire        read_take;
    wire        read_stop;

    wire        ctrl_valid;
    wire        ctrl_write;
    wire [16:0] ctrl_address;
    wire [31:0] ctrl_write_data;
    wire        ctrl_done;
    wire [31:0] ctrl_read_data;

    sdram_host_port sdram_port (
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .host_valid      (host_valid),
        .host_write      (host_write),
        .host_address    (host_address),
        .host_write_data (host_write_data),
        .host_done       (host_done),
        .host_status     (host_status),
        .host_read_data  (host_read_data),
        .ctrl_clk        (sdram_core_clk),
        .ctrl_rst        (sdram_rst),
        .ctrl_ready      (sdram_ready),
        .ctrl_valid      (ctrl_valid),
        .ctrl_write      (ctrl_write),
        .ctrl_address    (ctrl_address),
        .ctrl_write_data (ctrl_write_data),
        .ctrl_done       (ctrl_done),
        .ctrl_read_data  (ctrl_read_data)
    );

    sdram_ctrl sdram (
        .clk             (sdram_core_clk),
        .rst             (sdram_rst),
        .clk_shifted     (sdram_pin_clk),
        .ready           (sdram_ready),
        .read_start      (read_start),
        .read_address    (read_address),
        .read_data       (read_data),
        .read_valid      (read_valid),
        .read_take       (read_take),
        .read_stop       (read_stop),
        .host_valid      (ctrl_valid),
        .host_write      (ctrl_write),
        .host_address    (ctrl_address),
        .host_write_data (ctrl_write_data),
        .host_done       (ctrl_done),
        .host_read_data  (ctrl_read_data),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq        (sdram_dq)
    );

    // ------------------------------------------------------------------------
    // Weight corrector and weight link
    // ------------------------------------------------------------------------
    wire        frame_write;
    wire [8:0]  frame_address;
    wire [31:0] frame_data;
    wire [1:0]  frame_free;
    wire        frame_ready;
    wire        frame_post;
    wire        frame_half;
    wire [31:0] frame_number;
    wire        frame_last;
    wire [15:0] frame_tag;

    weight_corrector corrector (
        .clk                (sdram_core_clk),
        .rst                (sdram_rst),
        .handoff_valid      (handoff_valid),
        .handoff_tag        (handoff_tag),
        .handoff_weight_set (handoff_weight_set),
        .handoff_abort      (handoff_abort),
        .handoff_take       (handoff_take),
        .correction_index   (correction_index),
        .correction_data    (correction_data),
        .sdram_ready        (sdram_ready),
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

    weight_link_tx weight_link (
        .tx_bit_clk    (tx_bit_clk),
        .tx_pll_locked (tx_pll_locked),
        .tx_rst        (tx_rst),
        .tx_word_clk   (tx_word_clk),
        .frame_clk     (sdram_core_clk),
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

    // ------------------------------------------------------------------------
    // Status LEDs
    // ------------------------------------------------------------------------
    // Link lock on LEDs 0 to 2. LED 3 shows dump activity, stretched to
    // about 67 ms so that one dump is visible.
    reg [22:0] dump_led_hold;
    reg [3:0]  led_state;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            dump_led_hold <= 23'd0;
            led_state     <= 4'd0;
        end else begin
            if (dump_busy)
                dump_led_hold <= {23{1'b1}};
            else if (dump_led_hold != 23'd0)
                dump_led_hold <= dump_led_hold - 23'd1;
            led_state <= {dump_led_hold != 23'd0, link_locked};
        end
    end

    assign led = led_state;

endmodule

`default_nettype wire
