// ============================================================================
// host_access.svh  Register, SDRAM window, MDIO and ARP sweep of tb_top
// ============================================================================
// Included in tb_top, whose host tasks and counters it uses.

    mdio_phy #(
        .ADDRESS (5'd1)
    ) mdio_part (
        .mdc  (phy_mdc),
        .mdio (phy_mdio)
    );

    // ------------------------------------------------------------------------
    // Sweep with +host_access
    // ------------------------------------------------------------------------
    // The base set not in force (set 1) takes the SDRAM writes. They must be
    // refused before tag 0 settles and executed after it. The network
    // registers are written with the values they hold, because any other
    // value would send the dumps and responses elsewhere.
    localparam logic [16:0] SWEEP_SDRAM_ADDRESS = 17'h11000;
    localparam int          SWEEP_WORDS         = 64;
    localparam logic [15:0] SWEEP_LENGTH        = 16'h0020;
    localparam logic [15:0] SWEEP_WEIGHT_SET    = 16'h002C;
    localparam logic [15:0] SWEEP_MDIO_COMMAND  = 16'h0060;
    localparam logic [15:0] SWEEP_MDIO_STATUS   = 16'h0064;
    localparam real         SWEEP_MDIO_POLL_PS  = 5.0e6;

    bit host_access_asked = 1'b0;
    bit host_access_done  = 1'b0;
    int host_access_checks = 0;

    task automatic sweep_expect(input bit good, input string text);
        host_access_checks++;
        if (!good) begin
            $display("%0s ERROR: host access: %0s", stamp(), text);
            errors++;
        end
    endtask

    task automatic sweep_register(input logic [15:0] address, input logic [31:0] value,
                                  input logic [31:0] expected);
        logic [31:0] data;
        held_write(address, value);
        held_read(address, data);
        sweep_expect(data === expected, $sformatf("0x%04x written with 0x%08x reads 0x%08x, not 0x%08x",
                                                  address, value, data, expected));
    endtask

    task automatic sweep_same(input logic [15:0] address);
        logic [31:0] data;
        held_read(address, data);
        sweep_register(address, data, data);
    endtask

    task automatic sweep_mdio(input logic [26:0] command, output logic [31:0] status_word);
        int polls;
        held_write(SWEEP_MDIO_COMMAND, {5'd0, command});
        polls = 0;
        do begin
            #(SWEEP_MDIO_POLL_PS);
            held_read(SWEEP_MDIO_STATUS, status_word);
            polls++;
        end while (status_word[16] && polls < 20);
        sweep_expect(!status_word[16], $sformatf("MDIO frame 0x%07x still busy after %0d polls", command, polls));
    endtask

    task automatic sweep_sdram(input int expected_status);
        int          status;
        logic [31:0] data;
        for (int index = 0; index < SWEEP_WORDS; index++)
            host.request_words[index] = 32'hC0DE_0000 | 32'(index) | (expected_status == 0 ? 32'h0010_0000 : 0);
        host.transfer(WRITE_SDRAM, {15'd0, SWEEP_SDRAM_ADDRESS}, SWEEP_WORDS, status);
        sweep_expect(status == expected_status &&
                     int'(host.last_response.count) == (expected_status == 0 ? SWEEP_WORDS : 0),
                     $sformatf("SDRAM write of %0d words answered with status %0d, %0d executed, expected status %0d",
                               SWEEP_WORDS, status, host.last_response.count, expected_status));
        if (expected_status != 0)
            return;
        held_request(READ_SDRAM, {15'd0, SWEEP_SDRAM_ADDRESS}, SWEEP_WORDS, status);
        for (int index = 0; index < SWEEP_WORDS; index++) begin
            data = 32'hC0DE_0000 | 32'h0010_0000 | 32'(index);
            sweep_expect(status == 0 && host.reply_words[index] === data &&
                         sdram_part.peek(int'(SWEEP_SDRAM_ADDRESS) + index) === data,
                         $sformatf("SDRAM word 0x%05x reads 0x%08x through the bridge and 0x%08x in the part, not 0x%08x",
                                   int'(SWEEP_SDRAM_ADDRESS) + index, host.reply_words[index],
                                   sdram_part.peek(int'(SWEEP_SDRAM_ADDRESS) + index), data));
        end
    endtask

    initial begin : host_access_sweep
        logic [31:0] data;
        logic [31:0] original;
        logic [47:0] mac;
        bit          found;

        #2;
        host_access_asked = $test$plusargs("host_access");
        if (host_access_asked) begin

            // Refused while tag 0 has not settled
            wait (core_cycles >= SETTLE_CYCLES / 4);
            bus_acquire();
            sweep_sdram(2);
            bus_release();

            // Executed once it has
            wait (core_cycles >= SETTLE_CYCLES);
            do begin
                register_read(STATUS, data);
                if (!data[22])
                    #(slot_ps);
            end while (!data[22]);
            bus_acquire();
            sweep_sdram(0);

            // Shadow and read-write registers
            held_read(SWEEP_LENGTH, original);
            sweep_register(SWEEP_LENGTH, 32'd10, 32'(LENGTH_MIN));
            sweep_register(SWEEP_LENGTH, 32'd40000, 32'd29630);
            sweep_register(SWEEP_LENGTH, 32'd1234, 32'd1234);
            sweep_register(SWEEP_LENGTH, original, original);
            held_read(REFERENCE_BEAMS, original);
            sweep_register(REFERENCE_BEAMS, 32'h0000_7F7F, 32'h0000_4747);
            sweep_register(REFERENCE_BEAMS, 32'h0000_0305, 32'h0000_0305);
            sweep_register(REFERENCE_BEAMS, original, original);
            held_read(SOLVER_GAIN, original);
            sweep_register(SOLVER_GAIN, 32'hFFFF_FFFF, 32'h0000_0F0F);
            sweep_register(SOLVER_GAIN, original, original);
            sweep_register(SWEEP_WEIGHT_SET, 32'd1, 32'd1);
            sweep_register(SWEEP_WEIGHT_SET, 32'd0, 32'd0);
            held_read(WEIGHT_LATENCY, original);
            sweep_register(WEIGHT_LATENCY, 32'h1234_BEEF, 32'h0000_BEEF);
            sweep_register(WEIGHT_LATENCY, original, original);
            for (logic [15:0] address = 16'h0040; address <= 16'h005C; address += 16'h0004)
                sweep_same(address);
            held_read(LENGTH_ACTIVE, data);
            sweep_expect(data == 32'(LENGTH), $sformatf("LENGTH_ACTIVE reads %0d", data));

            // Management frames to the PHY model at address 1
            sweep_mdio({1'b1, 5'd1, 5'd9, 16'h1234}, data);
            sweep_expect(mdio_part.registers[9] == 16'h1234 && mdio_part.frames_written == 1,
                         $sformatf("MDIO write left PHY register 9 at 0x%04x", mdio_part.registers[9]));
            sweep_mdio({1'b0, 5'd1, 5'd9, 16'h0000}, data);
            sweep_expect(data[15:0] == 16'h1234, $sformatf("MDIO read of register 9 gave 0x%04x", data[15:0]));
            sweep_mdio({1'b0, 5'd1, 5'd2, 16'h0000}, data);
            sweep_expect(data[15:0] == 16'h5A02 && mdio_part.frames_read == 2,
                         $sformatf("MDIO read of register 2 gave 0x%04x", data[15:0]));

            // ARP for the board's address
            host.arp_query(host.board_ip, mac, found);
            sweep_expect(found && mac == host.board_mac, $sformatf("ARP reply %0s, MAC %012x",
                                                                   found ? "received" : "missing", mac));
            bus_release();
            host_access_done = 1'b1;
            $display("%0s host access: %0d checks", stamp(), host_access_checks);
        end
    end

    task automatic host_access_report();
        if (host_access_asked && !host_access_done) begin
            $display("%0s ERROR: host access sweep did not finish, %0d checks made", stamp(),
                     host_access_checks);
            errors++;
        end
    endtask
