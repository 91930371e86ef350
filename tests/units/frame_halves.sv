module frame_halves (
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
  input  logic [25:0]  strip_count
);

  logic         started = 1'b0;
  logic [1:0]   half_filling;
  logic         show_start;
  logic         show_half;
  logic [5:0]   show_column;
  logic         frame_reading;
  logic [6:0]   frame_age;
  logic [287:0] left_ramp;
  logic [287:0] right_ramp;
  logic         shown_half;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
`ifndef TICK_AT_LOAD_RISE
    // releases 1.0 and 1.1 show an earlier strip 0 to a tick in the load-rise cycle (case U1)
    assume (!(u_frames.u_scheduler.accepted & u_frames.u_scheduler.load_rise));
`endif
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
    .half_filling  (half_filling),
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

  always_ff @(posedge clk) begin
    if (show_start) shown_half <= show_half;
  end

  // the half that a frame reads is not refilled before the frame's words are in the column word register
  always_comb begin
    if (frame_reading && frame_age <= 7'd71) assert (!half_filling[shown_half]);
  end

endmodule
