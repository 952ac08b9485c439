// Range token queue with tail merge
//
// A register FIFO of {start, end, pass} tokens whose head is read through a
// mux on the registered read pointer. With two or more entries held, a push
// folds into the tail entry when the tail fails (the new token replaces it)
// or when both pass and the new range starts where the tail ends. END tokens
// never take part in a merge, and with fewer than two entries the tail may be
// the head being popped, so nothing merges then. The pusher compares its start
// with last_end and gives the result on push_joins, which lets it run that
// compare in parallel with choosing the start.
module pip_token_fifo #(
    parameter DEPTH = 8,
    parameter INDEX_BITS = 3
) (
    input  wire        clk,
    input  wire        clk_core,
    input  wire        clk_enable,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        push,
    input  wire [31:0] push_start,
    input  wire [32:0] push_end,
    input  wire        push_pass,
    input  wire        push_joins,
    output wire [32:0] last_end,

    input  wire        pop,
    output wire        head_valid,
    output wire [31:0] head_start,
    output wire [32:0] head_end,
    output wire        head_pass,
    output reg  [INDEX_BITS:0] count
);

    // DEPTH must be 2 ** INDEX_BITS so the pointers wrap by themselves
    reg [INDEX_BITS-1:0] read_index;
    reg [INDEX_BITS-1:0] write_index;

    reg [31:0] entry_start [0:DEPTH-1];
    reg [32:0] entry_end [0:DEPTH-1];
    reg        entry_pass [0:DEPTH-1];

    // The tail is always the entry written last, so we keep a copy of its end
    // and pass bit and leave the entry mux out of the merge path. After a reset
    // the copy reads as an END, the boundary the queue starts from.
    reg [32:0] tail_end;
    reg        tail_pass;
    wire       tail_clk;

    pip_clock_gate u_tail_gate (
        .clk         (clk_core),
        .enable      (clk_enable & (rst | push)),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        if (rst)
            tail_end[32] <= 1'b1;
        else
            tail_end[32] <= push_end[32];
    end

    always @(posedge tail_clk) begin
        tail_end[31:0] <= push_end[31:0];
        tail_pass <= push_pass;
    end

    // Merge decision
    wire two_or_more = |count[INDEX_BITS:1];
    wire extend = push_pass & push_joins;
    wire replace = ~push_end[32];
    wire merge = push & two_or_more & ~tail_end[32] & (tail_pass ? extend : replace);
    wire allocate = push & ~merge;

    wire [INDEX_BITS-1:0] tail_index = write_index - 1'b1;

    // Entries, each on leaf gates. A push always writes the free entry at the
    // write index, and a merge also writes the tail, which keeps the late merge
    // decision to a single gate before the clock gates. So a push needs a free
    // entry even when it merges. An extending merge leaves the start alone.
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            wire write_hit = write_index == e;
            wire tail_hit = tail_index == e;
            wire end_clk;
            wire start_clk;

            pip_clock_gate u_end_gate (
                .clk         (clk_core),
                .enable      (clk_enable & (rst | (push & write_hit) | (merge & tail_hit))),
                .test_enable (scan_en),
                .gated_clk   (end_clk)
            );

            pip_clock_gate u_start_gate (
                .clk         (clk_core),
                .enable      (clk_enable & (rst | (push & write_hit) | (merge & tail_hit & ~tail_pass))),
                .test_enable (scan_en),
                .gated_clk   (start_clk)
            );

            always @(posedge end_clk) begin
                entry_end[e] <= push_end;
                entry_pass[e] <= push_pass;
            end

            always @(posedge start_clk)
                entry_start[e] <= push_start;
        end
    endgenerate

    // Pointers and count
    always @(posedge clk) begin
        if (rst) begin
            read_index <= {INDEX_BITS{1'b0}};
            write_index <= {INDEX_BITS{1'b0}};
            count <= {(INDEX_BITS + 1){1'b0}};
        end else begin
            if (pop)
                read_index <= read_index + 1'b1;
            if (allocate)
                write_index <= write_index + 1'b1;
            if (allocate & ~pop)
                count <= count + 1'b1;
            if (pop & ~allocate)
                count <= count - 1'b1;
        end
    end

    assign last_end = tail_end;
    assign head_valid = |count;
    assign head_start = entry_start[read_index];
    assign head_end = entry_end[read_index];
    assign head_pass = entry_pass[read_index];

endmodule
