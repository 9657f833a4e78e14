// ============================================================================
// sdram_model.sv  SDR SDRAM part model with timing checks
// ============================================================================
`timescale 1ns / 1ps

module sdram_model #(
    // ------------------------------------------------------------------------
    // Part figures, specification section 16.1
    // ------------------------------------------------------------------------
    parameter real    T_RCD_NS         = 18.0,
    parameter real    T_RP_NS          = 18.0,
    parameter real    T_RAS_NS         = 42.0,
    parameter real    T_RAS_MAX_NS     = 100000.0,
    parameter real    T_RC_NS          = 60.0,
    parameter real    T_RFC_NS         = 60.0,
    parameter real    T_RRD_NS         = 12.0,
    parameter integer T_WR_CYCLES      = 2,
    parameter integer T_MRD_CYCLES     = 2,
    parameter real    POWER_UP_NS      = 200000.0,
    parameter integer INIT_REFRESHES   = 8,
    parameter integer REFRESH_ROWS     = 8192,
    parameter real    RETENTION_NS     = 64.0e6,
    parameter integer REFRESH_OWED_MAX = 8,

    // ------------------------------------------------------------------------
    // Pin timing, assumed figures of specification section 16.4
    // ------------------------------------------------------------------------
    // tLZ is not listed there and is assumed here as well.
    parameter real    T_AC_NS          = 5.4,
    parameter real    T_OH_NS          = 2.5,
    parameter real    T_LZ_NS          = 1.0,
    parameter real    T_HZ_NS          = 5.4,
    parameter real    T_IS_NS          = 1.5,
    parameter real    T_IH_NS          = 0.8,

    // A testbench with ideal wires sets this to the clock-pin delay plus the
    // flight of clock and DQ. Every DQ transition of the model then reaches
    // the FPGA pins when it would on the board.
    parameter real    OUTPUT_DELAY_NS  = 0.0,

    parameter integer STORE_ROWS       = 1024
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    localparam integer INHIBIT       = 0;
    localparam integer NOP           = 1;
    localparam integer ACTIVE        = 2;
    localparam integer READ          = 3;
    localparam integer WRITE         = 4;
    localparam integer PRECHARGE     = 5;
    localparam integer PRECHARGE_ALL = 6;
    localparam integer REFRESH       = 7;
    localparam integer LOAD_MODE     = 8;
    localparam integer COMMANDS      = 9;

    localparam integer CAS_LATENCY   = 3;
    localparam integer BANKS         = 4;
    localparam integer ROWS          = 8192;
    localparam integer COLUMNS       = 512;
    localparam real    REFRESH_NS    = RETENTION_NS / REFRESH_ROWS;

    // Burst length 1, sequential, CAS latency 3, single-location writes
    localparam [12:0]  MODE_WORD     = 13'h0230;

    // Initialization phases
    localparam integer POWER_UP      = 0;
    localparam integer WAITING       = 1;
    localparam integer PRECHARGED    = 2;
    localparam integer RUNNING       = 3;

    function automatic string command_name(input integer command);
        case (command)
            INHIBIT:       return "INHIBIT";
            NOP:           return "NOP";
            ACTIVE:        return "ACTIVE";
            READ:          return "READ";
            WRITE:         return "WRITE";
            PRECHARGE:     return "PRECHARGE";
            PRECHARGE_ALL: return "PRECHARGE ALL";
            REFRESH:       return "REFRESH";
            LOAD_MODE:     return "LOAD MODE";
            default:       return "?";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    // Rows get a slot of the store when first written. An unwritten word
    // reads as unknown. A row's entry holds its slot plus one, so the unset
    // entries need no initial pass.
    logic [31:0] store [0:STORE_ROWS-1][0:COLUMNS-1];
    integer      row_slot [0:BANKS*ROWS-1];
    integer      slots_used = 0;

    // Words of a row held open through a controller reset, until rewritten
    bit [COLUMNS-1:0] doubtful [0:STORE_ROWS-1];

    function automatic integer slot_of(input integer bank, input integer row,
                                       input bit allocate);
        integer key;
        key = bank * ROWS + row;
        if ((^row_slot[key]) === 1'bx || row_slot[key] == 0) begin
            if (!allocate)
                return -1;
            if (slots_used == STORE_ROWS)
                $fatal(1, "sdram_model: store full, raise STORE_ROWS above %0d", STORE_ROWS);
            slots_used    = slots_used + 1;
            row_slot[key] = slots_used;
        end
        return row_slot[key] - 1;
    endfunction

    function automatic logic [31:0] word_at(input integer bank, input integer row,
                                            input integer column);
        integer slot;
        slot = slot_of(bank, row, 1'b0);
        return (slot < 0) ? 32'bx : store[slot][column];
    endfunction

    function automatic void set_word(input integer bank, input integer row,
                                     input integer column, input logic [31:0] value,
                                     input logic [3:0] keep);
        integer slot;
        slot = slot_of(bank, row, 1'b1);
        if (keep == 4'b0000) begin
            store[slot][column]    = value;
            doubtful[slot][column] = 1'b0;
        end else
            for (int lane = 0; lane < 4; lane++)
                if (!keep[lane])
                    store[slot][column][8*lane +: 8] = value[8*lane +: 8];
    endfunction

    // ------------------------------------------------------------------------
    // Backdoor
    // ------------------------------------------------------------------------
    // The linear address is {row, bank, column}, 24 bits, so the 17-bit
    // SDRAM word address of specification section 16.2 maps onto it as is.
    function automatic void poke(input integer address, input logic [31:0] value);
        set_word((address >> 9) & 3, address >> 11, address & 511, value, 4'b0000);
    endfunction

    function automatic logic [31:0] peek(input integer address);
        return word_at((address >> 9) & 3, address >> 11, address & 511);
    endfunction

    function automatic bit guaranteed(input integer address);
        integer slot;
        slot = slot_of((address >> 9) & 3, address >> 11, 1'b0);
        return slot < 0 || !doubtful[slot][address & 511];
    endfunction

    // Lines of "address data" in hex
    task automatic load_file(input string path);
        integer file;
        integer fields;
        integer address;
        logic [31:0] value;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "sdram_model: cannot open %0s", path);
        while (!$feof(file)) begin
            fields = $fscanf(file, "%h %h\n", address, value);
            if (fields == 2)
                poke(address, value);
            else if (fields > 0)
                $fatal(1, "sdram_model: bad line in %0s", path);
        end
        $fclose(file);
    endtask

    task automatic dump_file(input string path, input integer first, input integer count);
        integer file;
        file = $fopen(path, "w");
        if (file == 0)
            $fatal(1, "sdram_model: cannot open %0s", path);
        for (int address = first; address < first + count; address++)
            $fdisplay(file, "%06h %08h", address, peek(address));
        $fclose(file);
    endtask

    // ------------------------------------------------------------------------
    // Counts and testbench hooks
    // ------------------------------------------------------------------------
    integer   command_count [0:COMMANDS-1];
    integer   reinitializations  = 0;
    integer   waived             = 0;
    real      refresh_gap_max_ns = 0.0;
    bit       initialized        = 1'b0;

    // Set for every command other than NOP and INHIBIT before the event
    integer   last_command;
    integer   last_bank;
    integer   last_row;
    integer   last_column;
    event     command_taken;

    initial
        for (int command = 0; command < COMMANDS; command++)
            command_count[command] = 0;

    function automatic integer count_of(input string name);
        for (int command = 0; command < COMMANDS; command++)
            if (command_name(command) == name)
                return command_count[command];
        $fatal(1, "sdram_model: no command named %0s", name);
    endfunction

    // ------------------------------------------------------------------------
    // Violations
    // ------------------------------------------------------------------------
    // +sdram_waive=<rule> lets a run carry on past one named rule, which is
    // printed and counted instead. Underscores stand for spaces in the rule.
    string waive_rule = "";

    initial
        if ($value$plusargs("sdram_waive=%s", waive_rule))
            for (int index = 0; index < waive_rule.len(); index++)
                if (waive_rule[index] == "_")
                    waive_rule[index] = " ";

    task automatic violation(input string rule, input string text);
        if (rule == waive_rule) begin
            waived = waived + 1;
            $display("sdram_model: waived %0s: %0s (at %0.3f ns)", rule, text, $realtime);
        end else
            $fatal(1, "sdram_model: %0s violated: %0s (at %0.3f ns)", rule, text, $realtime);
    endtask

    task automatic check_gap(input string rule, input integer command, input integer bank,
                             input string reference, input real since, input real minimum);
        if ($realtime - since < minimum - 0.001)
            violation(rule, $sformatf("%0s of bank %0d %0.3f ns after %0s, minimum %0.3f ns",
                                      command_name(command), bank, $realtime - since, reference,
                                      minimum));
    endtask

    // ------------------------------------------------------------------------
    // Part state
    // ------------------------------------------------------------------------
    localparam real LONG_AGO = -1.0e9;

    integer phase         = POWER_UP;
    integer edge_count    = 0;
    bit     cke_last      = 1'b0;
    real    quiet_since   = 0.0;
    bit     quiet         = 1'b0;
    integer init_refreshes;

    bit     bank_open      [0:BANKS-1];
    integer bank_row       [0:BANKS-1];
    real    activate_time  [0:BANKS-1];
    real    precharge_time [0:BANKS-1];
    integer write_edge     [0:BANKS-1];
    bit     tras_reported  [0:BANKS-1];
    bit     held           [0:BANKS-1];
    bit     held_past      [0:BANKS-1];
    real    last_activate  = LONG_AGO;
    real    last_refresh   = LONG_AGO;
    integer mode_edge      = -1000;

    // Refresh rate: one refresh falls due every REFRESH_NS (64 ms over 8,192
    // rows, 7.8125 us), each REFRESH pays one, and an early refresh earns no
    // credit. More than REFRESH_OWED_MAX owed is a violation, so after a
    // timely refresh the next may follow up to 62.5 us later. A stretch of
    // at least the power-up wait with only NOP or INHIBIT that ends in
    // PRECHARGE ALL is taken as a controller reset and a new initialization
    // (specification, section 16.3). It clears the count, and the retention
    // check alone covers that gap.
    real    refresh_owed   = 0.0;
    real    owed_since     = 0.0;
    bit     owing          = 1'b0;

    // Retention: every row refreshed within RETENTION_NS, the n-th REFRESH
    // refreshing the rows of REFRESH n - REFRESH_ROWS again
    real    refresh_ring [0:REFRESH_ROWS-1];
    integer refresh_number = 0;
    real    first_refresh  = 0.0;

    initial
        for (int bank = 0; bank < BANKS; bank++) begin
            bank_open[bank]      = 1'b0;
            bank_row[bank]       = 0;
            activate_time[bank]  = LONG_AGO;
            precharge_time[bank] = LONG_AGO;
            write_edge[bank]     = -1000;
            tras_reported[bank]  = 1'b0;
            held[bank]           = 1'b0;
            held_past[bank]      = 1'b0;
        end

    function automatic real owed_now();
        return refresh_owed + (owing ? ($realtime - owed_since) / REFRESH_NS : 0.0);
    endfunction

    function automatic bit reinitializing(input integer command);
        return command == PRECHARGE_ALL && phase == RUNNING && owing &&
               owed_now() > REFRESH_OWED_MAX && quiet &&
               $realtime - quiet_since >= POWER_UP_NS - 0.001;
    endfunction

    // ------------------------------------------------------------------------
    // Controller reset
    // ------------------------------------------------------------------------
    // Rows open when the controller's reset begins stay open through the
    // re-initialization, past tRAS max (specification, section 16.3). The
    // testbench calls controller_reset() as it asserts that reset, and the
    // banks open then, or opened by the ACTIVE taken on the next edge, are
    // held until the re-initialization's PRECHARGE ALL. A held row that
    // passes tRAS max is reported, counted and made unknown until rewritten.
    // Any other command ends the hold, and stops the run if tRAS max passed.
    bit     reset_in_flight = 1'b0;
    integer held_rows       = 0;
    integer doubtful_reads  = 0;

    task automatic controller_reset();
        for (int bank = 0; bank < BANKS; bank++)
            if (bank_open[bank])
                held[bank] = 1'b1;
        reset_in_flight = 1'b1;
    endtask

    task automatic forget_row(input integer bank, input integer row);
        integer slot;
        slot = slot_of(bank, row, 1'b1);
        for (int column = 0; column < COLUMNS; column++)
            store[slot][column] = 32'bx;
        doubtful[slot] = {COLUMNS{1'b1}};
    endtask

    // ------------------------------------------------------------------------
    // Input setup and hold
    // ------------------------------------------------------------------------
    real    input_change   = LONG_AGO;
    real    dq_change      = LONG_AGO;
    real    edge_time      = LONG_AGO;
    real    write_time     = LONG_AGO;
    bit     pins_checked   = 1'b0;

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        if (pins_checked && $realtime - edge_time < T_IH_NS - 0.001)
            violation("tIH", $sformatf("command, address or DQM input changed %0.3f ns after the clock",
                                       $realtime - edge_time));
        input_change = $realtime;
    end

    // ------------------------------------------------------------------------
    // Read output
    // ------------------------------------------------------------------------
    // CAS latency 3 as data sheets define it: the word of a READ on edge n
    // is driven tAC after edge n + 2 and held until tOH after edge n + 3.
    // Between words the pins are unknown, driven weakly so that another
    // driver shows up as a known level. Verilator has no drive strengths
    // and resolves a strength-qualified driver to zero, so under Verilator
    // each byte lane has one enable-gated driver, the unknown level is a
    // fixed 8'hA5, and the contention check below runs only in four-state
    // simulators.
    logic [31:0] drive_strong = 32'bz;
    logic [31:0] drive_weak   = 32'bz;

`ifdef VERILATOR
    logic [31:0] pin_value  = 32'd0;
    logic [3:0]  pin_enable = 4'b0000;

    for (genvar lane = 0; lane < 4; lane++) begin : pin_lane
        assign dq[8*lane +: 8] = pin_enable[lane] ? pin_value[8*lane +: 8] : 8'bz;
    end
