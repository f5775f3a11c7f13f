module sch_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        soft_valid,
  input  logic [3:0]  soft_value,
  input  logic        soft_last,
  input  logic [2:0]  tag_arfcn,
  input  logic [7:0]  tag_log,
  input  logic [5:0]  tag_h,
  input  logic [2:0]  tag_bin,
  output logic        ready,
  output logic        rec_valid,
  output logic        rec_parity_ok,
  output logic [47:0] rec_data
);

  localparam int STEPS = 39;
  localparam logic [9:0] GENERATOR = 10'h175;
  localparam logic [9:0] METRIC_START = 10'd256;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] RECEIVE = 4'd1;
  localparam logic [3:0] FLUSH = 4'd2;
  localparam logic [3:0] TRACE = 4'd3;
  localparam logic [3:0] CHECK = 4'd4;
  localparam logic [3:0] DIFFERENCE = 4'd5;
  localparam logic [3:0] REDUCE_HIGH = 4'd6;
  localparam logic [3:0] REDUCE_LOW = 4'd7;
  localparam logic [3:0] PRODUCT = 4'd8;
  localparam logic [3:0] SUM_HIGH = 4'd9;
  localparam logic [3:0] SUM_LOW = 4'd10;
  localparam logic [3:0] OUTPUT = 4'd11;

  logic        gated_clk;
  logic        active;
  logic        step_clk;
  logic        burst_start;

  logic [3:0]  state;
  logic        odd_half;
  logic        step_valid;
  logic [5:0]  trace_index;

  logic [3:0]  soft_even;
  logic [2:0]  arfcn;
  logic [7:0]  log_index;
  logic [5:0]  peak_h;
  logic [2:0]  peak_bin;

  logic [4:0]  cost_zero_even;
  logic [4:0]  cost_one_even;
  logic [4:0]  cost_zero_odd;
  logic [4:0]  cost_one_odd;
  logic [5:0]  branch [4];

  logic [9:0]  metric [16];
  logic [9:0]  metric_next [16];
  logic [15:0] decision_step;
  logic [16*STEPS-1:0] decisions;

  logic [15:0] decision_row;
  logic [3:0]  trace_state;
  logic [STEPS-1:0] bits;

  logic [10:0] t1;
  logic [5:0]  bsic;
  logic [4:0]  t2;
  logic [6:0]  t3;
  logic [6:0]  difference;
  logic [5:0]  difference_high;
  logic [4:0]  difference_reduced;
  logic [21:0] frame;
  logic [16:0] partial;
  logic [10:0] product_low;
  logic        parity_ok;

  // code bits of a branch with input u: G0 = 1 + D^3 + D^4, G1 = 1 + D + D^3 + D^4
  function automatic logic [1:0] branch_code(input logic u, input logic delay_one, input logic delay_three,
                                             input logic delay_four);
    logic c0;
    logic c1;
    c0 = u ^ delay_three ^ delay_four;
    c1 = u ^ delay_one ^ delay_three ^ delay_four;
    return {c0, c1};
  endfunction

  function automatic logic wrapped_less(input logic [9:0] first, input logic [9:0] second);
    return (10'(first - second) >= 10'd512);
  endfunction

  // remainder of u(0) D^34 + ... + u(34) divided by g(D)
  function automatic logic [9:0] parity_remainder(input logic [STEPS-1:0] data);
    logic [9:0] remainder;
    logic       top;
    remainder = 10'd0;
    for (int k = 0; k < 35; k++) begin
      top = remainder[9];
      remainder = {remainder[8:0], data[k]};
      if (top) begin
        remainder = remainder ^ GENERATOR;
      end
    end
    return remainder;
  endfunction

  assign active = (state != IDLE) || soft_valid || step_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // the trellis registers change only on a burst start or a step, so they run on their own
  // gated clock and need no hold multiplexers.
  assign burst_start = (state == IDLE) && soft_valid;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (burst_start || step_valid),
    .test_enable (scan_mode),
    .gated_clk   (step_clk)
  );

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b1;
      odd_half <= 1'b0;
      step_valid <= 1'b0;
      trace_index <= 6'd0;
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= 1'b0;
      step_valid <= soft_valid && odd_half;
      if (soft_valid) begin
        odd_half <= !odd_half;
      end
      case (state)
        IDLE: begin
          odd_half <= soft_valid;
          if (soft_valid) begin
            ready <= 1'b0;
            state <= soft_last ? FLUSH : RECEIVE;
          end
        end
        RECEIVE: begin
          if (soft_valid && soft_last) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!step_valid) begin
            trace_index <= 6'd0;
            state <= TRACE;
          end
        end
        TRACE: begin
          trace_index <= trace_index + 6'd1;
          if (trace_index == 6'(STEPS - 1)) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= DIFFERENCE;
        end
        DIFFERENCE: begin
          state <= REDUCE_HIGH;
        end
        REDUCE_HIGH: begin
          state <= REDUCE_LOW;
        end
        REDUCE_LOW: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          state <= SUM_HIGH;
        end
        SUM_HIGH: begin
          state <= SUM_LOW;
        end
        SUM_LOW: begin
          state <= OUTPUT;
        end
        default: begin
          rec_valid <= 1'b1;
          ready <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // soft pairs and tags
  always_ff @(posedge gated_clk) begin
    if (soft_valid && !odd_half) begin
      soft_even <= soft_value;
    end
    if (soft_valid && odd_half) begin
      branch[0] <= {1'b0, cost_zero_even} + {1'b0, cost_zero_odd};
      branch[1] <= {1'b0, cost_zero_even} + {1'b0, cost_one_odd};
      branch[2] <= {1'b0, cost_one_even} + {1'b0, cost_zero_odd};
      branch[3] <= {1'b0, cost_one_even} + {1'b0, cost_one_odd};
    end
    if ((state == IDLE) && soft_valid) begin
      arfcn <= tag_arfcn;
      log_index <= tag_log;
      peak_h <= tag_h;
      peak_bin <= tag_bin;
    end
  end

  // branch metrics of the pair, registered with it so that the add, compare and select starts
  // from flops: a soft value above zero favours code bit 0
  assign cost_zero_even = 5'd8 - {soft_even[3], soft_even};
  assign cost_one_even = 5'd8 + {soft_even[3], soft_even};
  assign cost_zero_odd = 5'd8 - {soft_value[3], soft_value};
  assign cost_one_odd = 5'd8 + {soft_value[3], soft_value};

  // add, compare, select: state s holds u(k-1) in bit 0 up to u(k-4) in bit 3
  for (genvar s = 0; s < 16; s++) begin : acs
    localparam int PREDECESSOR_ZERO = s >> 1;
    localparam int PREDECESSOR_ONE = 8 + (s >> 1);
    localparam logic [1:0] CODE_ZERO = branch_code(1'(s & 1), 1'(PREDECESSOR_ZERO & 1), 1'((PREDECESSOR_ZERO >> 2) & 1),
                                                   1'b0);
    localparam logic [1:0] CODE_ONE = branch_code(1'(s & 1), 1'(PREDECESSOR_ONE & 1), 1'((PREDECESSOR_ONE >> 2) & 1),
                                                  1'b1);

    logic [9:0]  candidate_zero;
    logic [9:0]  candidate_one;

    // metrics wrap modulo 1024. Live metrics stay within 160 of each other, and the start value
    // keeps the unreachable states behind until every state is reachable, so the sign of the
    // wrapped difference gives the same decision as full-width metrics.
    assign candidate_zero = metric[PREDECESSOR_ZERO] + {4'd0, branch[CODE_ZERO]};
    assign candidate_one = metric[PREDECESSOR_ONE] + {4'd0, branch[CODE_ONE]};
    assign decision_step[s] = wrapped_less(candidate_one, candidate_zero);
    assign metric_next[s] = decision_step[s] ? candidate_one : candidate_zero;

    always_ff @(posedge step_clk) begin
      if (burst_start) begin
        metric[s] <= (s == 0) ? 10'd0 : METRIC_START;
      end else begin
        metric[s] <= metric_next[s];
      end
    end
  end

  // the row shifted in at the burst start leaves again after the 39 steps
  always_ff @(posedge step_clk) begin
    decisions <= {decisions[16*(STEPS-1)-1:0], decision_step};
  end

  // traceback from state 0, newest step first
  assign decision_row = decisions[16*trace_index +: 16];

  always_ff @(posedge gated_clk) begin
    if (state == FLUSH) begin
      trace_state <= 4'd0;
    end else if (state == TRACE) begin
      bits <= {bits[STEPS-2:0], trace_state[0]};
      trace_state <= {decision_row[trace_state], trace_state[3:1]};
    end
  end

  // fields and parity
  always_ff @(posedge gated_clk) begin
    if (state == CHECK) begin
      parity_ok <= (parity_remainder(bits) == 10'h3FF);
      t1 <= {bits[1], bits[0], bits[15], bits[14], bits[13], bits[12], bits[11], bits[10], bits[9], bits[8], bits[23]};
      bsic <= {bits[7], bits[6], bits[5], bits[4], bits[3], bits[2]};
      t2 <= {bits[22], bits[21], bits[20], bits[19], bits[18]};
      t3 <= {1'b0, bits[17], bits[16], bits[24], 3'd0} + {3'd0, bits[17], bits[16], bits[24], 1'b0} + 7'd1;
    end
  end

  // (t3 - t2) mod 26, with t3 up to 71 and t2 up to 31
  always_ff @(posedge gated_clk) begin
    if (state == DIFFERENCE) begin
      difference <= t3 + 7'd52 - {2'd0, t2};
    end
    if (state == REDUCE_HIGH) begin
      if (difference >= 7'd104) begin
        difference_high <= 6'(difference - 7'd104);
      end else if (difference >= 7'd52) begin
        difference_high <= 6'(difference - 7'd52);
      end else begin
        difference_high <= difference[5:0];
      end
    end
    if (state == REDUCE_LOW) begin
      difference_reduced <= (difference_high >= 6'd26) ? 5'(difference_high - 6'd26) : difference_high[4:0];
    end
  end

  // frame number 51 * difference_reduced + t3 + 1326 * t1, one adder level per cycle
  always_ff @(posedge gated_clk) begin
    if (state == DIFFERENCE) begin
      frame <= {1'b0, t1, 10'd0} + {3'd0, t1, 8'd0};
      partial <= {1'b0, t1, 5'd0} + {3'd0, t1, 3'd0};
    end
    if (state == REDUCE_HIGH) begin
      frame <= frame + {5'd0, partial};
      partial <= {4'd0, t1, 2'd0} + {5'd0, t1, 1'b0};
    end
    if (state == REDUCE_LOW) begin
      frame <= frame + {5'd0, partial};
      partial <= {10'd0, t3};
    end
    if (state == PRODUCT) begin
      frame <= frame + {5'd0, partial};
      partial <= {7'd0, difference_reduced, 5'd0} + {8'd0, difference_reduced, 4'd0};
      product_low <= {4'd0, difference_reduced, 1'b0} + {5'd0, difference_reduced};
    end
    if (state == SUM_HIGH) begin
      frame <= frame + {5'd0, partial};
    end
    if (state == SUM_LOW) begin
      frame <= frame + {11'd0, product_low};
    end
  end

  // record
  always_ff @(posedge gated_clk) begin
    if (state == OUTPUT) begin
      rec_parity_ok <= parity_ok;
      rec_data <= {arfcn, bsic, frame, log_index, peak_h, peak_bin};
    end
  end

endmodule
