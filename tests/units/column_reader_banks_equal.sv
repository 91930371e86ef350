module column_reader_banks_equal (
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
  logic         shown_half;
  logic [1:0]   half_filling;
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
  logic [255:0] captured [2];
  logic [47:0]  lane_pattern [2];
  logic [143:0] lane_ramp [2];
  logic         pattern_used;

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

  // proved on the same frame source by frame_halves, and assumed here to shorten the proof
  always_ff @(posedge clk) begin
    if (show_start) shown_half <= show_half;
  end

  always_comb begin
    if (frame_reading && frame_age <= 7'd71) assume (!half_filling[shown_half]);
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

  column_reader u_original (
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
    .read_address   (read_address[0]),
    .read_enable    (read_enable[0]),
    .capture_enable (capture_enable[0]),
    .lane_pattern   (lane_pattern[0]),
    .lane_ramp      (lane_ramp[0])
  );

  corner_turn_model u_original_banks (
    .clk            (clk),
    .scan_en        (scan_en),
    .fill_half      (half_filling),
    .write_enable   (write_enable),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable[0]),
    .read_address   (read_address[0]),
    .capture_enable (capture_enable[0]),
    .captured       (captured[0])
  );

  column_reader_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .show_start     (show_start),
    .show_half      (show_half),
    .show_column    (show_column),
    .frame_reading  (frame_reading),
    .frame_age      (frame_age),
    .captured       (captured[1]),
    .left_ramp      (left_ramp),
    .right_ramp     (right_ramp),
    .read_address   (read_address[1]),
    .read_enable    (read_enable[1]),
    .capture_enable (capture_enable[1]),
    .lane_pattern   (lane_pattern[1]),
    .lane_ramp      (lane_ramp[1])
  );

  corner_turn_model u_mutant_banks (
    .clk            (clk),
    .scan_en        (scan_en),
    .fill_half      (half_filling),
    .write_enable   (write_enable),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable[1]),
    .read_address   (read_address[1]),
    .capture_enable (capture_enable[1]),
    .captured       (captured[1])
  );

  // same power-up state in both copies
  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      always_comb begin
        if (!started) begin
          assume (u_original_banks.gen_half[half].gen_bank[bank].u_bank.u_macro.stored == u_mutant_banks.gen_half[half].gen_bank[bank].u_bank.u_macro.stored);
          assume (u_original_banks.gen_half[half].gen_bank[bank].bank_data == u_mutant_banks.gen_half[half].gen_bank[bank].bank_data);
          assume (u_original_banks.gen_half[half].gen_bank[bank].bank_capture == u_mutant_banks.gen_half[half].gen_bank[bank].bank_capture);
        end
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (u_original.read_address == u_mutant.read_address);
      assume (u_original.column_word == u_mutant.column_word);
      assume (u_original.previous_bit == u_mutant.previous_bit);
      assume (u_original.next_bit == u_mutant.next_bit);
    end
  end

  // a pattern sampled at age t reaches a code only through the keep at age t+4, inside a shown frame
  assign pattern_used = frame_reading & (frame_age >= 7'd3) & (frame_age <= 7'd66);

  always_comb begin
    assert (lane_ramp[0] == lane_ramp[1]);
    if (pattern_used) assert (lane_pattern[0] == lane_pattern[1]);
  end

endmodule
