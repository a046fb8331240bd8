// ============================================================================
// bwc_tb.sv
// Self-checking top-level testbench of the cache
// ============================================================================

module bwc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import bwc_ref_pkg::*;

    // ========================================================================
    // Register map and limits
    // ========================================================================

    localparam logic [11:0] CTRL           = 12'h000;
    localparam logic [11:0] STATUS         = 12'h004;
    localparam logic [11:0] BASE_LO        = 12'h008;
    localparam logic [11:0] BASE_HI        = 12'h00c;
    localparam logic [11:0] HIT_COUNT      = 12'h010;
    localparam logic [11:0] MISS_COUNT     = 12'h014;
    localparam logic [11:0] LATE_COUNT     = 12'h018;
    localparam logic [11:0] ERROR_COUNT    = 12'h01c;
    localparam logic [11:0] PROTOCOL_COUNT = 12'h020;
    localparam logic [11:0] CAPABILITY     = 12'h024;

    localparam logic [1:0]  OKAY           = 2'd0;
    localparam logic [1:0]  SLVERR         = 2'd2;
    localparam logic [1:0]  DECERR         = 2'd3;

    localparam int          RESET_EDGES    = 12;
    localparam int          QUIET          = 48;
    localparam int          SETTLE_LIMIT   = 4000;
    localparam longint      WATCHDOG       = 40000;
    localparam int          PINNED_GROUP   = 4;
    localparam int          STREAM_DEPTH   = 72;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real    period_ns        = 1.05;
    logic   clk              = 0;
    logic   lite_clk         = 0;
    logic   rst_n            = 0;
    logic   lite_rst_n       = 0;

    // Edge numbers are counted before each rising edge, so a process woken
    // by an edge reads that edge's own number.
    longint edge_count       = 0;
    longint lite_edge_count  = 0;

    // ========================================================================
    // Ports of the cache
    // ========================================================================

    logic          desc_valid     = 0;
    logic          desc_ready;
    logic [63:0]   desc_data      = '0;
    logic          req_valid      = 0;
    logic [31:0]   req_data       = '0;
    logic          wgt_valid;
    logic          wgt_last;
    logic          wgt_late;
    logic [10:0]   wgt_handle;
    logic [1023:0] wgt_data;
    logic          m_axi_arvalid;
    logic          m_axi_arready;
    logic [39:0]   m_axi_araddr;
    logic [7:0]    m_axi_arlen;
    logic [2:0]    m_axi_arsize;
    logic [1:0]    m_axi_arburst;
    logic          m_axi_rvalid;
    logic          m_axi_rready;
    logic [511:0]  m_axi_rdata;
    logic [1:0]    m_axi_rresp;
    logic          m_axi_rlast;
    logic          s_axil_awvalid;
    logic          s_axil_awready;
    logic [11:0]   s_axil_awaddr;
    logic          s_axil_wvalid;
    logic          s_axil_wready;
    logic [31:0]   s_axil_wdata;
    logic [3:0]    s_axil_wstrb;
    logic          s_axil_bvalid;
    logic          s_axil_bready;
    logic [1:0]    s_axil_bresp;
    logic          s_axil_arvalid;
    logic          s_axil_arready;
    logic [11:0]   s_axil_araddr;
    logic          s_axil_rvalid;
    logic          s_axil_rready;
    logic [31:0]   s_axil_rdata;
    logic [1:0]    s_axil_rresp;
    logic          scan_en        = 0;
    logic [15:0]   scan_in        = '0;
    logic [15:0]   scan_out;

    bwc dut (.*);

    bwc_tb_memory memory (.*);

    bwc_tb_lite lite (.*);

    // ========================================================================
    // Run state
    // ========================================================================

    typedef struct {
        logic [14:0] beam;
        int          handle;
    } section_t;

    typedef struct {
        longint      sampled;
        logic [14:0] beam;
        logic [10:0] handle;
        outcome_e    outcome;
        logic [39:0] address;
        bit          counted;
    } delivery_t;

    string        test_name        = "";
    int           errors           = 0;
    int           error_limit      = 30;
    bwc_ref_model model            = new();
    bwc_random    random           = new(64'h4277_4331);

    // Resets, by the first edge sampling low and the first sampling high
    longint       core_low         = 1;
    longint       core_high        = NEVER;
    longint       lite_low         = 1;
    longint       lite_high        = NEVER;
    longint       enable_edge      = NEVER;
    longint       first_ready      = NEVER;
    bit           judging          = 0;

    // Descriptor link
    logic [63:0]  descriptor_queue [$];
    bit           descriptor_skip  [$];
    longint       last_accept_edge = 0;
    bit           accepted_at      [longint];

    // Requests and deliveries
    longint       last_request     = -NEVER;
    delivery_t    expected         [$];
    delivery_t    current;
    bit           second_due       = 0;
    bit           have_previous    = 0;
    logic         previous_last;
    logic         previous_late;
    logic [10:0]  previous_handle;
    logic [1023:0] previous_data;
    longint       hit_latency      = -1;
    int           hit_total        = 0;
    longint       first_beats      [$];
    bit           late_seen        [longint];
    longint       counted_edges    [$];
    bit           counted_late     [$];

    // AXI4
    logic [14:0]  burst_beams      [$];
    bit           burst_error      = 0;
    int           outstanding      = 0;
    bit           ar_waiting       = 0;
    logic [39:0]  ar_address       = '0;
    logic [39:0]  ar_base          = '0;
    longint       ar_edges         [logic [14:0]];
    int           ar_count         [logic [14:0]];
    longint       burst_edges      [$];
    int           rready_low       = 0;

    logic [2047:0] expansions      [logic [39:0]];

    // ========================================================================
    // Reporting
    // ========================================================================

    function automatic void fail(input string text);
        errors++;
        if (errors <= error_limit) begin
            $display("ERROR %s edge %0d: %s", test_name, edge_count, text);
        end
    endfunction

    function automatic void check(input bit condition, input string text);
        if (!condition) begin
            fail(text);
        end
    endfunction

    function automatic logic [1023:0] beat_of(input logic [39:0] address, input int index);
        if (!expansions.exists(address)) begin
            expansions[address] = expand_record(memory.record_of(address));
        end
        return expansions[address][1024*index +: 1024];
    endfunction

    function automatic string first_difference(input logic [1023:0] seen, input logic [1023:0] wanted);
        for (int antenna = 0; antenna < 32; antenna++) begin
            if (seen[32*antenna +: 32] !== wanted[32*antenna +: 32]) begin
                return $sformatf("antenna %0d is %h, expected %h", antenna, seen[32*antenna +: 32],
                                 wanted[32*antenna +: 32]);
            end
        end
        return "no difference";
    endfunction

    // ========================================================================
    // Clock and reset generation
    // ========================================================================

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            if (!clk) begin
                edge_count++;
                if (!lite_clk) begin
                    lite_edge_count++;
                end
            end
            clk = ~clk;
            if (clk) begin
                lite_clk = ~lite_clk;
            end
        end
    end

    initial begin
        #(period_ns * real'(WATCHDOG));
        $display("ERROR %s: watchdog after %0d edges", test_name, edge_count);
        $display("BENCH FAIL");
        $finish;
    end

    // Reset windows. The core domain's registers are reset at edges low+3 to
    // high+2, so the edges from low+4 to high+3 sample its outputs in reset,
    // and high+3 is the first edge to sample its ports again. The lite domain
    // is one of its own edges earlier at both ends.
    function automatic bit core_resetting(input longint edge_number);
        return edge_number > core_low + CORE_RESET_DELAY && edge_number <= core_high + CORE_RESET_DELAY;
    endfunction

    function automatic bit core_active(input longint edge_number);
        return edge_number < core_low + CORE_RESET_DELAY || edge_number >= core_high + CORE_RESET_DELAY;
    endfunction

    function automatic bit lite_resetting(input longint lite_number);
        return lite_number > lite_low + LITE_RESET_DELAY && lite_number <= lite_high + LITE_RESET_DELAY;
    endfunction

    // Last edge of the tag clear, after which TAG_CLEAR_DONE reads 1
    function automatic longint clear_end();
        return core_high + CORE_RESET_DELAY + TAG_CLEAR - 1;
    endfunction

    // First lite_clk edge at or after a clk edge
    longint lite_core_edge = 0;

    always @(posedge lite_clk) begin
        lite_core_edge = edge_count;
    end

    function automatic longint next_lite_edge(input longint edge_number);
        return edge_number + ((edge_number - lite_core_edge) & 1);
    endfunction

    // An AXI4-Lite access presented during a core reset: its ready rises at
    // the first lite_clk edge from high+3 on, and the next one accepts it
    function automatic longint first_access_edge();
        return next_lite_edge(core_high + CORE_RESET_DELAY) + 2;
    endfunction

    task automatic wait_edge(input longint edge_number);
        while (edge_count < edge_number) begin
            @(posedge clk);
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n && core_high != NEVER && core_low < core_high) begin
            core_low  = edge_count;
            core_high = NEVER;
            reset_seen(edge_count);
        end
        if (rst_n && core_high == NEVER) begin
            core_high = edge_count;
        end
        if (!judging && core_high != NEVER && lite_high != NEVER && edge_count >= core_high + CORE_RESET_DELAY &&
            lite_edge_count >= lite_high + LITE_RESET_DELAY) begin
            judging = 1;
        end
    end

    always @(posedge lite_clk) begin
        if (!lite_rst_n && lite_high != NEVER && lite_low < lite_high) begin
            lite_low  = lite_edge_count;
            lite_high = NEVER;
        end
        if (lite_rst_n && lite_high == NEVER) begin
            lite_high = lite_edge_count;
        end
    end

    // A core reset drops every delivery whose beats fall after its registers
    // are reset, the bursts in flight and the descriptors not yet accepted.
    function automatic void reset_seen(input longint edge_number);
        foreach (expected[index]) begin
            expected[index].counted = 0;
        end
        current.counted = 0;
        counted_edges.delete();
        counted_late.delete();
        burst_beams.delete();
        outstanding = 0;
        ar_waiting  = 0;
        burst_error = 0;
        descriptor_queue.delete();
        descriptor_skip.delete();
        enable_edge = NEVER;
        first_ready = NEVER;
    endfunction

    // ========================================================================
    // Descriptor link
    // ========================================================================

    bit accepted_now = 0;

    // Data change at the falling edge, so a descriptor queued on a rising
    // edge is on the link for the next one.
    always @(negedge clk) begin
        if (!desc_valid || accepted_now) begin
            if (descriptor_queue.size() > 0) begin
                desc_valid = 1;
                desc_data  = descriptor_queue[0];
            end else begin
                desc_valid = 0;
            end
        end
        accepted_now = 0;
    end

    always @(posedge clk) begin
        take_request(edge_count);
        if (desc_valid && desc_ready && judging && rst_n && core_active(edge_count)) begin
            check(edge_count > enable_edge && edge_count > clear_end() + 1,
                  "descriptor accepted before the tag clear and ENABLE");
            if (descriptor_queue.size() == 0 || descriptor_queue[0] != desc_data) begin
                fail("descriptor link out of step");
            end else begin
                if (!descriptor_skip[0]) begin
                    model.now = edge_count;
                    model.accept(desc_data);
                end
                void'(descriptor_queue.pop_front());
                void'(descriptor_skip.pop_front());
            end
            last_accept_edge = edge_count;
            accepted_at[edge_count] = 1;
            accepted_now = 1;
        end
        if (!rst_n) begin
            descriptor_queue.delete();
            descriptor_skip.delete();
            accepted_now = 1;
        end
    end

    function automatic void send_descriptor(input logic [14:0] beam, input int handle);
        descriptor_queue.push_back(descriptor(beam, 11'(handle), random.next()));
        descriptor_skip.push_back(0);
    endfunction

    function automatic section_t open_section(input logic [14:0] beam);
        section_t section;
        section.beam   = beam;
        section.handle = model.take_handle();
        send_descriptor(beam, section.handle);
        return section;
    endfunction

    task automatic wait_descriptors();
        int waited;
        waited = 0;
        while ((descriptor_queue.size() > 0 || desc_valid) && waited < SETTLE_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        check(waited < SETTLE_LIMIT, "descriptors not accepted");
    endtask

    // ========================================================================
    // Requests
    // ========================================================================

    function automatic void expect_delivery(input longint edge_number, input logic [14:0] beam,
                                            input int handle, input outcome_e outcome);
        delivery_t delivery;
        if (outcome == OUTCOME_NONE) begin
            return;
        end
        delivery.sampled    = edge_number;
        delivery.beam    = beam;
        delivery.handle  = 11'(handle);
        delivery.outcome = outcome;
        delivery.address = model.address_of(beam);
        delivery.counted = 1;
        expected.push_back(delivery);
    endfunction

    // Requests and resets change at the falling edge, because a simulator
    // may let a value written on a rising edge reach the design on that edge.
    typedef struct {
        longint      sampled;
        logic [14:0] beam;
        int          handle;
        outcome_e    outcome;
        bit          modelled;
        bit          consecutive;
        bit          other;
    } request_t;

    request_t requests [$];

    typedef struct {
        logic [63:0] word;
        bit          skip;
        longint      accepted;
    } timed_descriptor_t;

    always @(negedge clk) begin
        req_valid = requests.size() > 0 && requests[0].sampled == edge_count + 1;
        if (req_valid) begin
            req_data = request(requests[0].beam, 11'(requests[0].handle));
        end
    end

    // The model takes a request at the edge that samples it, before the
    // descriptors of that edge, whose probes act later than its compare
    function automatic void take_request(input longint edge_number);
        request_t taken;
        if (requests.size() == 0 || requests[0].sampled != edge_number) begin
            return;
        end
        taken = requests.pop_front();
        if (taken.modelled) begin
            model.now     = edge_number;
            if (taken.other) begin
                taken.outcome = model.deliver_other(taken.beam, taken.handle);
            end else begin
                taken.outcome = model.deliver(taken.beam, taken.handle, taken.consecutive);
            end
        end
        expect_delivery(edge_number, taken.beam, taken.handle, taken.outcome);
    endfunction

    // Put a request on the link for the next edge, with a known outcome or
    // one from the model
    function automatic void schedule_request(input logic [14:0] beam, input int handle, input outcome_e outcome,
                                             input bit modelled = 0, input bit other = 0);
        request_t planned;
        planned.sampled     = edge_count + 1;
        planned.beam        = beam;
        planned.handle      = handle;
        planned.outcome     = outcome;
        planned.modelled    = modelled;
        planned.consecutive = last_request == edge_count;
        planned.other       = other;
        requests.push_back(planned);
        last_request = edge_count + 1;
    endfunction

    // A request that the core samples in reset, answered by nothing
    function automatic void ignored_request(input logic [14:0] beam, input int handle);
        request_t planned;
        planned.sampled     = edge_count + 1;
        planned.beam        = beam;
        planned.handle      = handle;
        planned.outcome     = OUTCOME_NONE;
        planned.modelled    = 0;
        planned.consecutive = 0;
        planned.other       = 0;
        check(!core_active(edge_count + 1), "request planned in reset falls outside it");
        requests.push_back(planned);
    endfunction

    task automatic present(input logic [14:0] beam, input int handle, input outcome_e outcome);
        schedule_request(beam, handle, outcome);
        @(posedge clk);
    endtask

    task automatic drive_core_reset(input bit asserted);
        @(negedge clk);
        rst_n = !asserted;
        @(posedge clk);
    endtask

    task automatic drive_lite_reset(input bit asserted);
        @(negedge clk);
        while (!lite_clk) begin
            @(negedge clk);
        end
        lite_rst_n = !asserted;
        @(posedge lite_clk);
    endtask

    task automatic request_now(input logic [14:0] beam, input int handle);
        schedule_request(beam, handle, OUTCOME_NONE, 1);
        @(posedge clk);
    endtask

    // One request every second edge at most
    task automatic send_request(input logic [14:0] beam, input int handle);
        request_now(beam, handle);
        @(posedge clk);
    endtask

    task automatic deliver(input section_t section);
        send_request(section.beam, section.handle);
    endtask

    task automatic wait_deliveries();
        int waited;
        waited = 0;
        while ((requests.size() > 0 || expected.size() > 0 || second_due) && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        check(waited < 200, "deliveries still expected");
    endtask

    // ========================================================================
    // Weight output
    // ========================================================================

    function automatic void check_beat(input delivery_t delivery, input int index, input bit late);
        logic [1023:0] wanted;
        wanted = late ? '0 : beat_of(delivery.address, index);
        check(wgt_last == 1'(index), $sformatf("wgt_last %0d on beat %0d of handle %0d", wgt_last, index,
                                               delivery.handle));
        check(wgt_handle == delivery.handle, $sformatf("wgt_handle %0d, expected %0d", wgt_handle,
                                                       delivery.handle));
        check(wgt_late == late, $sformatf("wgt_late changed within the delivery of handle %0d", delivery.handle));
        if (wgt_data !== wanted) begin
            fail($sformatf("%s beat %0d of beam %0d handle %0d: %s", late ? "late" : "hit", index, delivery.beam,
                           delivery.handle, first_difference(wgt_data, wanted)));
        end
    endfunction

    always @(posedge clk) begin
        if (judging) begin
            if (core_resetting(edge_count)) begin
                check(!wgt_valid, "wgt_valid during core reset");
                check(!wgt_last && !wgt_late && wgt_handle == 0, "wgt_last, wgt_late or wgt_handle not 0 in core reset");
                second_due = 0;
                while (expected.size() > 0 && expected[0].sampled + HIT_LATENCY < edge_count) begin
                    void'(expected.pop_front());
                end
            end else if (second_due) begin
                second_due = 0;
                if (!wgt_valid) begin
                    fail($sformatf("second beat of handle %0d missing", current.handle));
                end else begin
                    check_beat(current, 1, current.outcome == OUTCOME_LATE);
                end
            end else begin
                while (expected.size() > 0 && expected[0].sampled + HIT_LATENCY < edge_count) begin
                    fail($sformatf("delivery of beam %0d handle %0d requested at edge %0d missing",
                                   expected[0].beam, expected[0].handle, expected[0].sampled));
                    void'(expected.pop_front());
                end
                if (wgt_valid) begin
                    if (expected.size() == 0) begin
                        fail($sformatf("beat of handle %0d with no request", wgt_handle));
                    end else begin
                        longint latency;
                        bit     late;
                        current = expected.pop_front();
                        latency = edge_count - current.sampled;
                        late    = wgt_late;
                        check(latency == HIT_LATENCY, $sformatf("first beat of handle %0d after %0d edges",
                                                                current.handle, latency));
                        if (current.outcome == OUTCOME_HIT) begin
                            check(!late, $sformatf("beam %0d handle %0d late, expected a hit", current.beam,
                                                   current.handle));
                        end
                        if (current.outcome == OUTCOME_LATE) begin
                            check(late, $sformatf("beam %0d handle %0d hit, expected late", current.beam,
                                                  current.handle));
                        end
                        current.outcome = late ? OUTCOME_LATE : OUTCOME_HIT;
                        check_beat(current, 0, late);
                        late_seen[current.sampled] = late;
                        first_beats.push_back(edge_count);
                        if (current.counted) begin
                            counted_edges.push_back(current.sampled);
                            counted_late.push_back(late);
                            if (late) begin
                                model.lates++;
                            end else begin
                                model.hits++;
                            end
                        end
                        if (!late) begin
                            if (hit_latency >= 0 && hit_latency != latency) begin
                                fail("hit latency differs between hits");
                            end
                            hit_latency = latency;
                            hit_total++;
                        end
                        second_due = 1;
                    end
                end
            end

            // Outputs hold between beats; a reset may cut a delivery between
            // its beats, and the outputs are not specified then
            if (!wgt_valid && have_previous && !core_resetting(edge_count)) begin
                check(wgt_last == previous_last && wgt_late == previous_late && wgt_handle == previous_handle,
                      "wgt_last, wgt_late or wgt_handle changed while wgt_valid was low");
                check(wgt_data == previous_data, "wgt_data changed while wgt_valid was low");
            end
            previous_last   = wgt_last;
            previous_late   = wgt_late;
            previous_handle = wgt_handle;
            previous_data   = wgt_data;
            have_previous   = 1;
        end
    end

    // ========================================================================
    // AXI4 read channels
    // ========================================================================

    always @(posedge clk) begin
        if (judging && core_resetting(edge_count)) begin
            check(!m_axi_arvalid, "m_axi_arvalid during core reset");
            check(!m_axi_rready, "m_axi_rready during core reset");
            check(!desc_ready, "desc_ready during core reset");
            check(!s_axil_awready && !s_axil_wready && !s_axil_arready, "AXI4-Lite ready during core reset");
        end
        if (judging && rst_n && core_active(edge_count)) begin
            // Address
            if (m_axi_arvalid) begin
                check(m_axi_arlen == 8'd2 && m_axi_arsize == 3'd6 && m_axi_arburst == 2'd1,
                      $sformatf("AR len %0d size %0d burst %0d", m_axi_arlen, m_axi_arsize, m_axi_arburst));
                if (ar_waiting) begin
                    check(m_axi_araddr == ar_address, "m_axi_araddr changed before m_axi_arready");
                end else begin
                    ar_base = model.base;
                end
                if (m_axi_arready) begin
                    string       problem;
                    logic [39:0] offset;
                    logic [14:0] beam;
                    offset = m_axi_araddr - ar_base;
                    beam   = offset[22:8];
                    model.now = edge_count;
                    problem = model.address_seen(m_axi_araddr, ar_base);
                    check(problem == "", problem);
                    burst_beams.push_back(beam);
                    ar_edges[beam] = edge_count;
                    ar_count[beam] = ar_count.exists(beam) ? ar_count[beam] + 1 : 1;
                    outstanding++;
                    check(outstanding <= FILL_SLOTS, $sformatf("%0d bursts outstanding", outstanding));
                    ar_waiting = 0;
                end else begin
                    ar_waiting = 1;
                    ar_address = m_axi_araddr;
                end
            end else begin
                check(!ar_waiting, "m_axi_arvalid dropped before m_axi_arready");
            end

            // Data
            if (m_axi_rvalid && !m_axi_rready) begin
                rready_low++;
            end
            if (m_axi_rvalid && m_axi_rready) begin
                if (burst_beams.size() == 0) begin
                    fail("R beat with no burst outstanding");
                end else begin
                    burst_error |= m_axi_rresp != OKAY;
                    if (m_axi_rlast) begin
                        string problem;
                        model.now = edge_count;
                        problem   = model.burst_done(burst_beams.pop_front(), burst_error);
                        check(problem == "", problem);
                        burst_edges.push_back(edge_count);
                        burst_error = 0;
                        outstanding--;
                    end
                end
            end
        end
    end

    // ========================================================================
    // AXI4-Lite and descriptor ready
    // ========================================================================

    bit lite_write_open = 0;
    bit lite_read_open  = 0;

    always @(posedge lite_clk) begin
        if (judging) begin
            check(!s_axil_bvalid || lite_write_open, "s_axil_bvalid with no write accepted");
            check(!s_axil_rvalid || lite_read_open, "s_axil_rvalid with no read accepted");
        end
        if (s_axil_bvalid && s_axil_bready) begin
            lite_write_open = 0;
        end
        if (s_axil_rvalid && s_axil_rready) begin
            lite_read_open = 0;
        end
        if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
            lite_write_open = 1;
        end
        if (s_axil_arvalid && s_axil_arready) begin
            lite_read_open = 1;
        end
        if (lite_resetting(lite_edge_count)) begin
            lite_write_open = 0;
            lite_read_open  = 0;
        end
        if (judging && lite_resetting(lite_edge_count)) begin
            check(!s_axil_awready && !s_axil_wready && !s_axil_arready, "AXI4-Lite ready during lite reset");
            check(!s_axil_bvalid && !s_axil_rvalid, "AXI4-Lite response valid during lite reset");
        end
        if (judging && s_axil_awvalid && s_axil_wvalid) begin
            check(s_axil_awready == s_axil_wready, "s_axil_awready and s_axil_wready differ");
        end
    end

    // desc_ready rises at the earliest in the cycle after the edge that
    // follows the last edge of the tag clear
    always @(posedge clk) begin
        if (judging && edge_count >= core_high + CORE_RESET_DELAY && desc_ready) begin
            check(edge_count > enable_edge, "desc_ready before ENABLE was written");
            check(edge_count > clear_end() + 1, "desc_ready before the tag clear could end");
            if (first_ready == NEVER) begin
                first_ready = edge_count;
            end
        end
    end

    // ========================================================================
    // Register access
    // ========================================================================

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [1:0] response;
        longint     accepted;
        lite.timed_out = 0;
        lite.write_request(address, data, 4'hf, accepted);
        if (address == CTRL && data[0] && enable_edge == NEVER) begin
            enable_edge   = accepted;
            model.enabled = 1;
        end
        lite.write_response(response);
        check(response == OKAY, $sformatf("write of %h answered %0d", address, response));
        check(!lite.timed_out, $sformatf("write of %h timed out", address));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        longint     accepted;
        lite.read(address, data, response, accepted);
        check(response == OKAY, $sformatf("read of %h answered %0d", address, response));
        check(!lite.timed_out, $sformatf("read of %h timed out", address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted, input string name);
        logic [31:0] data;
        read_register(address, data);
        check(data == wanted, $sformatf("%s reads %0d (%h), expected %0d", name, data, data, wanted));
    endtask

    task automatic set_base(input logic [39:0] base);
        write_register(BASE_LO, {base[31:8], 8'd0});
        write_register(BASE_HI, {24'd0, base[39:32]});
        model.base = base;
    endtask

    // Program the table base and set ENABLE after the tag clear
    task automatic enable_block(input logic [39:0] base);
        logic [31:0] status;
        logic [1:0]  response;
        longint      accepted;
        int          polls;
        set_base(base);
        polls = 0;
        do begin
            lite.read(STATUS, status, response, accepted);
            check(response == OKAY && status[1] == 0 && status[2] == 0, $sformatf("STATUS %h before ENABLE", status));
            check(status[0] == (accepted > clear_end()), $sformatf("TAG_CLEAR_DONE %0d at edge %0d, tag clear ends at %0d",
                                                                  status[0], accepted, clear_end()));
            polls++;
        end while (!status[0] && polls < 40);
        check(status[0], "TAG_CLEAR_DONE never set");
        write_register(CTRL, 32'd1);
        wait_ready();
    endtask

    task automatic wait_ready();
        int waited;
        waited = 0;
        while (!desc_ready && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        check(desc_ready, "desc_ready low after ENABLE and the tag clear");
    endtask

    task automatic check_counters();
        wait_deliveries();
        repeat (8) @(posedge clk);
        expect_register(HIT_COUNT, model.hits, "HIT_COUNT");
        expect_register(MISS_COUNT, model.misses, "MISS_COUNT");
        expect_register(LATE_COUNT, model.lates, "LATE_COUNT");
        expect_register(ERROR_COUNT, model.errors, "ERROR_COUNT");
        expect_register(PROTOCOL_COUNT, model.protocols, "PROTOCOL_COUNT");
    endtask

    // A counter read returns the count of the edges before its acceptance.
    // Deliveries count on the edge after their compare edge, three after the
    // request.
    task automatic check_counter_in_flight(input logic [11:0] address, input bit late);
        logic [31:0] data;
        logic [1:0]  response;
        longint      accepted;
        int unsigned wanted;
        lite.read(address, data, response, accepted);
        repeat (10) @(posedge clk);
        wanted = 0;
        foreach (counted_edges[index]) begin
            if (counted_edges[index] + 3 < accepted && counted_late[index] == late) begin
                wanted++;
            end
        end
        check(response == OKAY && data == wanted, $sformatf("%s read at edge %0d is %0d, expected %0d",
              late ? "LATE_COUNT" : "HIT_COUNT", accepted, data, wanted));
    endtask

    // ========================================================================
    // Settling
    // ========================================================================

    // Wait until every expected burst has been sent and answered, and no
    // request has read the SRAMs for long enough that every line is written
    // A core reset with nothing in flight, so that a second part of a run
    // starts on a block and a model fresh from reset
    task automatic quiet_core_reset();
        settle();
        drive_core_reset(1);
        cycles(4);
        model.reset();
        drive_core_reset(0);
        cycles(2);
    endtask

    // The model marks every arrived line ready below, but a line may be
    // buffered up to BUFFER_MARGIN cycles after the last beat of its burst,
    // so the wait also runs QUIET edges past the last burst.
    task automatic settle();
        int waited;
        wait_descriptors();
        waited = 0;
        while ((model.fills.size() > 0 || model.fills_outstanding > 0 || !memory.idle() || second_due ||
                requests.size() > 0 || expected.size() > 0 || edge_count < last_request + QUIET || edge_count < last_accept_edge + QUIET ||
                (burst_edges.size() > 0 && edge_count < burst_edges[$] + QUIET)) &&
               waited < SETTLE_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= SETTLE_LIMIT) begin
            if (model.fills.size() > 0) begin
                fail($sformatf("no AR for beam %0d, %0d fills expected", model.fills[0], model.fills.size()));
            end else begin
                fail($sformatf("bursts did not finish, %0d outstanding", model.fills_outstanding));
            end
        end
        model.now = edge_count;
        model.settle();
    endtask

    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // ========================================================================
    // Beams
    // ========================================================================

    // Each test takes tags of its own; they are taken modulo 1,024
    function automatic logic [14:0] beam_at(input int set, input int tag);
        return beam_of(5'(set), 10'(tag));
    endfunction

    task automatic deliver_all(inout section_t sections [$]);
        while (sections.size() > 0) begin
            deliver(sections.pop_front());
        end
    endtask

    task automatic shuffle(inout section_t sections [$]);
        for (int index = sections.size() - 1; index > 0; index--) begin
            int       other;
            section_t held;
            other           = random.below(index + 1);
            held            = sections[index];
            sections[index] = sections[other];
            sections[other] = held;
        end
    endtask

    // Fill a set with four new pinned beams. All four are fetched only when
    // no way of the set is pinned.
    task automatic occupy_set(input int set, input int tag, inout section_t sections [$]);
        for (int way = 0; way < WAYS; way++) begin
            sections.push_back(open_section(beam_at(set, tag + way)));
        end
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    // Each set holds beams T(k) by phase: phase n requests T(n) and T(n+1),
    // and its descriptors are sent two phases ahead, so a new beam's victim is
    // always the oldest line, whatever the order of probes and deliveries.
    function automatic void phase_beams(input int phase, inout section_t sections [$]);
        sections.delete();
        for (int set = 0; set < SETS; set++) begin
            sections.push_back('{beam_at(set, 100 + phase), 0});
            sections.push_back('{beam_at(set, 101 + phase), 0});
            if ((set + phase) % 4 == 0) begin
                sections.push_back('{beam_at(set, 101 + phase), 0});
            end
        end
    endfunction

    task automatic open_phase(input int phase, inout section_t opened [$]);
        section_t planned [$];
        phase_beams(phase, planned);
        shuffle(planned);
        foreach (planned[index]) begin
            opened.push_back(open_section(planned[index].beam));
        end
    endtask

    task automatic run_workload();
        localparam int PHASES = 10;
        section_t      current_phase [$];
        section_t      next_phase [$];
        section_t      later_phase [$];
        longint        interval_sum;
        int            interval_count;
        int            reads_open;

        memory.latency       = 8;
        memory.address_stall = 20;
        memory.beat_stall    = 10;
        enable_block(40'h3c_fff8_0000);

        // Descriptors, two phases ahead
        open_phase(0, current_phase);
        open_phase(1, next_phase);
        settle();

        interval_sum   = 0;
        interval_count = 0;
        reads_open     = 0;
        for (int phase = 0; phase < PHASES; phase++) begin
            int first;
            later_phase.delete();
            if (phase + 2 < PHASES) begin
                open_phase(phase + 2, later_phase);
            end
            if (phase == 3 || phase == 6) begin
                reads_open++;
                fork
                    begin
                        cycles(phase == 3 ? 40 : 61);
                        check_counter_in_flight(HIT_COUNT, 0);
                        reads_open--;
                    end
                join_none
            end
            first = first_beats.size();
            shuffle(current_phase);
            deliver_all(current_phase);
            wait_deliveries();
            if (first_beats.size() > first + 1) begin
                interval_sum   += first_beats[first_beats.size() - 1] - first_beats[first];
                interval_count += first_beats.size() - 1 - first;
            end
            settle();
            current_phase = next_phase;
            next_phase    = later_phase;
        end
        while (reads_open > 0) begin
            @(posedge clk);
        end

        check(interval_count > 0, "no run of hits");
        $display("FIGURE hit_interval_cycles %0.3f", real'(interval_sum) / real'(interval_count));
        check(interval_sum == 2 * interval_count, "hits did not come every second cycle");
        check_counters();
    endtask

    // ========================================================================
    // Run: fill rate
    // ========================================================================

    // Completion of a line is the first request for its beam answered with
    // data, on a grid of every second edge after the burst's last beat. The
    // first line is timed in a pass of its own, so that no request runs
    // while the other lines fill; the last line is timed after them.
    task automatic first_hit_after(input logic [14:0] beam, input longint last_beat, output longint offset);
        longint polls [$];
        int     handle;
        offset = -1;
        while (edge_count + 1 < last_beat + 1) begin
            @(posedge clk);
        end
        if ((edge_count + 1 - last_beat) % 2 == 0) begin
            @(posedge clk);
        end
        for (int poll = 0; poll < 60 && offset < 0; poll++) begin
            handle = model.take_handle();
            polls.push_back(edge_count + 1);
            send_request(beam, handle);
            foreach (polls[index]) begin
                if (offset < 0 && late_seen.exists(polls[index]) && !late_seen[polls[index]]) begin
                    offset = polls[index] - last_beat;
                end
            end
        end
        wait_deliveries();
        foreach (polls[index]) begin
            if (offset < 0 && late_seen.exists(polls[index]) && !late_seen[polls[index]]) begin
                offset = polls[index] - last_beat;
            end
        end
        check(offset >= 0, $sformatf("beam %0d never answered with data", beam));
    endtask

    task automatic run_fill_rate();
        logic [31:0] capability;
        section_t    sections [$];
        section_t    first;
        longint      first_offset;
        longint      last_offset;
        longint      first_done;
        longint      last_done;
        int          lines;
        int          burst_base;

        memory.latency = 4;
        enable_block(40'h00_0040_0000);
        read_register(CAPABILITY, capability);
        $display("FIGURE fill_lanes %0d", capability[7:0]);
        check(capability[7:0] == 16 || capability[7:0] == 32 || capability[7:0] == 64,
              $sformatf("CAPABILITY lanes %0d", capability[7:0]));

        // Unloaded latency of one line
        first = open_section(beam_at(0, 600));
        wait_descriptors();
        while (burst_edges.size() == 0) begin
            @(posedge clk);
        end
        first_hit_after(first.beam, burst_edges[0], first_offset);
        settle();

        // The other lines, four to a set with the first
        for (int round = 0; round < WAYS; round++) begin
            for (int set = 0; set < SETS; set++) begin
                if (set != 0 || round != 0) begin
                    sections.push_back(open_section(beam_at(set, 601 + round)));
                end
            end
        end
        lines      = sections.size();
        burst_base = burst_edges.size();
        rready_low = 0;
        while (burst_edges.size() < burst_base + lines) begin
            @(posedge clk);
        end
        first_hit_after(sections[lines - 1].beam, burst_edges[burst_base + lines - 1], last_offset);
        first_done = burst_edges[burst_base] + first_offset;
        last_done  = burst_edges[burst_base + lines - 1] + last_offset;
        $display("FIGURE fill_interval_cycles %0.3f", real'(last_done - first_done) / real'(lines - 1));
        $display("NOTE fill latency %0d and %0d edges after the last beat, rready low in %0d edges",
                 first_offset, last_offset, rready_low);

        // Every line answers with its weights
        settle();
        sections.push_front(first);
        shuffle(sections);
        deliver_all(sections);
        boundary_records(620);
        check_counters();
    endtask

    // Sixteen mantissas at and around the clamp limits of one exponent
    function automatic logic [8:0] boundary_mantissa(input int exponent, input int index);
        int top;
        int bottom;
        int values [16];
        top    = (32767 >> exponent) < 255 ? (32767 >> exponent) : 255;
        bottom = -(32768 >> exponent) > -256 ? -(32768 >> exponent) : -256;
        values = '{top, (top < 255) ? top + 1 : 255, top - 1, bottom, (bottom > -256) ? bottom - 1 : -256,
                   bottom + 1, -256, -255, 255, 254, -1, 0, 1, -2, 2, -129};
        return 9'(values[index % 16]);
    endfunction

    // Record n gives group g the exponent (n / 16 + 5g) mod 16, and antenna k
    // the mantissas of index n + k (I) and n + k + 8 (Q), so that every
    // antenna takes every boundary mantissa with every exponent
    function automatic logic [1535:0] boundary_record(input int number);
        logic [1535:0] record;
        int            exponents [4];
        // Noise in the ignored bits
        for (int word = 0; word < 24; word++) begin
            record[64*word +: 64] = mix64((64'(number) << 8) ^ 64'(word) ^ 64'h5a5a_0000_0000_0000);
        end
        for (int group = 0; group < 4; group++) begin
            exponents[group]      = (number / 16 + 5 * group) % 16;
            record[4*group +: 4] = 4'(exponents[group]);
        end
        for (int antenna = 0; antenna < 64; antenna++) begin
            record[16+18*antenna +: 9]   = boundary_mantissa(exponents[antenna / 16], number + antenna);
            record[16+18*antenna+9 +: 9] = boundary_mantissa(exponents[antenna / 16], number + antenna + 8);
        end
        return record;
    endfunction

    // Records at the clamp limits, every beat checked
    task automatic boundary_records(input int tag);
        section_t    sections [$];
        logic [14:0] beam;
        for (int half = 0; half < 2; half++) begin
            for (int index = 0; index < 128; index++) begin
                beam = beam_at(index % SETS, tag + 4 * half + index / SETS);
                memory.plan_record(model.base + {beam, 8'd0}, boundary_record(128 * half + index));
                sections.push_back(open_section(beam));
            end
            settle();
            deliver_all(sections);
        end
        settle();
    endtask

    // ========================================================================
    // Run: core reset
    // ========================================================================

    // Sections of cached beams are requested at the full rate while new beams
    // are fetched; rst_n then falls with bursts, probes and deliveries in flight.
    task automatic core_reset_in_traffic(input int tag, input bit enable_in_clear);
        section_t    cached [$];
        section_t    fresh [$];
        section_t    held;
        section_t    early_sections [$];
        section_t    pinned_before;
        section_t    after [$];
        logic [31:0] data;
        logic [1:0]  response;
        longint      read_edge;
        longint      write_edge;
        logic [14:0] early_beam;
        int          early_handle;
        int unsigned hits_wanted;
        logic [39:0] base;

        for (int index = 0; index < 24; index++) begin
            cached.push_back(open_section(beam_at(index % 8, tag + index % 8)));
        end
        early_sections.push_back('{beam_at(30, tag), model.take_handle()});
        settle();
        send_request(early_sections[0].beam, early_sections[0].handle);

        // A read accepted before the reset keeps its response through it
        fork
            lite.read_request(HIT_COUNT, read_edge);
            for (int index = 0; index < 6; index++) begin
                deliver(cached.pop_front());
            end
        join
        wait_deliveries();
        hits_wanted = 0;
        foreach (counted_edges[index]) begin
            hits_wanted += (counted_edges[index] + 3 < read_edge && !counted_late[index]) ? 1 : 0;
        end

        // Fills held until the fill queue and the window hold descriptors,
        // then bursts on R under requests at the full rate
        memory.hold_data = 1;
        memory.latency   = 10;
        for (int index = 0; index < 20; index++) begin
            fresh.push_back(open_section(beam_at(8 + index, tag + 40)));
        end
        held = fresh[19];
        for (int index = 0; index < 8; index++) begin
            deliver(cached.pop_front());
        end
        memory.hold_data = 0;
        for (int index = 0; index < 4; index++) begin
            deliver(cached.pop_front());
        end

        drive_core_reset(1);
        deliver(cached.pop_front());
        deliver(cached.pop_front());
        model.reset();
        base         = 40'h7f_0000_0000 + (40'(tag) << 12);
        early_beam   = cached[0].beam;
        early_handle = model.take_handle();

        // Register accesses presented during the reset wait for its end
        fork
            begin
                lite.read_response(data, response);
                check(response == OKAY && data == hits_wanted,
                      $sformatf("HIT_COUNT read before the reset gave %0d, expected %0d", data, hits_wanted));
                lite.read(STATUS, data, response, read_edge);
                check(response == OKAY && data == {29'd0, read_edge > clear_end(), 2'b00},
                      $sformatf("STATUS %h after the core reset, read at edge %0d", data, read_edge));
                check(read_edge == first_access_edge(), $sformatf("read accepted at edge %0d, reset ended %0d",
                                                                  read_edge, core_high));
            end
            begin
                lite.write(BASE_LO, {base[31:8], 8'd0}, 4'hf, response, write_edge);
                check(response == OKAY, "BASE_LO write after the core reset");
                check(write_edge == first_access_edge(), $sformatf("write accepted at edge %0d, reset ended %0d",
                                                                   write_edge, core_high));
                if (enable_in_clear) begin
                    write_register(BASE_HI, {24'd0, base[39:32]});
                    model.base = base;
                    write_register(CTRL, 32'd1);
                    check(enable_edge + 2 <= clear_end(), "ENABLE not written within the tag clear");
                end
            end
            begin
                cycles(8);
                schedule_request(early_beam, early_handle, OUTCOME_NONE);
                drive_core_reset(0);
                @(posedge clk);

                // The last edge in reset ignores a request, which is then no
                // previous request for the first one after it
                if (!enable_in_clear) begin
                    ignored_request(early_beam, early_handle);
                end
                @(posedge clk);
                check(edge_count == core_high + CORE_RESET_DELAY - 1, "first cycle after the reset missed");
                send_descriptor(held.beam, held.handle);
                request_now(early_beam, early_handle);
            end
        join
        wait_deliveries();
        check(late_seen.exists(core_high + CORE_RESET_DELAY) && late_seen[core_high + CORE_RESET_DELAY],
              "request in the first cycle after the reset not answered late");

        // Configuration and counters were cleared
        if (!enable_in_clear) begin
            write_register(BASE_HI, {24'd0, base[39:32]});
            model.base = base;
        end
        expect_register(BASE_LO, {base[31:8], 8'd0}, "BASE_LO written in the first cycle");
        expect_register(HIT_COUNT, 0, "HIT_COUNT after reset");
        expect_register(MISS_COUNT, model.misses, "MISS_COUNT after reset");
        expect_register(ERROR_COUNT, 0, "ERROR_COUNT after reset");
        expect_register(PROTOCOL_COUNT, 0, "PROTOCOL_COUNT after reset");
        expect_register(LATE_COUNT, 1, "LATE_COUNT after the late request");
        check(model.lates == 1 && model.hits == 0, "deliveries after the reset");

        // ENABLE during the clear, or long after it
        if (enable_in_clear) begin
            wait_ready();
            check(first_ready == clear_end() + 2, $sformatf("desc_ready from edge %0d, tag clear ended at %0d",
                                                            first_ready, clear_end()));
        end else begin
            cycles(120);
            check(!desc_ready, "desc_ready without ENABLE");
            expect_register(STATUS, 32'h1, "STATUS after the clear without ENABLE");
            write_register(CTRL, 32'd1);
            wait_ready();
        end

        // The held descriptor is fetched afresh; the late request left its
        // handle idle, so its own descriptor pins and fetches
        settle();
        send_descriptor(early_beam, early_handle);
        settle();
        deliver(held);
        deliver('{early_beam, early_handle});

        // Handles pinned or delivered early before the reset start afresh,
        // and the ways pinned before it are free
        pinned_before = cached[cached.size() - 1];
        after.push_back('{beam_at(29, tag), pinned_before.handle});
        after.push_back('{beam_at(28, tag), early_sections[0].handle});
        foreach (after[index]) begin
            model.claim_handle(after[index].handle);
            send_descriptor(after[index].beam, after[index].handle);
        end
        occupy_set(set_of(pinned_before.beam), tag + 50, after);
        settle();
        deliver_all(after);
        settle();
    endtask

    // Value of a register read at an edge in the first cycles after a core
    // reset
    function automatic logic [31:0] reset_value(input logic [11:0] address, input longint accepted);
        return address == STATUS ? {31'd0, accepted > clear_end()} : 32'd0;
    endfunction

    // A read, or a write, is first sampled high at lite_clk edge e, and rst_n
    // is first sampled low at edge a = e + lead and stays low for four edges,
    // so b = a + 4. The master keeps its valid up across each handshake. An
    // access accepted up to edge a + 3 is answered as the registers were
    // before the reset, which then clears its write. The next one is accepted
    // once the reset has ended, and a read then returns the reset values.
    task automatic lite_at_core_reset(input bit write, input int lead, input int number, input int register);
        logic [39:0] base;
        logic [11:0] address;
        logic [31:0] old_value;
        logic [11:0] targets [2];
        logic [31:0] written [2];
        logic [11:0] addresses [7];
        logic [31:0] values [7];
        section_t    sections [$];
        longint      first;
        longint      low;
        longint      high;
        longint      wanted;
        longint      accepted [$];
        longint      answered [$];
        logic [31:0] data [$];
        logic [1:0]  responses [$];
        int          last;
        int          waited;
        bit          held_off;
        string       kind;
        string       name;

        // Configuration and counters that differ from their reset values
        base = 40'h5a_0012_3400 + (40'(number) << 24);
        enable_block(base);
        for (int index = 0; index < 2; index++) begin
            sections.push_back(open_section(beam_at(20 + index, 1450 + number)));
        end
        settle();
        deliver_all(sections);
        send_request(beam_at(22, 1450 + number), model.take_handle());
        settle();
        addresses = '{CTRL, BASE_LO, HIT_COUNT, BASE_HI, MISS_COUNT, STATUS, LATE_COUNT};
        values    = '{32'd1, {base[31:8], 8'd0}, model.hits, {24'd0, base[39:32]}, model.misses, 32'h7, model.lates};
        address   = addresses[register];
        old_value = values[register];
        targets   = '{BASE_HI, BASE_LO};
        written   = '{{24'd0, 8'hc0 ^ 8'(number)}, 32'h0bad_c000 ^ (32'(number) << 8)};
        check(old_value != reset_value(address, edge_count), "register read at the reset holds its reset value");

        first = next_lite_edge(edge_count + 10);
        low   = first + lead;
        high  = low + 4;
        kind  = "read";
        if (write) begin
            kind = "write";
        end
        name  = $sformatf("%s of %h first sampled at edge %0d, rst_n low at %0d to %0d", kind,
                          write ? targets[0] : address, first, low, high - 1);
        fork
            begin
                wait_edge(first - 2);
                if (write) begin
                    lite.hold_write(targets[0], written[0], 4'hf);
                end else begin
                    lite.hold_read(address);
                end
            end
            begin
                // Low at edges a to a + 3
                wait_edge(low - 1);
                drive_core_reset(1);
                model.reset();
                cycles(3);
                drive_core_reset(0);
            end

            // Handshakes until one after the reset is answered
            begin
                waited = 0;
                while (!(accepted.size() > 0 && accepted[accepted.size() - 1] > low + CORE_RESET_DELAY &&
                         answered.size() == accepted.size()) && waited < 200) begin
                    @(posedge lite_clk);
                    waited++;
                    if (write ? s_axil_bvalid && s_axil_bready : s_axil_rvalid && s_axil_rready) begin
                        answered.push_back(edge_count);
                        data.push_back(s_axil_rdata);
                        responses.push_back(write ? s_axil_bresp : s_axil_rresp);
                    end
                    if (write ? s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready
                              : s_axil_arvalid && s_axil_arready) begin
                        accepted.push_back(edge_count);
                        if (edge_count > low + CORE_RESET_DELAY) begin
                            lite.release_requests();
                        end else if (write) begin
                            lite.hold_write(targets[1], written[1], 4'hf);
                        end
                    end
                end
                lite.quiet();
            end
        join
        check(accepted.size() > 0 && answered.size() == accepted.size(),
              $sformatf("%s: %0d accepted, %0d answered", name, accepted.size(), answered.size()));
        if (accepted.size() == 0 || answered.size() != accepted.size()) begin
            return;
        end

        // The first access goes in before the reset acts, or waits for its end
        held_off = first + 2 > low + CORE_RESET_DELAY;
        wanted   = held_off ? first_access_edge() : first + 2;
        check(accepted[0] == wanted, $sformatf("%s: accepted at edge %0d, expected %0d", name, accepted[0], wanted));
        if (!held_off) begin
            check(accepted.size() == 2, $sformatf("%s: %0d accesses accepted", name, accepted.size()));
            check(responses[0] == OKAY, $sformatf("%s: answered %0d before the reset", name, responses[0]));
            if (!write) begin
                check(data[0] == old_value, $sformatf("%s: read accepted at edge %0d returned %h, expected %h from before the reset",
                                                   name, accepted[0], data[0], old_value));
            end
            if (accepted.size() > 1 && answered[0] < high + CORE_RESET_DELAY) begin
                check(accepted[1] == first_access_edge(), $sformatf("%s: access held over the reset accepted at edge %0d, expected %0d",
                                                                    name, accepted[1], first_access_edge()));
            end
        end

        // The access after the reset sees and leaves the reset values
        last = accepted.size() - 1;
        check(accepted[last] > high + CORE_RESET_DELAY, $sformatf("%s: accepted at edge %0d in the reset", name,
                                                                  accepted[last]));
        check(responses[last] == OKAY, $sformatf("%s: answered %0d after the reset", name, responses[last]));
        if (write) begin
            expect_register(targets[0], held_off ? written[0] : 32'd0, "BASE_HI after a write at the reset");
            expect_register(targets[1], held_off ? 32'd0 : written[1], "BASE_LO after a write held over the reset");
        end else begin
            check(data[last] == reset_value(address, accepted[last]),
                  $sformatf("%s: read accepted at edge %0d returned %h, expected %h", name, accepted[last], data[last],
                            reset_value(address, accepted[last])));
        end
        $display("NOTE %s: accepted at edge %0d%s", name, accepted[0],
                 last > 0 ? $sformatf(" and %0d", accepted[last]) : "");
    endtask

    task automatic run_core_reset();
        int number;

        memory.latency = 6;
        enable_block(40'h12_3400_0000);
        core_reset_in_traffic(520, 0);
        core_reset_in_traffic(560, 1);

        // AXI4-Lite accesses as rst_n falls, before and after the last edge
        // that accepts one
        quiet_core_reset();
        number = 0;
        for (int lead = -3; lead <= 1; lead++) begin
            lite_at_core_reset(1, lead, number, 0);
            number++;
            for (int register = 0; register < (lead == -1 ? 7 : 1); register++) begin
                lite_at_core_reset(0, lead, number, (lead + 3 + register) % 7);
                number++;
            end
        end
        enable_block(40'h12_3400_0000);
        core_reset_after_lite(1480);
        check_counters();
    endtask

    // The block runs again after the resets at lite accesses
    task automatic core_reset_after_lite(input int tag);
        section_t sections [$];
        for (int index = 0; index < 8; index++) begin
            sections.push_back(open_section(beam_at(index, tag)));
        end
        settle();
        deliver_all(sections);
        settle();
    endtask

    // ========================================================================
    // Run: lite reset and registers
    // ========================================================================

    task automatic registers();
        logic [31:0] data;
        logic [1:0]  response;
        longint      accepted;
        longint      read_edge;
        longint      write_edge;
        logic [31:0] old_value;

        read_register(CAPABILITY, data);
        check(data[15:8] == 8'd4 && data[23:16] == 8'd32 && data[31:24] == 8'd0,
              $sformatf("CAPABILITY %h", data));
        expect_register(STATUS, 32'h7, "STATUS when enabled and idle");
        expect_register(CTRL, 32'h1, "CTRL");

        // Writing 0 leaves ENABLE set
        write_register(CTRL, 32'h0);
        expect_register(CTRL, 32'h1, "CTRL after writing 0");

        // Masks and strobes
        write_register(BASE_LO, 32'hffff_ffff);
        expect_register(BASE_LO, 32'hffff_ff00, "BASE_LO low byte");
        lite.write(BASE_LO, 32'h1234_5678, 4'b0100, response, accepted);
        check(response == OKAY, "strobed write");
        expect_register(BASE_LO, 32'hff34_ff00, "BASE_LO after a strobed write");
        write_register(BASE_HI, 32'hffff_ffff);
        expect_register(BASE_HI, 32'h0000_00ff, "BASE_HI");
        lite.read(BASE_LO | 12'h2, data, response, accepted);
        check(response == OKAY && data == 32'hff34_ff00, "address bits 1:0 not ignored");

        // Read-only and unmapped addresses
        write_register(HIT_COUNT, 32'h5555_5555);
        expect_register(HIT_COUNT, model.hits, "HIT_COUNT after a write");
        lite.read(12'h028, data, response, accepted);
        check(response == SLVERR && data == 0, $sformatf("read of 0x028 gave %h with %0d", data, response));
        lite.read(12'hffc, data, response, accepted);
        check(response == SLVERR && data == 0, $sformatf("read of 0xffc gave %h with %0d", data, response));
        lite.write(12'h100, 32'hffff_ffff, 4'hf, response, accepted);
        check(response == SLVERR, "write of 0x100 not answered SLVERR");
        expect_register(BASE_HI, 32'h0000_00ff, "BASE_HI after an unmapped write");

        // A write and a read of one register together
        read_register(BASE_HI, old_value);
        fork
            lite.write(BASE_HI, 32'h0000_0012, 4'hf, response, write_edge);
            lite.read(BASE_HI, data, response, read_edge);
        join
        if (read_edge <= write_edge) begin
            check(data == old_value, $sformatf("read with a write returned %h", data));
        end else begin
            check(data == 32'h12, $sformatf("read after a write returned %h", data));
        end
        set_base(model.base);
    endtask

    task automatic run_lite_reset();
        section_t    sections [$];
        section_t    fresh [$];
        logic [31:0] data;
        logic [1:0]  response;
        longint      write_edge;
        longint      read_edge;
        logic [39:0] new_base;

        memory.latency = 6;
        enable_block(40'h05_0000_0100);
        registers();

        // Hits keep coming through the lite reset
        for (int index = 0; index < 40; index++) begin
            sections.push_back(open_section(beam_at(index % 10, 530 + index % 10)));
        end
        settle();
        new_base = 40'h06_1234_5600;
        fork
            begin
                cycles(10);
                deliver_all(sections);
            end
            begin
                // Cut a write and a read before their responses
                lite.write_request(BASE_HI, {24'd0, new_base[39:32]}, 4'hf, write_edge);
                lite.read_request(LATE_COUNT, read_edge);
                @(posedge lite_clk);
                @(posedge lite_clk);
                lite.quiet();
                drive_lite_reset(1);
                @(posedge lite_clk);

                // Accesses presented during the reset wait for its end
                fork
                    begin
                        lite.read(BASE_HI, data, response, read_edge);
                        check(response == OKAY && data == {24'd0, new_base[39:32]},
                              $sformatf("BASE_HI after the lite reset reads %h", data));
                        check(lite_high != NEVER && read_edge >= 2 * (lite_high + 2) - 1,
                              "read accepted during the lite reset");
                    end
                    begin
                        @(posedge lite_clk);
                        lite.write(CTRL, 32'h1, 4'hf, response, write_edge);
                        check(response == OKAY, "CTRL write after the lite reset");
                    end
                    begin
                        repeat (3) @(posedge lite_clk);
                        drive_lite_reset(0);
                    end
                join
            end
        join
        check(!lite.timed_out, "AXI4-Lite transfer after the lite reset timed out");
        write_register(BASE_LO, {new_base[31:8], 8'd0});
        model.base = new_base;

        // Fills after it use the new base, and the counters survived
        for (int index = 0; index < 8; index++) begin
            fresh.push_back(open_section(beam_at(20 + index, 540)));
        end
        settle();
        deliver_all(fresh);

        // A burst waiting on m_axi_arready keeps the base it rose with; the
        // later ones take the new base, and the address wraps at 2^40
        memory.hold_address = 1;
        for (int index = 0; index < 3; index++) begin
            fresh.push_back(open_section(beam_at(20 + index, 550)));
        end
        cycles(30);
        check(m_axi_arvalid, "no burst waiting on m_axi_arready");
        set_base(40'hff_ff80_0100);
        cycles(4);
        memory.hold_address = 0;
        fresh.push_back(open_section(15'h7fff));
        settle();
        check(ar_count.exists(15'h7fff), "beam 32767 not fetched");
        deliver_all(fresh);
        check_counters();
    endtask

    // ========================================================================
    // Run: errors
    // ========================================================================

    task automatic run_errors();
        section_t sections [$];
        section_t error_sections [$];
        section_t later [$];
        logic [14:0] faulty;
        int          set;

        memory.latency = 6;
        enable_block(40'h00_8000_0000);

        // A pinned set whose beam errs refills in place
        set    = 3;
        faulty = beam_at(set, 700);
        memory.plan_error(model.base + {faulty, 8'd0}, 3'b010, SLVERR);
        error_sections.push_back(open_section(faulty));
        error_sections.push_back(open_section(faulty));
        for (int way = 1; way < WAYS; way++) begin
            sections.push_back(open_section(beam_at(set, 700 + way)));
        end
        settle();
        deliver(error_sections.pop_front());
        later.push_back(open_section(faulty));
        settle();
        check(ar_count[faulty] == 2, "beam with an error not fetched again in place");
        deliver(error_sections.pop_front());
        deliver_all(later);
        deliver_all(sections);

        // Error on each beat, and on two beats of one burst
        for (int index = 0; index < 4; index++) begin
            logic [2:0] beats;
            beats = (index == 0) ? 3'b001 : (index == 1) ? 3'b100 : (index == 2) ? 3'b010 : 3'b101;
            memory.plan_error(model.base + {beam_at(10 + index, 710), 8'd0}, beats, (index % 2) ? DECERR : SLVERR);
            error_sections.push_back(open_section(beam_at(10 + index, 710)));
        end
        settle();
        deliver_all(error_sections);

        // An invalid unpinned line is a victim
        for (int way = 1; way < WAYS; way++) begin
            sections.push_back(open_section(beam_at(10, 710 + way)));
        end
        settle();
        later.push_back(open_section(beam_at(10, 720)));
        settle();
        deliver_all(sections);
        deliver_all(later);

        // An error burst ends near the probe of another section of its beam:
        // the probe hits the filling line or refills it, either is allowed
        memory.latency = 10;
        for (int offset = -7; offset <= 1; offset++) begin
            logic [14:0] beam;
            longint      release_edge;
            section_t    one;
            section_t    two;
            beam = beam_at(16 + offset + 7, 730);
            memory.plan_error(model.base + {beam, 8'd0}, 3'b100, SLVERR);
            one          = open_section(beam);
            release_edge = edge_count + 40;
            memory.last_beat_from = release_edge;
            while (edge_count + 1 < release_edge + offset) begin
                @(posedge clk);
            end
            two = open_section(beam);
            settle();
            deliver(one);
            deliver(two);
            settle();
        end
        memory.last_beat_from = 0;
        check_counters();
    endtask

    // ========================================================================
    // Run: protocol errors and early requests
    // ========================================================================

    task automatic run_protocol();
        section_t    sections [$];
        section_t    pinned;
        section_t    other;
        logic [14:0] cached;
        logic [14:0] uncached;
        int          handle;

        memory.latency = 6;
        enable_block(40'h00_0001_0000);

        // Set 5 holds A pinned and three unpinned lines; set 6 holds B pinned
        pinned = open_section(beam_at(5, 800));
        other  = open_section(beam_at(6, 800));
        for (int way = 1; way < WAYS; way++) begin
            sections.push_back(open_section(beam_at(5, 800 + way)));
        end
        settle();
        deliver_all(sections);
        settle();

        // The request of A in the cycle after B's sends nothing but unpins A
        request_now(other.beam, other.handle);
        request_now(pinned.beam, pinned.handle);
        cycles(4);
        occupy_set(5, 810, sections);
        settle();
        deliver_all(sections);

        // A run of three requests: only the first sends beats
        for (int index = 0; index < 3; index++) begin
            sections.push_back(open_section(beam_at(7 + index, 800)));
        end
        settle();
        request_now(sections[0].beam, sections[0].handle);
        request_now(sections[1].beam, sections[1].handle);
        request_now(sections[2].beam, sections[2].handle);
        cycles(2);
        sections.delete();
        occupy_set(7, 820, sections);
        occupy_set(8, 820, sections);
        occupy_set(9, 820, sections);
        settle();
        deliver_all(sections);

        // Request before its probe, on a cached beam: the probe pins nothing
        for (int way = 0; way < WAYS; way++) begin
            sections.push_back(open_section(beam_at(11, 830 + way)));
        end
        settle();
        deliver_all(sections);
        settle();
        cached = beam_at(11, 830);
        handle = model.take_handle();
        send_request(cached, handle);
        cycles(30);
        send_descriptor(cached, handle);
        settle();
        occupy_set(11, 840, sections);
        settle();
        deliver_all(sections);

        // Request before its probe, on an uncached beam: no fetch follows
        uncached = beam_at(12, 830);
        handle   = model.take_handle();
        send_request(uncached, handle);
        cycles(30);
        send_descriptor(uncached, handle);
        settle();
        check(!ar_count.exists(uncached), "beam fetched for a section delivered early");

        // A second request without a descriptor is answered and counted
        cached = beam_at(5, 810);
        sections.push_back(open_section(cached));
        settle();
        handle = model.take_handle();
        send_request(cached, handle);
        cycles(5);
        send_request(cached, handle);
        cycles(30);
        send_descriptor(cached, handle);
        settle();

        // A probe of a pinned handle is dropped
        pinned = open_section(beam_at(13, 830));
        settle();
        send_descriptor(beam_at(14, 830), pinned.handle);
        settle();
        check(!ar_count.exists(beam_at(14, 830)), "probe of a pinned handle fetched its beam");
        deliver(pinned);
        deliver_all(sections);
        settle();
        other_beams(850);
        check_counters();
    endtask

    // Each line but one holds an unpinned beam, and the last line a beam
    // pinned by one section for each of them. Each section's request names
    // one of the other beams, so the count of that line is 0 and must stay
    // there. Every other line must then still be a victim. The pinned beam
    // is never released, so this comes last in the run.
    task automatic other_beams(input int tag);
        section_t    sections [$];
        section_t    pinned [$];
        logic [14:0] others [$];
        logic [14:0] held;
        logic [14:0] beam;

        held = beam_at(SETS - 1, tag + WAYS - 1);
        for (int set = 0; set < SETS; set++) begin
            for (int way = 0; way < WAYS; way++) begin
                beam = beam_at(set, tag + way);
                sections.push_back(open_section(beam));
                if (beam != held) begin
                    others.push_back(beam);
                end
            end
        end
        settle();
        deliver_all(sections);
        settle();

        foreach (others[index]) begin
            pinned.push_back(open_section(held));
        end
        settle();
        foreach (pinned[index]) begin
            schedule_request(others[index], pinned[index].handle, OUTCOME_NONE, 1, 1);
            cycles(2);
        end
        settle();

        // Four new beams a set, three beside the pinned line
        for (int set = 0; set < SETS; set++) begin
            for (int way = 0; way < ((set == SETS - 1) ? WAYS - 1 : WAYS); way++) begin
                sections.push_back(open_section(beam_at(set, tag + WAYS + way)));
            end
        end
        settle();
        deliver_all(sections);
        settle();
    endtask

    // ========================================================================
    // Run: all four ways pinned
    // ========================================================================

    task automatic run_pinned_set();
        section_t sections [$];
        section_t others [$];
        section_t fifth;
        section_t retried;
        int       returns;

        memory.latency = 6;
        enable_block(40'h00_2000_0000);

        // Beams 0, 33, 66 and 99 fill set 0, and beam 132 has no victim
        for (int index = 0; index < WAYS; index++) begin
            sections.push_back(open_section(15'(33 * index)));
        end
        check(set_of(15'd132) == 0 && set_of(15'd99) == 0, "beams of set 0");
        settle();
        check(desc_ready, "desc_ready low in an idle window");
        fifth = open_section(15'd132);
        for (int index = 0; index < 8; index++) begin
            others.push_back(open_section(beam_at(1 + index, 900)));
        end
        settle();
        returns = 0;
        for (int index = 0; index < 100; index++) begin
            @(posedge clk);
            returns += !desc_ready;
        end
        check(returns > 0, "desc_ready never fell for a returned descriptor");
        check(!ar_count.exists(15'd132), "beam 132 fetched with every way pinned");

        // A way frees, and the retried descriptor allocates it
        deliver(sections.pop_front());
        settle();
        check(ar_count.exists(15'd132), "beam 132 not fetched after a way freed");
        deliver(fifth);
        deliver_all(others);

        // Set 2 fully pinned; the fifth beam's request passes before a way frees
        for (int way = 0; way < WAYS; way++) begin
            others.push_back(open_section(beam_at(2, 910 + way)));
        end
        settle();
        retried = open_section(beam_at(2, 920));
        settle();
        cycles(30);
        deliver(retried);
        cycles(30);
        deliver(others.pop_front());
        settle();
        check(!ar_count.exists(retried.beam), "a passed section was fetched");
        returns = 0;
        for (int index = 0; index < 50; index++) begin
            @(posedge clk);
            returns += !desc_ready;
        end
        check(returns == 0, "desc_ready falls with no descriptor to return");
        deliver_all(others);
        deliver_all(sections);
        victim_order();
        touch_orders(950);
        victim_walk();
        every_set_pinned(970);
        check_counters();
    endtask

    // Order number n of four ways, by its digits in bases 4, 3 and 2
    function automatic void order_of(input int number, output int order [WAYS]);
        int left [$];
        int rest;
        left = '{0, 1, 2, 3};
        rest = number;
        for (int index = 0; index < WAYS; index++) begin
            order[index] = left[rest % (WAYS - index)];
            left.delete(rest % (WAYS - index));
            rest = rest / (WAYS - index);
        end
    endfunction

    // Probes of four cached beams in one order each set leave the first of
    // them least recently used, so a new beam must evict it and keep the
    // other three. Sets not yet used by the run are taken, so the beams lie
    // in ways 0 to 3 and orders 2 to 23 are orders of the ways. Requests
    // ahead of their descriptors show which beams stay.
    task automatic touch_orders(input int tag);
        section_t    sections [$];
        section_t    early [$];
        logic [14:0] beams [SETS][WAYS];
        int          order [WAYS];
        int          sets [$];

        sets = '{9, 10, 11};
        for (int set = 13; set < SETS; set++) begin
            sets.push_back(set);
        end

        // Four beams a set, cached
        foreach (sets[index]) begin
            for (int way = 0; way < WAYS; way++) begin
                beams[sets[index]][way] = beam_at(sets[index], tag + way);
                sections.push_back(open_section(beams[sets[index]][way]));
            end
        end
        settle();
        deliver_all(sections);
        settle();

        // Touched in the set's order
        foreach (sets[index]) begin
            order_of(index + 2, order);
            for (int step = 0; step < WAYS; step++) begin
                sections.push_back(open_section(beams[sets[index]][order[step]]));
            end
        end
        settle();
        deliver_all(sections);
        settle();

        // A new beam a set
        foreach (sets[index]) begin
            sections.push_back(open_section(beam_at(sets[index], tag + 4)));
        end
        settle();
        deliver_all(sections);
        settle();

        // The beams that stay hit, the evicted one is late
        foreach (sets[index]) begin
            for (int way = 0; way < WAYS; way++) begin
                early.push_back('{beams[sets[index]][way], model.take_handle()});
            end
        end
        foreach (early[index]) begin
            send_request(early[index].beam, early[index].handle);
        end
        cycles(30);
        foreach (early[index]) begin
            send_descriptor(early[index].beam, early[index].handle);
        end
        settle();
    endtask

    // Every set with all four ways pinned: a fifth beam finds no victim and
    // is fetched only after one way of its set is released. Each probe that
    // finds no victim holds desc_ready low for a cycle, so a few sets are
    // taken at a time to let their fifth descriptors in.
    task automatic every_set_pinned(input int tag);
        for (int first = 0; first < SETS; first += PINNED_GROUP) begin
            section_t pinned [$];
            section_t fifths [$];
            section_t first_ways [$];

            for (int set = first; set < first + PINNED_GROUP; set++) begin
                occupy_set(set, tag, pinned);
            end
            settle();
            for (int set = first; set < first + PINNED_GROUP; set++) begin
                fifths.push_back(open_section(beam_at(set, tag + 4)));
            end
            wait_descriptors();
            cycles(60);
            foreach (fifths[index]) begin
                check(!ar_count.exists(fifths[index].beam), $sformatf("beam %0d fetched with every way of set %0d pinned",
                                                                      fifths[index].beam, first + index));
            end

            // One way of each set released
            for (int index = 0; index < PINNED_GROUP; index++) begin
                first_ways.push_back(pinned[WAYS * index]);
            end
            deliver_all(first_ways);
            settle();
            foreach (fifths[index]) begin
                check(ar_count.exists(fifths[index].beam), $sformatf("beam %0d not fetched after a way of set %0d was released",
                                                                     fifths[index].beam, first + index));
            end
            for (int index = 0; index < pinned.size(); index++) begin
                if (index % WAYS != 0) begin
                    deliver(pinned[index]);
                end
            end
            deliver_all(fifths);
            settle();
        end
    endtask

    // Each set draws from six beams for its four ways, one probe a step, so
    // every miss is a victim choice by LRU among unpinned lines
    task automatic victim_walk();
        section_t sections [$];
        for (int step = 0; step < 12; step++) begin
            for (int set = 0; set < SETS; set++) begin
                sections.push_back(open_section(beam_at(set, 940 + random.below(6))));
            end
            settle();
            shuffle(sections);
            deliver_all(sections);
            wait_deliveries();
        end
        settle();
    endtask

    // A free way is taken before the least recently used line, deliveries
    // leave the LRU order alone, and the oldest probe's line goes first.
    // Requests with handles of their own show which beams stay.
    task automatic victim_order();
        section_t    sections [$];
        section_t    again [$];
        logic [14:0] beams [6];
        for (int index = 0; index < 6; index++) begin
            beams[index] = beam_at(12, 930 + index);
        end

        // Two lines, then a third beam takes a free way
        sections.push_back(open_section(beams[0]));
        sections.push_back(open_section(beams[1]));
        settle();
        deliver_all(sections);
        settle();
        sections.push_back(open_section(beams[2]));
        settle();
        send_request(beams[0], model.take_handle());
        send_request(beams[1], model.take_handle());

        // LRU order becomes 2, 3, 1, 0, with 1 and 0 pinned; deliveries of
        // 3 and then 2 leave 2 the oldest
        sections.push_back(open_section(beams[3]));
        settle();
        again.push_back(open_section(beams[1]));
        again.push_back(open_section(beams[0]));
        settle();
        deliver(sections.pop_back());
        deliver(sections.pop_back());
        send_request(beams[2], model.take_handle());
        settle();

        sections.push_back(open_section(beams[4]));
        settle();
        send_request(beams[2], model.take_handle());
        send_request(beams[3], model.take_handle());
        deliver_all(again);
        sections.push_back(open_section(beams[5]));
        settle();
        send_request(beams[3], model.take_handle());
        send_request(beams[1], model.take_handle());
        send_request(beams[0], model.take_handle());
        deliver_all(sections);
    endtask

    // ========================================================================
    // Run: bypass and fills under full-rate delivery
    // ========================================================================

    task automatic run_bypass();
        section_t stream [$];
        section_t fresh [$];
        section_t again [$];
        int       bursts_before;
        int       bursts_while_busy;
        int       pairs;

        memory.latency = 6;
        enable_block(40'h01_0000_0000);

        for (int index = 0; index < 120; index++) begin
            stream.push_back(open_section(beam_at(index % 8, 1000 + index % 8)));
        end
        settle();
        shuffle(stream);

        // Ten fills start under a stream of hits that reads the SRAMs in every
        // cycle; the first two lines can only be buffered, and are sent from
        // the fill buffer
        bursts_before = burst_edges.size();
        for (int index = 0; index < 20; index++) begin
            deliver(stream.pop_front());
        end
        for (int index = 0; index < 10; index++) begin
            fresh.push_back(open_section(beam_at(10 + index, 1010)));
        end
        for (int index = 0; index < 60; index++) begin
            deliver(stream.pop_front());
        end
        bursts_while_busy = burst_edges.size() - bursts_before;
        check(bursts_while_busy >= 2 && bursts_while_busy <= 3,
              $sformatf("%0d bursts taken while the SRAMs were busy", bursts_while_busy));
        check(rready_low > 0, "fill path never stalled under full-rate hits");
        deliver(fresh.pop_front());
        deliver(fresh.pop_front());
        for (int index = 0; index < 10; index++) begin
            deliver(stream.pop_front());
        end
        while (fresh.size() > 0) begin
            deliver(stream.pop_front());
            deliver(fresh.pop_front());
        end
        deliver_all(stream);
        wait_deliveries();
        settle();

        // Every line fetched under load now hits
        for (int index = 0; index < 10; index++) begin
            again.push_back(open_section(beam_at(10 + index, 1010)));
        end
        settle();
        deliver_all(again);

        // Every line in turn buffered and sent from the fill buffer
        bypass_sweep(0, 16, 24, 1100);
        bypass_sweep(16, 0, 8, 1200);
        check_counters();

        // Every line sent from the fill buffer beside another unwritten line,
        // from a reset so that the pairs start on an empty buffer
        quiet_core_reset();
        enable_block(40'h01_0000_0000);
        pairs = 0;
        entry_pairs(0, 16, 17, 1300, pairs);
        entry_pairs(16, 0, 1, 1400, pairs);
        $display("NOTE %s: %0d lines sent from the fill buffer while both entries held unwritten lines",
                 test_name, pairs);
        written_under_bypass_gaps(20, 24, 1500);
        check_counters();
    endtask

    // Deliver the stream at the full rate until the line of a burst is
    // certainly in the fill buffer
    task automatic stream_until(inout section_t stream [$], input int burst);
        while (burst_edges.size() <= burst || edge_count < burst_edges[burst] + BUFFER_MARGIN) begin
            if (stream.size() == 0) begin
                fail("stream of hits ran out before a line was buffered");
                return;
            end
            deliver(stream.pop_front());
        end
    endtask

    // Two new lines wait in both fill-buffer entries while hits read the
    // SRAMs in every cycle. The first is sent from the buffer, a third line
    // takes its entry, and the second is then sent from the buffer. Probes
    // of the two buffered lines must hit them.
    task automatic bypass_step(input logic [14:0] stream_beams [8], input logic [14:0] first,
                               input logic [14:0] second, input logic [14:0] third);
        section_t stream [$];
        section_t later [$];
        section_t one;
        section_t two;
        int       bursts;

        for (int index = 0; index < 80; index++) begin
            stream.push_back(open_section(stream_beams[index % 8]));
        end
        settle();

        bursts = burst_edges.size();
        for (int index = 0; index < 4; index++) begin
            deliver(stream.pop_front());
        end
        one = open_section(first);
        two = open_section(second);
        stream_until(stream, bursts + 1);
        later.push_back(open_section(first));
        later.push_back(open_section(second));
        deliver(one);
        later.push_back(open_section(third));
        stream_until(stream, bursts + 2);
        deliver(two);
        deliver_all(stream);
        settle();
        deliver_all(later);
    endtask

    // Sixteen sets take four new beams each, two a step, so that each way
    // holds one of them; the stream reads lines of eight other sets, and the
    // third line of each step goes to a spare set
    task automatic bypass_sweep(input int first_set, input int stream_set, input int spare_set, input int tag);
        logic [14:0] stream_beams [8];
        logic [14:0] targets [$];
        section_t    sections [$];

        for (int index = 0; index < 8; index++) begin
            stream_beams[index] = beam_at(stream_set + index, tag);
            sections.push_back(open_section(stream_beams[index]));
        end
        settle();
        deliver_all(sections);

        for (int set = first_set; set < first_set + 16; set++) begin
            for (int way = 0; way < WAYS; way++) begin
                targets.push_back(beam_at(set, tag + 1 + way));
            end
        end
        for (int step = 0; step < 32; step++) begin
            bypass_step(stream_beams, targets[2 * step], targets[2 * step + 1], beam_at(spare_set, tag + 5 + step));
        end
    endtask

    // Stream of hits on four lines of one set
    task automatic open_stream(input int stream_set, input int tag, output logic [14:0] stream_beams [4],
                               output section_t stream [$]);
        for (int index = 0; index < 4; index++) begin
            stream_beams[index] = beam_at(stream_set, tag + index);
        end
        while (stream.size() < STREAM_DEPTH) begin
            stream.push_back(open_section(stream_beams[stream.size() % 4]));
        end
        settle();
    endtask

    // Deliver the stream at the full rate until the lines of the next two
    // bursts are certainly in the fill buffer, noting each request's edge
    task automatic hits_until_buffered(input logic [14:0] stream_beams [4], input int bursts, input string awaited,
                                       inout section_t stream [$], output longint sampled [$], output bit buffered);
        // Stream sections are opened well ahead of their requests, behind the new lines
        while (stream.size() < STREAM_DEPTH) begin
            stream.push_back(open_section(stream_beams[random.below(4)]));
        end

        buffered = 0;
        while (burst_edges.size() < bursts + 2 || edge_count < burst_edges[bursts + 1] + BUFFER_MARGIN) begin
            if (stream.size() == 0) begin
                fail($sformatf("stream of hits ran out before %s", awaited));
                return;
            end
            sampled.push_back(edge_count + 1);
            deliver(stream.pop_front());
        end
        buffered = 1;
    endtask

    // Two new lines are fetched while hits on ready lines read the SRAMs in
    // every cycle, from before the older line's last beat. Neither can be
    // written, so the two hold both fill-buffer entries. Both are then sent
    // from the buffer, the older first. The older one's bypass slot writes
    // the older line, so the newer line is still unwritten at its own compare
    // and the other entry still holds the older line's weights. A delivery
    // from the wrong entry therefore carries the other line's weights,
    // whichever entry each line took.
    task automatic entry_pair(input logic [14:0] stream_beams [4], input logic [14:0] older_beam,
                              input logic [14:0] newer_beam, inout section_t stream [$], inout int pairs);
        section_t older;
        section_t newer;
        longint   sampled [$];
        longint   first_request;
        int       bursts;
        bit       buffered;
        bit       passed;

        bursts = burst_edges.size();
        older  = open_section(older_beam);
        newer  = open_section(newer_beam);

        // Full-rate hits until the newer line is certainly buffered
        hits_until_buffered(stream_beams, bursts, "a pair was buffered", stream, sampled, buffered);
        if (!buffered) begin
            return;
        end
        first_request = edge_count + 1;
        deliver(older);
        deliver(newer);
        wait_deliveries();

        // The SRAMs were read in every cycle from the first stream request's
        // cycle 3 to the older line's compare
        passed = burst_edges.size() == bursts + 2 && ar_edges[older_beam] < ar_edges[newer_beam] &&
                 sampled.size() > 0 && sampled[0] + 3 <= burst_edges[bursts];
        check(passed, $sformatf("beams %0d and %0d not fetched in order under the stream of hits", older_beam,
                                newer_beam));
        foreach (sampled[index]) begin
            if (!late_seen.exists(sampled[index]) || late_seen[sampled[index]]) begin
                fail($sformatf("stream request at edge %0d not answered from the SRAMs", sampled[index]));
                passed = 0;
            end
        end
        for (int beat = 0; beat < 2; beat++) begin
            if (beat_of(model.address_of(older_beam), beat) == beat_of(model.address_of(newer_beam), beat)) begin
                fail($sformatf("beams %0d and %0d have equal weights in beat %0d", older_beam, newer_beam, beat));
                passed = 0;
            end
        end
        for (int request = 0; request < 2; request++) begin
            longint edge_number;
            edge_number = first_request + 2 * request;
            if (!late_seen.exists(edge_number) || late_seen[edge_number]) begin
                fail($sformatf("beam %0d requested at edge %0d not sent from the fill buffer",
                               request == 0 ? older_beam : newer_beam, edge_number));
                passed = 0;
            end
        end
        if (passed) begin
            pairs++;
        end

        // Each bypass slot has written its line
        model.now = edge_count;
        model.settle();
    endtask

    // The newer line of each pair goes to each way of sixteen sets in turn,
    // four new beams to a set. The stream reads four lines of another set,
    // and the older lines take the ways of a spare set.
    task automatic entry_pairs(input int first_set, input int stream_set, input int spare_set, input int tag,
                               inout int pairs);
        logic [14:0] stream_beams [4];
        section_t    stream [$];

        open_stream(stream_set, tag, stream_beams, stream);

        for (int pair = 0; pair < 64; pair++) begin
            logic [14:0] older_beam;
            logic [14:0] newer_beam;
            older_beam = beam_at(spare_set, tag + 8 + pair);
            newer_beam = beam_at(first_set + pair % 16, tag + 4 + pair / 16);
            entry_pair(stream_beams, older_beam, newer_beam, stream, pairs);
        end
        deliver_all(stream);
        settle();
    endtask

    // Three new lines are fetched under full-rate hits, so the older two hold
    // both fill-buffer entries unwritten and the third waits for an entry.
    // After the last stream request, sampled at edge n, the older line's rows
    // are written in cycles n+5 and n+6 and reported written in cycle n+7.
    // Its delivery is sampled at edge n+gap, so with gap 3 to 5 it compares
    // while the line is still buffered or in the cycle of the written report,
    // and its bypass reads the entry that the third line takes next.
    task automatic written_under_bypass(input logic [14:0] stream_beams [4], input logic [14:0] older_beam,
                                        input logic [14:0] newer_beam, input logic [14:0] third_beam,
                                        input int gap, inout section_t stream [$]);
        section_t older;
        section_t newer;
        section_t third;
        longint   sampled [$];
        int       bursts;
        bit       buffered;

        bursts = burst_edges.size();
        older  = open_section(older_beam);
        newer  = open_section(newer_beam);
        third  = open_section(third_beam);

        // Full-rate hits until both older lines are certainly buffered
        hits_until_buffered(stream_beams, bursts, "two lines were buffered", stream, sampled, buffered);
        if (!buffered) begin
            return;
        end
        check(ar_edges[older_beam] < ar_edges[newer_beam] && ar_edges[newer_beam] < ar_edges[third_beam] &&
              sampled[0] + 3 <= burst_edges[bursts],
              $sformatf("beams %0d, %0d and %0d not fetched in order under the stream of hits", older_beam,
                        newer_beam, third_beam));
        for (int beat = 0; beat < 2; beat++) begin
            check(beat_of(model.address_of(older_beam), beat) != beat_of(model.address_of(third_beam), beat),
                  $sformatf("beams %0d and %0d have equal weights in beat %0d", older_beam, third_beam, beat));
        end

        // Older line requested as its rows are written
        wait_edge(sampled[$] + gap - 1);
        deliver(older);
        deliver(newer);
        wait_deliveries();

        // Third line through the released entry
        settle();
        deliver(third);
        wait_deliveries();
    endtask

    // One case for each gap, with new beams in three sets and a stream of
    // hits on a fourth
    task automatic written_under_bypass_gaps(input int first_set, input int stream_set, input int tag);
        logic [14:0] stream_beams [4];
        section_t    stream [$];

        open_stream(stream_set, tag, stream_beams, stream);

        for (int gap = 3; gap <= 5; gap++) begin
            written_under_bypass(stream_beams, beam_at(first_set, tag + gap), beam_at(first_set + 1, tag + gap),
                                 beam_at(first_set + 2, tag + gap), gap, stream);
        end
        deliver_all(stream);
        settle();
    endtask

    // ========================================================================
    // Run: fill queue stalls and forwarding
    // ========================================================================

    task automatic fill_queue_full(input int tag, inout section_t sections [$]);
        memory.hold_data = 1;
        for (int index = 0; index < FILL_SLOTS; index++) begin
            sections.push_back(open_section(beam_at(index, tag)));
        end
        wait_descriptors();
        cycles(30);
        check(outstanding == FILL_SLOTS, $sformatf("%0d bursts outstanding, expected 16", outstanding));
    endtask

    task automatic run_fill_queue();
        section_t    sections [$];
        section_t    pairs [$];
        section_t    stalled;
        section_t    reused;
        logic [14:0] beam;

        memory.latency = 6;
        enable_block(40'h00_0400_0000);

        // A stalled probe reads idle; its request then marks the handle
        // delivered early, and the probe must see that and drop
        fill_queue_full(1100, sections);
        stalled = open_section(beam_at(20, 1100));
        cycles(20);
        deliver(stalled);

        // Two probes of one beam, with another beam of its set between, wait
        // behind the stalled one: one burst for the beam
        beam = beam_at(21, 1100);
        pairs.push_back(open_section(beam));
        pairs.push_back(open_section(beam_at(21, 1101)));
        pairs.push_back(open_section(beam));
        cycles(20);
        memory.hold_data = 0;
        settle();
        check(!ar_count.exists(stalled.beam), "stalled probe pinned a section delivered early");
        check(ar_count[beam] == 1, $sformatf("beam fetched %0d times", ar_count[beam]));
        deliver_all(pairs);

        // Two probes of one beam in successive cycles, unstalled
        beam = beam_at(22, 1100);
        pairs.push_back(open_section(beam));
        pairs.push_back(open_section(beam));
        settle();
        check(ar_count[beam] == 1, "back-to-back probes fetched one beam twice");
        deliver_all(pairs);
        deliver_all(sections);

        // The handle of the passed section is reused after 80 descriptors
        for (int index = 0; index < REUSE_DISTANCE; index++) begin
            sections.push_back(open_section(beam_at(index % FILL_SLOTS, 1100)));
        end
        settle();
        model.claim_handle(stalled.handle);
        send_descriptor(stalled.beam, stalled.handle);
        settle();
        deliver(stalled);
        deliver_all(sections);
        occupy_set(20, 1110, sections);
        settle();
        deliver_all(sections);
        check_counters();
    endtask

    // ========================================================================
    // Run: many sections of one beam, and handle reuse
    // ========================================================================

    task automatic run_sections();
        section_t    many [$];
        section_t    sections [$];
        section_t    late_one;
        section_t    next;
        section_t    reused;
        section_t    uncached;
        longint      accepted;

        memory.latency = 6;
        enable_block(40'h00_0000_0000);

        // 300 sections pin beam 7; beam 9 behind them is fetched at once
        for (int index = 0; index < 300; index++) begin
            many.push_back(open_section(15'd7));
        end
        uncached = open_section(15'd9);
        wait_descriptors();
        accepted = last_accept_edge;
        settle();
        check(ar_edges.exists(15'd9) && ar_edges[15'd9] <= accepted + 32, "beam 9 fetched late");
        deliver(uncached);
        shuffle(many);
        deliver_all(many);
        settle();
        occupy_set(set_of(15'd7), 1200, sections);
        settle();
        deliver_all(sections);

        // A descriptor waits behind a full fill queue while its request passes;
        // its handle returns only after 80 further descriptors
        for (int index = 0; index < 8; index++) begin
            sections.push_back(open_section(beam_at(24 + index, 1210)));
        end
        settle();
        deliver_all(sections);
        fill_queue_full(1220, sections);
        late_one = open_section(beam_at(25, 1230));
        cycles(20);
        deliver(late_one);
        for (int index = 0; index < REUSE_DISTANCE; index++) begin
            many.push_back(open_section(beam_at(24 + index % 8, 1210)));
        end
        cycles(40);
        memory.hold_data = 0;
        settle();
        check(!ar_count.exists(late_one.beam), "passed section fetched its beam");
        model.claim_handle(late_one.handle);
        reused = '{beam_at(26, 1230), late_one.handle};
        send_descriptor(reused.beam, reused.handle);
        settle();
        deliver(reused);
        deliver_all(many);
        deliver_all(sections);
        occupy_set(26, 1240, sections);
        settle();
        deliver_all(sections);
        check_counters();
    endtask

    // ========================================================================
    // Run: every handle
    // ========================================================================

    // Every handle pinned by its probe and released by its request
    task automatic pin_every_handle(input logic [14:0] beams [128]);
        section_t batch [$];
        section_t sections [$];
        for (int first = 0; first < HANDLES; first += 64) begin
            for (int index = first; index < first + 64; index++) begin
                batch.push_back(open_section(beams[index % 128]));
            end
            if (sections.size() > 0) begin
                deliver_all(sections);
            end else begin
                wait_descriptors();
                cycles(PROBE_MARGIN);
            end
            sections = batch;
            batch.delete();
        end
        wait_descriptors();
        cycles(PROBE_MARGIN);
        deliver_all(sections);
    endtask

    // Every handle is pinned and released, then delivered early and dropped
    // by its probe, then pinned again, over all 128 lines; afterwards every
    // way must be a victim
    task automatic run_handles();
        section_t    lines [$];
        section_t    batch [$];
        section_t    sections [$];
        logic [14:0] beams [128];

        memory.latency = 6;
        enable_block(40'h00_0200_0000);
        for (int line = 0; line < 128; line++) begin
            beams[line] = beam_at(line % SETS, 1400 + line / SETS);
            lines.push_back(open_section(beams[line]));
        end
        settle();
        deliver_all(lines);
        settle();

        pin_every_handle(beams);

        // Delivered early, then dropped by its probe
        for (int first = 0; first < HANDLES; first += 64) begin
            for (int index = first; index < first + 64; index++) begin
                batch.push_back('{beams[(index * 5) % 128], model.take_handle()});
            end
            foreach (sections[index]) begin
                send_descriptor(sections[index].beam, sections[index].handle);
            end
            sections = batch;
            deliver_all(batch);
        end
        foreach (sections[index]) begin
            send_descriptor(sections[index].beam, sections[index].handle);
        end
        settle();
        pin_every_handle(beams);
        settle();

        for (int set = 0; set < SETS; set++) begin
            occupy_set(set, 1410, batch);
        end
        settle();
        deliver_all(batch);
        fetch_every_handle(1420);
        check_counters();
    endtask

    // Every handle's probe queues a fill for a beam not cached, 64 sections
    // at a time, two new beams a set, starting with the least recently used
    // handle
    task automatic fetch_every_handle(input int tag);
        section_t batch [$];
        int       first_handle;
        int       handle;
        first_handle = model.next_handle;
        for (int first = 0; first < HANDLES; first += 64) begin
            for (int index = 0; index < 64; index++) begin
                handle = (first_handle + first + index) % HANDLES;
                model.claim_handle(handle);
                batch.push_back('{beam_at(index % SETS, tag + 2 * (first / 64) + index / SETS), handle});
                send_descriptor(batch[index].beam, handle);
            end
            settle();
            deliver_all(batch);
        end
        settle();
    endtask

    // ========================================================================
    // Run: probes and deliveries that meet
    // ========================================================================

    // Descriptor and request of one handle at each offset between them. An
    // early handle has had a request already, so the second is a fault when
    // it compares before the probe.
    task automatic same_handle(input logic [14:0] beam, input int offset, input bit early = 0,
                               input bit fault = 0);
        logic [63:0] word;
        int          handle;
        outcome_e    outcome;
        handle = model.take_handle();
        if (early) begin
            send_request(beam, handle);
            cycles(30);
        end
        word   = descriptor(beam, 11'(handle), random.next());
        model.now = edge_count;
        outcome = early ? model.collide_early(word, fault) : model.collide(word);
        if (offset < 0) begin
            present(beam, handle, outcome);
            cycles(-offset - 1);
        end
        descriptor_queue.push_back(word);
        descriptor_skip.push_back(1);
        if (offset >= 0) begin
            cycles(offset);
            present(beam, handle, outcome);
        end
        settle();
    endtask

    // Four ready, unpinned lines of a set, probed and delivered in order, so
    // that the first is the least recently used. A probe of the first line's
    // beam with a new handle, accepted at edge t, compares in cycle t + 4
    // with the delivery of that handle requested at t + 2, and the pin and
    // the unpin cancel. The probe still hits and makes the line the most
    // recently used, so a fifth beam accepted at t + gap evicts the second
    // line. Requests ahead of their descriptors then show which beams stay.
    task automatic cancelled_pin_order(input int set, input int gap, input int tag);
        section_t          sections [$];
        section_t          hit;
        section_t          fifth;
        section_t          early [WAYS + 1];
        logic [14:0]       beams [WAYS];
        logic [63:0]       word;
        longint            accepted;
        longint            sampled [WAYS + 1];
        int                fetched;
        string             name;
        timed_descriptor_t descriptors [$];
        request_t          planned [$];

        name = $sformatf("cancelled pin in set %0d, fifth beam %0d cycles later", set, gap);
        for (int way = 0; way < WAYS; way++) begin
            beams[way] = beam_at(set, tag + way);
            sections.push_back(open_section(beams[way]));
        end
        settle();
        deliver_all(sections);
        settle();

        hit.beam     = beams[0];
        hit.handle   = model.take_handle();
        fifth.beam   = beam_at(set, tag + WAYS);
        fifth.handle = model.take_handle();
        fetched      = fetches(beams[0]);
        word         = descriptor(hit.beam, 11'(hit.handle), random.next());
        accepted     = edge_count + 8;
        descriptors.push_back('{word, 1, accepted});
        descriptors.push_back('{descriptor(fifth.beam, 11'(fifth.handle), random.next()), 0, accepted + gap});
        planned.push_back(timed_request(accepted + 2, hit, order_pair(word, 1), 0));
        send_timed(descriptors, planned, name);
        settle();
        check(fetches(fifth.beam) == 1, $sformatf("%s: fifth beam fetched %0d times", name, fetches(fifth.beam)));
        deliver(fifth);
        settle();

        // The first line stays and the second is gone
        for (int index = 0; index <= WAYS; index++) begin
            early[index] = '{index < WAYS ? beams[index] : fifth.beam, model.take_handle()};
            sampled[index] = edge_count + 1;
            send_request(early[index].beam, early[index].handle);
        end
        wait_deliveries();
        for (int index = 0; index <= WAYS; index++) begin
            if (index == 1) begin
                check(late_seen.exists(sampled[index]) && late_seen[sampled[index]],
                      $sformatf("%s: beam 1 of the set still cached, so the fifth beam evicted another line", name));
            end else begin
                check(late_seen.exists(sampled[index]) && !late_seen[sampled[index]],
                      $sformatf("%s: beam %0d of the set not cached", name, index));
            end
        end
        cycles(30);
        foreach (early[index]) begin
            send_descriptor(early[index].beam, early[index].handle);
        end
        settle();

        // A probe of the first line's beam hits and fetches nothing
        hit = open_section(beams[0]);
        settle();
        check(fetches(beams[0]) == fetched, $sformatf("%s: beam of the first line fetched again", name));
        deliver(hit);
        settle();
    endtask

    task automatic run_collisions();
        section_t sections [$];
        section_t pinned [$];
        section_t remaining [$];
        int       set;
        int       together;

        memory.latency = 6;
        enable_block(40'h00_0000_4000);

        // Cached beams, one a set
        for (int set = 0; set < 12; set++) begin
            sections.push_back(open_section(beam_at(set, 1300)));
        end
        settle();
        deliver_all(sections);
        settle();

        for (int offset = -4; offset < 8; offset++) begin
            same_handle(beam_at(offset + 4, 1300), offset);
            same_handle(beam_at(offset + 16, 1300), offset);
        end

        // The probe fetched its beam from the first offset at which the
        // delivery no longer compares before it, so the two compare in the
        // same cycle at that offset
        together = 8;
        for (int offset = 7; offset >= -4; offset--) begin
            if (ar_count.exists(beam_at(offset + 16, 1300))) begin
                together = offset;
            end
        end
        check(together > -4 && together < 8, $sformatf("probe and delivery of one handle met at offset %0d", together));
        for (int offset = together; offset < 8; offset++) begin
            check(ar_count.exists(beam_at(offset + 16, 1300)),
                  $sformatf("probe after its delivery at offset %0d fetched nothing", offset));
        end

        // A second request of an early handle around its probe: no fault
        // once they compare in the same cycle
        for (int offset = together - 2; offset <= together + 2; offset++) begin
            if (offset >= -4 && offset < 8) begin
                same_handle(beam_at(offset + 4, 1300), offset, 1, offset < together);
            end
        end

        // A hit whose pin cancels still makes its line the most recently
        // used, for a probe in the next cycle and for one a cycle later
        cancelled_pin_order(30, 1, 1390);
        cancelled_pin_order(31, 2, 1390);

        // No pin is left: every way of every set is a victim
        for (int set = 0; set < 28; set++) begin
            occupy_set(set, 1310, pinned);
        end
        settle();

        // A delivery unpins the last pin of a line while a probe of its full
        // set looks for a victim: the new beam is fetched after the unpin
        for (int offset = -4; offset < 8; offset++) begin
            section_t    victim;
            section_t    newcomer;
            set = offset + 4;
            victim = pinned[4 * set];
            if (offset < 0) begin
                deliver(victim);
                cycles(-offset);
                newcomer = open_section(beam_at(set, 1320));
            end else begin
                newcomer = open_section(beam_at(set, 1320));
                cycles(offset);
                deliver(victim);
            end
            sections.push_back(newcomer);
            settle();
        end

        // A probe evicts an unpinned line while that beam is requested
        for (int offset = -4; offset < 8; offset++) begin
            section_t    victim;
            set = offset + 4;
            victim = pinned[4 * set + 1];
            deliver(victim);
            settle();
            if (offset < 0) begin
                send_request(victim.beam, model.take_handle());
                cycles(-offset);
                sections.push_back(open_section(beam_at(set, 1330)));
            end else begin
                sections.push_back(open_section(beam_at(set, 1330)));
                cycles(offset);
                send_request(victim.beam, model.take_handle());
            end
            settle();
        end

        foreach (pinned[index]) begin
            if (index >= 48 || index % 4 >= 2) begin
                remaining.push_back(pinned[index]);
            end
        end
        deliver_all(remaining);
        deliver_all(sections);
        check_counters();
    endtask

    // ========================================================================
    // Run: section-state writes around a section read
    // ========================================================================

    // Cycles of the two reads, with the descriptor accepted at edge A and
    // the request sampled at edge R, window empty and probe idle:
    //
    //   probe     decode A + 2, read (P1) A + 3, act (P2) A + 4, write A + 5
    //   delivery  decode R,     read R + 1,      act R + 2,      write R + 3
    //
    // A write "lands" in the cycle before the edge that stores it. The
    // delivery acts first when R + 2 < A + 4, and at R = A + 2 both act in
    // one cycle with the probe first.

    int section_case = 0;
    int stall_case   = 0;

    // Each case has its own handle H = 1024 + 128g + 2i, so that H ^ 64
    // (same low part, next group of 64) and H ^ 1 (same group) are unused
    function automatic int case_handle(input int number);
        int handle;
        handle = 1024 + 128 * (number / 32) + 2 * (number % 32);
        model.claim_handle(handle);
        return handle;
    endfunction

    // New beams in sets 16 to 23, cached lines in sets 24 to 27
    function automatic logic [14:0] new_beam(input int number);
        return beam_at(16 + number % 8, 1600 + number);
    endfunction

    function automatic logic [14:0] cached_beam(input int number);
        return beam_at(24 + number % 4, 1500);
    endfunction

    function automatic int fetches(input logic [14:0] beam);
        return ar_count.exists(beam) ? ar_count[beam] : 0;
    endfunction

    task automatic read_count(input logic [11:0] address, output int unsigned count);
        logic [31:0] data;
        read_register(address, data);
        count = data;
    endtask

    // Descriptors accepted and requests sampled at the edges they name
    task automatic send_timed(input timed_descriptor_t descriptors [$], input request_t planned [$], input string name);
        longint last;
        last = 0;
        foreach (planned[index]) begin
            check(planned[index].sampled > edge_count + 1, $sformatf("%s: request planned too late", name));
            if (planned[index].sampled > last) begin
                last = planned[index].sampled;
            end
        end
        foreach (descriptors[index]) begin
            check(descriptors[index].accepted > edge_count + 1, $sformatf("%s: descriptor planned too late", name));
            if (descriptors[index].accepted > last) begin
                last = descriptors[index].accepted;
            end
        end
        while (edge_count < last) begin
            foreach (planned[index]) begin
                if (edge_count + 1 == planned[index].sampled) begin
                    schedule_request(planned[index].beam, planned[index].handle, planned[index].outcome,
                                     planned[index].modelled);
                end
            end
            foreach (descriptors[index]) begin
                if (edge_count + 1 == descriptors[index].accepted) begin
                    descriptor_queue.push_back(descriptors[index].word);
                    descriptor_skip.push_back(descriptors[index].skip);
                end
            end
            @(posedge clk);
        end
        @(posedge clk);
        foreach (descriptors[index]) begin
            check(accepted_at.exists(descriptors[index].accepted),
                  $sformatf("%s: descriptor not accepted at edge %0d", name, descriptors[index].accepted));
        end
    endtask

    function automatic request_t timed_request(input longint sampled, input section_t section, input outcome_e outcome,
                                               input bit modelled);
        request_t planned;
        planned.sampled  = sampled;
        planned.beam     = section.beam;
        planned.handle   = section.handle;
        planned.outcome  = outcome;
        planned.modelled = modelled;
        return planned;
    endfunction

    // The model takes a probe and a request of one handle in the order in
    // which the pipelines act. Its margin between probe and request does not
    // apply, because the order is given here.
    function automatic outcome_e order_pair(input logic [63:0] word, input bit probe_first);
        logic [14:0] beam;
        int          handle;
        outcome_e    outcome;
        beam      = word[14:0];
        handle    = word[63:53];
        model.now = edge_count;
        model.descriptors++;
        model.accept_mark[handle] = model.descriptors;
        if (probe_first) begin
            void'(model.probe(word));
            model.section_probed[handle] = -NEVER;
            outcome = model.deliver(beam, handle, 0);
        end else begin
            outcome = model.deliver(beam, handle, 0);
            void'(model.probe(word));
        end
        return outcome;
    endfunction

    // Two further requests of a handle show its state in PROTOCOL_COUNT.
    // From idle the first marks it delivered early and the second is a
    // fault, from delivered early both are faults, and from pinned the first
    // unpins and neither is. The handle is then retired.
    task automatic expect_section(input section_t section, input section_e wanted, input string name);
        int unsigned counts [3];
        int unsigned faults [2];
        int unsigned expected [2];
        read_count(PROTOCOL_COUNT, counts[0]);
        for (int index = 0; index < 2; index++) begin
            send_request(section.beam, section.handle);
            cycles(4);
            read_count(PROTOCOL_COUNT, counts[index + 1]);
            faults[index] = counts[index + 1] - counts[index];
        end
        case (wanted)
            SECTION_PINNED: expected = '{0, 0};
            SECTION_EARLY:  expected = '{1, 1};
            default:        expected = '{0, 1};
        endcase
        check(faults[0] == expected[0] && faults[1] == expected[1],
              $sformatf("%s: handle %0d gave faults %0d and %0d, expected %0d and %0d for %s", name, section.handle,
                        faults[0], faults[1], expected[0], expected[1], wanted.name()));
        model.section_open[section.handle] = 1;
    endtask

    // Descriptor and request of one handle, the request at edge A + offset.
    // Up to offset 2 the delivery's write lands from A to A + 5, around the
    // probe's decode and read. From offset 3 the probe's write lands in the
    // delivery's cycle 2 (compare), 1 (read), 0 (decode) and before. An idle
    // handle's probe fetches a new beam only when it acts first. On an early
    // handle, the request is a second one and a fault only when it acts
    // first.
    task automatic same_handle_read(input bit early, input int offset);
        int                number;
        string             name;
        section_t          section;
        logic [63:0]       word;
        bit                probe_first;
        int unsigned       misses [2];
        int unsigned       faults [2];
        int                fetched;
        timed_descriptor_t descriptors [$];
        request_t          planned [$];

        number         = section_case++;
        name           = $sformatf("%s handle, request at offset %0d", early ? "early" : "idle", offset);
        section.handle = case_handle(number);
        section.beam   = early ? cached_beam(number) : new_beam(number);
        if (early) begin
            send_request(section.beam, section.handle);
            settle();
        end
        fetched = fetches(section.beam);
        read_count(MISS_COUNT, misses[0]);
        read_count(PROTOCOL_COUNT, faults[0]);

        probe_first = offset >= 2;
        word        = descriptor(section.beam, 11'(section.handle), random.next());
        descriptors.push_back('{word, 1, edge_count + 8});
        planned.push_back(timed_request(edge_count + 8 + offset, section, order_pair(word, probe_first), 0));
        send_timed(descriptors, planned, name);
        settle();

        read_count(MISS_COUNT, misses[1]);
        read_count(PROTOCOL_COUNT, faults[1]);
        fetched = fetches(section.beam) - fetched;
        check(fetched == int'(!early && probe_first), $sformatf("%s: beam fetched %0d times", name, fetched));
        check(misses[1] - misses[0] == 32'(!early && probe_first),
              $sformatf("%s: MISS_COUNT rose by %0d", name, misses[1] - misses[0]));
        check(faults[1] - faults[0] == 32'(early && !probe_first),
              $sformatf("%s: PROTOCOL_COUNT rose by %0d", name, faults[1] - faults[0]));
        expect_section(section, (early && probe_first) ? SECTION_EARLY : SECTION_IDLE, name);
    endtask

    // A write to a neighbour N of H (H ^ 64 or H ^ 1) lands in cycle
    // A + landing and must leave H's outcome alone.
    //   kind 0  H idle, its probe fetches. N's request marks N early.
    //   kind 1  H early, its probe drops. N's request unpins N.
    //   kind 2  H early, its probe drops. N's probe pins N.
    task automatic neighbour_read(input int kind, input int flip, input int landing);
        int                number;
        string             name;
        section_t          section;
        section_t          neighbour;
        int unsigned       misses [2];
        int unsigned       faults [2];
        int                fetched;
        longint            accepted;
        timed_descriptor_t descriptors [$];
        request_t          planned [$];

        number           = section_case++;
        name             = $sformatf("neighbour H ^ %0d, kind %0d, write in cycle A + %0d", flip, kind, landing);
        section.handle   = case_handle(number);
        section.beam     = kind == 0 ? new_beam(number) : cached_beam(number);
        neighbour.handle = section.handle ^ flip;
        neighbour.beam   = cached_beam(number + 1);
        model.claim_handle(neighbour.handle);
        if (kind != 0) begin
            send_request(section.beam, section.handle);
        end
        if (kind == 1) begin
            send_descriptor(neighbour.beam, neighbour.handle);
        end
        settle();
        fetched = fetches(section.beam);
        read_count(MISS_COUNT, misses[0]);
        read_count(PROTOCOL_COUNT, faults[0]);

        accepted = edge_count + 8;
        if (kind == 2) begin
            descriptors.push_back('{descriptor(neighbour.beam, 11'(neighbour.handle), random.next()), 0,
                                    accepted + landing - 5});
        end else begin
            planned.push_back(timed_request(accepted + landing - 3, neighbour, OUTCOME_NONE, 1));
        end
        descriptors.push_back('{descriptor(section.beam, 11'(section.handle), random.next()), 0, accepted});
        send_timed(descriptors, planned, name);
        settle();

        read_count(MISS_COUNT, misses[1]);
        read_count(PROTOCOL_COUNT, faults[1]);
        fetched = fetches(section.beam) - fetched;
        check(fetched == int'(kind == 0), $sformatf("%s: beam of H fetched %0d times", name, fetched));
        check(misses[1] - misses[0] == 32'(kind == 0), $sformatf("%s: MISS_COUNT rose by %0d", name, misses[1] - misses[0]));
        check(faults[1] - faults[0] == 0, $sformatf("%s: PROTOCOL_COUNT rose by %0d", name, faults[1] - faults[0]));
        if (kind == 0) begin
            send_descriptor(neighbour.beam, neighbour.handle);
        end
        if (kind == 2) begin
            deliver(neighbour);
        end
        expect_section(section, kind == 0 ? SECTION_PINNED : SECTION_IDLE, name);
    endtask

    // A write to a neighbour N of H lands in cycle R + landing of H's
    // delivery, with H pinned long before, and must not stop the unpin.
    //   kind 0  N's probe drops, N delivered early, and writes idle.
    //   kind 1  N's request marks N early. It can land only in R and
    //           R + 1, because requests are two cycles apart at least.
    task automatic neighbour_delivery_read(input int kind, input int flip, input int landing);
        int                number;
        string             name;
        section_t          section;
        section_t          neighbour;
        int unsigned       misses [2];
        int unsigned       faults [2];
        longint            sampled;
        timed_descriptor_t descriptors [$];
        request_t          planned [$];

        number           = section_case++;
        name             = $sformatf("delivery, neighbour H ^ %0d, kind %0d, write in cycle R + %0d", flip, kind, landing);
        section.handle   = case_handle(number);
        section.beam     = cached_beam(number);
        neighbour.handle = section.handle ^ flip;
        neighbour.beam   = cached_beam(number + 1);
        model.claim_handle(neighbour.handle);
        send_descriptor(section.beam, section.handle);
        if (kind == 0) begin
            send_request(neighbour.beam, neighbour.handle);
        end
        settle();
        read_count(MISS_COUNT, misses[0]);
        read_count(PROTOCOL_COUNT, faults[0]);

        sampled = edge_count + 12;
        planned.push_back(timed_request(sampled, section, OUTCOME_NONE, 1));
        if (kind == 0) begin
            descriptors.push_back('{descriptor(neighbour.beam, 11'(neighbour.handle), random.next()), 0,
                                    sampled + landing - 5});
        end else begin
            planned.push_back(timed_request(sampled + landing - 3, neighbour, OUTCOME_NONE, 1));
        end
        send_timed(descriptors, planned, name);
        settle();

        read_count(MISS_COUNT, misses[1]);
        read_count(PROTOCOL_COUNT, faults[1]);
        check(misses[1] == misses[0], $sformatf("%s: MISS_COUNT rose by %0d", name, misses[1] - misses[0]));
        check(faults[1] == faults[0], $sformatf("%s: PROTOCOL_COUNT rose by %0d", name, faults[1] - faults[0]));
        if (kind == 1) begin
            send_descriptor(neighbour.beam, neighbour.handle);
        end
        expect_section(section, SECTION_IDLE, name);
    endtask

    // H waits in the head register (P1) behind a probe S that stalls in P2
    // on a full fill queue, with K behind it, while a write lands in cycle
    // A + landing. The queue gets room 30 cycles later, and only then does
    // H read. The write is H's own request (flip 0), which makes the probe
    // drop, or a neighbour's, which must not. K is idle in the first case and
    // delivered early in the others, so that a read through K's selects
    // changes H's outcome.
    task automatic stalled_read(input int flip, input int landing);
        int                number;
        int                stall;
        string             name;
        section_t          queued [$];
        section_t          section;
        section_t          stalled;
        section_t          behind;
        section_t          neighbour;
        logic [63:0]       word;
        int unsigned       misses [2];
        int unsigned       faults [2];
        longint            accepted;
        timed_descriptor_t descriptors [$];
        request_t          planned [$];

        number = section_case++;
        stall  = stall_case++;
        name   = flip == 0 ? $sformatf("stalled, own request, write in cycle A + %0d", landing)
                           : $sformatf("stalled, neighbour H ^ %0d, write in cycle A + %0d", flip, landing);
        fill_queue_full(1700 + stall, queued);
        section.handle = case_handle(number);
        section.beam   = new_beam(number);
        stalled        = '{beam_at(28 + stall % 4, 1800 + stall), model.take_handle()};
        behind         = '{cached_beam(number), model.take_handle()};
        if (flip != 0) begin
            neighbour.handle = section.handle ^ flip;
            neighbour.beam   = cached_beam(number + 1);
            model.claim_handle(neighbour.handle);
            send_request(behind.beam, behind.handle);
            cycles(4);
        end
        read_count(MISS_COUNT, misses[0]);
        read_count(PROTOCOL_COUNT, faults[0]);

        accepted = edge_count + 8;
        word     = descriptor(section.beam, 11'(section.handle), random.next());
        descriptors.push_back('{descriptor(stalled.beam, 11'(stalled.handle), random.next()), 0, accepted - 1});
        descriptors.push_back('{word, flip == 0, accepted});
        descriptors.push_back('{descriptor(behind.beam, 11'(behind.handle), random.next()), 0, accepted + 1});
        if (flip == 0) begin
            planned.push_back(timed_request(accepted + landing - 3, section, order_pair(word, 0), 0));
        end else begin
            planned.push_back(timed_request(accepted + landing - 3, neighbour, OUTCOME_NONE, 1));
        end
        send_timed(descriptors, planned, name);
        cycles(30);
        check(outstanding == FILL_SLOTS && !ar_count.exists(stalled.beam),
              $sformatf("%s: probe did not stall on the full fill queue", name));
        memory.hold_data = 0;
        settle();

        read_count(MISS_COUNT, misses[1]);
        read_count(PROTOCOL_COUNT, faults[1]);
        check(fetches(section.beam) == int'(flip != 0),
              $sformatf("%s: beam of H fetched %0d times", name, fetches(section.beam)));
        check(misses[1] - misses[0] == 32'(1 + (flip != 0)),
              $sformatf("%s: MISS_COUNT rose by %0d", name, misses[1] - misses[0]));
        check(faults[1] - faults[0] == 0, $sformatf("%s: PROTOCOL_COUNT rose by %0d", name, faults[1] - faults[0]));
        deliver(stalled);
        if (flip == 0) begin
            deliver(behind);
        end else begin
            send_descriptor(neighbour.beam, neighbour.handle);
        end
        deliver_all(queued);
        settle();
        expect_section(section, flip == 0 ? SECTION_IDLE : SECTION_PINNED, name);
    endtask

    task automatic run_section_read();
        section_t sections [$];
        int       flips [2] = '{64, 1};

        // Runs second in the sections run, after a quiet core reset
        memory.latency = 6;
        enable_block(40'h00_0100_0000);
        for (int set = 24; set < 28; set++) begin
            sections.push_back(open_section(beam_at(set, 1500)));
        end
        settle();
        deliver_all(sections);
        settle();

        // One handle, delivery write before, in and after the probe's read
        // window, then probe write before and in the delivery's
        for (int offset = -3; offset <= 7; offset++) begin
            same_handle_read(0, offset);
        end
        for (int offset = -1; offset <= 7; offset++) begin
            same_handle_read(1, offset);
        end

        // Neighbours in the same cycles, then around the delivery's decode
        // (R), read (R + 1) and compare (R + 2)
        foreach (flips[index]) begin
            for (int landing = 0; landing <= 5; landing++) begin
                neighbour_read(0, flips[index], landing);
                neighbour_read(1, flips[index], landing);
            end
            for (int landing = 0; landing <= 4; landing++) begin
                neighbour_read(2, flips[index], landing);
            end
            for (int landing = -2; landing <= 2; landing++) begin
                neighbour_delivery_read(0, flips[index], landing);
            end
            for (int landing = 0; landing <= 1; landing++) begin
                neighbour_delivery_read(1, flips[index], landing);
            end
        end

        // Stalled probe, write in the decode cycle (A + 2) and held cycles
        for (int landing = 0; landing <= 7; landing++) begin
            stalled_read(0, landing);
        end
        foreach (flips[index]) begin
            for (int landing = 0; landing <= 7; landing++) begin
                stalled_read(flips[index], landing);
            end
        end

        // No pin is left: every way of every set is a victim
        for (int set = 0; set < SETS; set++) begin
            occupy_set(set, 1900, sections);
        end
        settle();
        deliver_all(sections);
        check_counters();
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    task automatic finish_run();
        wait_deliveries();
        if (hit_total > 0) begin
            $display("FIGURE hit_latency_cycles %0d", hit_latency);
        end
        foreach (model.complaints[index]) begin
            fail($sformatf("scenario: %s", model.complaints[index]));
        end
        $display("NOTE %s: %0d edges, %0d hits, %0d late, %0d misses", test_name, edge_count, model.hits,
                 model.lates, model.misses);
        if (errors > 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    initial begin
        logic [63:0] seed;
        seed = 64'd1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("error_limit=%d", error_limit));
        random = new(seed);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end

        repeat (RESET_EDGES) @(posedge clk);
        @(negedge clk);
        while (!lite_clk) begin
            @(negedge clk);
        end
        rst_n      = 1;
        lite_rst_n = 1;
        repeat (2) @(posedge clk);
        while (!judging) begin
            @(posedge clk);
        end

        case (test_name)
            "workload":     run_workload();
            "fill_rate":    run_fill_rate();
            "core_reset":   run_core_reset();
            "lite_reset":   run_lite_reset();
            "errors":       run_errors();
            "protocol":     run_protocol();
            "pinned_set":   run_pinned_set();
            "bypass":       run_bypass();
            "fill_queue":   run_fill_queue();
            "sections": begin
                run_sections();
                quiet_core_reset();
                run_section_read();
            end
            "collisions":   run_collisions();
            "handles":      run_handles();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
