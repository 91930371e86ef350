module control_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         access_valid,
  input  logic         access_we,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  input  logic         frame_busy,
  input  logic         underrun_set,
  input  logic         tick_early_set,
  input  logic         framing_set,
  output logic         enable,
  output logic         enable_fall,
  output logic         load,
  output logic         load_next,
  output logic [79:0]  blend,
  output logic [287:0] left_ramp,
  output logic [287:0] right_ramp,
  output logic         gain_start,
  input  logic         gain_busy,
  input  logic         gain_done,
  input  logic [31:0]  gain_read_data
);

  logic        control_select;
  logic        status_select;
  logic        blend_select;
  logic        left_select;
  logic        right_select;
  logic        gain_select;
  logic        waits;
  logic        perform;
  logic        register_done;
  logic        register_write;
  logic        control_write;
  logic        status_write;
  logic [2:0]  status;
  logic [2:0]  status_clear;
  logic [31:0] read_value;

  // address decode
  assign control_select = access_addr == 12'h000;
  assign status_select = access_addr == 12'h001;
  assign blend_select = access_addr[11:3] == 9'h020;
  assign left_select = access_addr[11:5] == 7'h10;
  assign right_select = access_addr[11:5] == 7'h11;
  assign gain_select = access_addr[11:8] == 4'h4;

  // tables wait for a gap between frames, a tick taking priority
  assign waits = (blend_select | left_select | right_select | gain_select) & frame_busy;
  assign perform = access_valid & ~gain_busy & ~waits;
  assign register_done = perform & ~gain_select;
  assign register_write = register_done & access_we;
  assign gain_start = perform & gain_select;
  assign access_done = register_done | gain_done;

  // control
  assign control_write = register_write & control_select;
  assign enable_fall = control_write & enable & ~access_wdata[0];

  // load cannot rise under a running exposure, whose tick count would outrun the restarted strip count
  assign load_next = control_write ? (access_wdata[1] & (enable ? (access_wdata[0] & load) : 1'b1)) : load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      load <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= access_wdata[0];
      end
      load <= load_next;
    end
  end

  // status, a set wins over a clear in the same cycle
  assign status_write = register_write & status_select;
  assign status_clear = status_write ? access_wdata[2:0] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | {framing_set, tick_early_set, underrun_set};
    end
  end

  // table words, each behind its own write clock gate
  for (genvar entry = 0; entry < 8; entry++) begin : gen_blend
    logic       entry_clk;
    logic [9:0] value;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (register_write & blend_select & (access_addr[2:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= access_wdata[9:0];
      end
    end

    assign blend[10*entry +: 10] = value;
  end

  for (genvar entry = 0; entry < 32; entry++) begin : gen_ramp
    logic       left_clk;
    logic       right_clk;
    logic [8:0] left_value;
    logic [8:0] right_value;

    clock_gate u_left_gate (
      .clk         (clk),
      .enable      (register_write & left_select & (access_addr[4:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );

    clock_gate u_right_gate (
      .clk         (clk),
      .enable      (register_write & right_select & (access_addr[4:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (right_clk)
    );

    always_ff @(posedge left_clk or negedge rst_n) begin
      if (!rst_n) begin
        left_value <= '0;
      end else begin
        left_value <= access_wdata[8:0];
      end
    end

    always_ff @(posedge right_clk or negedge rst_n) begin
      if (!rst_n) begin
        right_value <= '0;
      end else begin
        right_value <= access_wdata[8:0];
      end
    end

    assign left_ramp[9*entry +: 9] = left_value;
    assign right_ramp[9*entry +: 9] = right_value;
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (control_select) begin
      read_value[1:0] = {load, enable};
    end
    if (status_select) begin
      read_value[2:0] = status;
    end
    if (blend_select) begin
      read_value[9:0] = blend[10*access_addr[2:0] +: 10];
    end
    if (left_select) begin
      read_value[8:0] = left_ramp[9*access_addr[4:0] +: 9];
    end
    if (right_select) begin
      read_value[8:0] = right_ramp[9*access_addr[4:0] +: 9];
    end
    if (gain_select) begin
      read_value = gain_read_data;
    end
  end

  assign access_rdata = read_value;

endmodule
