module corner_turn_model (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   fill_half,
  input  logic         write_enable,
  input  logic [1:0]   write_bank,
  input  logic [8:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic [7:0]   read_enable,
  input  logic [8:0]   read_address,
  input  logic [7:0]   capture_enable,
  output logic [255:0] captured
);

  // the corner turn with each gated capture clock written as a load enable
  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      localparam int Index = 4 * half + bank;

      logic        bank_write;
      logic        bank_enable;
      logic [8:0]  bank_address;
      logic [31:0] bank_data;
      logic [31:0] bank_capture;

      assign bank_write = write_enable & fill_half[half] & (write_bank == bank);
      assign bank_enable = bank_write | read_enable[Index];
      assign bank_address = fill_half[half] ? write_address : read_address;

      sram_512x32 u_bank (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (write_data),
        .read_data  (bank_data)
      );

      always_ff @(posedge clk) begin
        if (capture_enable[Index] | scan_en) begin
          bank_capture <= bank_data;
        end
      end

      assign captured[32*Index +: 32] = bank_capture;
    end
  end

endmodule
