// Station input register and window assembly, up to two words a window.
module bhd_station_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_valid,
    input  logic [63:0] port_data,
    input  logic [1:0]  input_phase,
    input  logic        input_synced,

    // WINDOW WORDS, COMPLETE WHEN INPUT PHASE IS 2
    output logic [63:0] word0,
    output logic        word0_valid,
    output logic [63:0] word1,
    output logic        word1_valid,
    output logic        overflow
);

    logic        input_valid;
    logic [63:0] input_data;
    logic        word_valid;
    logic [63:0] first_word;
    logic        first_valid;
    logic [63:0] second_word;
    logic        second_valid;

    // INPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_data  <= '0;
        end else begin
            input_valid <= port_valid;
            if (port_valid) begin
                input_data <= port_data;
            end
        end
    end

    assign word_valid = input_valid & input_synced;

    // WINDOW ASSEMBLY
    // The words of phases 0 and 1 are held here. The word of phase 2 goes to the pair unit
    // straight from the input register, so the window costs no extra cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_word   <= '0;
            first_valid  <= 1'b0;
            second_word  <= '0;
            second_valid <= 1'b0;
        end else if (input_phase == 2'd0) begin
            first_valid  <= word_valid;
            second_valid <= 1'b0;
            if (word_valid) begin
                first_word <= input_data;
            end
        end else if (input_phase == 2'd1 && word_valid) begin
            if (first_valid) begin
                second_word  <= input_data;
                second_valid <= 1'b1;
            end else begin
                first_word  <= input_data;
                first_valid <= 1'b1;
            end
        end
    end

    // WINDOW WORDS
    assign word0 = first_valid ? first_word : input_data;
    assign word0_valid = first_valid | word_valid;
    assign word1 = second_valid ? second_word : input_data;
    assign word1_valid = second_valid | (first_valid & word_valid);
    assign overflow = input_phase == 2'd2 && second_valid && word_valid;

endmodule
