module column_reader_equal (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic [255:0] captured
);

  logic         started = 1'b0;
  logic         show_start;
  logic         show_half;
  logic [5:0]   show_column;
  logic         frame_reading;
  logic [6:0]   frame_age;
  logic [287:0] left_ramp;
  logic [287:0] right_ramp;
  logic [8:0]   read_address [2];
  logic [7:0]   read_enable [2];
  logic [7:0]   capture_enable [2];
  logic [47:0]  lane_pattern [2];
  logic [143:0] lane_ramp [2];
  logic         pattern_used;

  // core reset in the first cycle, free afterwards
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
  end

  frame_source u_frames (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .lane_active   (),
    .code_keep     (),
    .left_ramp     (left_ramp),
    .right_ramp    (right_ramp)
  );

  column_reader u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .show_start     (show_start),
    .show_half      (show_half),
    .show_column    (show_column),
    .frame_reading  (frame_reading),
    .frame_age      (frame_age),
    .captured       (captured),
    .left_ramp      (left_ramp),
    .right_ramp     (right_ramp),
    .read_address   (read_address[0]),
    .read_enable    (read_enable[0]),
    .capture_enable (capture_enable[0]),
    .lane_pattern   (lane_pattern[0]),
    .lane_ramp      (lane_ramp[0])
  );

  column_reader_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .show_start     (show_start),
    .show_half      (show_half),
    .show_column    (show_column),
    .frame_reading  (frame_reading),
    .frame_age      (frame_age),
    .captured       (captured),
    .left_ramp      (left_ramp),
    .right_ramp     (right_ramp),
    .read_address   (read_address[1]),
    .read_enable    (read_enable[1]),
    .capture_enable (capture_enable[1]),
    .lane_pattern   (lane_pattern[1]),
    .lane_ramp      (lane_ramp[1])
  );

  // a pattern sampled at age t reaches a code only through the keep at age t+4, inside a shown frame
  assign pattern_used = frame_reading & (frame_age >= 7'd3) & (frame_age <= 7'd66);

  // outputs as the rest of the design reads them
  always_comb begin
    assert (read_enable[0] == read_enable[1]);
    assert (capture_enable[0] == capture_enable[1]);
    assert (lane_ramp[0] == lane_ramp[1]);
    if (read_enable[0] != 8'd0) assert (read_address[0] == read_address[1]);
    if (pattern_used) assert (lane_pattern[0] == lane_pattern[1]);
  end

endmodule
