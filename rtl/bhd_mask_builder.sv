// Mask builder: packs each slot's four veto bits into the next orbit's mask words.
module bhd_mask_builder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        input_sync,

    // SLOT UPDATES
    input  logic        update_valid,
    input  logic [11:0] update_slot,
    input  logic [3:0]  update_veto,

    // MASK MEMORY WRITE
    output logic        mask_write,
    output logic [7:0]  mask_address,
    output logic [63:0] mask_data
);

    logic [3:0]  position;
    logic        word_complete;
    logic [63:0] packed_bits;
    logic [63:0] merged_bits;

    assign position = update_slot[3:0];
    assign word_complete = position == 4'd15 || update_slot == 12'd3563;

    // PACKING
    // The last slot of a word is merged in the cycle of its own write-back, which is
    // phase 0 of slot 16w + 17, so the word goes out without waiting a slot.
    always_comb begin
        merged_bits = position == 4'd0 ? 64'd0 : packed_bits;
        for (int slot = 0; slot < 16; slot++) begin
            if (position == 4'(slot)) begin
                merged_bits[4 * slot +: 4] = update_veto;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packed_bits <= '0;
        end else if (input_sync) begin
            packed_bits <= '0;
        end else if (update_valid) begin
            packed_bits <= merged_bits;
        end
    end

    // MASK WRITE
    assign mask_write = update_valid & word_complete;
    assign mask_address = update_slot[11:4];
    assign mask_data = merged_bits;

endmodule
