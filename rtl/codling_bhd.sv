// Beam-halo and background discriminator, top level.
module codling_bhd #(
    parameter int TEMPLATES = 24
) (
    input  logic        clk,
    input  logic        rst_n,

    // NEAR STATION
    input  logic        near_valid,
    input  logic [63:0] near_data,

    // FAR STATION
    input  logic        far_valid,
    input  logic [63:0] far_data,

    // HIT COUNTS, CONFIGURATION AND ORBIT MARKER
    input  logic        hit_valid,
    input  logic        hit_config,
    input  logic [31:0] hit_data,
    input  logic        hit_orbit,

    // TRIGGER WORDS AND STATUS REPLIES
    output logic        trig_valid,
    output logic        trig_status,
    output logic [31:0] trig_data,

    // TEST
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic             sync_rst_n;

    logic             synced;
    logic             learning;
    logic [1:0]       input_phase;
    logic [11:0]      input_slot;
    logic             input_synced;
    logic             input_sync;
    logic             trigger_load;
    logic             reply_slot;
    logic             marker_error;
    logic [1:0]       dropped_crossings;

    logic [63:0]      near_word0;
    logic             near_word0_valid;
    logic [63:0]      near_word1;
    logic             near_word1_valid;
    logic             near_overflow;
    logic [63:0]      far_word0;
    logic             far_word0_valid;
    logic [63:0]      far_word1;
    logic             far_word1_valid;
    logic             far_overflow;

    logic [5:0][15:0] lane_position;
    logic [5:0][15:0] lane_angle;
    logic [5:0]       lane_valid;
    logic             crossing_any_valid;
    logic             crossing_error;
    logic [7:0]       group_hit;
    logic [15:0]      pair_matched;

    logic             count_present;
    logic [31:0]      count_word;
    logic             template_commit;
    logic [7:0]       template_index;
    logic             template_enable;
    logic [63:0]      template_bounds;
    logic [3:0][7:0]  gain;
    logic [3:0][7:0]  offset;
    logic [3:0]       shift;
    logic             run;
    logic             mask_valid;
    logic [31:0]      reply_data;
    logic             reply_ready;
    logic             reply_pop;

    logic             update_valid;
    logic [11:0]      update_slot;
    logic [3:0]       update_veto;
    logic             mask_write;
    logic [7:0]       mask_write_address;
    logic [63:0]      mask_write_data;
    logic             mask_fetch;
    logic [7:0]       mask_fetch_address;
    logic [63:0]      mask_read_data;

    // Scan chains are stitched in the physical flow, which rewires these ports.
    logic [8:0]       scan_unused;

    assign scan_unused = {scan_en, scan_in};
    assign scan_out = 8'd0;

    // RESET
    bhd_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (sync_rst_n)
    );

    // TIMEBASE
    bhd_timebase u_timebase (
        .clk               (clk),
        .rst_n             (sync_rst_n),
        .hit_valid         (hit_valid),
        .hit_config        (hit_config),
        .hit_orbit         (hit_orbit),
        .synced            (synced),
        .learning          (learning),
        .input_phase       (input_phase),
        .input_slot        (input_slot),
        .input_synced      (input_synced),
        .input_sync        (input_sync),
        .trigger_load      (trigger_load),
        .reply_slot        (reply_slot),
        .marker_error      (marker_error),
        .dropped_crossings (dropped_crossings)
    );

    // STATION INPUTS
    bhd_station_in u_near (
        .clk          (clk),
        .rst_n        (sync_rst_n),
        .port_valid   (near_valid),
        .port_data    (near_data),
        .input_phase  (input_phase),
        .input_synced (input_synced),
        .word0        (near_word0),
        .word0_valid  (near_word0_valid),
        .word1        (near_word1),
        .word1_valid  (near_word1_valid),
        .overflow     (near_overflow)
    );

    bhd_station_in u_far (
        .clk          (clk),
        .rst_n        (sync_rst_n),
        .port_valid   (far_valid),
        .port_data    (far_data),
        .input_phase  (input_phase),
        .input_synced (input_synced),
        .word0        (far_word0),
        .word0_valid  (far_word0_valid),
        .word1        (far_word1),
        .word1_valid  (far_word1_valid),
        .overflow     (far_overflow)
    );

    // PAIRS AND MATCHER
    bhd_pair_unit u_pair (
        .clk                (clk),
        .rst_n              (sync_rst_n),
        .input_phase        (input_phase),
        .near_word0         (near_word0),
        .near_word0_valid   (near_word0_valid),
        .near_word1         (near_word1),
        .near_word1_valid   (near_word1_valid),
        .near_overflow      (near_overflow),
        .far_word0          (far_word0),
        .far_word0_valid    (far_word0_valid),
        .far_word1          (far_word1),
        .far_word1_valid    (far_word1_valid),
        .far_overflow       (far_overflow),
        .lane_position      (lane_position),
        .lane_angle         (lane_angle),
        .lane_valid         (lane_valid),
        .crossing_any_valid (crossing_any_valid),
        .crossing_error     (crossing_error)
    );

    bhd_matcher #(
        .TEMPLATES (TEMPLATES)
    ) u_matcher (
        .clk           (clk),
        .rst_n         (sync_rst_n),
        .test_mode     (test_mode),
        .input_phase   (input_phase),
        .lane_position (lane_position),
        .lane_angle    (lane_angle),
        .lane_valid    (lane_valid),
        .commit        (template_commit),
        .commit_index  (template_index),
        .commit_enable (template_enable),
        .commit_bounds (template_bounds),
        .group_hit     (group_hit),
        .pair_matched  (pair_matched)
    );

    // DECISION AND OUTPUT
    bhd_decision u_decision (
        .clk                (clk),
        .rst_n              (sync_rst_n),
        .input_phase        (input_phase),
        .input_slot         (input_slot),
        .input_synced       (input_synced),
        .input_sync         (input_sync),
        .trigger_load       (trigger_load),
        .reply_slot         (reply_slot),
        .group_hit          (group_hit),
        .pair_matched       (pair_matched),
        .crossing_any_valid (crossing_any_valid),
        .crossing_error     (crossing_error),
        .run                (run),
        .mask_fetch         (mask_fetch),
        .mask_address       (mask_fetch_address),
        .mask_data          (mask_read_data),
        .reply_data         (reply_data),
        .reply_ready        (reply_ready),
        .reply_pop          (reply_pop),
        .mask_valid         (mask_valid),
        .trig_valid         (trig_valid),
        .trig_status        (trig_status),
        .trig_data          (trig_data)
    );

    // CONFIGURATION AND STATUS
    bhd_config #(
        .TEMPLATES (TEMPLATES)
    ) u_config (
        .clk               (clk),
        .rst_n             (sync_rst_n),
        .hit_valid         (hit_valid),
        .hit_config        (hit_config),
        .hit_data          (hit_data),
        .input_phase       (input_phase),
        .count_present     (count_present),
        .count_word        (count_word),
        .template_commit   (template_commit),
        .template_index    (template_index),
        .template_enable   (template_enable),
        .template_bounds   (template_bounds),
        .gain              (gain),
        .offset            (offset),
        .shift             (shift),
        .run               (run),
        .synced            (synced),
        .learning          (learning),
        .mask_valid        (mask_valid),
        .marker_error      (marker_error),
        .dropped_crossings (dropped_crossings),
        .near_overflow     (near_overflow),
        .far_overflow      (far_overflow),
        .reply_data        (reply_data),
        .reply_ready       (reply_ready),
        .reply_pop         (reply_pop)
    );

    // OCCUPANCY AND MASK
    bhd_occupancy u_occupancy (
        .clk           (clk),
        .rst_n         (sync_rst_n),
        .input_phase   (input_phase),
        .input_slot    (input_slot),
        .input_synced  (input_synced),
        .input_sync    (input_sync),
        .learning      (learning),
        .count_present (count_present),
        .count_word    (count_word),
        .gain          (gain),
        .offset        (offset),
        .shift         (shift),
        .update_valid  (update_valid),
        .update_slot   (update_slot),
        .update_veto   (update_veto)
    );

    bhd_mask_builder u_mask_builder (
        .clk          (clk),
        .rst_n        (sync_rst_n),
        .input_sync   (input_sync),
        .update_valid (update_valid),
        .update_slot  (update_slot),
        .update_veto  (update_veto),
        .mask_write   (mask_write),
        .mask_address (mask_write_address),
        .mask_data    (mask_write_data)
    );

    bhd_sram_256x64 u_mask_memory (
        .clk        (clk),
        .enable     (mask_write | mask_fetch),
        .write      (mask_write),
        .address    (mask_write ? mask_write_address : mask_fetch_address),
        .write_data (mask_write_data),
        .read_data  (mask_read_data)
    );

endmodule
