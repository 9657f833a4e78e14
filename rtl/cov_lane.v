// ============================================================================
// cov_lane.v  Covariance lane with double-buffered accumulator bank
// ============================================================================
`default_nettype none

module cov_lane #(
    parameter BEAMS         = 72,
    parameter LANES         = 28,
    parameter LANE          = 0,
    parameter VECTOR_PERIOD = 100
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        bc_valid,
    input  wire [6:0]  bc_beam,
    input  wire [15:0] bc_sample,
    input  wire [1:0]  bc_channel,
    input  wire        bc_last,
    input  wire        bc_first,
    input  wire        bc_bank,

    input  wire        dump_read,
    input  wire [8:0]  dump_address,
    input  wire        dump_bank,
    output wire [63:0] dump_data,
    output reg         dump_valid
);

`include "pair_schedule.vh"

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    // A read of a beam in run row i comes RUN_START - S(i) + i - skew cycles
    // before the next vector can overwrite that beam, where skew is the extra
    // cycle of a mid-row start (the store address and write registers delay
    // reads and writes alike). Rows where this margin is negative read late
    // beams, and only those get a second store word.
    function integer late_row;
        input integer beams;
        input integer lanes;
        input integer lane;
        input integer period;
        integer start;
        integer first_row;
        integer last_row;
        integer skew;
        integer row;
        begin
            start     = run_start(beams, lanes, lane);
            first_row = pair_row(beams, start);
            last_row  = pair_row(beams, start + run_length(beams, lanes, lane) - 1);
            skew      = (pair_column(beams, start) != first_row) ? 1 : 0;
            late_row  = beams;
            for (row = last_row; row >= first_row; row = row - 1)
                if (row_start(beams, row) - row - start + skew > period - beams)
                    late_row = row;
        end
    endfunction

    // Compare with a constant in LUTs rather than a carry chain
    function at_least;
        input [7:0] value;
        input [7:0] limit;
        integer bit_index;
        begin
            at_least = 1'b1;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                at_least = limit[bit_index] ? value[bit_index] & at_least
                                            : value[bit_index] | at_least;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Run and store geometry
    // ------------------------------------------------------------------------
    localparam RUN_START     = run_start(BEAMS, LANES, LANE);
    localparam RUN_LENGTH    = run_length(BEAMS, LANES, LANE);
    localparam RUN_END       = RUN_START + RUN_LENGTH - 1;
    localparam FIRST_ROW     = pair_row(BEAMS, RUN_START);
    localparam FIRST_COLUMN  = pair_column(BEAMS, RUN_START);
    localparam LAST_ROW      = pair_row(BEAMS, RUN_END);
    localparam LAST_COLUMN   = pair_column(BEAMS, RUN_END);
    localparam MID_ROW       = (FIRST_COLUMN != FIRST_ROW) ? 1 : 0;

    // Beams STORE_LOW to STORE_HIGH have one word each. The late beams have a
    // second word above STORE_BEAMS, used by every other vector.
    localparam STORE_LOW     = FIRST_ROW;
    localparam STORE_HIGH    = (LAST_ROW > FIRST_ROW) ? BEAMS - 1 : LAST_COLUMN;
    localparam STORE_BEAMS   = STORE_HIGH - STORE_LOW + 1;
    localparam LATE_ROW      = late_row(BEAMS, LANES, LANE, VECTOR_PERIOD);
    localparam LATE_BEAMS    = (LATE_ROW >= BEAMS) ? 0
                             : (LATE_ROW < LAST_ROW) ? BEAMS - LATE_ROW
                             : LAST_COLUMN - LATE_ROW + 1;
    localparam LATE_FIRST    = (LATE_BEAMS == 0) ? STORE_BEAMS : LATE_ROW - STORE_LOW;
    localparam LATE_END      = LATE_FIRST + LATE_BEAMS;
    localparam LATE_SHIFT    = STORE_BEAMS - LATE_FIRST;
    localparam STORE_DEPTH   = STORE_BEAMS + LATE_BEAMS;
    localparam OFFSET_BITS   = $clog2(STORE_BEAMS);
    localparam ADDRESS_BITS  = $clog2(STORE_DEPTH);

    localparam FIRST_SKIP    = FIRST_COLUMN - FIRST_ROW;
    localparam ROW_LAST      = BEAMS - 1 - FIRST_ROW;
    localparam PAIR_LAST     = RUN_LENGTH - 1;

    localparam WRITE_BASE    = 256 - STORE_LOW;
    localparam WRITE_LATE    = 256 - STORE_LOW + LATE_SHIFT;
    localparam BEAM_END      = STORE_HIGH + 1;
    localparam LATE_BEAM_LOW = LATE_FIRST + STORE_LOW;
    localparam LATE_BEAM_END = LATE_END + STORE_LOW;

    localparam [7:0] BEAM_FROM      = STORE_LOW[7:0];
    localparam [7:0] BEAM_TO        = BEAM_END[7:0];
    localparam [7:0] LATE_BEAM_FROM = LATE_BEAM_LOW[7:0];
    localparam [7:0] LATE_BEAM_TO   = LATE_BEAM_END[7:0];
    localparam [7:0] BASE           = WRITE_BASE[7:0];
    localparam [7:0] LATE_BASE      = WRITE_LATE[7:0];
    localparam [7:0] LATE_FROM      = LATE_FIRST[7:0];
    localparam [7:0] LATE_TO        = LATE_END[7:0];
    localparam [7:0] LATE_OFFSET    = LATE_SHIFT[7:0];
    localparam [6:0] LAST_PAIR      = PAIR_LAST[6:0];
    localparam [OFFSET_BITS-1:0] FIRST_OFFSET = FIRST_SKIP[OFFSET_BITS-1:0];
    localparam [OFFSET_BITS-1:0] ROW_END      = ROW_LAST[OFFSET_BITS-1:0];

    localparam DUMP_LATENCY  = 4;

    // ------------------------------------------------------------------------
    // Parameter checks
    // ------------------------------------------------------------------------
    // A run must end before the next vector's last beat, and a second slot
    // must have been read out before the vector after next overwrites it.
    generate
        if (BEAMS > 128 || STORE_BEAMS < 2 || RUN_LENGTH > 128 || VECTOR_PERIOD < BEAMS
                || RUN_LENGTH + MID_ROW > VECTOR_PERIOD
                || BEAMS + RUN_LENGTH + MID_ROW > 2 * VECTOR_PERIOD) begin : g_invalid
            cov_lane_parameters_out_of_range u_error ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Broadcast input register
    // ------------------------------------------------------------------------
    reg        in_valid;
    reg        in_last;
    reg [6:0]  in_beam;
    reg [15:0] in_sample;
    reg [1:0]  in_channel;
    reg        in_first;
    reg        in_bank;

    // Kept per lane so that synthesis does not share one copy between lanes
    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_last  <= 1'b0;
        end else begin
            in_valid <= bc_valid;
            in_last  <= bc_valid & bc_last;
        end
        in_beam    <= bc_beam;
        in_sample  <= bc_sample;
        in_channel <= bc_channel;
        in_first   <= bc_first;
        in_bank    <= bc_bank;
    end

    // ------------------------------------------------------------------------
    // Vector store
    // ------------------------------------------------------------------------
    // Writes have no interlock with the run. A word is overwritten only after
    // the run has read it, which follows from VECTOR_PERIOD and the late-row
    // rule above. The unit testbench asserts this on every read. The last
    // beat is written one cycle after in_last, just before the run's first
    // read.
    (* ram_style = "distributed" *) reg [15:0] store [0:STORE_DEPTH-1];

    reg                     write_slot;
    wire [7:0]              write_beam   = {1'b0, in_beam};
    wire                    write_hit    = in_valid && at_least(write_beam, BEAM_FROM)
                                           && !at_least(write_beam, BEAM_TO);
    wire                    write_late   = write_slot && at_least(write_beam, LATE_BEAM_FROM)
                                           && !at_least(write_beam, LATE_BEAM_TO);

    reg                     store_write;
    reg [ADDRESS_BITS-1:0]  store_write_address;
    reg [15:0]              store_write_data;

    always @(posedge clk) begin
        store_write         <= write_hit & ~rst;
        store_write_address <= in_beam[ADDRESS_BITS-1:0]
                               + (write_late ? LATE_BASE[ADDRESS_BITS-1:0] : BASE[ADDRESS_BITS-1:0]);
        store_write_data    <= in_sample;
    end

    always @(posedge clk)
        if (store_write)
            store[store_write_address] <= store_write_data;

    // ------------------------------------------------------------------------
    // Run sequencer
    // ------------------------------------------------------------------------
    // seq_column and seq_row are store offsets of x_j and x_i. A run that
    // starts mid-row first spends one cycle reading x_i (seq_latch without
    // seq_valid).
    reg                   seq_busy;
    reg                   seq_valid;
    reg                   seq_latch;
    reg [OFFSET_BITS-1:0] seq_column;
    reg [OFFSET_BITS-1:0] seq_row;
    reg [6:0]             seq_pair;
    reg                   seq_slot;
    reg [1:0]             seq_channel;
    reg                   seq_first;
    reg                   seq_bank;

    always @(posedge clk) begin
        if (rst) begin
            write_slot <= 1'b0;
            seq_busy   <= 1'b0;
            seq_valid  <= 1'b0;
            seq_latch  <= 1'b0;
        end else if (in_last) begin
            write_slot  <= ~write_slot;
            seq_slot    <= write_slot;
            seq_channel <= in_channel;
            seq_first   <= in_first;
            seq_bank    <= in_bank;
            seq_busy    <= 1'b1;
            seq_valid   <= (MID_ROW == 0);
            seq_latch   <= 1'b1;
            seq_column  <= (MID_ROW != 0) ? {OFFSET_BITS{1'b0}} : FIRST_OFFSET;
            seq_row     <= {OFFSET_BITS{1'b0}};
            seq_pair    <= 7'd0;
        end else if (seq_busy) begin
            if (!seq_valid) begin
                seq_valid  <= 1'b1;
                seq_latch  <= 1'b0;
                seq_column <= FIRST_OFFSET;
            end else if (seq_pair == LAST_PAIR) begin
                seq_busy  <= 1'b0;
                seq_valid <= 1'b0;
                seq_latch <= 1'b0;
            end else begin
                seq_pair <= seq_pair + 7'd1;
                if (seq_column == ROW_END) begin
                    seq_row    <= seq_row + 1'b1;
                    seq_column <= seq_row + 1'b1;
                    seq_latch  <= 1'b1;
                end else begin
                    seq_column <= seq_column + 1'b1;
                    seq_latch  <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Product pipeline
    // ------------------------------------------------------------------------
    // Stage 0 registers the store address, stage 1 reads x_j, stage 2
    // pre-adds and latches x_i at the diagonal, stage 3 holds the multiplier
    // operands, stages 4 and 5 the three products and stage 6 the complex
    // product, which meets the old sum from the bank read issued in stage 4.
    wire [7:0]              read_offset = {{(8-OFFSET_BITS){1'b0}}, seq_column};
    wire                    read_late   = seq_slot && at_least(read_offset, LATE_FROM)
                                           && !at_least(read_offset, LATE_TO);

    reg [ADDRESS_BITS-1:0]  fetch_address;
    reg                     fetch_valid, fetch_latch;
    reg [10:0]              fetch_tag;

    always @(posedge clk) begin
        fetch_address <= read_offset[ADDRESS_BITS-1:0]
                         + (read_late ? LATE_OFFSET[ADDRESS_BITS-1:0] : {ADDRESS_BITS{1'b0}});
        fetch_valid   <= seq_valid & ~rst;
        fetch_latch   <= seq_latch & ~rst;
        fetch_tag     <= {seq_bank, seq_first, seq_channel, seq_pair};
    end

    reg [15:0] x_j;
    reg        valid_1, latch_1;
    reg [10:0] tag_1;

    always @(posedge clk) begin
        x_j     <= store[fetch_address];
        valid_1 <= fetch_valid & ~rst;
        latch_1 <= fetch_latch;
        tag_1   <= fetch_tag;
    end

    // Gauss form: real = k1 - k3, imaginary = k1 - k2 with
    // k1 = a_j (a_i + b_i), k2 = a_i (a_j + b_j), k3 = b_i (a_j - b_j)
    wire signed [7:0] real_j = x_j[15:8];
    wire signed [7:0] imag_j = x_j[7:0];
    wire signed [9:0] sum_j  = {{2{real_j[7]}}, real_j} + {{2{imag_j[7]}}, imag_j};
    wire signed [9:0] diff_j = {{2{real_j[7]}}, real_j} - {{2{imag_j[7]}}, imag_j};

    reg signed [7:0] real_j_2;
    reg signed [9:0] sum_j_2;
    reg signed [9:0] diff_j_2;
    reg signed [7:0] real_i;
    reg signed [7:0] imag_i;
    reg signed [9:0] sum_i;
    reg              valid_2;
    reg [10:0]       tag_2;

    always @(posedge clk) begin
        real_j_2 <= real_j;
        sum_j_2  <= sum_j;
        diff_j_2 <= diff_j;
        if (latch_1) begin
            real_i <= real_j;
            imag_i <= imag_j;
            sum_i  <= sum_j;
        end
        valid_2 <= valid_1 & ~rst;
        tag_2   <= tag_1;
    end

    // The multipliers sit in fixed rows, often far from the rest of the
    // lane, so operands and products get one more register each to be placed
    // beside them. These registers load only for valid pairs. Their own clock
    // enables also keep the packer from sharing their slices with unrelated
    // flip-flops, which would pull them away from the multiplier.
    reg signed [7:0] operand_real_j;
    reg signed [9:0] operand_sum_j;
    reg signed [9:0] operand_diff_j;
    reg signed [7:0] operand_real_i;
    reg signed [7:0] operand_imag_i;
    reg signed [9:0] operand_sum_i;
    reg              valid_3;
    reg [10:0]       tag_3;

    always @(posedge clk) begin
        if (valid_2) begin
            operand_real_j <= real_j_2;
            operand_sum_j  <= sum_j_2;
            operand_diff_j <= diff_j_2;
            operand_real_i <= real_i;
            operand_imag_i <= imag_i;
            operand_sum_i  <= sum_i;
        end
        valid_3 <= valid_2 & ~rst;
        tag_3   <= tag_2;
    end

    reg signed [17:0] k1, k2, k3;
    reg               valid_4;
    reg [10:0]        tag_4;

    always @(posedge clk) begin
        if (valid_3) begin
            k1 <= operand_real_j * operand_sum_i;
            k2 <= operand_real_i * operand_sum_j;
            k3 <= operand_imag_i * operand_diff_j;
        end
        valid_4 <= valid_3 & ~rst;
        tag_4   <= tag_3;
    end

    reg signed [17:0] k1_5, k2_5, k3_5;
    reg               valid_5;
    reg [10:0]        tag_5;

    always @(posedge clk) begin
        k1_5    <= k1;
        k2_5    <= k2;
        k3_5    <= k3;
        valid_5 <= valid_4 & ~rst;
        tag_5   <= tag_4;
    end

    reg signed [17:0] product_real;
    reg signed [17:0] product_imag;
    reg               valid_6;
    reg [10:0]        tag_6;

    always @(posedge clk) begin
        product_real <= k1_5 - k3_5;
        product_imag <= k1_5 - k2_5;
        valid_6      <= valid_5 & ~rst;
        tag_6        <= tag_5;
    end

    // ------------------------------------------------------------------------
    // Accumulator banks
    // ------------------------------------------------------------------------
    // Each bank has one read port, shared by the read-modify-write (stage 4)
    // and the dump. The product pipeline has priority. The dump only reads
    // the closed bank, so the two never meet in normal operation.
    //
    // A word is read in stage 4 and written back from stage 7 with no bypass.
    // Its next read belongs to the next vector of the same channel, at least
    // VECTOR_PERIOD cycles later, so it always sees the written sum. The unit
    // testbench asserts that no word is read while its write-back is pending.
    (* no_rw_check *) reg [63:0] bank_0 [0:511];
    (* no_rw_check *) reg [63:0] bank_1 [0:511];

    wire       tag_4_bank  = tag_4[10];
    wire [8:0] rmw_address = tag_4[8:0];
    wire       rmw_read_0  = valid_4 & ~tag_4_bank;
    wire       rmw_read_1  = valid_4 &  tag_4_bank;
    reg [8:0]  dump_word;

    always @(posedge clk)
        dump_word <= dump_address;

    wire [8:0] bank_read_address_0 = rmw_read_0 ? rmw_address : dump_word;
    wire [8:0] bank_read_address_1 = rmw_read_1 ? rmw_address : dump_word;

    reg  [63:0] bank_word_0, bank_word_1;
    reg  [63:0] old_0, old_1;
    reg  [63:0] sum;
    reg         write_valid;
    reg  [9:0]  write_tag;

    always @(posedge clk) begin
        bank_word_0 <= bank_0[bank_read_address_0];
        bank_word_1 <= bank_1[bank_read_address_1];
        old_0       <= bank_word_0;
        old_1       <= bank_word_1;
    end

    // First vector of a channel writes its product instead of adding
    wire        tag_6_bank  = tag_6[10];
    wire        tag_6_first = tag_6[9];
    wire [63:0] old_word    = tag_6_first ? 64'd0 : (tag_6_bank ? old_1 : old_0);

    always @(posedge clk) begin
        sum[63:32]  <= old_word[63:32] + {{14{product_real[17]}}, product_real};
        sum[31:0]   <= old_word[31:0]  + {{14{product_imag[17]}}, product_imag};
        write_valid <= valid_6 & ~rst;
        write_tag   <= {tag_6[10], tag_6[8:0]};
    end

    wire [8:0] bank_write_address = write_tag[8:0];

    always @(posedge clk) begin
        if (write_valid & ~write_tag[9])
            bank_0[bank_write_address] <= sum;
        if (write_valid & write_tag[9])
            bank_1[bank_write_address] <= sum;
    end

    // ------------------------------------------------------------------------
    // Dump read
    // ------------------------------------------------------------------------
    // Each bank's word is held at zero unless it was asked for, so the bank
    // select is an OR that merges into the array's OR tree after flattening.
    reg [DUMP_LATENCY-2:0] dump_pending;
    reg [DUMP_LATENCY-2:0] dump_bank_pending;
    reg [63:0]             dump_word_0;
    reg [63:0]             dump_word_1;

    wire dump_ready = dump_pending[DUMP_LATENCY-2];
    wire dump_from  = dump_bank_pending[DUMP_LATENCY-2];

    always @(posedge clk) begin
        if (rst) begin
            dump_pending <= {(DUMP_LATENCY-1){1'b0}};
            dump_valid   <= 1'b0;
        end else begin
            dump_pending <= {dump_pending[DUMP_LATENCY-3:0], dump_read};
            dump_valid   <= dump_ready;
        end
        dump_bank_pending <= {dump_bank_pending[DUMP_LATENCY-3:0], dump_bank};

        if (dump_ready && !dump_from)
            dump_word_0 <= old_0;
        else
            dump_word_0 <= 64'd0;

        if (dump_ready && dump_from)
            dump_word_1 <= old_1;
        else
            dump_word_1 <= 64'd0;
    end

    assign dump_data = dump_word_0 | dump_word_1;

endmodule

`default_nettype wire
