// ============================================================================
// bwc_csr.sv
// AXI4-Lite slave, configuration and counters
// ============================================================================

module bwc_csr #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_ahead,
    input  logic        lite_clk,
    input  logic        lite_rst,

    // AXI4-Lite slave, address bits 1:0 ignored
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axil_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,

    // Configuration
    output logic        active,
    output logic [31:0] base,

    // Status
    input  logic        tag_clear_done,
    input  logic        desc_ready,

    // Events
    input  logic        hit_event,
    input  logic        miss_event,
    input  logic        late_event,
    input  logic        error_event,
    input  logic        probe_protocol_event,
    input  logic        deliver_protocol_event
);

    // Register words
    localparam logic [9:0] WORD_CTRL       = 10'h000;
    localparam logic [9:0] WORD_STATUS     = 10'h001;
    localparam logic [9:0] WORD_BASE_LO    = 10'h002;
    localparam logic [9:0] WORD_BASE_HI    = 10'h003;
    localparam logic [9:0] WORD_HIT        = 10'h004;
    localparam logic [9:0] WORD_MISS       = 10'h005;
    localparam logic [9:0] WORD_LATE       = 10'h006;
    localparam logic [9:0] WORD_ERROR      = 10'h007;
    localparam logic [9:0] WORD_PROTOCOL   = 10'h008;
    localparam logic [9:0] WORD_CAPABILITY = 10'h009;

    localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

    logic        enable;
    logic [31:0] hit_count;
    logic [31:0] miss_count;
    logic [31:0] late_count;
    logic [31:0] error_count;
    logic [31:0] protocol_count;
    logic [31:0] protocol_step;
    logic        hit_counted;
    logic        miss_counted;
    logic        late_counted;
    logic        error_counted;
    logic [1:0]  protocol_counted;

    logic        write_ready;
    logic        write_strobe;
    logic [9:0]  write_word;
    logic [31:0] write_value;
    logic [3:0]  write_bytes;
    logic        read_ready;
    logic [31:0] read_value;
    logic        read_mapped;
    logic        write_mapped;

    logic        strobe_seen;
    logic        apply;

    // ------------------------------------------------------------------------
    // Slave on lite_clk
    // ------------------------------------------------------------------------

    assign s_axil_awready = write_ready;
    assign s_axil_wready  = write_ready;
    assign s_axil_arready = read_ready;

    assign write_mapped = s_axil_awaddr[11:2] <= WORD_CAPABILITY;
    assign read_mapped  = s_axil_araddr[11:2] <= WORD_CAPABILITY;

    // Ready rises one lite_clk cycle after both address and data are valid and
    // lasts one cycle. It stays low while either domain is in reset, and also
    // when the core reset is one core cycle from acting, so that no access is
    // accepted after the core edge at which the core reset first acts.
    always_ff @(posedge lite_clk) begin
        if (lite_rst) begin
            write_ready   <= 1'b0;
            write_strobe  <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_bresp  <= RESPONSE_OKAY;
        end else begin
            write_strobe <= 1'b0;
            if (write_ready) begin
                write_ready <= 1'b0;
                if (s_axil_awvalid && s_axil_wvalid) begin
                    write_strobe  <= 1'b1;
                    s_axil_bvalid <= 1'b1;
                    s_axil_bresp  <= write_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
                end
            end else if (s_axil_bvalid) begin
                if (s_axil_bready) begin
                    s_axil_bvalid <= 1'b0;
                end
            end else if (s_axil_awvalid && s_axil_wvalid && !rst && !rst_ahead) begin
                write_ready <= 1'b1;
            end
        end
    end

    always_ff @(posedge lite_clk) begin
        if (write_ready && s_axil_awvalid && s_axil_wvalid) begin
            write_word  <= s_axil_awaddr[11:2];
            write_value <= s_axil_wdata;
            write_bytes <= s_axil_wstrb;
        end
    end

    // A read returns the core registers as they stand at the accepting edge.
    always_ff @(posedge lite_clk) begin
        if (lite_rst) begin
            read_ready    <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_rdata  <= '0;
            s_axil_rresp  <= RESPONSE_OKAY;
        end else if (read_ready) begin
            read_ready <= 1'b0;
            if (s_axil_arvalid) begin
                s_axil_rvalid <= 1'b1;
                s_axil_rdata  <= read_value;
                s_axil_rresp  <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
            end
        end else if (s_axil_rvalid) begin
            if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end else if (s_axil_arvalid && !rst && !rst_ahead) begin
            read_ready <= 1'b1;
        end
    end

    always_comb begin
        case (s_axil_araddr[11:2])
            WORD_CTRL:       read_value = {31'd0, enable};
            WORD_STATUS:     read_value = {29'd0, desc_ready, enable, tag_clear_done};
            WORD_BASE_LO:    read_value = {base[23:0], 8'd0};
            WORD_BASE_HI:    read_value = {24'd0, base[31:24]};
            WORD_HIT:        read_value = hit_count;
            WORD_MISS:       read_value = miss_count;
            WORD_LATE:       read_value = late_count;
            WORD_ERROR:      read_value = error_count;
            WORD_PROTOCOL:   read_value = protocol_count;
            WORD_CAPABILITY: read_value = {8'd0, 8'd32, 8'd4, 8'(LANES)};
            default:         read_value = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Write transfer into the core
    // ------------------------------------------------------------------------

    // The strobe is high for one lite_clk cycle, which is two core cycles, so
    // the core applies it on its rising edge only. The edge detector has no
    // reset: a lite reset clears the strobe, and a core reset blocks the apply.
    always_ff @(posedge clk) begin
        strobe_seen <= write_strobe;
    end

    assign apply = write_strobe && !strobe_seen && !rst;

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            base   <= '0;
        end else if (apply) begin
            case (write_word)
                WORD_CTRL: begin
                    if (write_bytes[0] && write_value[0]) begin
                        enable <= 1'b1;
                    end
                end
                WORD_BASE_LO: begin
                    for (int index = 1; index < 4; index++) begin
                        if (write_bytes[index]) begin
                            base[8 * index - 8 +: 8] <= write_value[8 * index +: 8];
                        end
                    end
                end
                WORD_BASE_HI: begin
                    if (write_bytes[0]) begin
                        base[31:24] <= write_value[7:0];
                    end
                end
                default: ;
            endcase
        end
    end

    assign active = enable && tag_clear_done;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Every event is registered before its counter, because the probe and
    // delivery decisions that raise them end late in their cycle. A counter
    // therefore counts one edge after the decision.
    always_ff @(posedge clk) begin
        if (rst) begin
            hit_counted      <= 1'b0;
            miss_counted     <= 1'b0;
            late_counted     <= 1'b0;
            error_counted    <= 1'b0;
            protocol_counted <= 2'b00;
        end else begin
            hit_counted      <= hit_event;
            miss_counted     <= miss_event;
            late_counted     <= late_event;
            error_counted    <= error_event;
            protocol_counted <= {probe_protocol_event, deliver_protocol_event};
        end
    end

    assign protocol_step = &protocol_counted ? protocol_count + 32'd2 : protocol_count + 32'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            hit_count      <= '0;
            miss_count     <= '0;
            late_count     <= '0;
            error_count    <= '0;
            protocol_count <= '0;
        end else begin
            if (hit_counted) begin
                hit_count <= hit_count + 32'd1;
            end
            if (miss_counted) begin
                miss_count <= miss_count + 32'd1;
            end
            if (late_counted) begin
                late_count <= late_count + 32'd1;
            end
            if (error_counted) begin
                error_count <= error_count + 32'd1;
            end
            if (|protocol_counted) begin
                protocol_count <= protocol_step;
            end
        end
    end

endmodule
