// Chip-side stub that places the block between launch and capture registers, so that its model arcs are timed.
module codling_bhd_stub (
    clk,
    rst_n,
    test_mode,
    scan_en,
    near_in,
    near_data,
    far_valid,
    far_data,
    hit_valid,
    hit_config,
    hit_orbit,
    hit_data,
    scan_in,
    scan_out,
    trig_out,
    trig_status,
    trig_data
);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input near_in;
  input [63:0] near_data;
  input far_valid;
  input [63:0] far_data;
  input hit_valid;
  input hit_config;
  input hit_orbit;
  input [31:0] hit_data;
  input [7:0] scan_in;
  output [7:0] scan_out;
  output trig_out;
  output trig_status;
  output [31:0] trig_data;

  wire near_valid;
  wire trig_valid;
  wire scan_first;
  wire scan_last;

  // CHIP REGISTERS
  sg13g2_dfrbpq_1 near_launch (.CLK(clk), .D(near_in), .RESET_B(rst_n), .Q(near_valid));
  sg13g2_dfrbpq_1 trig_capture (.CLK(clk), .D(trig_valid), .RESET_B(rst_n), .Q(trig_out));
  sg13g2_dfrbpq_1 scan_launch (.CLK(clk), .D(scan_in[0]), .RESET_B(rst_n), .Q(scan_first));
  sg13g2_dfrbpq_1 scan_capture (.CLK(clk), .D(scan_last), .RESET_B(rst_n), .Q(scan_out[0]));

  // BLOCK
  codling_bhd block (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .near_valid(near_valid),
      .near_data(near_data),
      .far_valid(far_valid),
      .far_data(far_data),
      .hit_valid(hit_valid),
      .hit_config(hit_config),
      .hit_orbit(hit_orbit),
      .hit_data(hit_data),
      .scan_in({scan_in[7:1], scan_first}),
      .scan_out({scan_out[7:1], scan_last}),
      .trig_valid(trig_valid),
      .trig_status(trig_status),
      .trig_data(trig_data)
  );
endmodule
