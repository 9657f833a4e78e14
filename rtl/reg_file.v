// ============================================================================
// reg_file.v  Host register file with shadow and commit
// ============================================================================
`default_nettype none

module reg_file #(
    parameter BEAMS             = 72,
    parameter LENGTH_MIN        = 2963,
    parameter LENGTH_MAX        = 29630,
    parameter LENGTH_RESET      = 2963,
    parameter LOOP_ENABLE_RESET = 1,
    parameter DUMP_ENABLE_RESET = 1,
    parameter REFERENCE_X_RESET = 0,
    parameter REFERENCE_Y_RESET = 1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_valid,
    input  wire        reg_write,
    // Byte address bits 1:0 are ignored, so every access is to a whole word
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] reg_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] reg_write_data,
    output reg         reg_ready,
    output reg  [31:0] reg_read_data,
    output reg  [1:0]  reg_status,

    input  wire        config_apply,

    output reg         cfg_loop_enable,
    output reg         cfg_dump_enable,
    output wire [7:0]  cfg_domain_reset,
    output reg         core_reset_pulse,
    output reg         phy_reset_start,
    input  wire        phy_reset_active,
    input  wire        response_commit,
    input  wire        response_idle,
    output wire        bridge_hold,

    output reg  [31:0] cfg_length,
    output reg  [6:0]  cfg_reference_x,
    output reg  [6:0]  cfg_reference_y,
    output reg  [3:0]  cfg_solver_gain,
    output reg  [3:0]  cfg_table_shift,
    output reg         cfg_weight_set,
    output reg  [15:0] cfg_config_tag,
    output reg  [15:0] cfg_weight_latency,
    output reg         cfg_h_bank,
    output reg         cfg_solve_enable,

    // solver tables, held until done or the time-out
    output wire        table_lock,
    output reg         table_write,
    output wire        table_bank,
    output reg  [9:0]  table_index,
    output reg  [31:0] table_data,
    input  wire        table_done,
    output reg         gain_read,
    output reg  [9:0]  gain_index,
    input  wire [35:0] gain_data,
    input  wire        gain_done,

    output reg         mdio_start,
    output reg  [26:0] mdio_command,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_read_data,

    output wire [47:0] cfg_host_mac,
    output reg  [31:0] cfg_host_ip,
    output reg  [15:0] cfg_host_port,
    output wire [47:0] cfg_board_mac,
    output reg  [31:0] cfg_board_ip,
    output reg  [15:0] cfg_board_port,

    input  wire [2:0]  link_locked,
    input  wire [11:0] lane_locked,
    input  wire [2:0]  link_active,
    input  wire        grid_anchored,
    input  wire        dump_busy,
    input  wire        rx_activity,
    input  wire [31:0] last_integration,
    input  wire        settled,

    input  wire        event_good,
    input  wire        event_bad,
    input  wire        event_abandoned,
    input  wire        event_dump_cut,
    input  wire [2:0]  event_drop_crc,
    input  wire [2:0]  event_drop_other,
    input  wire [2:0]  event_overflow,
    input  wire        event_solved,
    input  wire        event_set_sent
);

    // ------------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------------
    localparam [13:0] WORD_BOARD_ID         = 14'h000;
    localparam [13:0] WORD_CONTROL          = 14'h001;
    localparam [13:0] WORD_COMMIT           = 14'h002;
    localparam [13:0] WORD_STATUS           = 14'h003;
    localparam [13:0] WORD_CONFIG_TAG       = 14'h004;
    localparam [13:0] WORD_LAST_INTEGRATION = 14'h005;
    localparam [13:0] WORD_LENGTH           = 14'h008;
    localparam [13:0] WORD_REFERENCE_BEAMS  = 14'h009;
    localparam [13:0] WORD_SOLVER_GAIN      = 14'h00A;
    localparam [13:0] WORD_WEIGHT_SET       = 14'h00B;
    localparam [13:0] WORD_LENGTH_ACTIVE    = 14'h00C;
    localparam [13:0] WORD_REFERENCE_ACTIVE = 14'h00D;
    localparam [13:0] WORD_WEIGHT_LATENCY   = 14'h00E;
    localparam [13:0] WORD_HOST_MAC_HIGH    = 14'h010;
    localparam [13:0] WORD_HOST_MAC_LOW     = 14'h011;
    localparam [13:0] WORD_HOST_IP          = 14'h012;
    localparam [13:0] WORD_HOST_PORT        = 14'h013;
    localparam [13:0] WORD_BOARD_MAC_HIGH   = 14'h014;
    localparam [13:0] WORD_BOARD_MAC_LOW    = 14'h015;
    localparam [13:0] WORD_BOARD_IP         = 14'h016;
    localparam [13:0] WORD_BOARD_PORT       = 14'h017;
    localparam [13:0] WORD_MDIO_COMMAND     = 14'h018;
    localparam [13:0] WORD_MDIO_STATUS      = 14'h019;
    localparam [13:0] WORD_COUNT_GOOD       = 14'h020;
    localparam [13:0] WORD_COUNT_BAD        = 14'h021;
    localparam [13:0] WORD_COUNT_ABANDONED  = 14'h022;
    localparam [13:0] WORD_COUNT_DUMP_CUT   = 14'h023;
    localparam [13:0] WORD_DROP_CRC         = 14'h024;
    localparam [13:0] WORD_DROP_OTHER       = 14'h028;
    localparam [13:0] WORD_OVERFLOW         = 14'h02C;
    localparam [13:0] WORD_LOCK_LOSS        = 14'h030;
    localparam [13:0] WORD_COUNT_SOLVED     = 14'h034;
    localparam [13:0] WORD_COUNT_SETS_SENT  = 14'h035;
    localparam [13:0] WORD_H_TABLE          = 14'h400;
    localparam        H_TABLE_WORDS         = 752;
    localparam [13:0] WORD_GAIN             = 14'h800;
    localparam        GAIN_WORDS            = 1504;
    localparam [5:0]  SOLVER_TIMEOUT        = 6'd32;

    localparam [31:0] BOARD_ID              = 32'h5343_0001;
    localparam [6:0]  BEAM_LAST             = BEAMS - 1;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    reg         solver_wait;
    reg  [5:0]  solver_cycles;

    // The request is registered before it is decoded, so the address decode
    // and the read multiplexer start from flops next to them.
    reg         request_taken;
    reg         read_pending;
    reg         request_write;
    reg  [13:0] word;
    reg  [31:0] request_data;

    wire        take         = reg_valid & ~reg_ready & ~solver_wait & ~request_taken &
                               ~read_pending;
    wire        access       = request_taken;
    wire        write_access = access & request_write;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            request_taken <= 1'b0;
            request_write <= 1'b0;
            word          <= 14'd0;
            request_data  <= 32'd0;
        end else begin
            request_taken <= take;
            if (take) begin
                request_write <= reg_write;
                word          <= reg_address[15:2];
                request_data  <= reg_write_data;
            end
        end
    end
    wire [9:0]  table_offset = word[9:0] - WORD_H_TABLE[9:0];
    wire        table_hit    = (word >= WORD_H_TABLE) &&
                               (word <  WORD_H_TABLE + H_TABLE_WORDS);
    wire [10:0] gain_offset  = word[10:0] - WORD_GAIN[10:0];
    wire        gain_hit     = (word >= WORD_GAIN) &&
                               (word <  WORD_GAIN + GAIN_WORDS);

    // Table writes while locked complete at once with status 2
    wire        table_access = write_access & table_hit & ~table_lock;
    wire        gain_access  = access & ~request_write & gain_hit;
    wire        refused      = write_access & table_hit & table_lock;

    function [31:0] clamp_length;
        input [31:0] value;
        begin
            if (value < LENGTH_MIN)
                clamp_length = LENGTH_MIN;
            else if (value > LENGTH_MAX)
                clamp_length = LENGTH_MAX;
            else
                clamp_length = value;
        end
    endfunction

    function [6:0] clamp_beam;
        input [6:0] value;
        begin
            clamp_beam = (value > BEAM_LAST) ? BEAM_LAST : value;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shadow registers and commit
    // ------------------------------------------------------------------------
    reg [31:0] shadow_length;
    reg [6:0]  shadow_reference_x;
    reg [6:0]  shadow_reference_y;
    reg [3:0]  shadow_solver_gain;
    reg [3:0]  shadow_table_shift;
    reg        shadow_weight_set;
    reg        commit_armed;

    assign table_lock = commit_armed | ~settled;
    assign table_bank = ~cfg_h_bank;

    // A commit armed in the same cycle as config_apply waits for the next
    // one, and the active copies take the shadows as they were before any
    // write in that cycle.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            shadow_length      <= LENGTH_RESET;
            shadow_reference_x <= REFERENCE_X_RESET;
            shadow_reference_y <= REFERENCE_Y_RESET;
            shadow_solver_gain <= 4'd3;
            shadow_table_shift <= 4'd0;
            shadow_weight_set  <= 1'b0;
            commit_armed       <= 1'b0;
            cfg_length         <= LENGTH_RESET;
            cfg_reference_x    <= REFERENCE_X_RESET;
            cfg_reference_y    <= REFERENCE_Y_RESET;
            cfg_solver_gain    <= 4'd3;
            cfg_table_shift    <= 4'd0;
            cfg_weight_set     <= 1'b0;
            cfg_config_tag     <= 16'd0;
            cfg_h_bank         <= 1'b0;
            cfg_solve_enable   <= 1'b0;
        end else begin
            if (config_apply && commit_armed) begin
                cfg_length      <= shadow_length;
                cfg_reference_x <= shadow_reference_x;
                cfg_reference_y <= shadow_reference_y;
                cfg_solver_gain <= shadow_solver_gain;
                cfg_table_shift <= shadow_table_shift;
                cfg_weight_set  <= shadow_weight_set;
                // Tag 0 belongs to the reset configuration only
                cfg_config_tag  <= cfg_config_tag == 16'hFFFF ? 16'd1 :
                                   cfg_config_tag + 16'd1;
                cfg_h_bank      <= ~cfg_h_bank;
                cfg_solve_enable <= 1'b1;
            end

            if (write_access && word == WORD_COMMIT && request_data[0])
                commit_armed <= 1'b1;
            else if (config_apply)
                commit_armed <= 1'b0;

            if (write_access) begin
                case (word)
                    WORD_LENGTH:
                        shadow_length <= clamp_length(request_data);
                    WORD_REFERENCE_BEAMS: begin
                        shadow_reference_x <= clamp_beam(request_data[6:0]);
                        shadow_reference_y <= clamp_beam(request_data[14:8]);
                    end
                    WORD_SOLVER_GAIN: begin
                        shadow_solver_gain <= request_data[3:0];
                        shadow_table_shift <= request_data[11:8];
                    end
                    WORD_WEIGHT_SET:
                        shadow_weight_set <= request_data[0];
                    default: ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reference reciprocal writes and gain reads in the solver domain
    // ------------------------------------------------------------------------
    // The request is a one-cycle pulse and the access waits for the done
    // pulse. A solver domain in reset never answers, so the access ends
    // with status 1 after the time-out.
    reg        table_pending;
    reg        gain_pending;
    reg        gain_imaginary;

    wire solver_answer  = (table_pending & table_done) | (gain_pending & gain_done);
    wire solver_timeout = solver_cycles == SOLVER_TIMEOUT;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            solver_wait    <= 1'b0;
            solver_cycles  <= 6'd0;
            table_write    <= 1'b0;
            table_pending  <= 1'b0;
            table_index    <= 10'd0;
            table_data     <= 32'd0;
            gain_read      <= 1'b0;
            gain_pending   <= 1'b0;
            gain_index     <= 10'd0;
            gain_imaginary <= 1'b0;
        end else begin
            table_write <= table_access;
            gain_read   <= gain_access;

            if (table_access) begin
                solver_wait   <= 1'b1;
                solver_cycles <= 6'd0;
                table_pending <= 1'b1;
                table_index   <= table_offset;
                table_data    <= request_data;
            end else if (gain_access) begin
                solver_wait    <= 1'b1;
                solver_cycles  <= 6'd0;
                gain_pending   <= 1'b1;
                gain_index     <= gain_offset[10:1];
                gain_imaginary <= gain_offset[0];
            end else if (solver_wait) begin
                solver_cycles <= solver_cycles + 6'd1;
                if (solver_answer || solver_timeout) begin
                    solver_wait   <= 1'b0;
                    table_pending <= 1'b0;
                    gain_pending  <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // PHY management
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mdio_start   <= 1'b0;
            mdio_command <= 27'd0;
        end else begin
            mdio_start <= write_access && word == WORD_MDIO_COMMAND && !mdio_busy;
            if (write_access && word == WORD_MDIO_COMMAND && !mdio_busy)
                mdio_command <= request_data[26:0];
        end
    end

    // ------------------------------------------------------------------------
    // Control and network registers
    // ------------------------------------------------------------------------
    reg [5:0]  held_reset;
    reg [9:0]  eth_rx_reset_count;
    reg [9:0]  eth_tx_reset_count;
    reg [15:0] host_mac_high;
    reg [31:0] host_mac_low;
    reg [15:0] board_mac_high;
    reg [31:0] board_mac_low;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cfg_loop_enable    <= LOOP_ENABLE_RESET;
            cfg_dump_enable    <= DUMP_ENABLE_RESET;
            held_reset         <= 6'd0;
            cfg_weight_latency <= 16'd0;
            host_mac_high      <= 16'h0200;
            host_mac_low       <= 32'h0000_0001;
            cfg_host_ip        <= 32'h0A00_0001;
            cfg_host_port      <= 16'd16384;
            board_mac_high     <= 16'h0200;
            board_mac_low      <= 32'h0000_0002;
            cfg_board_ip       <= 32'h0A00_0002;
            cfg_board_port     <= 16'd16385;
        end else begin
            if (write_access) begin
                case (word)
                    WORD_CONTROL: begin
                        cfg_loop_enable  <= request_data[0];
                        cfg_dump_enable  <= request_data[1];
                        held_reset       <= {request_data[14], request_data[12:8]};
                    end
                    WORD_WEIGHT_LATENCY: cfg_weight_latency <= request_data[15:0];
                    WORD_HOST_MAC_HIGH:  host_mac_high      <= request_data[15:0];
                    WORD_HOST_MAC_LOW:   host_mac_low       <= request_data;
                    WORD_HOST_IP:        cfg_host_ip        <= request_data;
                    WORD_HOST_PORT:      cfg_host_port      <= request_data[15:0];
                    WORD_BOARD_MAC_HIGH: board_mac_high     <= request_data[15:0];
                    WORD_BOARD_MAC_LOW:  board_mac_low      <= request_data;
                    WORD_BOARD_IP:       cfg_board_ip       <= request_data;
                    WORD_BOARD_PORT:     cfg_board_port     <= request_data[15:0];
                    default: ;
                endcase
            end
        end
    end

    // The Ethernet resets end by themselves after 1,023 cycles, because the
    // host writes CONTROL through the Ethernet port and could not end them.
    // The start and the outputs are registered, so the counters can sit
    // away from both the decode and the reset synchronizers.
    reg eth_rx_start;
    reg eth_tx_start;
    reg eth_rx_reset;
    reg eth_tx_reset;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            eth_rx_start       <= 1'b0;
            eth_tx_start       <= 1'b0;
            eth_rx_reset_count <= 10'd0;
            eth_tx_reset_count <= 10'd0;
            eth_rx_reset       <= 1'b0;
            eth_tx_reset       <= 1'b0;
        end else begin
            eth_rx_start <= write_access && word == WORD_CONTROL && request_data[13];
            eth_tx_start <= write_access && word == WORD_CONTROL && request_data[17];

            if (eth_rx_start)
                eth_rx_reset_count <= 10'd1;
            else if (eth_rx_reset_count != 10'd0)
                eth_rx_reset_count <= eth_rx_reset_count + 10'd1;
            if (eth_tx_start)
                eth_tx_reset_count <= 10'd1;
            else if (eth_tx_reset_count != 10'd0)
                eth_tx_reset_count <= eth_tx_reset_count + 10'd1;

            eth_rx_reset <= eth_rx_start || (eth_rx_reset_count != 10'd0 &&
                                             eth_rx_reset_count != 10'd1023);
            eth_tx_reset <= eth_tx_start || (eth_tx_reset_count != 10'd0 &&
                                             eth_tx_reset_count != 10'd1023);
        end
    end

    assign cfg_domain_reset = {eth_tx_reset, held_reset[5], eth_rx_reset, held_reset[4:0]};

    // ------------------------------------------------------------------------
    // Core and PHY resets after the response
    // ------------------------------------------------------------------------
    // Both resets cut the path of the write's own response, so they start
    // once the bridge has committed it, the response FIFO has stayed empty
    // for RESPONSE_TAIL cycles and the MAC has finished the frame. A
    // response that never leaves, as with the eth domain in reset, is given
    // up RESET_WAIT cycles after the write.
    localparam [8:0]  RESPONSE_TAIL = 9'd256;
    localparam [14:0] RESET_WAIT    = 15'd16384;

    reg        core_reset_due;
    reg        phy_reset_due;
    reg        response_seen;
    reg        response_gone;
    reg [8:0]  response_tail;
    reg [14:0] reset_wait;

    // The request is registered first, because the sequencer sits beside
    // the response FIFO, away from the decode
    reg  reset_request;
    reg  request_core;
    reg  request_phy;

    wire reset_fire = (core_reset_due || phy_reset_due) && !reset_request &&
                      (response_tail == RESPONSE_TAIL || reset_wait == RESET_WAIT);

    assign bridge_hold = core_reset_due;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reset_request <= 1'b0;
            request_core  <= 1'b0;
            request_phy   <= 1'b0;
        end else begin
            reset_request <= write_access && word == WORD_CONTROL &&
                             (request_data[15] || request_data[16]);
            request_core  <= request_data[15];
            request_phy   <= request_data[16];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            core_reset_due   <= 1'b0;
            phy_reset_due    <= 1'b0;
            response_seen    <= 1'b0;
            response_gone    <= 1'b0;
            response_tail    <= 9'd0;
            reset_wait       <= 15'd0;
            core_reset_pulse <= 1'b0;
            phy_reset_start  <= 1'b0;
        end else begin
            core_reset_pulse <= reset_fire && core_reset_due;
            phy_reset_start  <= reset_fire && phy_reset_due;
            response_gone    <= response_idle;

            if (reset_request) begin
                core_reset_due <= core_reset_due | request_core;
                phy_reset_due  <= phy_reset_due | request_phy;
                response_seen  <= 1'b0;
                response_tail  <= 9'd0;
                reset_wait     <= 15'd0;
            end else if (reset_fire) begin
                core_reset_due <= 1'b0;
                phy_reset_due  <= 1'b0;
            end else if (core_reset_due || phy_reset_due) begin
                reset_wait <= reset_wait + 15'd1;
                if (response_commit)
                    response_seen <= 1'b1;
                // The free count lags the commit, so the tail counts only
                // empty cycles in a row
                if (!response_seen || !response_gone)
                    response_tail <= 9'd0;
                else if (response_tail != RESPONSE_TAIL)
                    response_tail <= response_tail + 9'd1;
            end
        end
    end

    assign cfg_host_mac  = {host_mac_high, host_mac_low};
    assign cfg_board_mac = {board_mac_high, board_mac_low};

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    // Order: good, bad, abandoned, dump cut, then beam, A, B for drop CRC,
    // drop other, overflow and lock loss.
    localparam COUNTERS = 18;

    reg  [2:0]            link_locked_last;
    wire [2:0]            lock_loss = link_locked_last & ~link_locked;
    wire [COUNTERS-1:0]   counter_event = {event_set_sent, event_solved,
                                           lock_loss, event_overflow,
                                           event_drop_other, event_drop_crc,
                                           event_dump_cut, event_abandoned,
                                           event_bad, event_good};
    reg  [32*COUNTERS-1:0] counter;

    always @(posedge clk or posedge rst) begin
        if (rst)
            link_locked_last <= 3'b000;
        else
            link_locked_last <= link_locked;
    end

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : event_counter
            always @(posedge clk or posedge rst) begin
                if (rst)
                    counter[32*index +: 32] <= 32'd0;
                else if (counter_event[index])
                    counter[32*index +: 32] <= counter[32*index +: 32] + 32'd1;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data and handshake
    // ------------------------------------------------------------------------
    wire [31:0] status = {9'd0, settled, link_active, rx_activity, dump_busy,
                          grid_anchored, 1'b0, lane_locked, link_locked};

    // Read data in two steps: each group of 16 words is selected in the
    // access cycle and registered, and the group in the cycle after. A
    // single multiplexer over every register missed the core clock in
    // place and route.
    function [31:0] register_value;
        input [13:0] address;
        reg   [31:0] read_value;
        begin
        case (address)
            WORD_BOARD_ID:         read_value = BOARD_ID;
            WORD_CONTROL:          read_value = {14'd0, cfg_domain_reset[7],
                                                 phy_reset_due | phy_reset_active, 1'b0,
                                                 cfg_domain_reset[6:0],
                                                 6'd0, cfg_dump_enable,
                                                 cfg_loop_enable};
            WORD_COMMIT:           read_value = {31'd0, commit_armed};
            WORD_STATUS:           read_value = status;
            WORD_CONFIG_TAG:       read_value = {16'd0, cfg_config_tag};
            WORD_LAST_INTEGRATION: read_value = last_integration;
            WORD_LENGTH:           read_value = shadow_length;
            WORD_REFERENCE_BEAMS:  read_value = {17'd0, shadow_reference_y,
                                                 1'b0, shadow_reference_x};
            WORD_SOLVER_GAIN:      read_value = {20'd0, shadow_table_shift,
                                                 4'd0, shadow_solver_gain};
            WORD_WEIGHT_SET:       read_value = {31'd0, shadow_weight_set};
            WORD_LENGTH_ACTIVE:    read_value = cfg_length;
            WORD_REFERENCE_ACTIVE: read_value = {17'd0, cfg_reference_y,
                                                 1'b0, cfg_reference_x};
            WORD_WEIGHT_LATENCY:   read_value = {16'd0, cfg_weight_latency};
            WORD_HOST_MAC_HIGH:    read_value = {16'd0, host_mac_high};
            WORD_HOST_MAC_LOW:     read_value = host_mac_low;
            WORD_HOST_IP:          read_value = cfg_host_ip;
            WORD_HOST_PORT:        read_value = {16'd0, cfg_host_port};
            WORD_BOARD_MAC_HIGH:   read_value = {16'd0, board_mac_high};
            WORD_BOARD_MAC_LOW:    read_value = board_mac_low;
            WORD_BOARD_IP:         read_value = cfg_board_ip;
            WORD_BOARD_PORT:       read_value = {16'd0, cfg_board_port};
            WORD_COUNT_GOOD:       read_value = counter[32*0  +: 32];
            WORD_COUNT_BAD:        read_value = counter[32*1  +: 32];
            WORD_COUNT_ABANDONED:  read_value = counter[32*2  +: 32];
            WORD_COUNT_DUMP_CUT:   read_value = counter[32*3  +: 32];
            WORD_DROP_CRC:         read_value = counter[32*4  +: 32];
            WORD_DROP_CRC + 1:     read_value = counter[32*5  +: 32];
            WORD_DROP_CRC + 2:     read_value = counter[32*6  +: 32];
            WORD_DROP_OTHER:       read_value = counter[32*7  +: 32];
            WORD_DROP_OTHER + 1:   read_value = counter[32*8  +: 32];
            WORD_DROP_OTHER + 2:   read_value = counter[32*9  +: 32];
            WORD_OVERFLOW:         read_value = counter[32*10 +: 32];
            WORD_OVERFLOW + 1:     read_value = counter[32*11 +: 32];
            WORD_OVERFLOW + 2:     read_value = counter[32*12 +: 32];
            WORD_LOCK_LOSS:        read_value = counter[32*13 +: 32];
            WORD_LOCK_LOSS + 1:    read_value = counter[32*14 +: 32];
            WORD_LOCK_LOSS + 2:    read_value = counter[32*15 +: 32];
            WORD_COUNT_SOLVED:     read_value = counter[32*16 +: 32];
            WORD_COUNT_SETS_SENT:  read_value = counter[32*17 +: 32];
            WORD_MDIO_COMMAND:     read_value = {5'd0, mdio_command};
            WORD_MDIO_STATUS:      read_value = {15'd0, mdio_busy, mdio_read_data};
            default:               read_value = 32'd0;
        endcase
        register_value = read_value;
        end
    endfunction

    reg  [31:0] group_value [0:3];
    reg  [3:0]  group_hit;
    reg  [1:0]  read_status;
    reg  [31:0] group_data;

    integer group;

    always @(*) begin
        group_data = 32'd0;
        for (group = 0; group < 4; group = group + 1)
            if (group_hit[group])
                group_data = group_data | group_value[group];
    end

    // Gain reads return the part sign-extended from 18 bits
    wire [17:0] gain_part = gain_imaginary ? gain_data[17:0] : gain_data[35:18];
    wire        solver_end = solver_wait & (solver_answer | solver_timeout);

    wire register_access = access & ~table_access & ~gain_access;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_pending   <= 1'b0;
            read_status    <= 2'd0;
            group_hit      <= 4'd0;
            group_value[0] <= 32'd0;
            group_value[1] <= 32'd0;
            group_value[2] <= 32'd0;
            group_value[3] <= 32'd0;
        end else begin
            read_pending <= register_access;
            if (register_access) begin
                read_status    <= refused ? 2'd2 : 2'd0;
                group_hit      <= (word[13:6] == 8'd0) ? (4'd1 << word[5:4]) : 4'd0;
                group_value[0] <= register_value({8'd0, 2'd0, word[3:0]});
                group_value[1] <= register_value({8'd0, 2'd1, word[3:0]});
                group_value[2] <= register_value({8'd0, 2'd2, word[3:0]});
                group_value[3] <= register_value({8'd0, 2'd3, word[3:0]});
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_ready     <= 1'b0;
            reg_read_data <= 32'd0;
            reg_status    <= 2'd0;
        end else begin
            reg_ready <= read_pending | solver_end;
            if (read_pending) begin
                // request_write is held, because no request is taken while
                // a read is pending
                reg_read_data <= request_write ? 32'd0 : group_data;
                reg_status    <= read_status;
            end else if (solver_end) begin
                reg_read_data <= (gain_pending & gain_done) ?
                                 {{14{gain_part[17]}}, gain_part} : 32'd0;
                reg_status    <= solver_answer ? 2'd0 : 2'd1;
            end
        end
    end


endmodule

`default_nettype wire
