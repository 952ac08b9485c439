// Simulation model of the 256 x 64 single-port SRAM macro
//
// A write replaces the word. The read word appears on rd_out after the edge,
// and rd_out turns unknown after an edge without ce_in or with a write, so a
// consumer that uses it at the wrong time sees X.
module fakeram_256x64 (
    output reg  [63:0]  rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [63:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in & we_in)
            mem[addr_in] <= wd_in;
    end

    always @(posedge clk) begin
        if (ce_in & ~we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {64{1'bx}};
    end

endmodule
