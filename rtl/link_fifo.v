// ============================================================================
// link_fifo.v  Dual-clock record FIFO, 512 x 72 in two EBRs
// ============================================================================
`default_nettype none

module link_fifo #(
    parameter RECORD_WORDS = 74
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
    input  wire [8:0]  rd_offset,
    output reg  [71:0] rd_data,
    input  wire        rd_release,
    output reg  [9:0]  rd_level
);

    localparam integer MAX_RECORDS = 512 / RECORD_WORDS;
    localparam [8:0] RECORD_STEP = RECORD_WORDS[8:0];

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
                product = product + {1'b0, RECORD_STEP};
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
    // Flush
    // ------------------------------------------------------------------------
    // Either reset request holds both sides. The read side leaves reset only
    // after the write side has, so both pointers restart from zero together.
    wire rd_rst;

    reset_sync write_flush (
        .clk     (wr_clk),
        .rst_in  (wr_rst_in | rd_rst_in),
        .rst_out (wr_rst)
    );

    reset_sync read_flush (
        .clk     (rd_clk),
        .rst_in  (rd_rst_in | wr_rst),
        .rst_out (rd_rst)
    );

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------
    reg [71:0] memory [0:511];
    reg [71:0] memory_q;
    reg [8:0]  wr_base;
    reg [8:0]  rd_base;

    wire       write_accept = wr_enable & ~wr_rst;
    wire       read_accept;

    always @(posedge wr_clk)
        if (write_accept)
            memory[wr_base + {2'b00, wr_word}] <= wr_data;

    always @(posedge rd_clk)
        if (read_accept)
            memory_q <= memory[rd_base + rd_offset];

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    // Records are counted, not words, so one Gray step crosses per record and
    // the read side never sees a partial record.
    reg  [3:0] wr_records;
    reg  [3:0] wr_records_gray;
    wire [3:0] rd_records_gray_synced;
    wire [3:0] wr_records_next = wr_records + {3'd0, wr_commit & ~wr_rst};
    wire [3:0] wr_held_next    = wr_records_next - from_gray(rd_records_gray_synced);
    reg  [3:0] rd_records_gray;

    sync_bit #(.WIDTH(4)) read_count_sync (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_records_gray),
        .q   (rd_records_gray_synced)
    );

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_records      <= 4'd0;
            wr_records_gray <= 4'd0;
            wr_base         <= 9'd0;
            wr_room         <= 1'b0;
        end else begin
            wr_records      <= wr_records_next;
            wr_records_gray <= to_gray(wr_records_next);
            wr_room         <= {28'd0, wr_held_next} < MAX_RECORDS;
            if (wr_commit)
                wr_base <= wr_base + RECORD_STEP;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    reg  [3:0] rd_records;
    reg  [3:0] wr_records_seen;
    reg        rd_holding;
    reg        read_pending;
    wire [3:0] wr_records_gray_synced;
    wire       release_accept  = rd_release && rd_holding;
    wire [3:0] rd_records_next = rd_records + {3'd0, release_accept};
    wire [3:0] held_next       = wr_records_seen - rd_records_next;

    assign read_accept = rd_read && ({1'b0, rd_offset} < rd_level);

    sync_bit #(.WIDTH(4)) write_count_sync (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (wr_records_gray),
        .q   (wr_records_gray_synced)
    );

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_records      <= 4'd0;
            rd_records_gray <= 4'd0;
            wr_records_seen <= 4'd0;
            rd_base         <= 9'd0;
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
