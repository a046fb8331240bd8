// ============================================================================
// bwc_deliver.sv
// Delivery pipeline, line lookup, read control and unpin
// ============================================================================

module bwc_deliver (
    input  logic        clk,
    input  logic        rst,
    input  logic        active,

    // Delivery request
    input  logic        req_valid,
    // Bits 31:26 are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] req_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Section table
    output logic [10:0] section_read_handle,
    output logic [31:0] section_read_high,
    output logic [63:0] section_read_low,
    input  logic [1:0]  section_read_state,
    output logic        section_write_valid,
    output logic [10:0] section_write_handle,
    output logic [1:0]  section_write_state,
    input  logic        probe_write_valid,
    input  logic [10:0] probe_write_handle,
    input  logic [1:0]  probe_write_state,

    // Probe in its P2 stage
    input  logic        probe_act_valid,
    input  logic [10:0] probe_act_handle,
    input  logic [4:0]  probe_act_set,
    input  logic        probe_act_pin,
    input  logic        probe_act_replace,
    input  logic [6:0]  probe_act_line,

    // Delivery tag copy
    output logic        tag_read_enable,
    output logic [4:0]  tag_read_address,
    input  logic [45:0] tag_read_data,
    input  logic        last_write_valid,
    input  logic [4:0]  last_write_set,
    input  logic [3:0]  last_write_ways,
    input  logic [10:0] last_write_entry,

    // Line table
    output logic [4:0]  lines_set,
    input  logic [7:0]  lines_state,
    input  logic [3:0]  lines_entry,
    output logic        unpin_valid,
    output logic [6:0]  unpin_line,

    // Data macros and slices
    output logic        ram_read,
    output logic [7:0]  ram_read_row,
    output logic        select_valid,
    output logic        select_ram,
    output logic        select_bypass,
    output logic        select_entry,
    output logic        select_row,
    output logic [1:0]  bypass_busy,

    // Output stage
    output logic        beat_valid,
    output logic        beat_last,
    output logic        beat_late,
    output logic [10:0] beat_handle,

    // Events
    output logic        hit_event,
    output logic        late_event,
    output logic        protocol_event
);

    localparam logic [1:0] LINE_BUFFERED  = 2'd2;
    localparam logic [1:0] LINE_READY     = 2'd3;
    localparam logic [1:0] SECTION_IDLE   = 2'd0;
    localparam logic [1:0] SECTION_PINNED = 2'd1;
    localparam logic [1:0] SECTION_EARLY  = 2'd2;

    // Request stage (edge 0)
    logic        request_valid;
    logic        request_repeat;
    logic        request_active;
    logic [14:0] request_beam;
    logic [10:0] request_handle;
    logic [31:0] port_high;
    logic [63:0] port_low;
    logic [31:0] request_high;
    logic [63:0] request_low;
    logic [4:0]  request_set;
    logic [9:0]  request_tag;

    // Compare stage (edge 1)
    logic        compare_valid;
    logic        compare_repeat;
    logic        compare_active;
    logic [4:0]  compare_set;
    logic [9:0]  compare_tag;
    logic [10:0] compare_handle;
    logic [1:0]  compare_section;

    logic [3:0][10:0] entry;
    logic [3:0]       match;
    logic [3:0]       replaced;
    logic [3:0]       ready_match;
    logic [3:0]       buffered_match;
    logic [1:0]       way;
    logic [1:0]       compare_state;
    logic             good;
    logic             serve;
    logic             acting;
    logic             same;
    logic             read_now;
    logic             bypass_now;
    logic             entry_now;
    logic             write_now;
    logic [1:0]       write_state;
    logic             unpin_now;
    logic [6:0]       unpin_now_line;
    logic             fault_now;

    // Action stage (edge 2)
    logic        action_good;
    logic        action_read;
    logic        action_bypass;
    logic        action_entry;
    logic [10:0] action_handle;

    // Second beat stage (edge 3)
    logic        second_good;
    logic        second_read;
    logic        second_bypass;
    logic        second_entry;
    logic [10:0] second_handle;

    logic        ram_first;
    logic [10:0] select_handle;

    // ------------------------------------------------------------------------
    // Request (cycle 0)
    // ------------------------------------------------------------------------

    // A request in the cycle after another is a protocol error. It sends no
    // beats but still updates its section, so no pin leaks.
    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid  <= 1'b0;
            request_repeat <= 1'b0;
            request_active <= 1'b0;
        end else begin
            request_valid  <= req_valid;
            request_repeat <= req_valid && request_valid;
            request_active <= active;
        end
    end

    // The handle's one-hot selects are registered with it, so that the
    // section-table read in cycle 1 starts from registers. They always equal
    // the decode of request_handle, since both load on the same edge from the
    // same bits.
    bwc_handle_decode u_decode (
        .handle (req_data[25:15]),
        .high   (port_high),
        .low    (port_low)
    );

    always_ff @(posedge clk) begin
        if (req_valid) begin
            request_beam   <= req_data[14:0];
            request_handle <= req_data[25:15];
            request_high   <= port_high;
            request_low    <= port_low;
        end
    end

    // ------------------------------------------------------------------------
    // Fold, tag read and section read (cycle 1)
    // ------------------------------------------------------------------------

    bwc_hash u_hash (
        .beam (request_beam),
        .set  (request_set),
        .tag  (request_tag)
    );

    assign tag_read_enable     = request_valid;
    assign tag_read_address    = request_set;
    assign section_read_handle = request_handle;
    assign section_read_high   = request_high;
    assign section_read_low    = request_low;

    always_ff @(posedge clk) begin
        if (rst) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        compare_repeat  <= request_repeat;
        compare_active  <= request_active;
        compare_set     <= request_set;
        compare_tag     <= request_tag;
        compare_handle  <= request_handle;
        compare_section <= section_read_state;
    end

    // ------------------------------------------------------------------------
    // Compare, line state and section action (cycle 2)
    // ------------------------------------------------------------------------

    // The macro read missed the write made on the edge that sampled it, and
    // that write is the last one, so it is laid over the word. A probe that
    // replaces a way in this cycle acts first, so a match on that way is late.
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            entry[index] = tag_read_data[11 * index +: 11];
            if (last_write_valid && last_write_set == compare_set && last_write_ways[index]) begin
                entry[index] = last_write_entry;
            end
            replaced[index]       = probe_act_replace && probe_act_set == compare_set
                                 && probe_act_line[1:0] == 2'(index);
            match[index]          = entry[index][10] && entry[index][9:0] == compare_tag;
            ready_match[index]    = match[index] && !replaced[index]
                                 && lines_state[2 * index +: 2] == LINE_READY;
            buffered_match[index] = match[index] && lines_state[2 * index +: 2] == LINE_BUFFERED;
        end
    end

    assign lines_set  = compare_set;
    assign way        = {match[3] || match[2], match[3] || match[1]};
    assign good       = compare_valid && !compare_repeat;
    assign serve      = good && compare_active;
    assign read_now   = serve && |ready_match;
    assign bypass_now = serve && |buffered_match;
    assign entry_now  = |(buffered_match & lines_entry);

    // Section state with pending writes
    always_comb begin
        compare_state = compare_section;
        if (probe_write_valid && probe_write_handle == compare_handle) begin
            compare_state = probe_write_state;
        end
        if (section_write_valid && section_write_handle == compare_handle) begin
            compare_state = section_write_state;
        end
    end

    // A probe of the same handle in this cycle acts first. When it pins, this
    // delivery removes that pin again and the handle stays idle. A pinned
    // section's line is always found, because a pinned line keeps its tag.
    assign acting = compare_valid && compare_active;
    assign same   = probe_act_valid && probe_act_handle == compare_handle;

    always_comb begin
        write_now      = 1'b0;
        write_state    = SECTION_IDLE;
        unpin_now      = 1'b0;
        unpin_now_line = {compare_set, way};
        fault_now      = 1'b0;
        case (compare_state)
            SECTION_IDLE: begin
                write_now = acting;
                if (same && probe_act_pin) begin
                    unpin_now      = acting;
                    unpin_now_line = probe_act_line;
                end else begin
                    write_state = SECTION_EARLY;
                end
            end
            SECTION_PINNED: begin
                write_now = acting;
                unpin_now = acting && |match;
            end
            SECTION_EARLY: begin
                write_now   = acting && same;
                write_state = SECTION_EARLY;
                fault_now   = acting && !same;
            end
            default: ;
        endcase
    end

    // Counted at the compare stage
    assign hit_event      = good && (read_now || bypass_now);
    assign late_event     = good && !read_now && !bypass_now;
    assign protocol_event = compare_valid && (compare_repeat || fault_now);

    always_ff @(posedge clk) begin
        if (rst) begin
            section_write_valid <= 1'b0;
            unpin_valid         <= 1'b0;
            action_good         <= 1'b0;
            action_read         <= 1'b0;
            action_bypass       <= 1'b0;
        end else begin
            section_write_valid <= write_now;
            unpin_valid         <= unpin_now;
            action_good         <= good;
            action_read         <= read_now;
            action_bypass       <= bypass_now;
        end
    end

    always_ff @(posedge clk) begin
        section_write_handle <= compare_handle;
        section_write_state  <= write_state;
        unpin_line           <= unpin_now_line;
        action_handle        <= compare_handle;
        action_entry         <= entry_now;
    end

    // Data macro rows, beat 0 then beat 1
    always_ff @(posedge clk) begin
        if (rst) begin
            ram_first    <= 1'b0;
            ram_read     <= 1'b0;
            ram_read_row <= '0;
        end else begin
            ram_first <= read_now;
            ram_read  <= read_now || ram_first;
            if (read_now) begin
                ram_read_row <= {compare_set, way, 1'b0};
            end else if (ram_first) begin
                ram_read_row[0] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slice selects (cycles 4 and 5) and beats (cycles 5 and 6)
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            second_good   <= 1'b0;
            second_read   <= 1'b0;
            second_bypass <= 1'b0;
        end else begin
            second_good   <= action_good;
            second_read   <= action_read;
            second_bypass <= action_bypass;
        end
    end

    always_ff @(posedge clk) begin
        second_entry  <= action_entry;
        second_handle <= action_handle;
    end

    // Good requests are at least two cycles apart, so at most one of the
    // action and second stages holds a beat to select.
    always_ff @(posedge clk) begin
        if (rst) begin
            select_valid  <= 1'b0;
            select_ram    <= 1'b0;
            select_bypass <= 1'b0;
            select_row    <= 1'b0;
        end else begin
            select_valid  <= action_good || second_good;
            select_ram    <= action_read || second_read;
            select_bypass <= action_bypass || second_bypass;
            select_row    <= second_good;
        end
    end

    always_ff @(posedge clk) begin
        select_entry  <= action_good ? action_entry : second_entry;
        select_handle <= action_good ? action_handle : second_handle;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= select_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_last   <= select_row;
        beat_late   <= !select_ram && !select_bypass;
        beat_handle <= select_handle;
    end

    // Fill buffer entries in use from the cycle after the line-state decision
    // to the second beat's slice cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            bypass_busy <= '0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                bypass_busy[index] <= (bypass_now && entry_now == 1'(index))
                                   || (action_bypass && action_entry == 1'(index))
                                   || (second_bypass && second_entry == 1'(index));
            end
        end
    end

endmodule
