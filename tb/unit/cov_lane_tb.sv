// ============================================================================
// cov_lane_tb.sv  Unit testbench of every covariance lane
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module cov_lane_tb #(
    parameter BEAMS         = 72,
    parameter LANES         = 28,
    parameter VECTOR_PERIOD = 100,
    parameter SEED          = 1
);

`include "pair_schedule.vh"

    localparam PAIRS        = BEAMS * (BEAMS + 1) / 2;
    localparam LATENCY      = 4;
    localparam DUMP_SETTLE  = 256;

    // ------------------------------------------------------------------------
    // Clock, reset and bus
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;

    always #3 clk = ~clk;

    reg        bc_valid   = 1'b0;
    reg [6:0]  bc_beam    = 7'd0;
    reg [15:0] bc_sample  = 16'd0;
    reg [1:0]  bc_channel = 2'd0;
    reg        bc_last    = 1'b0;
    reg        bc_first   = 1'b0;
    reg        bc_bank    = 1'b0;

    reg [LANES-1:0] dump_read    = '0;
    reg [8:0]       dump_address = 9'd0;
    reg             dump_bank    = 1'b0;
    wire [63:0]     dump_data [LANES];
    wire [LANES-1:0] dump_valid;

    longint cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int passed          = 0;
    int failed          = 0;
    int store_reads     = 0;
    int bank_reads      = 0;
    longint min_revisit = 0;

    task automatic fail(input string message);
        failed++;
        if (failed <= 20)
            $display("FAIL  %0d  %s", cycle, message);
    endtask

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    int run_begin  [LANES];
    int run_pairs  [LANES];
    int pair_i     [PAIRS];
    int pair_j     [PAIRS];
    int max_pairs  = 0;

    int expect_real [2][LANES][4][128];
    int expect_imag [2][LANES][4][128];

    initial begin
        for (int lane = 0; lane < LANES; lane++) begin
            run_begin[lane] = run_start(BEAMS, LANES, lane);
            run_pairs[lane] = run_length(BEAMS, LANES, lane);
            if (run_pairs[lane] > max_pairs)
                max_pairs = run_pairs[lane];
        end
        for (int i = 0, p = 0; i < BEAMS; i++)
            for (int j = i; j < BEAMS; j++, p++) begin
                pair_i[p] = i;
                pair_j[p] = j;
                if (pair_row(BEAMS, p) != i || pair_column(BEAMS, p) != j)
                    fail($sformatf("pair_row/pair_column wrong for pair %0d", p));
            end
    end

    function automatic logic [7:0] random_part();
        case ($urandom_range(0, 15))
            0, 1, 2: return 8'h80;
            3:       return 8'h7f;
            4:       return 8'h81;
            default: return 8'($urandom);
        endcase
    endfunction

    task automatic reference(input logic [15:0] x [], input int channel,
                             input bit first, input bit bank);
        for (int lane = 0; lane < LANES; lane++)
            for (int k = 0; k < run_pairs[lane]; k++) begin
                int p  = run_begin[lane] + k;
                int ai = int'($signed(x[pair_i[p]][15:8]));
                int bi = int'($signed(x[pair_i[p]][7:0]));
                int aj = int'($signed(x[pair_j[p]][15:8]));
                int bj = int'($signed(x[pair_j[p]][7:0]));
                int re = ai * aj + bi * bj;
                int im = bi * aj - ai * bj;
                if (first) begin
                    expect_real[bank][lane][channel][k] = re;
                    expect_imag[bank][lane][channel][k] = im;
                end else begin
                    expect_real[bank][lane][channel][k] += re;
                    expect_imag[bank][lane][channel][k] += im;
                end
            end
    endtask

    // ------------------------------------------------------------------------
    // Bus driver
    // ------------------------------------------------------------------------
    task automatic send_vector(input int channel, input bit first, input bit bank);
        logic [15:0] x [] = new[BEAMS];
        bit          extreme = ($urandom_range(0, 9) == 0);
        int          extra   = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 20) : 0;

        for (int b = 0; b < BEAMS; b++)
            x[b] = extreme ? 16'h8080 : {random_part(), random_part()};
        reference(x, channel, first, bank);

        for (int b = 0; b < BEAMS; b++) begin
            @(negedge clk);
            bc_valid   = 1'b1;
            bc_beam    = 7'(b);
            bc_sample  = x[b];
            bc_channel = 2'(channel);
            bc_first   = first;
            bc_bank    = bank;
            bc_last    = (b == BEAMS - 1);
        end
        @(negedge clk);
        bc_valid = 1'b0;
        bc_last  = 1'b0;
        bc_beam  = 7'($urandom);
        repeat (VECTOR_PERIOD - BEAMS - 1 + extra) @(negedge clk);
    endtask

    task automatic integrate(input bit bank, input int samples);
        for (int s = 0; s < samples; s++)
            for (int channel = 0; channel < 4; channel++)
                send_vector(channel, s == 0, bank);
    endtask

    // Channels in random order, so that a channel can follow itself
    task automatic integrate_shuffled(input bit bank, input int vectors);
        bit seen [4] = '{4{1'b0}};
        for (int v = 0; v < vectors; v++) begin
            int channel = (v < 4) ? 3 - v : $urandom_range(0, 3);
            send_vector(channel, !seen[channel], bank);
            seen[channel] = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bank dump and check
    // ------------------------------------------------------------------------
    task automatic dump(input bit bank);
        repeat (DUMP_SETTLE) @(negedge clk);
        for (int channel = 0; channel < 4; channel++)
            for (int k = 0; k < max_pairs; k++) begin
                @(negedge clk);
                dump_address = {2'(channel), 7'(k)};
                dump_bank    = bank;
                for (int lane = 0; lane < LANES; lane++)
                    dump_read[lane] = (k < run_pairs[lane]);
                if ($urandom_range(0, 7) == 0) begin
                    @(negedge clk);
                    dump_read = '0;
                end
            end
        @(negedge clk);
        dump_read = '0;
        repeat (LATENCY + 2) @(negedge clk);
    endtask

    // Dumps run beside the bus driver
    bit dump_pending = 1'b0;
    bit dump_busy    = 1'b0;
    bit dump_which   = 1'b0;

    initial forever begin
        wait (dump_pending);
        dump_busy    = 1'b1;
        dump_pending = 1'b0;
        dump(dump_which);
        dump_busy    = 1'b0;
    end

    task automatic start_dump(input bit bank);
        dump_which   = bank;
        dump_pending = 1'b1;
    endtask

    task automatic finish_dump();
        wait (!dump_pending && !dump_busy);
    endtask

    // Reads are recorded as the lanes sample them and checked LATENCY
    // cycles later.
    bit          requested [LANES][8];
    logic [63:0] expected  [LANES][8];

    always @(posedge clk) begin
        int slot;
        int back;
        slot = int'(cycle % 8);
        back = int'((cycle + 8 - LATENCY) % 8);
        for (int lane = 0; lane < LANES; lane++) begin
            if (dump_valid[lane]) begin
                if (!requested[lane][back])
                    fail($sformatf("lane %0d: dump_valid without a read", lane));
                else if (dump_data[lane] !== expected[lane][back])
                    fail($sformatf("lane %0d: got %h expected %h", lane, dump_data[lane],
                                   expected[lane][back]));
                else
                    passed++;
            end else begin
                if (requested[lane][back])
                    fail($sformatf("lane %0d: no data %0d cycles after a read", lane, LATENCY));
                if (dump_data[lane] !== 64'd0)
                    fail($sformatf("lane %0d: dump_data not zero while dump_valid is low", lane));
            end
            requested[lane][slot] = dump_read[lane];
            expected[lane][slot]  = {expect_real[dump_bank][lane][dump_address[8:7]][dump_address[6:0]],
                                     expect_imag[dump_bank][lane][dump_address[8:7]][dump_address[6:0]]};
        end
    end

    // ------------------------------------------------------------------------
    // Lanes and timing checks
    // ------------------------------------------------------------------------
    // Every store read must find the word of the vector being walked, and a
    // bank word must be written back before it is read again.
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            cov_lane #(
                .BEAMS         (BEAMS),
                .LANES         (LANES),
                .LANE          (lane),
                .VECTOR_PERIOD (VECTOR_PERIOD)
            ) u_lane (
                .clk          (clk),
                .rst          (rst),
                .bc_valid     (bc_valid),
                .bc_beam      (bc_beam),
                .bc_sample    (bc_sample),
                .bc_channel   (bc_channel),
                .bc_last      (bc_last),
                .bc_first     (bc_first),
                .bc_bank      (bc_bank),
                .dump_read    (dump_read[lane]),
                .dump_address (dump_address),
                .dump_bank    (dump_bank),
                .dump_data    (dump_data[lane]),
                .dump_valid   (dump_valid[lane])
            );

            int     owner [256];
            int     write_vector = 0;
            int     store_vector = -1;
            int     seq_vector   = -1;
            int     fetch_vector = -1;
            bit     in_flight [1024];
            longint last_read [1024];

            initial begin
                foreach (owner[w]) owner[w] = -1;
                foreach (last_read[w]) last_read[w] = -1;
            end

            always @(posedge clk) if (!rst) begin
                if (u_lane.fetch_valid || u_lane.fetch_latch) begin
                    store_reads++;
                    if (owner[int'(u_lane.fetch_address)] != fetch_vector)
                        fail($sformatf("lane %0d: store word %0d holds vector %0d, run needs %0d",
                                       lane, u_lane.fetch_address,
                                       owner[int'(u_lane.fetch_address)], fetch_vector));
                end
                if (u_lane.store_write)
                    owner[int'(u_lane.store_write_address)] = store_vector;
                store_vector = write_vector;
                fetch_vector = seq_vector;
                if (u_lane.in_last) begin
                    if (u_lane.seq_busy && !(u_lane.seq_valid && int'(u_lane.seq_pair) == run_pairs[lane] - 1))
                        fail($sformatf("lane %0d: vector %0d arrived before the run ended", lane,
                                       write_vector));
                    seq_vector = write_vector;
                    write_vector++;
                end

                if (u_lane.valid_4) begin
                    int address;
                    address = int'({u_lane.tag_4[10], u_lane.tag_4[8:0]});
                    bank_reads++;
                    if (in_flight[address])
                        fail($sformatf("lane %0d: bank word %0d read before its write-back",
                                       lane, address));
                    if (last_read[address] >= 0
                            && (min_revisit == 0 || cycle - last_read[address] < min_revisit))
                        min_revisit = cycle - last_read[address];
                    last_read[address] = cycle;
                    in_flight[address] = 1'b1;
                end
                if (u_lane.write_valid)
                    in_flight[int'(u_lane.write_tag)] = 1'b0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        void'($urandom(SEED));
        repeat (8) @(negedge clk);
        rst = 1'b0;
        repeat (8) @(negedge clk);

        integrate(1'b0, 3);

        start_dump(1'b0);
        integrate(1'b1, 3);
        finish_dump();

        // Abandoned integration, anchored again in the same bank
        start_dump(1'b1);
        integrate(1'b0, 2);
        integrate(1'b0, 3);
        finish_dump();

        start_dump(1'b0);
        integrate(1'b1, 1);
        finish_dump();

        start_dump(1'b1);
        integrate_shuffled(1'b0, 16);
        finish_dump();

        start_dump(1'b0);
        integrate(1'b1, 4);
        finish_dump();

        dump(1'b1);
        repeat (20) @(negedge clk);

        if (min_revisit <= 3)
            fail($sformatf("bank word revisited after %0d cycles", min_revisit));

        $display("cov_lane_tb BEAMS=%0d LANES=%0d VECTOR_PERIOD=%0d: %0d store reads and %0d bank reads checked, shortest bank revisit %0d cycles",
                 BEAMS, LANES, VECTOR_PERIOD, store_reads, bank_reads, min_revisit);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "cov_lane_tb failed");
        $finish;
    end

endmodule

`default_nettype wire
