`timescale 1ns / 1ps

module codling_bhd_tb;

  localparam int DEPTH = 1 << 17;
  localparam int REPORTED = 10;

  // CASE FILES
  logic [31:0]  case_info    [0:7];
  logic [91:0]  station_file [0:DEPTH-1];
  logic [59:0]  hit_file     [0:DEPTH-1];
  logic [75:0]  trigger_file [0:DEPTH-1];
  logic [119:0] reply_file   [0:DEPTH-1];

  // DESIGN PORTS
  logic        clk;
  logic        rst_n;
  logic        near_valid;
  logic [63:0] near_data;
  logic        far_valid;
  logic [63:0] far_data;
  logic        hit_valid;
  logic        hit_config;
  logic [31:0] hit_data;
  logic        hit_orbit;
  logic        trig_valid;
  logic        trig_status;
  logic [31:0] trig_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  codling_bhd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .near_valid (near_valid),
    .near_data  (near_data),
    .far_valid  (far_valid),
    .far_data   (far_data),
    .hit_valid  (hit_valid),
    .hit_config (hit_config),
    .hit_data   (hit_data),
    .hit_orbit  (hit_orbit),
    .trig_valid (trig_valid),
    .trig_status(trig_status),
    .trig_data  (trig_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCK
  realtime period_ns;
  string   case_name;
  string   cases_folder;
  string   folder;

  initial begin
    clk = 1'b0;
    period_ns = 8.32;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL no +case given");
      $finish;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CHECKING STATE
  int unsigned cycles;
  int unsigned check_from;
  int unsigned station_count;
  int unsigned hit_count;
  int unsigned trigger_count;
  int unsigned reply_count;
  int unsigned expected_words;
  bit          workload;

  int unsigned cycle;
  int unsigned station_next;
  int unsigned hit_next;
  int unsigned trigger_next;
  int unsigned trigger_step;
  int unsigned reply_next;
  int unsigned mismatches;
  int unsigned words_seen;
  int unsigned words_missed;
  int unsigned first_word_cycle;
  int unsigned last_word_cycle;
  int unsigned worst_latency;
  int unsigned replies_seen;

  function automatic void report(string what, logic [33:0] expected, logic [33:0] got);
    mismatches++;
    if (mismatches <= REPORTED)
      $display("MISMATCH cycle %0d %s: expected valid %0b status %0b data %08h, got valid %0b status %0b data %08h",
               cycle, what, expected[33], expected[32], expected[31:0], got[33], got[32], got[31:0]);
  endfunction

  // OUTPUT CHECK
  task automatic check_outputs();
    logic [33:0]  got;
    logic [23:0]  record_cycle;
    logic [15:0]  repeat_count;
    logic [3:0]   latency;
    logic [31:0]  word;
    logic [31:0]  mask;
    logic [31:0]  low;
    logic [31:0]  high;
    logic [31:0]  judged;
    int unsigned  due;

    if (cycle < check_from)
      return;

    got = {trig_valid, trig_status, trig_data};
    if (trig_valid && !trig_status) begin
      if (words_seen == 0)
        first_word_cycle = cycle;
      last_word_cycle = cycle;
      words_seen++;
    end

    if (reply_next < reply_count && int'(reply_file[reply_next][119:96]) == cycle) begin
      {record_cycle, mask, low, high} = reply_file[reply_next];
      reply_next++;
      judged = trig_data & mask;
      if (!(trig_valid && trig_status) || judged < low || judged > high) begin
        report("status reply", {2'b11, low}, got);
        if (mismatches <= REPORTED && low != high)
          $display("         reply range %08h to %08h under mask %08h", low, high, mask);
      end else
        replies_seen++;
      return;
    end

    if (trigger_next < trigger_count) begin
      {record_cycle, repeat_count, latency, word} = trigger_file[trigger_next];
      due = int'(record_cycle) + 3 * trigger_step;
      if (due == cycle) begin
        word = word + trigger_step;
        if (got != {2'b10, word}) begin
          report("trigger word", {2'b10, word}, got);
          if (!(trig_valid && !trig_status))
            words_missed++;
        end else if (int'(latency) > worst_latency)
          worst_latency = int'(latency);
        trigger_step++;
        if (trigger_step == int'(repeat_count)) begin
          trigger_step = 0;
          trigger_next++;
        end
        return;
      end
    end

    if (got != 34'b0)
      report("idle", 34'b0, got);
  endtask

  // STIMULUS
  task automatic drive_inputs();
    logic [23:0] record_cycle;
    logic [3:0]  kind;
    logic [63:0] data;
    logic [31:0] hit_word;

    near_valid = 1'b0;
    far_valid = 1'b0;
    hit_valid = 1'b0;
    hit_config = 1'b0;
    hit_orbit = 1'b0;

    while (station_next < station_count && int'(station_file[station_next][91:68]) == cycle) begin
      {record_cycle, kind, data} = station_file[station_next];
      if (kind == 4'd1) begin
        near_valid = 1'b1;
        near_data = data;
      end else begin
        far_valid = 1'b1;
        far_data = data;
      end
      station_next++;
    end

    while (hit_next < hit_count && int'(hit_file[hit_next][59:36]) == cycle) begin
      {record_cycle, kind, hit_word} = hit_file[hit_next];
      if (kind[3])
        rst_n = hit_word[0];
      else begin
        hit_valid = !kind[2];
        hit_config = kind[0];
        hit_orbit = kind[1];
        hit_data = hit_word;
      end
      hit_next++;
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    rst_n = 1'b0;
    near_valid = 1'b0;
    near_data = '0;
    far_valid = 1'b0;
    far_data = '0;
    hit_valid = 1'b0;
    hit_config = 1'b0;
    hit_data = '0;
    hit_orbit = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    station_next = 0;
    hit_next = 0;
    trigger_next = 0;
    trigger_step = 0;
    reply_next = 0;
    mismatches = 0;
    words_seen = 0;
    words_missed = 0;
    first_word_cycle = 0;
    last_word_cycle = 0;
    worst_latency = 0;
    replies_seen = 0;

    #0;
    cases_folder = "tests/cases/";
    void'($value$plusargs("cases=%s", cases_folder));
    folder = {cases_folder, case_name, "/"};
    $readmemh({folder, "case.hex"}, case_info);
    cycles = case_info[0];
    check_from = case_info[1];
    station_count = case_info[2];
    hit_count = case_info[3];
    trigger_count = case_info[4];
    reply_count = case_info[5];
    expected_words = case_info[6];
    workload = case_info[7][0];
    if (cycles == 0 || station_count > DEPTH || hit_count > DEPTH || trigger_count > DEPTH || reply_count > DEPTH) begin
      $display("BENCH FAIL case %s cannot be read", case_name);
      $finish;
    end
    if (station_count > 0)
      $readmemh({folder, "station.hex"}, station_file, 0, station_count - 1);
    if (hit_count > 0)
      $readmemh({folder, "hit.hex"}, hit_file, 0, hit_count - 1);
    if (trigger_count > 0)
      $readmemh({folder, "trigger.hex"}, trigger_file, 0, trigger_count - 1);
    if (reply_count > 0)
      $readmemh({folder, "reply.hex"}, reply_file, 0, reply_count - 1);
    $display("case %s: %0d cycles, %0d trigger words, %0d replies", case_name, cycles, expected_words, reply_count);

    // Inputs change and outputs are sampled at the falling edge, half a cycle from either clock edge.
    drive_inputs();
    for (cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs();
      drive_inputs();
    end

    // RESULTS
    if (trigger_next != trigger_count || reply_next != reply_count) begin
      mismatches++;
      $display("MISMATCH case ended with trigger record %0d of %0d and reply %0d of %0d",
               trigger_next, trigger_count, reply_next, reply_count);
    end
    if (workload && words_seen > 1)
      $display("FIGURE cycles_per_crossing %0.3f", real'(last_word_cycle - first_word_cycle) / real'(words_seen - 1));
    $display("FIGURE crossings_missed %0d", words_missed);
    if (worst_latency > 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    $display("case %s: %0d trigger words seen, %0d replies matched, %0d mismatches",
             case_name, words_seen, replies_seen, mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (cycles != 0);
    #(period_ns * (real'(cycles) + 1000.0));
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
