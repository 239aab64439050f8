// Beam-halo and background discriminator, top level.
module codling_bhd #(
    parameter int TEMPLATES = 32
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

endmodule
