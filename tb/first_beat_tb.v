`timescale 1ps/1ps
// One-beat row group accepted while a configuration write starts, swept over the
// clk/reg_clk phase: a dropped beat is counted once, a read starts at E0 + 3.
module first_beat_tb;
    reg clk = 0;
    reg reg_clk = 0;
    reg rst_n = 0;
    reg reg_rst_n = 0;
    reg [255:0] idx_tdata = 0;
    reg idx_tvalid = 0;
    reg idx_tlast = 0;
    wire idx_tready;
    wire [63:0] skip_tdata;
    wire skip_tvalid;
    wire skip_tlast;
    reg reg_req = 0;
    reg reg_we = 0;
    reg [9:0] reg_addr = 0;
    reg [31:0] reg_wdata = 0;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    always #444 clk = ~clk;
    always #5000 reg_clk = ~reg_clk;

    giant_pip dut (
        .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
        .idx_tdata(idx_tdata), .idx_tvalid(idx_tvalid), .idx_tlast(idx_tlast), .idx_tready(idx_tready),
        .skip_tdata(skip_tdata), .skip_tvalid(skip_tvalid), .skip_tlast(skip_tlast), .skip_tready(1'b1),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'b0), .scan_out(scan_out));

    integer cycle = 0;
    integer accept_cycle = -1;
    integer read_cycle = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (idx_tvalid & idx_tready)
            accept_cycle = cycle;
        if (dut.lane[0].u_lane.issue_page & dut.core_enable & read_cycle < 0)
            read_cycle = cycle;
    end

    task reg_access(input we, input [9:0] addr, input [31:0] data, output [31:0] rdata);
        begin
            @(posedge reg_clk);
            reg_req <= 1; reg_we <= we; reg_addr <= addr; reg_wdata <= data;
            @(posedge reg_clk);
            while (!reg_ack) @(posedge reg_clk);
            rdata = reg_rdata;
            reg_req <= 0;
            @(posedge reg_clk);
            while (reg_ack) @(posedge reg_clk);
        end
    endtask

    reg [31:0] word;
    integer k, wait_cycles, failures, trials, term;
    integer lane_number;

    initial begin
        failures = 0;
        trials = 0;
        for (lane_number = 7; lane_number >= 0; lane_number = lane_number - 7) begin
        for (k = 16; k < 26; k = k + 1) begin
            rst_n = 0; reg_rst_n = 0;
            repeat (12) @(posedge reg_clk);
            reg_rst_n = 1;
            repeat (2) @(posedge reg_clk);
            rst_n = 1;
            repeat (20) @(posedge clk);
            reg_access(1, 10'h002, 32'h1, word);      // ENABLE lane 0
            reg_access(1, 10'h003, 32'h0, word);      // TREE
            reg_access(1, 10'h100, 32'h0, word);      // lane 0 LANE_CTRL
            for (term = 0; term < 4; term = term + 1)
                reg_access(1, 10'h104 + term, 32'h0, word);
            reg_access(1, 10'h001, 32'h1, word);      // COMMIT
            repeat (40) @(posedge clk);
            accept_cycle = -1;
            read_cycle = -1;
            // configuration write (TREE) and a one-beat row group, beat raised k cycles after reg_req
            fork
                reg_access(1, 10'h003, 32'h0, word);
                begin
                    @(posedge reg_clk);
                    @(negedge clk);
                    repeat (k) @(negedge clk);
                    idx_tdata = 0;
                    idx_tdata[194:192] = lane_number[2:0];
                    idx_tdata[159:128] = 32'd100;
                    idx_tdata[175:160] = 16'd10;
                    idx_tvalid = 1; idx_tlast = 1;
                    wait_cycles = 0;
                    @(posedge clk);
                    while (!idx_tready && wait_cycles < 100) begin
                        @(posedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    #1 idx_tvalid = 0; idx_tlast = 0;
                end
            join
            repeat (200) @(posedge clk);
            reg_access(0, 10'h006, 0, word);
            $display("lane %0d offset %0d: accept at %0d, first read at E0+%0d, DROPPED %0d",
                lane_number, k, accept_cycle, read_cycle < 0 ? -1 : read_cycle - accept_cycle, word);
            if (accept_cycle < 0) begin
                $display("  beat held off by HOLD, trial not counted");
            end else begin
                trials = trials + 1;
                if (lane_number == 7 && word != 1)
                    failures = failures + 1;
                if (lane_number == 0 && read_cycle - accept_cycle != 3)
                    failures = failures + 1;
            end
        end
        end
        $display("FAILURES %0d of %0d trials", failures, trials);
        if (failures == 0 && trials >= 10)
            $display("FIRST BEAT PASS");
        $finish;
    end
endmodule
