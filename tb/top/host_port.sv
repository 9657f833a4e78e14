// ============================================================================
// host_port.sv  Host on the RGMII pins for register bridge requests
// ============================================================================
`timescale 1ps / 1fs

module host_port #(
    parameter real RXC_PERIOD_PS = 8000.0,
    parameter int  MIN_GAP       = 12,
    parameter int  MAX_BYTES     = 2048,
    parameter bit  KEEP_DUMPS    = 1'b0
) (
    input  wire        txc,
    input  wire        tx_ctl,
    input  wire [3:0]  txd,
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,
    input  wire        excuse,
    output int         errors,
    output int         responses,
    output int         arp_replies,
    output int         dump_frames
);

    typedef logic [7:0] frame_t [$];

    localparam logic [15:0] MAGIC          = 16'h5342;
    localparam logic [31:0] DUMP_MAGIC     = 32'h5343_4431;
    localparam logic [7:0]  READ_REGISTER  = 8'd1;
    localparam logic [7:0]  WRITE_REGISTER = 8'd2;
    localparam logic [7:0]  READ_SDRAM     = 8'd3;
    localparam logic [7:0]  WRITE_SDRAM    = 8'd4;

    // ------------------------------------------------------------------------
    // Addresses and settings
    // ------------------------------------------------------------------------

    // The defaults are the register reset values of both ends. Requests are
    // sent from host_udp_port.
    logic [47:0] host_mac      = 48'h02_00_00_00_00_01;
    logic [31:0] host_ip       = 32'h0A00_0001;
    logic [15:0] host_udp_port = 16'd16384;
    logic [47:0] board_mac     = 48'h02_00_00_00_00_02;
    logic [31:0] board_ip      = 32'h0A00_0002;
    logic [15:0] board_port    = 16'd16385;

    int  next_sequence = 1;
    real timeout_us    = 100.0;
    int  attempts      = 4;
    bit  quiet         = 1'b0;

    // The PHY is held in reset while phy_held is set. Frames to the board
    // leave the queue with RX_DV low and frames from the board are dropped,
    // while RXC keeps running.
    bit  phy_held      = 1'b0;
    int  held_frames   = 0;

    initial begin
        errors      = 0;
        responses   = 0;
        arp_replies = 0;
        dump_frames = 0;
    end

    function automatic string stamp();
        return $sformatf("[%0.3f us]", $realtime * 1.0e-6);
    endfunction

    function automatic void error(input string text);
        errors++;
        $display("%0s ERROR: host: %0s", stamp(), text);
    endfunction

    // ------------------------------------------------------------------------
    // Frame arithmetic
    // ------------------------------------------------------------------------

    // Pure helpers are kept out of line, because Verilator would otherwise
    // copy them into every call site and the build would take minutes.
    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
        /* verilator no_inline_task */
        logic [31:0] value;
        value = crc ^ {24'd0, data};
        for (int i = 0; i < 8; i++)
            value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
        return value;
    endfunction

    function automatic logic [31:0] frame_crc(input frame_t frame);
        /* verilator no_inline_task */
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        foreach (frame[i])
            crc = crc_step(crc, frame[i]);
        return ~crc;
    endfunction

    function automatic void put(ref frame_t frame, input logic [63:0] value, input int bytes);
        /* verilator no_inline_task */
        for (int i = bytes - 1; i >= 0; i--)
            frame.push_back(value[8 * i +: 8]);
    endfunction

    function automatic logic [31:0] field(input frame_t frame, input int offset, input int bytes);
        /* verilator no_inline_task */
        logic [31:0] value;
        value = 32'd0;
        for (int i = 0; i < bytes; i++)
            value = {value[23:0], (offset + i < frame.size()) ? frame[offset + i] : 8'h00};
        return value;
    endfunction

    function automatic logic [15:0] half(input frame_t frame, input int offset);
        /* verilator no_inline_task */
        logic [31:0] value;
        value = field(frame, offset, 2);
        return value[15:0];
    endfunction

    function automatic logic [47:0] mac_field(input frame_t frame, input int offset);
        /* verilator no_inline_task */
        return {half(frame, offset), field(frame, offset + 2, 4)};
    endfunction

    // One's complement sum of the 20-byte IPv4 header at byte 14
    function automatic logic [15:0] header_sum(input frame_t frame);
        /* verilator no_inline_task */
        logic [19:0] sum;
        sum = 20'd0;
        for (int i = 0; i < 10; i++)
            sum += {4'd0, half(frame, 14 + 2 * i)};
        sum = {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
        sum = {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
        return sum[15:0];
    endfunction

    function automatic void set_header_checksum(ref frame_t frame);
        /* verilator no_inline_task */
        logic [15:0] checksum;
        frame[24] = 8'h00;
        frame[25] = 8'h00;
        checksum  = ~header_sum(frame);
        frame[24] = checksum[15:8];
        frame[25] = checksum[7:0];
    endfunction

    function automatic void pad(ref frame_t frame);
        /* verilator no_inline_task */
        while (frame.size() < 60)
            frame.push_back(8'h00);
    endfunction

    // ------------------------------------------------------------------------
    // Frame builders
    // ------------------------------------------------------------------------

    function automatic frame_t udp_frame(input logic [47:0] destination_mac,
                                         input logic [47:0] source_mac,
                                         input logic [31:0] source_ip,
                                         input logic [31:0] destination_ip,
                                         input logic [15:0] source_port,
                                         input logic [15:0] destination_port,
                                         input frame_t      payload);
        /* verilator no_inline_task */
        frame_t frame;
        put(frame, destination_mac, 6);
        put(frame, source_mac, 6);
        put(frame, 16'h0800, 2);
        put(frame, 16'h4500, 2);
        put(frame, 16'(28 + payload.size()), 2);
        put(frame, 32'h0000_4000, 4);
        put(frame, 16'h4011, 2);
        put(frame, 16'h0000, 2);
        put(frame, source_ip, 4);
        put(frame, destination_ip, 4);
        put(frame, source_port, 2);
        put(frame, destination_port, 2);
        put(frame, 16'(8 + payload.size()), 2);
        put(frame, 16'h0000, 2);
        foreach (payload[i])
            frame.push_back(payload[i]);
        set_header_checksum(frame);
        pad(frame);
        return frame;
    endfunction

    function automatic frame_t request_payload(input logic [15:0] magic,
                                               input logic [15:0] sequence_number,
                                               input logic [7:0]  command,
                                               input logic [7:0]  count,
                                               input logic [7:0]  status,
                                               input logic [7:0]  reserved,
                                               input logic [31:0] address,
                                               input logic [31:0] words [$]);
        /* verilator no_inline_task */
        frame_t payload;
        put(payload, magic, 2);
        put(payload, sequence_number, 2);
        put(payload, {command, count, status, reserved}, 4);
        put(payload, address, 4);
        foreach (words[i])
            put(payload, words[i], 4);
        return payload;
    endfunction

    // Request from this host to the board, with the payload given
    function automatic frame_t request_frame(input frame_t payload);
        return udp_frame(board_mac, host_mac, host_ip, board_ip, host_udp_port, board_port,
                         payload);
    endfunction

    function automatic frame_t arp_frame(input logic [47:0] destination_mac,
                                         input logic [15:0] operation,
                                         input logic [31:0] target_ip);
        frame_t frame;
        put(frame, destination_mac, 6);
        put(frame, host_mac, 6);
        put(frame, 16'h0806, 2);
        put(frame, 32'h0001_0800, 4);
        put(frame, 16'h0604, 2);
        put(frame, operation, 2);
        put(frame, host_mac, 6);
        put(frame, host_ip, 4);
        put(frame, 48'd0, 6);
        put(frame, target_ip, 4);
        pad(frame);
        return frame;
    endfunction

    // ------------------------------------------------------------------------
    // Receive side towards the board
    // ------------------------------------------------------------------------

    // Each entry is {RX_DV, RX_ER, byte}. The PHY delays RXC internally, so
    // data changes midway between RXC edges. The period may be changed at run
    // time. rx_start_ps is the rising edge that took the first preamble
    // nibble of the last frame.
    logic [9:0] rx_queue [$];
    real        rxc_period_ps = RXC_PERIOD_PS;
    real        rx_start_ps   = -1.0;
    bit         rx_last_idle  = 1'b1;

    initial begin : receive_driver
        logic [9:0] entry;
        real        quarter_ps;
        bit         starting;
        real        phase_ps;
        rxc    = 1'b0;
        rx_ctl = 1'b0;
        rxd    = 4'h0;
        if ($value$plusargs("rxc_phase_ps=%f", phase_ps) && phase_ps > 0.0)
            #(phase_ps);
        forever begin
            entry        = (rx_queue.size() > 0) ? rx_queue.pop_front() : 10'd0;
            if (phy_held)
                entry = 10'd0;
            starting     = entry[9] && rx_last_idle;
            rx_last_idle = !entry[9];
            quarter_ps   = rxc_period_ps / 4.0;
            rx_ctl = entry[9];
            rxd    = entry[3:0];
            #(quarter_ps);
            rxc = 1'b1;
            if (starting)
                rx_start_ps = $realtime;
            #(quarter_ps);
            rx_ctl = entry[9] ^ entry[8];
            rxd    = entry[7:4];
            #(quarter_ps);
            rxc = 1'b0;
            #(quarter_ps);
        end
    end

    // The frame goes out with preamble, SFD and FCS. bad_fcs inverts one FCS
    // bit, and error_byte raises RX_ER on that frame byte.
    task automatic send_frame(input frame_t frame, input bit bad_fcs = 1'b0,
                              input int error_byte = -1);
        logic [31:0] fcs;
        fcs = frame_crc(frame) ^ (bad_fcs ? 32'h0000_0100 : 32'd0);
        for (int i = 0; i < 7; i++)
            rx_queue.push_back({2'b10, 8'h55});
        rx_queue.push_back({2'b10, 8'hD5});
        foreach (frame[i])
            rx_queue.push_back({1'b1, i == error_byte, frame[i]});
        for (int i = 0; i < 4; i++)
            rx_queue.push_back({2'b10, fcs[8 * i +: 8]});
        for (int i = 0; i < MIN_GAP; i++)
            rx_queue.push_back(10'd0);
    endtask

    // Returns when the last queued byte has left
    task automatic wait_sent();
        while (rx_queue.size() > 0)
            @(posedge rxc);
    endtask

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // Source of the last request sent with each sequence number, which its
    // response must go back to
    logic [47:0] sent_mac  [int];
    logic [31:0] sent_ip   [int];
    logic [15:0] sent_port [int];

    task automatic send_request_frame(input int sequence_number, input frame_t frame,
                                      input bit bad_fcs = 1'b0, input int error_byte = -1);
        sent_mac[sequence_number]  = mac_field(frame, 6);
        sent_ip[sequence_number]   = field(frame, 26, 4);
        sent_port[sequence_number] = half(frame, 34);
        send_frame(frame, bad_fcs, error_byte);
    endtask

    task automatic send_request(input int          sequence_number,
                                input logic [7:0]  command,
                                input int          count,
                                input logic [31:0] address,
                                input logic [31:0] words [$]);
        send_request_frame(sequence_number,
                           request_frame(request_payload(MAGIC, 16'(sequence_number), command,
                                                         8'(count), 8'd0, 8'd0, address,
                                                         words)));
    endtask

    logic [47:0] arp_sent_mac;
    logic [31:0] arp_sent_ip;

    // Frames to a foreign unicast address, which the board must drop
    int foreign_count = 0;

    task automatic send_foreign(input int count);
        frame_t frame;
        for (int n = 0; n < count; n++) begin
            frame = {};
            put(frame, 48'h02_00_00_00_00_99, 6);
            put(frame, host_mac, 6);
            put(frame, 16'h88B5, 2);
            for (int i = 14; i < 60; i++)
                frame.push_back(8'(foreign_count + i));
            foreign_count++;
            send_frame(frame);
        end
    endtask

    task automatic send_arp_request(input logic [31:0] target_ip,
                                    input logic [47:0] destination_mac = 48'hFFFF_FFFF_FFFF);
        arp_sent_mac = host_mac;
        arp_sent_ip  = host_ip;
        send_frame(arp_frame(destination_mac, 16'h0001, target_ip));
    endtask

    // ------------------------------------------------------------------------
    // Transmit side from the board
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [15:0]       magic;
        logic [15:0]       sequence_number;
        logic [7:0]        command;
        logic [7:0]        count;
        logic [7:0]        status;
        logic [7:0]        reserved;
        logic [31:0]       address;
        logic [6:0]        words;
        logic [63:0][31:0] data;
        logic [47:0]       destination_mac;
        logic [31:0]       destination_ip;
        logic [15:0]       destination_port;
        logic [47:0]       source_mac;
        logic [31:0]       source_ip;
        logic [15:0]       source_port;
        logic [10:0]       length;
        logic [63:0]       start_ps;
        logic [63:0]       end_ps;
    } response_t;

    typedef struct packed {
        logic [47:0] destination_mac;
        logic [47:0] source_mac;
        logic [15:0] operation;
        logic [47:0] sender_mac;
        logic [31:0] sender_ip;
        logic [47:0] target_mac;
        logic [31:0] target_ip;
        logic [10:0] length;
        logic [63:0] start_ps;
    } arp_reply_t;

    response_t  response_queue [$];
    arp_reply_t arp_queue [$];
    frame_t     dump_queue [$];
    response_t  last_response;
    arp_reply_t last_arp;

    int          excused_frames = 0;
    logic [7:0]  tx_bytes [MAX_BYTES];
    int          tx_count    = 0;
    bit          tx_in_frame = 1'b0;
    bit          tx_error    = 1'b0;
    bit          tx_excused  = 1'b0;
    bit          tx_held     = 1'b0;
    int          tx_idle     = 1000;
    bit          tx_seen     = 1'b0;
    logic [63:0] tx_start;
    logic [3:0]  tx_low;
    logic        tx_valid;

    always @(posedge txc) begin
        tx_low   = txd;
        tx_valid = tx_ctl;
    end

    always @(negedge txc)
        take_byte(tx_valid, tx_valid ^ tx_ctl, {txd, tx_low});

    task automatic take_byte(input bit valid, input bit symbol_error, input logic [7:0] data);
        if (valid) begin
            if (!tx_in_frame) begin
                if (tx_seen && tx_idle < MIN_GAP && !excuse)
                    error($sformatf("inter-frame gap of %0d bytes", tx_idle));
                tx_in_frame = 1'b1;
                tx_count    = 0;
                tx_error    = 1'b0;
                tx_excused  = 1'b0;
                tx_held     = 1'b0;
                tx_start    = $time;
            end
            tx_excused = tx_excused || excuse;
            tx_held    = tx_held || phy_held;
            tx_error   = tx_error || symbol_error;
            if (tx_count < MAX_BYTES)
                tx_bytes[tx_count] = data;
            tx_count++;
        end else begin
            if (symbol_error && !excuse && !tx_excused)
                error("TX_ER outside a frame");
            if (tx_in_frame) begin
                tx_excused = tx_excused || excuse;
                finish_frame();
            end
            tx_in_frame = 1'b0;
            tx_idle     = (tx_idle < 1000000) ? tx_idle + 1 : tx_idle;
        end
    endtask

    task automatic finish_frame();
        frame_t      frame;
        bit          preamble_good;
        logic [31:0] fcs;

        tx_seen = 1'b1;
        tx_idle = 0;
        if (tx_held || phy_held) begin
            held_frames++;
            return;
        end
        preamble_good = tx_count >= 8 && tx_bytes[7] == 8'hD5;
        for (int i = 0; i < 7 && i < tx_count; i++)
            preamble_good = preamble_good && tx_bytes[i] == 8'h55;

        if (!preamble_good || tx_error || tx_count < 8 + 64 || tx_count > 8 + 1518) begin
            if (tx_excused)
                excused_frames++;
            else
                error($sformatf("frame of %0d bytes, TX_ER %0d, preamble %0s", tx_count,
                                tx_error, preamble_good ? "good" : "bad"));
        end else begin
            for (int i = 8; i < tx_count - 4; i++)
                frame.push_back(tx_bytes[i]);
            fcs = {tx_bytes[tx_count - 1], tx_bytes[tx_count - 2],
                   tx_bytes[tx_count - 3], tx_bytes[tx_count - 4]};
            if (fcs != frame_crc(frame)) begin
                if (tx_excused)
                    excused_frames++;
                else
                    error($sformatf("FCS %08x, expected %08x", fcs, frame_crc(frame)));
            end else begin
                classify(frame);
            end
        end
    endtask

    // ARP replies, bridge responses and dump packets by EtherType and magic
    function automatic void classify(input frame_t frame);
        logic [15:0] ethertype;
        ethertype = half(frame, 12);
        if (ethertype == 16'h0806)
            take_arp(frame);
        if (ethertype == 16'h0800 && frame.size() >= 46 && frame[23] == 8'd17) begin
            if (half(frame, 42) == MAGIC) begin
                take_response(frame);
            end else if (field(frame, 42, 4) == DUMP_MAGIC) begin
                dump_frames++;
                if (KEEP_DUMPS)
                    dump_queue.push_back(frame);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Response and ARP reply checks
    // ------------------------------------------------------------------------

    function automatic void take_response(input frame_t frame);
        response_t   response;
        int          ip_total;
        int          udp_length;
        int          carried;
        int          sequence_number;
        string       fault;

        response                  = '0;
        response.destination_mac  = mac_field(frame, 0);
        response.source_mac       = mac_field(frame, 6);
        response.source_ip        = field(frame, 26, 4);
        response.destination_ip   = field(frame, 30, 4);
        response.source_port      = half(frame, 34);
        response.destination_port = half(frame, 36);
        response.magic            = half(frame, 42);
        response.sequence_number  = half(frame, 44);
        response.command          = frame[46];
        response.count            = frame[47];
        response.status           = frame[48];
        response.reserved         = frame[49];
        response.address          = field(frame, 50, 4);
        response.length           = 11'(frame.size());
        response.start_ps         = tx_start;
        response.end_ps           = $time;
        sequence_number           = int'(response.sequence_number);

        ip_total   = int'(field(frame, 16, 2));
        udp_length = int'(field(frame, 38, 2));
        carried    = (udp_length - 20) / 4;
        for (int i = 0; i < 64 && i < carried; i++)
            response.data[i] = field(frame, 54 + 4 * i, 4);
        response.words = 7'((carried > 64) ? 64 : (carried < 0 ? 0 : carried));

        // Header and length fields
        fault = "";
        if (field(frame, 14, 2) != 32'h4500)
            fault = {fault, " version, IHL or type of service"};
        if (ip_total != udp_length + 20)
            fault = {fault, " IP and UDP lengths"};
        if (field(frame, 18, 4) != 32'h0000_4000)
            fault = {fault, " identification or DF"};
        if (field(frame, 22, 2) != 32'h4011)
            fault = {fault, " TTL or protocol"};
        if (header_sum(frame) != 16'hFFFF)
            fault = {fault, " header checksum"};
        if (field(frame, 40, 2) != 32'd0)
            fault = {fault, " UDP checksum"};
        if (frame.size() != ((14 + ip_total < 60) ? 60 : 14 + ip_total))
            fault = {fault, $sformatf(" frame length %0d for IP length %0d", frame.size(),
                                      ip_total)};
        if (response.reserved != 8'd0 || response.status > 8'd3)
            fault = {fault, " status or zero byte"};
        if (udp_length < 20 || (udp_length - 20) % 4 != 0 ||
            carried != ((response.command == READ_REGISTER ||
                         response.command == READ_SDRAM) ? int'(response.count) : 0))
            fault = {fault, $sformatf(" %0d words carried for command %0d count %0d", carried,
                                      response.command, response.count)};
        if (response.source_mac != board_mac || response.source_ip != board_ip ||
            response.source_port != board_port)
            fault = {fault, " source address"};
        if (!sent_mac.exists(sequence_number))
            fault = {fault, " sequence number never sent"};
        else if (response.destination_mac != sent_mac[sequence_number] ||
                 response.destination_ip != sent_ip[sequence_number] ||
                 response.destination_port != sent_port[sequence_number])
            fault = {fault, " destination differs from the request's source"};
        if (fault != "")
            error($sformatf("response %0d:%0s", sequence_number, fault));

        response_queue.push_back(response);
        responses++;
        if (!quiet)
            $display("%0s host: response %0d command %0d count %0d status %0d", stamp(),
                     sequence_number, response.command, response.count, response.status);
    endfunction

    function automatic void take_arp(input frame_t frame);
        arp_reply_t reply;
        reply.destination_mac = mac_field(frame, 0);
        reply.source_mac      = mac_field(frame, 6);
        reply.operation       = half(frame, 20);
        reply.sender_mac      = mac_field(frame, 22);
        reply.sender_ip       = field(frame, 28, 4);
        reply.target_mac      = mac_field(frame, 32);
        reply.target_ip       = field(frame, 38, 4);
        reply.length          = 11'(frame.size());
        reply.start_ps        = tx_start;
        if (field(frame, 14, 4) != 32'h0001_0800 || field(frame, 18, 2) != 32'h0604 ||
            reply.operation != 16'h0002 || frame.size() != 60)
            error("ARP reply header or length");
        if (reply.source_mac != board_mac || reply.sender_mac != board_mac ||
            reply.sender_ip != board_ip)
            error("ARP reply sender");
        if (reply.destination_mac != arp_sent_mac || reply.target_mac != arp_sent_mac ||
            reply.target_ip != arp_sent_ip)
            error("ARP reply target differs from the request's sender");
        arp_queue.push_back(reply);
        arp_replies++;
    endfunction

    // ------------------------------------------------------------------------
    // Waiting for answers
    // ------------------------------------------------------------------------

    // Takes the first response with this sequence number into last_response
    task automatic wait_response(input int sequence_number, input real wait_us,
                                 output bit found);
        real deadline;
        deadline = $realtime + wait_us * 1.0e6;
        found    = 1'b0;
        forever begin
            for (int i = 0; i < response_queue.size(); i++) begin
                if (response_queue[i].sequence_number == 16'(sequence_number)) begin
                    last_response = response_queue[i];
                    response_queue.delete(i);
                    found = 1'b1;
                    break;
                end
            end
            if (found || $realtime >= deadline)
                break;
            #10000.0;
        end
    endtask

    task automatic wait_arp(input real wait_us, output bit found);
        real deadline;
        deadline = $realtime + wait_us * 1.0e6;
        found    = 1'b0;
        while (arp_queue.size() == 0 && $realtime < deadline)
            #10000.0;
        if (arp_queue.size() > 0) begin
            last_arp = arp_queue.pop_front();
            found    = 1'b1;
        end
    endtask

    function automatic int pending_responses();
        return response_queue.size() + arp_queue.size();
    endfunction

    function automatic void clear_responses();
        response_queue = {};
        arp_queue      = {};
    endfunction

    // ------------------------------------------------------------------------
    // Transactions
    // ------------------------------------------------------------------------

    logic [31:0] no_words [$];

    // One request with a fresh sequence number, repeated with the same number
    // when no response arrives within timeout_us. status is -1 when every
    // attempt went unanswered.
    task automatic transact(input  logic [7:0]  command,
                            input  logic [31:0] address,
                            input  int          count,
                            input  logic [31:0] write_words [$],
                            output logic [31:0] read_words [$],
                            output int          status);
        int sequence_number;
        bit found;
        sequence_number = next_sequence;
        next_sequence   = (next_sequence + 1) % 65536;
        read_words      = {};
        found           = 1'b0;
        for (int attempt = 0; attempt < attempts && !found; attempt++) begin
            send_request(sequence_number, command, count, address, write_words);
            wait_response(sequence_number, timeout_us, found);
        end
        if (!found) begin
            error($sformatf("no response to request %0d after %0d attempts", sequence_number,
                            attempts));
            status = -1;
        end else begin
            status = int'(last_response.status);
            for (int i = 0; i < int'(last_response.words); i++)
                read_words.push_back(last_response.data[i]);
        end
    endtask

    task automatic reg_read(input logic [15:0] address, input int count,
                            output logic [31:0] words [$], output int status);
        transact(READ_REGISTER, {16'd0, address}, count, no_words, words, status);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] words [$],
                             output int status);
        logic [31:0] unused [$];
        transact(WRITE_REGISTER, {16'd0, address}, words.size(), words, unused, status);
    endtask

    task automatic sdram_read(input logic [16:0] address, input int count,
                              output logic [31:0] words [$], output int status);
        transact(READ_SDRAM, {15'd0, address}, count, no_words, words, status);
    endtask

    task automatic sdram_write(input logic [16:0] address, input logic [31:0] words [$],
                               output int status);
        logic [31:0] unused [$];
        transact(WRITE_SDRAM, {15'd0, address}, words.size(), words, unused, status);
    endtask

    // ------------------------------------------------------------------------
    // Word buffers
    // ------------------------------------------------------------------------
    // For callers without queues. The words of a write are taken from
    // request_words, those of a read land in reply_words, and reply_ps is the
    // end of the response frame. send_once never repeats, for a request whose
    // repeat would act again, and returns status -1 when nothing came back.
    logic [31:0] request_words [64];
    logic [31:0] reply_words [64];
    int          reply_count = 0;
    real         reply_ps    = -1.0;

    task automatic transfer(input  logic [7:0]  command,
                            input  logic [31:0] address,
                            input  int          count,
                            output int          status);
        logic [31:0] words [$];
        logic [31:0] read_words [$];
        words = {};
        if (command == WRITE_REGISTER || command == WRITE_SDRAM)
            for (int i = 0; i < count && i < 64; i++)
                words.push_back(request_words[i]);
        transact(command, address, count, words, read_words, status);
        take_reply(read_words, status);
    endtask

    task automatic send_once(input  logic [7:0]  command,
                             input  logic [31:0] address,
                             input  int          count,
                             input  real         wait_us,
                             output int          status);
        logic [31:0] words [$];
        logic [31:0] read_words [$];
        int          sequence_number;
        bit          found;
        words = {};
        if (command == WRITE_REGISTER || command == WRITE_SDRAM)
            for (int i = 0; i < count && i < 64; i++)
                words.push_back(request_words[i]);
        sequence_number = next_sequence;
        next_sequence   = (next_sequence + 1) % 65536;
        send_request(sequence_number, command, count, address, words);
        wait_response(sequence_number, wait_us, found);
        status     = found ? int'(last_response.status) : -1;
        read_words = {};
        if (found)
            for (int i = 0; i < int'(last_response.words); i++)
                read_words.push_back(last_response.data[i]);
        take_reply(read_words, status);
    endtask

    // post sends a request and returns at once with its sequence number, and
    // collect waits once for that response. Between them the caller may
    // send another request, so that the bridge finds both in its FIFO.
    task automatic post(input  logic [7:0]  command,
                        input  logic [31:0] address,
                        input  int          count,
                        output int          sequence_number);
        logic [31:0] words [$];
        words = {};
        if (command == WRITE_REGISTER || command == WRITE_SDRAM)
            for (int i = 0; i < count && i < 64; i++)
                words.push_back(request_words[i]);
        sequence_number = next_sequence;
        next_sequence   = (next_sequence + 1) % 65536;
        send_request(sequence_number, command, count, address, words);
    endtask

    task automatic collect(input int sequence_number, input real wait_us, output int status);
        logic [31:0] read_words [$];
        bit          found;
        wait_response(sequence_number, wait_us, found);
        status     = found ? int'(last_response.status) : -1;
        read_words = {};
        if (found)
            for (int i = 0; i < int'(last_response.words); i++)
                read_words.push_back(last_response.data[i]);
        take_reply(read_words, status);
    endtask

    function automatic void take_reply(input logic [31:0] read_words [$], input int status);
        reply_count = read_words.size();
        reply_ps    = status < 0 ? -1.0 : real'(last_response.end_ps);
        for (int i = 0; i < 64; i++)
            reply_words[i] = (i < reply_count) ? read_words[i] : 32'h0;
    endfunction

    // Board MAC address for an IP address, found is 0 without a reply
    task automatic arp_query(input logic [31:0] target_ip, output logic [47:0] mac,
                             output bit found);
        send_arp_request(target_ip);
        wait_arp(timeout_us, found);
        mac = found ? last_arp.sender_mac : 48'd0;
        if (found && last_arp.sender_ip != target_ip)
            error($sformatf("ARP reply for %08x to a query for %08x", last_arp.sender_ip,
                            target_ip));
    endtask

endmodule