`else
    assign (strong0, strong1) dq = drive_strong;
    assign (weak0, weak1)     dq = drive_weak;
`endif

    logic [31:0] pipe_word  [0:7];
    bit          pipe_valid [0:7];
    logic [31:0] out_word   = 32'bx;
    logic [3:0]  out_lanes  = 4'b0000;
    logic [3:0]  dqm_last   = 4'b0000;

    initial
        for (int slot = 0; slot < 8; slot++)
            pipe_valid[slot] = 1'b0;

    // Lane levels at a time after the edge, from the lanes driven before and
    // after it
    task automatic lane_levels(input real at, input logic [3:0] was_on, input logic [3:0] goes_on,
                               input logic [31:0] old_word, input logic [31:0] new_word,
                               output logic [31:0] known, output logic [31:0] unknown,
                               output logic [3:0] driven, output logic [31:0] level);
        known   = 32'bz;
        unknown = 32'bz;
        driven  = 4'b0000;
        level   = 32'd0;
        for (int lane = 0; lane < 4; lane++)
            if (goes_on[lane] && at >= T_AC_NS) begin
                known[8*lane +: 8] = new_word[8*lane +: 8];
                driven[lane]       = 1'b1;
                level[8*lane +: 8] = new_word[8*lane +: 8];
            end else if (was_on[lane] && !goes_on[lane] && at >= T_HZ_NS)
                ;
            else if (was_on[lane] && at < T_OH_NS) begin
                known[8*lane +: 8] = old_word[8*lane +: 8];
                driven[lane]       = 1'b1;
                level[8*lane +: 8] = old_word[8*lane +: 8];
            end else if (was_on[lane] || (goes_on[lane] && at >= T_LZ_NS)) begin
                unknown[8*lane +: 8] = 8'bx;
                driven[lane]         = 1'b1;
                level[8*lane +: 8]   = 8'hA5;
            end
    endtask

    // A level is scheduled only when it changes, because every scheduled
    // level costs the simulator a time step of its own
    logic [31:0] planned_known   = 32'bz;
    logic [31:0] planned_unknown = 32'bz;
    logic [3:0]  planned_enable  = 4'b0000;
    logic [31:0] planned_value   = 32'd0;

    task automatic schedule_output(input logic [3:0] next_lanes, input logic [31:0] next_word);
        real         times [0:3];
        logic [31:0] known;
        logic [31:0] unknown;
        logic [3:0]  driven;
        logic [31:0] level;

        times[0] = T_LZ_NS;
        times[1] = T_OH_NS;
        times[2] = T_AC_NS;
        times[3] = T_HZ_NS;
        if (out_lanes != 4'b0000 || next_lanes != 4'b0000)
            for (int step = 0; step < 4; step++) begin
                lane_levels(times[step], out_lanes, next_lanes, out_word, next_word, known, unknown,
                            driven, level);
