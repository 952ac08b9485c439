// Column lane
//
// The lane stores the pages of its column in two SRAMs while a row group
// loads, and on prune_go reads them back one per cycle, evaluates the
// predicate and queues one range token per page, then END. A read is issued
// only when the queue has room for it and for everything still in the
// pipeline, so the lane stalls instead of losing a page. The lane also holds
// its register window, reached over the configuration bus.

// LANE only tells the instances apart, the logic is the same for every lane
/* verilator lint_off UNUSEDPARAM */
module pip_lane #(
    parameter LANE = 0
) (
    input  wire         clk_core,
    input  wire         core_enable,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         enable,

    input  wire         wr_hit,
    input  wire [7:0]   wr_page,
    input  wire [127:0] wr_key,
    input  wire [63:0]  wr_info,
    input  wire         group_start,
    input  wire         prune_go,

    input  wire         cfg_valid,
    input  wire         cfg_we,
    input  wire [5:0]   cfg_offset,
    input  wire         cfg_select,
    input  wire [31:0]  cfg_wdata,
    output reg  [31:0]  cfg_rdata,

    output wire         tok_valid,
    output wire [31:0]  tok_start,
    output wire [32:0]  tok_end,
    output wire         tok_pass,
    input  wire         tok_ready,

    output reg          reading,
    output wire         active
);
/* verilator lint_on UNUSEDPARAM */

    localparam FIFO_DEPTH = 8;

    wire lane_enable;
    wire lane_clk;
    wire write_clk;

    reg         write_valid;
    reg [7:0]   write_page;
    reg [127:0] write_key;
    reg [63:0]  write_info;

    reg [8:0]   page_count;
    reg [8:0]   read_index;
    reg         end_pending;
    reg         read_page;
    reg         read_end;

    reg         bus_valid;
    reg         bus_we;
    reg [5:0]   bus_offset;
    reg [31:0]  bus_wdata;

    reg         combine_or;
    reg [7:0]   term_control [0:3];
    reg [31:0]  constant_word [0:15];

    wire [127:0] key_rdata;
    wire [63:0]  page_rdata;
    wire         stage_valid;
    wire         token_valid;
    wire [31:0]  token_start;
    wire [32:0]  token_end;
    wire         token_pass;
    wire [3:0]   fifo_count;
    wire [32:0]  last_end;

    // Lane gate
    wire read_slot = read_page | read_end;

    assign active = write_valid | reading | end_pending | read_slot | stage_valid
                  | token_valid | tok_valid;

    // Every gate of the lane runs off the idle gate's output and folds the lane
    // gate's enable into its own. A lane gate driving the leaf gates would put a
    // third gate level into the tree, and its enable could not settle before its
    // early clock edge.
    assign lane_enable = core_enable & (rst | wr_hit | group_start | prune_go | cfg_select | active);

    pip_clock_gate u_lane_gate (
        .clk         (clk_core),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Write register
    pip_clock_gate u_write_gate (
        .clk         (clk_core),
        .enable      (lane_enable & (rst | wr_hit)),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge lane_clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= wr_hit;
    end

    always @(posedge write_clk) begin
        write_page <= wr_page;
        write_key <= wr_key;
        write_info <= wr_info;
    end

    // Page counter
    always @(posedge lane_clk) begin
        if (rst)
            page_count <= 9'd0;
        else if (group_start)
            page_count <= {8'd0, write_valid};
        else if (write_valid & ~page_count[8])
            page_count <= page_count + 9'd1;
    end

    // Read control
    wire [3:0] queued = fifo_count + read_slot + stage_valid + token_valid;
    wire credit = queued < FIFO_DEPTH;
    wire [8:0] next_index = read_index + 9'd1;
    wire page_left = enable & (read_index != page_count);
    wire issue_page = reading & ~end_pending & page_left & credit;
    wire issue_end = end_pending & credit;
    wire finish = (reading & ~end_pending & ~page_left) | (issue_page & (next_index == page_count));

    always @(posedge lane_clk) begin
        if (rst) begin
            reading <= 1'b0;
            end_pending <= 1'b0;
            read_page <= 1'b0;
            read_end <= 1'b0;
        end else begin
            reading <= prune_go | (reading & ~finish);
            end_pending <= finish | (end_pending & ~issue_end);
            read_page <= issue_page;
            read_end <= issue_end;
        end
    end

    always @(posedge lane_clk) begin
        if (prune_go)
            read_index <= 9'd0;
        else if (issue_page)
            read_index <= next_index;
    end

    // SRAMs
    wire [3:0] compare_term;
    wire any_compare = |compare_term;
    wire page_ce = write_valid | issue_page;
    wire [7:0] address = write_valid ? write_page : read_index[7:0];

    pip_sram_key u_sram_key (
        .clk   (lane_clk),
        .ce    (page_ce & any_compare),
        .we    (write_valid),
        .addr  (address),
        .wdata (write_key),
        .rdata (key_rdata)
    );

    pip_sram_page u_sram_page (
        .clk   (lane_clk),
        .ce    (page_ce),
        .we    (write_valid),
        .addr  (address),
        .wdata (write_info),
        .rdata (page_rdata)
    );

    // Predicate
    wire [31:0] term_bus;
    wire [255:0] constant_a;
    wire [255:0] constant_b;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : term
            assign compare_term[t] = term_control[t][1:0] == 2'd1;
            assign term_bus[8*t +: 8] = term_control[t];
            assign constant_a[64*t +: 64] = {constant_word[4*t + 1], constant_word[4*t]};
            assign constant_b[64*t +: 64] = {constant_word[4*t + 3], constant_word[4*t + 2]};
        end
    endgenerate

    pip_term_eval u_term_eval (
        .clk          (lane_clk),
        .clk_core     (clk_core),
        .clk_enable   (lane_enable),
        .rst          (rst),
        .scan_en      (scan_en),
        .page_valid   (read_page),
        .end_valid    (read_end),
        .key          (key_rdata),
        .info         (page_rdata),
        .term_control (term_bus),
        .constant_a   (constant_a),
        .constant_b   (constant_b),
        .combine_or   (combine_or),
        .stage_valid  (stage_valid),
        .token_valid  (token_valid),
        .token_start  (token_start),
        .token_end    (token_end),
        .token_pass   (token_pass)
    );

    // Token queue
    pip_token_fifo #(
        .DEPTH      (FIFO_DEPTH),
        .INDEX_BITS (3)
    ) u_fifo (
        .clk        (lane_clk),
        .clk_core   (clk_core),
        .clk_enable (lane_enable),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (token_valid),
        .push_start (token_start),
        .push_end   (token_end),
        .push_pass  (token_pass),
        .push_joins ({1'b0, token_start} == last_end),
        .last_end   (last_end),
        .pop        (tok_ready),
        .head_valid (tok_valid),
        .head_start (tok_start),
        .head_end   (tok_end),
        .head_pass  (tok_pass),
        .count      (fifo_count)
    );

    // Configuration bus, registered and then served a cycle later
    // No reset, so that a window access under way finishes through a core reset
    always @(posedge lane_clk) begin
        bus_valid <= cfg_valid & cfg_select;
    end

    always @(posedge lane_clk) begin
        bus_we <= cfg_we;
        bus_offset <= cfg_offset;
        bus_wdata <= cfg_wdata;
    end

    wire bus_write = bus_valid & bus_we;

    // Window registers
    // Like the constants, these keep their values over a core reset
    always @(posedge lane_clk) begin
        if (bus_write) begin
            if (bus_offset == 6'h00)
                combine_or <= bus_wdata[0];
            if (bus_offset[5:2] == 4'h1)
                term_control[bus_offset[1:0]] <= bus_wdata[7:0];
        end
    end

    // Constant words
    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : word
            wire word_clk;
            wire word_write = bus_write & (bus_offset == 6'h10 + w);

            // No rst in this enable, the words have no reset and keep their values over a core reset
            pip_clock_gate u_gate (
                .clk         (clk_core),
                .enable      (lane_enable & word_write),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk)
                constant_word[w] <= bus_wdata;
        end
    endgenerate

    // Window read
    reg [31:0] window_word;

    always @(*) begin
        window_word = 32'd0;
        if (bus_offset == 6'h00)
            window_word = {31'd0, combine_or};
        if (bus_offset == 6'h01)
            window_word = {23'd0, page_count};
        if (bus_offset[5:2] == 4'h1)
            window_word = {24'd0, term_control[bus_offset[1:0]]};
        if (bus_offset[5:4] == 2'b01)
            window_word = constant_word[bus_offset[3:0]];
    end

    always @(posedge lane_clk) begin
        if (bus_valid)
            cfg_rdata <= window_word;
    end

endmodule
