`timescale 1ns / 10ps

module reset_x_tb;

  localparam real PERIOD_NS = 8.32;
  localparam int CYCLES = 600;
  localparam int REPORTED = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        near_valid = 1'b0;
  logic [63:0] near_data = '0;
  logic        far_valid = 1'b0;
  logic [63:0] far_data = '0;
  logic        hit_valid = 1'b0;
  logic        hit_config = 1'b0;
  logic [31:0] hit_data = '0;
  logic        hit_orbit = 1'b0;
  wire         trig_valid;
  wire         trig_status;
  wire  [31:0] trig_data;
  wire  [7:0]  scan_out;

  codling_bhd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .near_valid  (near_valid),
    .near_data   (near_data),
    .far_valid   (far_valid),
    .far_data    (far_data),
    .hit_valid   (hit_valid),
    .hit_config  (hit_config),
    .hit_data    (hit_data),
    .hit_orbit   (hit_orbit),
    .trig_valid  (trig_valid),
    .trig_status (trig_status),
    .trig_data   (trig_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CONFIGURATION WORDS
  // Run on, template 0 at +-256 on both differences, a threshold for half 0, then reads of status and packet errors.
  localparam int PACKET_WORDS = 10;
  logic [31:0] packet [PACKET_WORDS] = '{
    32'h8400_0001,
    32'h8100_0001, 32'h0000_FF00, 32'h0000_0100, 32'h0000_FF00, 32'h0000_0100,
    32'h8200_1010,
    32'h8500_0000,
    32'h8503_0000,
    32'h8501_0000
  };

  function automatic logic [31:0] tracklet(int position, int angle);
    return {1'b1, position[14:0], 1'b0, angle[14:0]};
  endfunction

  int errors = 0;
  int words = 0;
  int triggers = 0;
  int replies = 0;
  int unknown_words = 0;
  int next_packet_word = 0;

  task automatic report(string message);
    if (errors < REPORTED) begin
      $display("%0.2f ns: %s", $realtime, message);
    end
    errors++;
  endtask

  // RESET
  // The design starts from unknown state. The reset is held for the specified 4 cycles.
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  // STIMULUS
  // Cycle 0 is the first that accepts words. The marker comes in phase 0 of the third window.
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (2) @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      near_valid = 1'b0;
      far_valid = 1'b0;
      hit_valid = 1'b0;
      hit_config = 1'b0;
      hit_orbit = 1'b0;
      hit_data = '0;
      near_data = '0;
      far_data = '0;
      if (cycle % 3 == 0 && cycle >= 6) begin
        hit_valid = 1'b1;
        hit_orbit = (cycle == 6);
        hit_data = {8'(cycle), 8'(cycle / 2), 8'(cycle / 3), 8'(cycle / 5)};
      end
      if (cycle % 3 == 1 && cycle >= 10 && next_packet_word < PACKET_WORDS) begin
        hit_valid = 1'b1;
        hit_config = 1'b1;
        hit_data = packet[next_packet_word];
        next_packet_word++;
      end
      if (cycle % 3 != 2 && cycle >= 40 && cycle % 15 < 5) begin
        near_valid = 1'b1;
        near_data = {tracklet(cycle, 3), tracklet(-cycle, 40)};
        far_valid = 1'b1;
        far_data = {tracklet(cycle + 20, 10), tracklet(100, -cycle)};
      end
      @(negedge clk);
    end
  end

  // OUTPUT CHECK
  // Outputs are sampled at the falling edge, from the first cycle after the reset is released.
  initial begin
    wait (rst_n === 1'b0);
    @(negedge clk);
    while (rst_n === 1'b0) begin
      if (trig_valid !== 1'b0) begin
        report($sformatf("trig_valid is %b during reset", trig_valid));
      end
      @(negedge clk);
    end
    for (int cycle = 0; cycle < CYCLES + 2; cycle++) begin
      @(negedge clk);
      if ($isunknown(trig_valid) || $isunknown(trig_status)) begin
        report($sformatf("trig_valid %b, trig_status %b", trig_valid, trig_status));
      end
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out %b", scan_out));
      end
      if (trig_valid === 1'b0 && trig_data !== 32'd0) begin
        report($sformatf("trig_data %h while trig_valid is low", trig_data));
      end
      if (trig_valid === 1'b1) begin
        words++;
        if (trig_status === 1'b1) begin
          replies++;
        end else begin
          triggers++;
        end
        if ($isunknown(trig_data)) begin
          unknown_words++;
        end
      end
    end

    // RESULT
    // Unknown bits inside a valid word are data, not control, so they are counted but do not fail the run.
    $display("%0d cycles checked: %0d trigger words, %0d status replies, %0d valid words with unknown bits",
             CYCLES + 2, triggers, replies, unknown_words);
    if (triggers == 0 || replies == 0) begin
      report("no trigger word or no status reply left the block");
    end
    if (errors) begin
      $display("RESET X FAIL: %0d unknown or wrong control outputs", errors);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
