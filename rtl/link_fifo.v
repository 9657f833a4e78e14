// ============================================================================
// link_fifo.v  Dual-clock record FIFO in block RAM
// ============================================================================
`default_nettype none

module link_fifo #(
    parameter RECORD_WORDS = 74,
    parameter FIFO_WORDS   = 512
) (
    input  wire        wr_clk,
    input  wire        wr_rst_in,
    output wire        wr_rst,
    input  wire        wr_enable,
    input  wire [6:0]  wr_word,
    input  wire [71:0] wr_data,
    input  wire        wr_commit,
    output reg         wr_room,

    input  wire        rd_clk,
    input  wire        rd_rst_in,
    input  wire        rd_read,
    input  wire [9:0]  rd_offset,
    output reg  [71:0] rd_data,
    input  wire        rd_release,
    output reg  [9:0]  rd_level,
    output reg         rd_flush,
    input  wire        rd_hold
);

    localparam integer ADDR_BITS   = (FIFO_WORDS > 512) ? 10 : 9;
    localparam integer MAX_RECORDS = FIFO_WORDS / RECORD_WORDS;
    localparam [9:0]   RECORD_SIZE = RECORD_WORDS[9:0];
    localparam [ADDR_BITS-1:0] RECORD_STEP = RECORD_WORDS[ADDR_BITS-1:0];

    // A table of constants, so the product maps to one LUT level and no
    // carry chain
    function [9:0] record_words_times;
        input [3:0] records;
        integer   count;
        reg [9:0] product;
        begin
            record_words_times = 10'd0;
            product            = 10'd0;
            for (count = 1; count < 16; count = count + 1) begin
                product = product + RECORD_SIZE;
                if (records == count[3:0])
                    record_words_times = product;
            end
        end
    endfunction

    function [3:0] to_gray;
        input [3:0] value;
        to_gray = value ^ {1'b0, value[3:1]};
    endfunction

    function [3:0] from_gray;
        input [3:0] code;
        from_gray = {code[3], code[3] ^ code[2], code[3] ^ code[2] ^ code[1],
                     code[3] ^ code[2] ^ code[1] ^ code[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Resets and flush handshake
    // ------------------------------------------------------------------------
    // A write-side reset raises flush_request and holds the write side until
    // the read side has flushed and its acknowledge has risen and fallen
    // again. The read side is reset by its own request only, because it must
    // keep serving the records its reader holds. A read-side reset holds the
    // write side as well and clears both pointers.
    wire write_input_rst;
    wire write_clear;
    wire rd_rst;
    wire flush_ack_synced;
    wire flush_request_synced;
    reg  flush_request;
    reg  flush_ack;
    reg  write_hold;

    reset_sync write_input_reset (
        .clk     (wr_clk),
        .rst_in  (wr_rst_in | rd_rst_in),
        .rst_out (write_input_rst)
    );

    reset_sync write_clear_reset (
        .clk     (wr_clk),
        .rst_in  (rd_rst_in),
        .rst_out (write_clear)
    );

    reset_sync read_reset (
        .clk     (rd_clk),
        .rst_in  (rd_rst_in),
        .rst_out (rd_rst)
    );

    sync_bit flush_ack_sync (
        .clk (wr_clk),
        .rst (write_input_rst),
        .d   (flush_ack),
        .q   (flush_ack_synced)
    );

    sync_bit flush_request_sync (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (flush_request),
        .q   (flush_request_synced)
    );

    // The write side leaves reset only once the acknowledge has fallen again,
    // so a stale acknowledge can never release a later request.
    always @(posedge wr_clk or posedge write_input_rst) begin
        if (write_input_rst) begin
            flush_request <= 1'b1;
            write_hold    <= 1'b1;
        end else begin
            if (flush_ack_synced)
                flush_request <= 1'b0;
            write_hold <= flush_request | flush_ack_synced;
        end
    end

    assign wr_rst = write_hold;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    reg [71:0] memory [0:FIFO_WORDS-1];
    reg [71:0] memory_q;
    reg [ADDR_BITS-1:0] wr_base;
    reg [ADDR_BITS-1:0] rd_base;

    wire       write_accept = wr_enable & ~wr_rst;
    wire       read_accept;

    always @(posedge wr_clk)
        if (write_accept)
            memory[wr_base + {{(ADDR_BITS - 7){1'b0}}, wr_word}] <= wr_data;

    always @(posedge rd_clk)
        if (read_accept)
            memory_q <= memory[rd_base + rd_offset[ADDR_BITS-1:0]];

    // The top offset bit is used only by the deeper FIFO
    wire unused_offset = &{1'b0, rd_offset};

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    // Records are counted, not words, so one Gray step crosses per record and
    // the read side never sees a partial record. A write-side reset keeps the
    // pointers, and a record cut by it is overwritten by the next one.
    reg  [3:0] wr_records;
    reg  [3:0] wr_records_gray;
    wire [3:0] rd_records_gray_synced;
    wire       commit_accept;
    wire [3:0] wr_records_next = wr_records + {3'd0, commit_accept};
    wire [3:0] wr_held_next    = wr_records_next - from_gray(rd_records_gray_synced);
    reg  [3:0] rd_records_gray;

    // The commit passes two flops before it moves the pointers. A write-side
    // reset clears it asynchronously, and the pointers, which survive that
    // reset, must never sample it while it changes. The next record starts
    // at least five words later, so the delay costs nothing.
    sync_bit commit_sync (
        .clk (wr_clk),
        .rst (write_clear),
        .d   (wr_commit & ~wr_rst),
        .q   (commit_accept)
    );

    sync_bit #(.WIDTH(4)) read_count_sync (
        .clk (wr_clk),
        .rst (write_clear),
        .d   (rd_records_gray),
        .q   (rd_records_gray_synced)
    );

    always @(posedge wr_clk or posedge write_clear) begin
        if (write_clear) begin
            wr_records      <= 4'd0;
            wr_records_gray <= 4'd0;
            wr_base         <= {ADDR_BITS{1'b0}};
        end else begin
            wr_records      <= wr_records_next;
            wr_records_gray <= to_gray(wr_records_next);
            if (commit_accept)
                wr_base <= wr_base + RECORD_STEP;
        end
    end

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst)
            wr_room <= 1'b0;
        else
            wr_room <= {28'd0, wr_held_next} < MAX_RECORDS;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    localparam [1:0] F_IDLE  = 2'd0;
    localparam [1:0] F_WAIT  = 2'd1;
    localparam [1:0] F_DRAIN = 2'd2;
    localparam [1:0] F_DONE  = 2'd3;

    reg  [3:0] rd_records;
    reg  [3:0] wr_records_seen;
    reg        rd_holding;
    reg        read_pending;
    reg  [1:0] flush_state;
    reg  [1:0] flush_age;
    wire [3:0] wr_records_gray_synced;
    wire       draining        = flush_state == F_DRAIN;
    wire       release_accept  = (rd_release || draining) && rd_holding;
    wire [3:0] rd_records_next = rd_records + {3'd0, release_accept};
    wire [3:0] held_next       = wr_records_seen - rd_records_next;

    // The Gray count of the last records can trail the request by a cycle,
    // and wr_records_seen by one more, so the flush waits three cycles. The
    // reader's hold is therefore sampled only after rd_flush has been high
    // for a whole cycle, which covers a record taken just before it rose.
    wire       flush_start = flush_state == F_WAIT && flush_age == 2'd3 && !rd_hold;

    assign read_accept = rd_read && rd_offset < rd_level;

    sync_bit #(.WIDTH(4)) write_count_sync (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (wr_records_gray),
        .q   (wr_records_gray_synced)
    );

    // Flush sequence
    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            flush_state <= F_IDLE;
            flush_age   <= 2'd0;
            flush_ack   <= 1'b0;
            rd_flush    <= 1'b0;
        end else begin
            case (flush_state)
            F_IDLE:
                if (flush_request_synced) begin
                    flush_age   <= 2'd0;
                    rd_flush    <= 1'b1;
                    flush_state <= F_WAIT;
                end

            F_WAIT: begin
                if (flush_age != 2'd3)
                    flush_age <= flush_age + 2'd1;
                if (flush_start)
                    flush_state <= F_DRAIN;
            end

            // Release every record left, one a cycle
            F_DRAIN:
                if (!rd_holding) begin
                    rd_flush    <= 1'b0;
                    flush_ack   <= 1'b1;
                    flush_state <= F_DONE;
                end

            default:
                if (!flush_request_synced) begin
                    flush_ack   <= 1'b0;
                    flush_state <= F_IDLE;
                end
            endcase
        end
    end

    // Pointers
    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_records      <= 4'd0;
            rd_records_gray <= 4'd0;
            wr_records_seen <= 4'd0;
            rd_base         <= {ADDR_BITS{1'b0}};
            rd_level        <= 10'd0;
            rd_holding      <= 1'b0;
            read_pending    <= 1'b0;
        end else begin
            rd_records      <= rd_records_next;
            rd_records_gray <= to_gray(rd_records_next);
            wr_records_seen <= from_gray(wr_records_gray_synced);
            rd_level        <= record_words_times(held_next);
            rd_holding      <= held_next != 4'd0;
            read_pending    <= read_accept;
            if (release_accept)
                rd_base <= rd_base + RECORD_STEP;
        end
    end

    // Reads refused in reset or beyond the level return zero. A synchronous
    // clear keeps the 72 output bits out of the LUTs.
    always @(posedge rd_clk)
        rd_data <= read_pending ? memory_q : 72'd0;

endmodule

`default_nettype wire
