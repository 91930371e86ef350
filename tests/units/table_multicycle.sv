module table_multicycle (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         drum_tick,
  input  logic         access_valid,
  input  logic         access_we,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic         framing_set,
  input  logic         tick_seen,
  input  logic         gain_busy,
  input  logic         gain_done,
  input  logic [31:0]  gain_read_data,
  input  logic [31:0]  dark_columns,
  input  logic         strip_start,
  input  logic         strip_end,
  input  logic         strip_good,
  input  logic [25:0]  strip_count
);

  logic         started = 1'b0;
  logic         core_reset_n;
  logic         enable;
  logic         enable_fall;
  logic         load;
  logic         frame_busy;
  logic         lane_active;
  logic         underrun_set;
  logic         tick_early_set;
  logic [79:0]  blend;
  logic [287:0] left_ramp;
  logic [287:0] right_ramp;
  logic [655:0] tables;
  logic [655:0] previous_tables;
  logic         tables_changed;
  logic         lane_clk;
  logic         lane_saw_change = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!core_rst_n);
  end

  // functional mode: synchronized core reset, clock gates under their enables
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  control_registers u_control_registers (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (1'b0),
    .access_valid    (access_valid),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (),
    .access_rdata    (),
    .frame_busy      (frame_busy),
    .underrun_set    (underrun_set),
    .tick_early_set  (tick_early_set),
    .framing_set     (framing_set),
    .tick_seen       (tick_seen),
    .tick_seen_clear (),
    .enable          (enable),
    .enable_fall     (enable_fall),
    .load            (load),
    .load_next       (),
    .blend           (blend),
    .left_ramp       (left_ramp),
    .right_ramp      (right_ramp),
    .gain_start      (),
    .gain_busy       (gain_busy),
    .gain_done       (gain_done),
    .gain_read_data  (gain_read_data),
    .dark_columns    (dark_columns),
    .dark_clear      ()
  );

  frame_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (core_reset_n),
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
    .underrun_set    (underrun_set),
    .tick_early_set  (tick_early_set)
  );

  // a lane's clock gate, as in calibration_lane
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_active),
    .test_enable (1'b0),
    .gated_clk   (lane_clk)
  );

  // table words in this cycle against the last cycle
  assign tables = {blend, left_ramp, right_ramp};

  always_ff @(posedge clk) previous_tables <= tables;

  assign tables_changed = started && tables != previous_tables;

  always_ff @(posedge lane_clk) lane_saw_change <= tables_changed;

  // no lane clock edge ends a cycle in which a table word changed
  always_comb begin
    if (tables_changed) assert (!lane_active);
    assert (!lane_saw_change);
  end

endmodule
