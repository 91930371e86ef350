// deliberate bad input for the four-state reset check: drv_valid comes from a
// flop without reset, so it stays unknown after reset
module glv_datapath (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic [31:0]  rs_data,
  input  logic         rs_valid,
  input  logic         rs_last,
  output logic         rs_ready,
  input  logic         drum_tick,
  output logic [159:0] drv_code,
  output logic         drv_valid,
  output logic         drv_frame_start,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic valid_state;

  always_ff @(posedge core_clk)
    valid_state <= valid_state;

  assign drv_valid = valid_state;
  assign drv_frame_start = 1'b0;
  assign drv_code = '0;
  assign rs_ready = 1'b0;
  assign reg_ack = reg_req;
  assign reg_rdata = '0;
  assign scan_out = '0;

endmodule
