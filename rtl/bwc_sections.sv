// ============================================================================
// bwc_sections.sv
// Section state of every handle
// ============================================================================

module bwc_sections (
    input  logic        clk,
    input  logic        rst,

    // Pending writes, applied on this edge
    input  logic        probe_write_valid,
    input  logic [10:0] probe_write_handle,
    input  logic [1:0]  probe_write_state,
    input  logic        deliver_write_valid,
    input  logic [10:0] deliver_write_handle,
    input  logic [1:0]  deliver_write_state,

    // Reads: each handle with its registered one-hot selects
    input  logic [10:0] probe_read_handle,
    input  logic [31:0] probe_read_high,
    input  logic [63:0] probe_read_low,
    output logic [1:0]  probe_read_state,
    input  logic [10:0] deliver_read_handle,
    input  logic [31:0] deliver_read_high,
    input  logic [63:0] deliver_read_low,
    output logic [1:0]  deliver_read_state
);

    // State bits: 0 pinned, 1 delivered early. Both zero is idle.
    logic [2047:0][1:0] state;
    logic [31:0]        probe_high;
    logic [63:0]        probe_low;
    logic [31:0]        deliver_high;
    logic [63:0]        deliver_low;
    logic               deliver_early;
    logic [1:0]         probe_table;
    logic [1:0]         deliver_table;

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    // Reset selects every handle on the delivery port with an idle value, so
    // the table flops need no reset gate of their own.
    always_comb begin
        for (int index = 0; index < 32; index++) begin
            probe_high[index]   = probe_write_valid && probe_write_handle[10:6] == 5'(index);
            deliver_high[index] = rst || (deliver_write_valid && deliver_write_handle[10:6] == 5'(index));
        end
        for (int index = 0; index < 64; index++) begin
            probe_low[index]   = probe_write_handle[5:0] == 6'(index);
            deliver_low[index] = rst || deliver_write_handle[5:0] == 6'(index);
        end
    end

    assign deliver_early = !rst && deliver_write_state[1];

    // A delivery never writes the pinned bit and a probe never writes the
    // early bit. The delivery write wins on one handle, because it has
    // already taken the probe's new state into account.
    for (genvar index = 0; index < 2048; index++) begin : g_handle
        logic deliver_select;
        logic probe_select;

        assign deliver_select = deliver_high[index / 64] && deliver_low[index % 64];
        assign probe_select   = probe_high[index / 64] && probe_low[index % 64];

        always_ff @(posedge clk) begin
            if (deliver_select) begin
                state[index][0] <= 1'b0;
            end else if (probe_select) begin
                state[index][0] <= probe_write_state[0];
            end
        end

        always_ff @(posedge clk) begin
            if (deliver_select) begin
                state[index][1] <= deliver_early;
            end else if (probe_select) begin
                state[index][1] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    // AND-OR trees over the one-hot selects, which the window and the
    // delivery decode a cycle ahead and register with the handle. The table
    // itself is read in the same cycle as before, so every write up to the
    // read cycle is in the table or among the pending writes below.
    always_comb begin
        probe_table   = '0;
        deliver_table = '0;
        for (int index = 0; index < 2048; index++) begin
            probe_table   = probe_table
                          | (state[index] & {2{probe_read_high[index / 64] && probe_read_low[index % 64]}});
            deliver_table = deliver_table
                          | (state[index] & {2{deliver_read_high[index / 64] && deliver_read_low[index % 64]}});
        end
    end

    // Pending writes applied
    always_comb begin
        probe_read_state = probe_table;
        if (probe_write_valid && probe_write_handle == probe_read_handle) begin
            probe_read_state = probe_write_state;
        end
        if (deliver_write_valid && deliver_write_handle == probe_read_handle) begin
            probe_read_state = deliver_write_state;
        end
    end

    always_comb begin
        deliver_read_state = deliver_table;
        if (probe_write_valid && probe_write_handle == deliver_read_handle) begin
            deliver_read_state = probe_write_state;
        end
        if (deliver_write_valid && deliver_write_handle == deliver_read_handle) begin
            deliver_read_state = deliver_write_state;
        end
    end

endmodule
