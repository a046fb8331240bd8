// ============================================================================
// bwc_lines.sv
// Line states, pin counts and LRU order
// ============================================================================

module bwc_lines (
    input  logic       clk,
    input  logic       rst,

    // Probe update
    input  logic       touch_valid,
    input  logic [6:0] touch_line,
    input  logic       touch_alloc,

    // Delivery unpin
    input  logic       unpin_valid,
    input  logic [6:0] unpin_line,

    // Fill reports
    input  logic       buffered_valid,
    input  logic [6:0] buffered_line,
    input  logic       buffered_entry,
    input  logic       error_valid,
    input  logic [6:0] error_line,
    input  logic       written_valid,
    input  logic [6:0] written_line,

    // Probe view
    input  logic [4:0]  probe_set,
    input  logic [31:0] probe_select,
    output logic [7:0]  probe_state,
    output logic [3:0] probe_pinned,
    output logic [5:0] probe_order,

    // Delivery view
    input  logic [4:0] deliver_set,
    output logic [7:0] deliver_state,
    output logic [3:0] deliver_entry
);

    localparam logic [1:0] LINE_INVALID  = 2'd0;
    localparam logic [1:0] LINE_FILLING  = 2'd1;
    localparam logic [1:0] LINE_BUFFERED = 2'd2;
    localparam logic [1:0] LINE_READY    = 2'd3;

    logic [127:0][1:0]  state;
    logic [127:0][11:0] pins;
    logic [127:0]       pinned;
    logic [127:0]       several;
    logic [127:0]       entry;
    logic [31:0][5:0]   order;

    // Order bits, one per pair of ways: 0 (0,1), 1 (0,2), 2 (0,3), 3 (1,2),
    // 4 (1,3), 5 (2,3). A set bit means the lower way was used less recently.
    function automatic logic [5:0] touch_order(input logic [5:0] current, input logic [1:0] way);
        logic [5:0] result;
        result = current;
        case (way)
            2'd0: begin
                result[0] = 1'b0;
                result[1] = 1'b0;
                result[2] = 1'b0;
            end
            2'd1: begin
                result[0] = 1'b1;
                result[3] = 1'b0;
                result[4] = 1'b0;
            end
            2'd2: begin
                result[1] = 1'b1;
                result[3] = 1'b1;
                result[5] = 1'b0;
            end
            default: begin
                result[2] = 1'b1;
                result[4] = 1'b1;
                result[5] = 1'b1;
            end
        endcase
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Per line
    // ------------------------------------------------------------------------

    for (genvar line = 0; line < 128; line++) begin : g_line
        logic increment;
        logic decrement;

        // A count of zero is never decremented, so a request that names the
        // wrong beam cannot wrap a count and pin a line for good. A pin and an
        // unpin on one edge cancel.
        assign increment     = touch_valid && touch_line == 7'(line);
        assign decrement     = unpin_valid && unpin_line == 7'(line) && (pinned[line] || increment);
        assign pinned[line]  = |pins[line];
        assign several[line] = |pins[line][11:1];

        // Pin count
        always_ff @(posedge clk) begin
            if (rst) begin
                pins[line] <= '0;
            end else if (increment != decrement) begin
                pins[line] <= pins[line] + {{11{decrement}}, 1'b1};
            end
        end

        // Fill buffer entry of a buffered line
        always_ff @(posedge clk) begin
            if (rst) begin
                entry[line] <= 1'b0;
            end else if (buffered_valid && buffered_line == 7'(line)) begin
                entry[line] <= buffered_entry;
            end
        end

        // Line state
        always_ff @(posedge clk) begin
            if (rst) begin
                state[line] <= LINE_INVALID;
            end else if (increment && touch_alloc) begin
                state[line] <= LINE_FILLING;
            end else if (buffered_valid && buffered_line == 7'(line)) begin
                state[line] <= LINE_BUFFERED;
            end else if (written_valid && written_line == 7'(line)) begin
                state[line] <= LINE_READY;
            end else if (error_valid && error_line == 7'(line)) begin
                state[line] <= LINE_INVALID;
            end
        end
    end

    // ------------------------------------------------------------------------
    // LRU order per set
    // ------------------------------------------------------------------------

    for (genvar set = 0; set < 32; set++) begin : g_set
        always_ff @(posedge clk) begin
            if (rst) begin
                order[set] <= '0;
            end else if (touch_valid && touch_line[6:2] == 5'(set)) begin
                order[set] <= touch_order(order[set], touch_line[1:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Views
    // ------------------------------------------------------------------------

    // The probe's set arrives one-hot as well, so each select bit drives only
    // the lines of its own set and the select needs no wide buffer tree.
    // The pending probe touch of the same set is applied to the order, so the
    // next probe sees the touched way as the most recently used, also when
    // its pin cancels with an unpin and the way shows unpinned.
    always_comb begin
        logic [5:0] stored_order;
        stored_order = '0;
        for (int set = 0; set < 32; set++) begin
            stored_order = stored_order | (order[set] & {6{probe_select[set]}});
        end
        probe_order = stored_order;
        if (touch_valid && touch_line[6:2] == probe_set) begin
            probe_order = touch_order(stored_order, touch_line[1:0]);
        end
    end

    // The pending probe touch and delivery unpin are applied to the probe
    // view, so the next probe sees them.
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            logic [1:0] line_state;
            logic       line_pinned;
            logic       line_several;
            logic       touched;
            logic       unpinned;
            line_state   = '0;
            line_pinned  = 1'b0;
            line_several = 1'b0;
            for (int set = 0; set < 32; set++) begin
                line_state   = line_state | (state[4 * set + way] & {2{probe_select[set]}});
                line_pinned  = line_pinned | (pinned[4 * set + way] && probe_select[set]);
                line_several = line_several | (several[4 * set + way] && probe_select[set]);
            end
            touched  = touch_valid && touch_line == {probe_set, 2'(way)};
            unpinned = unpin_valid && unpin_line == {probe_set, 2'(way)};
            probe_state[2 * way +: 2] = line_state;
            if (touched && touch_alloc) begin
                probe_state[2 * way +: 2] = LINE_FILLING;
            end
            if (touched && !unpinned) begin
                probe_pinned[way] = 1'b1;
            end else if (unpinned && !touched) begin
                probe_pinned[way] = line_several;
            end else begin
                probe_pinned[way] = line_pinned;
            end
        end
    end

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            deliver_state[2 * way +: 2] = state[{deliver_set, 2'(way)}];
            if (touch_valid && touch_alloc && touch_line == {deliver_set, 2'(way)}) begin
                deliver_state[2 * way +: 2] = LINE_FILLING;
            end
            deliver_entry[way] = entry[{deliver_set, 2'(way)}];
        end
    end

endmodule
