// ============================================================================
// lane_deskew.v  Four-lane deskew on frame starts
// ============================================================================
`default_nettype none

module lane_deskew (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  entry_valid,
    input  wire [7:0]  entry_kind,
    input  wire [63:0] entry_data,
    output reg         group_valid,
    output reg         group_start,
    output reg  [3:0]  group_flag,
    output reg  [63:0] group_data
);

    localparam [1:0] KIND_START = 2'b01;

    // Pops are decided from registered head status and applied one cycle
    // later, so the status is stale for two cycles after a pop and pops are
    // spaced three cycles apart. A lane delivers one word in four.
    reg  [3:0]  nonempty;
    reg  [3:0]  head_start;
    reg  [3:0]  head_end;
    reg  [3:0]  impatient;
    reg         aligned;
    reg  [3:0]  pop;
    reg         pop_group;
    reg         pop_delayed;
    wire [3:0]  head_flag;
    wire [63:0] head_data;

    wire       decide      = !(|pop) && !pop_delayed;
    wire       group_ready = decide && (aligned ? &nonempty : &head_start);
    wire [3:0] pop_next    = {4{group_ready}} |
                             ({4{decide && !aligned}} & nonempty & ~(head_start & ~impatient));

    // ------------------------------------------------------------------------
    // Lane FIFOs, 16 words of distributed RAM
    // ------------------------------------------------------------------------
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_fifo
            reg [17:0] storage [0:15];
            reg [3:0]  write_pointer;
            reg [3:0]  read_pointer;
            reg [4:0]  level;

            wire        write = entry_valid[lane] & ~level[4];
            wire [17:0] head  = storage[read_pointer];

            always @(posedge clk)
                if (write)
                    storage[write_pointer] <= {entry_kind[2*lane +: 2], entry_data[16*lane +: 16]};

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    write_pointer    <= 4'd0;
                    read_pointer     <= 4'd0;
                    level            <= 5'd0;
                    nonempty[lane]   <= 1'b0;
                    head_start[lane] <= 1'b0;
                    head_end[lane]   <= 1'b0;
                    impatient[lane]  <= 1'b0;
                end else begin
                    if (write)
                        write_pointer <= write_pointer + 4'd1;
                    if (pop[lane])
                        read_pointer <= read_pointer + 4'd1;
                    if (write && !pop[lane])
                        level <= level + 5'd1;
                    else if (pop[lane] && !write)
                        level <= level - 5'd1;
                    nonempty[lane]   <= level != 5'd0;
                    head_start[lane] <= (level != 5'd0) && (head[17:16] == KIND_START);
                    head_end[lane]   <= head[17];
                    // A start is given up once 12 words wait behind it
                    impatient[lane]  <= level[4] || (level[3] && level[2]);
                end
            end

            assign head_flag[lane]          = head[16];
            assign head_data[16*lane +: 16] = head[15:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Group output
    // ------------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            aligned     <= 1'b0;
            pop         <= 4'd0;
            pop_group   <= 1'b0;
            pop_delayed <= 1'b0;
            group_valid <= 1'b0;
            group_start <= 1'b0;
        end else begin
            pop         <= pop_next;
            pop_group   <= group_ready;
            pop_delayed <= |pop;
            group_valid <= pop_group;
            group_start <= pop_group && !aligned;
            if (pop_group)
                aligned <= !aligned || !(|head_end);
        end
    end

    always @(posedge clk) begin
        group_flag <= head_flag;
        group_data <= head_data;
    end

endmodule

`default_nettype wire
