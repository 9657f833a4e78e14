// ============================================================================
// pair_schedule_tb.sv  Coverage test of the covariance lane schedule
// ============================================================================
`timescale 1ns / 1ps

module pair_schedule_tb;

`include "pair_schedule.vh"

    localparam int MAX_BEAMS = 74;

    int passed = 0;
    int failed = 0;

    task automatic result(input string name, input bit good, input string detail);
        if (good) begin
            passed++;
            $display("PASS %0s", name);
        end else begin
            failed++;
            $display("FAIL %0s: %0s", name, detail);
        end
    endtask

    // ------------------------------------------------------------------------
    // One build configuration
    // ------------------------------------------------------------------------
    // long_lanes lanes of long_length pairs, the rest of long_length - 1, as
    // in the table of lane schedules.
    task automatic check_schedule(input int beams, input int lanes,
                                  input int long_lanes, input int long_length);
        string       tag;
        string       detail;
        int          pairs;
        int          expected;
        int          next;
        int          first;
        int          length;
        int          row;
        int          column;
        int          cycles;
        int          quotient;
        int          count_long;
        int          count_short;
        int          hits [MAX_BEAMS][MAX_BEAMS];
        bit          good;

        tag = $sformatf("%0d beams, %0d lanes", beams, lanes);

        // Pair count
        pairs = pair_count(beams);
        result({tag, ": pair count"}, pairs == beams * (beams + 1) / 2,
               $sformatf("%0d", pairs));

        // Pair numbering against a row-by-row walk
        good     = 1'b1;
        detail   = "";
        expected = 0;
        for (int i = 0; i < beams; i++) begin
            if (row_start(beams, i) != expected && good) begin
                good   = 1'b0;
                detail = $sformatf("row %0d starts at %0d, walk gives %0d",
                                   i, row_start(beams, i), expected);
            end
            for (int j = i; j < beams; j++) begin
                if ((pair_row(beams, expected) != i || pair_column(beams, expected) != j) && good) begin
                    good   = 1'b0;
                    detail = $sformatf("pair %0d maps to (%0d,%0d), walk gives (%0d,%0d)",
                                       expected, pair_row(beams, expected),
                                       pair_column(beams, expected), i, j);
                end
                expected++;
            end
        end
        result({tag, ": pair numbering"}, good && expected == pairs, detail);

        // Run lengths
        count_long  = 0;
        count_short = 0;
        for (int r = 0; r < lanes; r++) begin
            if (run_length(beams, lanes, r) == long_length)
                count_long++;
            else if (run_length(beams, lanes, r) == long_length - 1)
                count_short++;
        end
        result({tag, ": run lengths"},
               count_long == long_lanes && count_short == lanes - long_lanes,
               $sformatf("%0d of %0d and %0d of %0d", count_long, long_length,
                         count_short, long_length - 1));

        // Runs contiguous from pair 0
        good   = 1'b1;
        detail = "";
        next   = 0;
        for (int r = 0; r < lanes; r++) begin
            if (run_start(beams, lanes, r) != next && good) begin
                good   = 1'b0;
                detail = $sformatf("lane %0d starts at %0d, expected %0d",
                                   r, run_start(beams, lanes, r), next);
            end
            next = run_start(beams, lanes, r) + run_length(beams, lanes, r);
        end
        if (good && next != pairs) begin
            good   = 1'b0;
            detail = $sformatf("runs end at %0d", next);
        end
        result({tag, ": runs contiguous"}, good, detail);

        // Every pair exactly once
        for (int i = 0; i < MAX_BEAMS; i++)
            for (int j = 0; j < MAX_BEAMS; j++)
                hits[i][j] = 0;
        good   = 1'b1;
        detail = "";
        for (int r = 0; r < lanes; r++) begin
            first  = run_start(beams, lanes, r);
            length = run_length(beams, lanes, r);
            for (int p = first; p < first + length; p++) begin
                row    = pair_row(beams, p);
                column = pair_column(beams, p);
                if (row < 0 || row > column || column >= beams) begin
                    if (good)
                        detail = $sformatf("lane %0d pair %0d gives (%0d,%0d)", r, p, row, column);
                    good = 1'b0;
                end else begin
                    hits[row][column]++;
                end
            end
        end
        for (int i = 0; i < beams; i++)
            for (int j = i; j < beams; j++)
                if (hits[i][j] != 1) begin
                    if (good)
                        detail = $sformatf("pair (%0d,%0d) covered %0d times", i, j, hits[i][j]);
                    good = 1'b0;
                end
        result({tag, ": every pair once"}, good, detail);

        // Cycles per vector, one extra for a run that opens mid-row
        quotient = pairs / lanes;
        good     = 1'b1;
        detail   = "";
        for (int r = 0; r < lanes; r++) begin
            first  = run_start(beams, lanes, r);
            cycles = run_length(beams, lanes, r)
                   + ((pair_row(beams, first) != pair_column(beams, first)) ? 1 : 0);
            if (cycles > quotient + 2) begin
                if (good)
                    detail = $sformatf("lane %0d needs %0d cycles", r, cycles);
                good = 1'b0;
            end
        end
        result({tag, ": cycles per vector"}, good, detail);
    endtask

    initial begin
        check_schedule(72, 28, 24, 94);
        check_schedule(72, 36, 36, 73);
        check_schedule(74, 37, 37, 75);
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
