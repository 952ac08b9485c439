// Monitor of the SRAM enable check, wired to the design by the top that
// scripts/sram_probe.py writes for the RTL or a netlist
//
// Every edge of a macro's clock with ce_in high must be a write of a page that the
// loader accepted for that lane, or a read whose word the lane's evaluator takes on
// the next edge (its read_page bit). The monitor counts per macro and row group and
// prints the table when the bench finishes.
`timescale 1ns/1ps

module sram_enable_monitor #(
    parameter int LANES = 6
) (
    input logic                 clk,
    input logic                 rst_n,
    input logic                 scan_mode,
    input logic                 reg_clk,
    input logic                 reg_req,
    input logic                 reg_ack,
    input logic                 reg_we,
    input logic [9:0]           reg_addr,
    input logic [31:0]          reg_wdata,
    input logic                 idx_tvalid,
    input logic                 idx_tready,
    input logic                 idx_tlast,
    input logic [2:0]           idx_lane,
    input logic [LANES-1:0]     enable_flop,
    input logic                 prune_go_flop,
    input logic [LANES-1:0]     read_page_flop,
    input logic [LANES-1:0]     write_valid_flop,
    input logic [8*LANES-1:0]   term_kind_flop,
    input logic [LANES-1:0]     macro_clk,
    input logic [LANES-1:0]     key_ce,
    input logic [LANES-1:0]     key_we,
    input logic [LANES-1:0]     page_ce,
    input logic [LANES-1:0]     page_we
);

    localparam int GROUPS = 256;
    localparam int KEY = 0;
    localparam int PAGE = 1;

    // Counts per lane, macro and row group
    int enabled [LANES][2][GROUPS];
    int writes [LANES][2][GROUPS];
    int reads [LANES][2][GROUPS];
    int consumed [LANES][2][GROUPS];
    int loaded [LANES][GROUPS];
    bit dropped [GROUPS];
    int errors = 0;
    int groups_seen = 0;

    function automatic string macro_name(int macro);
        return macro == KEY ? "key" : "page";
    endfunction

    // Right-aligned number, since the simulators disagree on field widths
    function automatic string column(int value, int width);
        string text = $sformatf("%0d", value);
        while (text.len() < width)
            text = {" ", text};
        return text;
    endfunction

    function automatic void violation(string text);
        errors++;
        if (errors <= 20)
            $display("SRAM FAIL %s (at %0.3f ns)", text, $realtime);
    endfunction

    function automatic int slot(int group);
        if (group < 0) begin
            violation("SRAM read before the first prune");
            return 0;
        end
        if (group >= GROUPS) begin
            violation($sformatf("more than %0d row groups", GROUPS));
            return GROUPS - 1;
        end
        return group;
    endfunction

    // Core reset as the design takes it, from the pin in scan test and else
    // through a two-flop synchronizer
    logic [1:0] rst_n_synced = 2'b00;
    wire rst = scan_mode ? ~rst_n : ~rst_n_synced[1];
    int rst_edges = 0;

    always @(posedge clk) begin
        rst_n_synced <= {rst_n_synced[0], rst_n};
        rst_edges <= rst ? rst_edges + 1 : 0;
    end

    // Flops are read on whatever pin the netlist gives, so each one's polarity is
    // taken from its value in a core reset, which clears every one of them
    logic               prune_go_polarity;
    logic [LANES-1:0]   read_page_polarity;
    logic [LANES-1:0]   write_valid_polarity;
    bit                 calibrated = 0;

    always @(posedge clk) begin
        if (rst_edges == 4) begin
            if (calibrated && (prune_go_polarity != prune_go_flop || read_page_polarity != read_page_flop
                               || write_valid_polarity != write_valid_flop))
                violation("a probed flop took another value in this core reset");
            prune_go_polarity <= prune_go_flop;
            read_page_polarity <= read_page_flop;
            write_valid_polarity <= write_valid_flop;
            calibrated <= 1;
        end
    end

    // ENABLE and TERM_CTRL have no reset, so their polarity is taken from the
    // word of the first acknowledged write, and later writes are checked against it.
    // The host holds its fields from reg_req to reg_ack, so they are taken where
    // reg_req is first seen high, on the rising edge, away from the bench's edge.
    logic [LANES-1:0]   enable_polarity;
    logic [8*LANES-1:0] term_kind_polarity;
    logic [LANES-1:0]   enable_known = '0;
    logic [8*LANES-1:0] term_kind_known = '0;
    logic               reg_req_before = 0;
    logic               reg_ack_before = 0;
    logic               access_we;
    logic [9:0]         access_addr;
    logic [31:0]        access_wdata;

    always @(posedge reg_clk) begin : configuration_writes
        int lane;
        int offset;
        int bit_index;
        if (reg_req && !reg_req_before) begin
            access_we = reg_we;
            access_addr = reg_addr;
            access_wdata = reg_wdata;
        end
        if (reg_ack && !reg_ack_before && access_we) begin
            if (access_addr == 10'h002)
                for (int l = 0; l < LANES; l++) begin
                    if (enable_known[l] && (enable_flop[l] ^ enable_polarity[l]) != access_wdata[l])
                        violation($sformatf("ENABLE bit %0d holds another value than its write", l));
                    enable_polarity[l] <= enable_flop[l] ^ access_wdata[l];
                    enable_known[l] <= 1;
                end
            lane = (int'(access_addr) - 'h100) / 'h40;
            offset = (int'(access_addr) - 'h100) % 'h40;
            if (access_addr >= 10'h100 && lane < LANES && offset >= 'h04 && offset < 'h08)
                for (int b = 0; b < 2; b++) begin
                    bit_index = 8 * lane + 2 * (offset - 'h04) + b;
                    if (term_kind_known[bit_index]
                        && (term_kind_flop[bit_index] ^ term_kind_polarity[bit_index]) != access_wdata[b])
                        violation($sformatf("lane %0d TERM_CTRL[%0d] holds another kind than its write", lane,
                                            offset - 'h04));
                    term_kind_polarity[bit_index] <= term_kind_flop[bit_index] ^ access_wdata[b];
                    term_kind_known[bit_index] <= 1;
                end
        end
        reg_req_before <= reg_req;
        reg_ack_before <= reg_ack;
    end

    wire [LANES-1:0]   enable = enable_flop ^ enable_polarity;
    wire               prune_go = prune_go_flop ^ prune_go_polarity;
    wire [LANES-1:0]   read_page = read_page_flop ^ read_page_polarity;
    wire [LANES-1:0]   write_valid = write_valid_flop ^ write_valid_polarity;
    wire [8*LANES-1:0] term_kind = term_kind_flop ^ term_kind_polarity;

    // Pages accepted on the index port, by lane and row group
    int port_group = 0;
    int lane_group [LANES];

    always @(posedge clk) begin : port_monitor
        if (rst) begin
            // A core reset drops the row group that was loading and those not yet read
            foreach (loaded[l]) begin
                if (loaded[l][slot(port_group)] != 0)
                    dropped[slot(port_group)] = 1;
                for (int g = 0; g < port_group && g < GROUPS; g++)
                    if (reads[l][PAGE][g] != loaded[l][g])
                        dropped[g] = 1;
            end
            if (dropped[slot(port_group)]) begin
                port_group++;
                groups_seen = port_group;
            end
            foreach (lane_group[l])
                lane_group[l] = port_group;
        end else if (calibrated && idx_tvalid && idx_tready) begin
            if (idx_lane < LANES && !enable_known[idx_lane])
                violation($sformatf("beat for lane %0d before any write of its ENABLE bit", idx_lane));
            if (idx_lane < LANES && enable[idx_lane])
                loaded[idx_lane][slot(port_group)]++;
            if (idx_tlast) begin
                port_group++;
                groups_seen = port_group;
            end
        end
    end

    // Macro pins, sampled on each lane's macro clock
    for (genvar l = 0; l < LANES; l++) begin : lane
        bit read_open [2];
        int read_group [2];

        always @(posedge macro_clk[l]) begin : macro_monitor
            logic ce [2];
            logic we [2];
            bit needs_key;
            int group;

            ce[KEY] = key_ce[l];
            we[KEY] = key_we[l];
            ce[PAGE] = page_ce[l];
            we[PAGE] = page_we[l];
            // The evaluator reads the keys only while a compare term (kind 1) is on
            needs_key = 0;
            for (int t = 0; t < 4; t++)
                needs_key |= term_kind[8*l + 2*t +: 2] == 2'd1;

            for (int macro = 0; macro < 2; macro++) begin
                // The word read on the last edge is taken now, or wasted. A core reset
                // clears the evaluator, so a word read just before it is dropped.
                if (!rst && calibrated) begin
                    if (read_page[l] && (macro == PAGE || needs_key)) begin
                        if (read_open[macro])
                            consumed[l][macro][slot(read_group[macro])]++;
                        else
                            violation($sformatf("lane %0d %s: evaluator took a word that was not read", l,
                                                macro_name(macro)));
                    end else if (read_open[macro]) begin
                        violation($sformatf("lane %0d %s: word read and not used", l, macro_name(macro)));
                    end
                end
                read_open[macro] = 0;

                if (calibrated && ce[macro]) begin
                    if (we[macro]) begin
                        group = slot(lane_group[l]);
                        enabled[l][macro][group]++;
                        writes[l][macro][group]++;
                        if (!write_valid[l])
                            violation($sformatf("lane %0d %s: write without a loaded page", l, macro_name(macro)));
                    end else begin
                        group = slot(lane_group[l] - 1);
                        enabled[l][macro][group]++;
                        reads[l][macro][group]++;
                        read_open[macro] = 1;
                        read_group[macro] = group;
                    end
                end
            end

            if (calibrated && prune_go)
                lane_group[l]++;
        end
    end

    // Table and verdict
    final begin
        int total_enabled;
        int total_pages;
        string verdict;
        $display("SRAM lane macro group enabled written  read loaded consumed");
        $display("SRAM ---- ----- ----- ------- ------- ----- ------ --------");
        for (int l = 0; l < LANES; l++)
            for (int macro = 0; macro < 2; macro++) begin
                total_enabled = 0;
                total_pages = 0;
                for (int g = 0; g < groups_seen && g < GROUPS; g++) begin
                    verdict = "";
                    if (dropped[g])
                        verdict = "dropped by a core reset";
                    else if (enabled[l][macro][g] != writes[l][macro][g] + consumed[l][macro][g])
                        verdict = "FAIL enabled is not written + consumed";
                    else if (macro == PAGE && (writes[l][macro][g] != loaded[l][g] || reads[l][macro][g] != loaded[l][g]))
                        verdict = "FAIL page writes or reads differ from the pages loaded";
                    else if (macro == KEY && ((writes[l][macro][g] != 0 && writes[l][macro][g] != loaded[l][g])
                                              || reads[l][macro][g] != writes[l][macro][g]))
                        verdict = "FAIL key writes or reads differ from the pages loaded";
                    if (verdict.substr(0, 3) == "FAIL")
                        errors++;
                    total_enabled += enabled[l][macro][g];
                    total_pages += writes[l][macro][g] + consumed[l][macro][g];
                    // Rows of a lane that took no page and no access are left out
                    if (enabled[l][macro][g] != 0 || loaded[l][g] != 0 || consumed[l][macro][g] != 0 || verdict != "")
                        $display("SRAM %s %-5s %s %s %s %s %s %s  %s", column(l, 4), macro_name(macro), column(g, 5),
                                 column(enabled[l][macro][g], 7), column(writes[l][macro][g], 7),
                                 column(reads[l][macro][g], 5), column(loaded[l][g], 6),
                                 column(consumed[l][macro][g], 8), verdict);
                end
                $display("SRAM %s %-5s total %s enabled, %0d written + consumed", column(l, 4), macro_name(macro),
                         column(total_enabled, 7), total_pages);
            end
        if (!calibrated) begin
            $display("SRAM FAIL no core reset was seen");
            errors++;
        end
        if (groups_seen == 0) begin
            $display("SRAM FAIL no row group was loaded");
            errors++;
        end
        if (errors == 0)
            $display("SRAM ENABLE PASS %0d row groups", groups_seen);
        else
            $display("SRAM ENABLE FAIL %0d violations", errors);
    end

endmodule
