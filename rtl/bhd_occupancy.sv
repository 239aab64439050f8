// Occupancy tracker: bank schedule, running averages and veto bits.
module bhd_occupancy (
    input  logic             clk,
    input  logic             rst_n,

    // TIMEBASE
    input  logic [1:0]       input_phase,
    input  logic [11:0]      input_slot,
    input  logic             input_synced,
    input  logic             input_sync,
    input  logic             learning,

    // COUNT WORDS AND SETTINGS
    input  logic             count_present,
    input  logic [31:0]      count_word,
    input  logic [3:0][7:0]  gain,
    input  logic [3:0][7:0]  offset,
    input  logic [3:0]       shift,

    // VETO BITS FOR THE MASK BUILDER
    output logic             update_valid,
    output logic [11:0]      update_slot,
    output logic [3:0]       update_veto
);

    localparam int BANKS = 7;
    localparam int PAIRS = 4;

    logic                   slot_cycle;
    logic                   read_now;
    logic                   write_now;
    logic [BANKS-1:0]       read_select;
    logic [BANKS-1:0]       bank_enable;
    logic [BANKS-1:0][63:0] bank_data;
    logic [BANKS-1:0]       gate_open;
    logic [63:0]            gathered_data;
    logic [BANKS-1:0]       read_previous;

    logic [2:0]                  stage_valid;
    logic [1:0]                  stage_read;
    logic [2:0][BANKS-1:0]       stage_bank;
    logic [2:0][8:0]             stage_address;
    logic [2:0]                  stage_learning;
    logic [2:0][31:0]            stage_count;

    logic [63:0]            read_capture;
    logic [3:0][7:0]        applied_gain;
    logic [3:0][7:0]        applied_offset;
    logic [3:0]             applied_shift;

    logic                   average_valid;
    logic [BANKS-1:0]       average_bank;
    logic [8:0]             average_address;
    logic                   average_learning;
    logic [3:0][15:0]       base_next;
    logic [3:0][15:0]       step_next;
    logic [3:0][15:0]       base;
    logic [3:0][15:0]       step;
    logic [63:0]            average;
    logic [3:0][23:0]       product_next;
    logic [3:0][23:0]       product;
    logic [3:0][8:0]        margin_next;
    logic [3:0][8:0]        margin;

    logic                   write_valid;
    logic [BANKS-1:0]       write_bank;
    logic [8:0]             write_address;
    logic [PAIRS-1:0][8:0]  pair_address;
    logic [PAIRS-1:0][63:0] pair_read;
    logic [PAIRS-1:0][63:0] pair_data;
    logic [PAIRS-1:0][8:0]  pair_bank_address;
    logic [3:0]             veto_next;
    logic [3:0]             write_veto;

    // BANK SCHEDULE
    // Reads in phase 1, write-backs in phase 0 of the slot after next, phase 2 idle.
    // A synchronizing marker blocks every access from the cycle after it to the end of its
    // window. Slot 0 of that window is learned without a read.
    assign slot_cycle = input_synced && input_phase == 2'd0;
    assign read_now = slot_cycle && !input_sync;
    assign write_now = write_valid && !input_sync;

    for (genvar b = 0; b < BANKS; b++) begin : g_select
        assign read_select[b] = read_now && input_slot[11:9] == 3'(b);
    end

    assign bank_enable = read_select | (write_bank & {BANKS{write_now}});

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair_address
        assign pair_bank_address[p] = slot_cycle ? input_slot[8:0] : pair_address[p];
    end

    // BANKS
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        bhd_sram_512x64 u_bank (
            .clk        (clk),
            .rst_n      (rst_n),
            .enable     (bank_enable[b]),
            .write      (write_now),
            .address    (pair_bank_address[b / 2]),
            .write_data (pair_data[b / 2]),
            .read_data  (bank_data[b]),
            .gate_open  (gate_open[b])
        );
    end

    // The two banks of a pair are gated and ORed in their channel, then the four channel results here.
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair_read
        if (2 * p + 1 < BANKS) begin : g_two
            bhd_read_gate #(.WAYS(2)) u_read_gate (
                .bank_data (bank_data[2 * p +: 2]),
                .gate_open (gate_open[2 * p +: 2]),
                .read_data (pair_read[p])
            );
        end else begin : g_one
            bhd_read_gate #(.WAYS(1)) u_read_gate (
                .bank_data (bank_data[2 * p]),
                .gate_open (gate_open[2 * p]),
                .read_data (pair_read[p])
            );
        end
    end

    always_comb begin
        gathered_data = '0;
        for (int p = 0; p < PAIRS; p++) begin
            gathered_data = gathered_data | pair_read[p];
        end
    end

    // READ PIPELINE
    // Stage 0 is the cycle after the read and stage 1 the second, in which the read data
    // are captured. A synchronizing marker drops every update whose read came before it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid    <= '0;
            stage_read     <= '0;
            stage_bank     <= '0;
            stage_address  <= '0;
            stage_learning <= '0;
            stage_count    <= '0;
        end else begin
            stage_valid[0]    <= slot_cycle;
            stage_read[0]     <= read_now;
            stage_bank[0]     <= read_select | {{(BANKS-1){1'b0}}, input_sync};
            stage_address[0]  <= input_slot[8:0];
            stage_learning[0] <= learning;
            stage_count[0]    <= count_present ? count_word : 32'd0;

            stage_valid[2:1]    <= stage_valid[1:0] & {2{!input_sync}};
            stage_read[1]       <= stage_read[0] & !input_sync;
            stage_bank[2:1]     <= stage_bank[1:0];
            stage_address[2:1]  <= stage_address[1:0];
            stage_learning[2:1] <= stage_learning[1:0];
            stage_count[2:1]    <= stage_count[1:0];
        end
    end

    // READ CAPTURE
    // Two-cycle path from the bank macros. The load is enabled only by the read bit two
    // stages down, never by the phase, so a shifted schedule cannot capture early.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_capture <= '0;
        end else if (stage_read[1]) begin
            read_capture <= gathered_data;
        end
    end

    // APPLIED SETTINGS
    // Sampled in the cycle after the read, before any setting written in the slot's own
    // window can land, and held over both arithmetic stages.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied_gain   <= '0;
            applied_offset <= '0;
            applied_shift  <= '0;
        end else if (input_phase == 2'd1) begin
            applied_gain   <= gain;
            applied_offset <= offset;
            applied_shift  <= shift;
        end
    end

    // AVERAGE UPDATE AND PRODUCT
    // The shifted difference is registered and added to the old average in the write-back stage, because
    // subtract, shift and add together did not fit one cycle after placement.
    for (genvar h = 0; h < 4; h++) begin : g_average
        logic        [7:0]  count;
        logic        [15:0] old_average;
        logic        [15:0] target;
        logic signed [16:0] difference;
        logic        [15:0] shifted;

        assign count = stage_count[2][8 * h +: 8];
        assign old_average = read_capture[16 * h +: 16];
        assign target = {count, 8'd0};
        assign difference = signed'({1'b0, target}) - signed'({1'b0, old_average});
        assign shifted = 16'(difference >>> applied_shift);
        assign average[16 * h +: 16] = base[h] + step[h];
        assign base_next[h] = stage_learning[2] ? target : old_average;
        assign step_next[h] = stage_learning[2] ? 16'd0 : shifted;
        assign product_next[h] = old_average * applied_gain[h];
        assign margin_next[h] = {1'b0, count} - {1'b0, applied_offset[h]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            average_valid    <= 1'b0;
            average_bank     <= '0;
            average_address  <= '0;
            average_learning <= 1'b0;
            base             <= '0;
            step             <= '0;
            product          <= '0;
            margin           <= '0;
        end else begin
            average_valid    <= stage_valid[2] & !input_sync;
            average_bank     <= stage_bank[2];
            average_address  <= stage_address[2];
            average_learning <= stage_learning[2];
            base             <= base_next;
            step             <= step_next;
            product          <= product_next;
            margin           <= margin_next;
        end
    end

    // VETO COMPARE
    // count x 4096 > average x gain + offset x 4096 is tested as
    // (count - offset) x 4096 > average x gain, which needs no wide adder.
    for (genvar h = 0; h < 4; h++) begin : g_veto
        logic signed [8:0] half_margin;

        assign half_margin = margin[h];
        assign veto_next[h] = !average_learning
                            && half_margin > 9'sd0
                            && {4'd0, margin[h][7:0], 12'd0} > product[h];
    end

    // WRITE-BACK
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            write_bank    <= '0;
            write_address <= '0;
            write_veto    <= '0;
        end else begin
            write_valid   <= average_valid & !input_sync;
            write_bank    <= average_bank;
            write_address <= average_address;
            write_veto    <= veto_next;
        end
    end

    // WRITE REGISTERS OF EACH PAIR
    // Each pair of banks gets its own write address and data, loaded only for a write to that pair. A shared
    // bus reached the four channels over the array on Metal5, the only layer free there, and overflowed it.
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair_write
        logic pair_written;

        if (2 * p + 1 < BANKS) begin : g_two
            assign pair_written = average_bank[2 * p] | average_bank[2 * p + 1];
        end else begin : g_one
            assign pair_written = average_bank[2 * p];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pair_address[p] <= '0;
                pair_data[p]    <= '0;
            end else if (average_valid && pair_written) begin
                pair_address[p] <= average_address;
                pair_data[p]    <= average;
            end
        end
    end

    // MASK BUILDER FEED
    assign update_valid = write_now;
    assign update_veto = write_veto;

    always_comb begin
        update_slot = {3'd0, write_address};
        for (int b = 0; b < BANKS; b++) begin
            if (write_bank[b]) begin
                update_slot[11:9] = 3'(b);
            end
        end
    end

    // SCHEDULE ASSERTIONS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_previous <= '0;
        end else begin
            read_previous <= read_select;
            assert ((read_previous & bank_enable) == '0);
            assert (!(read_now && write_now));
            assert (!stage_read[1] || gate_open == stage_bank[1]);
        end
    end

endmodule
