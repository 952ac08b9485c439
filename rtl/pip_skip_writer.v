// Skip-list writer
//
// The writer turns the root token stream into maximal row ranges. It holds
// the open range and grows it while passing tokens continue it without a gap,
// and sends it as a beat once a gap, a failing token or END closes it. END
// sends the open range first and the end beat on the following cycle. Beats
// pass through a small queue to the output registers, or straight to them
// when the queue is empty. The acceptance pulses follow the accepting edge by
// one cycle.
module pip_skip_writer (
    input  wire        clk,
    input  wire        rst,

    input  wire        root_valid,
    input  wire [31:0] root_start,
    input  wire [32:0] root_end,
    input  wire        root_pass,
    output wire        pop_root,

    output reg  [63:0] skip_tdata,
    output reg         skip_tvalid,
    output reg         skip_tlast,
    input  wire        skip_tready,

    output reg         range_accepted,
    output reg         group_done
);

    localparam DEPTH = 4;

    reg        head_valid;
    reg [31:0] head_start;
    reg [32:0] head_end;
    reg        head_pass;

    reg        open;
    reg [31:0] open_start;
    reg [31:0] open_end;

    reg [63:0] beat_data [0:DEPTH-1];
    reg        beat_last [0:DEPTH-1];
    reg [1:0]  read_index;
    reg [1:0]  write_index;
    reg [2:0]  count;

    // Range tracking
    wire room = count != DEPTH;
    wire step = head_valid & room;
    wire head_marker = head_end[32];
    wire extend = head_pass & open & (head_start == open_end);
    wire take = step & ~(head_marker & open);
    wire load = ~head_valid | take;

    assign pop_root = root_valid & load;

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            open <= 1'b0;
        end else begin
            if (load)
                head_valid <= root_valid;
            if (step)
                open <= head_pass;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            head_start <= root_start;
            head_end <= root_end;
            head_pass <= root_pass;
        end

        if (step & ~extend)
            open_start <= head_start;
        if (step)
            open_end <= head_end[31:0];
    end

    // Beat queue, passed by when empty so that a beat can reach the output
    // registers on the cycle it is made
    wire push = step & (head_marker | (open & ~extend));
    wire [63:0] beat = {open_end & {32{open}}, open_start & {32{open}}};
    wire output_free = ~skip_tvalid | skip_tready;
    wire queued = count != 3'd0;
    wire fetch = output_free & queued;
    wire store = push & ~(output_free & ~queued);

    always @(posedge clk) begin
        if (store) begin
            beat_data[write_index] <= beat;
            beat_last[write_index] <= ~open;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_index <= 2'd0;
            write_index <= 2'd0;
            count <= 3'd0;
        end else begin
            if (fetch)
                read_index <= read_index + 2'd1;
            if (store)
                write_index <= write_index + 2'd1;
            if (store & ~fetch)
                count <= count + 3'd1;
            if (fetch & ~store)
                count <= count - 3'd1;
        end
    end

    // Output registers
    always @(posedge clk) begin
        if (rst)
            skip_tvalid <= 1'b0;
        else if (output_free)
            skip_tvalid <= queued | push;
    end

    always @(posedge clk) begin
        if (output_free) begin
            skip_tdata <= queued ? beat_data[read_index] : beat;
            skip_tlast <= queued ? beat_last[read_index] : ~open;
        end
    end

    // Acceptance pulses, registered to keep skip_tready off the counters' paths
    always @(posedge clk) begin
        if (rst) begin
            range_accepted <= 1'b0;
            group_done <= 1'b0;
        end else begin
            range_accepted <= skip_tvalid & skip_tready & ~skip_tlast;
            group_done <= skip_tvalid & skip_tready & skip_tlast;
        end
    end

endmodule
