module table_lane_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drum_tick,
  input  logic        enable,
  input  logic        enable_fall,
  input  logic        load,
  input  logic        strip_start,
  input  logic        strip_end,
  input  logic        strip_good,
  input  logic [25:0] strip_count
);

  logic started = 1'b0;
  logic frame_busy;
  logic lane_active;
  logic busy_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    busy_before <= frame_busy;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  frame_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .drum_tick       (drum_tick),
    .enable          (enable),
    .enable_fall     (enable_fall),
    .load            (load),
    .strip_start     (strip_start),
    .strip_end       (strip_end),
    .strip_good      (strip_good),
    .strip_count     (strip_count),
    .half_free       (),
    .half_filling    (),
    .show_start      (),
    .show_half       (),
    .show_column     (),
    .frame_reading   (),
    .frame_read_gain (),
    .frame_age       (),
    .frame_busy      (frame_busy),
    .lane_active     (lane_active),
    .code_keep       (),
    .drv_valid       (),
    .drv_frame_start (),
    .frame_shown     (),
    .underrun_set    (),
    .tick_early_set  ()
  );

  // the lanes' clocks stay off in the cycle after a cycle without a frame in flight
  always_comb begin
    if (started && !busy_before) assert (!lane_active);
  end

endmodule
