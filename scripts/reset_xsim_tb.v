// Four-state reset check of giant_pip, for Icarus Verilog on the RTL or a netlist
`timescale 1ns/1ps

module reset_xsim_tb;

    // Control outputs are the handshake and framing bits that the neighbours act on
    // in every cycle (idx_tready, skip_tvalid, skip_tlast, reg_ack), so they must be 0 or 1
    // from the time a reset has acted. The data outputs skip_tdata and reg_rdata are only
    // read while skip_tvalid or reg_ack is high, so they are checked in those cycles alone.
    // scan_out only means something in shift and is left out.

    reg          clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          reg_rst_n = 1'b0;
    reg  [255:0] idx_tdata = 256'd0;
    reg          idx_tvalid = 1'b0;
    reg          idx_tlast = 1'b0;
    wire         idx_tready;
    wire [63:0]  skip_tdata;
    wire         skip_tvalid;
    wire         skip_tlast;
    reg          skip_tready = 1'b1;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [9:0]   reg_addr = 10'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    reg          scan_en = 1'b0;
    reg          scan_mode = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    giant_pip dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_n),
        .idx_tdata   (idx_tdata),
        .idx_tvalid  (idx_tvalid),
        .idx_tlast   (idx_tlast),
        .idx_tready  (idx_tready),
        .skip_tdata  (skip_tdata),
        .skip_tvalid (skip_tvalid),
        .skip_tlast  (skip_tlast),
        .skip_tready (skip_tready),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clocks
    localparam real CLK_HALF = 0.444;
    localparam real REG_HALF = 5.0;
    localparam real REG_PHASE = 3.217;

    always #(CLK_HALF) clk = ~clk;

    initial begin
        #(REG_PHASE);
        forever #(REG_HALF) reg_clk = ~reg_clk;
    end

    // Check state
    integer errors = 0;
    integer clk_edges = 0;
    integer reg_edges = 0;
    integer core_fell_at = -1;
    integer core_released_at = -1;
    integer reg_released_at = -1;
    reg     core_check = 1'b0;
    reg     reg_check = 1'b0;
    reg     reading = 1'b0;
    reg     core_window = 1'b0;
    reg     reg_window = 1'b0;
    reg [8*40-1:0] phase = "reset";

    // The first bad value of each output is printed, and every one is counted
    reg [8*16-1:0] reported [0:7];
    integer names = 0;

    task report_x;
        input [8*16-1:0] name;
        input [63:0] value;
        integer i;
        reg seen;
        begin
            errors = errors + 1;
            seen = 1'b0;
            for (i = 0; i < names; i = i + 1)
                if (reported[i] == name)
                    seen = 1'b1;
            if (!seen && names < 8) begin
                reported[names] = name;
                names = names + 1;
                $display("XSIM FAIL %0s is %0h at %0.3f ns (%0s)", name, value, $realtime, phase);
            end
        end
    endtask

    // Core domain, sampled on the falling edge
    always @(negedge clk) begin
        if (core_window) begin
            if (idx_tready !== 1'b0)
                report_x("idx_tready", idx_tready);
            if (skip_tvalid !== 1'b0)
                report_x("skip_tvalid", skip_tvalid);
        end
        if (core_check) begin
            if (^idx_tready === 1'bx)
                report_x("idx_tready", idx_tready);
            if (^skip_tvalid === 1'bx)
                report_x("skip_tvalid", skip_tvalid);
            if (^skip_tlast === 1'bx)
                report_x("skip_tlast", skip_tlast);
            if (skip_tvalid === 1'b1 && ^skip_tdata === 1'bx)
                report_x("skip_tdata", skip_tdata);
        end
    end

    // Register-port domain
    always @(negedge reg_clk) begin
        if (reg_window && reg_ack !== 1'b0)
            report_x("reg_ack", reg_ack);
        if (reg_window && reg_rdata !== 32'd0)
            report_x("reg_rdata", reg_rdata);
        // reg_rdata of a write is unspecified, and the first write of a
        // configuration register returns its unknown power-up contents
        if (reg_check) begin
            if (^reg_ack === 1'bx)
                report_x("reg_ack", reg_ack);
            if (reg_ack === 1'b1 && reading && ^reg_rdata === 1'bx)
                report_x("reg_rdata", reg_rdata);
        end
    end

    // Resets at their shortest
    // reg_rst_n is low from power-up. By default rst_n falls once the register-port
    // reset has acted, as in the project's testbench, because a core released while
    // the port's request flop is still unknown samples an unknown request, which a
    // four-state netlist cannot resolve (+order=together shows it).
    localparam CORE_RESET_CYCLES = 8;
    localparam REG_RESET_CYCLES = 8;
    reg [8*16-1:0] order;

    initial begin
        if (!$value$plusargs("order=%s", order))
            order = "core_last";
        if (order == "together")
            rst_n = 1'b0;
        else if (order == "core_last")
            wait (reg_window);
        else begin
            $display("XSIM FAIL unknown reset order %0s", order);
            $finish;
        end
        if (rst_n) begin
            @(negedge clk);
            rst_n = 1'b0;
        end
        core_fell_at = clk_edges;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released_at = clk_edges;
    end

    initial begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_released_at = reg_edges;
    end

    always @(posedge clk) begin
        clk_edges = clk_edges + 1;
        if (!rst_n && core_fell_at >= 0 && clk_edges == core_fell_at + 3)
            core_window <= 1'b1;
        if (core_released_at >= 0 && clk_edges == core_released_at + 3) begin
            core_window <= 1'b0;
            core_check <= 1'b1;
        end
    end

    always @(posedge reg_clk) begin
        reg_edges = reg_edges + 1;
        if (!reg_rst_n && reg_edges == 3)
            reg_window <= 1'b1;
        if (reg_released_at >= 0 && reg_edges == reg_released_at + 3) begin
            reg_window <= 1'b0;
            reg_check <= 1'b1;
        end
    end

    // Register access, four-phase on the falling reg_clk edge
    reg [31:0] read_word;

    task reg_access;
        input        write;
        input [9:0]  addr;
        input [31:0] wdata;
        integer      waited;
        begin
            @(negedge reg_clk);
            reading = ~write;
            reg_we = write;
            reg_addr = addr;
            reg_wdata = wdata;
            reg_req = 1'b1;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < 100) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b1) begin
                $display("XSIM FAIL no reg_ack for address %h", addr);
                errors = errors + 1;
            end
            read_word = reg_rdata;
            reg_req = 1'b0;
            waited = 0;
            while (reg_ack !== 1'b0 && waited < 100) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
        end
    endtask

    task reg_expect;
        input [9:0]  addr;
        input [31:0] expected;
        begin
            reg_access(1'b0, addr, 32'd0);
            if (read_word !== expected) begin
                $display("XSIM FAIL read of %h gave %h, expected %h", addr, read_word, expected);
                errors = errors + 1;
            end
        end
    endtask

    // Index beats and the skip list
    function [255:0] page_beat;
        input [2:0]  lane;
        input [7:0]  number;
        input [31:0] first_row;
        input [15:0] row_count;
        begin
            page_beat = 256'd0;
            page_beat[159:128] = first_row;
            page_beat[175:160] = row_count;
            page_beat[194:192] = lane;
            page_beat[207:200] = number;
        end
    endfunction

    task send_beat;
        input [255:0] data;
        input         last;
        integer       waited;
        begin
            @(negedge clk);
            idx_tdata = data;
            idx_tlast = last;
            idx_tvalid = 1'b1;
            waited = 0;
            while (idx_tready !== 1'b1 && waited < 200) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (idx_tready !== 1'b1) begin
                $display("XSIM FAIL index beat not accepted");
                errors = errors + 1;
            end
            @(negedge clk);
            idx_tvalid = 1'b0;
            idx_tlast = 1'b0;
            idx_tdata = 256'd0;
        end
    endtask

    integer beats_seen = 0;
    reg [63:0] beats [0:3];
    reg [3:0]  lasts;

    always @(posedge clk) begin
        if (core_check && skip_tvalid === 1'b1 && skip_tready) begin
            if (beats_seen < 4) begin
                beats[beats_seen] = skip_tdata;
                lasts[beats_seen] = skip_tlast;
            end
            beats_seen = beats_seen + 1;
        end
    end

    // Run
    localparam [31:0] ID_WORD = 32'h5049_0106;
    // Nodes 0, 3 and 4 pass their left input, so the root carries lane 0 alone
    localparam [31:0] TREE_LANE0 = 32'h0000_0282;
    integer waited;
    integer term;

    initial begin
        wait (core_check && reg_check);
        phase = "idle after reset";
        repeat (40) @(negedge clk);

        phase = "register access";
        reg_expect(10'h000, ID_WORD);
        reg_expect(10'h001, 32'd1);
        reg_access(1'b1, 10'h002, 32'd1);
        reg_access(1'b1, 10'h003, TREE_LANE0);
        reg_access(1'b1, 10'h100, 32'd0);
        for (term = 0; term < 4; term = term + 1)
            reg_access(1'b1, 10'h104 + term, 32'd0);
        reg_access(1'b1, 10'h001, 32'd1);
        reg_expect(10'h002, 32'd1);
        reg_expect(10'h001, 32'd0);

        phase = "row group";
        send_beat(page_beat(3'd0, 8'd0, 32'd0, 16'd100), 1'b0);
        send_beat(page_beat(3'd0, 8'd1, 32'd100, 16'd50), 1'b1);
        waited = 0;
        while (beats_seen < 2 && waited < 400) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (beats_seen != 2 || beats[0] !== {32'd150, 32'd0} || lasts[0] !== 1'b0
            || beats[1] !== 64'd0 || lasts[1] !== 1'b1) begin
            $display("XSIM FAIL skip list: %0d beats, %h/%b then %h/%b, expected {150,0} then the end beat",
                     beats_seen, beats[0], lasts[0], beats[1], lasts[1]);
            errors = errors + 1;
        end
        reg_expect(10'h005, 32'd1);
        reg_expect(10'h007, 32'd1);
        phase = "idle after the row group";
        repeat (40) @(negedge clk);

        $display("XSIM reset order %0s: rst_n low after clk edges %0d to %0d, reg_rst_n low to reg_clk edge %0d",
                 order, core_fell_at, core_released_at, reg_released_at);
        $display("XSIM data outputs at the end: skip_tdata %h reg_rdata %h scan_out %h", skip_tdata, reg_rdata, scan_out);
        $display("XSIM %0d skip beats, %0d clk edges, %0d reg_clk edges", beats_seen, clk_edges, reg_edges);
        if (errors == 0)
            $display("XSIM PASS");
        else
            $display("XSIM FAIL %0d X or wrong values", errors);
        $finish;
    end

    initial begin
        #(20000.0);
        $display("XSIM FAIL watchdog at %0.1f ns (%0s)", $realtime, phase);
        $finish;
    end

endmodule
