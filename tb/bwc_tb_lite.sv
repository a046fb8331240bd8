// ============================================================================
// bwc_tb_lite.sv
// AXI4-Lite master for the testbench
// ============================================================================

module bwc_tb_lite (
    input  logic          clk,
    input  logic          lite_clk,
    input  longint        edge_count,
    output logic          s_axil_awvalid,
    input  logic          s_axil_awready,
    output logic [11:0]   s_axil_awaddr,
    output logic          s_axil_wvalid,
    input  logic          s_axil_wready,
    output logic [31:0]   s_axil_wdata,
    output logic [3:0]    s_axil_wstrb,
    input  logic          s_axil_bvalid,
    output logic          s_axil_bready,
    input  logic [1:0]    s_axil_bresp,
    output logic          s_axil_arvalid,
    input  logic          s_axil_arready,
    output logic [11:0]   s_axil_araddr,
    input  logic          s_axil_rvalid,
    output logic          s_axil_rready,
    input  logic [31:0]   s_axil_rdata,
    input  logic [1:0]    s_axil_rresp
);

    localparam int PATIENCE = 400;

    bit timed_out = 0;

    // Values for the next falling edge of clk
    logic        awvalid = 0;
    logic [11:0] awaddr  = '0;
    logic        wvalid  = 0;
    logic [31:0] wdata   = '0;
    logic [3:0]  wstrb   = '0;
    logic        bready  = 0;
    logic        arvalid = 0;
    logic [11:0] araddr  = '0;
    logic        rready  = 0;

    // Inputs change a quarter of a lite_clk period after its rising edge,
    // away from every edge of both clocks, because a simulator may let a
    // value written on a rising edge reach the design on that same edge.
    initial begin
        s_axil_awvalid = 0;
        s_axil_awaddr  = '0;
        s_axil_wvalid  = 0;
        s_axil_wdata   = '0;
        s_axil_wstrb   = '0;
        s_axil_bready  = 0;
        s_axil_arvalid = 0;
        s_axil_araddr  = '0;
        s_axil_rready  = 0;
    end

    always @(negedge clk) begin
        if (lite_clk) begin
            s_axil_awvalid = awvalid;
            s_axil_awaddr  = awaddr;
            s_axil_wvalid  = wvalid;
            s_axil_wdata   = wdata;
            s_axil_wstrb   = wstrb;
            s_axil_bready  = bready;
            s_axil_arvalid = arvalid;
            s_axil_araddr  = araddr;
            s_axil_rready  = rready;
        end
    end

    // ========================================================================
    // Phases, for tests that cut a transfer
    // ========================================================================

    // Present a write and return the clk edge that accepted it
    task automatic write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output longint accepted);
        int waited;
        @(posedge lite_clk);
        awvalid = 1;
        awaddr  = address;
        wvalid  = 1;
        wdata   = data;
        wstrb   = strobe;
        waited = 0;
        do begin
            @(posedge lite_clk);
            waited++;
        end while (!(s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) && waited < PATIENCE);
        accepted       = edge_count;
        timed_out     |= waited >= PATIENCE;
        awvalid = 0;
        wvalid  = 0;
    endtask

    task automatic write_response(output logic [1:0] response);
        int waited;
        bready = 1;
        waited = 0;
        do begin
            @(posedge lite_clk);
            waited++;
        end while (!(s_axil_bvalid && s_axil_bready) && waited < PATIENCE);
        response       = s_axil_bresp;
        timed_out     |= waited >= PATIENCE;
        bready = 0;
    endtask

    task automatic read_request(input logic [11:0] address, output longint accepted);
        int waited;
        @(posedge lite_clk);
        arvalid = 1;
        araddr  = address;
        waited = 0;
        do begin
            @(posedge lite_clk);
            waited++;
        end while (!(s_axil_arvalid && s_axil_arready) && waited < PATIENCE);
        accepted       = edge_count;
        timed_out     |= waited >= PATIENCE;
        arvalid = 0;
    endtask

    task automatic read_response(output logic [31:0] data, output logic [1:0] response);
        int waited;
        rready = 1;
        waited = 0;
        do begin
            @(posedge lite_clk);
            waited++;
        end while (!(s_axil_rvalid && s_axil_rready) && waited < PATIENCE);
        data           = s_axil_rdata;
        response       = s_axil_rresp;
        timed_out     |= waited >= PATIENCE;
        rready = 0;
    endtask

    // ========================================================================
    // Held requests
    // ========================================================================

    // The valid goes up at the next falling edge of clk and stays up across
    // handshakes until released, and every response is taken at once. A
    // held write may be changed to the next one on its handshake edge.
    task automatic hold_read(input logic [11:0] address);
        arvalid = 1;
        araddr  = address;
        rready  = 1;
    endtask

    task automatic hold_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        awvalid = 1;
        awaddr  = address;
        wvalid  = 1;
        wdata   = data;
        wstrb   = strobe;
        bready  = 1;
    endtask

    task automatic release_requests();
        awvalid = 0;
        wvalid  = 0;
        arvalid = 0;
    endtask

    // Drop every valid and ready, as a master in reset does
    task automatic quiet();
        awvalid = 0;
        wvalid  = 0;
        bready  = 0;
        arvalid = 0;
        rready  = 0;
    endtask

    // ========================================================================
    // Whole transfers
    // ========================================================================

    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] response, output longint accepted);
        timed_out = 0;
        write_request(address, data, strobe, accepted);
        write_response(response);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                        output longint accepted);
        timed_out = 0;
        read_request(address, accepted);
        read_response(data, response);
    endtask

endmodule
