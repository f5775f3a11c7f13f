module tone_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        clear,
  input  logic        beat_valid,
  input  logic [15:0] sample,
  input  logic [15:0] beat_index,
  input  logic [1:0]  shift,
  input  logic [3:0]  thr,
  input  logic [7:0]  count,
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [15:0] cand_rise,
  output logic [15:0] cand_fall,
  output logic [27:0] cand_re,
  output logic [27:0] cand_im,
  output logic [15:0] current
);

  localparam logic [2:0] LAST_ZERO = 3'd7;
  localparam logic [8:0] LAST_RUN  = 9'd7;

  logic               gated_clk;
  logic               enable_q;
  logic               beat_take;
  logic [13:0]        step;

  logic signed [7:0]  cur_i;
  logic signed [7:0]  cur_q;
  logic signed [7:0]  prev_i;
  logic signed [7:0]  prev_q;
  logic signed [7:0]  lag_i;
  logic signed [7:0]  lag_q;

  logic signed [7:0]  mult_a;
  logic signed [7:0]  mult_b;
  logic signed [7:0]  operand_a;
  logic signed [7:0]  operand_b;
  logic signed [15:0] prod;
  logic signed [15:0] first;
  logic signed [16:0] corr;

  logic [1:0]         leak_shift;
  logic               sum_source;
  logic signed [24:0] source;
  logic signed [21:0] leak_source;
  logic signed [21:0] leak_shifted;
  logic               leak_fraction;
  logic               leak_up;
  logic signed [21:0] leak;
  logic signed [24:0] base;
  logic signed [24:0] total;
  logic signed [21:0] total_sat;

  logic signed [21:0] im_acc;
  logic signed [21:0] pwr_acc;
  logic signed [21:0] im_fast;
  logic signed [21:0] pwr_fast;
  logic signed [24:0] re_sum;
  logic signed [24:0] im_sum;

  logic               compare_fast;
  logic               compare_bit;
  logic signed [21:0] compare_im;
  logic signed [21:0] compare_power;
  logic signed [26:0] margin_base;
  logic signed [26:0] margin_power;
  logic signed [26:0] margin;
  logic               positive;
  logic               power_zero;
  logic               powered;
  logic               timing;
  logic               detected;

  logic [7:0]         run;
  logic               flag_rise;
  logic               high;
  logic [8:0]         length;
  logic [2:0]         zero_run;
  logic [15:0]        fast_rise;
  logic [15:0]        fast_fall;
  logic               armed;
  logic               settle;
  logic               present;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // beats are ignored in the cycle the enable rises, before clear has wiped the old state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  assign beat_take = beat_valid && enable_q;

  // steps 0 to 13 of a beat. Beats come at least 8 cycles apart, so two beats overlap
  // in the pipeline; every shared unit is used within 8 consecutive steps of a beat, and
  // every state that the next beat reads is written by step 13, its step 5.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 14'd0;
    end else if (clear) begin
      step <= 14'd0;
    end else begin
      step <= {step[12:0], beat_take};
    end
  end

  // sample history
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_i <= 8'sd0;
      cur_q <= 8'sd0;
      prev_i <= 8'sd0;
      prev_q <= 8'sd0;
      lag_i <= 8'sd0;
      lag_q <= 8'sd0;
    end else if (clear) begin
      cur_i <= 8'sd0;
      cur_q <= 8'sd0;
      prev_i <= 8'sd0;
      prev_q <= 8'sd0;
      lag_i <= 8'sd0;
      lag_q <= 8'sd0;
    end else if (beat_take) begin
      cur_i <= sample[7:0];
      cur_q <= sample[15:8];
      prev_i <= cur_i;
      prev_q <= cur_q;
      lag_i <= prev_i;
      lag_q <= prev_q;
    end
  end

  assign current = {cur_q, cur_i};

  // shared multiplier: I*I, Q*Q, Q*I2, I*Q2, I*I2, I*I2, Q*Q2 in steps 0 to 6, with its
  // operands registered one step ahead (those of step 0 straight from the beat)
  always_comb begin
    mult_a = cur_i;
    mult_b = lag_i;
    if (beat_take) begin
      mult_a = sample[7:0];
      mult_b = sample[7:0];
    end else if (step[0]) begin
      mult_a = cur_q;
      mult_b = cur_q;
    end else if (step[1]) begin
      mult_a = cur_q;
    end else if (step[2]) begin
      mult_b = lag_q;
    end else if (step[5]) begin
      mult_a = cur_q;
      mult_b = lag_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_a <= mult_a;
    operand_b <= mult_b;
    prod <= 16'(operand_a) * 16'(operand_b);
    first <= prod;
  end

  // pairs of products: power in step 2, corr_im in step 4, corr_re in step 7
  always_ff @(posedge gated_clk) begin
    if (step[2] || step[7]) begin
      corr <= 17'(first) + 17'(prod);
    end
    if (step[4]) begin
      corr <= 17'(first) - 17'(prod);
    end
  end

  // first operand of the shared adder, in two steps ahead of its add: the sum to update is
  // picked in steps 1 to 6, then leaked (steps 2 to 5) or cleared at the start of a run
  // (steps 6 and 7). The programmed shift serves the detection sums.
  always_ff @(posedge gated_clk) begin
    source <= 25'(im_fast);
    if (step[1]) begin
      source <= 25'(pwr_acc);
    end
    if (step[2]) begin
      source <= 25'(pwr_fast);
    end
    if (step[3]) begin
      source <= 25'(im_acc);
    end
    if (step[5]) begin
      source <= im_sum;
    end
    if (step[6]) begin
      source <= re_sum;
    end
    sum_source <= step[5] || step[6];
    if (step[1] || step[3]) begin
      leak_shift <= shift;
    end else begin
      leak_shift <= 2'd0;
    end
  end

  assign leak_source = source[21:0];

  always_comb begin
    case (leak_shift)
      2'd0: leak_shifted = leak_source >>> 4;
      2'd1: leak_shifted = leak_source >>> 5;
      2'd2: leak_shifted = leak_source >>> 6;
      default: leak_shifted = leak_source >>> 7;
    endcase
  end

  // The leak rounds away from zero, so that every nonzero sum leaks at least one LSB a beat and a sum under zero
  // input reaches zero. The shift rounds a negative sum that way already; a positive sum with a nonzero fraction
  // leaks one LSB more, which the adder takes as its carry in: source - shifted - up = source + ~shifted + !up.
  always_comb begin
    case (leak_shift)
      2'd0: leak_fraction = |leak_source[3:0];
      2'd1: leak_fraction = |leak_source[4:0];
      2'd2: leak_fraction = |leak_source[5:0];
      default: leak_fraction = |leak_source[6:0];
    endcase
  end

  assign leak_up = !leak_source[21] && leak_fraction;
  assign leak = leak_source + ~leak_shifted + 22'(!leak_up);

  always_ff @(posedge gated_clk) begin
    if (!sum_source) begin
      base <= 25'(leak);
    end else if (length == 9'd0) begin
      base <= 25'sd0;
    end else begin
      base <= source;
    end
  end

  // shared adder: leaky sums in steps 3 to 6, tone sums in steps 7 and 8, each written
  // a step later
  always_ff @(posedge gated_clk) begin
    total <= base + 25'(corr);
  end

  always_comb begin
    total_sat = total[21:0];
    if (total[22] != total[21]) begin
      total_sat = {total[22], {21{!total[22]}}};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      im_acc <= 22'sd0;
      pwr_acc <= 22'sd0;
      im_fast <= 22'sd0;
      pwr_fast <= 22'sd0;
    end else if (clear) begin
      im_acc <= 22'sd0;
      pwr_acc <= 22'sd0;
      im_fast <= 22'sd0;
      pwr_fast <= 22'sd0;
    end else begin
      if (step[4]) begin
        pwr_acc <= total_sat;
      end
      if (step[5]) begin
        pwr_fast <= total_sat;
      end
      if (step[6]) begin
        im_acc <= total_sat;
      end
      if (step[7]) begin
        im_fast <= total_sat;
      end
    end
  end

  // the sums take at most 256 products of magnitude 2^15 or less, so 25 bits never overflow
  always_ff @(posedge gated_clk) begin
    if (step[8] && !length[8]) begin
      im_sum <= total;
    end
    if (step[9] && !length[8]) begin
      re_sum <= total;
    end
  end

  // shared compare, one power multiple per step, most significant first:
  // steps 7 to 10 give 16*im_acc - thr*pwr_acc - 1, steps 11 and 12 give
  // 16*im_fast - 9*pwr_fast - 1; a non-negative result is the strict compare.
  always_ff @(posedge gated_clk) begin
    compare_fast <= step[10] || step[11];
    compare_bit <= (step[6] && thr[3]) || (step[7] && thr[2]) || (step[8] && thr[1])
                   || (step[9] && thr[0]) || step[10] || step[11];
  end

  assign compare_im = step[11] ? im_fast : im_acc;
  assign compare_power = compare_fast ? pwr_fast : pwr_acc;

  always_comb begin
    margin_base = {margin[25:0], 1'b0};
    if (step[12]) begin
      margin_base = {margin[23:0], 3'b000};
    end
    if (step[7] || step[11]) begin
      margin_base = {{4{compare_im[21]}}, compare_im, 1'b0};
    end
  end

  assign margin_power = compare_bit ? 27'(compare_power) : 27'sd0;

  always_ff @(posedge gated_clk) begin
    margin <= margin_base + ~margin_power + 27'(!(step[10] || step[12]));
  end

  assign positive = !margin[26];

  // detection flag: the run of beats above the threshold reaching count arms the detector; a beat of zero
  // power is not above it (see the timing condition below)
  assign detected = positive && powered;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 8'd0;
      flag_rise <= 1'b0;
    end else if (clear) begin
      run <= 8'd0;
      flag_rise <= 1'b0;
    end else if (step[11]) begin
      if (!detected) begin
        run <= 8'd0;
      end else if (run != 8'hff) begin
        run <= run + 8'd1;
      end
      flag_rise <= detected && ({1'b0, run} + 9'd1 == {1'b0, count});
    end
  end

  // A beat of zero power is no tone. Through a silence each pair of sums decays by
  // one factor, so its compare alone would hold the flag's run and the interval as
  // they were when the silence began. The power is in corr in step 3, and its flag
  // moves on in step 9, before the next beat's step 3 can replace it, so it serves
  // the flag in step 11 and the timing state in step 13.
  always_ff @(posedge gated_clk) begin
    if (step[3]) begin
      power_zero <= corr == 17'sd0;
    end
    if (step[9]) begin
      powered <= !power_zero;
    end
  end
  assign timing = positive && powered;

  // edges of the timing interval are loaded in step 6 of every beat that may start a
  // run (of fast beats when low, of slow beats when high) and kept if the run goes on.
  always_ff @(posedge gated_clk) begin
    if (step[6] && !high && length == 9'd0) begin
      fast_rise <= beat_index;
    end
    if (step[6] && high && zero_run == 3'd0) begin
      fast_fall <= beat_index;
    end
  end

  // timing state, decided in step 13
  assign settle = high && !timing && zero_run == LAST_ZERO;
  assign present = step[13] && settle && armed;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= 1'b0;
      length <= 9'd0;
      zero_run <= 3'd0;
      armed <= 1'b0;
    end else if (clear) begin
      high <= 1'b0;
      length <= 9'd0;
      zero_run <= 3'd0;
      armed <= 1'b0;
    end else if (step[13]) begin
      if (!high) begin
        if (timing) begin
          length <= length + 9'd1;
          high <= (length == LAST_RUN);
        end else begin
          length <= 9'd0;
        end
      end else if (settle) begin
        high <= 1'b0;
        length <= 9'd0;
        zero_run <= 3'd0;
      end else begin
        if (!length[8]) begin
          length <= length + 9'd1;
        end
        if (timing) begin
          zero_run <= 3'd0;
        end else begin
          zero_run <= zero_run + 3'd1;
        end
      end
      armed <= (armed && !present) || flag_rise;
    end
  end

  // candidate
  always_ff @(posedge gated_clk) begin
    if (present) begin
      cand_rise <= fast_rise;
      cand_fall <= fast_fall;
      cand_re <= 28'(re_sum);
      cand_im <= 28'(im_sum);
    end
  end

  // candidate hand-off, dropped at once when the channel is disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= enable && !clear && ((present && enable_q) || (cand_valid && !cand_ready));
    end
  end

endmodule
