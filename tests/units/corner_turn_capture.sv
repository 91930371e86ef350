module corner_turn_capture (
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

  logic         started = 1'b0;
  logic [255:0] captured [2];

  always_ff @(posedge clk) started <= 1'b1;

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
    .captured       (captured[0])
  );

  corner_turn_model u_model (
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
    .captured       (captured[1])
  );

  // same power-up state, then the same captured words in every cycle
  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
      always_comb begin
        if (!started) begin
          assume (u_turn.gen_half[half].gen_bank[bank].u_bank.u_macro.stored == u_model.gen_half[half].gen_bank[bank].u_bank.u_macro.stored);
          assume (u_turn.gen_half[half].gen_bank[bank].bank_data == u_model.gen_half[half].gen_bank[bank].bank_data);
          assume (u_turn.gen_half[half].gen_bank[bank].bank_capture == u_model.gen_half[half].gen_bank[bank].bank_capture);
        end
      end
    end
  end

  always_comb begin
    assert (captured[0] == captured[1]);
  end

endmodule
