module calibration_lane_pattern (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         drum_tick,
  input  logic         access_valid,
  input  logic         access_we,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic         gain_busy,
  input  logic         gain_done,
  input  logic         strip_start,
  input  logic         strip_end,
  input  logic         strip_good,
  input  logic [25:0]  strip_count,
  input  logic [5:0]   patterns,
  input  logic [7:0]   gain,
  input  logic [8:0]   ramp,
  input  logic [79:0]  blend
);

  logic         started = 1'b0;
  logic         show_start;
  logic         show_half;
  logic [5:0]   show_column;
  logic         frame_reading;
  logic [6:0]   frame_age;
  logic         lane_active;
  logic         code_keep;
  logic [287:0] left_ramp;
  logic [287:0] right_ramp;
  logic [9:0]   code [2];

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  frame_source u_frames (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .drum_tick     (drum_tick),
    .access_valid  (access_valid),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .gain_busy     (gain_busy),
    .gain_done     (gain_done),
    .strip_start   (strip_start),
    .strip_end     (strip_end),
    .strip_good    (strip_good),
    .strip_count   (strip_count),
    .half_filling  (),
    .show_start    (show_start),
    .show_half     (show_half),
    .show_column   (show_column),
    .frame_reading (frame_reading),
    .frame_age     (frame_age),
    .lane_active   (lane_active),
    .code_keep     (code_keep),
    .left_ramp     (left_ramp),
    .right_ramp    (right_ramp)
  );

  // the two patterns may differ except where the column reader proofs compare them
  always_comb begin
    if (frame_reading && frame_age >= 7'd3 && frame_age <= 7'd66) assume (patterns[2:0] == patterns[5:3]);
  end

  for (genvar side = 0; side < 2; side++) begin : gen_side
    calibration_lane u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .active  (lane_active),
      .pattern (patterns[3*side +: 3]),
      .gain    (gain),
      .ramp    (ramp),
      .blend   (blend),
      .keep    (code_keep),
      .code    (code[side])
    );
  end

  always_comb begin
    assert (code[0] == code[1]);
  end

endmodule
