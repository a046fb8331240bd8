// ============================================================================
// bwc_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module bwc_xcheck_tb;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================

    real           period_ns       = 1.05;
    reg            clk             = 0;
    reg            lite_clk        = 0;
    reg            rst_n           = 0;
    reg            lite_rst_n      = 0;
    integer        edge_count      = 0;
    integer        core_judged     = 1 << 30;
    integer        lite_judged     = 1 << 30;
    integer        unknown         = 0;
    integer        wrong           = 0;
    reg            skip_reset      = 0;

    reg            desc_valid      = 0;
    wire           desc_ready;
    reg  [63:0]    desc_data       = 64'd0;
    reg            req_valid       = 0;
    reg  [31:0]    req_data        = 32'd0;
    wire           wgt_valid;
    wire           wgt_last;
    wire           wgt_late;
    wire [10:0]    wgt_handle;
    wire [1023:0]  wgt_data;
    wire           m_axi_arvalid;
    reg            m_axi_arready   = 0;
    wire [39:0]    m_axi_araddr;
    wire [7:0]     m_axi_arlen;
    wire [2:0]     m_axi_arsize;
    wire [1:0]     m_axi_arburst;
    reg            m_axi_rvalid    = 0;
    wire           m_axi_rready;
    reg  [511:0]   m_axi_rdata     = 512'd0;
    reg  [1:0]     m_axi_rresp     = 2'd0;
    reg            m_axi_rlast     = 0;
    reg            s_axil_awvalid  = 0;
    wire           s_axil_awready;
    reg  [11:0]    s_axil_awaddr   = 12'd0;
    reg            s_axil_wvalid   = 0;
    wire           s_axil_wready;
    reg  [31:0]    s_axil_wdata    = 32'd0;
    reg  [3:0]     s_axil_wstrb    = 4'hf;
    wire           s_axil_bvalid;
    reg            s_axil_bready   = 1;
    wire [1:0]     s_axil_bresp;
    reg            s_axil_arvalid  = 0;
    wire           s_axil_arready;
    reg  [11:0]    s_axil_araddr   = 12'd0;
    wire           s_axil_rvalid;
    reg            s_axil_rready   = 1;
    wire [31:0]    s_axil_rdata;
    wire [1:0]     s_axil_rresp;
    reg            scan_en         = 0;
    reg  [15:0]    scan_in         = 16'd0;
    wire [15:0]    scan_out;

    bwc dut (.*);

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
            if (clk) begin
                edge_count = edge_count + 1;
                lite_clk   = ~lite_clk;
            end
        end
    end

    // ========================================================================
    // Control outputs
    // ========================================================================

    // Judged between edges once the reset of the output's domain has acted:
    // core registers are reset from the fourth clk edge that samples rst_n
    // low (edge 4), and lite registers from the third lite_clk edge that
    // samples lite_rst_n low (clk edge 5)
    integer first_unknown [0:15];
    integer last_unknown  [0:15];
    integer count_unknown [0:15];
    reg [8*16-1:0] names  [0:15];
    integer output_index;

    task automatic judge(input reg value, input [8*16-1:0] name);
        if (value === 1'bx || value === 1'bz) begin
            unknown = unknown + 1;
            if (count_unknown[output_index] == 0) begin
                first_unknown[output_index] = edge_count;
            end
            last_unknown[output_index]  = edge_count;
            count_unknown[output_index] = count_unknown[output_index] + 1;
        end
        names[output_index] = name;
        output_index        = output_index + 1;
    endtask

    initial begin
        for (output_index = 0; output_index < 16; output_index = output_index + 1) begin
            count_unknown[output_index] = 0;
        end
    end

    always @(negedge clk) begin
        output_index = 0;
        if (edge_count >= core_judged) begin
            judge(desc_ready, "desc_ready");
            judge(wgt_valid, "wgt_valid");
            judge(wgt_last, "wgt_last");
            judge(wgt_late, "wgt_late");
            judge(m_axi_arvalid, "m_axi_arvalid");
            judge(^m_axi_arlen, "m_axi_arlen");
            judge(^m_axi_arsize, "m_axi_arsize");
            judge(^m_axi_arburst, "m_axi_arburst");
            judge(m_axi_rready, "m_axi_rready");
        end
        output_index = 9;
        if (edge_count >= lite_judged) begin
            judge(s_axil_awready, "s_axil_awready");
            judge(s_axil_wready, "s_axil_wready");
            judge(s_axil_bvalid, "s_axil_bvalid");
            judge(^s_axil_bresp, "s_axil_bresp");
            judge(s_axil_arready, "s_axil_arready");
            judge(s_axil_rvalid, "s_axil_rvalid");
            judge(^s_axil_rresp, "s_axil_rresp");
        end
    end

    // ========================================================================
    // Outputs in reset
    // ========================================================================

    // With a the first edge of a domain's clock that samples its reset low
    // and b the first that samples it high, the outputs below are 0 after
    // edges a+3 to b+2 of clk for rst_n, and after lite_clk edges a+2 to
    // b+1 for lite_rst_n. The AXI4-Lite ready signals are low in both, but
    // only once the lite domain has been reset, because at power-up its
    // registers are unknown until lite_clk edge a+2 (clk edge 5).
    integer core_low   = 1;
    integer core_high  = 1 << 30;
    integer lite_edges = 0;
    integer lite_low   = 1;
    integer lite_high  = 1 << 30;

    always @(posedge clk) begin
        if (rst_n !== 1'b1 && core_high < (1 << 30)) begin
            core_low  = edge_count;
            core_high = 1 << 30;
        end
        if (rst_n === 1'b1 && core_high == (1 << 30)) begin
            core_high = edge_count;
        end
    end

    always @(posedge lite_clk) begin
        lite_edges = lite_edges + 1;
        if (lite_rst_n !== 1'b1 && lite_high < (1 << 30)) begin
            lite_low  = lite_edges;
            lite_high = 1 << 30;
        end
        if (lite_rst_n === 1'b1 && lite_high == (1 << 30)) begin
            lite_high = lite_edges;
        end
    end

    task automatic expect_low(input reg value, input [8*16-1:0] name);
        if (value !== 1'b0) begin
            wrong = wrong + 1;
            if (wrong <= 10) begin
                $display("%0s is %b in reset after edge %0d", name, value, edge_count);
            end
        end
    endtask

    always @(negedge clk) begin
        if (edge_count >= core_low + 3 && edge_count <= core_high + 2) begin
            expect_low(desc_ready, "desc_ready");
            expect_low(wgt_valid, "wgt_valid");
            expect_low(wgt_last, "wgt_last");
            expect_low(wgt_late, "wgt_late");
            expect_low(|wgt_handle, "wgt_handle");
            expect_low(m_axi_arvalid, "m_axi_arvalid");
            expect_low(m_axi_rready, "m_axi_rready");
        end
        if (edge_count >= core_low + 3 && edge_count <= core_high + 2 && edge_count >= lite_judged) begin
            expect_low(s_axil_awready, "s_axil_awready");
            expect_low(s_axil_wready, "s_axil_wready");
            expect_low(s_axil_arready, "s_axil_arready");
        end
        if (lite_edges >= lite_low + 2 && lite_edges <= lite_high + 1) begin
            expect_low(s_axil_awready, "s_axil_awready");
            expect_low(s_axil_wready, "s_axil_wready");
            expect_low(s_axil_arready, "s_axil_arready");
            expect_low(s_axil_bvalid, "s_axil_bvalid");
            expect_low(s_axil_rvalid, "s_axil_rvalid");
        end
    end

    // ========================================================================
    // Memory: every burst answered with three beats
    // ========================================================================

    integer pending = 0;
    integer beat    = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending = 0;
            beat    = 0;
            m_axi_arready <= 0;
            m_axi_rvalid  <= 0;
            m_axi_rlast   <= 0;
        end else begin
            if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
                pending = pending + 1;
            end
            if (m_axi_rvalid && m_axi_rready === 1'b1) begin
                if (beat == 2) begin
                    beat    = 0;
                    pending = pending - 1;
                end else begin
                    beat = beat + 1;
                end
            end
            m_axi_arready <= 1;
            if (!(m_axi_rvalid && m_axi_rready !== 1'b1)) begin
                m_axi_rvalid <= pending > 0;
                m_axi_rlast  <= beat == 2;
                m_axi_rdata  <= {16{32'h1357_9bdf ^ pending}};
            end
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic lite_write(input [11:0] address, input [31:0] data);
        integer waited;
        @(negedge clk);
        s_axil_awvalid = 1;
        s_axil_awaddr  = address;
        s_axil_wvalid  = 1;
        s_axil_wdata   = data;
        waited = 0;
        @(posedge lite_clk);
        while (s_axil_awready !== 1'b1 && waited < 100) begin
            @(posedge lite_clk);
            waited = waited + 1;
        end
        @(negedge clk);
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        repeat (4) @(posedge lite_clk);
    endtask

    task automatic lite_read(input [11:0] address);
        integer waited;
        @(negedge clk);
        s_axil_arvalid = 1;
        s_axil_araddr  = address;
        waited = 0;
        @(posedge lite_clk);
        while (s_axil_arready !== 1'b1 && waited < 100) begin
            @(posedge lite_clk);
            waited = waited + 1;
        end
        @(negedge clk);
        s_axil_arvalid = 0;
        repeat (4) @(posedge lite_clk);
    endtask

    task automatic descriptor(input [14:0] beam, input [10:0] handle);
        integer waited;
        @(negedge clk);
        desc_valid = 1;
        desc_data  = {handle, 38'd0, beam};
        waited = 0;
        @(posedge clk);
        while (desc_ready !== 1'b1 && waited < 200) begin
            @(posedge clk);
            waited = waited + 1;
        end
        @(negedge clk);
        desc_valid = 0;
    endtask

    task automatic request(input [14:0] beam, input [10:0] handle);
        @(negedge clk);
        req_valid = 1;
        req_data  = {6'd0, handle, beam};
        @(negedge clk);
        req_valid = 0;
    endtask

    initial begin
        skip_reset  = $test$plusargs("skip_reset");
        core_judged = 4;
        lite_judged = 5;
        if (skip_reset) begin
            rst_n      = 1;
            lite_rst_n = 1;
        end else begin
            repeat (12) @(posedge clk);
            @(negedge clk);
            rst_n      = 1;
            lite_rst_n = 1;
        end
        repeat (40) @(posedge clk);

        // Configure and run a little traffic
        lite_write(12'h008, 32'h0010_0000);
        lite_write(12'h00c, 32'h0000_0000);
        lite_write(12'h000, 32'h0000_0001);
        lite_read(12'h004);
        descriptor(15'd5, 11'd1);
        descriptor(15'd37, 11'd2);
        descriptor(15'd5, 11'd3);
        repeat (60) @(posedge clk);
        request(15'd5, 11'd1);
        request(15'd37, 11'd2);
        request(15'd9, 11'd4);
        repeat (20) @(posedge clk);

        // Each reset alone, in traffic
        descriptor(15'd70, 11'd5);
        @(negedge clk);
        lite_rst_n = 0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        lite_rst_n = 1;
        lite_read(12'h010);
        request(15'd5, 11'd3);
        @(negedge clk);
        rst_n = 0;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        repeat (50) @(posedge clk);
        lite_read(12'h004);
        repeat (20) @(posedge clk);

        for (output_index = 0; output_index < 16; output_index = output_index + 1) begin
            if (count_unknown[output_index] > 0) begin
                $display("%0s unknown at %0d edges, from edge %0d to %0d", names[output_index],
                         count_unknown[output_index], first_unknown[output_index], last_unknown[output_index]);
            end
        end
        $display("%0d edges judged, %0d outputs not 0 in reset", edge_count, wrong);
        if (unknown == 0 && wrong == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
