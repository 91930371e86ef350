module column_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         show_start,
  input  logic         show_half,
  input  logic [5:0]   show_column,
  input  logic         frame_reading,
  input  logic [6:0]   frame_age,
  input  logic [255:0] captured,
  input  logic [287:0] left_ramp,
  input  logic [287:0] right_ramp,
  output logic [8:0]   read_address,
  output logic [7:0]   read_enable,
  output logic [7:0]   capture_enable,
  output logic [47:0]  lane_pattern,
  output logic [143:0] lane_ramp
);

  logic        read_half;
  logic [4:0]  next_word;
  logic        word_read;
  logic [7:0]  read_enable_next;
  logic [7:0]  select;
  logic [31:0] selected;
  logic        load_word;
  logic        load_next_bit;
  logic [31:0] column_word;
  logic        previous_bit;
  logic        next_bit;
  logic        odd_group;
  logic [15:0] group_bits;
  logic        left_bit;
  logic        right_bit;
  logic [17:0] group_window;

  // e0 read address and one-hot bank select
  // word 0 at the tick, then word k at age 2k-2, so word k+1 is in hand before group 2k+1 is unpacked
  assign next_word = frame_age[5:1] + 5'd1;
  assign word_read = frame_reading & ~frame_age[0] & (frame_age <= 7'd60);

  always_comb begin
    read_enable_next = 8'd0;
    if (show_start) begin
      read_enable_next[{show_half, 2'd0}] = 1'b1;
    end else if (word_read) begin
      read_enable_next[{read_half, next_word[1:0]}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_half <= 1'b0;
    end else begin
      read_enable <= read_enable_next;
      if (show_start) begin
        read_half <= show_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (show_start) begin
      read_address <= {show_column, 3'd0};
    end else if (word_read) begin
      read_address[2:0] <= next_word[4:2];
    end
  end

  // e1 capture enable, e2 select of the last bank captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
      select <= '0;
    end else begin
      capture_enable <= read_enable;
      if (capture_enable != 8'd0) begin
        select <= capture_enable;
      end
    end
  end

  // e3 column word register with its neighbour bits
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 8; bank++) begin
      selected = selected | (captured[32*bank +: 32] & {32{select[bank]}});
    end
  end

  assign load_word = frame_reading & ~frame_age[0] & (frame_age >= 7'd2) & (frame_age <= 7'd64);
  assign load_next_bit = frame_reading & frame_age[0] & (frame_age >= 7'd3) & (frame_age <= 7'd65);

  always_ff @(posedge clk) begin
    if (load_word) begin
      column_word <= selected;
      previous_bit <= (frame_age == 7'd2) ? 1'b0 : column_word[31];
    end
    if (load_next_bit) begin
      next_bit <= (frame_age == 7'd65) ? 1'b0 : selected[0];
    end
  end

  // e4 group unpack
  assign odd_group = ~frame_age[0];
  assign group_bits = odd_group ? column_word[31:16] : column_word[15:0];
  assign left_bit = odd_group ? column_word[15] : previous_bit;
  assign right_bit = odd_group ? next_bit : column_word[16];
  assign group_window = {right_bit, group_bits, left_bit};

  for (genvar lane = 0; lane < 16; lane++) begin : gen_unpack
    logic [8:0] ramp;

    assign lane_pattern[3*lane +: 3] = {group_window[lane], group_window[lane+1], group_window[lane+2]};

    always_comb begin
      case (frame_age)
        7'd3: ramp = left_ramp[9*lane +: 9];
        7'd4: ramp = left_ramp[9*(lane+16) +: 9];
        7'd65: ramp = right_ramp[9*lane +: 9];
        7'd66: ramp = right_ramp[9*(lane+16) +: 9];
        default: ramp = 9'd256;
      endcase
    end

    assign lane_ramp[9*lane +: 9] = ramp;
  end

endmodule
