// ============================================================================
// cov_array_tb.sv  Unit testbench of the covariance array
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module cov_array_tb #(
    parameter BEAMS         = 72,
    parameter LANES         = 28,
    parameter VECTOR_PERIOD = 100,
    parameter DUMP_LATENCY  = 8,
    parameter SEED          = 1
);

`include "pair_schedule.vh"

    localparam PAIRS        = BEAMS * (BEAMS + 1) / 2;
    localparam DUMP_SETTLE  = 256;
    localparam RING         = 32;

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

    reg         cov_dump_read    = 1'b0;
    reg [5:0]   cov_dump_lane    = 6'd0;
    reg [8:0]   cov_dump_address = 9'd0;
    reg         cov_dump_bank    = 1'b0;
    wire [63:0] cov_dump_data;
    wire        cov_dump_valid;

    longint cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    cov_array #(
        .BEAMS         (BEAMS),
        .LANES         (LANES),
        .VECTOR_PERIOD (VECTOR_PERIOD),
        .DUMP_LATENCY  (DUMP_LATENCY)
    ) u_array (
        .clk              (clk),
        .rst              (rst),
        .bc_valid         (bc_valid),
        .bc_beam          (bc_beam),
        .bc_sample        (bc_sample),
        .bc_channel       (bc_channel),
        .bc_last          (bc_last),
        .bc_first         (bc_first),
        .bc_bank          (bc_bank),
        .cov_dump_read    (cov_dump_read),
        .cov_dump_lane    (cov_dump_lane),
        .cov_dump_address (cov_dump_address),
        .cov_dump_bank    (cov_dump_bank),
        .cov_dump_data    (cov_dump_data),
        .cov_dump_valid   (cov_dump_valid)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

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
    // Every word of a bank is read once, lanes and addresses in random order.
    task automatic dump(input bit bank);
        int words [];
        int count = 0;

        words = new[LANES * 4 * 128];
        for (int lane = 0; lane < LANES; lane++)
            for (int channel = 0; channel < 4; channel++)
                for (int k = 0; k < run_pairs[lane]; k++)
                    words[count++] = (lane << 9) | (channel << 7) | k;
        for (int w = count - 1; w > 0; w--) begin
            int other = $urandom_range(0, w);
            int held  = words[w];
            words[w]     = words[other];
            words[other] = held;
        end

        repeat (DUMP_SETTLE) @(negedge clk);
        for (int w = 0; w < count; w++) begin
            @(negedge clk);
            cov_dump_read    = 1'b1;
            cov_dump_lane    = 6'(words[w] >> 9);
            cov_dump_address = 9'(words[w]);
            cov_dump_bank    = bank;
            if ($urandom_range(0, 7) == 0) begin
                @(negedge clk);
                cov_dump_read = 1'b0;
                cov_dump_lane = 6'($urandom);
            end
        end
        @(negedge clk);
        cov_dump_read = 1'b0;
        repeat (DUMP_LATENCY + 2) @(negedge clk);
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

    // Reads are recorded as the array samples them and checked DUMP_LATENCY
    // cycles later.
    bit          requested [RING];
    logic [63:0] expected  [RING];

    always @(posedge clk) begin
        int slot;
        int back;
        int lane;
        int channel;
        int k;
        slot = int'(cycle % RING);
        back = (slot + RING - DUMP_LATENCY) % RING;

        if (cov_dump_valid != requested[back])
            fail($sformatf("cov_dump_valid is %0d, %0d cycles after read %0d",
                           cov_dump_valid, DUMP_LATENCY, requested[back]));
        else if (cov_dump_valid && cov_dump_data !== expected[back])
            fail($sformatf("got %h expected %h", cov_dump_data, expected[back]));
        else if (cov_dump_valid)
            passed++;

        lane    = int'(cov_dump_lane);
        channel = int'(cov_dump_address[8:7]);
        k       = int'(cov_dump_address[6:0]);
        requested[slot] = cov_dump_read && !rst;
        expected[slot]  = (lane < LANES) ? {expect_real[cov_dump_bank][lane][channel][k],
                                            expect_imag[cov_dump_bank][lane][channel][k]} : 64'd0;
    end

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

        start_dump(1'b1);
        finish_dump();
        repeat (20) @(negedge clk);

        $display("cov_array_tb BEAMS=%0d LANES=%0d VECTOR_PERIOD=%0d DUMP_LATENCY=%0d",
                 BEAMS, LANES, VECTOR_PERIOD, DUMP_LATENCY);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "cov_array_tb failed");
        $finish;
    end

endmodule

`default_nettype wire
