// ============================================================================
// reg_bridge.v  UDP register and SDRAM bridge with ARP responder
// ============================================================================
`default_nettype none

module reg_bridge (
    input  wire        clk,
    input  wire        rst,

    input  wire        rx_frame_ready,
    output wire        rx_frame_read,
    input  wire [31:0] rx_frame_data,
    output reg         rx_frame_done,
    input  wire        rx_frame_reset,
    input  wire        hold,

    input  wire [47:0] cfg_board_mac,
    input  wire [31:0] cfg_board_ip,
    input  wire [15:0] cfg_board_port,

    output reg         reg_valid,
    output reg         reg_write,
    output reg  [15:0] reg_address,
    output reg  [31:0] reg_write_data,
    input  wire        reg_ready,
    input  wire [31:0] reg_read_data,
    input  wire [1:0]  reg_status,

    output reg         host_valid,
    output reg         host_write,
    output reg  [16:0] host_address,
    output reg  [31:0] host_write_data,
    input  wire        host_done,
    input  wire        host_status,
    input  wire [31:0] host_read_data,

    input  wire        table_lock,
    input  wire        cfg_weight_set,

    input  wire        response_ready,
    input  wire [6:0]  response_free,
    output reg         response_write,
    output reg  [5:0]  response_offset,
    output reg  [68:0] response_data,
    output reg         response_commit,
    output reg  [6:0]  response_length
);

    localparam [15:0] MAGIC         = 16'h5342;
    localparam [8:0]  HEADER_WORDS  = 9'd14;
    localparam [7:0]  ARP_LAST      = 8'd29;

    localparam [2:0] ACT_DROP      = 3'd0;
    localparam [2:0] ACT_ARP       = 3'd1;
    localparam [2:0] ACT_MALFORMED = 3'd2;
    localparam [2:0] ACT_REPLAY    = 3'd3;
    localparam [2:0] ACT_EXECUTE   = 3'd4;

    localparam [3:0] S_IDLE   = 4'd0;
    localparam [3:0] S_LENGTH = 4'd1;
    localparam [3:0] S_HEADER = 4'd2;
    localparam [3:0] S_CHECK  = 4'd3;
    localparam [3:0] S_DECIDE = 4'd4;
    localparam [3:0] S_BODY   = 4'd5;
    localparam [3:0] S_FINISH = 4'd6;
    localparam [3:0] S_FETCH  = 4'd7;
    localparam [3:0] S_ACCESS = 4'd8;
    localparam [3:0] S_WAIT   = 4'd9;
    localparam [3:0] S_STORE  = 4'd10;
    localparam [3:0] S_SUM    = 4'd11;
    localparam [3:0] S_SPACE  = 4'd12;
    localparam [3:0] S_BUILD  = 4'd13;
    localparam [3:0] S_NEXT   = 4'd14;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [3:0]  state;
    reg  [2:0]  action;

    reg  [8:0]  issue_index;
    reg  [8:0]  issue_left;
    reg         issue_more;
    reg  [8:0]  header_limit;
    reg         fetched;
    reg  [8:0]  fetched_index;
    reg         word_valid;
    reg  [14:2] word_select;
    integer     select_bit;
    reg  [31:0] rx_word;
    reg  [8:0]  frame_words;
    reg         frame_short;

    reg  [47:0] local_mac;
    reg  [31:0] local_ip;
    reg  [15:0] local_port;
    reg  [47:0] peer_mac;
    reg  [31:0] peer_ip;
    reg  [15:0] peer_port;

    reg         is_arp;
    reg         is_ipv4;
    reg         version_ok;
    reg         fragment_ok;
    reg         protocol_ok;
    reg         target_high_ok;
    reg         target_ok;
    reg         port_ok;
    reg         arp_ok;
    reg         arp_request;
    reg  [16:0] pair_sum;
    reg  [19:0] header_sum;
    reg  [16:0] header_fold;
    reg  [15:0] ip_total;
    reg  [16:0] ip_payload;
    reg  [11:0] frame_limit;
    reg  [15:0] udp_length;
    reg         lengths_ok;

    reg         magic_ok;
    reg         status_ok;
    reg  [15:0] request_sequence;
    reg  [7:0]  request_command;
    reg         command_ok;
    reg         command_register;
    reg         command_write;
    reg         command_read;
    reg         command_sdram_write;
    reg  [7:0]  request_count;
    reg  [31:0] request_address;
    reg  [15:0] carry;
    reg  [7:0]  count_last;
    reg  [10:0] write_bytes;
    reg         count_ok;
    reg         write_length_ok;
    reg         register_overflow;
    reg         sdram_overflow;

    reg         stored_valid;
    reg  [15:0] stored_sequence;
    reg  [2:0]  stored_command;
    reg  [6:0]  stored_count;
    reg  [1:0]  stored_status;
    reg  [31:0] stored_address;

    reg         copy_enable;
    reg  [6:0]  copy_index;
    reg  [6:0]  exec_index;
    reg  [16:0] access_address;
    reg  [1:0]  result_status;
    reg  [1:0]  access_status;
    reg  [31:0] access_data;

    reg         arp_mode;
    reg         use_request;
    reg  [15:0] reply_sequence;
    reg  [7:0]  reply_command;
    reg  [7:0]  reply_count;
    reg  [1:0]  reply_status;
    reg  [31:0] reply_address;
    reg  [6:0]  reply_words;
    reg  [15:0] reply_ip_total;
    reg  [15:0] reply_udp_length;
    reg  [7:0]  data_last;
    reg  [7:0]  halfword_last;
    reg  [6:0]  reply_fifo_words;
    reg  [3:0]  sum_step;
    reg  [15:0] sum_term_q;
    reg  [19:0] reply_sum;
    reg         space_ok;
    reg  [7:0]  halfword_index;
    reg         header_phase;
    reg         data_phase;
    reg  [15:0] group_value [0:3];
    reg  [7:0]  select_index;
    reg         select_valid;
    reg         select_final;
    reg         select_header;
    reg         select_data;
    reg  [15:0] halfword_q;
    reg  [7:0]  build_index;
    reg         build_valid;
    reg         build_final;
    reg  [47:0] assembly;

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    wire stored_read = (stored_command == 3'd1) || (stored_command == 3'd3);

    // ------------------------------------------------------------------------
    // Receive FIFO reads
    // ------------------------------------------------------------------------

    wire reading = (state == S_HEADER) || (state == S_BODY);
    wire drained = !issue_more && !fetched && !word_valid;

    // No request is taken while a core reset waits for its response
    assign rx_frame_read = !rx_frame_reset &&
                           (((state == S_IDLE) && rx_frame_ready && !hold) ||
                            (reading && issue_more));

    wire        header_word = word_valid && (state == S_HEADER);
    wire [16:0] word_high   = {1'b0, rx_word[31:16]};
    wire [16:0] word_low    = {1'b0, rx_word[15:0]};

    // ------------------------------------------------------------------------
    // Response store
    // ------------------------------------------------------------------------

    // Holds the write data of a write request while it executes, and the
    // read data of the last executed read, which a replay sends again.
    // While a response is built, a word is read three cycles ahead of its
    // halfwords and registered once more, because the EBR output is slow.
    // A read of the word being written is never used, so no bypass logic
    // is wanted.
    (* no_rw_check *)
    reg  [31:0] payload [0:63];
    reg  [31:0] payload_q;
    reg  [31:0] payload_word;

    wire        word_finished   = (reg_valid && reg_ready) || (host_valid && host_done);
    wire        copy_word       = (state == S_BODY) && copy_enable && word_valid &&
                                  (copy_index != request_count[6:0]);
    wire        store_word      = (state == S_NEXT) && (access_status == 2'd0) && command_read;
    wire [5:0]  build_word      = halfword_index[6:1] - 6'd13;
    wire [5:0]  payload_address = copy_word  ? copy_index[5:0] : exec_index[5:0];
    wire [6:0]  fifo_words      = {1'b0, reply_words[6:1]} + {6'd0, reply_words[0]} + 7'd7;
    wire [5:0]  payload_read    = (state == S_BUILD || state == S_SPACE) ?
                                  build_word : exec_index[5:0];

    always @(posedge clk) begin
        if (copy_word || store_word)
            payload[payload_address] <= copy_word ? {carry, rx_word[31:16]} : access_data;
        payload_q    <= payload[payload_read];
        payload_word <= payload_q;
    end

    // ------------------------------------------------------------------------
    // Request checks
    // ------------------------------------------------------------------------

    // The folded header sum plus its carry is 0xFFFF exactly when the fold
    // is 0x0FFFF or 0x1FFFE. Comparing with both keeps the end-around add
    // off the path into the request decision.
    wire        header_ok    = header_fold == 17'h0FFFF || header_fold == 17'h1FFFE;
    wire        udp_usable   = is_ipv4 && version_ok && fragment_ok && protocol_ok &&
                               header_ok && target_ok && port_ok &&
                               lengths_ok;
    wire        arp_usable   = is_arp && arp_ok && arp_request && target_ok;
    wire        range_ok     = command_register ?
                               (request_address[31:16] == 16'd0) && !register_overflow :
                               (request_address[31:17] == 15'd0) && !sdram_overflow;
    wire        well_formed  = magic_ok && status_ok && command_ok && count_ok && range_ok &&
                               (!command_write || write_length_ok);
    wire        repeated     = stored_valid && (request_sequence == stored_sequence);

    // Last word address of the request. Only the carry out of the register
    // or SDRAM space is used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [14:0] register_end = {1'b0, request_address[15:2]} + {7'd0, count_last};
    wire [17:0] sdram_end    = {1'b0, request_address[16:0]} + {10'd0, count_last};
    /* verilator lint_on UNUSEDSIGNAL */

    // SDRAM writes go to the shadow base set only
    wire        sdram_refused = command_sdram_write &&
                                (table_lock || (access_address[16] == cfg_weight_set));

    // ------------------------------------------------------------------------
    // Response frame
    // ------------------------------------------------------------------------

    reg [15:0] sum_term;

    always @(*) begin
        case (sum_step)
            4'd2:    sum_term = 16'hC511;
            4'd3:    sum_term = reply_ip_total;
            4'd4:    sum_term = local_ip[31:16];
            4'd5:    sum_term = local_ip[15:0];
            4'd6:    sum_term = peer_ip[31:16];
            4'd7:    sum_term = peer_ip[15:0];
            default: sum_term = 16'd0;
        endcase
    end

    // Halfword sequence of an ARP reply (first column) or a UDP response,
    // both padded with zeros to the 60-byte minimum frame. The 27 header
    // halfwords are selected in two registered steps, eight at a time and
    // then one of the four groups.
    reg [15:0] group_next [0:3];

    always @(*) begin
        case (halfword_index[2:0])
            3'd0:    group_next[0] = peer_mac[47:32];
            3'd1:    group_next[0] = peer_mac[31:16];
            3'd2:    group_next[0] = peer_mac[15:0];
            3'd3:    group_next[0] = local_mac[47:32];
            3'd4:    group_next[0] = local_mac[31:16];
            3'd5:    group_next[0] = local_mac[15:0];
            3'd6:    group_next[0] = arp_mode ? 16'h0806 : 16'h0800;
            default: group_next[0] = arp_mode ? 16'h0001 : 16'h4500;
        endcase

        case (halfword_index[2:0])
            3'd0:    group_next[1] = arp_mode ? 16'h0800         : reply_ip_total;
            3'd1:    group_next[1] = arp_mode ? 16'h0604         : 16'h0000;
            3'd2:    group_next[1] = arp_mode ? 16'h0002         : 16'h4000;
            3'd3:    group_next[1] = arp_mode ? local_mac[47:32] : 16'h4011;
            3'd4:    group_next[1] = arp_mode ? local_mac[31:16] : ~reply_sum[15:0];
            3'd5:    group_next[1] = arp_mode ? local_mac[15:0]  : local_ip[31:16];
            3'd6:    group_next[1] = arp_mode ? local_ip[31:16]  : local_ip[15:0];
            default: group_next[1] = arp_mode ? local_ip[15:0]   : peer_ip[31:16];
        endcase

        case (halfword_index[2:0])
            3'd0:    group_next[2] = arp_mode ? peer_mac[47:32]  : peer_ip[15:0];
            3'd1:    group_next[2] = arp_mode ? peer_mac[31:16]  : local_port;
            3'd2:    group_next[2] = arp_mode ? peer_mac[15:0]   : peer_port;
            3'd3:    group_next[2] = arp_mode ? peer_ip[31:16]   : reply_udp_length;
            3'd4:    group_next[2] = arp_mode ? peer_ip[15:0]    : 16'h0000;
            3'd5:    group_next[2] = arp_mode ? 16'h0000         : MAGIC;
            3'd6:    group_next[2] = arp_mode ? 16'h0000         : reply_sequence;
            default: group_next[2] = arp_mode ? 16'h0000         : {reply_command, reply_count};
        endcase

        case (halfword_index[1:0])
            2'd0:    group_next[3] = arp_mode ? 16'h0000 : {6'd0, reply_status, 8'd0};
            2'd1:    group_next[3] = arp_mode ? 16'h0000 : reply_address[31:16];
            default: group_next[3] = arp_mode ? 16'h0000 : reply_address[15:0];
        endcase
    end

    wire [15:0] halfword = select_header ? group_value[select_index[4:3]] :
                           select_data   ? (select_index[0] ? payload_word[31:16] :
                                                              payload_word[15:0]) :
                                           16'd0;

    // The halfword is registered, and a word is written after every fourth
    // halfword and after the last one, left-aligned with its byte count.
    wire        halfword_final = halfword_index == halfword_last;
    wire        word_ready     = (build_index[1:0] == 2'd3) || build_final;
    wire [3:0]  word_bytes     = {1'b0, build_index[1:0], 1'b0} + 4'd2;
    reg  [63:0] word_value;

    always @(*) begin
        case (build_index[1:0])
            2'd0:    word_value = {halfword_q, 48'd0};
            2'd1:    word_value = {assembly[15:0], halfword_q, 32'd0};
            2'd2:    word_value = {assembly[31:0], halfword_q, 16'd0};
            default: word_value = {assembly, halfword_q};
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state               <= S_IDLE;
            action              <= ACT_DROP;
            issue_index         <= 9'd0;
            issue_left          <= 9'd0;
            issue_more          <= 1'b0;
            header_limit        <= 9'd0;
            fetched             <= 1'b0;
            fetched_index       <= 9'd0;
            word_valid          <= 1'b0;
            word_select         <= 13'd0;
            rx_word             <= 32'd0;
            frame_words         <= 9'd0;
            frame_short         <= 1'b0;
            local_mac           <= 48'd0;
            local_ip            <= 32'd0;
            local_port          <= 16'd0;
            peer_mac            <= 48'd0;
            peer_ip             <= 32'd0;
            peer_port           <= 16'd0;
            is_arp              <= 1'b0;
            is_ipv4             <= 1'b0;
            version_ok          <= 1'b0;
            fragment_ok         <= 1'b0;
            protocol_ok         <= 1'b0;
            target_high_ok      <= 1'b0;
            target_ok           <= 1'b0;
            port_ok             <= 1'b0;
            arp_ok              <= 1'b0;
            arp_request         <= 1'b0;
            pair_sum            <= 17'd0;
            header_sum          <= 20'd0;
            header_fold         <= 17'd0;
            ip_total            <= 16'd0;
            udp_length          <= 16'd0;
            ip_payload          <= 17'd0;
            frame_limit         <= 12'd0;
            lengths_ok          <= 1'b0;
            magic_ok            <= 1'b0;
            status_ok           <= 1'b0;
            request_sequence    <= 16'd0;
            request_command     <= 8'd0;
            command_ok          <= 1'b0;
            command_register    <= 1'b0;
            command_write       <= 1'b0;
            command_read        <= 1'b0;
            command_sdram_write <= 1'b0;
            request_count       <= 8'd0;
            request_address     <= 32'd0;
            carry               <= 16'd0;
            count_last          <= 8'd0;
            write_bytes         <= 11'd0;
            count_ok            <= 1'b0;
            write_length_ok     <= 1'b0;
            register_overflow   <= 1'b0;
            sdram_overflow      <= 1'b0;
            stored_valid        <= 1'b0;
            stored_sequence     <= 16'd0;
            stored_command      <= 3'd0;
            stored_count        <= 7'd0;
            stored_status       <= 2'd0;
            stored_address      <= 32'd0;
            copy_enable         <= 1'b0;
            copy_index          <= 7'd0;
            exec_index          <= 7'd0;
            access_address      <= 17'd0;
            result_status       <= 2'd0;
            access_status       <= 2'd0;
            access_data         <= 32'd0;
            arp_mode            <= 1'b0;
            use_request         <= 1'b0;
            reply_sequence      <= 16'd0;
            reply_command       <= 8'd0;
            reply_count         <= 8'd0;
            reply_status        <= 2'd0;
            reply_address       <= 32'd0;
            reply_words         <= 7'd0;
            reply_ip_total      <= 16'd0;
            reply_udp_length    <= 16'd0;
            data_last           <= 8'd0;
            halfword_last       <= 8'd0;
            reply_fifo_words    <= 7'd0;
            sum_step            <= 4'd0;
            sum_term_q          <= 16'd0;
            reply_sum           <= 20'd0;
            space_ok            <= 1'b0;
            halfword_index      <= 8'd0;
            header_phase        <= 1'b1;
            data_phase          <= 1'b0;
            group_value[0]      <= 16'd0;
            group_value[1]      <= 16'd0;
            group_value[2]      <= 16'd0;
            group_value[3]      <= 16'd0;
            select_index        <= 8'd0;
            select_valid        <= 1'b0;
            select_final        <= 1'b0;
            select_header       <= 1'b0;
            select_data         <= 1'b0;
            halfword_q          <= 16'd0;
            build_index         <= 8'd0;
            build_valid         <= 1'b0;
            build_final         <= 1'b0;
            assembly            <= 48'd0;
            rx_frame_done       <= 1'b0;
            reg_valid           <= 1'b0;
            reg_write           <= 1'b0;
            reg_address         <= 16'd0;
            reg_write_data      <= 32'd0;
            host_valid          <= 1'b0;
            host_write          <= 1'b0;
            host_address        <= 17'd0;
            host_write_data     <= 32'd0;
            response_write      <= 1'b0;
            response_offset     <= 6'd0;
            response_data       <= 69'd0;
            response_commit     <= 1'b0;
            response_length     <= 7'd0;
        end else begin
            rx_frame_done   <= 1'b0;
            response_write  <= 1'b0;
            response_commit <= 1'b0;

            // FIFO words are registered before use, because the EBR output
            // leaves little of the cycle
            fetched       <= rx_frame_read;
            fetched_index <= issue_index;
            word_valid    <= fetched;
            for (select_bit = 2; select_bit <= 14; select_bit = select_bit + 1)
                word_select[select_bit] <= {23'd0, fetched_index} == select_bit;
            rx_word       <= rx_frame_data;
            if (rx_frame_read) begin
                issue_index <= issue_index + 1'b1;
                issue_left  <= issue_left - 1'b1;
                issue_more  <= issue_left != 9'd1;
            end

            // Build stages, one and two cycles behind the halfword index
            group_value[0] <= group_next[0];
            group_value[1] <= group_next[1];
            group_value[2] <= group_next[2];
            group_value[3] <= group_next[3];
            select_index   <= halfword_index;
            select_valid   <= (state == S_BUILD) && response_ready;
            select_final   <= halfword_final;
            select_header  <= header_phase;
            select_data    <= data_phase;

            halfword_q  <= halfword;
            build_index <= select_index;
            build_valid <= select_valid && response_ready;
            build_final <= select_final;
            if (build_valid) begin
                assembly <= {assembly[31:0], halfword_q};
                if (word_ready) begin
                    response_write  <= 1'b1;
                    response_offset <= build_index[7:2];
                    response_data   <= {build_final, word_bytes, word_value};
                end
                if (build_final) begin
                    response_commit <= 1'b1;
                    response_length <= {1'b0, build_index[7:2]} + 7'd1;
                end
            end

            // Free space is tested one cycle after it is sampled
            space_ok <= (state == S_SPACE) && (response_free >= reply_fifo_words);

            // Header fields as their words arrive. The IP header sum takes
            // the halfwords of words 4 to 9 a cycle later.
            pair_sum   <= 17'd0;
            header_sum <= header_sum + {3'd0, pair_sum};

            if (header_word) begin
                if (word_select[2])
                    peer_mac[47:32] <= rx_word[15:0];
                if (word_select[3])
                    peer_mac[31:0] <= rx_word;
                if (word_select[4]) begin
                    is_arp     <= rx_word[31:16] == 16'h0806;
                    is_ipv4    <= rx_word[31:16] == 16'h0800;
                    version_ok          <= rx_word[15:8] == 8'h45;
                    arp_ok     <= rx_word[15:0] == 16'h0001;
                    pair_sum   <= word_low;
                end
                if (word_select[5]) begin
                    ip_total   <= rx_word[31:16];
                    ip_payload <= {1'b0, rx_word[31:16]} - 17'd20;
                    arp_ok   <= arp_ok && (rx_word == 32'h0800_0604);
                    pair_sum <= word_high + word_low;
                end
                if (word_select[6]) begin
                    fragment_ok <= rx_word[29:16] == 14'd0;
                    protocol_ok <= rx_word[7:0] == 8'd17;
                    arp_request <= rx_word[31:16] == 16'h0001;
                    pair_sum    <= word_high + word_low;
                    if (is_arp)
                        peer_mac[47:32] <= rx_word[15:0];
                end
                if (word_select[7]) begin
                    pair_sum <= word_high + word_low;
                    if (is_arp)
                        peer_mac[31:0] <= rx_word;
                    else
                        peer_ip[31:16] <= rx_word[15:0];
                end
                if (word_select[8]) begin
                    pair_sum       <= word_high + word_low;
                    target_high_ok <= rx_word[15:0] == local_ip[31:16];
                    if (is_arp)
                        peer_ip <= rx_word;
                    else
                        peer_ip[15:0] <= rx_word[31:16];
                end
                if (word_select[9]) begin
                    pair_sum  <= word_high;
                    target_ok <= target_high_ok && (rx_word[31:16] == local_ip[15:0]);
                    peer_port <= rx_word[15:0];
                end
                if (word_select[10]) begin
                    port_ok    <= rx_word[31:16] == local_port;
                    udp_length <= rx_word[15:0];
                    if (is_arp)
                        target_high_ok <= rx_word[15:0] == local_ip[31:16];
                end
                if (word_select[11]) begin
                    magic_ok <= rx_word[15:0] == MAGIC;
                    if (is_arp)
                        target_ok <= target_high_ok && (rx_word[31:16] == local_ip[15:0]);
                end
                if (word_select[12]) begin
                    request_sequence    <= rx_word[31:16];
                    request_command     <= rx_word[15:8];
                    request_count       <= rx_word[7:0];
                    command_ok          <= (rx_word[15:8] >= 8'd1) && (rx_word[15:8] <= 8'd4);
                    command_register    <= (rx_word[15:8] == 8'd1) || (rx_word[15:8] == 8'd2);
                    command_write       <= (rx_word[15:8] == 8'd2) || (rx_word[15:8] == 8'd4);
                    command_read        <= (rx_word[15:8] == 8'd1) || (rx_word[15:8] == 8'd3);
                    command_sdram_write <= rx_word[15:8] == 8'd4;
                    count_last          <= rx_word[7:0] - 8'd1;
                    write_bytes         <= {1'b0, rx_word[7:0], 2'b00} + 11'd20;
                end
                if (word_select[13]) begin
                    status_ok              <= rx_word[31:24] == 8'd0;
                    request_address[31:16] <= rx_word[15:0];
                end
                if (word_select[14]) begin
                    request_address[15:0] <= rx_word[31:16];
                    carry                 <= rx_word[15:0];
                end
            end

            case (state)

                // --------------------------------------------------------------
                // Request intake
                // --------------------------------------------------------------

                S_IDLE: begin
                    issue_index <= rx_frame_read ? 9'd1 : 9'd0;
                    local_mac   <= cfg_board_mac;
                    local_ip    <= cfg_board_ip;
                    local_port  <= cfg_board_port;
                    if (rx_frame_read)
                        state <= S_LENGTH;
                end

                // Length word. A frame too short for the header is read and
                // dropped.
                S_LENGTH: begin
                    header_sum   <= 20'd0;
                    frame_limit  <= {1'b0, rx_word[10:0]} - 12'd18;
                    frame_words  <= rx_word[24:16];
                    frame_short  <= rx_word[24:16] < HEADER_WORDS;
                    header_limit <= (rx_word[24:16] < HEADER_WORDS) ? rx_word[24:16] : HEADER_WORDS;
                    issue_left   <= (rx_word[24:16] < HEADER_WORDS) ? rx_word[24:16] : HEADER_WORDS;
                    issue_more   <= rx_word[24:16] != 9'd0;
                    if (word_valid)
                        state <= S_HEADER;
                end

                S_HEADER: begin
                    if (drained)
                        state <= S_CHECK;
                end

                // Each check is one comparison of registered values
                S_CHECK: begin
                    header_fold       <= {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};
                    lengths_ok        <= (udp_length >= 16'd20) && !ip_payload[16] &&
                                         (ip_payload[15:0] >= udp_length) &&
                                         !frame_limit[11] && ({5'd0, frame_limit[10:0]} >= ip_total);
                    count_ok          <= (request_count != 8'd0) && (request_count <= 8'd64);
                    write_length_ok   <= udp_length >= {5'd0, write_bytes};
                    register_overflow <= register_end[14];
                    sdram_overflow    <= sdram_end[17];
                    state             <= S_DECIDE;
                end

                S_DECIDE: begin
                    copy_enable <= 1'b0;
                    copy_index  <= 7'd0;
                    issue_left  <= frame_words - header_limit;
                    issue_more  <= frame_words != header_limit;
                    state       <= S_BODY;
                    if (frame_short) begin
                        action <= ACT_DROP;
                    end else if (arp_usable) begin
                        action <= ACT_ARP;
                    end else if (!udp_usable) begin
                        action <= ACT_DROP;
                    end else if (!well_formed) begin
                        action <= ACT_MALFORMED;
                    end else if (repeated) begin
                        action <= ACT_REPLAY;
                    end else begin
                        // The store is overwritten from here on
                        action       <= ACT_EXECUTE;
                        stored_valid <= 1'b0;
                        copy_enable  <= command_write;
                    end
                end

                // Rest of the frame, with the write data of a new request
                S_BODY: begin
                    if (word_valid)
                        carry <= rx_word[15:0];
                    if (copy_word)
                        copy_index <= copy_index + 1'b1;
                    if (drained) begin
                        rx_frame_done <= 1'b1;
                        state         <= S_FINISH;
                    end
                end

                S_FINISH: begin
                    arp_mode       <= action == ACT_ARP;
                    use_request    <= action == ACT_MALFORMED;
                    sum_step       <= 4'd0;
                    exec_index     <= 7'd0;
                    access_address <= request_address[16:0];
                    case (action)
                        ACT_ARP: begin
                            reply_words      <= 7'd0;
                            data_last        <= 8'd0;
                            halfword_last    <= ARP_LAST;
                            reply_fifo_words <= 7'd8;
                            state            <= S_SPACE;
                        end
                        ACT_MALFORMED, ACT_REPLAY: state <= S_SUM;
                        ACT_EXECUTE:               state <= S_FETCH;
                        default:                   state <= S_IDLE;
                    endcase
                end

                // --------------------------------------------------------------
                // Execution, one word at a time
                // --------------------------------------------------------------

                // payload_q holds the word's write data in the next state
                S_FETCH: state <= S_ACCESS;

                S_ACCESS: begin
                    if (sdram_refused) begin
                        result_status <= 2'd2;
                        state         <= S_STORE;
                    end else begin
                        if (command_register) begin
                            reg_valid      <= 1'b1;
                            reg_write      <= command_write;
                            reg_address    <= access_address[15:0];
                            reg_write_data <= payload_q;
                        end else begin
                            host_valid      <= 1'b1;
                            host_write      <= command_write;
                            host_address    <= access_address;
                            host_write_data <= payload_q;
                        end
                        state <= S_WAIT;
                    end
                end

                // The answer is registered first. A refused word ends the
                // request, and the words before it were executed and are
                // counted in the response.
                S_WAIT: begin
                    if (word_finished) begin
                        reg_valid     <= 1'b0;
                        host_valid    <= 1'b0;
                        access_status <= reg_valid ? reg_status : {1'b0, host_status};
                        access_data   <= reg_valid ? reg_read_data : host_read_data;
                        state         <= S_NEXT;
                    end
                end

                S_NEXT: begin
                    if (access_status != 2'd0) begin
                        result_status <= access_status;
                        state         <= S_STORE;
                    end else begin
                        exec_index     <= exec_index + 1'b1;
                        access_address <= access_address + (command_register ? 17'd4 : 17'd1);
                        if (exec_index == count_last[6:0]) begin
                            result_status <= 2'd0;
                            state         <= S_STORE;
                        end else begin
                            state <= S_FETCH;
                        end
                    end
                end

                S_STORE: begin
                    stored_valid    <= 1'b1;
                    stored_sequence <= request_sequence;
                    stored_command  <= request_command[2:0];
                    stored_count    <= exec_index;
                    stored_status   <= result_status;
                    stored_address  <= request_address;
                    state           <= S_SUM;
                end

                // --------------------------------------------------------------
                // Response
                // --------------------------------------------------------------

                // Step 0 picks the header and step 1 the lengths. The IP
                // header terms are selected in steps 2 to 7 and added a
                // step later, and steps 9 and 10 fold the sum.
                S_SUM: begin
                    sum_step   <= sum_step + 1'b1;
                    sum_term_q <= sum_term;
                    case (sum_step)
                        4'd0: begin
                            reply_sequence <= use_request ? request_sequence : stored_sequence;
                            reply_command  <= use_request ? request_command : {5'd0, stored_command};
                            reply_count    <= use_request ? 8'd0 : {1'b0, stored_count};
                            reply_status   <= use_request ? 2'd3 : stored_status;
                            reply_address  <= use_request ? request_address : stored_address;
                            reply_words    <= (use_request || !stored_read) ? 7'd0 : stored_count;
                            reply_sum      <= 20'd0;
                        end
                        4'd1: begin
                            reply_ip_total   <= {7'd0, reply_words, 2'b00} + 16'd40;
                            reply_udp_length <= {7'd0, reply_words, 2'b00} + 16'd20;
                            data_last        <= {reply_words, 1'b0} + 8'd26;
                            halfword_last    <= (reply_words < 7'd2) ? 8'd29 :
                                                {reply_words, 1'b0} + 8'd26;
                            reply_fifo_words <= (reply_words < 7'd2) ? 7'd8 :
                                                fifo_words;
                        end
                        4'd9:
                            reply_sum <= {4'd0, reply_sum[15:0]} + {16'd0, reply_sum[19:16]};
                        4'd10: begin
                            reply_sum <= {4'd0, reply_sum[15:0]} + {19'd0, reply_sum[16]};
                            state     <= S_SPACE;
                        end
                        default:
                            reply_sum <= reply_sum + {4'd0, sum_term_q};
                    endcase
                end

                // The whole frame must fit. A response FIFO in reset loses
                // the response, and the host repeats the request.
                S_SPACE: begin
                    halfword_index <= 8'd0;
                    header_phase   <= 1'b1;
                    data_phase     <= 1'b0;
                    if (!response_ready)
                        state <= S_IDLE;
                    else if (space_ok)
                        state <= S_BUILD;
                end

                // The phase flags describe the next halfword
                S_BUILD: begin
                    halfword_index <= halfword_index + 1'b1;
                    header_phase   <= halfword_index < 8'd26;
                    data_phase     <= (halfword_index >= 8'd26) && (halfword_index < data_last);
                    if (!response_ready || halfword_final)
                        state <= S_IDLE;
                end

                default: state <= S_IDLE;

            endcase

            // A receive FIFO reset loses the frame being read
            if (rx_frame_reset && (state == S_LENGTH || state == S_HEADER || state == S_CHECK ||
                                   state == S_DECIDE || state == S_BODY))
                state <= S_IDLE;
        end
    end

endmodule

`default_nettype wire
