`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int REPORTED = 10;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire        trig_valid;
  wire        trig_status;
  wire [31:0] trig_data;
  wire [7:0]  scan_out;

  codling_bhd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .near_valid  (1'b0),
    .near_data   (64'd0),
    .far_valid   (1'b0),
    .far_data    (64'd0),
    .hit_valid   (1'b0),
    .hit_config  (1'b0),
    .hit_data    (32'd0),
    .hit_orbit   (1'b0),
    .trig_valid  (trig_valid),
    .trig_status (trig_status),
    .trig_data   (trig_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so a chain that is one flop short or joined to the wrong
  // port shows up as a mismatch.
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] x;
    x = cycle * 32'h9E37_79B1 + chain * 32'h85EB_CA77 + 32'h1234_5678;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  int length [CHAINS];
  int given;
  int longest;
  int cycles;
  int errors;
  int chain_errors [CHAINS];
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = (length[chain] > longest) ? length[chain] : longest;
      chain_errors[chain] = 0;
    end
    cycles = 2 * longest + 16;
    errors = 0;

    // TEST-MODE RESET
    // In test mode the reset reaches every flop from the pin, so the chains start at zero.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // SHIFT AND COMPARE
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = (cycle + 1 >= length[chain]) ? pattern(chain, cycle + 1 - length[chain]) : 1'b0;
        if (scan_out[chain] !== expected) begin
          if (errors < REPORTED) begin
            $display("chain %0d, shift %0d: scan_out is %s, expected %b", chain, cycle + 1,
                     $isunknown(scan_out[chain]) ? "unknown" : (scan_out[chain] ? "1" : "0"), expected);
          end
          errors++;
          chain_errors[chain]++;
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d shifts, %0d wrong bits", chain, length[chain], cycles, chain_errors[chain]);
    end
    if (errors) begin
      $display("SCAN SHIFT FAIL: %0d wrong bits", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
