module frame_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drum_tick,
  input  logic        enable,
  input  logic        enable_fall,
  input  logic        load,
  input  logic        strip_start,
  input  logic        strip_end,
  input  logic        strip_good,
  input  logic [25:0] strip_count,
  output logic [1:0]  half_free,
  output logic [1:0]  half_filling,
  output logic        show_start,
  output logic        show_half,
  output logic [5:0]  show_column,
  output logic        frame_reading,
  output logic        frame_read_gain,
  output logic [6:0]  frame_age,
  output logic        frame_busy,
  output logic        lane_active,
  output logic        code_keep,
  output logic        drv_valid,
  output logic        drv_frame_start,
  output logic        underrun_set,
  output logic        tick_early_set
);

  localparam logic [1:0] Free = 2'd0;
  localparam logic [1:0] Filling = 2'd1;
  localparam logic [1:0] Full = 2'd2;
  localparam logic [1:0] Shown = 2'd3;

  logic [31:0]       tick_count;
  logic [31:1]       count_flips;
  logic [31:0]       incremented_count;
  logic [31:1]       following_flips;
  logic [25:0]       period;
  logic              window;
  logic              frame_shown;
  logic              flush_pending;
  logic              flush_now;
  logic              in_flight;
  logic              accepted;
  logic [1:0][1:0]   half_state;
  logic [1:0][25:0]  half_strip;
  logic [1:0]        half_good;
  logic [1:0]        holds_period;
  logic [1:0]        older;
  logic [1:0]        shown_match;
  logic [1:0]        full_match;
  logic [1:0]        full_good;
  logic [1:0]        full_bad;
  logic [1:0]        start_here;
  logic              rule_shown;
  logic              rule_full_good;
  logic              rule_full_bad;
  logic              rule_gone;
  logic              live;
  logic              output_beat;
  logic              load_previous;
  logic              load_rise;

  // situation at a tick, from registers only
  assign period = tick_count[31:6];

  for (genvar half = 0; half < 2; half++) begin : gen_match
    assign half_free[half] = half_state[half] == Free;
    assign half_filling[half] = half_state[half] == Filling;
    assign holds_period[half] = (half_state[half] != Free) & (half_strip[half] == period);
    assign older[half] = half_state[half][1] & (half_strip[half] < period);
    assign shown_match[half] = holds_period[half] & (half_state[half] == Shown);
    assign full_match[half] = holds_period[half] & (half_state[half] == Full);
    assign full_good[half] = full_match[half] & half_good[half];
    assign full_bad[half] = full_match[half] & ~half_good[half];
  end

  // scheduling rules, first match wins, half a before half b
  assign rule_shown = shown_match != 2'b00;
  assign rule_full_good = ~rule_shown & (full_good != 2'b00);
  assign rule_full_bad = ~rule_shown & ~rule_full_good & (full_bad != 2'b00);
  assign rule_gone = ~rule_shown & ~rule_full_good & ~rule_full_bad & (holds_period == 2'b00) & (strip_count > period);
  assign live = rule_shown | rule_full_good;

  // the tick itself enters late and only gates the decision
  assign accepted = drum_tick & enable & ~window;
  assign show_start = accepted & live;
  assign show_half = rule_shown ? ~shown_match[0] : ~full_good[0];
  assign show_column = tick_count[5:0];
  assign underrun_set = accepted & ~live & ~rule_full_bad & ~rule_gone;
  assign tick_early_set = drum_tick & enable & window;

  // tick count and the bits that its next increment flips, both registered so that a tick only selects
  assign incremented_count = tick_count ^ {count_flips, 1'b1};

  for (genvar bit_index = 1; bit_index < 32; bit_index++) begin : gen_flips
    assign following_flips[bit_index] = &incremented_count[bit_index-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      count_flips <= '0;
    end else if (!enable) begin
      tick_count <= '0;
      count_flips <= '0;
    end else if (drum_tick) begin
      tick_count <= incremented_count;
      count_flips <= following_flips;
    end
  end

  // frame sequence and early-tick window, both counted from the accepted tick
  assign in_flight = window & (frame_age <= 7'd71);
  assign output_beat = window & (frame_age >= 7'd7) & (frame_age <= 7'd70);
  assign frame_busy = in_flight | accepted;
  assign frame_reading = window & frame_shown;
  assign frame_read_gain = frame_reading & (frame_age <= 7'd63);
  assign lane_active = window & (frame_age >= 7'd3) & (frame_age <= 7'd71);
  assign code_keep = output_beat & frame_shown;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      frame_age <= '0;
      frame_shown <= 1'b0;
      drv_valid <= 1'b0;
      drv_frame_start <= 1'b0;
    end else begin
      if (accepted) begin
        window <= 1'b1;
        frame_age <= '0;
        frame_shown <= live;
      end else if (window) begin
        window <= frame_age != 7'd78;
        frame_age <= frame_age + 7'd1;
      end
      drv_valid <= output_beat;
      drv_frame_start <= window & (frame_age == 7'd7);
    end
  end

  // return of the halves after a falling enable, once the frame in flight is out
  assign flush_now = flush_pending & ~in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (enable_fall) begin
      flush_pending <= 1'b1;
    end else if (flush_now) begin
      flush_pending <= 1'b0;
    end
  end

  // a rising load returns the halves of the earlier load, which the new numbering would otherwise reuse
  assign load_rise = load & ~load_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_previous <= 1'b0;
    end else begin
      load_previous <= load;
    end
  end

  // half states
  assign start_here[0] = strip_start & half_free[0];
  assign start_here[1] = strip_start & ~half_free[0];

  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic [1:0]  state;
    logic [25:0] strip;
    logic        good;
    logic        returned;
    logic        shown;

    assign returned = flush_now | (accepted & (older[half] | (rule_full_bad & full_bad[half])));
    assign shown = accepted & rule_full_good & full_good[half] & ((half == 0) | ~full_good[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= Free;
        strip <= '0;
        good <= 1'b0;
      end else begin
        case (state)
          Free: begin
            if (start_here[half]) begin
              state <= Filling;
              strip <= strip_count;
            end
          end
          Filling: begin
            if (!load) begin
              state <= Free;
            end else if (strip_end) begin
              state <= Full;
              good <= strip_good;
            end
          end
          Full: begin
            if (returned | load_rise) begin
              state <= Free;
            end else if (shown) begin
              state <= Shown;
            end
          end
          default: begin
            if (returned) begin
              state <= Free;
            end
          end
        endcase
      end
    end

    assign half_state[half] = state;
    assign half_strip[half] = strip;
    assign half_good[half] = good;
  end

endmodule
