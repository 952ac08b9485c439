// 32-bit event counter with a synchronous clear
// The carry into the high half comes from a register that marks a full low half,
// so neither half's increment is longer than 16 bits at 888 ps.
module pip_counter (
    input  wire        clk,
    input  wire        clear,
    input  wire        increment,
    output wire [31:0] value
);

    reg [15:0] low;
    reg [15:0] high;
    reg        low_full;

    wire low_wraps = increment & low_full;

    always @(posedge clk) begin
        if (clear) begin
            low <= 16'b0;
            high <= 16'b0;
            low_full <= 1'b0;
        end else begin
            low <= low + {15'b0, increment};
            high <= high + {15'b0, low_wraps};
            low_full <= increment ? (low == 16'hfffe) : (low == 16'hffff);
        end
    end

    assign value = {high, low};

endmodule
