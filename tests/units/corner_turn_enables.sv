module corner_turn_enables (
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
  input  logic [13:0]  watch_choice
);

  logic [255:0] captured;

  watch_address u_watch (
    .clk       (clk),
    .choice    (watch_choice),
    .address   (),
    .bit_index ()
  );

  corner_turn u_turn (
    .clk            (clk),
    .scan_en        (scan_en),
    .fill_half      (fill_half),
    .write_enable   (write_enable),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .captured       (captured)
  );

  // each bank enabled only when written or read, and never in scan shift
  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      logic written;
      logic read;

      assign written = write_enable & fill_half[half] & (write_bank == bank);
      assign read = read_enable[4*half + bank];

      always_comb begin
        assert (u_turn.gen_half[half].gen_bank[bank].u_bank.u_macro.A_MEN == (~scan_en & (written | read)));
        assert (u_turn.gen_half[half].gen_bank[bank].u_bank.u_macro.A_WEN == written);
        if (read) assert (u_turn.gen_half[half].gen_bank[bank].u_bank.u_macro.A_ADDR == (fill_half[half] ? write_address : read_address));
      end
    end
  end

endmodule
