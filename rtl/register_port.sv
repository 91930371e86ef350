module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_raise;
  logic        request_answered;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        acknowledge;
  logic        access_finished;
  logic [31:0] read_hold;

  // register side
  // in the reg_ack cycle the requester still holds the answered request, and
  // after a core reset the synchronised acknowledge may already be low
  assign request_raise = reg_req & ~request & ~acknowledge_synced & ~reg_ack;
  assign request_answered = request & acknowledge_synced;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (request_raise) begin
      request <= 1'b1;
    end else if (request_answered) begin
      request <= 1'b0;
    end
  end

  // payload without reset, so that a reset of either side never changes
  // what the core is reading
  always_ff @(posedge reg_clk) begin
    if (request_raise) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= request_answered;
      reg_rdata <= (request_answered & ~held_we) ? read_hold : 32'd0;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // core side
  sync_bit u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign access_valid = request_synced & ~acknowledge;
  assign access_we = held_we;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  // an access that finishes after the request fell is not acknowledged, or
  // the register side could take it as the answer to its next request
  assign access_finished = access_valid & access_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_finished) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_finished) begin
      read_hold <= access_rdata;
    end
  end

endmodule
