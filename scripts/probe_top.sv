// Port, root and SRAM read monitor of the latency and prune probes, around the project's testbench
`timescale 1ns/1ps

// Edges are numbered as the bench numbers them: its edge_count moves on the
// falling edge, so a rising edge is edge_count + 1.
module probe_read_monitor #(
    parameter int LANE = 0
) (
    input logic       clk,
    input logic       ce_in,
    input logic       we_in,
    input logic [7:0] addr_in,
    input longint     edge_count
);

    always @(posedge clk)
        if (ce_in === 1'b1 && we_in === 1'b0)
            $display("PROBE read lane %0d page %0d edge %0d", LANE, addr_in, edge_count + 1);

endmodule

module probe_top;

    giant_pip_tb bench ();

    initial $display("PROBE lanes %0d", bench.dut.LANES);

    // Page SRAM of every lane, read once per page in a prune
    genvar lane;
    generate
        for (lane = 0; lane < giant_pip_tb_pkg::LANES; lane = lane + 1) begin : read
            probe_read_monitor #(.LANE(lane)) u_monitor (
                .clk        (bench.dut.lane[lane].u_lane.u_sram_page.u_macro.clk),
                .ce_in      (bench.dut.lane[lane].u_lane.u_sram_page.u_macro.ce_in),
                .we_in      (bench.dut.lane[lane].u_lane.u_sram_page.u_macro.we_in),
                .addr_in    (bench.dut.lane[lane].u_lane.u_sram_page.u_macro.addr_in),
                .edge_count (bench.edge_count)
            );
        end
    endgenerate

    // Stream handshakes and root tokens, sampled as the rising edge takes them
    always @(posedge bench.clk) begin
        if (bench.rst_n === 1'b1) begin
            if (bench.idx_tvalid === 1'b1 && bench.idx_tready === 1'b1 && bench.idx_tlast === 1'b1)
                $display("PROBE tlast edge %0d", bench.edge_count + 1);
            if (bench.skip_tvalid === 1'b1 && bench.skip_tready === 1'b1)
                $display("PROBE skip edge %0d start %0d end %0d last %0d", bench.edge_count + 1,
                         bench.skip_tdata[31:0], bench.skip_tdata[63:32], bench.skip_tlast);
            if (bench.skip_tvalid === 1'b1 && bench.skip_tready !== 1'b1)
                $display("PROBE held edge %0d", bench.edge_count + 1);
            if (bench.dut.u_writer.pop_root === 1'b1)
                $display("PROBE root edge %0d", bench.edge_count + 1);
        end
    end

endmodule
