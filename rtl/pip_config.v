// Register file, commit and hold, counters and the configuration bus
//
// We synchronize the register port's request and sample its fields once into the access
// registers. A configuration write sets HOLD at once and waits for the loader to be quiet,
// other accesses are performed at once, and a lane window access runs three cycles on the
// configuration bus. The handshake and the configuration registers have no reset. The
// handshake clears when the request falls, so a core reset never makes the core repeat an
// access whose acknowledge is already crossing into reg_clk.
module pip_config #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                req_held,
    input  wire                we_held,
    input  wire [9:0]          addr_held,
    input  wire [31:0]         wdata_held,
    input  wire                loading,
    input  wire                pruning,
    input  wire                draining,
    input  wire                quiet,
    input  wire                beat_dropped,
    input  wire                range_accepted,
    input  wire                group_done,
    input  wire [32*LANES-1:0] lane_rdata,
    output reg                 ack_level,
    output reg  [31:0]         rdata_hold,
    output reg                 hold,
    output wire                loader_hold,
    output reg  [LANES-1:0]    enable,
    output reg  [2*LANES-3:0]  tree,
    output wire                cfg_valid,
    output wire                cfg_we,
    output wire [5:0]          cfg_offset,
    output wire [31:0]         cfg_wdata,
    output wire [LANES-1:0]    cfg_lane_select,
    output wire                config_busy
);

    localparam [7:0] LANE_COUNT = LANES[7:0];

    wire request;
    reg pending;
    reg access_we;
    reg [9:0] access_addr;
    reg [31:0] access_wdata;
    reg [2:0] lane_step;
    wire [31:0] groups;
    wire [31:0] dropped;
    wire [31:0] ranges;
    reg [31:0] register_word;
    reg [31:0] lane_word;
    integer l;

    pip_sync u_req_sync (
        .clk   (clk),
        .clear (1'b0),
        .d     (req_held),
        .q     (request)
    );

    // Address decode
    // Lane windows fill 0x100 to 0x2FF, so the lane number is address bits 9, 7 and 6.
    wire [5:0] offset = access_addr[5:0];
    wire [2:0] lane_index = {access_addr[9], access_addr[7:6]};
    wire in_window = access_addr[9] ^ access_addr[8];
    wire lane_exists = {29'b0, lane_index} < LANES;
    wire writable_offset = (offset == 6'h00) | (offset[5:2] == 4'h1) | (offset[5:4] == 2'h1);
    wire pages_read = ~access_we & (offset == 6'h01);
    wire lane_access = in_window & lane_exists & (writable_offset | pages_read);
    wire config_write = access_we & ((access_addr == 10'h002) | (access_addr == 10'h003) | lane_access);

    // Access sequencing
    wire busy = |lane_step;
    wire start = request & ~pending & ~busy & ~ack_level;
    wire perform = pending & request & ~rst & (~config_write | quiet);
    wire lane_done = lane_step[2];
    wire done = perform & ~lane_access | lane_done;
    wire waiting = pending & config_write;
    wire write_performed = perform & access_we;

    // The loader sees a waiting write as hold already, so that no row group can start
    // in the cycle between the write being performed and the hold register rising.
    assign loader_hold = hold | waiting;

    always @(posedge clk) begin
        if (start)
            pending <= 1'b1;
        else if (perform | ~request)
            pending <= 1'b0;
    end

    // The held fields come from reg_clk registers without a synchronizer. The host keeps them
    // still until the acknowledge, so they have settled before the synchronized request shows.
    always @(posedge clk) begin
        if (start) begin
            access_we <= we_held;
            access_addr <= addr_held;
            access_wdata <= wdata_held;
        end
    end

    // A lane step under way when a core reset arrives runs to its end, because the
    // lane's window registers have no reset either.
    always @(posedge clk) begin
        lane_step <= {lane_step[1:0], perform & lane_access};
    end

    always @(posedge clk) begin
        ack_level <= request & (ack_level | done);
    end

    // Hold and configuration registers
    always @(posedge clk) begin
        if (rst)
            hold <= 1'b1;
        else if (waiting)
            hold <= 1'b1;
        else if (write_performed & (access_addr == 10'h001) & access_wdata[0])
            hold <= 1'b0;
    end

    always @(posedge clk) begin
        if (write_performed & (access_addr == 10'h002))
            enable <= access_wdata[LANES-1:0];
    end

    always @(posedge clk) begin
        if (write_performed & (access_addr == 10'h003))
            tree <= access_wdata[2*LANES-3:0];
    end

    // Counters
    pip_counter u_groups (
        .clk       (clk),
        .clear     (rst | write_performed & (access_addr == 10'h005)),
        .increment (group_done),
        .value     (groups)
    );

    pip_counter u_dropped (
        .clk       (clk),
        .clear     (rst | write_performed & (access_addr == 10'h006)),
        .increment (beat_dropped),
        .value     (dropped)
    );

    pip_counter u_ranges (
        .clk       (clk),
        .clear     (rst | write_performed & (access_addr == 10'h007)),
        .increment (range_accepted),
        .value     (ranges)
    );

    // Read data
    always @(*) begin
        case (access_addr)
            10'h000: register_word = {16'h5049, 8'h01, LANE_COUNT};
            10'h001: register_word = {31'b0, hold};
            10'h002: register_word = {{32-LANES{1'b0}}, enable};
            10'h003: register_word = {{34-2*LANES{1'b0}}, tree};
            10'h004: register_word = {27'b0, waiting, hold, draining, pruning, loading};
            10'h005: register_word = groups;
            10'h006: register_word = dropped;
            10'h007: register_word = ranges;
            default: register_word = 32'b0;
        endcase
    end

    always @(*) begin
        lane_word = 32'b0;
        for (l = 0; l < LANES; l = l + 1)
            lane_word = lane_word | (lane_rdata[32*l +: 32] & {32{cfg_lane_select[l]}});
    end

    always @(posedge clk) begin
        if (perform & ~lane_access)
            rdata_hold <= register_word;
        else if (lane_done)
            rdata_hold <= lane_word;
    end

    // Configuration bus
    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : select
            assign cfg_lane_select[g] = busy & (lane_index == g);
        end
    endgenerate

    assign cfg_valid = lane_step[0];
    assign cfg_we = access_we;
    assign cfg_offset = offset;
    assign cfg_wdata = access_wdata;
    // An access asks for the core clock from the cycle it is pending, one cycle
    // ahead of its first lane step, because the idle gate follows its request
    // a cycle late.
    assign config_busy = pending | busy;

endmodule
