module corner_turn_equal (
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
  input  logic         write_enable,
  input  logic [1:0]   write_bank,
  input  logic [8:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic [13:0]  watch_choice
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
  logic [8:0]   read_address;
  logic [7:0]   read_enable;
  logic [7:0]   capture_enable;
  logic [255:0] captured [2];
  logic [47:0]  lane_pattern;
  logic [143:0] lane_ramp;

  always_ff @(posedge clk) started <= 1'b1;

  // core reset in the first cycle, then no scan shift
  always_comb begin
    if (!started) assume (!rst_n);
    assume (!scan_en);
  end

  // a tick accepted as LOAD rises shows a half that the same edge returns, and the formatter may refill it during the frame
  always_comb begin
    assume (!(u_frames.u_scheduler.accepted & u_frames.u_scheduler.load_rise));
  end

  watch_address u_watch (
    .clk       (clk),
    .choice    (watch_choice),
    .address   (),
    .bit_index ()
  );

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

  // one reader for both: its enables and addresses do not depend on the captured words
  column_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .show_start     (show_start),
    .show_half      (show_half),
    .show_column    (show_column),
    .frame_reading  (frame_reading),
    .frame_age      (frame_age),
    .captured       (captured[0]),
    .left_ramp      (left_ramp),
    .right_ramp     (right_ramp),
    .read_address   (read_address),
    .read_enable    (read_enable),
    .capture_enable (capture_enable),
    .lane_pattern   (lane_pattern),
    .lane_ramp      (lane_ramp)
  );

  corner_turn u_original (
    .clk            (clk),
    .scan_en        (scan_en),
    .fill_half      (half_filling),
    .write_enable   (write_enable),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .captured       (captured[0])
  );

  corner_turn_mutant u_mutant (
    .clk            (clk),
    .scan_en        (scan_en),
    .fill_half      (half_filling),
    .write_enable   (write_enable),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .captured       (captured[1])
  );

  // same memory contents at power-up, then the word each bank offers in a cycle in which it is captured
  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      always_comb begin
        if (!started) begin
          assume (u_original.gen_half[half].gen_bank[bank].u_bank.u_macro.stored == u_mutant.gen_half[half].gen_bank[bank].u_bank.u_macro.stored);
          assume (u_original.gen_half[half].gen_bank[bank].bank_data == u_mutant.gen_half[half].gen_bank[bank].bank_data);
        end
        if (capture_enable[4*half + bank]) begin
          assert (u_original.gen_half[half].gen_bank[bank].bank_data == u_mutant.gen_half[half].gen_bank[bank].bank_data);
        end
      end
    end
  end

endmodule
