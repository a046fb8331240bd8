// ============================================================================
// bwc_window.sv
// Lookahead window of descriptors awaiting a probe
// ============================================================================

module bwc_window (
    input  logic        clk,
    input  logic        rst,
    input  logic        active,

    // Descriptor link
    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [63:0] desc_data,

    // Head to the probe
    output logic        head_valid,
    output logic [14:0] head_beam,
    output logic [10:0] head_handle,
    output logic [31:0] head_high,
    output logic [63:0] head_low,
    input  logic        head_take,

    // Return from the probe
    input  logic        retry,
    input  logic        retry_valid,
    input  logic [14:0] retry_beam,
    input  logic [10:0] retry_handle,
    input  logic        retire
);

    // A descriptor counts from its acceptance until the probe retires it, in
    // the macro, in the head register, in P2 or on its way back. At most 63
    // are held, so the macro always has room for a returned descriptor.
    localparam logic [6:0] HELD_LIMIT = 7'd63;

    logic        accept;
    logic        write_enable;
    logic [63:0] write_data;
    logic [5:0]  tail;
    logic [5:0]  head;
    logic        read_enable;
    logic        fetch_valid;
    logic        fetch_take;
    // Only the beam and handle fields are read back
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]  held;
    logic [6:0]  held_next;
    logic [31:0] fetch_high;
    logic [63:0] fetch_low;

    // Writes
    // desc_ready is low in the cycle after a probe returns a descriptor, so
    // the returned descriptor has the write port to itself.
    assign accept       = desc_valid && desc_ready;
    assign write_enable = accept || retry_valid;
    assign write_data   = retry_valid ? {retry_handle, 38'd0, retry_beam} : desc_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            tail <= '0;
        end else if (write_enable) begin
            tail <= tail + 6'd1;
        end
    end

    // Reads
    // The macro output is registered once more before the probe, so the
    // section table read starts from a register and not from the macro's
    // clock-to-output.
    assign fetch_take  = fetch_valid && (!head_valid || head_take);
    assign read_enable = head != tail && (!fetch_valid || fetch_take);

    always_ff @(posedge clk) begin
        if (rst) begin
            head        <= '0;
            fetch_valid <= 1'b0;
            head_valid  <= 1'b0;
        end else begin
            if (read_enable) begin
                head <= head + 6'd1;
            end
            fetch_valid <= read_enable || (fetch_valid && !fetch_take);
            head_valid  <= fetch_take || (head_valid && !head_take);
        end
    end

    bwc_window_ram u_ram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (head),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (tail),
        .write_data    (write_data)
    );

    // Head register
    // The handle's one-hot selects are decoded from the macro output and
    // registered with the handle, so that the probe's section-table read in
    // the next cycle starts from registers. They always equal the decode of
    // head_handle, since both load on the same edge from the same bits.
    bwc_handle_decode u_decode (
        .handle (read_data[63:53]),
        .high   (fetch_high),
        .low    (fetch_low)
    );

    always_ff @(posedge clk) begin
        if (fetch_take) begin
            head_beam   <= read_data[14:0];
            head_handle <= read_data[63:53];
            head_high   <= fetch_high;
            head_low    <= fetch_low;
        end
    end

    // Occupancy and ready
    assign held_next = held + 7'(accept) - 7'(retire);

    always_ff @(posedge clk) begin
        if (rst) begin
            held       <= '0;
            desc_ready <= 1'b0;
        end else begin
            held       <= held_next;
            desc_ready <= active && !retry && held_next < HELD_LIMIT;
        end
    end

endmodule
