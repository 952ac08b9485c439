// Merge node of the predicate tree
//
// Two head registers take tokens from the child queues. Each cycle with both
// heads present and room in the output queue, the node emits the token that
// runs to the nearer of the two ends, pops the head or heads that end there,
// and moves the start of a head that stays up to the node's position. The
// compares all run in parallel on the head registers so that compare, pop and
// head reload close in one cycle. Opcodes left and right pass one side through
// and drop the other side's tokens, and send END once both sides reach it.
module pip_merge_node (
    input  wire        clk,
    input  wire        clk_enable,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [1:0]  op,

    input  wire        a_valid,
    input  wire [31:0] a_start,
    input  wire [32:0] a_end,
    input  wire        a_pass,
    output wire        pop_a,

    input  wire        b_valid,
    input  wire [31:0] b_start,
    input  wire [32:0] b_end,
    input  wire        b_pass,
    output wire        pop_b,

    output wire        tok_valid,
    output wire [31:0] tok_start,
    output wire [32:0] tok_end,
    output wire        tok_pass,
    input  wire        tok_ready
);

    localparam OUT_DEPTH = 4;

    reg        head_a_valid;
    reg [31:0] head_a_start;
    reg [32:0] head_a_end;
    reg        head_a_pass;

    reg        head_b_valid;
    reg [31:0] head_b_start;
    reg [32:0] head_b_end;
    reg        head_b_pass;

    wire [2:0] out_count;
    wire [32:0] last_end;

    // Parallel compares
    wire a_end_before_b = head_a_end < head_b_end;
    wire ends_equal = head_a_end == head_b_end;
    wire a_start_before_b = head_a_start < head_b_start;
    wire a_starts_in_b = {1'b0, head_a_start} < head_b_end;
    wire b_starts_in_a = {1'b0, head_b_start} < head_a_end;
    wire a_joins = head_a_start == last_end[31:0];
    wire b_joins = head_b_start == last_end[31:0];

    wire a_marker = head_a_end[32];
    wire b_marker = head_b_end[32];
    wire room = out_count != OUT_DEPTH;

    // Intersect and union
    wire combine = ~op[1];
    wire combine_fire = combine & head_a_valid & head_b_valid & room;
    wire a_candidate = head_a_pass & a_starts_in_b;
    wire b_candidate = head_b_pass & b_starts_in_a;

    // Left and right
    wire left = op == 2'd2;
    wire right = op == 2'd3;
    wire a_fire = head_a_valid & room & (~a_marker | (head_b_valid & b_marker));
    wire b_fire = head_b_valid & room & (~b_marker | (head_a_valid & a_marker));
    wire left_fire = left & a_fire;
    wire right_fire = right & b_fire;

    // Once the passed side reaches END, one failing token up to the last row
    // lets the parent move on while the dropped side is still draining. It is
    // left out when the last token sent already ran to that row.
    wire ran_to_last_row = ~last_end[32] & (&last_end[31:0]);
    wire a_flush = head_a_valid & a_marker & ~(head_b_valid & b_marker);
    wire b_flush = head_b_valid & b_marker & ~(head_a_valid & a_marker);
    wire flush = room & ~ran_to_last_row & ((left & a_flush) | (right & b_flush));

    // Head pops
    wire take_a = (combine_fire & (a_end_before_b | ends_equal))
                | left_fire
                | (right & head_a_valid & ~a_marker)
                | (right_fire & b_marker);
    wire take_b = (combine_fire & ~a_end_before_b)
                | right_fire
                | (left & head_b_valid & ~b_marker)
                | (left_fire & a_marker);

    // A head that stays moves its start up to the end just sent
    wire advance_a = combine_fire & a_starts_in_b;
    wire advance_b = combine_fire & b_starts_in_a;

    wire load_a = ~head_a_valid | take_a;
    wire load_b = ~head_b_valid | take_b;

    // A head that stays takes in the next token of its queue when both pass
    // and touch. Otherwise the pieces cut at the other side's boundaries pile
    // up behind the heads, because a queue drained every cycle never holds the
    // two entries its own tail merge needs. The compare runs on the queue head
    // in parallel with the head compares and only adds a term to the pop.
    wire a_continues = a_valid & a_pass & ~a_end[32] & head_a_valid & head_a_pass & ~a_marker
                     & (a_start == head_a_end[31:0]);
    wire b_continues = b_valid & b_pass & ~b_end[32] & head_b_valid & head_b_pass & ~b_marker
                     & (b_start == head_b_end[31:0]);

    assign pop_a = a_valid & (load_a | a_continues);
    assign pop_b = b_valid & (load_b | b_continues);

    // Output token. Every passing head starts at or after the node's position,
    // which is the queue's last end when a merge is possible, so we find
    // whether the token joins the last one from the heads' own compares and
    // keep the start select off the merge path. The END bit is taken from the
    // head markers for the same reason.
    reg out_pass;
    reg out_joins;
    reg start_from_a;

    always @(*) begin
        case (op)
            2'd0: begin
                out_pass = a_candidate & b_candidate;
                out_joins = a_joins & b_joins;
                start_from_a = ~a_start_before_b;
            end
            2'd1: begin
                out_pass = a_candidate | b_candidate;
                out_joins = (head_a_pass & a_joins) | (head_b_pass & b_joins);
                start_from_a = head_a_pass & (~head_b_pass | a_start_before_b);
            end
            2'd2: begin
                out_pass = head_a_pass;
                out_joins = a_joins;
                start_from_a = 1'b1;
            end
            default: begin
                out_pass = head_b_pass;
                out_joins = b_joins;
                start_from_a = 1'b0;
            end
        endcase
    end

    wire end_from_a = combine ? a_end_before_b : left;
    wire [31:0] out_start = start_from_a ? head_a_start : head_b_start;
    wire [31:0] nearer_end = end_from_a ? head_a_end[31:0] : head_b_end[31:0];
    wire [32:0] out_end = {a_marker & b_marker & ~flush, nearer_end | {32{flush}}};
    wire out_push = combine_fire | left_fire | right_fire | flush;

    // Head registers
    always @(posedge clk) begin
        if (rst) begin
            head_a_valid <= 1'b0;
            head_b_valid <= 1'b0;
        end else begin
            if (load_a)
                head_a_valid <= a_valid;
            if (load_b)
                head_b_valid <= b_valid;
        end
    end

    always @(posedge clk) begin
        if (load_a)
            head_a_start <= a_start;
        else if (advance_a)
            head_a_start <= head_b_end[31:0];

        if (load_b)
            head_b_start <= b_start;
        else if (advance_b)
            head_b_start <= head_a_end[31:0];
    end

    // The ends and pass bits load through leaf gates, which keeps the late
    // queue-head compare off a 34-flop enable fanout
    wire a_end_clk;
    wire b_end_clk;

    pip_clock_gate u_a_end_gate (
        .clk         (clk),
        .enable      (clk_enable & (rst | load_a | a_continues)),
        .test_enable (scan_en),
        .gated_clk   (a_end_clk)
    );

    pip_clock_gate u_b_end_gate (
        .clk         (clk),
        .enable      (clk_enable & (rst | load_b | b_continues)),
        .test_enable (scan_en),
        .gated_clk   (b_end_clk)
    );

    always @(posedge a_end_clk) begin
        head_a_end <= a_end;
        head_a_pass <= a_pass;
    end

    always @(posedge b_end_clk) begin
        head_b_end <= b_end;
        head_b_pass <= b_pass;
    end

    // Output queue
    pip_token_fifo #(
        .DEPTH      (OUT_DEPTH),
        .INDEX_BITS (2)
    ) u_out_fifo (
        .clk        (clk),
        .clk_core   (clk),
        .clk_enable (clk_enable),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (out_push),
        .push_start (out_start),
        .push_end   (out_end),
        .push_pass  (out_pass),
        .push_joins (out_joins),
        .last_end   (last_end),
        .pop        (tok_ready),
        .head_valid (tok_valid),
        .head_start (tok_start),
        .head_end   (tok_end),
        .head_pass  (tok_pass),
        .count      (out_count)
    );

endmodule
