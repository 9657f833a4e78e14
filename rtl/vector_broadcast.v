// ============================================================================
// vector_broadcast.v  Beam record to broadcast bus, one vector per channel
// ============================================================================
`default_nettype none

module vector_broadcast #(
    parameter BEAMS         = 72,
    parameter VECTOR_PERIOD = 100
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        dispatch_valid,
    input  wire        dispatch_use,
    input  wire        dispatch_first,
    input  wire        dispatch_bank,
    input  wire [2:0]  dispatch_seq,
    output wire        dispatch_take,

    output wire        beam_read,
    output wire [2:0]  beam_seq,
    output wire [6:0]  beam_word,
    input  wire        beam_quiet,
    input  wire [71:0] beam_data,

    output reg         bc_valid,
    output reg  [6:0]  bc_beam,
    output reg  [15:0] bc_sample,
    output reg  [1:0]  bc_channel,
    output reg         bc_last,
    output reg         bc_first,
    output reg         bc_bank,

    output reg         done,
    output wire [1:0]  bank_busy
);

    localparam PERIOD_WIDTH = $clog2(VECTOR_PERIOD + 1);
    localparam [PERIOD_WIDTH-1:0] PERIOD = VECTOR_PERIOD[PERIOD_WIDTH-1:0];
    localparam [6:0] LAST_BEAM = BEAMS - 1;

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] WAIT  = 2'd1;
    localparam [1:0] BURST = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    reg  [1:0]              state;
    reg                     first;
    reg                     bank;
    reg  [2:0]              seq;
    reg  [1:0]              channel;
    reg  [6:0]              beam;
    reg  [6:0]              word;
    reg  [PERIOD_WIDTH-1:0] since_start;
    reg  [2:0]              drain_count;

    // beat tags wait out the five-cycle read latency of the port
    reg  [4:0]  tag_valid;
    reg  [34:0] tag_beam;
    reg  [4:0]  tag_last;
    reg  [9:0]  tag_channel;

    wire start = state == WAIT && since_start == PERIOD && beam_quiet;

    assign dispatch_take = state == IDLE && dispatch_valid;
    assign beam_read     = start || state == BURST;
    assign beam_seq      = seq;
    assign beam_word     = word;
    assign bank_busy     = (state == IDLE) ? 2'b00 : bank ? 2'b10 : 2'b01;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= IDLE;
            first       <= 1'b0;
            bank        <= 1'b0;
            seq         <= 3'd0;
            channel     <= 2'd0;
            beam        <= 7'd0;
            word        <= 7'd1;
            since_start <= PERIOD;
            drain_count <= 3'd0;
            done        <= 1'b0;
        end else begin
            done <= 1'b0;

            if (since_start != PERIOD)
                since_start <= since_start + 1'b1;

            case (state)
                IDLE:
                    if (dispatch_valid) begin
                        first   <= dispatch_first;
                        bank    <= dispatch_bank;
                        seq     <= dispatch_seq;
                        channel <= 2'd0;
                        beam    <= 7'd0;
                        word    <= 7'd1;
                        if (dispatch_use) begin
                            state <= WAIT;
                        end else begin
                            done  <= 1'b1;
                        end
                    end

                WAIT:
                    if (start) begin
                        state       <= BURST;
                        beam        <= 7'd1;
                        word        <= 7'd2;
                        since_start <= {{(PERIOD_WIDTH-1){1'b0}}, 1'b1};
                    end

                BURST:
                    if (beam == LAST_BEAM) begin
                        if (channel == 2'd3) begin
                            state       <= DRAIN;
                            drain_count <= 3'd0;
                        end else begin
                            state   <= WAIT;
                            channel <= channel + 2'd1;
                            beam    <= 7'd0;
                            word    <= 7'd1;
                        end
                    end else begin
                        beam <= beam + 7'd1;
                        word <= word + 7'd1;
                    end

                DRAIN: begin
                    drain_count <= drain_count + 3'd1;
                    if (drain_count == 3'd5) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Beat pipeline
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tag_valid   <= 5'd0;
            tag_beam    <= 35'd0;
            tag_last    <= 5'd0;
            tag_channel <= 10'd0;
            bc_valid    <= 1'b0;
            bc_beam     <= 7'd0;
            bc_sample   <= 16'd0;
            bc_channel  <= 2'd0;
            bc_last     <= 1'b0;
            bc_first    <= 1'b0;
            bc_bank     <= 1'b0;
        end else begin
            tag_valid   <= {tag_valid[3:0], beam_read};
            tag_beam    <= {tag_beam[27:0], beam};
            tag_last    <= {tag_last[3:0], state == BURST && beam == LAST_BEAM};
            tag_channel <= {tag_channel[7:0], channel};

            bc_valid   <= tag_valid[4];
            bc_beam    <= tag_beam[34:28];
            bc_channel <= tag_channel[9:8];
            bc_last    <= tag_last[4];
            bc_first   <= first;
            bc_bank    <= bank;
            bc_sample  <= beam_data[16*tag_channel[9:8] +: 16];
        end
    end

endmodule

`default_nettype wire
