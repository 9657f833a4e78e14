// ============================================================================
// weight_corrector.v  Base weights times corrections into the frame buffer
// ============================================================================
`default_nettype none

module weight_corrector (
    input  wire        clk,
    input  wire        rst,

    input  wire        handoff_valid,
    input  wire [15:0] handoff_tag,
    input  wire        handoff_weight_set,
    input  wire        handoff_abort,
    output reg         handoff_take,
    output reg  [9:0]  correction_index,
    input  wire [35:0] correction_data,

    input  wire        sdram_ready,
    output reg         read_start,
    output reg  [16:0] read_address,
    input  wire [31:0] read_data,
    input  wire        read_valid,
    output wire        read_take,
    output reg         read_stop,

    output reg         frame_write,
    output reg  [8:0]  frame_address,
    output reg  [31:0] frame_data,
    input  wire [1:0]  frame_free,
    input  wire        frame_ready,
    output reg         frame_post,
    output reg         frame_half,
    output reg  [31:0] frame_number,
    output reg         frame_last,
    output reg  [15:0] frame_tag
);

    localparam [5:0] LANE_WORD_LAST = 6'd46;
    localparam [6:0] BEAM_LAST      = 7'd71;
    localparam [1:0] CHANNEL_LAST   = 2'd3;

    // ------------------------------------------------------------------------
    // Set control
    // ------------------------------------------------------------------------
    reg        streaming;
    reg        take_done;
    reg [15:0] set_count;
    reg [15:0] set_number;
    reg [15:0] set_tag;

    // A handoff reset by the solver cuts the set like a link reset, because
    // the correction buffer under the set is no longer held for it.
    wire       frame_ok  = frame_ready && !handoff_abort;
    wire       set_begin = !streaming && handoff_valid && sdram_ready && frame_ok;
    wire       set_cut   = streaming && !frame_ok;
    wire       set_end;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            streaming    <= 1'b0;
            handoff_take <= 1'b0;
            read_start   <= 1'b0;
            read_address <= 17'd0;
            read_stop    <= 1'b0;
            set_count    <= 16'd0;
            set_number   <= 16'd0;
            set_tag      <= 16'd0;
        end else begin
            handoff_take <= set_begin;
            read_start   <= set_begin;
            read_stop    <= set_cut && !take_done;

            if (set_begin) begin
                streaming    <= 1'b1;
                read_address <= {handoff_weight_set, 16'd0};
                set_number   <= set_count;
                set_tag      <= handoff_tag;
                set_count    <= set_count + 16'd1;
            end else if (set_cut || set_end) begin
                streaming    <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word take and correction read
    // ------------------------------------------------------------------------
    // The correction read runs in step with the take, so correction_index
    // always holds 188 c + p of the next word to be taken.
    reg       take_half;
    reg [1:0] take_lane;
    reg [5:0] take_word;
    reg [6:0] take_beam;
    reg [1:0] take_channel;
    reg [9:0] channel_base;

    wire take_frame_end = (take_lane == 2'd3) && (take_word == LANE_WORD_LAST);
    wire take_beam_end  = take_beam == BEAM_LAST;

    // The half is tested at every take. Its previous frame was posted long
    // before, because the pipeline is far shorter than a frame.
    assign read_take = streaming && !take_done && frame_ok && read_valid &&
                       frame_free[take_half];

    // The transmitter sends the halves in turn from the last handshake
    // reset, so a set starts in the half after the last frame posted. A set
    // cut after an odd number of frames would otherwise start in the half
    // that the transmitter does not expect.
    reg next_half;

    always @(posedge clk or posedge rst) begin
        if (rst)
            next_half <= 1'b0;
        else if (!frame_ready)
            next_half <= 1'b0;
        else if (frame_post && frame_free[frame_half])
            next_half <= ~frame_half;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            take_done        <= 1'b0;
            take_half        <= 1'b0;
            take_lane        <= 2'd0;
            take_word        <= 6'd0;
            take_beam        <= 7'd0;
            take_channel     <= 2'd0;
            channel_base     <= 10'd0;
            correction_index <= 10'd0;
        end else if (!streaming || set_cut) begin
            take_done        <= 1'b0;
            take_half        <= next_half;
            take_lane        <= 2'd0;
            take_word        <= 6'd0;
            take_beam        <= 7'd0;
            take_channel     <= 2'd0;
            channel_base     <= 10'd0;
            correction_index <= 10'd0;
        end else if (read_take) begin
            if (take_frame_end) begin
                take_word <= 6'd0;
                take_lane <= 2'd0;
                take_half <= ~take_half;
                if (take_beam_end) begin
                    take_beam        <= 7'd0;
                    take_channel     <= take_channel + 2'd1;
                    take_done        <= take_channel == CHANNEL_LAST;
                    channel_base     <= correction_index + 10'd1;
                    correction_index <= correction_index + 10'd1;
                end else begin
                    take_beam        <= take_beam + 7'd1;
                    correction_index <= channel_base;
                end
            end else begin
                correction_index <= correction_index + 10'd1;
                if (take_word == LANE_WORD_LAST) begin
                    take_word <= 6'd0;
                    take_lane <= take_lane + 2'd1;
                end else begin
                    take_word <= take_word + 6'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Multiply pipeline
    // ------------------------------------------------------------------------
    // Stage 2 meets the correction read, stage 3 registers the multiplier
    // operands, stage 4 the four products, stage 5 the sums and stage 6 the
    // rounding. Every stage carries the word's buffer address and an
    // end-of-frame flag.
    localparam STAGES = 6;

    reg [STAGES:1] valid;
    reg [8:0]      place [1:STAGES];
    reg [STAGES:1] ends;

    reg [31:0] weight_1;
    reg [31:0] weight_2;

    reg signed [17:0] weight_real;
    reg signed [17:0] weight_imag;
    reg signed [17:0] corr_real;
    reg signed [17:0] corr_imag;

    reg signed [33:0] product_rr;
    reg signed [33:0] product_ii;
    reg signed [33:0] product_ri;
    reg signed [33:0] product_ir;

    reg signed [34:0] sum_real;
    reg signed [34:0] sum_imag;
    reg        [20:0] rounded_real;
    reg        [20:0] rounded_imag;

    // Round to nearest by 2^14, ties away from zero. Bit 13 rounds up,
    // except for an exact tie below zero.
    function [20:0] round_shift;
        input [34:0] value;
        round_shift = value[34:14] +
                      {20'd0, value[13] && (!value[34] || (value[12:0] != 13'd0))};
    endfunction

    function [15:0] saturate;
        input [20:0] value;
        begin
            if (value[20:15] == {6{value[15]}})
                saturate = value[15:0];
            else
                saturate = value[20] ? 16'h8000 : 16'h7FFF;
        end
    endfunction

    integer stage;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid <= {STAGES{1'b0}};
        end else if (set_cut || !streaming) begin
            valid <= {STAGES{1'b0}};
        end else begin
            valid <= {valid[STAGES-1:1], read_take};
        end
    end

    always @(posedge clk) begin
        place[1] <= {take_half, take_lane, take_word};
        ends[1]  <= take_frame_end;
        for (stage = 2; stage <= STAGES; stage = stage + 1) begin
            place[stage] <= place[stage-1];
            ends[stage]  <= ends[stage-1];
        end

        weight_1 <= read_data;
        weight_2 <= weight_1;

        weight_real <= {{2{weight_2[31]}}, weight_2[31:16]};
        weight_imag <= {{2{weight_2[15]}}, weight_2[15:0]};
        corr_real   <= correction_data[35:18];
        corr_imag   <= correction_data[17:0];

        product_rr <= weight_real * corr_real;
        product_ii <= weight_imag * corr_imag;
        product_ri <= weight_real * corr_imag;
        product_ir <= weight_imag * corr_real;

        sum_real <= product_rr - product_ii;
        sum_imag <= product_ri + product_ir;

        rounded_real <= round_shift(sum_real);
        rounded_imag <= round_shift(sum_imag);
    end

    // ------------------------------------------------------------------------
    // Buffer write and frame post
    // ------------------------------------------------------------------------
    reg       post_due;
    reg       post_half;
    reg [6:0] post_beam;
    reg [1:0] post_channel;

    wire      post_set_end = (post_channel == CHANNEL_LAST) && (post_beam == BEAM_LAST);

    assign set_end = frame_post && frame_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_write   <= 1'b0;
            frame_address <= 9'd0;
            frame_data    <= 32'd0;
            post_due      <= 1'b0;
            post_half     <= 1'b0;
            frame_post    <= 1'b0;
            frame_half    <= 1'b0;
            frame_number  <= 32'd0;
            frame_last    <= 1'b0;
            frame_tag     <= 16'd0;
            post_beam     <= 7'd0;
            post_channel  <= 2'd0;
        end else begin
            frame_write   <= valid[STAGES] && frame_ok;
            frame_address <= place[STAGES];
            frame_data    <= {saturate(rounded_real), saturate(rounded_imag)};
            post_due      <= valid[STAGES] && ends[STAGES] && frame_ok;
            post_half     <= place[STAGES][8];

            frame_post <= post_due && streaming && !set_cut;
            if (post_due) begin
                frame_half   <= post_half;
                frame_number <= {set_number, 6'd0, post_channel, 1'b0, post_beam};
                frame_last   <= post_set_end;
                frame_tag    <= set_tag;
            end

            if (!streaming) begin
                post_beam    <= 7'd0;
                post_channel <= 2'd0;
            end else if (post_due) begin
                if (post_beam == BEAM_LAST) begin
                    post_beam    <= 7'd0;
                    post_channel <= post_channel + 2'd1;
                end else begin
                    post_beam <= post_beam + 7'd1;
                end
            end
        end
    end

endmodule

`default_nettype wire
