module gain_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_read,
  input  logic [5:0]   frame_group,
  input  logic         access_start,
  input  logic         access_write,
  input  logic [7:0]   access_word,
  input  logic [31:0]  access_data,
  output logic [127:0] gain,
  output logic         access_busy,
  output logic         access_done,
  output logic [31:0]  access_read_data
);

  logic [1:0]   macro_enable;
  logic [1:0]   macro_enable_next;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [2:0]   read_wait;
  logic [63:0]  write_data;
  logic [63:0]  write_mask;
  logic [127:0] read_data;

  // e1 address register, shared with register accesses between frames
  always_comb begin
    if (frame_read) begin
      macro_enable_next = 2'b11;
    end else if (access_start & access_write) begin
      macro_enable_next = access_word[1] ? 2'b10 : 2'b01;
    end else if (access_start) begin
      macro_enable_next = 2'b11;
    end else begin
      macro_enable_next = 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= 1'b0;
      read_wait <= '0;
    end else begin
      macro_enable <= macro_enable_next;
      macro_write <= access_start & access_write;
      read_wait <= {read_wait[1:0], access_start & ~access_write};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_read) begin
      macro_address <= frame_group;
    end else if (access_start) begin
      macro_address <= access_word[7:2];
    end
  end

  // write data comes straight from the register port, which holds it until done
  assign write_data = {access_data, access_data};
  assign write_mask = access_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar macro = 0; macro < 2; macro++) begin : gen_macro
    sram_64x64 u_gain (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_enable[macro]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (read_data[64*macro +: 64])
    );
  end

  // e3 gain capture, also the read data of a register access
  always_ff @(posedge clk) begin
    gain <= read_data;
  end

  assign access_busy = macro_write | (read_wait != 3'd0);
  assign access_done = macro_write | read_wait[2];
  assign access_read_data = gain[32*access_word[1:0] +: 32];

endmodule
