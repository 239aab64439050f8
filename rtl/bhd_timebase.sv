// Bunch-slot timebase, orbit marker checks and the drop of crossings at a resynchronization.
module bhd_timebase (
    input  logic        clk,
    input  logic        rst_n,

    // HIT STREAM PORTS
    input  logic        hit_valid,
    input  logic        hit_config,
    input  logic        hit_orbit,

    // STATE
    output logic        synced,
    output logic        learning,

    // INPUT REGISTER TIMING
    output logic [1:0]  input_phase,
    output logic [11:0] input_slot,
    output logic        input_synced,
    output logic        input_sync,

    // OUTPUT REGISTER CONTROL
    output logic        trigger_load,
    output logic        reply_slot,

    // EVENTS
    output logic        marker_error,
    output logic [1:0]  dropped_crossings
);

    logic [1:0]  phase;
    logic [11:0] slot;
    logic        marker_now;
    logic        orbit_start;
    logic        expected;
    logic        sync_now;
    logic        resync_now;
    logic        missing_now;
    logic        window_start;
    logic [6:0]  crossing_live;
    logic [1:0]  live_count;

    // MARKER DECODE
    // Only the counters here see the marker in its own cycle. Everything else follows the
    // registered alignment, so the long paths from the hit pins end in this unit.
    assign marker_now = hit_valid & !hit_config & hit_orbit;
    assign orbit_start = phase == 2'd0 && slot == 12'd0;
    assign expected = synced & orbit_start;
    assign sync_now = marker_now & !expected;
    assign resync_now = sync_now & synced;
    assign missing_now = expected & !marker_now;

    // PHASE AND SLOT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            slot  <= 12'd0;
        end else if (marker_now) begin
            phase <= 2'd1;
            slot  <= 12'd0;
        end else if (phase == 2'd2) begin
            phase <= 2'd0;
            slot  <= slot == 12'd3563 ? 12'd0 : slot + 12'd1;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // SYNCHRONIZATION AND LEARNING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced   <= 1'b0;
            learning <= 1'b0;
        end else begin
            synced <= synced | marker_now;
            if (sync_now) begin
                learning <= 1'b1;
            end else if (phase == 2'd2 && slot == 12'd3563) begin
                learning <= 1'b0;
            end
        end
    end

    // INPUT REGISTER TIMING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_phase  <= 2'd0;
            input_slot   <= 12'd0;
            input_synced <= 1'b0;
            input_sync   <= 1'b0;
        end else begin
            input_phase  <= marker_now ? 2'd0 : phase;
            input_slot   <= marker_now ? 12'd0 : slot;
            input_synced <= synced | marker_now;
            input_sync   <= sync_now;
        end
    end

    // CROSSINGS IN FLIGHT
    // Bit i marks a live crossing whose window began i + 1 cycles ago. A resynchronization
    // clears the six youngest. The oldest is loaded into the output register in the marker's
    // own cycle and still leaves.
    assign window_start = marker_now | (synced & phase == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crossing_live <= '0;
        end else begin
            crossing_live <= {crossing_live[5:0] & {6{!resync_now}}, window_start};
        end
    end

    always_comb begin
        live_count = '0;
        for (int i = 0; i < 6; i++) begin
            live_count = live_count + 2'(crossing_live[i]);
        end
    end

    // OUTPUT REGISTER CONTROL
    assign trigger_load = crossing_live[6];
    assign reply_slot = phase != 2'd1;

    // EVENTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_error      <= 1'b0;
            dropped_crossings <= 2'd0;
        end else begin
            marker_error      <= resync_now | missing_now;
            dropped_crossings <= resync_now ? live_count : 2'd0;
        end
    end

endmodule
