// One 512-word occupancy bank and its read-gate control. The gate itself stands in the channel's read gate
// (bhd_read_gate), which ORs the gated words of the two banks across the channel.
module bhd_sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,      // the macro's word, not gated
    output logic        gate_open
);

    logic        read_issued;

    // READ GATE
    // The gate is open for exactly the two cycles after a read. It does not wait for the
    // bank's next access, because an update dropped at a resynchronization never comes back
    // to close it, and a stale open gate would corrupt the OR of the banks.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            gate_open   <= 1'b0;
        end else begin
            read_issued <= enable & !write;
            gate_open   <= (enable & !write) | read_issued;
        end
    end

    // MACRO
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (!write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
