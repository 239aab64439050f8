// Halo template matcher: six pair lanes against every template, three passes a crossing.
module bhd_matcher #(
    parameter int TEMPLATES = 24
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic [1:0]        input_phase,

    // PAIR LANES
    input  logic [5:0][15:0]  lane_position,
    input  logic [5:0][15:0]  lane_angle,
    input  logic [5:0]        lane_valid,

    // TEMPLATE COMMIT
    input  logic              commit,
    input  logic [7:0]        commit_index,
    input  logic              commit_enable,
    input  logic [63:0]       commit_bounds,  // angle high, angle low, position high, position low

    // CROSSING RESULT
    output logic [7:0]        group_hit,
    output logic [15:0]       pair_matched
);

    logic [TEMPLATES-1:0][5:0] hit;
    logic [TEMPLATES-1:0]      template_hit;
    logic [TEMPLATES-1:0]      template_accumulator;
    logic [TEMPLATES-1:0][5:0] lane_hit;
    logic [5:0]                lane_matched;
    logic [11:0]               early_matched;
    logic                      first_pass;
    logic                      second_pass;
    logic                      third_pass;

    assign first_pass = input_phase == 2'd0;
    assign second_pass = input_phase == 2'd1;
    assign third_pass = input_phase == 2'd2;

    // TEMPLATES
    for (genvar t = 0; t < TEMPLATES; t++) begin : g_template
        logic               commit_here;
        logic               gated_clk;
        logic               enabled;
        logic signed [15:0] position_low;
        logic signed [15:0] position_high;
        logic signed [15:0] angle_low;
        logic signed [15:0] angle_high;

        assign commit_here = commit && commit_index == 8'(t);

        bhd_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (commit_here),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                enabled       <= 1'b0;
                position_low  <= '0;
                position_high <= '0;
                angle_low     <= '0;
                angle_high    <= '0;
            end else begin
                enabled       <= commit_enable;
                position_low  <= commit_bounds[15:0];
                position_high <= commit_bounds[31:16];
                angle_low     <= commit_bounds[47:32];
                angle_high    <= commit_bounds[63:48];
            end
        end

        // LANE COMPARE
        for (genvar lane = 0; lane < 6; lane++) begin : g_lane
            logic signed [15:0] position;
            logic signed [15:0] angle;

            assign position = lane_position[lane];
            assign angle = lane_angle[lane];
            assign hit[t][lane] = lane_valid[lane]
                                & enabled
                                & (position >= position_low)
                                & (position <= position_high)
                                & (angle >= angle_low)
                                & (angle <= angle_high);
        end

        assign template_hit[t] = |hit[t];
    end

    // LANE HITS
    // The OR over all templates of a lane would follow the broadcast and the compare in the pass cycle.
    // The hits are registered instead and combined in the next cycle, so pass C's lanes reach the
    // decision unit through that OR in the decision cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_hit <= '0;
        end else begin
            lane_hit <= hit;
        end
    end

    always_comb begin
        lane_matched = '0;
        for (int t = 0; t < TEMPLATES; t++) begin
            lane_matched = lane_matched | lane_hit[t];
        end
    end

    // CROSSING ACCUMULATORS
    // Pass A restarts the accumulators, so the previous crossing is read by the decision unit
    // in the same cycle that overwrites it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            template_accumulator <= '0;
        end else if (first_pass) begin
            template_accumulator <= template_hit;
        end else begin
            template_accumulator <= template_accumulator | template_hit;
        end
    end

    // MATCHED PAIRS
    // Pass A's lanes are combined in the cycle of pass B and pass B's in the cycle of pass C.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_matched <= '0;
        end else begin
            if (second_pass) begin
                early_matched[5:0] <= lane_matched;
            end
            if (third_pass) begin
                early_matched[11:6] <= lane_matched;
            end
        end
    end

    assign pair_matched = {lane_matched[3:0], early_matched};

    // GROUP HITS
    always_comb begin
        group_hit = '0;
        for (int t = 0; t < TEMPLATES; t++) begin
            group_hit[t % 8] = group_hit[t % 8] | template_accumulator[t];
        end
    end

endmodule
