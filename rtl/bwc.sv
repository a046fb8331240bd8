// ============================================================================
// bwc.sv
// Beam-weight cache top level
// ============================================================================

module bwc #(
    parameter int LANES = 16
) (
    // Clocks and resets
    input  logic          clk,
    input  logic          rst_n,
    input  logic          lite_clk,
    input  logic          lite_rst_n,

    // Descriptor link
    input  logic          desc_valid,
    output logic          desc_ready,
    input  logic [63:0]   desc_data,

    // Delivery request
    input  logic          req_valid,
    input  logic [31:0]   req_data,

    // Weight output
    output logic          wgt_valid,
    output logic          wgt_last,
    output logic          wgt_late,
    output logic [10:0]   wgt_handle,
    output logic [1023:0] wgt_data,

    // AXI4 read master
    output logic          m_axi_arvalid,
    input  logic          m_axi_arready,
    output logic [39:0]   m_axi_araddr,
    output logic [7:0]    m_axi_arlen,
    output logic [2:0]    m_axi_arsize,
    output logic [1:0]    m_axi_arburst,
    input  logic          m_axi_rvalid,
    output logic          m_axi_rready,
    input  logic [511:0]  m_axi_rdata,
    input  logic [1:0]    m_axi_rresp,
    input  logic          m_axi_rlast,

    // AXI4-Lite slave
    input  logic          s_axil_awvalid,
    output logic          s_axil_awready,
    input  logic [11:0]   s_axil_awaddr,
    input  logic          s_axil_wvalid,
    output logic          s_axil_wready,
    input  logic [31:0]   s_axil_wdata,
    input  logic [3:0]    s_axil_wstrb,
    output logic          s_axil_bvalid,
    input  logic          s_axil_bready,
    output logic [1:0]    s_axil_bresp,
    input  logic          s_axil_arvalid,
    output logic          s_axil_arready,
    input  logic [11:0]   s_axil_araddr,
    output logic          s_axil_rvalid,
    input  logic          s_axil_rready,
    output logic [31:0]   s_axil_rdata,
    output logic [1:0]    s_axil_rresp,

    // Scan
    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst;
    logic rst_ahead;
    logic lite_rst;

    // The core reset leaves its synchronizer one cycle ahead of the register
    // that resets the core. The AXI4-Lite slave reads it there, so that it
    // raises no ready at a lite_clk edge after which the core reset acts
    // before the next one.
    bwc_reset_sync u_core_reset (
        .clk           (clk),
        .reset_n_async (rst_n),
        .reset         (rst_ahead)
    );

    always_ff @(posedge clk) begin
        rst <= rst_ahead;
    end

    bwc_reset_sync u_lite_reset (
        .clk           (lite_clk),
        .reset_n_async (lite_rst_n),
        .reset         (lite_rst)
    );

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    // Configuration and events
    logic        active;
    logic [31:0] base;
    logic        hit_event;
    logic        late_event;
    logic        miss_event;
    logic        probe_protocol_event;
    logic        deliver_protocol_event;

    // Window and probe
    logic        head_valid;
    logic [14:0] head_beam;
    logic [10:0] head_handle;
    logic        head_take;
    logic        retry;
    logic        retry_valid;
    logic [14:0] retry_beam;
    logic [10:0] retry_handle;
    logic        retire;

    // Section table
    logic [10:0] probe_read_handle;
    logic [31:0] probe_read_high;
    logic [63:0] probe_read_low;
    logic [1:0]  probe_read_state;
    logic        probe_write_valid;
    logic [10:0] probe_write_handle;
    logic [1:0]  probe_write_state;
    logic [10:0] deliver_read_handle;
    logic [31:0] deliver_read_high;
    logic [63:0] deliver_read_low;
    logic [1:0]  deliver_read_state;
    logic        deliver_write_valid;
    logic [10:0] deliver_write_handle;
    logic [1:0]  deliver_write_state;

    // Line table
    logic [4:0]  probe_set;
    logic [31:0] probe_select;
    logic [7:0]  probe_state;
    logic [3:0]  probe_pinned;
    logic [5:0]  probe_order;
    logic        touch_valid;
    logic [6:0]  touch_line;
    logic        touch_alloc;
    logic [4:0]  deliver_set;
    logic [7:0]  deliver_state;
    logic [3:0]  deliver_entry;
    logic        unpin_valid;
    logic [6:0]  unpin_line;

    // Probe acting this cycle
    logic        act_valid;
    logic [10:0] act_handle;
    logic [4:0]  act_set;
    logic        act_pin;
    logic        act_replace;
    logic [6:0]  act_line;

    // Tag copies
    logic        probe_tag_read_enable;
    logic [4:0]  probe_tag_read_address;
    logic [45:0] probe_tag_read_data;
    logic        deliver_tag_read_enable;
    logic [4:0]  deliver_tag_read_address;
    logic [45:0] deliver_tag_read_data;
    logic        tag_write_enable;
    logic [4:0]  tag_write_address;
    logic [45:0] tag_write_data;
    logic [45:0] tag_write_mask;
    logic        last_write_valid;
    logic [4:0]  last_write_set;
    logic [3:0]  last_write_ways;
    logic [10:0] last_write_entry;
    logic        tag_clear_done;

    // Fill queue
    logic        fill_push;
    logic [14:0] fill_beam;
    logic [6:0]  fill_line;
    logic        fill_full;
    logic [6:0]  response_line;
    logic        burst_done;

    // Fill reports
    logic        buffered_valid;
    logic [6:0]  buffered_line;
    logic        buffered_entry;
    logic        error_valid;
    logic [6:0]  error_line;
    logic        written_valid;
    logic [6:0]  written_line;

    // Fill buffer and data macros
    logic [7:0]    buffer_write;
    logic          buffer_entry;
    logic          buffer_row;
    logic [1023:0] buffer_data;
    logic          ram_write_request;
    logic [7:0]    ram_write_row;
    logic          ram_write_entry;
    logic          ram_read;
    logic [7:0]    ram_read_row;
    logic [1:0]    bypass_busy;

    // Slices and output stage
    logic          select_valid;
    logic          select_ram;
    logic          select_bypass;
    logic          select_entry;
    logic          select_row;
    logic [1023:0] slice_data;
    logic          beat_valid;
    logic          beat_last;
    logic          beat_late;
    logic [10:0]   beat_handle;

    // ------------------------------------------------------------------------
    // Configuration and counters
    // ------------------------------------------------------------------------

    bwc_csr #(
        .LANES (LANES)
    ) u_csr (
        .clk                    (clk),
        .rst                    (rst),
        .rst_ahead              (rst_ahead),
        .lite_clk               (lite_clk),
        .lite_rst               (lite_rst),
        .s_axil_awvalid         (s_axil_awvalid),
        .s_axil_awready         (s_axil_awready),
        .s_axil_awaddr          (s_axil_awaddr),
        .s_axil_wvalid          (s_axil_wvalid),
        .s_axil_wready          (s_axil_wready),
        .s_axil_wdata           (s_axil_wdata),
        .s_axil_wstrb           (s_axil_wstrb),
        .s_axil_bvalid          (s_axil_bvalid),
        .s_axil_bready          (s_axil_bready),
        .s_axil_bresp           (s_axil_bresp),
        .s_axil_arvalid         (s_axil_arvalid),
        .s_axil_arready         (s_axil_arready),
        .s_axil_araddr          (s_axil_araddr),
        .s_axil_rvalid          (s_axil_rvalid),
        .s_axil_rready          (s_axil_rready),
        .s_axil_rdata           (s_axil_rdata),
        .s_axil_rresp           (s_axil_rresp),
        .active                 (active),
        .base                   (base),
        .tag_clear_done         (tag_clear_done),
        .desc_ready             (desc_ready),
        .hit_event              (hit_event),
        .miss_event             (miss_event),
        .late_event             (late_event),
        .error_event            (error_valid),
        .probe_protocol_event   (probe_protocol_event),
        .deliver_protocol_event (deliver_protocol_event)
    );

    // ------------------------------------------------------------------------
    // Lookahead window and probe
    // ------------------------------------------------------------------------

    bwc_window u_window (
        .clk          (clk),
        .rst          (rst),
        .active       (active),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_data    (desc_data),
        .head_valid   (head_valid),
        .head_beam    (head_beam),
        .head_handle  (head_handle),
        .head_high    (probe_read_high),
        .head_low     (probe_read_low),
        .head_take    (head_take),
        .retry        (retry),
        .retry_valid  (retry_valid),
        .retry_beam   (retry_beam),
        .retry_handle (retry_handle),
        .retire       (retire)
    );

    bwc_probe u_probe (
        .clk                  (clk),
        .rst                  (rst),
        .head_valid           (head_valid),
        .head_beam            (head_beam),
        .head_handle          (head_handle),
        .head_take            (head_take),
        .retry                (retry),
        .retry_valid          (retry_valid),
        .retry_beam           (retry_beam),
        .retry_handle         (retry_handle),
        .retire               (retire),
        .section_read_handle  (probe_read_handle),
        .section_read_state   (probe_read_state),
        .section_write_valid  (probe_write_valid),
        .section_write_handle (probe_write_handle),
        .section_write_state  (probe_write_state),
        .deliver_write_valid  (deliver_write_valid),
        .deliver_write_handle (deliver_write_handle),
        .deliver_write_state  (deliver_write_state),
        .lines_set            (probe_set),
        .lines_select         (probe_select),
        .lines_state          (probe_state),
        .lines_pinned         (probe_pinned),
        .lines_order          (probe_order),
        .touch_valid          (touch_valid),
        .touch_line           (touch_line),
        .touch_alloc          (touch_alloc),
        .tag_read_enable      (probe_tag_read_enable),
        .tag_read_address     (probe_tag_read_address),
        .tag_read_data        (probe_tag_read_data),
        .tag_write_enable     (tag_write_enable),
        .tag_write_address    (tag_write_address),
        .tag_write_data       (tag_write_data),
        .tag_write_mask       (tag_write_mask),
        .last_write_valid     (last_write_valid),
        .last_write_set       (last_write_set),
        .last_write_ways      (last_write_ways),
        .last_write_entry     (last_write_entry),
        .tag_clear_done       (tag_clear_done),
        .fill_push            (fill_push),
        .fill_beam            (fill_beam),
        .fill_line            (fill_line),
        .fill_full            (fill_full),
        .act_valid            (act_valid),
        .act_handle           (act_handle),
        .act_set              (act_set),
        .act_pin              (act_pin),
        .act_replace          (act_replace),
        .act_line             (act_line),
        .miss_event           (miss_event),
        .protocol_event       (probe_protocol_event)
    );

    // ------------------------------------------------------------------------
    // Tag copies, written together
    // ------------------------------------------------------------------------

    bwc_tag_ram u_tag_probe (
        .clk           (clk),
        .read_enable   (probe_tag_read_enable),
        .read_address  (probe_tag_read_address),
        .read_data     (probe_tag_read_data),
        .write_enable  (tag_write_enable),
        .write_address (tag_write_address),
        .write_data    (tag_write_data),
        .write_mask    (tag_write_mask)
    );

    bwc_tag_ram u_tag_deliver (
        .clk           (clk),
        .read_enable   (deliver_tag_read_enable),
        .read_address  (deliver_tag_read_address),
        .read_data     (deliver_tag_read_data),
        .write_enable  (tag_write_enable),
        .write_address (tag_write_address),
        .write_data    (tag_write_data),
        .write_mask    (tag_write_mask)
    );

    // ------------------------------------------------------------------------
    // Section and line tables
    // ------------------------------------------------------------------------

    bwc_sections u_sections (
        .clk                  (clk),
        .rst                  (rst),
        .probe_write_valid    (probe_write_valid),
        .probe_write_handle   (probe_write_handle),
        .probe_write_state    (probe_write_state),
        .deliver_write_valid  (deliver_write_valid),
        .deliver_write_handle (deliver_write_handle),
        .deliver_write_state  (deliver_write_state),
        .probe_read_handle    (probe_read_handle),
        .probe_read_high      (probe_read_high),
        .probe_read_low       (probe_read_low),
        .probe_read_state     (probe_read_state),
        .deliver_read_handle  (deliver_read_handle),
        .deliver_read_high    (deliver_read_high),
        .deliver_read_low     (deliver_read_low),
        .deliver_read_state   (deliver_read_state)
    );

    bwc_lines u_lines (
        .clk            (clk),
        .rst            (rst),
        .touch_valid    (touch_valid),
        .touch_line     (touch_line),
        .touch_alloc    (touch_alloc),
        .unpin_valid    (unpin_valid),
        .unpin_line     (unpin_line),
        .buffered_valid (buffered_valid),
        .buffered_line  (buffered_line),
        .buffered_entry (buffered_entry),
        .error_valid    (error_valid),
        .error_line     (error_line),
        .written_valid  (written_valid),
        .written_line   (written_line),
        .probe_set      (probe_set),
        .probe_select   (probe_select),
        .probe_state    (probe_state),
        .probe_pinned   (probe_pinned),
        .probe_order    (probe_order),
        .deliver_set    (deliver_set),
        .deliver_state  (deliver_state),
        .deliver_entry  (deliver_entry)
    );

    // ------------------------------------------------------------------------
    // Fetch and fill
    // ------------------------------------------------------------------------

    bwc_fetch u_fetch (
        .clk           (clk),
        .rst           (rst),
        .push_valid    (fill_push),
        .push_beam     (fill_beam),
        .push_line     (fill_line),
        .queue_full    (fill_full),
        .base          (base),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .response_line (response_line),
        .burst_done    (burst_done)
    );

    bwc_fill #(
        .LANES (LANES)
    ) u_fill (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .m_axi_rvalid      (m_axi_rvalid),
        .m_axi_rready      (m_axi_rready),
        .m_axi_rdata       (m_axi_rdata),
        .m_axi_rresp       (m_axi_rresp),
        .m_axi_rlast       (m_axi_rlast),
        .response_line     (response_line),
        .burst_done        (burst_done),
        .buffered_valid    (buffered_valid),
        .buffered_line     (buffered_line),
        .buffered_entry    (buffered_entry),
        .error_valid       (error_valid),
        .error_line        (error_line),
        .written_valid     (written_valid),
        .written_line      (written_line),
        .buffer_write      (buffer_write),
        .buffer_entry      (buffer_entry),
        .buffer_row        (buffer_row),
        .buffer_data       (buffer_data),
        .ram_write_request (ram_write_request),
        .ram_write_row     (ram_write_row),
        .ram_write_entry   (ram_write_entry),
        .ram_read          (ram_read),
        .bypass_busy       (bypass_busy)
    );

    // ------------------------------------------------------------------------
    // Delivery
    // ------------------------------------------------------------------------

    bwc_deliver u_deliver (
        .clk                  (clk),
        .rst                  (rst),
        .active               (active),
        .req_valid            (req_valid),
        .req_data             (req_data),
        .section_read_handle  (deliver_read_handle),
        .section_read_high    (deliver_read_high),
        .section_read_low     (deliver_read_low),
        .section_read_state   (deliver_read_state),
        .section_write_valid  (deliver_write_valid),
        .section_write_handle (deliver_write_handle),
        .section_write_state  (deliver_write_state),
        .probe_write_valid    (probe_write_valid),
        .probe_write_handle   (probe_write_handle),
        .probe_write_state    (probe_write_state),
        .probe_act_valid      (act_valid),
        .probe_act_handle     (act_handle),
        .probe_act_set        (act_set),
        .probe_act_pin        (act_pin),
        .probe_act_replace    (act_replace),
        .probe_act_line       (act_line),
        .tag_read_enable      (deliver_tag_read_enable),
        .tag_read_address     (deliver_tag_read_address),
        .tag_read_data        (deliver_tag_read_data),
        .last_write_valid     (last_write_valid),
        .last_write_set       (last_write_set),
        .last_write_ways      (last_write_ways),
        .last_write_entry     (last_write_entry),
        .lines_set            (deliver_set),
        .lines_state          (deliver_state),
        .lines_entry          (deliver_entry),
        .unpin_valid          (unpin_valid),
        .unpin_line           (unpin_line),
        .ram_read             (ram_read),
        .ram_read_row         (ram_read_row),
        .select_valid         (select_valid),
        .select_ram           (select_ram),
        .select_bypass        (select_bypass),
        .select_entry         (select_entry),
        .select_row           (select_row),
        .bypass_busy          (bypass_busy),
        .beat_valid           (beat_valid),
        .beat_last            (beat_last),
        .beat_late            (beat_late),
        .beat_handle          (beat_handle),
        .hit_event            (hit_event),
        .late_event           (late_event),
        .protocol_event       (deliver_protocol_event)
    );

    // ------------------------------------------------------------------------
    // Data slices, slice m holds bits 128m+127:128m
    // ------------------------------------------------------------------------

    for (genvar m = 0; m < 8; m++) begin : g_slice
        bwc_slice u_slice (
            .clk               (clk),
            .rst               (rst),
            .scan_en           (scan_en),
            .buffer_write      (buffer_write[m]),
            .buffer_entry      (buffer_entry),
            .buffer_row        (buffer_row),
            .buffer_data       (buffer_data[128 * m +: 128]),
            .ram_read          (ram_read),
            .ram_read_row      (ram_read_row),
            .ram_write_request (ram_write_request),
            .ram_write_row     (ram_write_row),
            .ram_write_entry   (ram_write_entry),
            .select_valid      (select_valid),
            .select_ram        (select_ram),
            .select_bypass     (select_bypass),
            .select_entry      (select_entry),
            .select_row        (select_row),
            .slice_data        (slice_data[128 * m +: 128])
        );
    end

    // ------------------------------------------------------------------------
    // East output stage
    // ------------------------------------------------------------------------

    bwc_out u_out (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .slice_data  (slice_data),
        .beat_valid  (beat_valid),
        .beat_last   (beat_last),
        .beat_late   (beat_late),
        .beat_handle (beat_handle),
        .wgt_valid   (wgt_valid),
        .wgt_last    (wgt_last),
        .wgt_late    (wgt_late),
        .wgt_handle  (wgt_handle),
        .wgt_data    (wgt_data)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after synthesis, which rewires these ports.
    assign scan_out = '0;

endmodule
