// ============================================================================
// frame_fifo.v  Dual-clock FIFO that releases whole frames only
// ============================================================================
`default_nettype none

module frame_fifo #(
    parameter DATA_WIDTH = 69,
    parameter ADDR_WIDTH = 9
) (
    input  wire                  write_clk,
    input  wire                  write_rst,
    output wire                  write_ready,
    output reg  [ADDR_WIDTH:0]   write_free,
    input  wire                  write_enable,
    input  wire [ADDR_WIDTH-1:0] write_offset,
    input  wire [DATA_WIDTH-1:0] write_data,
    input  wire                  write_commit,
    input  wire [ADDR_WIDTH:0]   write_length,

    input  wire                  read_clk,
    input  wire                  read_rst,
    output wire                  read_reset,
    output wire                  read_frame_ready,
    input  wire                  read_enable,
    output reg  [DATA_WIDTH-1:0] read_data,
    input  wire                  read_frame_done
);

    localparam [ADDR_WIDTH:0] DEPTH = {1'b1, {ADDR_WIDTH{1'b0}}};

    function [ADDR_WIDTH:0] binary_to_gray;
        input [ADDR_WIDTH:0] value;
        begin
            binary_to_gray = value ^ (value >> 1);
        end
    endfunction

    function [ADDR_WIDTH:0] gray_to_binary;
        input [ADDR_WIDTH:0] value;
        integer i;
        begin
            gray_to_binary[ADDR_WIDTH] = value[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ value[i];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A reset of either side resets both. The write side takes the combined
    // reset through a synchronizer, so the formatter sees write_ready change
    // only on its own clock. The read side is held in reset until the write
    // side has left reset, so it never sees pointers from before the reset.
    wire write_reset_stretched;
    wire write_reset;

    reset_sync write_reset_stretch (
        .clk     (write_clk),
        .rst_in  (write_rst | read_rst),
        .rst_out (write_reset_stretched)
    );

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) write_reset_sync (
        .clk (write_clk),
        .rst (write_rst),
        .d   (write_reset_stretched),
        .q   (write_reset)
    );

    reset_sync read_reset_sync (
        .clk     (read_clk),
        .rst_in  (read_rst | write_reset),
        .rst_out (read_reset)
    );

    assign write_ready = ~write_reset;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg [DATA_WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1];

    reg  [ADDR_WIDTH:0]   frame_base;
    reg  [ADDR_WIDTH:0]   read_pointer;
    wire [ADDR_WIDTH-1:0] write_address = frame_base[ADDR_WIDTH-1:0] + write_offset;

    always @(posedge write_clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    always @(posedge read_clk) begin
        if (read_enable)
            read_data <= memory[read_pointer[ADDR_WIDTH-1:0]];
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [ADDR_WIDTH:0] write_frames;
    reg  [ADDR_WIDTH:0] write_frames_gray;
    reg  [ADDR_WIDTH:0] read_pointer_gray;
    reg  [ADDR_WIDTH:0] read_pointer_seen;
    wire [ADDR_WIDTH:0] read_pointer_gray_synced;

    sync_bit #(
        .WIDTH (ADDR_WIDTH + 1)
    ) read_pointer_sync (
        .clk (write_clk),
        .rst (write_reset),
        .d   (read_pointer_gray),
        .q   (read_pointer_gray_synced)
    );

    // write_free lags a commit by one cycle, and the formatter tests it no
    // sooner than two cycles after a commit.
    always @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            frame_base        <= {(ADDR_WIDTH + 1){1'b0}};
            write_frames      <= {(ADDR_WIDTH + 1){1'b0}};
            write_frames_gray <= {(ADDR_WIDTH + 1){1'b0}};
            read_pointer_seen <= {(ADDR_WIDTH + 1){1'b0}};
            write_free        <= DEPTH;
        end else begin
            if (write_commit) begin
                frame_base        <= frame_base + write_length;
                write_frames      <= write_frames + 1'b1;
                write_frames_gray <= binary_to_gray(write_frames + 1'b1);
            end
            read_pointer_seen <= gray_to_binary(read_pointer_gray_synced);
            write_free        <= DEPTH - (frame_base - read_pointer_seen);
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg  [ADDR_WIDTH:0] read_frames;
    reg  [ADDR_WIDTH:0] read_frames_gray;
    wire [ADDR_WIDTH:0] write_frames_gray_synced;

    sync_bit #(
        .WIDTH (ADDR_WIDTH + 1)
    ) write_frames_sync (
        .clk (read_clk),
        .rst (read_reset),
        .d   (write_frames_gray),
        .q   (write_frames_gray_synced)
    );

    assign read_frame_ready = write_frames_gray_synced != read_frames_gray;

    always @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_pointer      <= {(ADDR_WIDTH + 1){1'b0}};
            read_pointer_gray <= {(ADDR_WIDTH + 1){1'b0}};
            read_frames       <= {(ADDR_WIDTH + 1){1'b0}};
            read_frames_gray  <= {(ADDR_WIDTH + 1){1'b0}};
        end else begin
            if (read_enable) begin
                read_pointer      <= read_pointer + 1'b1;
                read_pointer_gray <= binary_to_gray(read_pointer + 1'b1);
            end
            if (read_frame_done) begin
                read_frames      <= read_frames + 1'b1;
                read_frames_gray <= binary_to_gray(read_frames + 1'b1);
            end
        end
    end

endmodule

`default_nettype wire
