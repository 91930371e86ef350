module table_write_gates (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access_valid,
  input  logic         access_we,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic         frame_busy,
  input  logic         underrun_set,
  input  logic         tick_early_set,
  input  logic         framing_set,
  input  logic         tick_seen,
  input  logic         gain_busy,
  input  logic         gain_done,
  input  logic [31:0]  gain_read_data,
  input  logic [31:0]  dark_columns
);

  logic [7:0]  blend_gates;
  logic [31:0] left_gates;
  logic [31:0] right_gates;

  control_registers u_control_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_done     (),
    .access_rdata    (),
    .frame_busy      (frame_busy),
    .underrun_set    (underrun_set),
    .tick_early_set  (tick_early_set),
    .framing_set     (framing_set),
    .tick_seen       (tick_seen),
    .tick_seen_clear (),
    .enable          (),
    .enable_fall     (),
    .load            (),
    .load_next       (),
    .blend           (),
    .left_ramp       (),
    .right_ramp      (),
    .gain_start      (),
    .gain_busy       (gain_busy),
    .gain_done       (gain_done),
    .gain_read_data  (gain_read_data),
    .dark_columns    (dark_columns),
    .dark_clear      ()
  );

  // enables of the table words' write clock gates
  for (genvar entry = 0; entry < 8; entry++) begin : gen_blend
    assign blend_gates[entry] = u_control_registers.gen_blend[entry].u_write_gate.enable;
  end

  for (genvar entry = 0; entry < 32; entry++) begin : gen_ramp
    assign left_gates[entry] = u_control_registers.gen_ramp[entry].u_left_gate.enable;
    assign right_gates[entry] = u_control_registers.gen_ramp[entry].u_right_gate.enable;
  end

  // no table write while a frame is in flight
  always_comb begin
    if (frame_busy) assert (blend_gates == '0 && left_gates == '0 && right_gates == '0);
  end

endmodule
