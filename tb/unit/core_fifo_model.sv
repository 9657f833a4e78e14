// ============================================================================
// core_fifo_model.sv  Behavioural link FIFO core side for core_datapath tests
// ============================================================================
`default_nettype none

module core_fifo_model #(
    parameter string NAME        = "link",
    parameter int    SIZE        = 96,
    // 1: the read pointer is sampled one cycle after fifo_read
    parameter bit    LATE_POINTER = 0,
    // extra cycles before fifo_level follows a release
    parameter int    LEVEL_LAG   = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  longint      cycle,
    input  string       directory,

    // write side reset, empties both sides
    input  wire         write_flush,

    input  wire         fifo_read,
    input  wire [8:0]   fifo_offset,
    output logic [71:0] fifo_data,
    input  wire         fifo_release,
    output logic [9:0]  fifo_level,

    output int          errors,
    output int          records_released
);

    logic [71:0] memory [512];
    int unsigned write_pointer;
    int unsigned visible_pointer;
    int unsigned read_pointer;
    int unsigned record_words;

    logic        read_1;
    logic [8:0]  offset_1;
    logic [8:0]  address_1;
    logic        release_1;
    logic [9:0]  level_now;
    logic [9:0]  level_pipe [4];

    int unsigned held_samples [$];
    int unsigned pending_sample;

    // The core learns of a write-side reset only from the level, so reads and
    // releases issued up to three cycles after one meet an empty FIFO. Reads
    // there return stale data and releases are ignored, as the real FIFO must.
    int          since_flush = 1000;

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

    always @(posedge clk) begin
        logic [71:0] word;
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
            write      <= 1'b1;
            write_data <= word;
            push_left  = push_left - 1;
        end else if (loaded && push_cycle.size() != 0 && push_cycle[0] <= cycle) begin
            void'(push_cycle.pop_front());
            word = push_words.pop_front();
            push_sample = word[31:0];
            write      <= 1'b1;
            write_data <= word;
            push_left  = SIZE - 1;
        end
    end

    assign level_now = 10'(visible_pointer - read_pointer);

    always_ff @(posedge clk) begin
        if (rst || write_flush) begin
            if (write_flush && !rst && held_samples.size() != 0) begin
                $write("FLUSH %s", NAME);
                foreach (held_samples[i])
                    $write(" %0d", held_samples[i]);
                $write("\n");
            end
            write_pointer   <= 0;
            visible_pointer <= 0;
            read_pointer    <= 0;
            record_words    <= 0;
            read_1          <= 0;
            release_1       <= 0;
            held_samples.delete();
            since_flush <= 0;
            if (rst)
                errors <= 0;
            if (rst)
                records_released <= 0;
        end else begin
            if (since_flush < 1000)
                since_flush <= since_flush + 1;

            // write side
            if (write) begin
                if (int'(write_pointer - read_pointer) >= 512) begin
                    $display("FAIL %s: write into a full FIFO", NAME);
                    errors <= errors + 1;
                end
                memory[write_pointer % 512] <= write_data;
                write_pointer <= write_pointer + 1;
                if (write_data[71:70] == 2'b01)
                    pending_sample <= write_data[31:0];
                if (write_data[71:70] == 2'b10) begin
                    visible_pointer <= write_pointer + 1;
                    held_samples.push_back(pending_sample);
                end
            end

            // read side
            release_1 <= fifo_release;
            read_1    <= fifo_read;
            offset_1  <= fifo_offset;
            address_1 <= 9'(read_pointer + fifo_offset);

            if (fifo_read) begin
                if (fifo_release) begin
                    $display("FAIL %s: read and release in one cycle", NAME);
                    errors <= errors + 1;
                end
                if (release_1) begin
                    $display("FAIL %s: read in the cycle after a release", NAME);
                    errors <= errors + 1;
                end
                if (32'(fifo_offset) >= visible_pointer - read_pointer) begin
                    if (since_flush < 3) begin
                        $display("NOTE %s: read at offset %0d just after a flush", NAME,
                                 fifo_offset);
                    end else begin
                        $display("FAIL %s: read at offset %0d beyond %0d held words",
                                 NAME, fifo_offset, visible_pointer - read_pointer);
                        errors <= errors + 1;
                    end
                end
            end

            if (fifo_release) begin
                if (visible_pointer - read_pointer < SIZE) begin
                    if (since_flush < 3) begin
                        $display("NOTE %s: release ignored just after a flush", NAME);
                    end else begin
                        $display("FAIL %s: release with %0d words held", NAME,
                                 visible_pointer - read_pointer);
                        errors <= errors + 1;
                    end
                end else begin
                    read_pointer <= read_pointer + SIZE;
                    void'(held_samples.pop_front());
                    records_released <= records_released + 1;
                end
            end
        end
    end

    // two-cycle read latency
    always_ff @(posedge clk) begin
        if (LATE_POINTER)
            fifo_data <= read_1 ? memory[9'(read_pointer + offset_1)] : 72'hx;
        else
            fifo_data <= read_1 ? memory[address_1] : 72'hx;
    end

    always_ff @(posedge clk) begin
        level_pipe[0] <= level_now;
        for (int i = 1; i < 4; i++)
            level_pipe[i] <= level_pipe[i-1];
    end

    assign fifo_level = (LEVEL_LAG == 0) ? level_now : level_pipe[LEVEL_LAG - 1];

endmodule

`default_nettype wire
