// Two-flop synchronizer with synchronous clear
module pip_sync #(
    parameter RESET_VALUE = 0
) (
    input  wire clk,
    input  wire clear,
    input  wire d,
    output wire q
);

    reg first;
    reg second;

    always @(posedge clk) begin
        if (clear) begin
            first <= RESET_VALUE[0];
            second <= RESET_VALUE[0];
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
