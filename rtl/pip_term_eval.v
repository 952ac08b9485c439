// Page predicate of one lane
//
// Stage A compares the high halves of the page's minimum and maximum keys with
// every term's constants straight off the SRAM, and keeps a low half only when
// some compare term found its high halves equal on that side. Stage B finishes
// the low-half compares, applies the masks and null tests, combines the terms
// and forms the row range, giving one token per page with rows and one for the
// END slot.
module pip_term_eval (
    input  wire         clk,
    input  wire         clk_core,
    input  wire         clk_enable,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         page_valid,
    input  wire         end_valid,
    input  wire [127:0] key,
    input  wire [63:0]  info,

    input  wire [31:0]  term_control,
    input  wire [255:0] constant_a,
    input  wire [255:0] constant_b,
    input  wire         combine_or,

    output wire         stage_valid,
    output reg          token_valid,
    output reg  [31:0]  token_start,
    output reg  [32:0]  token_end,
    output reg          token_pass
);

    // Term kinds 0 off, 1 compare, 2 null, 3 not null
    localparam KIND_COMPARE = 2'd1;

    wire [31:0] min_high = key[63:32];
    wire [31:0] max_high = key[127:96];

    // High-half compares
    wire [3:0] compare_term;
    wire [3:0] min_high_less;
    wire [3:0] min_high_equal;
    wire [3:0] max_high_less;
    wire [3:0] max_high_equal;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : high
            assign compare_term[t] = term_control[8*t +: 2] == KIND_COMPARE;
            assign min_high_less[t] = min_high < constant_a[64*t + 32 +: 32];
            assign min_high_equal[t] = min_high == constant_a[64*t + 32 +: 32];
            assign max_high_less[t] = max_high < constant_b[64*t + 32 +: 32];
            assign max_high_equal[t] = max_high == constant_b[64*t + 32 +: 32];
        end
    endgenerate

    // Stage A
    reg        a_page;
    reg        a_end;
    reg [31:0] a_first_row;
    reg [15:0] a_row_count;
    reg [15:0] a_null_count;
    reg [3:0]  a_min_high_less;
    reg [3:0]  a_min_high_equal;
    reg [3:0]  a_max_high_less;
    reg [3:0]  a_max_high_equal;
    reg [31:0] a_min_low;
    reg [31:0] a_max_low;

    always @(posedge clk) begin
        if (rst) begin
            a_page <= 1'b0;
            a_end <= 1'b0;
        end else begin
            a_page <= page_valid;
            a_end <= end_valid;
        end
    end

    always @(posedge clk) begin
        a_first_row <= info[31:0];
        a_row_count <= info[47:32];
        a_null_count <= info[63:48];
        a_min_high_less <= min_high_less;
        a_min_high_equal <= min_high_equal;
        a_max_high_less <= max_high_less;
        a_max_high_equal <= max_high_equal;
    end

    // Low halves, loaded only when a compare term needs them
    wire min_low_clk;
    wire max_low_clk;

    pip_clock_gate u_min_low_gate (
        .clk         (clk_core),
        .enable      (clk_enable & (rst | (page_valid & |(compare_term & min_high_equal)))),
        .test_enable (scan_en),
        .gated_clk   (min_low_clk)
    );

    pip_clock_gate u_max_low_gate (
        .clk         (clk_core),
        .enable      (clk_enable & (rst | (page_valid & |(compare_term & max_high_equal)))),
        .test_enable (scan_en),
        .gated_clk   (max_low_clk)
    );

    always @(posedge min_low_clk)
        a_min_low <= key[31:0];

    always @(posedge max_low_clk)
        a_max_low <= key[95:64];

    // Term results
    wire not_all_null = a_null_count != a_row_count;
    wire some_null = a_null_count != 16'd0;
    wire some_value = a_null_count < a_row_count;

    wire [3:0] term_on;
    wire [3:0] term_pass;

    generate
        for (t = 0; t < 4; t = t + 1) begin : term
            wire [1:0] kind = term_control[8*t +: 2];
            wire [2:0] min_mask = term_control[8*t + 2 +: 3];
            wire [2:0] max_mask = term_control[8*t + 5 +: 3];

            wire min_less = a_min_high_less[t] | (a_min_high_equal[t] & (a_min_low < constant_a[64*t +: 32]));
            wire min_equal = a_min_high_equal[t] & (a_min_low == constant_a[64*t +: 32]);
            wire max_less = a_max_high_less[t] | (a_max_high_equal[t] & (a_max_low < constant_b[64*t +: 32]));
            wire max_equal = a_max_high_equal[t] & (a_max_low == constant_b[64*t +: 32]);
            wire [2:0] min_order = {~min_less & ~min_equal, min_equal, min_less};
            wire [2:0] max_order = {~max_less & ~max_equal, max_equal, max_less};
            wire compare_pass = |(min_order & min_mask) & |(max_order & max_mask) & not_all_null;
            wire null_pass = kind[0] ? some_value : some_null;

            assign term_on[t] = |kind;
            assign term_pass[t] = kind[1] ? null_pass : compare_pass;
        end
    endgenerate

    // Lane result, a lane with no term on passes every page
    wire all_pass = &(~term_on | term_pass);
    wire any_pass = |(term_on & term_pass) | ~|term_on;
    wire lane_pass = combine_or ? any_pass : all_pass;

    // Stage B
    wire [31:0] row_end = a_first_row + {16'd0, a_row_count};

    always @(posedge clk) begin
        if (rst)
            token_valid <= 1'b0;
        else
            token_valid <= a_end | (a_page & (a_row_count != 16'd0));
    end

    always @(posedge clk) begin
        token_start <= a_first_row;
        token_end <= {a_end, row_end & {32{~a_end}}};
        token_pass <= lane_pass & ~a_end;
    end

    assign stage_valid = a_page | a_end;

endmodule
