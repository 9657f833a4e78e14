// ============================================================================
// dump_formatter.v  Bank reader and UDP frame builder for dumps
// ============================================================================
`default_nettype none

module dump_formatter #(
    parameter BEAMS      = 72,
    parameter LANES      = 28,
    parameter ADDR_WIDTH = 9
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  dump_start,
    input  wire                  dump_bank,
    input  wire [31:0]           dump_integration,
    input  wire [31:0]           dump_first_sample,
    input  wire [31:0]           dump_length,
    input  wire [15:0]           dump_status,
    input  wire [15:0]           dump_config_tag,
    input  wire                  dump_cut,
    output wire                  dump_busy,
    output reg                   event_dump_cut,

    output reg                   cov_dump_read,
    output reg  [5:0]            cov_dump_lane,
    output reg  [8:0]            cov_dump_address,
    output reg                   cov_dump_bank,
    input  wire [63:0]           cov_dump_data,
    input  wire                  cov_dump_valid,

    output reg                   cor_dump_read,
    output reg                   cor_dump_polarization,
    output reg  [8:0]            cor_dump_address,
    output reg                   cor_dump_bank,
    input  wire [63:0]           cor_dump_data,
    input  wire                  cor_dump_valid,

    input  wire                  cfg_dump_enable,
    input  wire [47:0]           cfg_host_mac,
    input  wire [31:0]           cfg_host_ip,
    input  wire [15:0]           cfg_host_port,
    input  wire [47:0]           cfg_board_mac,
    input  wire [31:0]           cfg_board_ip,
    input  wire [15:0]           cfg_board_port,

    input  wire                  fifo_ready,
    input  wire [ADDR_WIDTH:0]   fifo_free,
    output reg                   fifo_write,
    output reg  [ADDR_WIDTH-1:0] fifo_offset,
    output reg  [68:0]           fifo_data,
    output reg                   fifo_commit,
    output reg  [ADDR_WIDTH:0]   fifo_length
);

    // ------------------------------------------------------------------------
    // Stream geometry
    // ------------------------------------------------------------------------

    localparam [31:0] PAIRS          = BEAMS * (BEAMS + 1) / 2;
    localparam [31:0] RUN_SHORT      = PAIRS / LANES;
    localparam [31:0] LONG_RUNS      = PAIRS % LANES;
    localparam [31:0] PORTS          = 94;
    localparam [31:0] STREAM_WORDS   = PAIRS + 2 * PORTS + 2;
    localparam [31:0] LAST_LANE      = LANES - 1;
    localparam [31:0] LONG_RUN_LAST  = RUN_SHORT;
    localparam [31:0] SHORT_RUN_LAST = RUN_SHORT - 1;
    localparam [31:0] LAST_PORT      = PORTS - 1;
    localparam [15:0] PACKET_WORDS   = 16'd128;

    // Frame words ahead of the data: 74 header bytes fill nine words and
    // the top two bytes of the tenth, so every data word straddles two FIFO
    // words and one more word closes the frame.
    localparam [ADDR_WIDTH-1:0] HEADER_WORDS     = 9;
    localparam [ADDR_WIDTH:0]   FULL_FRAME_WORDS = 128 + 9 + 1;
    localparam [31:0]           DUMP_MAGIC       = 32'h53434431;

    localparam [1:0] SECTION_COVARIANCE  = 2'd0;
    localparam [1:0] SECTION_CORRELATION = 2'd1;
    localparam [1:0] SECTION_POWER       = 2'd2;

    localparam [2:0] S_IDLE    = 3'd0;
    localparam [2:0] S_PREPARE = 3'd1;
    localparam [2:0] S_WAIT    = 3'd2;
    localparam [2:0] S_DATA    = 3'd3;
    localparam [2:0] S_TAIL    = 3'd4;
    localparam [2:0] S_HEADER  = 3'd5;
    localparam [2:0] S_COMMIT  = 3'd6;
    localparam [2:0] S_ABORT   = 3'd7;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [2:0]  state;
    reg         active;
    reg         pending;
    reg         cut_request;

    reg         pending_bank;
    reg  [31:0] pending_integration;
    reg  [31:0] pending_first_sample;
    reg  [31:0] pending_length;
    reg  [15:0] pending_status;
    reg  [15:0] pending_config_tag;

    reg         record_bank;
    reg  [31:0] record_integration;
    reg  [31:0] record_first_sample;
    reg  [31:0] record_length;
    reg  [15:0] record_status;
    reg  [15:0] record_config_tag;

    reg  [47:0] host_mac;
    reg  [31:0] host_ip;
    reg  [15:0] host_port;
    reg  [47:0] board_mac;
    reg  [31:0] board_ip;
    reg  [15:0] board_port;

    reg  [1:0]  channel;
    reg  [15:0] first_word;
    reg  [15:0] remaining_words;
    reg  [ADDR_WIDTH:0] frame_words;
    reg         space_ok;
    reg  [7:0]  packet_index;
    reg  [7:0]  packet_words;
    reg  [15:0] ip_length;
    reg  [15:0] udp_length;
    reg         packet_final;
    reg         header_only;
    reg         packet_last;
    reg         packet_cut;
    reg  [15:0] identification;

    reg  [1:0]  cursor_section;
    reg  [5:0]  cursor_lane;
    reg  [6:0]  cursor_offset;
    reg         cursor_polarization;
    reg  [1:0]  saved_section;
    reg  [5:0]  saved_lane;
    reg  [6:0]  saved_offset;
    reg         saved_polarization;

    reg  [7:0]  issue_left;
    reg         issue_more;
    reg  [7:0]  words_received;
    reg  [7:0]  outstanding;
    reg         outstanding_empty;
    reg         outstanding_correlator;
    reg  [15:0] carry;

    reg  [3:0]  checksum_step;
    reg  [19:0] checksum_sum;
    reg  [3:0]  header_step;

    assign dump_busy = active | pending;

    // ------------------------------------------------------------------------
    // Packet and cut decisions
    // ------------------------------------------------------------------------

    wire        channel_end     = (remaining_words[15:7] == 9'd0) || (remaining_words == PACKET_WORDS);
    wire        start_accept    = dump_start && cfg_dump_enable;

    // A cut counts until the current packet's flags are written. It does not
    // flag a packet that ends the integration anyway. After a cut the bank
    // holds the next integration, so a packet that still needs a bank read
    // is replaced by a header-only packet with flags 0x03.
    wire        cut_now         = cut_request | (dump_cut & active);
    wire [1:0]  flags           = {cut_now & !packet_final, cut_now | packet_final};

    wire        frame_lost      = !fifo_ready && (state == S_DATA || state == S_TAIL ||
                                                  state == S_HEADER || state == S_COMMIT);

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // Reads never overlap across the two ports, because their latencies can
    // differ and the data must come back in stream order.
    wire       read_correlator = cursor_section != SECTION_COVARIANCE;
    wire       port_switch     = !outstanding_empty && (outstanding_correlator != read_correlator);
    wire       issue           = (state == S_DATA) && issue_more && !port_switch && !cut_now;
    wire       data_valid      = (cov_dump_valid | cor_dump_valid) && !outstanding_empty;

    // The count's sums are formed from the count alone, so that issue, late
    // in the cycle, only selects among them and keeps off the carry chain
    wire [7:0] outstanding_up   = outstanding + 8'd1;
    wire [7:0] outstanding_down = outstanding - 8'd1;
    wire       outstanding_one  = outstanding == 8'd1;
    wire [7:0] outstanding_next = (issue == data_valid) ? outstanding :
                                  issue ? outstanding_up : outstanding_down;
    wire       outstanding_none = !issue && (data_valid ? outstanding_one : outstanding_empty);

    wire [63:0] data_word      = cov_dump_valid ? cov_dump_data : cor_dump_data;

    // Lint waiver: LONG_RUNS is zero at 36 and 37 lanes, where every run has
    // the same length and the comparison is constant.
    /* verilator lint_off UNSIGNED */
    wire       long_run        = {26'd0, cursor_lane} < LONG_RUNS;
    /* verilator lint_on UNSIGNED */
    wire [6:0] run_last        = long_run ? LONG_RUN_LAST[6:0] : SHORT_RUN_LAST[6:0];

    // ------------------------------------------------------------------------
    // Header
    // ------------------------------------------------------------------------

    wire [15:0] payload_bytes = {5'd0, packet_words, 3'd0};
    wire        checksum_done = checksum_step == 4'd9;

    reg  [15:0] checksum_term;

    always @(*) begin
        case (checksum_step)
            4'd0:    checksum_term = 16'hC511;
            4'd1:    checksum_term = ip_length;
            4'd2:    checksum_term = identification;
            4'd3:    checksum_term = board_ip[31:16];
            4'd4:    checksum_term = board_ip[15:0];
            4'd5:    checksum_term = host_ip[31:16];
            4'd6:    checksum_term = host_ip[15:0];
            default: checksum_term = 16'd0;
        endcase
    end

    // Word 7 carries the packet flags, so it is written last, with the
    // commit. Steps 7 and 8 write words 8 and 7.
    wire [3:0] header_index = (header_step == 4'd7) ? 4'd8 :
                              (header_step == 4'd8) ? 4'd7 : header_step;

    reg  [63:0] header_word;

    always @(*) begin
        case (header_step)
            4'd0:    header_word = {host_mac, board_mac[47:32]};
            4'd1:    header_word = {board_mac[31:0], 16'h0800, 16'h4500};
            4'd2:    header_word = {ip_length, identification, 16'h4000, 16'h4011};
            4'd3:    header_word = {~checksum_sum[15:0], board_ip, host_ip[31:16]};
            4'd4:    header_word = {host_ip[15:0], board_port, host_port, udp_length};
            4'd5:    header_word = {16'h0000, DUMP_MAGIC, record_integration[31:16]};
            4'd6:    header_word = {record_integration[15:0], record_first_sample,
                                    record_length[31:16]};
            4'd7:    header_word = {8'd0, packet_index, first_word, 8'd0, packet_words, 16'd0};
            default: header_word = {record_length[15:0], record_status, record_config_tag,
                                    6'd0, channel, 6'd0, flags};
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state                  <= S_IDLE;
            active                 <= 1'b0;
            pending                <= 1'b0;
            cut_request            <= 1'b0;
            event_dump_cut         <= 1'b0;
            pending_bank           <= 1'b0;
            pending_integration    <= 32'd0;
            pending_first_sample   <= 32'd0;
            pending_length         <= 32'd0;
            pending_status         <= 16'd0;
            pending_config_tag     <= 16'd0;
            record_bank            <= 1'b0;
            record_integration     <= 32'd0;
            record_first_sample    <= 32'd0;
            record_length          <= 32'd0;
            record_status          <= 16'd0;
            record_config_tag      <= 16'd0;
            host_mac               <= 48'd0;
            host_ip                <= 32'd0;
            host_port              <= 16'd0;
            board_mac              <= 48'd0;
            board_ip               <= 32'd0;
            board_port             <= 16'd0;
            channel                <= 2'd0;
            first_word             <= 16'd0;
            remaining_words        <= 16'd0;
            frame_words            <= {(ADDR_WIDTH + 1){1'b0}};
            space_ok               <= 1'b0;
            packet_index           <= 8'd0;
            packet_words           <= 8'd0;
            ip_length              <= 16'd0;
            udp_length             <= 16'd0;
            packet_final           <= 1'b0;
            header_only            <= 1'b0;
            packet_last            <= 1'b0;
            packet_cut             <= 1'b0;
            identification         <= 16'd0;
            cursor_section         <= SECTION_COVARIANCE;
            cursor_lane            <= 6'd0;
            cursor_offset          <= 7'd0;
            cursor_polarization    <= 1'b0;
            saved_section          <= SECTION_COVARIANCE;
            saved_lane             <= 6'd0;
            saved_offset           <= 7'd0;
            saved_polarization     <= 1'b0;
            issue_left             <= 8'd0;
            issue_more             <= 1'b0;
            words_received         <= 8'd0;
            outstanding            <= 8'd0;
            outstanding_empty      <= 1'b1;
            outstanding_correlator <= 1'b0;
            carry                  <= 16'd0;
            checksum_step          <= 4'd9;
            checksum_sum           <= 20'd0;
            header_step            <= 4'd0;
            cov_dump_read          <= 1'b0;
            cov_dump_lane          <= 6'd0;
            cov_dump_address       <= 9'd0;
            cov_dump_bank          <= 1'b0;
            cor_dump_read          <= 1'b0;
            cor_dump_polarization  <= 1'b0;
            cor_dump_address       <= 9'd0;
            cor_dump_bank          <= 1'b0;
            fifo_write             <= 1'b0;
            fifo_offset            <= {ADDR_WIDTH{1'b0}};
            fifo_data              <= 69'd0;
            fifo_commit            <= 1'b0;
            fifo_length            <= {(ADDR_WIDTH + 1){1'b0}};
        end else begin
            fifo_write     <= 1'b0;
            fifo_commit    <= 1'b0;
            cov_dump_read  <= 1'b0;
            cor_dump_read  <= 1'b0;
            event_dump_cut    <= 1'b0;
            outstanding       <= outstanding_next;
            outstanding_empty <= outstanding_none;

            // Free space is registered and tested in S_WAIT only, so the first
            // test after a commit sees write_free already updated.
            space_ok <= (state == S_WAIT) && (fifo_free >= frame_words);

            // Lengths follow packet_words a cycle later, before S_DATA
            ip_length  <= payload_bytes + 16'd60;
            udp_length <= payload_bytes + 16'd40;

            // Record intake, one pending record at most
            if (start_accept) begin
                pending              <= 1'b1;
                pending_bank         <= dump_bank;
                pending_integration  <= dump_integration;
                pending_first_sample <= dump_first_sample;
                pending_length       <= dump_length;
                pending_status       <= dump_status;
                pending_config_tag   <= dump_config_tag;
            end

            if (dump_cut && active)
                cut_request <= 1'b1;

            // Bank reads in stream order
            if (issue) begin
                cov_dump_read          <= !read_correlator;
                cov_dump_lane          <= cursor_lane;
                cov_dump_address       <= {channel, cursor_offset};
                cov_dump_bank          <= record_bank;
                cor_dump_read          <= read_correlator;
                cor_dump_polarization  <= cursor_polarization;
                cor_dump_address       <= {channel, cursor_offset};
                cor_dump_bank          <= record_bank;
                outstanding_correlator <= read_correlator;
                issue_left             <= issue_left - 1'b1;
                issue_more             <= issue_left != 8'd1;

                case (cursor_section)
                    SECTION_COVARIANCE: begin
                        if (cursor_offset == run_last) begin
                            cursor_offset <= 7'd0;
                            if (cursor_lane == LAST_LANE[5:0]) begin
                                cursor_lane    <= 6'd0;
                                cursor_section <= SECTION_CORRELATION;
                            end else begin
                                cursor_lane <= cursor_lane + 1'b1;
                            end
                        end else begin
                            cursor_offset <= cursor_offset + 1'b1;
                        end
                    end
                    SECTION_CORRELATION: begin
                        if (cursor_offset == LAST_PORT[6:0]) begin
                            if (cursor_polarization) begin
                                cursor_polarization <= 1'b0;
                                cursor_offset       <= PORTS[6:0];
                                cursor_section      <= SECTION_POWER;
                            end else begin
                                cursor_polarization <= 1'b1;
                                cursor_offset       <= 7'd0;
                            end
                        end else begin
                            cursor_offset <= cursor_offset + 1'b1;
                        end
                    end
                    default: begin
                        if (cursor_polarization) begin
                            cursor_polarization <= 1'b0;
                            cursor_offset       <= 7'd0;
                            cursor_section      <= SECTION_COVARIANCE;
                        end else begin
                            cursor_polarization <= 1'b1;
                        end
                    end
                endcase
            end

            // IP header checksum, one term per cycle
            if (checksum_step < 4'd7) begin
                checksum_sum  <= checksum_sum + {4'd0, checksum_term};
                checksum_step <= checksum_step + 1'b1;
            end else if (checksum_step == 4'd7) begin
                checksum_sum  <= {4'd0, checksum_sum[15:0]} + {16'd0, checksum_sum[19:16]};
                checksum_step <= checksum_step + 1'b1;
            end else if (checksum_step == 4'd8) begin
                checksum_sum  <= {4'd0, checksum_sum[15:0]} + {19'd0, checksum_sum[16]};
                checksum_step <= checksum_step + 1'b1;
            end

            // A write side reset loses the frame under construction, and the
            // commit too if it was issued in the previous cycle.
            if (frame_lost) begin
                cursor_section      <= saved_section;
                cursor_lane         <= saved_lane;
                cursor_offset       <= saved_offset;
                cursor_polarization <= saved_polarization;
                state               <= S_ABORT;
            end else begin
                case (state)

                    S_IDLE: begin
                        if (pending) begin
                            active              <= 1'b1;
                            pending             <= start_accept;
                            record_bank         <= pending_bank;
                            record_integration  <= pending_integration;
                            record_first_sample <= pending_first_sample;
                            record_length       <= pending_length;
                            record_status       <= pending_status;
                            record_config_tag   <= pending_config_tag;
                            host_mac            <= cfg_host_mac;
                            host_ip             <= cfg_host_ip;
                            host_port           <= cfg_host_port;
                            board_mac           <= cfg_board_mac;
                            board_ip            <= cfg_board_ip;
                            board_port          <= cfg_board_port;
                            channel             <= 2'd0;
                            first_word          <= 16'd0;
                            remaining_words     <= STREAM_WORDS[15:0];
                            packet_index        <= 8'd0;
                            cut_request         <= 1'b0;
                            cursor_section      <= SECTION_COVARIANCE;
                            cursor_lane         <= 6'd0;
                            cursor_offset       <= 7'd0;
                            cursor_polarization <= 1'b0;
                            state               <= S_PREPARE;
                        end
                    end

                    S_PREPARE: begin
                        packet_final <= (channel == 2'd3) && channel_end && !cut_now;
                        header_only  <= cut_now;
                        if (cut_now) begin
                            packet_words <= 8'd0;
                            frame_words  <= {1'b0, HEADER_WORDS} + 1'b1;
                        end else if (remaining_words[15:7] != 9'd0) begin
                            packet_words <= PACKET_WORDS[7:0];
                            frame_words  <= FULL_FRAME_WORDS;
                        end else begin
                            packet_words <= {1'b0, remaining_words[6:0]};
                            frame_words  <= {{(ADDR_WIDTH - 6){1'b0}}, remaining_words[6:0]}
                                          + {1'b0, HEADER_WORDS} + 1'b1;
                        end
                        state        <= S_WAIT;
                    end

                    // Whole frame must fit before the first word is written
                    S_WAIT: begin
                        if (cut_now && !header_only) begin
                            state <= S_PREPARE;
                        end else if (fifo_ready && space_ok) begin
                            saved_section      <= cursor_section;
                            saved_lane         <= cursor_lane;
                            saved_offset       <= cursor_offset;
                            saved_polarization <= cursor_polarization;
                            issue_left         <= packet_words;
                            issue_more         <= !header_only;
                            words_received     <= 8'd0;
                            carry              <= 16'd0;
                            checksum_step      <= 4'd0;
                            checksum_sum       <= 20'd0;
                            state              <= S_DATA;
                        end
                    end

                    S_DATA: begin
                        if (data_valid) begin
                            fifo_write     <= 1'b1;
                            fifo_offset    <= HEADER_WORDS + {1'b0, words_received};
                            fifo_data      <= {1'b0, 4'd8, carry, data_word[63:16]};
                            carry          <= data_word[15:0];
                            words_received <= words_received + 1'b1;
                        end
                        if (cut_now && issue_more)
                            state <= S_ABORT;
                        else if (words_received == packet_words)
                            state <= S_TAIL;
                    end

                    S_TAIL: begin
                        fifo_write  <= 1'b1;
                        fifo_offset <= HEADER_WORDS + {1'b0, packet_words};
                        fifo_data   <= {1'b1, 4'd2, carry, 48'd0};
                        header_step <= 4'd0;
                        state       <= S_HEADER;
                    end

                    S_HEADER: begin
                        if (checksum_done) begin
                            fifo_write  <= 1'b1;
                            fifo_offset <= {{(ADDR_WIDTH - 4){1'b0}}, header_index};
                            fifo_data   <= {1'b0, 4'd8, header_word};
                            header_step <= header_step + 1'b1;
                            if (header_step == 4'd8) begin
                                fifo_commit  <= 1'b1;
                                fifo_length  <= frame_words;
                                packet_last  <= flags[0];
                                packet_cut   <= flags[1];
                                state        <= S_COMMIT;
                            end
                        end
                    end

                    S_COMMIT: begin
                        identification <= identification + 1'b1;
                        event_dump_cut <= packet_cut;
                        if (packet_last) begin
                            active <= 1'b0;
                            state  <= S_IDLE;
                        end else begin
                            if (channel_end) begin
                                channel         <= channel + 1'b1;
                                first_word      <= 16'd0;
                                remaining_words <= STREAM_WORDS[15:0];
                                packet_index    <= 8'd0;
                            end else begin
                                first_word      <= first_word + PACKET_WORDS;
                                remaining_words <= remaining_words - PACKET_WORDS;
                                packet_index    <= packet_index + 1'b1;
                            end
                            state <= S_PREPARE;
                        end
                    end

                    // Drain the reads of a lost or cut frame, then prepare
                    // it again, header-only after a cut
                    default: begin
                        if (outstanding_empty)
                            state <= S_PREPARE;
                    end

                endcase
            end
        end
    end

endmodule

`default_nettype wire
