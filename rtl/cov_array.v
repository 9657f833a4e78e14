// ============================================================================
// cov_array.v  Covariance lanes with broadcast fan-out and read multiplexer
// ============================================================================
`default_nettype none

module cov_array #(
    parameter BEAMS         = 72,
    parameter LANES         = 28,
    parameter VECTOR_PERIOD = 100,
    parameter DUMP_LATENCY  = 8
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

    input  wire        cov_dump_read,
    input  wire [5:0]  cov_dump_lane,
    input  wire [8:0]  cov_dump_address,
    input  wire        cov_dump_bank,
    output wire [63:0] cov_dump_data,
    output wire        cov_dump_valid
);

    // ------------------------------------------------------------------------
    // Geometry and read latency
    // ------------------------------------------------------------------------
    // A read takes the request register, the lane select register, the lane
    // itself and two merge stages. Any DUMP_LATENCY above that minimum adds
    // request stages.
    localparam GROUP_LANES  = 7;
    localparam GROUPS       = (LANES + GROUP_LANES - 1) / GROUP_LANES;
    localparam MERGE_LANES  = 4;
    localparam MERGES       = (LANES + MERGE_LANES - 1) / MERGE_LANES;
    localparam LANE_LATENCY = 4;
    localparam MIN_LATENCY  = 2 + LANE_LATENCY + 2;
    localparam EXTRA        = DUMP_LATENCY - MIN_LATENCY;

    generate
        if (LANES < 2 || LANES > 64 || EXTRA < 0) begin : g_invalid
            cov_array_parameters_out_of_range u_error ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Broadcast fan-out
    // ------------------------------------------------------------------------
    // Bus word: valid, last, first, bank, channel, beam, sample
    localparam BUS_BITS = 29;

    reg [BUS_BITS-1:0] bus_root;

    always @(posedge clk) begin
        bus_root <= {bc_valid, bc_last, bc_first, bc_bank, bc_channel, bc_beam, bc_sample};
        if (rst)
            bus_root[BUS_BITS-1] <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Read request, padded to DUMP_LATENCY
    // ------------------------------------------------------------------------
    wire [16:0] request_in = {cov_dump_read, cov_dump_lane, cov_dump_address, cov_dump_bank};

    genvar stage;
    generate
        for (stage = 0; stage <= EXTRA; stage = stage + 1) begin : g_request
            reg [16:0] request;

            if (stage == 0) begin : g_first
                always @(posedge clk)
                    request <= rst ? 17'd0 : request_in;
            end else begin : g_next
                always @(posedge clk)
                    request <= rst ? 17'd0 : g_request[stage-1].request;
            end
        end
    endgenerate

    wire        request_read = g_request[EXTRA].request[16];
    wire [5:0]  request_lane = g_request[EXTRA].request[15:10];
    wire [9:0]  request_word = g_request[EXTRA].request[9:0];

    // ------------------------------------------------------------------------
    // Lanes, one register copy of bus, request and reset per group
    // ------------------------------------------------------------------------
    wire [63:0]      lane_data [0:LANES-1];
    wire [LANES-1:0] lane_valid;

    genvar group, lane;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            reg [BUS_BITS-1:0] bus_group;
            reg [9:0]          word_group;
            reg                rst_group;

            // Kept so that synthesis does not merge the copies
            (* keep *)
            always @(posedge clk) begin
                bus_group  <= bus_root;
                word_group <= request_word;
                rst_group  <= rst;
                if (rst)
                    bus_group[BUS_BITS-1] <= 1'b0;
            end

            for (lane = group * GROUP_LANES;
                 lane < LANES && lane < (group + 1) * GROUP_LANES;
                 lane = lane + 1) begin : g_lane
                localparam integer NUMBER = lane;
                localparam [5:0]   INDEX  = NUMBER[5:0];
                reg read_lane;

                always @(posedge clk)
                    read_lane <= ~rst_group & request_read & (request_lane == INDEX);

                cov_lane #(
                    .BEAMS         (BEAMS),
                    .LANES         (LANES),
                    .LANE          (lane),
                    .VECTOR_PERIOD (VECTOR_PERIOD)
                ) u_lane (
                    .clk          (clk),
                    .rst          (rst_group),
                    .bc_valid     (bus_group[28]),
                    .bc_last      (bus_group[27]),
                    .bc_first     (bus_group[26]),
                    .bc_bank      (bus_group[25]),
                    .bc_channel   (bus_group[24:23]),
                    .bc_beam      (bus_group[22:16]),
                    .bc_sample    (bus_group[15:0]),
                    .dump_read    (read_lane),
                    .dump_address (word_group[9:1]),
                    .dump_bank    (word_group[0]),
                    .dump_data    (lane_data[lane]),
                    .dump_valid   (lane_valid[lane])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data merge
    // ------------------------------------------------------------------------
    // A lane drives zero unless it returns data, so an OR tree selects the
    // addressed lane.
    wire [64*MERGES-1:0] merge_in;
    wire [MERGES-1:0]    merge_in_valid;

    genvar merge;
    generate
        for (merge = 0; merge < MERGES; merge = merge + 1) begin : g_merge
            integer member;
            reg [63:0] combined;
            reg        any_valid;

            always @(*) begin
                combined  = 64'd0;
                any_valid = 1'b0;
                for (member = merge * MERGE_LANES; member < (merge + 1) * MERGE_LANES; member = member + 1)
                    if (member < LANES) begin
                        combined  = combined | lane_data[member];
                        any_valid = any_valid | lane_valid[member];
                    end
            end

            assign merge_in[64*merge +: 64] = combined;
            assign merge_in_valid[merge]    = any_valid;
        end
    endgenerate

    reg [64*MERGES-1:0] merge_data;
    reg [MERGES-1:0]    merge_valid;
    reg [63:0]          merged_data;
    reg                 merged_valid;
    reg [63:0]          total;
    integer             source;

    always @(*) begin
        total = 64'd0;
        for (source = 0; source < MERGES; source = source + 1)
            total = total | merge_data[64*source +: 64];
    end

    always @(posedge clk) begin
        merge_data   <= merge_in;
        merged_data  <= total;
        if (rst) begin
            merge_valid  <= {MERGES{1'b0}};
            merged_valid <= 1'b0;
        end else begin
            merge_valid  <= merge_in_valid;
            merged_valid <= |merge_valid;
        end
    end

    assign cov_dump_data  = merged_data;
    assign cov_dump_valid = merged_valid;

endmodule

`default_nettype wire
