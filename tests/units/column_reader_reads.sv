module column_reader_reads (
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
  logic [8:0]   read_address;
  logic [7:0]   read_enable;
  logic [7:0]   capture_enable;
  logic [47:0]  lane_pattern;
  logic [143:0] lane_ramp;
  logic         shown_half;
  logic [5:0]   shown_column;
  logic         word_age;
  logic [4:0]   word;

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

  column_reader u_reader (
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
    .read_address   (read_address),
    .read_enable    (read_enable),
    .capture_enable (capture_enable),
    .lane_pattern   (lane_pattern),
    .lane_ramp      (lane_ramp)
  );

  // half and column of the frame, as the accepted tick gave them
  always_ff @(posedge clk) begin
    if (show_start) begin
      shown_half <= show_half;
      shown_column <= show_column;
    end
  end

  // word 0 at age 0, word k at age 2k-1
  assign word_age = frame_reading & ((frame_age == 7'd0) | (frame_age[0] & (frame_age <= 7'd61)));
  assign word = frame_age[5:1] + {4'd0, frame_age[0]};

  always_comb begin
    assert ((read_enable & (read_enable - 8'd1)) == 8'd0);
    if (read_enable != 8'd0) assert (word_age);
    if (word_age) begin
      assert (read_enable == 8'd1 << {shown_half, word[1:0]});
      assert (read_address == {shown_column, word[4:2]});
    end
  end

endmodule
