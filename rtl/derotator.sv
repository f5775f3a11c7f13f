module derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic [7:0]  stream_word,
  input  logic [15:0] stream_inc,
  input  logic        stream_train_valid,
  input  logic        stream_train_bit,
  input  logic        stream_soft_valid,
  input  logic        stream_soft_last,
  input  logic [31:0] select_data,
  output logic [31:0] derot_data,
  output logic        derot_train_valid,
  output logic        derot_train_bit,
  output logic        derot_soft_valid,
  output logic        derot_soft_last
);

  logic gated_clk;

  logic [15:0] word_phase_low;
  logic [11:0] word_phase_high;
  logic [15:0] word_phase;
  logic [15:0] half_inc;
  logic [7:0]  phase_even;
  logic [7:0]  phase_odd;
  logic [8:0]  cos_magnitude_even;
  logic [8:0]  sin_magnitude_even;
  logic [8:0]  cos_magnitude_odd;
  logic [8:0]  sin_magnitude_odd;
  logic        cos_negative_even;
  logic        sin_negative_even;
  logic        cos_negative_odd;
  logic        sin_negative_odd;
  logic signed [9:0]  cos_even;
  logic signed [9:0]  sin_even;
  logic signed [9:0]  cos_odd;
  logic signed [9:0]  sin_odd;
  logic signed [17:0] i_cos_even;
  logic signed [17:0] q_sin_even;
  logic signed [17:0] q_cos_even;
  logic signed [17:0] i_sin_even;
  logic signed [17:0] i_cos_odd;
  logic signed [17:0] q_sin_odd;
  logic signed [17:0] q_cos_odd;
  logic signed [17:0] i_sin_odd;
  logic [3:0]  train_valid_delay;
  logic [3:0]  train_bit_delay;
  logic [3:0]  soft_valid_delay;
  logic [3:0]  soft_last_delay;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  function automatic logic [8:0] sine_magnitude(input logic [5:0] index);
    case (index)
      6'd0: sine_magnitude = 9'd6;
      6'd1: sine_magnitude = 9'd19;
      6'd2: sine_magnitude = 9'd31;
      6'd3: sine_magnitude = 9'd44;
      6'd4: sine_magnitude = 9'd56;
      6'd5: sine_magnitude = 9'd69;
      6'd6: sine_magnitude = 9'd81;
      6'd7: sine_magnitude = 9'd94;
      6'd8: sine_magnitude = 9'd106;
      6'd9: sine_magnitude = 9'd118;
      6'd10: sine_magnitude = 9'd130;
      6'd11: sine_magnitude = 9'd142;
      6'd12: sine_magnitude = 9'd154;
      6'd13: sine_magnitude = 9'd166;
      6'd14: sine_magnitude = 9'd178;
      6'd15: sine_magnitude = 9'd190;
      6'd16: sine_magnitude = 9'd201;
      6'd17: sine_magnitude = 9'd213;
      6'd18: sine_magnitude = 9'd224;
      6'd19: sine_magnitude = 9'd235;
      6'd20: sine_magnitude = 9'd246;
      6'd21: sine_magnitude = 9'd257;
      6'd22: sine_magnitude = 9'd268;
      6'd23: sine_magnitude = 9'd279;
      6'd24: sine_magnitude = 9'd289;
      6'd25: sine_magnitude = 9'd299;
      6'd26: sine_magnitude = 9'd309;
      6'd27: sine_magnitude = 9'd319;
      6'd28: sine_magnitude = 9'd329;
      6'd29: sine_magnitude = 9'd338;
      6'd30: sine_magnitude = 9'd348;
      6'd31: sine_magnitude = 9'd357;
      6'd32: sine_magnitude = 9'd366;
      6'd33: sine_magnitude = 9'd374;
      6'd34: sine_magnitude = 9'd383;
      6'd35: sine_magnitude = 9'd391;
      6'd36: sine_magnitude = 9'd399;
      6'd37: sine_magnitude = 9'd407;
      6'd38: sine_magnitude = 9'd414;
      6'd39: sine_magnitude = 9'd421;
      6'd40: sine_magnitude = 9'd428;
      6'd41: sine_magnitude = 9'd435;
      6'd42: sine_magnitude = 9'd441;
      6'd43: sine_magnitude = 9'd448;
      6'd44: sine_magnitude = 9'd454;
      6'd45: sine_magnitude = 9'd459;
      6'd46: sine_magnitude = 9'd465;
      6'd47: sine_magnitude = 9'd470;
      6'd48: sine_magnitude = 9'd474;
      6'd49: sine_magnitude = 9'd479;
      6'd50: sine_magnitude = 9'd483;
      6'd51: sine_magnitude = 9'd487;
      6'd52: sine_magnitude = 9'd491;
      6'd53: sine_magnitude = 9'd494;
      6'd54: sine_magnitude = 9'd497;
      6'd55: sine_magnitude = 9'd500;
      6'd56: sine_magnitude = 9'd502;
      6'd57: sine_magnitude = 9'd505;
      6'd58: sine_magnitude = 9'd506;
      6'd59: sine_magnitude = 9'd508;
      6'd60: sine_magnitude = 9'd509;
      6'd61: sine_magnitude = 9'd510;
      6'd62: sine_magnitude = 9'd511;
      6'd63: sine_magnitude = 9'd511;
      default: sine_magnitude = 9'd0;
    endcase
  endfunction

  function automatic logic [8:0] quadrant_sin(input logic [6:0] angle);
    if (angle[6]) begin
      quadrant_sin = sine_magnitude(~angle[5:0]);
    end else begin
      quadrant_sin = sine_magnitude(angle[5:0]);
    end
  endfunction

  function automatic logic [8:0] quadrant_cos(input logic [6:0] angle);
    if (angle[6]) begin
      quadrant_cos = sine_magnitude(angle[5:0]);
    end else begin
      quadrant_cos = sine_magnitude(~angle[5:0]);
    end
  endfunction

  function automatic logic signed [9:0] apply_sign(input logic [8:0] magnitude, input logic negative);
    if (negative) begin
      apply_sign = -$signed({1'b0, magnitude});
    end else begin
      apply_sign = $signed({1'b0, magnitude});
    end
  endfunction

  function automatic logic [7:0] round_saturate(input logic signed [17:0] first, input logic signed [17:0] second, input logic subtract);
    logic signed [18:0] sum;
    logic signed [9:0]  rounded;
    if (subtract) begin
      sum = 19'(first) - 19'(second) + 19'sd256;
    end else begin
      sum = 19'(first) + 19'(second) + 19'sd256;
    end
    rounded = 10'(sum >>> 9);
    if (rounded > 10'sd127) begin
      round_saturate = 8'd127;
    end else if (rounded < -10'sd128) begin
      round_saturate = 8'h80;
    end else begin
      round_saturate = rounded[7:0];
    end
  endfunction

  // word phase, cycle c+1, as two partial products of the word's nibbles, modulo 2^16
  always_ff @(posedge gated_clk) begin
    word_phase_low <= 16'(stream_word[3:0] * stream_inc);
    word_phase_high <= 12'(stream_word[7:4] * stream_inc[11:0]);
    half_inc <= {stream_inc[15], stream_inc[15:1]};
  end

  assign word_phase = word_phase_low + {word_phase_high, 4'd0};

  // sample phases, cycle c+2, table resolution
  always_ff @(posedge gated_clk) begin
    phase_even <= word_phase[15:8];
    phase_odd <= 8'((word_phase + half_inc) >> 8);
  end

  // quarter-wave table, cycle c+3
  always_ff @(posedge gated_clk) begin
    cos_magnitude_even <= quadrant_cos(phase_even[6:0]);
    sin_magnitude_even <= quadrant_sin(phase_even[6:0]);
    cos_magnitude_odd <= quadrant_cos(phase_odd[6:0]);
    sin_magnitude_odd <= quadrant_sin(phase_odd[6:0]);
    cos_negative_even <= phase_even[7] ^ phase_even[6];
    sin_negative_even <= phase_even[7];
    cos_negative_odd <= phase_odd[7] ^ phase_odd[6];
    sin_negative_odd <= phase_odd[7];
  end

  // signed cosine and sine, cycle c+4
  always_ff @(posedge gated_clk) begin
    cos_even <= apply_sign(cos_magnitude_even, cos_negative_even);
    sin_even <= apply_sign(sin_magnitude_even, sin_negative_even);
    cos_odd <= apply_sign(cos_magnitude_odd, cos_negative_odd);
    sin_odd <= apply_sign(sin_magnitude_odd, sin_negative_odd);
  end

  // products, cycle c+5
  always_ff @(posedge gated_clk) begin
    i_cos_even <= $signed(select_data[7:0]) * cos_even;
    q_sin_even <= $signed(select_data[15:8]) * sin_even;
    q_cos_even <= $signed(select_data[15:8]) * cos_even;
    i_sin_even <= $signed(select_data[7:0]) * sin_even;
    i_cos_odd <= $signed(select_data[23:16]) * cos_odd;
    q_sin_odd <= $signed(select_data[31:24]) * sin_odd;
    q_cos_odd <= $signed(select_data[31:24]) * cos_odd;
    i_sin_odd <= $signed(select_data[23:16]) * sin_odd;
  end

  // round half up and saturate into the broadcast register
  assign derot_data[7:0] = round_saturate(i_cos_even, q_sin_even, 1'b0);
  assign derot_data[15:8] = round_saturate(q_cos_even, i_sin_even, 1'b1);
  assign derot_data[23:16] = round_saturate(i_cos_odd, q_sin_odd, 1'b0);
  assign derot_data[31:24] = round_saturate(q_cos_odd, i_sin_odd, 1'b1);

  // stream tags, cycle c+1 to c+5
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      train_valid_delay <= '0;
      train_bit_delay <= '0;
      soft_valid_delay <= '0;
      soft_last_delay <= '0;
      derot_train_valid <= 1'b0;
      derot_train_bit <= 1'b0;
      derot_soft_valid <= 1'b0;
      derot_soft_last <= 1'b0;
    end else begin
      train_valid_delay <= {train_valid_delay[2:0], stream_train_valid};
      train_bit_delay <= {train_bit_delay[2:0], stream_train_bit};
      soft_valid_delay <= {soft_valid_delay[2:0], stream_soft_valid};
      soft_last_delay <= {soft_last_delay[2:0], stream_soft_last};
      derot_train_valid <= train_valid_delay[3];
      derot_train_bit <= train_bit_delay[3];
      derot_soft_valid <= soft_valid_delay[3];
      derot_soft_last <= soft_last_delay[3];
    end
  end

endmodule
