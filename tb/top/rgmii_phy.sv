// ============================================================================
// rgmii_phy.sv  RGMII PHY model with frame dump and checks
// ============================================================================
`timescale 1ps / 1fs

module rgmii_phy #(
    parameter real SETUP_PS  = 1200.0,
    parameter real HOLD_PS   = 1200.0,
    parameter int  MIN_GAP   = 12,
    parameter int  MAX_BYTES = 2048
) (
    input  wire        txc,
    input  wire        tx_ctl,
    input  wire [3:0]  txd,
    input  wire        phy_reset_n,
    input  wire        excuse,
    output int         frames,
    output int         host_frames,
    output int         errors,
    output logic       in_frame
);

    // ------------------------------------------------------------------------
    // Ethernet CRC-32
    // ------------------------------------------------------------------------
    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] c;
        c = crc ^ {24'h0, data};
        for (int i = 0; i < 8; i++)
            c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
        return c;
    endfunction

    // ------------------------------------------------------------------------
    // Dump file
    // ------------------------------------------------------------------------
    string dump_name;
    int    dump_file = 0;

    initial begin
        frames      = 0;
        host_frames = 0;
        errors      = 0;
        in_frame = 1'b0;
        if (!$value$plusargs("dump=%s", dump_name)) begin
            $display("ERROR: PHY: +dump not given");
            errors++;
        end else begin
            dump_file = $fopen(dump_name, "w");
            if (dump_file == 0) begin
                $display("ERROR: PHY: cannot open %0s", dump_name);
                errors++;
            end
        end
    end

    final begin
        if (dump_file != 0)
            $fclose(dump_file);
    end

    task automatic violation(input string text, input bit excused);
        if (excused) begin
            $display("[%0.3f us] PHY: %0s (during a reset, allowed)", $realtime * 1.0e-6, text);
        end else begin
            $display("[%0.3f us] ERROR: PHY: %0s", $realtime * 1.0e-6, text);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Transmit timing
    // ------------------------------------------------------------------------
    // The MAC is expected to centre TXC in the data eye (90-degree clock), so
    // the model samples on the TXC edges and checks setup and hold around them.
    real last_change_ps = -1.0e9;
    real last_edge_ps   = -1.0e9;
    real last_rise_ps   = -1.0e9;
    bit  frame_excused;

    initial forever begin
        @(txd or tx_ctl);
        if ($realtime - last_edge_ps < HOLD_PS && $realtime > 0.0)
            violation($sformatf("hold %0.0f ps after TXC edge", $realtime - last_edge_ps),
                      excuse || frame_excused || !in_frame && !tx_ctl);
        last_change_ps = $realtime;
    end

    task automatic check_setup();
        if ($realtime - last_change_ps < SETUP_PS)
            violation($sformatf("setup %0.0f ps before TXC edge", $realtime - last_change_ps),
                      excuse || frame_excused || !in_frame && !tx_ctl);
        last_edge_ps = $realtime;
    endtask

    // ------------------------------------------------------------------------
    // Receiver of the transmit side
    // ------------------------------------------------------------------------
    logic [3:0] low_nibble;
    logic       ctl_rise;
    logic [7:0] bytes [MAX_BYTES];
    int         byte_count;
    int         idle_count = 0;
    bit         frame_error;
    bit         frame_held;
    int         held_frames = 0;
    bit         seen_frame = 1'b0;
    real        frame_start_ps;

    // Start and state of the last frame, valid when frames changes
    real        last_start_ps = -1.0;
    bit         last_whole    = 1'b0;

    always @(posedge txc) begin
        check_setup();
        if (in_frame && (($realtime - last_rise_ps) < 7900.0 || ($realtime - last_rise_ps) > 8100.0))
            violation($sformatf("TXC period %0.0f ps in a frame", $realtime - last_rise_ps),
                      excuse || frame_excused);
        last_rise_ps = $realtime;
        low_nibble   = txd;
        ctl_rise     = tx_ctl;
    end

    always @(negedge txc) begin
        check_setup();
        receive_byte(ctl_rise, ctl_rise ^ tx_ctl, {txd, low_nibble});
    end

    task automatic receive_byte(input bit enable, input bit error, input logic [7:0] data);
        if (enable) begin
            if (!in_frame) begin
                in_frame       = 1'b1;
                byte_count     = 0;
                frame_error    = 1'b0;
                frame_excused  = excuse;
                frame_start_ps = $realtime;
                frame_held     = 1'b0;
                if (seen_frame && idle_count < MIN_GAP)
                    violation($sformatf("inter-frame gap of %0d bytes", idle_count), excuse);
            end
            if (excuse)
                frame_excused = 1'b1;
            if (phy_reset_n !== 1'b1)
                frame_held = 1'b1;
            if (error)
                frame_error = 1'b1;
            if (byte_count < MAX_BYTES)
                bytes[byte_count] = data;
            byte_count++;
        end else begin
            // Carrier extension and false carrier are not used on this link,
            // and a frame edge inside a clock cycle shows up here as well.
            if (error)
                violation("TX_ER or odd nibble outside a frame", excuse || frame_excused);
            if (in_frame)
                finish_frame();
            in_frame   = 1'b0;
            idle_count = (idle_count < 1000000) ? idle_count + 1 : idle_count;
        end
    endtask

    // Bridge responses and ARP replies go to the host model, which checks
    // them, and stay out of the dump file
    function automatic bit for_host();
        if (byte_count < 8 + 64)
            return 1'b0;
        if ({bytes[20], bytes[21]} == 16'h0806)
            return 1'b1;
        return {bytes[20], bytes[21]} == 16'h0800 && bytes[31] == 8'd17 &&
               {bytes[50], bytes[51]} == 16'h5342;
    endfunction

    task automatic finish_frame();
        logic [31:0] crc;
        logic [31:0] fcs;
        bit          preamble_good;
        bit          fcs_good;
        bit          whole;
        bit          excused;

        excused       = frame_excused || excuse;
        seen_frame    = 1'b1;
        idle_count    = 0;
        preamble_good = byte_count >= 8 && bytes[7] == 8'hD5;
        for (int i = 0; i < 7 && i < byte_count; i++)
            if (bytes[i] != 8'h55)
                preamble_good = 1'b0;

        fcs_good = 1'b0;
        if (preamble_good && byte_count >= 8 + 64 && byte_count <= MAX_BYTES) begin
            crc = 32'hFFFF_FFFF;
            for (int i = 8; i < byte_count - 4; i++)
                crc = crc32_byte(crc, bytes[i]);
            crc = ~crc;
            fcs = {bytes[byte_count - 1], bytes[byte_count - 2],
                   bytes[byte_count - 3], bytes[byte_count - 4]};
            fcs_good = fcs == crc;
        end
        whole = !frame_error && preamble_good && byte_count >= 8 + 64 && byte_count <= MAX_BYTES
                && fcs_good;
        last_start_ps = frame_start_ps;
        last_whole    = whole;
        frames++;

        // A PHY held in reset drops every frame that meets the reset. A
        // frame cut by a domain reset is dropped as a host would drop it.
        // Any other bad frame goes into the dump and counts as an error.
        if (frame_held) begin
            held_frames++;
        end else if (!whole && excused) begin
            violation($sformatf("frame of %0d bytes dropped, TX_ER %0d, preamble %0s, FCS %0s",
                                byte_count, frame_error, preamble_good ? "good" : "bad",
                                fcs_good ? "good" : "bad"), 1'b1);
        end else if (whole && for_host()) begin
            host_frames++;
        end else begin
            if (dump_file != 0)
                $fwrite(dump_file, "%0d ", $rtoi(frame_start_ps / 1000.0));
            if (frame_error || !preamble_good || byte_count > MAX_BYTES) begin
                if (dump_file != 0)
                    $fwrite(dump_file, "ERROR\n");
                if (frame_error)
                    violation("frame with TX_ER", 1'b0);
                if (!preamble_good)
                    violation("bad preamble or SFD", 1'b0);
                if (byte_count > MAX_BYTES)
                    violation($sformatf("frame of %0d bytes", byte_count), 1'b0);
            end else begin
                if (dump_file != 0) begin
                    for (int i = 8; i < byte_count; i++)
                        $fwrite(dump_file, "%02x", bytes[i]);
                    $fwrite(dump_file, "\n");
                end
                if (byte_count - 8 < 64)
                    violation($sformatf("runt frame of %0d bytes", byte_count - 8), 1'b0);
                else if (!fcs_good)
                    violation($sformatf("FCS %08x, expected %08x", fcs, crc), 1'b0);
            end
        end
        if (dump_file != 0)
            $fflush(dump_file);
    endtask

endmodule