`ifdef VERILATOR
                if (driven != planned_enable)
                    pin_enable <= #(times[step] + OUTPUT_DELAY_NS) driven;
                if (level != planned_value)
                    pin_value <= #(times[step] + OUTPUT_DELAY_NS) level;
                planned_enable = driven;
                planned_value  = level;
`endif
                if (known !== planned_known)
                    drive_strong <= #(times[step] + OUTPUT_DELAY_NS) known;
                if (unknown !== planned_unknown)
                    drive_weak <= #(times[step] + OUTPUT_DELAY_NS) unknown;
                planned_known   = known;
                planned_unknown = unknown;
            end
        out_lanes = next_lanes;
        out_word  = next_word;
    endtask

    // A known level where the model drives strongly must be its own, and a
    // known level where it drives the unknown weakly is another driver.
    // Every lane is driven as a whole.
`ifndef VERILATOR
    always @(dq or drive_strong or drive_weak) begin
        #0.001;
        if (drive_strong !== 32'bz || drive_weak !== 32'bz)
            for (int lane = 0; lane < 4; lane++)
                if ((drive_strong[8*lane +: 8] !== 8'bz && dq[8*lane +: 8] !== drive_strong[8*lane +: 8]) ||
                    (drive_weak[8*lane +: 8] === 8'bx && dq[8*lane +: 8] !== 8'bx)) begin
                    violation("DQ contention",
                              $sformatf("another driver on DQ byte %0d while the SDRAM drives it, %h",
                                        lane, dq));
                    break;
                end
    end

    wire model_quiet = drive_strong === 32'bz && drive_weak === 32'bz;
`else
    wire model_quiet = pin_enable == 4'b0000;
