module glv_datapath #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [31:0]  rs_data,
  input  logic         rs_valid,
  input  logic         rs_last,
  output logic         rs_ready,
  input  logic         drum_tick,
  output logic [159:0] drv_code,
  output logic         drv_valid,
  output logic         drv_frame_start,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_reset_n;
  logic         reg_reset_n;
  logic         access_valid;
  logic         access_we;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         enable;
  logic         enable_fall;
  logic         load;
  logic         load_next;
  logic [79:0]  blend;
  logic [287:0] left_ramp;
  logic [287:0] right_ramp;
  logic         gain_start;
  logic         gain_busy;
  logic         gain_done;
  logic [31:0]  gain_read_data;
  logic         underrun_set;
  logic         tick_early_set;
  logic         framing_set;
  logic         frame_busy;
  logic [1:0]   half_free;
  logic [1:0]   half_filling;
  logic         strip_start;
  logic         strip_end;
  logic         strip_good;
  logic [25:0]  strip_count;
  logic         write_enable;
  logic [1:0]   write_bank;
  logic [8:0]   write_address;
  logic [31:0]  write_data;
  logic         show_start;
  logic         show_half;
  logic [5:0]   show_column;
  logic         frame_reading;
  logic         frame_read_gain;
  logic [6:0]   frame_age;
  logic         lane_active;
  logic         code_keep;
  logic [8:0]   read_address;
  logic [7:0]   read_enable;
  logic [7:0]   capture_enable;
  logic [255:0] captured;
  logic [47:0]  lane_pattern;
  logic [143:0] lane_ramp;
  logic [127:0] lane_gain;

  // scan chains are stitched after the floorplan
  assign scan_out = 8'd0;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // register port and registers
  register_port u_register_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_reset_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  control_registers u_control_registers (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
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
    .framing_set    (framing_set),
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
    .gain_read_data (gain_read_data)
  );

  // raster input and corner turn
  raster_formatter u_formatter (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rs_data       (rs_data),
    .rs_valid      (rs_valid),
    .rs_last       (rs_last),
    .rs_ready      (rs_ready),
    .load          (load),
    .load_next     (load_next),
    .half_free     (half_free),
    .half_filling  (half_filling),
    .strip_start   (strip_start),
    .strip_end     (strip_end),
    .strip_good    (strip_good),
    .strip_count   (strip_count),
    .framing_set   (framing_set),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data)
  );

  corner_turn u_corner_turn (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .fill_half      (half_filling),
    .write_enable   (write_enable),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .captured       (captured)
  );

  // frames
  frame_scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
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

  column_reader u_column_reader (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .show_start     (show_start),
    .show_half      (show_half),
    .show_column    (show_column),
    .frame_reading  (frame_reading),
    .frame_age      (frame_age),
    .captured       (captured),
    .left_ramp      (left_ramp),
    .right_ramp     (right_ramp),
    .read_address   (read_address),
    .read_enable    (read_enable),
    .capture_enable (capture_enable),
    .lane_pattern   (lane_pattern),
    .lane_ramp      (lane_ramp)
  );

  gain_memory u_gain_memory (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .frame_read       (frame_read_gain),
    .frame_group      (frame_age[5:0]),
    .access_start     (gain_start),
    .access_write     (access_we),
    .access_word      (access_addr[7:0]),
    .access_data      (access_wdata),
    .gain             (lane_gain),
    .access_busy      (gain_busy),
    .access_done      (gain_done),
    .access_read_data (gain_read_data)
  );

  // calibration lanes
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    calibration_lane u_lane (
      .clk     (core_clk),
      .rst_n   (core_reset_n),
      .scan_en (scan_en),
      .active  (lane_active),
      .pattern (lane_pattern[3*i +: 3]),
      .gain    (lane_gain[8*i +: 8]),
      .ramp    (lane_ramp[9*i +: 9]),
      .blend   (blend),
      .keep    (code_keep),
      .code    (drv_code[10*i +: 10])
    );
  end

endmodule
