// ============================================================================
// host_tb.sv  Unit testbench of Ethernet receive, register bridge and MDIO
// ============================================================================
`timescale 1ps / 1fs

module host_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int BEAMS        = 72;
    localparam int LANES        = 28;
    localparam int PAIRS        = BEAMS * (BEAMS + 1) / 2;
    localparam int RUN_SHORT    = PAIRS / LANES;
    localparam int LONG_RUNS    = PAIRS % LANES;
    localparam int STREAM_WORDS = PAIRS + 190;
    localparam int PACKETS      = (STREAM_WORDS + 127) / 128;
    localparam int DUMP_FRAMES  = 4 * PACKETS;

    localparam logic [15:0] MAGIC          = 16'h5342;
    localparam logic [7:0]  READ_REGISTER  = 8'd1;
    localparam logic [7:0]  WRITE_REGISTER = 8'd2;
    localparam logic [7:0]  READ_SDRAM     = 8'd3;
    localparam logic [7:0]  WRITE_SDRAM    = 8'd4;

    localparam logic [15:0] BOARD_ID         = 16'h0000;
    localparam logic [15:0] CONTROL          = 16'h0004;
    localparam logic [15:0] LAST_INTEGRATION = 16'h0014;
    localparam logic [15:0] WEIGHT_LATENCY   = 16'h0038;
    localparam logic [15:0] BOARD_MAC_LOW    = 16'h0054;
    localparam logic [15:0] BOARD_IP         = 16'h0058;
    localparam logic [15:0] BOARD_PORT       = 16'h005C;
    localparam logic [15:0] MDIO_COMMAND     = 16'h0060;
    localparam logic [15:0] MDIO_STATUS      = 16'h0064;
    localparam logic [15:0] H_TABLE          = 16'h1000;
    localparam logic [15:0] GAIN             = 16'h2000;

    localparam logic [47:0] HOST_MAC_RESET   = 48'h02_00_00_00_00_01;
    localparam logic [31:0] HOST_IP_RESET    = 32'h0A00_0001;
    localparam logic [15:0] HOST_PORT_RESET  = 16'd16384;
    localparam logic [47:0] BOARD_MAC_RESET  = 48'h02_00_00_00_00_02;
    localparam logic [31:0] BOARD_IP_RESET   = 32'h0A00_0002;
    localparam logic [15:0] BOARD_PORT_RESET = 16'd16385;

    // A response waits behind at most one dump frame
    localparam real DUMP_FRAME_US = 9.3;
    localparam real RESPONSE_US   = 60.0;
    localparam real SILENCE_US    = 15.0;
    localparam real WATCHDOG_US   = 6000.0;

    typedef logic [31:0] word_list [$];
    typedef logic [7:0]  frame_t [$];

    word_list no_words;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic core_clk   = 1'b0;
    logic eth_clk    = 1'b0;
    logic eth_clk90  = 1'b0;
    logic core_rst   = 1'b1;
    logic eth_rst    = 1'b1;
    logic eth_rx_rst = 1'b1;
    logic eth_excuse = 1'b1;

    // Resets are released and inputs driven on falling edges, so the next
    // rising edge is the first to see them
    always #4000.0 core_clk = ~core_clk;

    initial begin
        #1300.0;
        forever #4000.0 eth_clk = ~eth_clk;
    end

    initial begin
        #3300.0;
        forever #4000.0 eth_clk90 = ~eth_clk90;
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    int        host_errors;
    int        host_responses;
    int        host_arp_replies;
    int        host_dump_frames;

    // RXC runs 100 ppm slow against the core clock
    host_port #(
        .RXC_PERIOD_PS (8000.8),
        .KEEP_DUMPS    (1'b1)
    ) host (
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
    // Receive path and bridge
    // ------------------------------------------------------------------------

    wire [7:0]  rx_data;
    wire        rx_valid;
    wire        rx_error;
    wire        rx_frame_ready;
    wire        rx_frame_read;
    wire [31:0] rx_frame_data;
    wire        rx_frame_done;
    wire        rx_frame_reset;
    logic       bridge_hold = 1'b0;

    wire [47:0] cfg_board_mac;
    wire [31:0] cfg_board_ip;
    wire [15:0] cfg_board_port;
    wire [47:0] cfg_host_mac;
    wire [31:0] cfg_host_ip;
    wire [15:0] cfg_host_port;
    wire        cfg_dump_enable;

    wire        reg_valid;
    wire        reg_write;
    wire [15:0] reg_address;
    wire [31:0] reg_write_data;
    logic       reg_ready;
    logic [31:0] reg_read_data;
    logic [1:0] reg_status;

    wire        host_valid;
    wire        host_write;
    wire [16:0] host_address;
    wire [31:0] host_write_data;
    logic       host_done;
    logic       host_status;
    logic [31:0] host_read_data;

    logic       table_lock     = 1'b0;
    logic       cfg_weight_set = 1'b0;

    wire        response_ready;
    wire [6:0]  response_free;
    wire        response_write;
    wire [5:0]  response_offset;
    wire [68:0] response_data;
    wire        response_commit;
    wire [6:0]  response_length;

    rgmii_rx phy_input (
        .rgmii_rxc    (rgmii_rxc),
        .rst          (eth_rx_rst),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rx_data      (rx_data),
        .rx_valid     (rx_valid),
        .rx_error     (rx_error)
    );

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
        .reg_valid       (reg_valid),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_write_data  (reg_write_data),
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

    // ------------------------------------------------------------------------
    // Dump path with the response FIFO
    // ------------------------------------------------------------------------

    logic        dump_start        = 1'b0;
    logic        dump_bank         = 1'b0;
    logic [31:0] dump_integration  = 32'd0;
    logic [31:0] dump_first_sample = 32'd0;
    logic [31:0] dump_length       = 32'd0;
    logic [15:0] dump_status       = 16'd0;
    logic [15:0] dump_config_tag   = 16'd0;
    logic        dump_cut          = 1'b0;
    wire         dump_busy;
    wire         event_dump_cut;

    wire         cov_dump_read;
    wire [5:0]   cov_dump_lane;
    wire [8:0]   cov_dump_address;
    wire         cov_dump_bank;
    wire [63:0]  cov_dump_data;
    wire         cov_dump_valid;
    wire         cor_dump_read;
    wire         cor_dump_polarization;
    wire [8:0]   cor_dump_address;
    wire         cor_dump_bank;
    wire [63:0]  cor_dump_data;
    wire         cor_dump_valid;

    dump_path #(
        .BEAMS (BEAMS),
        .LANES (LANES)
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
    // MDIO master
    // ------------------------------------------------------------------------

    logic        mdio_start;
    logic [26:0] mdio_command;
    wire         mdio_busy;
    wire [15:0]  mdio_read_data;
    wire         phy_mdc;
    wire         mdio_out;
    wire         mdio_oe;
    wire         mdio_line;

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
        .mdio_in   (mdio_line)
    );

    // ------------------------------------------------------------------------
    // Register file model
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        write;
        logic [16:0] address;
        logic [31:0] data;
        logic [1:0]  status;
    } access_t;

    logic        solver_in_reset  = 1'b0;
    logic [31:0] last_integration = 32'h0000_0100;

    logic [31:0] control;
    logic        commit_armed;
    logic [31:0] length;
    logic [31:0] reference_beams;
    logic [31:0] solver_gain;
    logic        weight_set;
    logic [15:0] weight_latency;
    logic [15:0] host_mac_high;
    logic [31:0] host_mac_low;
    logic [31:0] host_ip;
    logic [15:0] host_port_number;
    logic [15:0] board_mac_high;
    logic [31:0] board_mac_low;
    logic [31:0] board_ip;
    logic [15:0] board_port_number;
    logic [31:0] h_table [0:751];

    assign cfg_board_mac   = {board_mac_high, board_mac_low};
    assign cfg_board_ip    = board_ip;
    assign cfg_board_port  = board_port_number;
    assign cfg_host_mac    = {host_mac_high, host_mac_low};
    assign cfg_host_ip     = host_ip;
    assign cfg_host_port   = host_port_number;
    assign cfg_dump_enable = control[1];

    access_t register_log [$];

    function automatic bit in_h_table(input logic [15:0] address);
        /* verilator no_inline_task */
        return address >= H_TABLE && address < H_TABLE + 16'd3008;
    endfunction

    function automatic bit in_gain(input logic [15:0] address);
        /* verilator no_inline_task */
        return address >= GAIN && address < GAIN + 16'd6016;
    endfunction

    // Sign-extended Q3.14 pattern standing in for the committed gains
    function automatic logic [31:0] gain_value(input logic [15:0] address);
        /* verilator no_inline_task */
        logic [17:0] value;
        value = 18'({2'b00, address} * 18'd97) ^ 18'h2A5A5;
        return {{14{value[17]}}, value};
    endfunction

    function automatic logic [31:0] clamp_beam(input logic [6:0] beam);
        /* verilator no_inline_task */
        return (beam > 7'd71) ? 32'd71 : {25'd0, beam};
    endfunction

    function automatic logic [31:0] register_value(input logic [15:0] address);
        case ({address[15:2], 2'b00})
            16'h0000: return 32'h5343_0001;
            16'h0004: return control;
            16'h0008: return {31'd0, commit_armed};
            16'h0014: return last_integration;
            16'h0020: return length;
            16'h0024: return reference_beams;
            16'h0028: return solver_gain;
            16'h002C: return {31'd0, weight_set};
            16'h0030: return 32'd2963;
            16'h0034: return 32'h0000_0100;
            16'h0038: return {16'd0, weight_latency};
            16'h0040: return {16'd0, host_mac_high};
            16'h0044: return host_mac_low;
            16'h0048: return host_ip;
            16'h004C: return {16'd0, host_port_number};
            16'h0050: return {16'd0, board_mac_high};
            16'h0054: return board_mac_low;
            16'h0058: return board_ip;
            16'h005C: return {16'd0, board_port_number};
            16'h0060: return {5'd0, mdio_command};
            16'h0064: return {15'd0, mdio_busy, mdio_read_data};
            default:  return in_gain(address) ? gain_value({address[15:2], 2'b00}) : 32'd0;
        endcase
    endfunction

    task automatic register_store(input logic [15:0] address, input logic [31:0] data);
        case ({address[15:2], 2'b00})
            16'h0004: control <= data & 32'h0001_7F03;
            16'h0008: if (data[0]) commit_armed <= 1'b1;
            16'h0020: length <= (data < 32'd2963) ? 32'd2963 : (data > 32'd29630) ? 32'd29630 : data;
            16'h0024: reference_beams <= (clamp_beam(data[14:8]) << 8) | clamp_beam(data[6:0]);
            16'h0028: solver_gain <= data & 32'h0000_0F0F;
            16'h002C: weight_set <= data[0];
            16'h0038: weight_latency <= data[15:0];
            16'h0040: host_mac_high <= data[15:0];
            16'h0044: host_mac_low <= data;
            16'h0048: host_ip <= data;
            16'h004C: host_port_number <= data[15:0];
            16'h0050: board_mac_high <= data[15:0];
            16'h0054: board_mac_low <= data;
            16'h0058: board_ip <= data;
            16'h005C: board_port_number <= data[15:0];
            16'h0060: begin
                if (!mdio_busy && !mdio_start) begin
                    mdio_command <= data[26:0];
                    mdio_start   <= 1'b1;
                end
            end
            default: begin
                if (in_h_table(address))
                    h_table[(address - H_TABLE) >> 2] <= data;
            end
        endcase
    endtask

    // Latency and status are fixed when the access is presented
    function automatic int register_latency(input logic write, input logic [15:0] address,
                                            output logic [1:0] status);
        status = 2'd0;
        if ((write && in_h_table(address)) || (!write && in_gain(address))) begin
            if (solver_in_reset) begin
                status = 2'd1;
                return 34;
            end
            if (write && table_lock) begin
                status = 2'd2;
                return 1;
            end
            return $urandom_range(16, 2);
        end
        return 1;
    endfunction

    logic        register_busy;
    int          register_wait;
    logic        held_write;
    logic [15:0] held_address;
    logic [31:0] held_data;
    logic [1:0]  held_status;

    task automatic register_finish();
        logic [31:0] value;
        value = 32'd0;
        if (held_status == 2'd0) begin
            if (held_write)
                register_store(held_address, held_data);
            else
                value = register_value(held_address);
        end
        reg_ready     <= 1'b1;
        reg_read_data <= value;
        reg_status    <= held_status;
        register_log.push_back({held_write, 1'b0, held_address, held_data, held_status});
    endtask

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            reg_ready         <= 1'b0;
            reg_read_data     <= 32'd0;
            reg_status        <= 2'd0;
            register_busy      = 1'b0;
            register_wait      = 0;
            mdio_start        <= 1'b0;
            mdio_command      <= 27'd0;
            control           <= 32'h0000_0003;
            commit_armed      <= 1'b0;
            length            <= 32'd2963;
            reference_beams   <= 32'h0000_0100;
            solver_gain       <= 32'h0000_0003;
            weight_set        <= 1'b0;
            weight_latency    <= 16'd0;
            host_mac_high     <= HOST_MAC_RESET[47:32];
            host_mac_low      <= HOST_MAC_RESET[31:0];
            host_ip           <= HOST_IP_RESET;
            host_port_number  <= HOST_PORT_RESET;
            board_mac_high    <= BOARD_MAC_RESET[47:32];
            board_mac_low     <= BOARD_MAC_RESET[31:0];
            board_ip          <= BOARD_IP_RESET;
            board_port_number <= BOARD_PORT_RESET;
        end else begin
            reg_ready  <= 1'b0;
            mdio_start <= 1'b0;
            if (register_busy) begin
                register_wait = register_wait - 1;
                if (register_wait == 0) begin
                    register_finish();
                    register_busy = 1'b0;
                end
            end else if (reg_valid && !reg_ready) begin
                held_write    = reg_write;
                held_address  = reg_address;
                held_data     = reg_write_data;
                register_wait = register_latency(reg_write, reg_address, held_status) - 1;
                if (register_wait == 0)
                    register_finish();
                else
                    register_busy = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SDRAM host port model
    // ------------------------------------------------------------------------

    // sdram_ready low stands for an SDRAM domain in reset or not initialized.
    // sdram_fail_after counts the accesses served before it drops.
    logic        sdram_ready      = 1'b1;
    int          sdram_fail_after = -1;
    logic [31:0] sdram_memory [int];
    access_t     sdram_log [$];

    logic        sdram_busy;
    int          sdram_wait;
    logic        sdram_held_write;
    logic [16:0] sdram_held_address;
    logic [31:0] sdram_held_data;

    function automatic logic [31:0] sdram_initial(input logic [16:0] address);
        return {address[7:0], address[16:8], 15'h3A5C} ^ 32'h9E37_79B9;
    endfunction

    function automatic logic [31:0] sdram_word(input logic [16:0] address);
        return sdram_memory.exists(int'(address)) ? sdram_memory[int'(address)]
                                                  : sdram_initial(address);
    endfunction

    task automatic sdram_finish(input logic status);
        host_done      <= 1'b1;
        host_status    <= status;
        host_read_data <= (!status && !sdram_held_write) ? sdram_word(sdram_held_address) : 32'd0;
        if (!status && sdram_held_write)
            sdram_memory[int'(sdram_held_address)] = sdram_held_data;
        sdram_log.push_back({sdram_held_write, sdram_held_address, sdram_held_data,
                             1'b0, status});
        sdram_busy = 1'b0;
    endtask

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            host_done      <= 1'b0;
            host_status    <= 1'b0;
            host_read_data <= 32'd0;
            sdram_busy      = 1'b0;
            sdram_wait      = 0;
        end else begin
            host_done <= 1'b0;
            if (sdram_busy) begin
                sdram_wait = sdram_wait - 1;
                if (!sdram_ready)
                    sdram_finish(1'b1);
                else if (sdram_wait <= 0)
                    sdram_finish(1'b0);
            end else if (host_valid && !host_done) begin
                sdram_held_write   = host_write;
                sdram_held_address = host_address;
                sdram_held_data    = host_write_data;
                if (sdram_fail_after == 0)
                    sdram_ready = 1'b0;
                if (sdram_fail_after > 0)
                    sdram_fail_after--;
                if (!sdram_ready) begin
                    sdram_finish(1'b1);
                end else begin
                    sdram_busy = 1'b1;
                    sdram_wait = $urandom_range(20, 3);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Handshake monitor
    // ------------------------------------------------------------------------

    // A request must hold its valid and fields until its done cycle
    int          handshake_faults = 0;
    logic        register_waiting = 1'b0;
    logic [48:0] register_fields;
    logic        sdram_waiting    = 1'b0;
    logic [49:0] sdram_fields;

    always @(posedge core_clk) begin
        if (!core_rst) begin
            if (register_waiting && (!reg_valid ||
                                     register_fields != {reg_write, reg_address, reg_write_data})) begin
                handshake_faults++;
                $display("[%0.3f us] register request changed before reg_ready",
                         $realtime * 1.0e-6);
            end
            if (sdram_waiting && (!host_valid ||
                                  sdram_fields != {host_write, host_address, host_write_data})) begin
                handshake_faults++;
                $display("[%0.3f us] SDRAM request changed before host_done", $realtime * 1.0e-6);
            end
        end
        register_waiting = !core_rst && reg_valid && !reg_ready;
        register_fields  = {reg_write, reg_address, reg_write_data};
        sdram_waiting    = !core_rst && host_valid && !host_done;
        sdram_fields     = {host_write, host_address, host_write_data};
    end

    // ------------------------------------------------------------------------
    // Bank read port models
    // ------------------------------------------------------------------------

    function automatic logic [63:0] bank_value(input bit kind, input bit bank,
                                               input logic [5:0] index,
                                               input logic [8:0] address);
        /* verilator no_inline_task */
        logic [63:0] key;
        key = {46'd0, kind, bank, index, address} + 64'd7;
        return (key * 64'hD6E8_FEB8_6659_FD93) ^ (key << 29) ^ 64'h3C6E_F372_FE94_F82B;
    endfunction

    logic [63:0] cov_pipe       [8];
    logic        cov_pipe_valid [8];
    logic [63:0] cor_pipe       [4];
    logic        cor_pipe_valid [4];

    initial begin
        for (int i = 0; i < 8; i++) begin
            cov_pipe[i]       = 64'd0;
            cov_pipe_valid[i] = 1'b0;
        end
        for (int i = 0; i < 4; i++) begin
            cor_pipe[i]       = 64'd0;
            cor_pipe_valid[i] = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        for (int i = 7; i > 0; i--) begin
            cov_pipe[i]       <= cov_pipe[i - 1];
            cov_pipe_valid[i] <= cov_pipe_valid[i - 1];
        end
        for (int i = 3; i > 0; i--) begin
            cor_pipe[i]       <= cor_pipe[i - 1];
            cor_pipe_valid[i] <= cor_pipe_valid[i - 1];
        end
        cov_pipe[0]       <= bank_value(1'b0, cov_dump_bank, cov_dump_lane, cov_dump_address);
        cov_pipe_valid[0] <= cov_dump_read && (cov_dump_lane < 6'(LANES));
        cor_pipe[0]       <= bank_value(1'b1, cor_dump_bank, {5'd0, cor_dump_polarization},
                                        cor_dump_address);
        cor_pipe_valid[0] <= cor_dump_read;
    end

    assign cov_dump_valid = cov_pipe_valid[7];
    assign cov_dump_data  = cov_pipe_valid[7] ? cov_pipe[7] : 64'd0;
    assign cor_dump_valid = cor_pipe_valid[3];
    assign cor_dump_data  = cor_pipe_valid[3] ? cor_pipe[3] : 64'd0;

    // Stream word of a channel: covariance by lane run, then correlations
    function automatic logic [63:0] stream_value(input int channel, input int word,
                                                 input bit bank);
        /* verilator no_inline_task */
        int start;
        int run;
        int port;
        if (word < PAIRS) begin
            start = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                run = (lane < LONG_RUNS) ? RUN_SHORT + 1 : RUN_SHORT;
                if (word >= start && word < start + run)
                    return bank_value(1'b0, bank, 6'(lane), {2'(channel), 7'(word - start)});
                start += run;
            end
        end
        port = word - PAIRS;
        if (port < 94)
            return bank_value(1'b1, bank, 6'd0, {2'(channel), 7'(port)});
        if (port < 188)
            return bank_value(1'b1, bank, 6'd1, {2'(channel), 7'(port - 94)});
        return bank_value(1'b1, bank, (port == 188) ? 6'd0 : 6'd1, {2'(channel), 7'd94});
    endfunction

    // ------------------------------------------------------------------------
    // PHY management stub
    // ------------------------------------------------------------------------

    // The stub answers reads at PHY_ADDRESS 200 ns after MDC rises. Nothing
    // drives the line at other addresses, and the pull-up reads as ones.
    localparam logic [4:0] PHY_ADDRESS  = 5'd1;
    localparam real        PHY_DELAY_PS = 200000.0;
    localparam real        MDC_PERIOD_PS = 512000.0;

    typedef struct packed {
        logic [31:0] preamble;
        logic [1:0]  start;
        logic [1:0]  operation;
        logic [4:0]  phy;
        logic [4:0]  register_address;
        logic [1:0]  turnaround;
        logic [15:0] data;
    } mdio_frame_t;

    logic        phy_drive = 1'b0;
    logic        phy_value = 1'b1;
    logic [15:0] phy_registers [0:31];
    mdio_frame_t mdio_frames [$];
    int          mdio_faults = 0;
    int          mdc_edge_counts [$];

    assign mdio_line = (mdio_oe ? mdio_out : 1'b1) & (phy_drive ? phy_value : 1'b1);

    function automatic void mdio_fault(input string text);
        mdio_faults++;
        $display("[%0.3f us] MDIO: %0s", $realtime * 1.0e-6, text);
    endfunction

    initial begin : phy_management
        int          position;
        int          ones;
        logic [31:0] bits;
        logic        sample;
        bit          answering;
        bit          reading;
        logic [15:0] answer;
        mdio_frame_t frame;

        for (int i = 0; i < 32; i++)
            phy_registers[i] = 16'h1000 + 16'(i * 17);
        position = -1;
        ones     = 0;
        bits     = 32'd0;
        forever begin
            @(posedge phy_mdc);
            sample = mdio_line;
            if (position < 0) begin
                if (sample) begin
                    ones++;
                end else begin
                    position = 0;
                    bits     = 32'd0;
                end
            end
            if (position >= 0) begin
                bits = {bits[30:0], sample};
                if (position == 13) begin
                    reading   = bits[11:10] == 2'b10;
                    answering = reading && bits[9:5] == PHY_ADDRESS;
                    answer    = phy_registers[bits[4:0]];
                end
                if (position >= 14 && reading && mdio_oe)
                    mdio_fault($sformatf("master drives bit %0d of a read frame", position));
                if (position == 31) begin
                    frame.preamble         = 32'(ones);
                    frame.start            = bits[31:30];
                    frame.operation        = bits[29:28];
                    frame.phy              = bits[27:23];
                    frame.register_address = bits[22:18];
                    frame.turnaround       = bits[17:16];
                    frame.data             = bits[15:0];
                    mdio_frames.push_back(frame);
                    if (frame.operation == 2'b01 && frame.phy == PHY_ADDRESS)
                        phy_registers[frame.register_address] = frame.data;
                    position  = -1;
                    ones      = 0;
                    answering = 1'b0;
                    reading   = 1'b0;
                end else begin
                    position++;
                end

                // Output for the next bit
                #(PHY_DELAY_PS);
                if (answering && position == 15) begin
                    phy_drive = 1'b1;
                    phy_value = 1'b0;
                end else if (answering && position >= 16) begin
                    phy_value = answer[31 - position];
                end else begin
                    phy_drive = 1'b0;
                    phy_value = 1'b1;
                end
            end
        end
    end

    // MDC period, MDIO setup and hold around MDC rising, and line contention
    realtime mdc_rise    = 0.0;
    realtime mdio_change = 0.0;
    int      mdc_edges   = 0;
    logic    busy_seen   = 1'b0;

    always @(posedge phy_mdc) begin
        if (mdio_oe && $realtime - mdio_change < 10000.0)
            mdio_fault("MDIO setup under 10 ns");
        if (mdc_edges > 0 && ($realtime - mdc_rise > MDC_PERIOD_PS + 1.0 ||
                              $realtime - mdc_rise < MDC_PERIOD_PS - 1.0))
            mdio_fault($sformatf("MDC period %0.1f ns", ($realtime - mdc_rise) * 1.0e-3));
        if (!mdio_busy)
            mdio_fault("MDC rises while no frame is in progress");
        mdc_rise = $realtime;
        mdc_edges++;
    end

    always @(mdio_line) begin
        if (mdio_oe && $realtime - mdc_rise < 10000.0)
            mdio_fault("MDIO hold under 10 ns");
        mdio_change = $realtime;
    end

    always @(mdio_oe or phy_drive) begin
        if (mdio_oe && phy_drive)
            mdio_fault("master and PHY drive MDIO together");
    end

    always @(posedge core_clk) begin
        if (busy_seen && !mdio_busy) begin
            mdc_edge_counts.push_back(mdc_edges);
            mdc_edges = 0;
        end
        if (!busy_seen && mdio_busy)
            mdc_edges = 0;
        busy_seen = mdio_busy;
    end

    // ------------------------------------------------------------------------
    // Checks and cases
    // ------------------------------------------------------------------------

    int    passed = 0;
    int    failed = 0;
    string case_name = "start";
    int    case_passed;
    int    case_failed;
    int    host_error_mark;
    int    handshake_mark;
    int    mdio_mark;
    string case_summary [$];
    string cases_dir;
    int    sequence_counter = 1000;
    real   idle_latency_us = 0.0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0s: %0s", case_name, what);
        end
    endfunction

    function automatic int fresh();
        sequence_counter++;
        return sequence_counter;
    endfunction

    task automatic begin_case(input string name);
        case_name       = name;
        case_passed     = passed;
        case_failed     = failed;
        host_error_mark = host.errors;
        handshake_mark  = handshake_faults;
        mdio_mark       = mdio_faults;
        host.clear_responses();
        $display("[%0.3f us] case %0s", $realtime * 1.0e-6, name);
    endtask

    task automatic end_case();
        check(host.errors == host_error_mark, "host model saw well-formed frames only");
        check(handshake_faults == handshake_mark, "register and SDRAM requests held until done");
        check(mdio_faults == mdio_mark, "MDIO pins within the timing and drive rules");
        check(host.pending_responses() == 0, "no response or ARP reply left unclaimed");
        host.clear_responses();
        case_summary.push_back($sformatf("%-20s %0d passed, %0d failed", case_name,
                                         passed - case_passed, failed - case_failed));
    endtask

    function automatic word_list pattern(input int count, input logic [31:0] seed);
        /* verilator no_inline_task */
        word_list words;
        for (int i = 0; i < count; i++)
            words.push_back(seed ^ (32'(i) * 32'h0102_0409) ^ {8'(i), 24'd0});
        return words;
    endfunction

    // Sends a request and waits for its response
    task automatic exchange(input int sequence_number, input logic [7:0] command,
                            input int count, input logic [31:0] address, input word_list words,
                            output bit found);
        host.send_request(sequence_number, command, count, address, words);
        host.wait_response(sequence_number, RESPONSE_US, found);
    endtask

    task automatic expect_response(input bit found, input int sequence_number,
                                   input logic [7:0] command, input int count, input int status,
                                   input logic [31:0] address, input string what);
        check(found, {what, ": response received"});
        if (found) begin
            check(host.last_response.magic == MAGIC &&
                  host.last_response.sequence_number == 16'(sequence_number) &&
                  host.last_response.command == command && host.last_response.address == address,
                  {what, ": magic, sequence number, command and address echoed"});
            check(int'(host.last_response.status) == status,
                  $sformatf("%0s: status %0d, expected %0d", what, host.last_response.status,
                            status));
            check(int'(host.last_response.count) == count,
                  $sformatf("%0s: count %0d, expected %0d", what, host.last_response.count,
                            count));
        end
    endtask

    task automatic expect_data(input word_list expected, input string what);
        bit ok;
        ok = int'(host.last_response.words) == expected.size();
        foreach (expected[i])
            if (i < 64 && host.last_response.data[i] != expected[i])
                ok = 1'b0;
        check(ok, {what, ": read data"});
    endtask

    // Log entries from mark on: count accesses stepping from address, all
    // done except the last, which ends with last_status
    function automatic bit log_matches(input access_t entries [$], input int mark,
                                       input bit write, input logic [16:0] address,
                                       input int step, input int count, input word_list data,
                                       input logic [1:0] last_status);
        /* verilator no_inline_task */
        if (entries.size() - mark != count)
            return 1'b0;
        for (int i = 0; i < count; i++) begin
            if (entries[mark + i].write != write ||
                entries[mark + i].address != address + 17'(i * step))
                return 1'b0;
            if (write && i < data.size() && entries[mark + i].data != data[i])
                return 1'b0;
            if (entries[mark + i].status != ((i == count - 1) ? last_status : 2'd0))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic expect_silence(input string what);
        #(SILENCE_US * 1.0e6);
        check(host.pending_responses() == 0, {what, ": no response"});
        host.clear_responses();
    endtask

    function automatic word_list expected_registers(input logic [15:0] address, input int count);
        word_list words;
        for (int i = 0; i < count; i++)
            words.push_back(register_value(address + 16'(4 * i)));
        return words;
    endfunction

    function automatic word_list expected_sdram(input logic [16:0] address, input int count);
        word_list words;
        for (int i = 0; i < count; i++)
            words.push_back(sdram_word(address + 17'(i)));
        return words;
    endfunction

    task automatic pulse_wait(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Case: host model frames against the reference file
    // ------------------------------------------------------------------------

    function automatic string hex_of(input frame_t frame);
        /* verilator no_inline_task */
        string text;
        text = "";
        foreach (frame[i])
            text = {text, $sformatf("%02x", frame[i])};
        return text;
    endfunction

    function automatic frame_t with_fcs(input frame_t frame);
        logic [31:0] fcs;
        fcs = host.frame_crc(frame);
        for (int i = 0; i < 4; i++)
            frame.push_back(fcs[8 * i +: 8]);
        return frame;
    endfunction

    task automatic case_reference_frames();
        int     file;
        int     lines;
        string  line;
        string  name;
        string  text;
        frame_t built;

        begin_case("reference_frames");
        lines = 0;
        file  = $fopen({cases_dir, "/reference_frames.hex"}, "r");
        check(file != 0, {"open ", cases_dir, "/reference_frames.hex"});
        if (file != 0) begin
            while ($fgets(line, file) != 0) begin
                if (line.len() == 0 || line.getc(0) == "#")
                    continue;
                if ($sscanf(line, "%s %s", name, text) != 2) begin
                    check(1'b0, {"unparsed line: ", line});
                    continue;
                end
                built = {};
                case (name)
                    "arp_request":
                        built = host.arp_frame(48'hFFFF_FFFF_FFFF, 16'h0001, BOARD_IP_RESET);
                    "read_board_id":
                        built = host.request_frame(host.request_payload(MAGIC, 16'h0102,
                                    READ_REGISTER, 8'd1, 8'd0, 8'd0, 32'h0000_0000, no_words));
                    "write_weight_latency":
                        built = host.request_frame(host.request_payload(MAGIC, 16'hBEEF,
                                    WRITE_REGISTER, 8'd3, 8'd0, 8'd0, 32'h0000_0038,
                                    {32'h1122_3344, 32'h5566_7788, 32'h99AA_BBCC}));
                    "sdram_write_high": begin
                        host.host_mac      = 48'h02_12_34_56_78_9A;
                        host.host_ip       = 32'hC0A8_014D;
                        host.host_udp_port = 16'd50000;
                        built = host.request_frame(host.request_payload(MAGIC, 16'h0007,
                                    WRITE_SDRAM, 8'd2, 8'd0, 8'd0, 32'h0001_FFFE,
                                    {32'hDEAD_BEEF, 32'h0123_4567}));
                        host.host_mac      = HOST_MAC_RESET;
                        host.host_ip       = HOST_IP_RESET;
                        host.host_udp_port = HOST_PORT_RESET;
                    end
                    default: check(1'b0, {"unknown reference frame ", name});
                endcase
                if (built.size() > 0)
                    check(hex_of(with_fcs(built)) == text, {"host model builds ", name});
                lines++;
            end
            $fclose(file);
        end
        check(lines == 4, $sformatf("%0d reference frames read, expected 4", lines));
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: ARP
    // ------------------------------------------------------------------------

    task automatic case_arp();
        bit found;
        int mark;

        begin_case("arp");
        mark = register_log.size();

        host.send_arp_request(BOARD_IP_RESET);
        host.wait_arp(RESPONSE_US, found);
        check(found, "broadcast request for BOARD_IP answered");
        if (found)
            check(host.last_arp.sender_mac == BOARD_MAC_RESET &&
                  host.last_arp.sender_ip == BOARD_IP_RESET &&
                  host.last_arp.target_mac == HOST_MAC_RESET &&
                  host.last_arp.target_ip == HOST_IP_RESET &&
                  host.last_arp.destination_mac == HOST_MAC_RESET &&
                  host.last_arp.length == 11'd60,
                  "reply carries the board addresses to the sender, padded to 60 bytes");

        host.send_arp_request(BOARD_IP_RESET, BOARD_MAC_RESET);
        host.wait_arp(RESPONSE_US, found);
        check(found, "unicast request for BOARD_IP answered");

        host.host_mac = 48'h0A_BB_CC_DD_EE_01;
        host.host_ip  = 32'hC0A8_0505;
        host.send_arp_request(BOARD_IP_RESET);
        host.wait_arp(RESPONSE_US, found);
        check(found && host.last_arp.target_mac == 48'h0A_BB_CC_DD_EE_01 &&
              host.last_arp.target_ip == 32'hC0A8_0505,
              "reply to another sender goes to that sender");
        host.host_mac = HOST_MAC_RESET;
        host.host_ip  = HOST_IP_RESET;

        host.send_arp_request(BOARD_IP_RESET + 32'd1);
        expect_silence("request for another IP");
        host.send_arp_request(32'h0B00_0002);
        expect_silence("request for an IP differing in the high half");

        host.send_frame(host.arp_frame(48'hFFFF_FFFF_FFFF, 16'h0002, BOARD_IP_RESET));
        expect_silence("ARP reply addressed to BOARD_IP");

        check(register_log.size() == mark && sdram_log.size() == 0, "ARP executes nothing");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: single register accesses
    // ------------------------------------------------------------------------

    task automatic case_register_single();
        bit       found;
        int       mark;
        int       sequence_number;
        real      sent_ps;
        word_list none;

        begin_case("register_single");
        none = {};

        mark            = register_log.size();
        sequence_number = fresh();
        host.send_request(sequence_number, READ_REGISTER, 1, {16'd0, BOARD_ID}, none);
        host.wait_sent();
        sent_ps = $realtime;
        host.wait_response(sequence_number, RESPONSE_US, found);
        expect_response(found, sequence_number, READ_REGISTER, 1, 0, {16'd0, BOARD_ID},
                        "BOARD_ID read");
        expect_data({32'h5343_0001}, "BOARD_ID read");
        check(log_matches(register_log, mark, 1'b0, {1'b0, BOARD_ID}, 4, 1, none, 2'd0),
              "one register read at 0x0000");
        if (found) begin
            idle_latency_us = (real'(host.last_response.start_ps) - sent_ps) * 1.0e-6;
            $display("  response to a one-word read starts %0.3f us after the request",
                     idle_latency_us);
        end

        mark            = register_log.size();
        sequence_number = fresh();
        exchange(sequence_number, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_ABCD},
                 found);
        expect_response(found, sequence_number, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "WEIGHT_LATENCY write");
        check(found && host.last_response.words == 7'd0, "write response carries no words");
        check(log_matches(register_log, mark, 1'b1, {1'b0, WEIGHT_LATENCY}, 4, 1,
                          {32'h0000_ABCD}, 2'd0), "one register write with its data");

        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, none, found);
        expect_response(found, sequence_number, READ_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "WEIGHT_LATENCY read back");
        expect_data({32'h0000_ABCD}, "WEIGHT_LATENCY read back");

        // Byte 7 is ignored
        mark            = register_log.size();
        sequence_number = fresh();
        host.send_request_frame(sequence_number,
            host.request_frame(host.request_payload(MAGIC, 16'(sequence_number), WRITE_REGISTER,
                               8'd1, 8'd0, 8'h5A, {16'd0, WEIGHT_LATENCY}, {32'h0000_1357})));
        host.wait_response(sequence_number, RESPONSE_US, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "write with a nonzero byte 7");
        check(log_matches(register_log, mark, 1'b1, {1'b0, WEIGHT_LATENCY}, 4, 1,
                          {32'h0000_1357}, 2'd0), "write with a nonzero byte 7 executed");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: 64-word register accesses
    // ------------------------------------------------------------------------

    task automatic case_register_block();
        bit       found;
        int       mark;
        int       sequence_number;
        word_list words;
        word_list none;
        bit       table_ok;

        begin_case("register_block");
        none = {};

        mark            = register_log.size();
        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 64, {16'd0, GAIN}, none, found);
        expect_response(found, sequence_number, READ_REGISTER, 64, 0, {16'd0, GAIN},
                        "64-word GAIN read");
        expect_data(expected_registers(GAIN, 64), "64-word GAIN read");
        check(log_matches(register_log, mark, 1'b0, {1'b0, GAIN}, 4, 64, none, 2'd0),
              "64 register reads in address order");

        mark            = register_log.size();
        sequence_number = fresh();
        words           = pattern(64, 32'h7000_0001);
        exchange(sequence_number, WRITE_REGISTER, 64, {16'd0, H_TABLE}, words, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 64, 0, {16'd0, H_TABLE},
                        "64-word H_TABLE write");
        check(log_matches(register_log, mark, 1'b1, {1'b0, H_TABLE}, 4, 64, words, 2'd0),
              "64 register writes in address order with their data");
        table_ok = 1'b1;
        for (int i = 0; i < 64; i++)
            if (h_table[i] != words[i])
                table_ok = 1'b0;
        check(table_ok, "H_TABLE holds the written words");

        mark            = register_log.size();
        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 64, 32'h0000_0040, none, found);
        expect_response(found, sequence_number, READ_REGISTER, 64, 0, 32'h0000_0040,
                        "64-word read from 0x0040");
        expect_data(expected_registers(16'h0040, 64), "64-word read from 0x0040");

        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 2, 32'h0000_FFF8, none, found);
        expect_response(found, sequence_number, READ_REGISTER, 2, 0, 32'h0000_FFF8,
                        "read ending at 0xFFFC");

        mark            = register_log.size();
        sequence_number = fresh();
        words           = pattern(64, 32'h0BAD_F00D);
        exchange(sequence_number, WRITE_REGISTER, 64, 32'h0000_FF00, words, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 64, 0, 32'h0000_FF00,
                        "64-word write ending at 0xFFFC");
        check(log_matches(register_log, mark, 1'b1, 17'h0FF00, 4, 64, words, 2'd0),
              "64 writes up to 0xFFFC");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: SDRAM accesses
    // ------------------------------------------------------------------------

    task automatic case_sdram();
        bit       found;
        int       mark;
        int       sequence_number;
        word_list words;
        word_list none;

        begin_case("sdram");
        none           = {};
        cfg_weight_set = 1'b0;

        mark            = sdram_log.size();
        sequence_number = fresh();
        exchange(sequence_number, WRITE_SDRAM, 1, 32'h0001_0010, {32'hCAFE_F00D}, found);
        expect_response(found, sequence_number, WRITE_SDRAM, 1, 0, 32'h0001_0010,
                        "one-word write to the shadow set");
        check(log_matches(sdram_log, mark, 1'b1, 17'h10010, 1, 1, {32'hCAFE_F00D}, 2'd0),
              "one SDRAM write");

        mark            = sdram_log.size();
        sequence_number = fresh();
        words           = pattern(64, 32'h5D00_0000);
        exchange(sequence_number, WRITE_SDRAM, 64, 32'h0001_0100, words, found);
        expect_response(found, sequence_number, WRITE_SDRAM, 64, 0, 32'h0001_0100,
                        "64-word write");
        check(log_matches(sdram_log, mark, 1'b1, 17'h10100, 1, 64, words, 2'd0),
              "64 SDRAM writes stepping by one word");

        mark            = sdram_log.size();
        sequence_number = fresh();
        exchange(sequence_number, READ_SDRAM, 64, 32'h0001_0100, none, found);
        expect_response(found, sequence_number, READ_SDRAM, 64, 0, 32'h0001_0100,
                        "64-word read back");
        expect_data(words, "64-word read back");
        check(log_matches(sdram_log, mark, 1'b0, 17'h10100, 1, 64, none, 2'd0),
              "64 SDRAM reads");

        sequence_number = fresh();
        exchange(sequence_number, READ_SDRAM, 1, 32'h0001_0010, none, found);
        expect_response(found, sequence_number, READ_SDRAM, 1, 0, 32'h0001_0010,
                        "one-word read back");
        expect_data({32'hCAFE_F00D}, "one-word read back");

        sequence_number = fresh();
        exchange(sequence_number, READ_SDRAM, 8, 32'h0000_0200, none, found);
        expect_response(found, sequence_number, READ_SDRAM, 8, 0, 32'h0000_0200,
                        "read from the set in force");
        expect_data(expected_sdram(17'h00200, 8), "read from the set in force");

        sequence_number = fresh();
        exchange(sequence_number, READ_SDRAM, 64, 32'h0001_FFC0, none, found);
        expect_response(found, sequence_number, READ_SDRAM, 64, 0, 32'h0001_FFC0,
                        "read ending at word 2^17 - 1");
        expect_data(expected_sdram(17'h1FFC0, 64), "read ending at word 2^17 - 1");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: writes to the base weight set in force
    // ------------------------------------------------------------------------

    task automatic case_refused_weight_set();
        bit       found;
        int       mark;
        int       sequence_number;
        word_list words;

        begin_case("refused_weight_set");

        cfg_weight_set  = 1'b0;
        mark            = sdram_log.size();
        sequence_number = fresh();
        exchange(sequence_number, WRITE_SDRAM, 4, 32'h0000_0010, pattern(4, 32'h1), found);
        expect_response(found, sequence_number, WRITE_SDRAM, 0, 2, 32'h0000_0010,
                        "write to set 0 while in force");
        check(sdram_log.size() == mark, "refused write never reaches the SDRAM port");

        cfg_weight_set  = 1'b1;
        mark            = sdram_log.size();
        sequence_number = fresh();
        words           = pattern(4, 32'h2222_0000);
        exchange(sequence_number, WRITE_SDRAM, 4, 32'h0000_FFFE, words, found);
        expect_response(found, sequence_number, WRITE_SDRAM, 2, 2, 32'h0000_FFFE,
                        "write crossing into set 1 while in force");
        check(log_matches(sdram_log, mark, 1'b1, 17'h0FFFE, 1, 2, words, 2'd0),
              "the two words in set 0 written, none in set 1");

        mark            = sdram_log.size();
        sequence_number = fresh();
        exchange(sequence_number, WRITE_SDRAM, 1, 32'h0001_0005, {32'h3}, found);
        expect_response(found, sequence_number, WRITE_SDRAM, 0, 2, 32'h0001_0005,
                        "write to set 1 while in force");
        sequence_number = fresh();
        exchange(sequence_number, WRITE_SDRAM, 1, 32'h0000_0005, {32'h4}, found);
        expect_response(found, sequence_number, WRITE_SDRAM, 1, 0, 32'h0000_0005,
                        "write to set 0 while set 1 is in force");
        check(log_matches(sdram_log, mark, 1'b1, 17'h00005, 1, 1, {32'h4}, 2'd0),
              "only the write to the shadow set reaches the port");

        sequence_number = fresh();
        exchange(sequence_number, READ_SDRAM, 2, 32'h0001_0005, no_words, found);
        expect_response(found, sequence_number, READ_SDRAM, 2, 0, 32'h0001_0005,
                        "read of the set in force");
        cfg_weight_set = 1'b0;
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: table_lock
    // ------------------------------------------------------------------------

    task automatic case_refused_table_lock();
        bit       found;
        int       mark;
        int       sequence_number;
        word_list words;

        begin_case("refused_table_lock");
        table_lock = 1'b1;

        mark            = sdram_log.size();
        sequence_number = fresh();
        exchange(sequence_number, WRITE_SDRAM, 2, 32'h0001_0000, pattern(2, 32'h5), found);
        expect_response(found, sequence_number, WRITE_SDRAM, 0, 2, 32'h0001_0000,
                        "SDRAM write to the shadow set while locked");
        check(sdram_log.size() == mark, "locked SDRAM write never reaches the port");

        mark            = register_log.size();
        sequence_number = fresh();
        words           = pattern(3, 32'h6000_0000);
        exchange(sequence_number, WRITE_REGISTER, 3, {16'd0, H_TABLE}, words, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 0, 2, {16'd0, H_TABLE},
                        "H_TABLE write refused by the register file");
        check(log_matches(register_log, mark, 1'b1, {1'b0, H_TABLE}, 4, 1, words, 2'd2),
              "request ends at the refused first word");

        mark            = register_log.size();
        sequence_number = fresh();
        words           = pattern(4, 32'h6100_0000);
        exchange(sequence_number, WRITE_REGISTER, 4, 32'h0000_0FF8, words, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 2, 2, 32'h0000_0FF8,
                        "write running into H_TABLE");
        check(log_matches(register_log, mark, 1'b1, 17'h00FF8, 4, 3, words, 2'd2),
              "two words done, the third refused, the fourth never presented");

        sequence_number = fresh();
        exchange(sequence_number, READ_SDRAM, 2, 32'h0001_0000, no_words, found);
        expect_response(found, sequence_number, READ_SDRAM, 2, 0, 32'h0001_0000,
                        "SDRAM read while locked");

        sequence_number = fresh();
        exchange(sequence_number, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h77}, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "other register write while locked");

        table_lock      = 1'b0;
        mark            = sdram_log.size();
        sequence_number = fresh();
        exchange(sequence_number, WRITE_SDRAM, 1, 32'h0001_0000, {32'h8}, found);
        expect_response(found, sequence_number, WRITE_SDRAM, 1, 0, 32'h0001_0000,
                        "SDRAM write after the lock clears");
        check(log_matches(sdram_log, mark, 1'b1, 17'h10000, 1, 1, {32'h8}, 2'd0),
              "write after the lock reaches the port");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: reg_status 1, solver domain in reset
    // ------------------------------------------------------------------------

    task automatic case_register_status_one();
        bit found;
        int mark;
        int sequence_number;

        begin_case("register_status_1");
        solver_in_reset = 1'b1;

        mark            = register_log.size();
        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 4, 32'h0000_1FF8, no_words, found);
        expect_response(found, sequence_number, READ_REGISTER, 2, 1, 32'h0000_1FF8,
                        "read running into GAIN");
        expect_data({32'd0, 32'd0}, "read running into GAIN");
        check(log_matches(register_log, mark, 1'b0, 17'h01FF8, 4, 3, no_words, 2'd1),
              "two reads done, the third refused");

        sequence_number = fresh();
        exchange(sequence_number, WRITE_REGISTER, 2, {16'd0, H_TABLE}, pattern(2, 32'h9), found);
        expect_response(found, sequence_number, WRITE_REGISTER, 0, 1, {16'd0, H_TABLE},
                        "H_TABLE write");

        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 1, {16'd0, GAIN}, no_words, found);
        expect_response(found, sequence_number, READ_REGISTER, 0, 1, {16'd0, GAIN},
                        "GAIN read");
        check(found && host.last_response.words == 7'd0, "refused read carries no words");

        solver_in_reset = 1'b0;
        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 1, {16'd0, GAIN}, no_words, found);
        expect_response(found, sequence_number, READ_REGISTER, 1, 0, {16'd0, GAIN},
                        "GAIN read after the reset");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: host_status 1, SDRAM domain in reset
    // ------------------------------------------------------------------------

    task automatic case_sdram_status_one();
        bit       found;
        int       mark;
        int       sequence_number;
        word_list words;

        begin_case("sdram_status_1");
        sdram_ready = 1'b0;

        mark            = sdram_log.size();
        sequence_number = fresh();
        exchange(sequence_number, READ_SDRAM, 4, 32'h0001_0000, no_words, found);
        expect_response(found, sequence_number, READ_SDRAM, 0, 1, 32'h0001_0000,
                        "read while not initialized");
        check(log_matches(sdram_log, mark, 1'b0, 17'h10000, 1, 1, no_words, 2'd1),
              "request ends at the refused first word");

        sequence_number = fresh();
        exchange(sequence_number, WRITE_SDRAM, 2, 32'h0001_0000, pattern(2, 32'hA), found);
        expect_response(found, sequence_number, WRITE_SDRAM, 0, 1, 32'h0001_0000,
                        "write while not initialized");

        sdram_ready      = 1'b1;
        sdram_fail_after = 3;
        mark             = sdram_log.size();
        sequence_number  = fresh();
        words            = pattern(10, 32'hB000_0000);
        exchange(sequence_number, WRITE_SDRAM, 10, 32'h0001_0020, words, found);
        expect_response(found, sequence_number, WRITE_SDRAM, 3, 1, 32'h0001_0020,
                        "write cut by an SDRAM reset");
        check(log_matches(sdram_log, mark, 1'b1, 17'h10020, 1, 4, words, 2'd1),
              "three words written, the fourth refused");

        sdram_ready      = 1'b1;
        sdram_fail_after = -1;
        sequence_number  = fresh();
        exchange(sequence_number, READ_SDRAM, 4, 32'h0001_0020, no_words, found);
        expect_response(found, sequence_number, READ_SDRAM, 4, 0, 32'h0001_0020,
                        "read after the controller is back");
        expect_data(expected_sdram(17'h10020, 4), "read after the controller is back");
        check(found && host.last_response.data[2] == words[2] &&
              host.last_response.data[3] != words[3], "only the executed words were written");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: malformed requests
    // ------------------------------------------------------------------------

    task automatic malformed(input string name, input logic [15:0] magic,
                             input logic [7:0] command, input logic [7:0] count,
                             input logic [7:0] status, input logic [31:0] address,
                             input word_list words);
        bit found;
        int register_mark;
        int sdram_mark;
        int sequence_number;

        register_mark   = register_log.size();
        sdram_mark      = sdram_log.size();
        sequence_number = fresh();
        host.send_request_frame(sequence_number,
            host.request_frame(host.request_payload(magic, 16'(sequence_number), command, count,
                                                    status, 8'd0, address, words)));
        host.wait_response(sequence_number, RESPONSE_US, found);
        expect_response(found, sequence_number, command, 0, 3, address, name);
        check(found && host.last_response.words == 7'd0, {name, ": no words carried"});
        check(register_log.size() == register_mark && sdram_log.size() == sdram_mark,
              {name, ": nothing executed"});
    endtask

    task automatic case_malformed();
        begin_case("malformed");
        malformed("bad magic", 16'h5343, READ_REGISTER, 8'd1, 8'd0, 32'h0, no_words);
        malformed("word count 0", MAGIC, READ_REGISTER, 8'd0, 8'd0, 32'h0, no_words);
        malformed("word count 65", MAGIC, READ_REGISTER, 8'd65, 8'd0, 32'h100, no_words);
        malformed("write word count 65", MAGIC, WRITE_REGISTER, 8'd65, 8'd0, 32'h100,
                  pattern(65, 32'h1));
        malformed("nonzero status byte", MAGIC, READ_REGISTER, 8'd1, 8'd1, 32'h0, no_words);
        malformed("command 0", MAGIC, 8'd0, 8'd1, 8'd0, 32'h0, no_words);
        malformed("command 5", MAGIC, 8'd5, 8'd1, 8'd0, 32'h0, no_words);
        malformed("SDRAM read at word 2^17", MAGIC, READ_SDRAM, 8'd1, 8'd0, 32'h0002_0000, no_words);
        malformed("SDRAM write at word 2^17", MAGIC, WRITE_SDRAM, 8'd1, 8'd0, 32'h0002_0000,
                  {32'h1});
        malformed("SDRAM read past 2^17 - 1", MAGIC, READ_SDRAM, 8'd2, 8'd0, 32'h0001_FFFF, no_words);
        malformed("SDRAM address bit 31", MAGIC, READ_SDRAM, 8'd1, 8'd0, 32'h8000_0000, no_words);
        malformed("register read past 0xFFFC", MAGIC, READ_REGISTER, 8'd2, 8'd0, 32'hFFFC, no_words);
        malformed("register address 0x10000", MAGIC, READ_REGISTER, 8'd1, 8'd0, 32'h1_0000, no_words);
        malformed("write with 3 of 4 words", MAGIC, WRITE_REGISTER, 8'd4, 8'd0,
                  {16'd0, WEIGHT_LATENCY}, pattern(3, 32'hC));
        malformed("SDRAM write with no words", MAGIC, WRITE_SDRAM, 8'd2, 8'd0, 32'h0001_0000,
                  no_words);
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: frames dropped without a response
    // ------------------------------------------------------------------------

    function automatic frame_t write_request(input int sequence_number, input logic [31:0] value);
        return host.request_frame(host.request_payload(MAGIC, 16'(sequence_number),
                                                       WRITE_REGISTER, 8'd1, 8'd0, 8'd0,
                                                       {16'd0, WEIGHT_LATENCY}, {value}));
    endfunction

    task automatic dropped(input string name, input frame_t frame, input bit bad_fcs = 1'b0,
                           input int error_byte = -1);
        int register_mark;
        int sdram_mark;
        register_mark = register_log.size();
        sdram_mark    = sdram_log.size();
        host.send_frame(frame, bad_fcs, error_byte);
        expect_silence(name);
        check(register_log.size() == register_mark && sdram_log.size() == sdram_mark,
              {name, ": nothing executed"});
    endtask

    function automatic frame_t set_bytes(input frame_t frame, input int offset,
                                         input logic [31:0] value, input int bytes,
                                         input bit fix_checksum);
        for (int i = 0; i < bytes; i++)
            frame[offset + i] = value[8 * (bytes - 1 - i) +: 8];
        if (fix_checksum)
            host.set_header_checksum(frame);
        return frame;
    endfunction

    task automatic case_dropped();
        frame_t base;
        frame_t frame;
        bit     found;
        int     sequence_number;

        begin_case("dropped");
        sequence_number = fresh();
        base            = write_request(sequence_number, 32'h0000_0D0D);

        dropped("bad FCS", base, 1'b1);
        dropped("RX_ER in the payload", base, 1'b0, 44);
        dropped("bad IPv4 header checksum", set_bytes(base, 25, {24'd0, base[25] ^ 8'h01}, 1,
                                                      1'b0));
        dropped("another unicast MAC", set_bytes(base, 0, 32'h0000_0099, 4, 1'b0));
        dropped("multicast MAC", set_bytes(base, 0, 32'h0300_0000, 1, 1'b0));
        dropped("another UDP port", set_bytes(base, 36, 32'(BOARD_PORT_RESET + 16'd1), 2, 1'b0));
        dropped("another IP address", set_bytes(base, 30, BOARD_IP_RESET + 32'd1, 4, 1'b1));
        dropped("EtherType 0x86DD", set_bytes(base, 12, 32'h86DD, 2, 1'b0));
        dropped("IHL 6", set_bytes(base, 14, 32'h46, 1, 1'b1));
        dropped("IP version 6 in an IPv4 frame", set_bytes(base, 14, 32'h65, 1, 1'b1));
        dropped("more fragments", set_bytes(base, 20, 32'h6000, 2, 1'b1));
        dropped("fragment offset", set_bytes(base, 20, 32'h4001, 2, 1'b1));
        dropped("protocol TCP", set_bytes(base, 23, 32'h06, 1, 1'b1));

        // Payload of 8 bytes: magic, sequence number, command, count, status
        frame = host.request_frame(host.request_payload(MAGIC, 16'(sequence_number),
                                   READ_REGISTER, 8'd1, 8'd0, 8'd0, 32'd0, no_words));
        frame = set_bytes(frame, 16, 32'd36, 2, 1'b1);
        frame = set_bytes(frame, 38, 32'd16, 2, 1'b0);
        dropped("UDP payload of 8 bytes", frame);

        frame = write_request(sequence_number, 32'h0000_0D0D);
        frame = set_bytes(frame, 16, 32'd200, 2, 1'b1);
        dropped("IP length past the frame", frame);
        frame = write_request(sequence_number, 32'h0000_0D0D);
        frame = set_bytes(frame, 38, 32'd80, 2, 1'b0);
        dropped("UDP length past the IP payload", frame);

        // 56 bytes and FCS, under the 64-byte minimum
        frame = host.request_frame(host.request_payload(MAGIC, 16'(sequence_number),
                                   READ_REGISTER, 8'd1, 8'd0, 8'd0, 32'd0, no_words));
        while (frame.size() > 56)
            void'(frame.pop_back());
        dropped("frame of 60 bytes", frame);

        // 1,515 bytes and FCS
        frame = write_request(sequence_number, 32'h0000_0D0D);
        while (frame.size() < 1515)
            frame.push_back(8'h00);
        dropped("frame of 1,519 bytes", frame);

        check(weight_latency != 16'h0D0D, "WEIGHT_LATENCY untouched by dropped frames");

        exchange(sequence_number, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0D0D},
                 found);
        expect_response(found, sequence_number, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "same request well formed afterwards");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: frames at the edges of the accepted set
    // ------------------------------------------------------------------------

    task automatic case_accepted_edges();
        frame_t frame;
        bit     found;
        int     sequence_number;

        begin_case("accepted_edges");

        sequence_number = fresh();
        frame           = write_request(sequence_number, 32'h0000_0E02);
        frame           = set_bytes(frame, 0, 32'hFFFF, 2, 1'b0);
        frame           = set_bytes(frame, 2, 32'hFFFF_FFFF, 4, 1'b0);
        host.send_request_frame(sequence_number, frame);
        host.wait_response(sequence_number, RESPONSE_US, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "request to the broadcast address");
        check(weight_latency == 16'h0E02, "broadcast request executed");

        sequence_number = fresh();
        frame           = write_request(sequence_number, 32'h0000_0E03);
        while (frame.size() < 1514)
            frame.push_back(8'h00);
        host.send_request_frame(sequence_number, frame);
        host.wait_response(sequence_number, RESPONSE_US, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "frame of 1,518 bytes");

        sequence_number = fresh();
        frame           = set_bytes(write_request(sequence_number, 32'h0000_0E04), 40,
                                    32'h1234, 2, 1'b0);
        host.send_request_frame(sequence_number, frame);
        host.wait_response(sequence_number, RESPONSE_US, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "wrong UDP checksum, which is not checked");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: replay rule
    // ------------------------------------------------------------------------

    task automatic case_replay();
        bit       found;
        int       mark;
        int       sdram_mark;
        int       first;
        int       second;
        int       frames_before;
        word_list gains;
        word_list none;

        begin_case("replay");
        none = {};

        // Write executed once, repeats answered from the store
        mark  = register_log.size();
        first = fresh();
        exchange(first, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0100}, found);
        expect_response(found, first, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY}, "write");
        exchange(first, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0100}, found);
        expect_response(found, first, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "repeated write");
        exchange(first, WRITE_REGISTER, 2, {16'd0, BOARD_ID}, pattern(2, 32'h0200), found);
        expect_response(found, first, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "other request with the same number");
        check(log_matches(register_log, mark, 1'b1, {1'b0, WEIGHT_LATENCY}, 4, 1,
                          {32'h0000_0100}, 2'd0), "executed once for three requests");
        check(weight_latency == 16'h0100, "register holds the first write");

        // Read answered with the stored data after the register changed
        mark             = register_log.size();
        last_integration = 32'h0000_1111;
        first            = fresh();
        exchange(first, READ_REGISTER, 1, {16'd0, LAST_INTEGRATION}, none, found);
        expect_response(found, first, READ_REGISTER, 1, 0, {16'd0, LAST_INTEGRATION}, "read");
        expect_data({32'h0000_1111}, "read");
        last_integration = 32'h0000_2222;
        exchange(first, READ_REGISTER, 1, {16'd0, LAST_INTEGRATION}, none, found);
        expect_response(found, first, READ_REGISTER, 1, 0, {16'd0, LAST_INTEGRATION},
                        "repeated read");
        expect_data({32'h0000_1111}, "repeated read returns the stored word");
        check(register_log.size() == mark + 1, "repeated read not executed");

        second = fresh();
        exchange(second, READ_REGISTER, 1, {16'd0, LAST_INTEGRATION}, none, found);
        expect_data({32'h0000_2222}, "new number executed");
        check(register_log.size() == mark + 2, "new number reads the register");

        // A malformed request with the stored number is not a repeat and
        // leaves the store alone
        last_integration = 32'h0000_3333;
        host.send_request_frame(second,
            host.request_frame(host.request_payload(MAGIC, 16'(second), READ_REGISTER, 8'd0,
                                                    8'd0, 8'd0, {16'd0, LAST_INTEGRATION}, none)));
        host.wait_response(second, RESPONSE_US, found);
        expect_response(found, second, READ_REGISTER, 0, 3, {16'd0, LAST_INTEGRATION},
                        "malformed request with the stored number");
        exchange(second, READ_REGISTER, 1, {16'd0, LAST_INTEGRATION}, none, found);
        expect_response(found, second, READ_REGISTER, 1, 0, {16'd0, LAST_INTEGRATION},
                        "repeat after the malformed request");
        expect_data({32'h0000_2222}, "store kept across the malformed request");
        check(register_log.size() == mark + 2, "neither executed");

        // A late copy of an older request runs again
        mark   = register_log.size();
        first  = fresh();
        second = fresh();
        exchange(first, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0300}, found);
        exchange(second, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0400}, found);
        exchange(first, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0300}, found);
        expect_response(found, first, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "late copy");
        check(register_log.size() == mark + 3 && weight_latency == 16'h0300,
              "late copy of the older number executed again");

        // Copies duplicated by the network, back to back
        mark  = register_log.size();
        first = fresh();
        host.send_request(first, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0500});
        host.send_request(first, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0500});
        host.wait_response(first, RESPONSE_US, found);
        expect_response(found, first, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "first of two copies");
        host.wait_response(first, RESPONSE_US, found);
        expect_response(found, first, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "second of two copies");
        check(register_log.size() == mark + 1, "duplicated request executed once");

        // Side effect at the pins: a repeated MDIO_COMMAND write starts no frame
        first = fresh();
        exchange(first, WRITE_REGISTER, 1, {16'd0, MDIO_COMMAND},
                 {mdio_word(1'b1, PHY_ADDRESS, 5'd9, 16'h5A5A)}, found);
        expect_response(found, first, WRITE_REGISTER, 1, 0, {16'd0, MDIO_COMMAND},
                        "MDIO_COMMAND write");
        wait (!mdio_busy && !mdio_start);
        #1000000.0;
        frames_before = mdio_frames.size();
        exchange(first, WRITE_REGISTER, 1, {16'd0, MDIO_COMMAND},
                 {mdio_word(1'b1, PHY_ADDRESS, 5'd9, 16'h5A5A)}, found);
        expect_response(found, first, WRITE_REGISTER, 1, 0, {16'd0, MDIO_COMMAND},
                        "repeated MDIO_COMMAND write");
        #40000000.0;
        check(mdio_frames.size() == frames_before && !mdio_busy,
              "no second management frame for the repeat");

        // A refused request is stored and replayed like any other
        table_lock = 1'b1;
        mark       = register_log.size();
        first      = fresh();
        exchange(first, WRITE_REGISTER, 4, 32'h0000_0FF8, pattern(4, 32'hD), found);
        expect_response(found, first, WRITE_REGISTER, 2, 2, 32'h0000_0FF8, "refused write");
        table_lock = 1'b0;
        exchange(first, WRITE_REGISTER, 4, 32'h0000_0FF8, pattern(4, 32'hD), found);
        expect_response(found, first, WRITE_REGISTER, 2, 2, 32'h0000_0FF8,
                        "repeat of the refused write after the lock cleared");
        check(register_log.size() == mark + 3, "refused write not executed again");

        // 64-word read replayed from the store
        mark       = register_log.size();
        sdram_mark = sdram_log.size();
        first      = fresh();
        exchange(first, READ_SDRAM, 64, 32'h0001_0100, none, found);
        gains = expected_sdram(17'h10100, 64);
        expect_data(gains, "64-word SDRAM read");
        sdram_memory[int'(17'h10100)] = 32'hFFFF_0000;
        exchange(first, READ_SDRAM, 64, 32'h0001_0100, none, found);
        expect_response(found, first, READ_SDRAM, 64, 0, 32'h0001_0100, "repeated 64-word read");
        expect_data(gains, "repeated 64-word read returns the stored words");
        check(sdram_log.size() == sdram_mark + 64, "repeated 64-word read not executed");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: response addressing
    // ------------------------------------------------------------------------

    task automatic source(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] port);
        host.host_mac      = mac;
        host.host_ip       = ip;
        host.host_udp_port = port;
    endtask

    task automatic case_addressing();
        bit          found;
        int          sequence_number;
        logic [47:0] macs  [3];
        logic [31:0] ips   [3];
        logic [15:0] ports [3];
        frame_t      frame;

        begin_case("addressing");
        macs  = '{48'h02_AA_BB_CC_DD_01, 48'h0E_11_22_33_44_55, 48'h02_00_00_00_00_02};
        ips   = '{32'hC0A8_050A, 32'h0A00_00C8, 32'hAC10_0009};
        ports = '{16'd40000, 16'd1, 16'd65535};

        for (int i = 0; i < 3; i++) begin
            source(macs[i], ips[i], ports[i]);
            sequence_number = fresh();
            exchange(sequence_number, READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words, found);
            check(found && host.last_response.destination_mac == macs[i] &&
                  host.last_response.destination_ip == ips[i] &&
                  host.last_response.destination_port == ports[i],
                  $sformatf("response to source %0d goes to its MAC, IP and port", i));
            check(found && host.last_response.source_mac == BOARD_MAC_RESET &&
                  host.last_response.source_ip == BOARD_IP_RESET &&
                  host.last_response.source_port == BOARD_PORT_RESET,
                  $sformatf("response to source %0d comes from the board addresses", i));
        end
        source(HOST_MAC_RESET, HOST_IP_RESET, HOST_PORT_RESET);

        // New BOARD_IP: answered from the old one, then in force
        sequence_number = fresh();
        exchange(sequence_number, WRITE_REGISTER, 1, {16'd0, BOARD_IP}, {32'h0A00_0032}, found);
        expect_response(found, sequence_number, WRITE_REGISTER, 1, 0, {16'd0, BOARD_IP},
                        "BOARD_IP write");
        check(found && host.last_response.source_ip == BOARD_IP_RESET,
              "BOARD_IP write answered from the old address");
        host.board_ip   = 32'h0A00_0032;
        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words, found);
        check(found && host.last_response.source_ip == 32'h0A00_0032,
              "request to the new BOARD_IP answered from it");
        host.board_ip = BOARD_IP_RESET;
        host.send_request(fresh(), READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words);
        expect_silence("request to the old BOARD_IP");
        host.board_ip = 32'h0A00_0032;
        host.send_arp_request(32'h0A00_0032);
        host.wait_arp(RESPONSE_US, found);
        check(found, "ARP for the new BOARD_IP answered");
        host.send_arp_request(BOARD_IP_RESET);
        expect_silence("ARP for the old BOARD_IP");

        // New BOARD_PORT
        sequence_number = fresh();
        exchange(sequence_number, WRITE_REGISTER, 1, {16'd0, BOARD_PORT}, {32'd16400}, found);
        check(found && host.last_response.source_port == BOARD_PORT_RESET,
              "BOARD_PORT write answered from the old port");
        host.board_port = 16'd16400;
        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words, found);
        check(found && host.last_response.source_port == 16'd16400,
              "request to the new BOARD_PORT answered from it");
        host.board_port = BOARD_PORT_RESET;
        host.send_request(fresh(), READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words);
        expect_silence("request to the old BOARD_PORT");
        host.board_port = 16'd16400;

        // New BOARD_MAC
        sequence_number = fresh();
        exchange(sequence_number, WRITE_REGISTER, 1, {16'd0, BOARD_MAC_LOW}, {32'h0000_0077},
                 found);
        check(found && host.last_response.source_mac == BOARD_MAC_RESET,
              "BOARD_MAC write answered from the old MAC");
        host.board_mac = 48'h02_00_00_00_00_77;
        #2000000.0;
        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words, found);
        check(found && host.last_response.source_mac == 48'h02_00_00_00_00_77,
              "request to the new BOARD_MAC answered from it");
        host.board_mac = BOARD_MAC_RESET;
        host.send_request(fresh(), READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words);
        expect_silence("request to the old BOARD_MAC");
        host.board_mac = 48'h02_00_00_00_00_77;

        // Back to the reset values
        sequence_number = fresh();
        exchange(sequence_number, WRITE_REGISTER, 1, {16'd0, BOARD_MAC_LOW},
                 {BOARD_MAC_RESET[31:0]}, found);
        check(found, "BOARD_MAC restored");
        host.board_mac  = BOARD_MAC_RESET;
        #2000000.0;
        sequence_number = fresh();
        exchange(sequence_number, WRITE_REGISTER, 2, {16'd0, BOARD_IP},
                 {BOARD_IP_RESET, 32'(BOARD_PORT_RESET)}, found);
        check(found, "BOARD_IP and BOARD_PORT restored");
        host.board_ip   = BOARD_IP_RESET;
        host.board_port = BOARD_PORT_RESET;
        sequence_number = fresh();
        exchange(sequence_number, READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words, found);
        check(found, "board answers at its reset addresses");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: requests queued in the receive FIFO
    // ------------------------------------------------------------------------

    task automatic case_outstanding();
        bit          found;
        int          numbers [6];
        logic [63:0] starts  [6];
        word_list    words;
        bit          ordered;

        begin_case("outstanding");
        for (int i = 0; i < 6; i++)
            numbers[i] = fresh();
        words = pattern(32, 32'hE000_0000);

        host.send_request(numbers[0], WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0600});
        host.send_request(numbers[1], READ_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, no_words);
        host.send_request(numbers[2], READ_REGISTER, 64, {16'd0, GAIN}, no_words);
        host.send_request(numbers[3], WRITE_SDRAM, 32, 32'h0001_4000, words);
        host.send_request(numbers[4], READ_SDRAM, 32, 32'h0001_4000, no_words);
        host.send_request(numbers[5], READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words);

        ordered = 1'b1;
        for (int i = 0; i < 6; i++) begin
            host.wait_response(numbers[i], RESPONSE_US * 4.0, found);
            check(found && host.last_response.status == 8'd0,
                  $sformatf("request %0d of 6 answered", i + 1));
            starts[i] = found ? host.last_response.start_ps : 64'd0;
            if (i == 1)
                expect_data({32'h0000_0600}, "read after the queued write");
            if (i == 2)
                expect_data(expected_registers(GAIN, 64), "queued GAIN read");
            if (i == 4)
                expect_data(words, "SDRAM read after the queued write");
            if (i > 0 && starts[i] <= starts[i - 1])
                ordered = 1'b0;
        end
        check(ordered, "responses in arrival order");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: MDIO frames at the pins
    // ------------------------------------------------------------------------

    function automatic logic [31:0] mdio_word(input bit write, input logic [4:0] phy,
                                              input logic [4:0] register_address,
                                              input logic [15:0] data);
        /* verilator no_inline_task */
        return {5'd0, write, phy, register_address, data};
    endfunction

    task automatic mdio_idle();
        int       status;
        word_list words;
        for (int i = 0; i < 40; i++) begin
            host.reg_read(MDIO_STATUS, 1, words, status);
            if (status == 0 && words.size() == 1 && !words[0][16])
                return;
        end
        check(1'b0, "MDIO_STATUS busy clears");
    endtask

    task automatic case_mdio();
        int          status;
        int          mark;
        word_list    words;
        mdio_frame_t frame;

        begin_case("mdio");
        mark = mdio_frames.size();

        host.reg_write(MDIO_COMMAND, {mdio_word(1'b1, PHY_ADDRESS, 5'd5, 16'hBEEF)},
                       status);
        check(status == 0, "write command accepted");
        host.reg_read(MDIO_STATUS, 1, words, status);
        check(status == 0 && words.size() == 1 && words[0][16], "MDIO_STATUS busy during a frame");
        mdio_idle();
        check(mdio_frames.size() == mark + 1, "one write frame");
        if (mdio_frames.size() == mark + 1) begin
            frame = mdio_frames[mark];
            check(frame.preamble == 32 && frame.start == 2'b01 && frame.operation == 2'b01 &&
                  frame.phy == PHY_ADDRESS && frame.register_address == 5'd5 &&
                  frame.turnaround == 2'b10 && frame.data == 16'hBEEF,
                  $sformatf("write frame: preamble %0d, start %b, op %b, PHY %0d, register %0d, turnaround %b, data %04x",
                            frame.preamble, frame.start, frame.operation, frame.phy,
                            frame.register_address, frame.turnaround, frame.data));
        end
        check(phy_registers[5] == 16'hBEEF, "PHY register written");

        phy_registers[2] = 16'h1234;
        host.reg_write(MDIO_COMMAND, {mdio_word(1'b0, PHY_ADDRESS, 5'd2, 16'h0000)},
                       status);
        mdio_idle();
        host.reg_read(MDIO_STATUS, 1, words, status);
        check(status == 0 && words.size() == 1 && words[0] == 32'h0000_1234,
              "MDIO_STATUS holds the word the PHY returned");
        if (mdio_frames.size() == mark + 2) begin
            frame = mdio_frames[mark + 1];
            check(frame.preamble == 32 && frame.start == 2'b01 && frame.operation == 2'b10 &&
                  frame.phy == PHY_ADDRESS && frame.register_address == 5'd2 &&
                  frame.turnaround[0] == 1'b0 && frame.data == 16'h1234,
                  "read frame at the pins");
        end else begin
            check(1'b0, "one read frame");
        end

        host.reg_write(MDIO_COMMAND, {32'h0000_0000 | {6'd0, 5'd7, 5'd2, 16'h0000}}, status);
        mdio_idle();
        host.reg_read(MDIO_STATUS, 1, words, status);
        check(status == 0 && words.size() == 1 && words[0] == 32'h0000_FFFF,
              "read from an absent PHY returns the pull-up");

        // The second command arrives while the first frame runs
        mark = mdio_frames.size();
        host.reg_write(MDIO_COMMAND, {mdio_word(1'b1, PHY_ADDRESS, 5'd6, 16'h0101)},
                       status);
        host.reg_write(MDIO_COMMAND, {mdio_word(1'b1, PHY_ADDRESS, 5'd7, 16'h0202)},
                       status);
        mdio_idle();
        #2000000.0;
        check(mdio_frames.size() == mark + 1 && phy_registers[6] == 16'h0101 &&
              phy_registers[7] != 16'h0202, "command written during a frame ignored");
        host.reg_read(MDIO_COMMAND, 1, words, status);
        check(words.size() == 1 && words[0][20:16] == 5'd6, "MDIO_COMMAND keeps the first command");

        check(mdc_edge_counts.size() >= 5, "edge count kept for every frame");
        for (int i = 0; i < mdc_edge_counts.size(); i++)
            check(mdc_edge_counts[i] == 64,
                  $sformatf("frame %0d takes %0d MDC periods, expected 64", i, mdc_edge_counts[i]));
        mdc_edge_counts = {};
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: responses between dump frames
    // ------------------------------------------------------------------------

    task automatic start_dump(input logic [31:0] integration, input bit bank);
        @(negedge core_clk);
        dump_start        = 1'b1;
        dump_bank         = bank;
        dump_integration  = integration;
        dump_first_sample = 32'h0123_4567;
        dump_length       = 32'd2963;
        dump_status       = 16'h0021;
        dump_config_tag   = 16'h00A5;
        @(negedge core_clk);
        dump_start = 1'b0;
    endtask

    // Every field of every packet of one dump, against the record
    task automatic check_dump(input logic [31:0] integration, input bit bank,
                              input int first_identification);
        frame_t frame;
        int     bad_headers;
        int     bad_words;
        int     channel;
        int     index;
        int     first;
        int     count;

        check(host.dump_queue.size() == DUMP_FRAMES,
              $sformatf("%0d dump frames, expected %0d", host.dump_queue.size(), DUMP_FRAMES));
        bad_headers = 0;
        bad_words   = 0;
        for (int k = 0; k < DUMP_FRAMES && host.dump_queue.size() > 0; k++) begin
            frame   = host.dump_queue.pop_front();
            channel = k / PACKETS;
            index   = k % PACKETS;
            first   = index * 128;
            count   = (STREAM_WORDS - first < 128) ? STREAM_WORDS - first : 128;
            if (host.mac_field(frame, 0) != HOST_MAC_RESET ||
                host.mac_field(frame, 6) != BOARD_MAC_RESET ||
                host.field(frame, 12, 4) != 32'h0800_4500 ||
                host.field(frame, 16, 2) != 32'(60 + 8 * count) ||
                host.field(frame, 18, 2) != 32'((first_identification + k) % 65536) ||
                host.field(frame, 20, 4) != 32'h4000_4011 ||
                host.header_sum(frame) != 16'hFFFF ||
                host.field(frame, 26, 4) != BOARD_IP_RESET ||
                host.field(frame, 30, 4) != HOST_IP_RESET ||
                host.field(frame, 34, 4) != {BOARD_PORT_RESET, HOST_PORT_RESET} ||
                host.field(frame, 38, 4) != {16'(40 + 8 * count), 16'd0} ||
                host.field(frame, 42, 4) != 32'h5343_4431 ||
                host.field(frame, 46, 4) != integration ||
                host.field(frame, 50, 4) != 32'h0123_4567 ||
                host.field(frame, 54, 4) != 32'd2963 ||
                host.field(frame, 58, 4) != 32'h0021_00A5 ||
                host.field(frame, 62, 4) != {8'(channel),
                                             (k == DUMP_FRAMES - 1) ? 8'h01 : 8'h00,
                                             16'(index)} ||
                host.field(frame, 66, 4) != {16'(first), 16'(count)} ||
                host.field(frame, 70, 4) != 32'd0 ||
                frame.size() != 74 + 8 * count) begin
                bad_headers++;
                if (bad_headers <= 3)
                    $display("  dump packet %0d: header or length differs", k);
            end
            for (int w = 0; w < count && 74 + 8 * w + 8 <= frame.size(); w++) begin
                if ({host.field(frame, 74 + 8 * w, 4), host.field(frame, 78 + 8 * w, 4)} !=
                    stream_value(channel, first + w, bank)) begin
                    bad_words++;
                    if (bad_words <= 3)
                        $display("  dump packet %0d word %0d differs", k, w);
                end
            end
        end
        check(bad_headers == 0, $sformatf("%0d dump packets with a wrong header", bad_headers));
        check(bad_words == 0, $sformatf("%0d dump words wrong", bad_words));
    endtask

    task automatic case_dump_interleave();
        bit          found;
        int          sequence_number;
        int          requests;
        int          late;
        real         sent_ps;
        real         latency_us;
        real         worst_us;
        real         bound_us;
        word_list    words;
        logic [47:0] mac;

        begin_case("dump_interleave");
        host.dump_queue = {};
        host.quiet      = 1'b1;
        start_dump(32'h00C0_FFEE, 1'b1);
        wait (dump_busy);

        // One-word reads are timed, the other requests fill the response FIFO
        bound_us = idle_latency_us + DUMP_FRAME_US + 0.2;
        requests = 0;
        late     = 0;
        worst_us = 0.0;
        while (host.dump_frames < DUMP_FRAMES && requests < 400) begin
            sequence_number = fresh();
            case (requests % 5)
                0: begin
                    host.send_request(sequence_number, READ_REGISTER, 1, {16'd0, BOARD_ID}, no_words);
                    host.wait_sent();
                    sent_ps = $realtime;
                    host.wait_response(sequence_number, RESPONSE_US, found);
                    expect_response(found, sequence_number, READ_REGISTER, 1, 0,
                                    {16'd0, BOARD_ID}, "timed read during a dump");
                    if (found) begin
                        latency_us = (real'(host.last_response.start_ps) - sent_ps) * 1.0e-6;
                        worst_us   = (latency_us > worst_us) ? latency_us : worst_us;
                        if (latency_us > bound_us)
                            late++;
                    end
                end
                1: begin
                    exchange(sequence_number, READ_REGISTER, 64, {16'd0, GAIN}, no_words, found);
                    expect_response(found, sequence_number, READ_REGISTER, 64, 0,
                                    {16'd0, GAIN}, "GAIN read during a dump");
                    expect_data(expected_registers(GAIN, 64), "GAIN read during a dump");
                end
                2: begin
                    words = pattern(64, 32'(sequence_number) << 16);
                    exchange(sequence_number, WRITE_SDRAM, 64, 32'h0001_8000, words, found);
                    expect_response(found, sequence_number, WRITE_SDRAM, 64, 0, 32'h0001_8000,
                                    "SDRAM write during a dump");
                end
                3: begin
                    exchange(sequence_number, READ_SDRAM, 64, 32'h0001_8000, no_words, found);
                    expect_response(found, sequence_number, READ_SDRAM, 64, 0, 32'h0001_8000,
                                    "SDRAM read during a dump");
                    expect_data(words, "SDRAM read during a dump");
                end
                default: begin
                    host.arp_query(BOARD_IP_RESET, mac, found);
                    check(found && mac == BOARD_MAC_RESET, "ARP during a dump");
                end
            endcase
            requests++;
        end
        host.quiet = 1'b0;
        wait (!dump_busy);
        #20000000.0;
        $display("  %0d requests during the dump, slowest one-word response %0.3f us after its request (bound %0.3f us)",
                 requests, worst_us, bound_us);
        check(requests >= 50, $sformatf("%0d requests during the dump", requests));
        check(late == 0, $sformatf("%0d one-word responses later than %0.3f us", late, bound_us));
        check_dump(32'h00C0_FFEE, 1'b1, 0);
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: eth_rx reset
    // ------------------------------------------------------------------------

    // The request goes out in the first cycle after a reset ends. An
    // unanswered one is repeated once more, so the case can go on.
    task automatic send_after_reset(input int sequence_number, input logic [7:0] command,
                                    input int count, input logic [31:0] address,
                                    input word_list words, input string what,
                                    output bit found);
        host.send_request(sequence_number, command, count, address, words);
        host.wait_response(sequence_number, RESPONSE_US, found);
        check(found, {what, ": sent in the first cycle after the reset and answered"});
        if (!found)
            exchange(sequence_number, command, count, address, words, found);
    endtask

    task automatic case_eth_rx_reset();
        bit found;
        int mark;
        int lost;
        int next;
        int sent;

        begin_case("eth_rx_reset");

        // Reset on the wire, held past the end of the frame
        mark = register_log.size();
        lost = fresh();
        host.send_request(lost, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0A01});
        sent = host.rx_queue.size();
        while (host.rx_queue.size() > sent - 30)
            @(posedge rgmii_rxc);
        eth_rx_rst = 1'b1;
        host.wait_sent();
        repeat (4) @(negedge rgmii_rxc);
        eth_rx_rst = 1'b0;
        send_after_reset(lost, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0A01},
                         "repeat of a request cut on the wire", found);
        expect_response(found, lost, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "repeat of a request cut on the wire");
        check(log_matches(register_log, mark, 1'b1, {1'b0, WEIGHT_LATENCY}, 4, 1,
                          {32'h0000_0A01}, 2'd0), "cut request executed once, on its repeat");

        // Short reset inside a frame that goes on
        mark = register_log.size();
        lost = fresh();
        host.send_request(lost, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0A03});
        sent = host.rx_queue.size();
        while (host.rx_queue.size() > sent - 40)
            @(posedge rgmii_rxc);
        eth_rx_rst = 1'b1;
        repeat (5) @(negedge rgmii_rxc);
        eth_rx_rst = 1'b0;
        host.wait_response(lost, SILENCE_US, found);
        check(!found && register_log.size() == mark, "rest of a cut frame dropped");
        next = fresh();
        exchange(next, READ_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, no_words, found);
        expect_response(found, next, READ_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "next request after the cut frame");
        expect_data({32'h0000_0A01}, "next request after the cut frame");

        // Reset while the bridge reads the frame from the FIFO: either the
        // request is lost, or executed and its repeat answered from the store
        mark = register_log.size();
        lost = fresh();
        host.send_request(lost, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0A04});
        @(posedge rx_frame_read);
        eth_rx_rst = 1'b1;
        repeat (6) @(negedge rgmii_rxc);
        eth_rx_rst = 1'b0;
        host.wait_response(lost, SILENCE_US, found);
        exchange(lost, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0A04}, found);
        expect_response(found, lost, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "repeat of the request read during the reset");
        check(register_log.size() == mark + 1 && weight_latency == 16'h0A04,
              "request read during the reset executed exactly once");
        host.clear_responses();
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: eth reset
    // ------------------------------------------------------------------------

    task automatic eth_reset_pulse();
        eth_excuse = 1'b1;
        eth_rst    = 1'b1;
        repeat (20) @(negedge eth_clk);
        eth_rst = 1'b0;
    endtask

    task automatic case_eth_reset();
        bit       found;
        bit       extra;
        int       mark;
        int       lost;
        word_list gains;

        begin_case("eth_reset");
        gains = expected_registers(GAIN, 64);

        // Reset while the response is written into its FIFO
        mark = register_log.size();
        lost = fresh();
        host.send_request(lost, READ_REGISTER, 64, {16'd0, GAIN}, no_words);
        @(posedge response_write);
        eth_reset_pulse();
        send_after_reset(lost, READ_REGISTER, 64, {16'd0, GAIN}, no_words,
                         "repeat of a request whose response was being written", found);
        expect_response(found, lost, READ_REGISTER, 64, 0, {16'd0, GAIN},
                        "repeat after the response was lost");
        expect_data(gains, "repeat after the response was lost");
        host.wait_response(lost, SILENCE_US, extra);
        check(!extra, "response written during the reset lost, one response in all");
        check(log_matches(register_log, mark, 1'b0, {1'b0, GAIN}, 4, 64, no_words, 2'd0),
              "executed once, the repeat answered from the store");
        eth_excuse = 1'b0;

        // Reset while the response is on the wire
        mark = register_log.size();
        lost = fresh();
        host.send_request(lost, READ_REGISTER, 64, {16'd0, GAIN}, no_words);
        host.wait_sent();
        @(posedge rgmii_tx_ctl);
        #2000000.0;
        eth_reset_pulse();
        send_after_reset(lost, READ_REGISTER, 64, {16'd0, GAIN}, no_words,
                         "repeat of a request whose response was on the wire", found);
        expect_response(found, lost, READ_REGISTER, 64, 0, {16'd0, GAIN},
                        "repeat after the response was cut");
        expect_data(gains, "repeat after the response was cut");
        host.wait_response(lost, SILENCE_US, extra);
        check(!extra && host.excused_frames > 0, "response cut on the wire not taken");
        check(log_matches(register_log, mark, 1'b0, {1'b0, GAIN}, 4, 64, no_words, 2'd0),
              "executed once, the repeat after the cut answered from the store");
        eth_excuse = 1'b0;
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: core reset
    // ------------------------------------------------------------------------

    task automatic core_reset_pulse();
        eth_excuse = 1'b1;
        core_rst   = 1'b1;
        repeat (10) @(negedge core_clk);
        core_rst = 1'b0;
    endtask

    task automatic case_core_reset();
        bit found;
        bit extra;
        int mark;
        int partial;
        int stored;
        int lost;

        begin_case("core_reset");

        // The store is cleared, so a repeat runs again
        mark   = register_log.size();
        stored = fresh();
        exchange(stored, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0C01}, found);
        expect_response(found, stored, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "write before the reset");
        core_reset_pulse();
        check(weight_latency == 16'h0000, "register file model back at its reset values");
        send_after_reset(stored, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0C01},
                         "repeat across the reset", found);
        expect_response(found, stored, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "repeat across the reset");
        check(register_log.size() == mark + 2 && weight_latency == 16'h0C01,
              "repeat across the reset executed again");
        eth_excuse = 1'b0;

        // Reset while a request executes
        mark = sdram_log.size();
        lost = fresh();
        host.send_request(lost, READ_SDRAM, 32, 32'h0001_0100, no_words);
        @(posedge host_valid);
        pulse_wait(40);
        core_reset_pulse();
        partial = sdram_log.size() - mark;
        send_after_reset(lost, READ_SDRAM, 32, 32'h0001_0100, no_words,
                         "repeat of a request cut by the reset", found);
        expect_response(found, lost, READ_SDRAM, 32, 0, 32'h0001_0100,
                        "repeat of a request cut by the reset");
        expect_data(expected_sdram(17'h10100, 32), "repeat of a request cut by the reset");
        host.wait_response(lost, SILENCE_US, extra);
        check(!extra, "request cut by the reset answered once, by its repeat");
        check(partial > 0 && partial < 32 && sdram_log.size() == mark + partial + 32,
              $sformatf("%0d words before the reset, then the whole repeat executed", partial));
        eth_excuse = 1'b0;
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Case: hold while a core reset waits
    // ------------------------------------------------------------------------

    // The register file holds the bridge from a CONTROL write of bit 15
    // until the core reset starts. A request that arrives meanwhile waits
    // in the receive FIFO and is lost in the reset, and its repeat is
    // executed. A hold that ends without a reset only delays the request.
    task automatic case_core_reset_hold();
        bit found;
        int mark;
        int held;
        int delayed;

        begin_case("core_reset_hold");

        // Held, then lost in the reset
        mark = register_log.size();
        held = fresh();
        @(negedge core_clk);
        bridge_hold = 1'b1;
        host.send_request(held, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0D02});
        host.wait_response(held, SILENCE_US, found);
        check(!found && register_log.size() == mark, "request not taken while held");
        // The hold ends one cycle before the reset, as the register file
        // drops it with the pulse that starts the reset
        @(negedge core_clk);
        bridge_hold = 1'b0;
        @(negedge core_clk);
        core_reset_pulse();
        check(register_log.size() == mark, "request held until the reset lost it");
        send_after_reset(held, WRITE_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, {32'h0000_0D02},
                         "repeat of the held request", found);
        expect_response(found, held, WRITE_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY},
                        "repeat of the held request");
        check(register_log.size() == mark + 1 && weight_latency == 16'h0D02,
              "repeat of the held request executed once");
        eth_excuse = 1'b0;

        // Held, then released without a reset
        mark    = register_log.size();
        delayed = fresh();
        @(negedge core_clk);
        bridge_hold = 1'b1;
        host.send_request(delayed, READ_REGISTER, 1, {16'd0, WEIGHT_LATENCY}, no_words);
        host.wait_response(delayed, SILENCE_US, found);
        check(!found && register_log.size() == mark, "read not taken while held");
        @(negedge core_clk);
        bridge_hold = 1'b0;
        host.wait_response(delayed, RESPONSE_US, found);
        expect_response(found, delayed, READ_REGISTER, 1, 0, {16'd0, WEIGHT_LATENCY}, "read after the hold");
        expect_data({32'h0000_0D02}, "read after the hold");
        check(register_log.size() == mark + 1, "read after the hold executed once");
        end_case();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic summary();
        foreach (case_summary[i])
            $display("  %0s", case_summary[i]);
        $display("%0d passed, %0d failed", passed, failed);
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", cases_dir))
            cases_dir = "tests/cases/host";
        host.next_sequence = 30000;

        #200000.0;
        @(negedge rgmii_rxc);
        eth_rx_rst = 1'b0;
        @(negedge eth_clk);
        eth_rst = 1'b0;
        @(negedge core_clk);
        core_rst = 1'b0;
        #2000000.0;
        eth_excuse = 1'b0;

        case_reference_frames();
        case_arp();
        case_register_single();
        case_register_block();
        case_sdram();
        case_refused_weight_set();
        case_refused_table_lock();
        case_register_status_one();
        case_sdram_status_one();
        case_malformed();
        case_dropped();
        case_accepted_edges();
        case_replay();
        case_addressing();
        case_outstanding();
        case_mdio();
        case_dump_interleave();
        case_eth_rx_reset();
        case_eth_reset();
        case_core_reset();
        case_core_reset_hold();

        summary();
        $finish;
    end

    initial begin
        #(WATCHDOG_US * 1.0e6);
        $display("FAIL %0s: time-out after %0.0f us", case_name, WATCHDOG_US);
        failed++;
        summary();
        $finish;
    end

endmodule
