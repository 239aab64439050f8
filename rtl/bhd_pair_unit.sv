// Near-far pair formation and the lane registers that feed the three matcher passes.
module bhd_pair_unit (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [1:0]        input_phase,

    // STATION WINDOWS
    input  logic [63:0]       near_word0,
    input  logic              near_word0_valid,
    input  logic [63:0]       near_word1,
    input  logic              near_word1_valid,
    input  logic              near_overflow,
    input  logic [63:0]       far_word0,
    input  logic              far_word0_valid,
    input  logic [63:0]       far_word1,
    input  logic              far_word1_valid,
    input  logic              far_overflow,

    // MATCHER LANES
    output logic [5:0][15:0]  lane_position,
    output logic [5:0][15:0]  lane_angle,
    output logic [5:0]        lane_valid,

    // CROSSING FLAGS
    output logic              crossing_any_valid,
    output logic              crossing_error
);

    logic [3:0][31:0]  near_tracklet;
    logic [3:0]        near_present;
    logic [3:0][31:0]  far_tracklet;
    logic [3:0]        far_present;
    logic [15:0][15:0] pair_position;
    logic [15:0][15:0] pair_angle;
    logic [15:0]       pair_valid;
    logic [5:0][15:0]  second_position;
    logic [5:0][15:0]  second_angle;
    logic [5:0]        second_valid;
    logic [3:0][15:0]  third_position;
    logic [3:0][15:0]  third_angle;
    logic [3:0]        third_valid;
    logic              load;

    assign load = input_phase == 2'd2;

    // TRACKLETS
    assign near_tracklet = {near_word1, near_word0};
    assign far_tracklet = {far_word1, far_word0};

    for (genvar i = 0; i < 4; i++) begin : g_tracklet
        logic near_word_valid;
        logic far_word_valid;

        assign near_word_valid = i < 2 ? near_word0_valid : near_word1_valid;
        assign far_word_valid = i < 2 ? far_word0_valid : far_word1_valid;
        assign near_present[i] = near_word_valid & near_tracklet[i][31];
        assign far_present[i] = far_word_valid & far_tracklet[i][31];
    end

    // PAIR DIFFERENCES
    for (genvar n = 0; n < 4; n++) begin : g_near
        for (genvar f = 0; f < 4; f++) begin : g_far
            logic signed [15:0] near_position;
            logic signed [15:0] near_angle;
            logic signed [15:0] far_position;
            logic signed [15:0] far_angle;

            assign near_position = 16'(signed'(near_tracklet[n][30:16]));
            assign near_angle = 16'(signed'(near_tracklet[n][14:0]));
            assign far_position = 16'(signed'(far_tracklet[f][30:16]));
            assign far_angle = 16'(signed'(far_tracklet[f][14:0]));
            assign pair_position[4 * n + f] = far_position - near_position;
            assign pair_angle[4 * n + f] = far_angle - near_angle;
            assign pair_valid[4 * n + f] = near_present[n] & far_present[f];
        end
    end

    // LANE REGISTERS
    // The crossing is loaded in three groups and shifted one group a cycle, so the matcher
    // compares straight from flops with no pass multiplexer in front of its comparators.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_position      <= '0;
            lane_angle         <= '0;
            lane_valid         <= '0;
            second_position    <= '0;
            second_angle       <= '0;
            second_valid       <= '0;
            third_position     <= '0;
            third_angle        <= '0;
            third_valid        <= '0;
            crossing_any_valid <= 1'b0;
            crossing_error     <= 1'b0;
        end else if (load) begin
            lane_position      <= pair_position[5:0];
            lane_angle         <= pair_angle[5:0];
            lane_valid         <= pair_valid[5:0];
            second_position    <= pair_position[11:6];
            second_angle       <= pair_angle[11:6];
            second_valid       <= pair_valid[11:6];
            third_position     <= pair_position[15:12];
            third_angle        <= pair_angle[15:12];
            third_valid        <= pair_valid[15:12];
            crossing_any_valid <= |pair_valid;
            crossing_error     <= near_overflow | far_overflow;
        end else begin
            lane_position   <= second_position;
            lane_angle      <= second_angle;
            lane_valid      <= second_valid;
            second_position <= {32'd0, third_position};
            second_angle    <= {32'd0, third_angle};
            second_valid    <= {2'b00, third_valid};
        end
    end

endmodule
