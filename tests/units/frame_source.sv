module frame_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        drum_tick,
  input  logic        access_valid,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic        gain_busy,
  input  logic        gain_done,
  input  logic        strip_start,
  input  logic        strip_end,
  input  logic        strip_good,
  input  logic [25:0] strip_count,
  output logic [1:0]  half_filling,
  output logic        show_start,
  output logic        show_half,
  output logic [5:0]  show_column,
  output logic        frame_reading,
  output logic [6:0]  frame_age,
  output logic        lane_active,
  output logic        code_keep,
  output logic [287:0] left_ramp,
  output logic [287:0] right_ramp
);

  logic        enable;
  logic        enable_fall;
  logic        load;
  logic        load_next;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [79:0] blend;
  logic        gain_start;
  logic [1:0]  half_free;
  logic        frame_read_gain;
  logic        frame_busy;
  logic        drv_valid;
  logic        drv_frame_start;
  logic        underrun_set;
  logic        tick_early_set;

  // ENABLE and LOAD from the real registers, with any register access in any cycle
  control_registers u_control_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_valid   (access_valid),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .frame_busy     (frame_busy),
    .underrun_set   (underrun_set),
    .tick_early_set (tick_early_set),
    .framing_set    (1'b0),
    .enable         (enable),
    .enable_fall    (enable_fall),
    .load           (load),
    .load_next      (load_next),
    .blend          (blend),
    .left_ramp      (left_ramp),
    .right_ramp     (right_ramp),
    .gain_start     (gain_start),
    .gain_busy      (gain_busy),
    .gain_done      (gain_done),
    .gain_read_data (32'd0)
  );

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
    .half_free       (half_free),
    .half_filling    (half_filling),
    .show_start      (show_start),
    .show_half       (show_half),
    .show_column     (show_column),
    .frame_reading   (frame_reading),
    .frame_read_gain (frame_read_gain),
    .frame_age       (frame_age),
    .frame_busy      (frame_busy),
    .lane_active     (lane_active),
    .code_keep       (code_keep),
    .drv_valid       (drv_valid),
    .drv_frame_start (drv_frame_start),
    .underrun_set    (underrun_set),
    .tick_early_set  (tick_early_set)
  );

endmodule
