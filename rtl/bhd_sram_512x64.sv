// One 512-word occupancy bank with its read-data gate.
module bhd_sram_512x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;
    logic        read_select;

    // READ SELECT
    // Held until the bank's next access, so the gate stays open over the two-cycle read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= 1'b0;
        end else if (enable) begin
            read_select <= !write;
        end
    end

    assign read_data = macro_data & {64{read_select}};

    // MACRO
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (!write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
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