`endif

    always @(dq) begin
        if (pins_checked && $realtime - write_time < T_IH_NS - 0.001 && model_quiet)
            violation("tIH", $sformatf("DQ changed %0.3f ns after a WRITE", $realtime - write_time));
        dq_change = $realtime;
    end

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------
    function automatic integer decode();
        if (cs_n)
            return INHIBIT;
        case ({ras_n, cas_n, we_n})
            3'b111:  return NOP;
            3'b011:  return ACTIVE;
            3'b101:  return READ;
            3'b100:  return WRITE;
            3'b010:  return a[10] ? PRECHARGE_ALL : PRECHARGE;
            3'b001:  return REFRESH;
            3'b000:  return LOAD_MODE;
            default: return -1;
        endcase
    endfunction

    task automatic check_mode(input logic [12:0] word);
        if (word[2:0] != 3'b000)
            violation("mode", $sformatf("burst length code %b, only 000 (one word) is used", word[2:0]));
        if (word[3] != 1'b0)
            violation("mode", "interleaved burst, only sequential is used");
        if (word[6:4] != 3'b011)
            violation("mode", $sformatf("CAS latency code %b, only 011 (CL 3) is used", word[6:4]));
        if (word[8:7] != 2'b00)
            violation("mode", $sformatf("operating mode %b, only 00 is defined", word[8:7]));
        if (word[9] != 1'b1)
            violation("mode", "burst writes, only single-location writes are used");
        if (word[12:10] != 3'b000)
            violation("mode", $sformatf("reserved bits %b set", word[12:10]));
    endtask

    task automatic close_bank(input integer bank, input integer command);
        if (bank_open[bank]) begin
            check_gap("tRAS min", command, bank, "its ACTIVE", activate_time[bank], T_RAS_NS);
            if (edge_count - write_edge[bank] < T_WR_CYCLES)
                violation("tWR", $sformatf("%0s of bank %0d %0d cycles after a WRITE, minimum %0d",
                                           command_name(command), bank, edge_count - write_edge[bank],
                                           T_WR_CYCLES));
            precharge_time[bank] = $realtime;
        end
        bank_open[bank] = 1'b0;
        held[bank]      = 1'b0;
        held_past[bank] = 1'b0;
    endtask

    task automatic all_idle(input integer command);
        for (int bank = 0; bank < BANKS; bank++) begin
            if (bank_open[bank])
                violation("bank state", $sformatf("%0s with bank %0d open", command_name(command), bank));
            check_gap("tRP", command, bank, "its precharge", precharge_time[bank], T_RP_NS);
        end
    endtask

    task automatic take_refresh();
        real retained;
        if (refresh_number == 0)
            first_refresh = $realtime;
        retained = (refresh_number < REFRESH_ROWS) ? first_refresh
                                                   : refresh_ring[refresh_number % REFRESH_ROWS];
        if ($realtime - retained > RETENTION_NS)
            violation("retention", $sformatf("REFRESH %0d reaches rows last refreshed %0.3f us ago, limit %0.3f us",
                                             refresh_number, ($realtime - retained) / 1000.0,
                                             RETENTION_NS / 1000.0));
        refresh_ring[refresh_number % REFRESH_ROWS] = $realtime;
        refresh_number = refresh_number + 1;

        if (phase == RUNNING && last_refresh > 0.0 && $realtime - last_refresh > refresh_gap_max_ns)
            refresh_gap_max_ns = $realtime - last_refresh;
        refresh_owed = owed_now() - 1.0;
        if (refresh_owed < 0.0)
            refresh_owed = 0.0;
        owed_since = $realtime;
        last_refresh = $realtime;
    endtask

    always @(posedge clk) begin : edge_block
        integer command;
        integer bank;
        integer row;
        integer column;
        bit     taken;
        logic [3:0]  next_lanes;
        logic [31:0] next_word;

        edge_count = edge_count + 1;
        command    = INHIBIT;

        // Power-up: the pins are not judged until CKE is high with a NOP or
        // INHIBIT on them.
        if (!pins_checked && cke === 1'b1 && (cs_n === 1'b1 ||
                ({cs_n, ras_n, cas_n, we_n} === 4'b0111))) begin
            pins_checked = 1'b1;
            phase        = WAITING;
            quiet        = 1'b1;
            quiet_since  = $realtime;
        end

        if (pins_checked) begin
            if ($realtime - input_change < T_IS_NS - 0.001)
                violation("tIS", $sformatf("command, address or DQM input changed %0.3f ns before the clock",
                                           $realtime - input_change));
            if ((^{cke, cs_n}) === 1'bx || (!cs_n && (^{ras_n, cas_n, we_n}) === 1'bx))
                violation("input", $sformatf("unknown CKE or command input, CKE %b, CS_n %b, RAS_n %b, CAS_n %b, WE_n %b",
                                             cke, cs_n, ras_n, cas_n, we_n));
            edge_time = $realtime;

            // A command is taken only when CKE was high on the edge before.
            // Power-down is allowed, self refresh is not used.
            taken = cke_last && cke;
            if (cke_last && !cke && !cs_n && {ras_n, cas_n, we_n} == 3'b001)
                violation("command", "self refresh, not used by the design");
            if (!cke)
                quiet = 1'b0;
            cke_last = cke;

            if (taken) begin
                command = decode();
                if (command < 0) begin
                    violation("command", "BURST TERMINATE, not used by the design");
                    command = NOP;
                end
                command_count[command] = command_count[command] + 1;
            end
        end

        // Row limits
        for (int check = 0; check < BANKS; check++)
            if (bank_open[check] && $realtime - activate_time[check] > T_RAS_MAX_NS) begin
                if (held[check] && !held_past[check]) begin
                    held_past[check] = 1'b1;
                    held_rows        = held_rows + 1;
                    forget_row(check, bank_row[check]);
                    $display("sdram_model: warning: bank %0d row %0d held open through a controller reset past tRAS max, contents not guaranteed (at %0.3f ns)",
                             check, bank_row[check], $realtime);
                end else if (!held[check] && !tras_reported[check]) begin
                    tras_reported[check] = 1'b1;
                    violation("tRAS max", $sformatf("bank %0d open for %0.3f us, limit %0.3f us",
                                                    check, ($realtime - activate_time[check]) / 1000.0,
                                                    T_RAS_MAX_NS / 1000.0));
                end
            end

        bank   = ba;
        row    = a;
        column = a[8:0];

        if (command != INHIBIT && command != NOP) begin
            if (command == ACTIVE || command == READ || command == WRITE ||
                    command == PRECHARGE || command == LOAD_MODE)
                if ((^{ba, a}) === 1'bx)
                    violation("input", $sformatf("unknown bank or address with %0s", command_name(command)));

            // End of a hold, on the edge after the one in flight
            if (!reset_in_flight && !reinitializing(command))
                for (int check = 0; check < BANKS; check++)
                    if (held[check]) begin
                        held[check] = 1'b0;
                        if (held_past[check]) begin
                            held_past[check]     = 1'b0;
                            tras_reported[check] = 1'b1;
                            violation("tRAS max", $sformatf("bank %0d held open through a controller reset for %0.3f us and ended by %0s, not by the PRECHARGE ALL of a re-initialization",
                                                            check, ($realtime - activate_time[check]) / 1000.0,
                                                            command_name(command)));
                        end
                    end

            // Power-up wait, re-initialization and refresh rate
            if (phase == WAITING) begin
                if (command != PRECHARGE_ALL)
                    violation("init", $sformatf("%0s before the PRECHARGE ALL that starts initialization",
                                                command_name(command)));
                if (!quiet || $realtime - quiet_since < POWER_UP_NS - 0.001)
                    violation("power-up", $sformatf("first command %0.3f us after CKE high with NOP, minimum %0.3f us",
                                                    quiet ? ($realtime - quiet_since) / 1000.0 : 0.0,
                                                    POWER_UP_NS / 1000.0));
                phase = PRECHARGED;
            end else if (phase == RUNNING && owing && owed_now() > REFRESH_OWED_MAX) begin
                if (reinitializing(command)) begin
                    reinitializations = reinitializations + 1;
                    $display("sdram_model: re-initialization at %0.3f us, %0.3f us since the last REFRESH",
                             $realtime / 1000.0, ($realtime - last_refresh) / 1000.0);
                    phase = PRECHARGED;
                    owing = 1'b0;
                end else
                    violation("refresh", $sformatf("%0.2f refreshes owed at one per %0.4f us, limit %0d, last REFRESH %0.3f us ago",
                                                   owed_now(), REFRESH_NS / 1000.0, REFRESH_OWED_MAX,
                                                   ($realtime - last_refresh) / 1000.0));
            end

            if (phase == PRECHARGED && command == PRECHARGE_ALL) begin
                init_refreshes = 0;
                initialized    = 1'b0;
            end
            if (phase == PRECHARGED && command != PRECHARGE_ALL && command != REFRESH &&
                    command != LOAD_MODE)
                violation("init", $sformatf("%0s before the mode register is loaded", command_name(command)));

            if (edge_count - mode_edge < T_MRD_CYCLES)
                violation("tMRD", $sformatf("%0s %0d cycles after LOAD MODE, minimum %0d",
                                            command_name(command), edge_count - mode_edge, T_MRD_CYCLES));
            check_gap("tRFC", command, bank, "REFRESH", last_refresh, T_RFC_NS);

            case (command)
                ACTIVE: begin
                    if (bank_open[bank])
                        violation("bank state", $sformatf("ACTIVE to bank %0d, which has row %0d open",
                                                          bank, bank_row[bank]));
                    check_gap("tRC", command, bank, "its previous ACTIVE", activate_time[bank], T_RC_NS);
                    check_gap("tRP", command, bank, "its precharge", precharge_time[bank], T_RP_NS);
                    check_gap("tRRD", command, bank, "an ACTIVE", last_activate, T_RRD_NS);
                    bank_open[bank]     = 1'b1;
                    bank_row[bank]      = row;
                    activate_time[bank] = $realtime;
                    tras_reported[bank] = 1'b0;
                    held[bank]          = reset_in_flight;
                    last_activate       = $realtime;
                end

                READ, WRITE: begin
                    if (!bank_open[bank])
                        violation("bank state", $sformatf("%0s to bank %0d, which is idle",
                                                          command_name(command), bank));
                    check_gap("tRCD", command, bank, "its ACTIVE", activate_time[bank], T_RCD_NS);
                    if (a[10])
                        violation("command", "auto-precharge, not used by the design");
                    row = bank_row[bank];
                    if (command == READ) begin
                        if (!guaranteed(row * 2048 + bank * 512 + column)) begin
                            doubtful_reads = doubtful_reads + 1;
                            if (doubtful_reads <= 5)
                                $display("sdram_model: note: READ of bank %0d row %0d column %0d, not guaranteed since a controller reset (at %0.3f ns)",
                                         bank, row, column, $realtime);
                        end
                        pipe_word[(edge_count + CAS_LATENCY - 1) % 8]  = word_at(bank, row, column);
                        pipe_valid[(edge_count + CAS_LATENCY - 1) % 8] = 1'b1;
                    end else begin
                        if ((^dqm) === 1'bx)
                            violation("input", "unknown DQM with WRITE");
                        for (int lane = 0; lane < 4; lane++)
                            if (!dqm[lane] && (^dq[8*lane +: 8]) === 1'bx)
                                violation("DQ", $sformatf("WRITE with unknown or undriven DQ byte %0d, %h",
                                                          lane, dq));
                        if ($realtime - dq_change < T_IS_NS - 0.001)
                            violation("tIS", $sformatf("DQ changed %0.3f ns before a WRITE",
                                                       $realtime - dq_change));
                        set_word(bank, row, column, dq, dqm);
                        write_edge[bank] = edge_count;
                        write_time       = $realtime;
                    end
                end

                PRECHARGE:
                    close_bank(bank, command);

                PRECHARGE_ALL:
                    for (int each = 0; each < BANKS; each++)
                        close_bank(each, command);

                REFRESH: begin
                    all_idle(command);
                    if (phase == PRECHARGED)
                        init_refreshes = init_refreshes + 1;
                    take_refresh();
                end

                LOAD_MODE: begin
                    all_idle(command);
                    check_mode(a);
                    if (phase == PRECHARGED) begin
                        if (init_refreshes < INIT_REFRESHES)
                            violation("init", $sformatf("LOAD MODE after %0d REFRESH commands, minimum %0d",
                                                        init_refreshes, INIT_REFRESHES));
                        phase        = RUNNING;
                        initialized  = 1'b1;
                        owing        = 1'b1;
                        owed_since   = $realtime;
                        refresh_owed = 0.0;
                    end
                    mode_edge = edge_count;
                end
            endcase

            quiet        = 1'b0;
            last_command = command;
            last_bank    = bank;
            last_row     = (command == ACTIVE) ? row : bank_row[bank];
            last_column  = column;
            -> command_taken;
        end else if (pins_checked && cke && !quiet) begin
            quiet       = 1'b1;
            quiet_since = $realtime;
        end

        // Output for the data due on the next edge, masked by DQM of the
        // edge before this one
        next_lanes = 4'b0000;
        next_word  = 32'bx;
        if (pipe_valid[edge_count % 8]) begin
            pipe_valid[edge_count % 8] = 1'b0;
            if ((^dqm_last) === 1'bx)
                violation("input", "unknown DQM two cycles before read data");
            next_lanes = ~dqm_last;
            next_word  = pipe_word[edge_count % 8];
        end
        schedule_output(next_lanes, next_word);
        dqm_last        = pins_checked ? dqm : 4'b0000;
        reset_in_flight = 1'b0;
    end

endmodule
