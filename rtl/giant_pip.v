// giant-pip page-index range pruner
//
// The loader writes each index beat into its lane's SRAMs and starts the prune on idx_tlast.
// Every enabled lane reads and tests its pages and sends a token per page into the merge
// tree, and the skip writer turns the root's tokens into ranges. The core runs behind one
// idle gate, and the register port, the configuration block and the synchronizers stay free.
module giant_pip #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    input  wire [255:0] idx_tdata,
    input  wire         idx_tvalid,
    input  wire         idx_tlast,
    output wire         idx_tready,

    output wire [63:0]  skip_tdata,
    output wire         skip_tvalid,
    output wire         skip_tlast,
    input  wire         skip_tready,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [9:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // Token sources are the lanes, then the nodes; the last node is the root
    localparam NODES = LANES - 1;
    localparam SOURCES = LANES + NODES;
    localparam ROOT = SOURCES - 1;

    // Tree table, as source numbers
    function integer left_source;
        input integer node;
        begin
            if (LANES < 6)
                case (node)
                    0: left_source = 0;
                    1: left_source = 2;
                    2: left_source = LANES;
                    default: left_source = LANES + 2;
                endcase
            else
                case (node)
                    0: left_source = 0;
                    1: left_source = 2;
                    2: left_source = 4;
                    3: left_source = LANES;
                    4: left_source = LANES + 3;
                    default: left_source = LANES + 4;
                endcase
        end
    endfunction

    function integer right_source;
        input integer node;
        begin
            if (LANES < 6)
                case (node)
                    0: right_source = 1;
                    1: right_source = 3;
                    2: right_source = LANES + 1;
                    default: right_source = 4;
                endcase
            else
                case (node)
                    0: right_source = 1;
                    1: right_source = 3;
                    2: right_source = 5;
                    3: right_source = LANES + 1;
                    4: right_source = LANES + 2;
                    default: right_source = 6;
                endcase
        end
    endfunction

    wire rst_n_synced;
    wire reg_rst_n_synced;
    wire rst;
    wire reg_rst;
    wire core_enable;
    wire clk_core;

    wire req_held;
    wire we_held;
    wire [9:0] addr_held;
    wire [31:0] wdata_held;
    wire ack_level;
    wire [31:0] rdata_hold;

    wire hold;
    wire loader_hold;
    wire [LANES-1:0] enable;
    wire [2*NODES-1:0] tree;
    wire cfg_valid;
    wire cfg_we;
    wire [5:0] cfg_offset;
    wire [31:0] cfg_wdata;
    wire [LANES-1:0] cfg_lane_select;
    wire config_busy;
    wire [32*LANES-1:0] lane_rdata;

    wire wake;
    wire [LANES-1:0] wr_hit;
    wire [7:0] wr_page;
    wire [127:0] wr_key;
    wire [63:0] wr_info;
    wire group_start;
    wire prune_go;
    wire beat_dropped;
    wire loading;
    wire pruning;
    wire draining;
    wire quiet;
    wire [LANES-1:0] lane_reading;
    wire range_accepted;
    wire group_done;

    wire [SOURCES-1:0] source_valid;
    wire [32*SOURCES-1:0] source_start;
    wire [33*SOURCES-1:0] source_end;
    wire [SOURCES-1:0] source_pass;
    wire [SOURCES-1:0] source_pop;

    // Reset synchronizers
    pip_sync u_core_rst_sync (
        .clk   (clk),
        .clear (1'b0),
        .d     (rst_n),
        .q     (rst_n_synced)
    );

    pip_sync u_reg_rst_sync (
        .clk   (reg_clk),
        .clear (1'b0),
        .d     (reg_rst_n),
        .q     (reg_rst_n_synced)
    );

    // In scan test the tester drives the reset pins straight through
    assign rst = scan_mode ? ~rst_n : ~rst_n_synced;
    assign reg_rst = scan_mode ? ~reg_rst_n : ~reg_rst_n_synced;

    // Idle gate
    // The idle gate sits at the root of the core's tree and every other gate
    // runs off its output, so the trunk stops while the block is idle. Its
    // enable check falls a tree's depth before the flops of the request, so the
    // request is registered into one free flop that the layout places beside the
    // gate (flow/pre_cts.tcl, flow/post_cts_hang.tcl). So the gate follows its
    // request one cycle late.
    // Every request that needs an edge is up a cycle ahead of it: a beat is
    // accepted only once wake has raised idx_tready, and a register access is
    // pending before its first lane step. The gate stays open one cycle after
    // the request falls.
    // The reset also opens every gate directly. At power-up the enable flop is
    // unknown until the reset reaches it, and the registers behind the gates
    // must clear on the same edge as the free ones.
    wire core_request = rst | wake | idx_tready | loading | pruning | draining | config_busy;
    reg core_enable_early;

    always @(posedge clk) begin
        core_enable_early <= core_request;
    end

    assign core_enable = core_enable_early | rst;

    pip_clock_gate u_idle_gate (
        .clk         (clk),
        .enable      (core_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_core)
    );

    // Register port and configuration
    pip_reg_port u_reg_port (
        .reg_clk    (reg_clk),
        .reg_rst    (reg_rst),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .ack_level  (ack_level),
        .rdata_hold (rdata_hold),
        .req_held   (req_held),
        .we_held    (we_held),
        .addr_held  (addr_held),
        .wdata_held (wdata_held),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

    pip_config #(
        .LANES (LANES)
    ) u_config (
        .clk             (clk),
        .rst             (rst),
        .req_held        (req_held),
        .we_held         (we_held),
        .addr_held       (addr_held),
        .wdata_held      (wdata_held),
        .loading         (loading),
        .pruning         (pruning),
        .draining        (draining),
        .quiet           (quiet),
        .beat_dropped    (beat_dropped),
        .range_accepted  (range_accepted),
        .group_done      (group_done),
        .lane_rdata      (lane_rdata),
        .ack_level       (ack_level),
        .rdata_hold      (rdata_hold),
        .hold            (hold),
        .loader_hold     (loader_hold),
        .enable          (enable),
        .tree            (tree),
        .cfg_valid       (cfg_valid),
        .cfg_we          (cfg_we),
        .cfg_offset      (cfg_offset),
        .cfg_wdata       (cfg_wdata),
        .cfg_lane_select (cfg_lane_select),
        .config_busy     (config_busy)
    );

    // Loader
    pip_loader #(
        .LANES (LANES)
    ) u_loader (
        .clk_free     (clk),
        .clk_core     (clk_core),
        .core_enable  (core_enable),
        .rst          (rst),
        .scan_en      (scan_en),
        .idx_tdata    (idx_tdata),
        .idx_tvalid   (idx_tvalid),
        .idx_tlast    (idx_tlast),
        .hold         (loader_hold),
        .enable       (enable),
        .lane_reading (lane_reading),
        .group_done   (group_done),
        .idx_tready   (idx_tready),
        .wake         (wake),
        .wr_hit       (wr_hit),
        .wr_page      (wr_page),
        .wr_key       (wr_key),
        .wr_info      (wr_info),
        .group_start  (group_start),
        .prune_go     (prune_go),
        .beat_dropped (beat_dropped),
        .loading      (loading),
        .pruning      (pruning),
        .draining     (draining),
        .quiet        (quiet)
    );

    // Lanes
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            pip_lane #(
                .LANE (l)
            ) u_lane (
                .clk_core    (clk_core),
                .core_enable (core_enable),
                .rst         (rst),
                .scan_en     (scan_en),
                .enable      (enable[l]),
                .wr_hit      (wr_hit[l]),
                .wr_page     (wr_page),
                .wr_key      (wr_key),
                .wr_info     (wr_info),
                .group_start (group_start),
                .prune_go    (prune_go),
                .cfg_valid   (cfg_valid),
                .cfg_we      (cfg_we),
                .cfg_offset  (cfg_offset),
                .cfg_select  (cfg_lane_select[l]),
                .cfg_wdata   (cfg_wdata),
                .tok_valid   (source_valid[l]),
                .tok_start   (source_start[32*l +: 32]),
                .tok_end     (source_end[33*l +: 33]),
                .tok_pass    (source_pass[l]),
                .tok_ready   (source_pop[l]),
                .reading     (lane_reading[l]),
                /* verilator lint_off PINCONNECTEMPTY */
                .active      (),
                /* verilator lint_on PINCONNECTEMPTY */
                .cfg_rdata   (lane_rdata[32*l +: 32])
            );
        end
    endgenerate

    // Merge tree
    genvar n;
    generate
        for (n = 0; n < NODES; n = n + 1) begin : node
            localparam LEFT = left_source(n);
            localparam RIGHT = right_source(n);
            localparam OUT = LANES + n;

            pip_merge_node u_node (
                .clk        (clk_core),
                .clk_enable (core_enable),
                .rst        (rst),
                .scan_en (scan_en),
                .op      (tree[2*n +: 2]),
                .a_valid   (source_valid[LEFT]),
                .a_start   (source_start[32*LEFT +: 32]),
                .a_end     (source_end[33*LEFT +: 33]),
                .a_pass    (source_pass[LEFT]),
                .pop_a     (source_pop[LEFT]),
                .b_valid   (source_valid[RIGHT]),
                .b_start   (source_start[32*RIGHT +: 32]),
                .b_end     (source_end[33*RIGHT +: 33]),
                .b_pass    (source_pass[RIGHT]),
                .pop_b     (source_pop[RIGHT]),
                .tok_valid (source_valid[OUT]),
                .tok_start (source_start[32*OUT +: 32]),
                .tok_end   (source_end[33*OUT +: 33]),
                .tok_pass  (source_pass[OUT]),
                .tok_ready (source_pop[OUT])
            );
        end
    endgenerate

    // Skip writer
    pip_skip_writer u_writer (
        .clk            (clk_core),
        .rst            (rst),
        .root_valid     (source_valid[ROOT]),
        .root_start     (source_start[32*ROOT +: 32]),
        .root_end       (source_end[33*ROOT +: 33]),
        .root_pass      (source_pass[ROOT]),
        .pop_root       (source_pop[ROOT]),
        .skip_tready    (skip_tready),
        .skip_tdata     (skip_tdata),
        .skip_tvalid    (skip_tvalid),
        .skip_tlast     (skip_tlast),
        .range_accepted (range_accepted),
        .group_done     (group_done)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 16'b0;

endmodule
