// ============================================================================
// core_fifo_model.sv  Behavioural link FIFO core side for core_datapath tests
// ============================================================================
`default_nettype none

module core_fifo_model #(
    parameter string NAME         = "link",
    parameter int    SIZE         = 96,
    // 512 words for the beam link, 1,024 for an element link
    parameter int    DEPTH        = 512,
    // 1: the read pointer is sampled one cycle after fifo_read
    parameter bit    LATE_POINTER = 0,
    // extra cycles before fifo_level follows a release
    parameter int    LEVEL_LAG    = 0,
    // cycles from a write-side reset to fifo_flush, and from the flush to
    // the write side accepting records again
    parameter int    REQUEST_DELAY = 3,
    parameter int    RESUME_DELAY  = 10,
    // cycles of fifo_flush before fifo_hold is believed
    parameter int    FLUSH_AGE     = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  longint      cycle,
    input  string       directory,

    // write-side reset request, and the least number of cycles the write
    // side then stays in reset
    input  wire         write_flush,
    input  int          write_reset_cycles,

    input  wire         fifo_read,
    input  wire [9:0]   fifo_offset,
    output logic [71:0] fifo_data,
    input  wire         fifo_release,
    output logic [9:0]  fifo_level,
    output logic        fifo_flush,
    input  wire         fifo_hold,

    output int          errors,
    output int          records_released
);

    logic [71:0] memory [DEPTH];
    int unsigned write_pointer;
    int unsigned visible_pointer;
    int unsigned read_pointer;

    logic        read_1;
    logic [9:0]  offset_1;
    int unsigned address_1;
    logic        release_1;
    logic [9:0]  level_now;
    logic [9:0]  level_pipe [4];

    int unsigned held_samples [$];
    int unsigned pending_sample;
    int          offset_most = 0;

    // ------------------------------------------------------------------------
    // Write-side reset and flush handshake
    // ------------------------------------------------------------------------
    // The write side stays in reset from write_flush for write_reset_cycles,
    // and at least until RESUME_DELAY cycles after the read side has
    // flushed. The read side raises fifo_flush, keeps serving the records
    // the reader holds and discards the rest once fifo_hold is low.

    logic        write_held = 1'b0;
    int          request_left = -1;
    int          resume_left  = -1;
    int          flush_age;
    longint      flush_start;
    longint      held_until;
    logic        discard;

    assign discard = fifo_flush && flush_age >= FLUSH_AGE && !fifo_hold;

    always_ff @(posedge clk) begin
        if (rst) begin
            fifo_flush   <= 1'b0;
            write_held   <= 1'b0;
            request_left <= -1;
            resume_left  <= -1;
            flush_age    <= 0;
        end else begin
            if (write_flush) begin
                write_held   <= 1'b1;
                request_left <= REQUEST_DELAY;
                held_until   <= cycle + longint'(write_reset_cycles);
            end else if (request_left > 0) begin
                request_left <= request_left - 1;
            end else if (request_left == 0 && !fifo_flush) begin
                request_left <= -1;
                fifo_flush   <= 1'b1;
                flush_age    <= 0;
                flush_start  <= cycle;
            end

            if (fifo_flush && !discard)
                flush_age <= flush_age + 1;

            if (discard) begin
                fifo_flush  <= 1'b0;
                resume_left <= RESUME_DELAY;
                $display("FLUSHWAIT %s %0d", NAME, cycle - flush_start);
            end else if (resume_left > 0) begin
                resume_left <= resume_left - 1;
            end else if (resume_left == 0 && request_left < 0 && !write_flush &&
                         cycle >= held_until) begin
                resume_left <= -1;
                write_held  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Records from <directory>/<NAME>.txt, pushed one word a cycle from their
    // delivery cycle on
    // ------------------------------------------------------------------------

    longint      push_cycle [$];
    logic [71:0] push_words [$];
    int          push_left = 0;
    logic        write;
    logic [71:0] write_data;
    logic        loaded = 1'b0;
    int unsigned push_sample;

    always @(posedge clk) begin
        if (!loaded && directory != "") begin
            int fd;
            longint at;
            int count;
            logic [71:0] word;
            fd = $fopen({directory, "/", NAME, ".txt"}, "r");
            if (fd == 0) begin
                $display("FAIL 0 cannot open %s.txt", NAME);
                $finish;
            end
            while ($fscanf(fd, "%d %d", at, count) == 2) begin
                if (count != SIZE) begin
                    $display("FAIL 0 %s record of %0d words", NAME, count);
                    $finish;
                end
                push_cycle.push_back(at);
                for (int i = 0; i < count; i++) begin
                    if ($fscanf(fd, "%h", word) != 1) begin
                        $display("FAIL 0 short record in %s.txt", NAME);
                        $finish;
                    end
                    push_words.push_back(word);
                end
            end
            $fclose(fd);
            loaded = 1'b1;
        end
    end

    // A record cut by the reset is reported as PARTIAL, and one due while the
    // write side is held as LOST. Neither reaches the FIFO. A record that
    // finds fewer than SIZE words free is discarded and reported as
    // OVERFLOW, and the next record written carries status bit 6.
    logic discarded = 1'b0;

    always @(posedge clk) begin
        logic [71:0] word;
        int          used;
        write <= 1'b0;
        if (rst || write_flush) begin
            if (push_left != 0) begin
                $display("PARTIAL %s %0d", NAME, push_sample);
                for (int i = 0; i < push_left; i++)
                    void'(push_words.pop_front());
                push_left = 0;
            end
        end else if (push_left != 0) begin
            word = push_words.pop_front();
            if (push_left == 1 && discarded) begin
                word[6]   = 1'b1;
                discarded = 1'b0;
            end
            write      <= 1'b1;
            write_data <= word;
            push_left  = push_left - 1;
        end else if (loaded && push_cycle.size() != 0 && push_cycle[0] <= cycle) begin
            void'(push_cycle.pop_front());
            word = push_words.pop_front();
            used = int'(write_pointer - read_pointer) + int'(write);
            if (write_held) begin
                $display("LOST %s %0d", NAME, word[31:0]);
                for (int i = 1; i < SIZE; i++)
                    void'(push_words.pop_front());
            end else if (used + SIZE > DEPTH) begin
                $display("OVERFLOW %s %0d %0d", NAME, word[31:0], cycle);
                for (int i = 1; i < SIZE; i++)
                    void'(push_words.pop_front());
                discarded = 1'b1;
            end else begin
                push_sample = word[31:0];
                write      <= 1'b1;
                write_data <= word;
                push_left  = SIZE - 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Storage, read port and level
    // ------------------------------------------------------------------------

    assign level_now = 10'(visible_pointer - read_pointer);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer    <= 0;
            visible_pointer  <= 0;
            read_pointer     <= 0;
            read_1           <= 0;
            release_1        <= 0;
            held_samples.delete();
            errors           <= 0;
            records_released <= 0;
        end else begin
            // write side. A status word written with the reset still
            // completes its record, and any other part record is dropped.
            if (write) begin
                if (int'(write_pointer - read_pointer) >= DEPTH) begin
                    $display("FAIL %s: write into a full FIFO", NAME);
                    errors <= errors + 1;
                end
                memory[write_pointer % DEPTH] <= write_data;
                write_pointer <= write_pointer + 1;
                if (write_data[71:70] == 2'b01)
                    pending_sample <= write_data[31:0];
                if (write_data[71:70] == 2'b10) begin
                    visible_pointer <= write_pointer + 1;
                    held_samples.push_back(pending_sample);
                end
            end
            if (write_flush && !(write && write_data[71:70] == 2'b10))
                write_pointer <= visible_pointer;

            // read side
            release_1 <= fifo_release;
            read_1    <= fifo_read;
            offset_1  <= fifo_offset;
            address_1 <= (read_pointer + 32'(fifo_offset)) % DEPTH;

            if (fifo_read) begin
                if (fifo_release) begin
                    $display("FAIL %s: read and release in one cycle", NAME);
                    errors <= errors + 1;
                end
                if (release_1) begin
                    $display("FAIL %s: read in the cycle after a release", NAME);
                    errors <= errors + 1;
                end
                if (int'(fifo_offset) > offset_most)
                    offset_most <= int'(fifo_offset);
                if (32'(fifo_offset) >= visible_pointer - read_pointer) begin
                    $display("FAIL %s: read at offset %0d beyond %0d held words",
                             NAME, fifo_offset, visible_pointer - read_pointer);
                    errors <= errors + 1;
                end
            end

            if (fifo_release && visible_pointer - read_pointer < SIZE) begin
                $display("FAIL %s: release with %0d words held", NAME,
                         visible_pointer - read_pointer);
                errors <= errors + 1;
            end

            if (discard && fifo_release) begin
                $display("FAIL %s: flush in the cycle of a release", NAME);
                errors <= errors + 1;
            end

            if (discard) begin
                $write("FLUSH %s", NAME);
                foreach (held_samples[i])
                    $write(" %0d", held_samples[i]);
                $write("\n");
                held_samples.delete();
                read_pointer <= visible_pointer;
            end else if (fifo_release && visible_pointer - read_pointer >= SIZE) begin
                read_pointer <= read_pointer + SIZE;
                void'(held_samples.pop_front());
                records_released <= records_released + 1;
            end
        end
    end

    // two-cycle read latency
    always_ff @(posedge clk) begin
        if (LATE_POINTER)
            fifo_data <= read_1 ? memory[(read_pointer + 32'(offset_1)) % DEPTH] : 72'hx;
        else
            fifo_data <= read_1 ? memory[address_1] : 72'hx;
    end

    always_ff @(posedge clk) begin
        level_pipe[0] <= level_now;
        for (int i = 1; i < 4; i++)
            level_pipe[i] <= level_pipe[i-1];
    end

    assign fifo_level = (LEVEL_LAG == 0) ? level_now : level_pipe[LEVEL_LAG - 1];

    final
        $display("OFFSET %s %0d", NAME, offset_most);

endmodule

`default_nettype wire
