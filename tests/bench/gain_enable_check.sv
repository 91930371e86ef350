`timescale 1ns/1ps

module gain_enable_check (
  input logic clock,
  input logic enable,
  input logic write
);

  realtime rise_time = 0;
  realtime change_time = 0;
  logic [1:0] pins = '0;
  logic [1:0] pins_before = '0;
  bit armed = 1'b0;

  // edges rather than a level list, which the simulator would take for logic with no inputs
  always @(posedge enable or negedge enable or posedge write or negedge write) begin
    change_time = $realtime;
    pins_before = pins;
    pins = {enable, write};
  end

  // a change in the same time step as the rising edge is taken, in either order
  always @(posedge clock) begin
    if (armed) begin
      pins_at_rising_edge: assert (change_time <= rise_time || change_time == $realtime)
        else $error("A_MEN and A_WEN went from %b to %b at %0.3f ns, between the core_clk edges at %0.3f and %0.3f ns",
                    pins_before, pins, change_time, rise_time, $realtime);
    end
    rise_time = $realtime;
    armed = !$isunknown({enable, write});
  end

  always @(negedge clock) begin
    if (armed) begin
      pins_held_to_falling_edge: assert (change_time <= rise_time)
        else $error("A_MEN and A_WEN went from %b to %b at %0.3f ns, after the rising core_clk edge at %0.3f ns",
                    pins_before, pins, change_time, rise_time);
    end
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist gain_enable_check u_enable_check (
  .clock  (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN)
);
