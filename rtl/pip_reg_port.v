// Register port, reg_clk side
module pip_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        ack_level,
    input  wire [31:0] rdata_hold,
    output reg         req_held,
    output reg         we_held,
    output reg  [9:0]  addr_held,
    output reg  [31:0] wdata_held,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata
);

    wire ack_synced;
    reg  req_pin;

    // Port registers
    always @(posedge reg_clk) begin
        if (reg_rst)
            req_pin <= 1'b0;
        else
            req_pin <= reg_req;
    end

    always @(posedge reg_clk) begin
        we_held <= reg_we;
        addr_held <= reg_addr;
        wdata_held <= reg_wdata;
    end

    // Acknowledge from the core
    pip_sync u_ack_sync (
        .clk   (reg_clk),
        .clear (reg_rst),
        .d     (ack_level),
        .q     (ack_synced)
    );

    // The request is forwarded only until its acknowledge arrives, and a new one only
    // once the core's acknowledge is low again, so the core never acknowledges an
    // access that the host has finished.
    wire ack_arrives = ack_synced & req_held & ~reg_ack;

    always @(posedge reg_clk) begin
        if (reg_rst)
            req_held <= 1'b0;
        else
            req_held <= req_pin & ~reg_ack & ~ack_synced;
    end

    // The core holds rdata_hold while ack_level is high, through a core reset
    // too, so it is stable on the edge where the acknowledge is taken.
    always @(posedge reg_clk) begin
        if (reg_rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'b0;
        end else begin
            reg_ack <= (reg_ack | ack_arrives) & (req_pin | ack_synced);
            if (ack_arrives)
                reg_rdata <= rdata_hold;
        end
    end

endmodule
