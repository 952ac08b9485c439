// Index stream loader
//
// Each accepted beat is registered once and offered to its lane as a one-hot write, or
// dropped when the lane is not enabled. The beat with idx_tlast starts the prune, and
// idx_tready stays low until every lane has issued its last read. idx_tready and the wake
// flop run on the free clock, so the idle gate is always open on the edge that accepts a beat.
module pip_loader #(
    parameter LANES = 6
) (
    input  wire             clk_free,
    input  wire             clk_core,
    input  wire             core_enable,
    input  wire             rst,
    input  wire             scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]     idx_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire             idx_tvalid,
    input  wire             idx_tlast,
    input  wire             hold,
    input  wire [LANES-1:0] enable,
    input  wire [LANES-1:0] lane_reading,
    input  wire             group_done,
    output reg              idx_tready,
    output reg              wake,
    output reg  [LANES-1:0] wr_hit,
    output reg  [7:0]       wr_page,
    output reg  [127:0]     wr_key,
    output reg  [63:0]      wr_info,
    output reg              group_start,
    output reg              prune_go,
    output reg              beat_dropped,
    output reg              loading,
    output reg              pruning,
    output wire             draining,
    output wire             quiet
);

    reg first_pending;
    reg last_pending;
    reg [5:0] groups_in_flight;
    wire beat_clk;

    // Beat decode
    wire accept = idx_tvalid & idx_tready;
    wire last_beat = accept & idx_tlast;
    wire [2:0] beat_lane = idx_tdata[194:192];
    wire [LANES-1:0] beat_hit;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : decode
            assign beat_hit[l] = enable[l] & (beat_lane == l);
        end
    endgenerate

    // Loader state
    wire loading_next = (loading | accept) & ~last_beat;
    wire pruning_next = last_beat | pruning & (last_pending | prune_go | (|lane_reading));
    wire awake = wake | loading_next | pruning | draining;

    always @(posedge clk_core) begin
        if (rst) begin
            loading <= 1'b0;
            pruning <= 1'b0;
            groups_in_flight <= 6'b0;
        end else begin
            loading <= loading_next;
            pruning <= pruning_next;
            groups_in_flight <= groups_in_flight + {5'b0, last_pending} - {5'b0, group_done};
        end
    end

    assign draining = |groups_in_flight;
    assign quiet = ~loading & ~pruning & ~draining & ~idx_tready;

    // Free-running flops
    // idx_tready uses the next loading and pruning state, so it drops on the edge that
    // accepts the last beat and stays high on the edge that accepts a first beat under hold.
    always @(posedge clk_free) begin
        if (rst) begin
            wake <= 1'b0;
            idx_tready <= 1'b0;
        end else begin
            wake <= idx_tvalid & ~hold;
            idx_tready <= awake & ~pruning_next & (loading_next | ~hold);
        end
    end

    // Stage-1 control
    always @(posedge clk_core) begin
        if (rst) begin
            wr_hit <= {LANES{1'b0}};
            beat_dropped <= 1'b0;
            first_pending <= 1'b0;
            last_pending <= 1'b0;
            group_start <= 1'b0;
            prune_go <= 1'b0;
        end else begin
            wr_hit <= beat_hit & {LANES{accept}};
            beat_dropped <= accept & ~(|beat_hit);
            first_pending <= accept & ~loading;
            last_pending <= last_beat;
            group_start <= first_pending;
            prune_go <= last_pending;
        end
    end

    // Stage-1 beat
    // The beat registers take idx_tdata in every cycle that idx_tready is high,
    // so their gate's enable is a flop output; data taken without idx_tvalid is
    // never used, since a lane takes wr_page, wr_key and wr_info only on the
    // edge after an accepted beat (wr_hit). An enable from idx_tvalid would be
    // checked at the gate, a tree's depth before the port registers that its
    // input budget counts from.
    pip_clock_gate u_beat_gate (
        .clk         (clk_core),
        .enable      (core_enable & (rst | idx_tready)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        wr_page <= idx_tdata[207:200];
        wr_key <= idx_tdata[127:0];
        wr_info <= idx_tdata[191:128];
    end

endmodule
