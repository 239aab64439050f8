// Trigger word, mask fetch and the output register shared with status replies.
module bhd_decision (
    input  logic        clk,
    input  logic        rst_n,

    // TIMEBASE
    input  logic [1:0]  input_phase,
    input  logic [11:0] input_slot,
    input  logic        input_synced,
    input  logic        input_sync,
    input  logic        trigger_load,
    input  logic        reply_slot,

    // CROSSING
    input  logic [7:0]  group_hit,
    input  logic [15:0] pair_matched,
    input  logic        crossing_any_valid,
    input  logic        crossing_error,
    input  logic        run,

    // MASK MEMORY
    output logic        mask_fetch,
    output logic [7:0]  mask_address,
    input  logic [63:0] mask_data,

    // STATUS REPLIES
    input  logic [31:0] reply_data,
    input  logic        reply_ready,
    output logic        reply_pop,
    output logic        mask_valid,

    // TRIGGER STREAM
    output logic        trig_valid,
    output logic        trig_status,
    output logic [31:0] trig_data
);

    logic        decision_cycle;
    logic        held_any_valid;
    logic        held_error;
    logic        window_run;
    logic        slot_run;
    logic        fetch_pending;
    logic [63:0] mask_word;
    logic        orbit_learning;
    logic        orbit_run_ok;
    logic        previous_orbit_ok;
    logic [11:0] slot_number;
    logic [3:0]  mask_bits;
    logic        slot_mask_valid;
    logic        halo_any;
    logic [4:0]  matched_count;
    logic [31:0] trigger_word;
    logic        orbit_end;

    assign decision_cycle = input_phase == 2'd0;

    // CROSSING FLAGS AND RUN BIT
    // The flags are sampled in the cycle of pass A and used three cycles later. The run bit
    // is sampled one slot earlier, in the crossing's own window, before any control write
    // whose last word came in that window can land.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_any_valid <= 1'b0;
            held_error     <= 1'b0;
            window_run     <= 1'b0;
            slot_run       <= 1'b0;
        end else if (decision_cycle) begin
            held_any_valid <= crossing_any_valid;
            held_error     <= crossing_error;
            window_run     <= run;
            slot_run       <= window_run;
        end
    end

    // MASK FETCH
    assign mask_fetch = input_synced && decision_cycle && input_slot[3:0] == 4'd1;
    assign mask_address = input_slot[11:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pending <= 1'b0;
            mask_word     <= '0;
        end else begin
            fetch_pending <= mask_fetch;
            if (fetch_pending) begin
                mask_word <= mask_data;
            end
        end
    end

    // TRIGGER WORD
    assign slot_number = input_slot >= 12'd2 ? input_slot - 12'd2 : input_slot + 12'd3562;
    assign mask_bits = mask_word[4 * slot_number[3:0] +: 4];
    assign slot_mask_valid = previous_orbit_ok & orbit_run_ok & slot_run;
    assign halo_any = |group_hit;
    assign orbit_end = slot_number == 12'd3563;

    always_comb begin
        matched_count = '0;
        for (int p = 0; p < 16; p++) begin
            matched_count = matched_count + 5'(pair_matched[p]);
        end
    end

    always_comb begin
        trigger_word[11:0]  = slot_number;
        trigger_word[15:12] = slot_mask_valid ? mask_bits : 4'd0;
        trigger_word[16]    = slot_run & halo_any;
        trigger_word[17]    = slot_mask_valid & held_any_valid & !halo_any & mask_bits == 4'd0 & !held_error;
        trigger_word[22:18] = matched_count;
        trigger_word[30:23] = group_hit;
        trigger_word[31]    = held_error;
    end

    // MASK VALIDITY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            orbit_learning    <= 1'b0;
            orbit_run_ok      <= 1'b0;
            previous_orbit_ok <= 1'b0;
            mask_valid        <= 1'b0;
        end else if (input_sync) begin
            orbit_learning    <= 1'b1;
            orbit_run_ok      <= 1'b1;
            previous_orbit_ok <= 1'b0;
            mask_valid        <= 1'b0;
        end else if (trigger_load) begin
            mask_valid <= slot_mask_valid;
            if (orbit_end) begin
                orbit_learning    <= 1'b0;
                orbit_run_ok      <= 1'b1;
                previous_orbit_ok <= !orbit_learning & orbit_run_ok & slot_run;
            end else begin
                orbit_run_ok <= orbit_run_ok & slot_run;
            end
        end
    end

    // OUTPUT REGISTER
    assign reply_pop = reply_slot && reply_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_valid  <= 1'b0;
            trig_status <= 1'b0;
            trig_data   <= '0;
        end else if (trigger_load) begin
            trig_valid  <= 1'b1;
            trig_status <= 1'b0;
            trig_data   <= trigger_word;
        end else if (reply_pop) begin
            trig_valid  <= 1'b1;
            trig_status <= 1'b1;
            trig_data   <= reply_data;
        end else begin
            trig_valid  <= 1'b0;
            trig_status <= 1'b0;
            trig_data   <= '0;
        end
    end

endmodule
