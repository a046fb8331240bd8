// ============================================================================
// bwc_handle_decode.sv
// One-hot selects of a section handle for the section table's read trees
// ============================================================================

// The high select picks one of 32 groups of 64 handles and the low select
// one handle in every group. The window and the delivery register both
// selects with the handle, a cycle before the section table is read, so the
// read starts from registered selects and not from a decoder.
module bwc_handle_decode (
    input  logic [10:0] handle,
    output logic [31:0] high,
    output logic [63:0] low
);

    always_comb begin
        for (int index = 0; index < 32; index++) begin
            high[index] = handle[10:6] == 5'(index);
        end
        for (int index = 0; index < 64; index++) begin
            low[index] = handle[5:0] == 6'(index);
        end
    end

endmodule
