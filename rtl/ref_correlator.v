// ============================================================================
// ref_correlator.v  Element-reference correlator with double-banked sums
// ============================================================================
`default_nettype none

module ref_correlator #(
    parameter CHANNELS_PER_CYCLE = 1
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         dispatch_valid,
    input  wire         dispatch_use,
    input  wire         dispatch_first,
    input  wire         dispatch_bank,
    input  wire [8:0]   dispatch_seq,
    input  wire [6:0]   dispatch_reference_x,
    input  wire [6:0]   dispatch_reference_y,
    output wire         dispatch_take,

    // link FIFO reads: 0 beam, 1 element A, 2 element B
    output wire [2:0]   port_read,
    output wire [8:0]   port_seq,
    output wire [20:0]  port_word,
    input  wire [2:0]   port_grant,
    input  wire [215:0] port_data,

    output reg          done,
    output wire [1:0]   bank_busy,

    input  wire         cor_dump_read,
    input  wire         cor_dump_polarization,
    input  wire [8:0]   cor_dump_address,
    input  wire         cor_dump_bank,
    output reg  [63:0]  cor_dump_data,
    output reg          cor_dump_valid
);

    localparam DUMP_LATENCY   = 4;
    localparam PIPELINE_DEPTH = 7;

    localparam [6:0] PORTS = 7'd94;

    // Each polarization forms the products of WAYS channels of one port a
    // cycle, each way with its own multipliers and banks. Grade 7 needs two,
    // because 380 products a sample do not fit the 320 cycles at 95 MHz.
    localparam integer WAYS = CHANNELS_PER_CYCLE;
    localparam [1:0]   LAST_GROUP = 2'd3 - (WAYS[1:0] - 2'd1);
    localparam [1:0]   GROUP_STEP = WAYS[1:0];

    generate
        if (WAYS != 1 && WAYS != 2) begin : channels_check
            // Elaboration stops here: the dump address split holds one or two
            ref_correlator_channels_must_be_1_or_2 unsupported_channels ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Next sample: taken early so that its reference beams are read while
    // the current one runs, which keeps those two beam-link reads clear of
    // the broadcaster's bursts
    // ------------------------------------------------------------------------

    reg         next_full;
    reg         next_use;
    reg         next_first;
    reg         next_bank;
    reg  [8:0]  next_seq;
    reg  [6:0]  next_reference_x;
    reg  [6:0]  next_reference_y;
    reg  [1:0]  ref_pending;
    reg  [1:0]  ref_received;
    reg  [4:0]  ref_pipe;
    reg  [4:0]  ref_pipe_y;
    reg  [63:0] next_word_x;
    reg  [63:0] next_word_y;

    wire        ref_request = next_full && ref_pending != 2'd0;
    wire        ref_take_y  = !ref_pending[0];
    wire        next_ready  = next_full && ref_received == 2'b11;

    assign dispatch_take  = dispatch_valid && !next_full;
    assign port_read[0]   = ref_request;
    assign port_seq[2:0]  = next_seq[2:0];
    assign port_word[6:0] = (ref_take_y ? next_reference_y : next_reference_x) + 7'd1;

    // Current sample
    reg         first;
    reg         bank;
    reg  [5:0]  element_seq;
    reg  [63:0] ref_word_x;
    reg  [63:0] ref_word_y;

    wire [1:0]  running;
    wire [1:0]  engine_done;
    wire [3:0]  bank_pending;

    wire        advance   = next_ready && running == 2'b00;
    wire        start_run = advance && next_use;
    wire        skip_run  = advance && !next_use;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            next_full        <= 1'b0;
            next_use         <= 1'b0;
            next_first       <= 1'b0;
            next_bank        <= 1'b0;
            next_seq         <= 9'd0;
            next_reference_x <= 7'd0;
            next_reference_y <= 7'd0;
            ref_pending      <= 2'd0;
            ref_received     <= 2'd0;
            ref_pipe         <= 5'd0;
            ref_pipe_y       <= 5'd0;
            first            <= 1'b0;
            bank             <= 1'b0;
            element_seq      <= 6'd0;
        end else begin
            ref_pipe   <= {ref_pipe[3:0], ref_request && port_grant[0]};
            ref_pipe_y <= {ref_pipe_y[3:0], ref_take_y};

            if (ref_request && port_grant[0])
                ref_pending[ref_take_y] <= 1'b0;
            if (ref_pipe[4])
                ref_received[ref_pipe_y[4]] <= 1'b1;

            if (advance) begin
                next_full   <= 1'b0;
                first       <= next_first;
                bank        <= next_bank;
                element_seq <= next_seq[8:3];
            end

            if (dispatch_take) begin
                next_full        <= 1'b1;
                next_use         <= dispatch_use;
                next_first       <= dispatch_first;
                next_bank        <= dispatch_bank;
                next_seq         <= dispatch_seq;
                next_reference_x <= dispatch_reference_x;
                next_reference_y <= dispatch_reference_y;
                ref_pending      <= dispatch_use ? 2'b11 : 2'b00;
                ref_received     <= dispatch_use ? 2'b00 : 2'b11;
            end
        end
    end

    always @(posedge clk) begin
        if (ref_pipe[4] && !ref_pipe_y[4])
            next_word_x <= port_data[63:0];
        if (ref_pipe[4] && ref_pipe_y[4])
            next_word_y <= port_data[63:0];
        if (advance) begin
            ref_word_x <= next_word_x;
            ref_word_y <= next_word_y;
        end
    end

    // Completions arrive from each engine in order, with the last write of
    // a sample or with the marker of a skipped one
    reg  [2:0] done_x;
    reg  [2:0] done_y;
    wire       both_done = (done_x != 3'd0 || engine_done[0]) &&
                           (done_y != 3'd0 || engine_done[1]);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            done_x <= 3'd0;
            done_y <= 3'd0;
            done   <= 1'b0;
        end else begin
            done_x <= done_x + {2'd0, engine_done[0]} - {2'd0, both_done};
            done_y <= done_y + {2'd0, engine_done[1]} - {2'd0, both_done};
            done   <= both_done;
        end
    end

    // Work still owed to each bank
    assign bank_busy[0] = (next_full && next_use && !next_bank) ||
                          bank_pending[0] || bank_pending[2];
    assign bank_busy[1] = (next_full && next_use && next_bank) ||
                          bank_pending[1] || bank_pending[3];

    // ------------------------------------------------------------------------
    // Dump read port
    // ------------------------------------------------------------------------

    reg  [DUMP_LATENCY-1:0] dump_valid;
    reg  [2:0]  dump_select_1;
    reg  [2:0]  dump_select_2;
    reg  [2:0]  dump_select_3;
    reg  [8:0]  dump_address_1;

    wire [256*WAYS-1:0] bank_q;
    wire         unused_tags = &{1'b0, port_data[215:208], port_data[143:136], port_data[71:64]};

    // Address {c, k} lies in way c mod WAYS at row c / WAYS. The select
    // counts the banks of one way, then the ways, then the polarizations.
    wire [2:0]  dump_select  = (WAYS == 2) ? {cor_dump_polarization, cor_dump_address[7], cor_dump_bank}
                                           : {1'b0, cor_dump_polarization, cor_dump_bank};
    wire [8:0]  dump_address = (WAYS == 2) ? {1'b0, cor_dump_address[8], cor_dump_address[6:0]}
                                           : cor_dump_address;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            dump_valid <= {DUMP_LATENCY{1'b0}};
        end else begin
            dump_valid <= {dump_valid[DUMP_LATENCY-2:0], cor_dump_read};
        end
    end

    always @*
        cor_dump_valid = dump_valid[DUMP_LATENCY-1];

    always @(posedge clk) begin
        dump_select_1  <= dump_select;
        dump_address_1 <= dump_address;
        dump_select_2  <= dump_select_1;
        dump_select_3  <= dump_select_2;
        cor_dump_data  <= bank_q[64*dump_select_3 +: 64];
    end

    // ------------------------------------------------------------------------
    // Polarization engines: X reads element A, Y reads element B
    // ------------------------------------------------------------------------

    genvar pol, way;
    generate
        for (pol = 0; pol < 2; pol = pol + 1) begin : engine
            localparam integer LINK = pol + 1;

            wire [63:0] reference = (pol == 0) ? ref_word_x : ref_word_y;

            // Element word prefetch, four words deep
            reg         run;
            reg  [6:0]  fetch_word;
            reg  [2:0]  in_flight;
            reg  [2:0]  buffered;
            reg  [4:0]  fetch_pipe;
            reg  [63:0] buffer [0:3];
            reg  [1:0]  write_pointer;
            reg  [1:0]  read_pointer;
            reg  [6:0]  port_k;
            reg  [1:0]  channel;

            wire        fetch    = run && fetch_word <= PORTS && in_flight + buffered < 3'd4;
            wire        on_power = port_k == PORTS;
            wire        issue    = run && (on_power || buffered != 3'd0);
            wire        pop      = issue && !on_power && channel == LAST_GROUP;
            wire        arrive   = fetch_pipe[4];
            wire [1:0]  row      = (WAYS == 2) ? {1'b0, channel[1]} : channel;

            wire [63:0] element_word = buffer[read_pointer];

            assign port_read[LINK]        = fetch;
            assign port_seq[3*LINK +: 3]  = element_seq[3*pol +: 3];
            assign port_word[7*LINK +: 7] = fetch_word;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    run           <= 1'b0;
                    fetch_word    <= 7'd1;
                    in_flight     <= 3'd0;
                    buffered      <= 3'd0;
                    fetch_pipe    <= 5'd0;
                    write_pointer <= 2'd0;
                    read_pointer  <= 2'd0;
                    port_k        <= 7'd0;
                    channel       <= 2'd0;
                end else begin
                    fetch_pipe <= {fetch_pipe[3:0], fetch && port_grant[LINK]};
                    in_flight  <= in_flight + {2'd0, fetch && port_grant[LINK]}
                                            - {2'd0, arrive};
                    buffered   <= buffered + {2'd0, arrive} - {2'd0, pop};

                    if (fetch && port_grant[LINK])
                        fetch_word <= fetch_word + 7'd1;
                    if (arrive)
                        write_pointer <= write_pointer + 2'd1;
                    if (pop)
                        read_pointer <= read_pointer + 2'd1;

                    if (start_run) begin
                        run        <= 1'b1;
                        fetch_word <= 7'd1;
                        port_k     <= 7'd0;
                        channel    <= 2'd0;
                    end else if (issue) begin
                        channel <= channel + GROUP_STEP;
                        if (channel == LAST_GROUP) begin
                            port_k <= port_k + 7'd1;
                            if (on_power)
                                run <= 1'b0;
                        end
                    end
                end
            end

            always @(posedge clk)
                if (arrive)
                    buffer[write_pointer] <= port_data[72*LINK +: 64];

            // ----------------------------------------------------------------
            // Multiply-accumulate pipeline
            //   stage 0  operands
            //   stage 1  pre-adds
            //   stage 2  multiplier input registers
            //   stage 3  multiplier pipeline registers, bank read
            //   stage 4  multiplier output registers
            //   stage 5  real and imaginary part, bank output register
            //   stage 6  sum written
            // ----------------------------------------------------------------

            reg  [PIPELINE_DEPTH-1:0]   valid;
            reg  [PIPELINE_DEPTH-1:0]   ends;
            reg  [9*PIPELINE_DEPTH-1:0] address;
            reg  [PIPELINE_DEPTH-1:0]   in_bank;
            reg  [PIPELINE_DEPTH-2:0]   is_first;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    valid    <= {PIPELINE_DEPTH{1'b0}};
                    ends     <= {PIPELINE_DEPTH{1'b0}};
                    address  <= {9*PIPELINE_DEPTH{1'b0}};
                    in_bank  <= {PIPELINE_DEPTH{1'b0}};
                    is_first <= {(PIPELINE_DEPTH-1){1'b0}};
                end else begin
                    valid    <= {valid[PIPELINE_DEPTH-2:0], issue};
                    ends     <= {ends[PIPELINE_DEPTH-2:0],
                                 skip_run || (issue && on_power && channel == LAST_GROUP)};
                    address  <= {address[9*PIPELINE_DEPTH-10:0], row, port_k};
                    in_bank  <= {in_bank[PIPELINE_DEPTH-2:0], bank};
                    is_first <= {is_first[PIPELINE_DEPTH-3:0], first};
                end
            end

            for (way = 0; way < WAYS; way = way + 1) begin : lane
                localparam integer BANK_BASE  = 2 * (WAYS * pol + way);
                localparam [1:0]   WAY_OFFSET = way;

                wire [1:0]  operand_channel = channel + WAY_OFFSET;
                wire [15:0] operand_x = on_power ? reference[16*operand_channel +: 16]
                                                 : element_word[16*operand_channel +: 16];
                wire [15:0] operand_r = reference[16*operand_channel +: 16];

                reg  [15:0]        x0;
                reg  [15:0]        r0;
                reg  signed [7:0]  ra1;
                reg  signed [7:0]  xa1;
                reg  signed [7:0]  xb1;
                reg  signed [8:0]  sum_x1;
                reg  signed [9:0]  neg_sum_r1;
                reg  signed [8:0]  diff_r1;
                reg  signed [18:0] real5;
                reg  signed [18:0] imag5;
                reg  [63:0]        sum6;

                wire [63:0]        stored5 = in_bank[5] ? bank_q[64*(BANK_BASE+1) +: 64]
                                                        : bank_q[64*BANK_BASE +: 64];

                // x conj(r) = (xa + j xb)(ra - j rb) with three products:
                //   k1 = ra (xa + xb), k2 = xa (-rb - ra), k3 = xb (ra - rb)
                //   real = k1 - k3, imaginary = k1 + k2
                // -rb - ra reaches +256 for -128 operands, so it is 10 bits wide.
                always @(posedge clk) begin
                    x0 <= operand_x;
                    r0 <= operand_r;

                    ra1        <= r0[15:8];
                    xa1        <= x0[15:8];
                    xb1        <= x0[7:0];
                    sum_x1     <= {x0[15], x0[15:8]} + {x0[7], x0[7:0]};
                    neg_sum_r1 <= -({{2{r0[15]}}, r0[15:8]} + {{2{r0[7]}}, r0[7:0]});
                    diff_r1    <= {r0[15], r0[15:8]} - {r0[7], r0[7:0]};
                end

                // yosys maps an inferred product to a MULT18X18D without its
                // registers, so the cell is instantiated to use all three.
                wire [17:0] factor_a [0:2];
                wire [17:0] factor_b [0:2];
                wire [35:0] product  [0:2];

                assign factor_a[0] = {{10{ra1[7]}}, ra1};
                assign factor_b[0] = {{9{sum_x1[8]}}, sum_x1};
                assign factor_a[1] = {{10{xa1[7]}}, xa1};
                assign factor_b[1] = {{8{neg_sum_r1[9]}}, neg_sum_r1};
                assign factor_a[2] = {{10{xb1[7]}}, xb1};
                assign factor_b[2] = {{9{diff_r1[8]}}, diff_r1};

                genvar m;
                for (m = 0; m < 3; m = m + 1) begin : multiplier
                    registered_multiplier multiplier_cell (
                        .clk         (clk),
                        .hold_enable (1'b0),
                        .a           (factor_a[m]),
                        .b           (factor_b[m]),
                        .p           (product[m])
                    );
                end

                // k1 and k3 fit in 17 bits and k2 in 18, so the rest is unused
                /* verilator lint_off UNUSEDSIGNAL */
                wire signed [16:0] k1_4 = product[0][16:0];
                wire signed [17:0] k2_4 = product[1][17:0];
                wire signed [16:0] k3_4 = product[2][16:0];
                /* verilator lint_on UNUSEDSIGNAL */

                always @(posedge clk) begin
                    real5 <= {{2{k1_4[16]}}, k1_4} - {{2{k3_4[16]}}, k3_4};
                    imag5 <= {{2{k1_4[16]}}, k1_4} + {k2_4[17], k2_4};

                    sum6[63:32] <= (is_first[5] ? 32'd0 : stored5[63:32]) +
                                   {{13{real5[18]}}, real5};
                    sum6[31:0]  <= (is_first[5] ? 32'd0 : stored5[31:0]) +
                                   {{13{imag5[18]}}, imag5};
                end

                // Accumulator banks, 512 x 64 each in two DP16KD with the
                // output register in use, so a word read in stage 3 arrives
                // in stage 5. The read-modify-write revisits an address only
                // once per time sample, far beyond the pipeline, and the dump
                // reads the other bank, so read-during-write collisions never
                // matter (asserted in the unit testbench).
                genvar b, half;
                for (b = 0; b < 2; b = b + 1) begin : bank_memory
                    wire        rmw_read      = valid[3] && in_bank[3] == b;
                    wire [8:0]  read_address  = rmw_read ? address[35:27] : dump_address_1;
                    wire [8:0]  write_address = address[62:54];
                    wire        write         = valid[6] && in_bank[6] == b;

                    for (half = 0; half < 2; half = half + 1) begin : memory_half
                        wire [31:0] d = sum6[32*half +: 32];
                        wire [8:0]  w = write_address;
                        wire [8:0]  r = read_address;
                        /* verilator lint_off UNUSEDSIGNAL */
                        wire [35:0] o;
                        /* verilator lint_on UNUSEDSIGNAL */

                        DP16KD #(
                            .DATA_WIDTH_A (36),
                            .DATA_WIDTH_B (36),
                            .REGMODE_A    ("OUTREG"),
                            .REGMODE_B    ("OUTREG"),
                            .RESETMODE    ("SYNC"),
                            .CSDECODE_A   ("0b000"),
                            .CSDECODE_B   ("0b000"),
                            .WRITEMODE_A  ("NORMAL"),
                            .WRITEMODE_B  ("NORMAL"),
                            .GSR          ("DISABLED")
                        ) memory_cell (
                            .DIA0  (d[0]),  .DIA1  (d[1]),  .DIA2  (d[2]),  .DIA3  (d[3]),  .DIA4  (d[4]),
                            .DIA5  (d[5]),  .DIA6  (d[6]),  .DIA7  (d[7]),  .DIA8  (d[8]),  .DIA9  (d[9]),
                            .DIA10 (d[10]), .DIA11 (d[11]), .DIA12 (d[12]), .DIA13 (d[13]), .DIA14 (d[14]),
                            .DIA15 (d[15]), .DIA16 (d[16]), .DIA17 (d[17]),
                            .DIB0  (d[18]), .DIB1  (d[19]), .DIB2  (d[20]), .DIB3  (d[21]), .DIB4  (d[22]),
                            .DIB5  (d[23]), .DIB6  (d[24]), .DIB7  (d[25]), .DIB8  (d[26]), .DIB9  (d[27]),
                            .DIB10 (d[28]), .DIB11 (d[29]), .DIB12 (d[30]), .DIB13 (d[31]), .DIB14 (1'b0),
                            .DIB15 (1'b0),  .DIB16 (1'b0),  .DIB17 (1'b0),
                            .ADA0  (write), .ADA1  (write), .ADA2  (write), .ADA3  (write), .ADA4  (1'b0),
                            .ADA5  (w[0]),  .ADA6  (w[1]),  .ADA7  (w[2]),  .ADA8  (w[3]),  .ADA9  (w[4]),
                            .ADA10 (w[5]),  .ADA11 (w[6]),  .ADA12 (w[7]),  .ADA13 (w[8]),
                            .ADB0  (1'b0),  .ADB1  (1'b0),  .ADB2  (1'b0),  .ADB3  (1'b0),  .ADB4  (1'b0),
                            .ADB5  (r[0]),  .ADB6  (r[1]),  .ADB7  (r[2]),  .ADB8  (r[3]),  .ADB9  (r[4]),
                            .ADB10 (r[5]),  .ADB11 (r[6]),  .ADB12 (r[7]),  .ADB13 (r[8]),
                            .CEA   (1'b1),  .OCEA  (1'b1),  .CLKA  (clk),   .WEA   (1'b1),  .RSTA  (1'b0),
                            .CEB   (1'b1),  .OCEB  (1'b1),  .CLKB  (clk),   .WEB   (1'b0),  .RSTB  (1'b0),
                            .CSA0  (1'b0),  .CSA1  (1'b0),  .CSA2  (1'b0),
                            .CSB0  (1'b0),  .CSB1  (1'b0),  .CSB2  (1'b0),
                            .DOA0  (o[0]),  .DOA1  (o[1]),  .DOA2  (o[2]),  .DOA3  (o[3]),  .DOA4  (o[4]),
                            .DOA5  (o[5]),  .DOA6  (o[6]),  .DOA7  (o[7]),  .DOA8  (o[8]),  .DOA9  (o[9]),
                            .DOA10 (o[10]), .DOA11 (o[11]), .DOA12 (o[12]), .DOA13 (o[13]), .DOA14 (o[14]),
                            .DOA15 (o[15]), .DOA16 (o[16]), .DOA17 (o[17]),
                            .DOB0  (o[18]), .DOB1  (o[19]), .DOB2  (o[20]), .DOB3  (o[21]), .DOB4  (o[22]),
                            .DOB5  (o[23]), .DOB6  (o[24]), .DOB7  (o[25]), .DOB8  (o[26]), .DOB9  (o[27]),
                            .DOB10 (o[28]), .DOB11 (o[29]), .DOB12 (o[30]), .DOB13 (o[31]), .DOB14 (o[32]),
                            .DOB15 (o[33]), .DOB16 (o[34]), .DOB17 (o[35])
                        );

                        assign bank_q[64*(BANK_BASE+b) + 32*half +: 32] = o[31:0];
                    end
                end
            end

            assign running[pol]     = run;
            assign engine_done[pol] = ends[PIPELINE_DEPTH-1];
            assign bank_pending[2*pol]   = (run && !bank) || |(valid & ~in_bank);
            assign bank_pending[2*pol+1] = (run && bank)  || |(valid & in_bank);
        end
    endgenerate

endmodule

`default_nettype wire
