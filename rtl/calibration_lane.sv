module calibration_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [2:0]  pattern,
  input  logic [7:0]  gain,
  input  logic [8:0]  ramp,
  input  logic [79:0] blend,
  input  logic        keep,
  output logic [9:0]  code
);

  logic        lane_clk;
  logic [2:0]  pattern_e4;
  logic [7:0]  gain_e4;
  logic [8:0]  ramp_e4;
  logic [9:0]  weight;
  logic [17:0] weighted_e5;
  logic [8:0]  ramp_e5;
  logic [21:0] low_e6;
  logic [22:0] high_e6;
  logic [26:0] product;
  logic [11:0] rounded_e7;
  logic [9:0]  saturated;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // e4 lane inputs
  always_ff @(posedge lane_clk) begin
    pattern_e4 <= pattern;
    gain_e4 <= gain;
    ramp_e4 <= ramp;
  end

  // e5 blend weight times gain
  assign weight = blend[10*pattern_e4 +: 10];

  always_ff @(posedge lane_clk) begin
    weighted_e5 <= weight * gain_e4;
    ramp_e5 <= ramp_e4;
  end

  // e6 partial products of the ramp multiply
  always_ff @(posedge lane_clk) begin
    low_e6 <= weighted_e5 * ramp_e5[3:0];
    high_e6 <= weighted_e5 * ramp_e5[8:4];
  end

  // e7 sum and rounding
  assign product = {high_e6, 4'b0000} + {5'd0, low_e6} + 27'd16384;

  always_ff @(posedge lane_clk) begin
    rounded_e7 <= product[26:15];
  end

  // e8 saturation into the output register
  assign saturated = (rounded_e7[11:10] != 2'b00) ? 10'd1023 : rounded_e7[9:0];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else begin
      code <= keep ? saturated : 10'd0;
    end
  end

endmodule
