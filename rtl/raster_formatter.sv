module raster_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] rs_data,
  input  logic        rs_valid,
  input  logic        rs_last,
  output logic        rs_ready,
  input  logic        load,
  input  logic        load_next,
  input  logic [1:0]  half_free,
  input  logic [1:0]  half_filling,
  output logic        strip_start,
  output logic        strip_end,
  output logic        strip_good,
  output logic [25:0] strip_count,
  output logic        framing_set,
  output logic        write_enable,
  output logic [1:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  logic              in_strip;
  logic              any_free;
  logic              flushing;
  logic [11:0]       word_count;
  logic              take;
  logic              last_word;
  logic              ending;
  logic              good_end;
  logic              flush_last;
  logic              shift;
  logic              column_mode;
  logic [5:0]        previous_block;
  logic              ready_next;
  logic              tile_clk;
  logic [31:0][31:0] tile;
  logic [31:0][31:0] tile_next;
  logic [31:0]       tile_column;

  assign in_strip = half_filling != 2'b00;
  assign any_free = half_free != 2'b00;

  // word taken into a strip, while load is low words are accepted and dropped
  assign take = rs_valid & rs_ready & load & ~flushing;
  assign strip_start = take & ~in_strip;
  assign last_word = word_count[10:0] == 11'd2047;
  assign ending = take & (last_word | rs_last);
  assign good_end = last_word & rs_last;
  assign framing_set = ending & ~good_end;

  // the last block leaves by itself, 32 shifts after the last word
  assign flush_last = flushing & (word_count[4:0] == 5'd31);
  assign strip_end = flush_last & load;
  assign shift = take | (flushing & load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      flushing <= 1'b0;
      strip_good <= 1'b0;
      strip_count <= '0;
    end else if (!load) begin
      word_count <= '0;
      flushing <= 1'b0;
      strip_count <= '0;
    end else begin
      if (ending) begin
        word_count <= 12'd2048;
        flushing <= 1'b1;
        strip_good <= good_end;
      end else if (flush_last) begin
        word_count <= '0;
        flushing <= 1'b0;
      end else if (shift) begin
        word_count[4:0] <= word_count[4:0] + 5'd1;
        if (word_count[4:0] == 5'd31) begin
          word_count[11:5] <= word_count[11:5] + 7'd1;
        end
      end
      if (strip_start) begin
        strip_count <= strip_count + 26'd1;
      end
    end
  end

  // ready for the next cycle
  always_comb begin
    if (!load_next) begin
      ready_next = 1'b1;
    end else if (!load) begin
      ready_next = any_free;
    end else if (flushing) begin
      ready_next = flush_last & any_free;
    end else if (in_strip | take) begin
      ready_next = ~ending;
    end else begin
      ready_next = any_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_ready <= 1'b0;
    end else begin
      rs_ready <= ready_next;
    end
  end

  // tile shifts by rows and by columns in alternate blocks
  assign column_mode = word_count[5];

  always_comb begin
    if (column_mode) begin
      for (int row = 0; row < 32; row++) begin
        tile_next[row] = {rs_data[row], tile[row][31:1]};
      end
    end else begin
      tile_next = {rs_data, tile[31:1]};
    end
  end

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      tile_column[row] = tile[row][0];
    end
  end

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile <= tile_next;
  end

  // column words of the previous block
  assign previous_block = word_count[10:5] - 6'd1;
  assign write_enable = shift & (word_count[11:5] != 7'd0);
  assign write_bank = previous_block[1:0];
  assign write_address = {previous_block[5], word_count[4:0], previous_block[4:2]};
  assign write_data = column_mode ? tile_column : tile[0];

endmodule
