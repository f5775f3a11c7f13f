module cordic_vector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        start,
  input  logic [21:0] x,
  input  logic [21:0] y,
  output logic        done,
  output logic [15:0] angle
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] NORMALIZE = 2'd1;
  localparam logic [1:0] ROTATE    = 2'd2;
  localparam logic [1:0] ITERATE   = 2'd3;

  logic [1:0]         phase;
  logic [4:0]         cnt;
  logic signed [25:0] x_reg;
  logic signed [25:0] y_reg;
  logic [19:0]        z_reg;
  logic               apply;
  logic               negative;
  logic signed [25:0] x_step;
  logic signed [25:0] y_step;
  logic [19:0]        z_step;
  logic [19:0]        step_angle;
  logic               x_small;
  logic               y_small;
  logic               busy;
  logic               data_clk;

  // step angles atan(2^-i) in 2^-20 turn
  always_comb begin
    case (cnt)
      5'd0:  step_angle = 20'd131072;
      5'd1:  step_angle = 20'd77376;
      5'd2:  step_angle = 20'd40884;
      5'd3:  step_angle = 20'd20753;
      5'd4:  step_angle = 20'd10417;
      5'd5:  step_angle = 20'd5213;
      5'd6:  step_angle = 20'd2607;
      5'd7:  step_angle = 20'd1304;
      5'd8:  step_angle = 20'd652;
      5'd9:  step_angle = 20'd326;
      5'd10: step_angle = 20'd163;
      5'd11: step_angle = 20'd81;
      5'd12: step_angle = 20'd41;
      5'd13: step_angle = 20'd20;
      5'd14: step_angle = 20'd10;
      default: step_angle = 20'd5;
    endcase
  end

  // the datapath registers are clocked only while a vector is taken in or worked on. Every register that the gate
  // clocks is written only in those cycles or read only after one, so the gate changes no value that is read.
  assign busy = (phase != IDLE) || start;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  // each iteration takes two cycles. The first registers the shifted operands, already
  // negated where the direction subtracts them, so that neither the counter nor the sign
  // of y drives the adders directly.
  always_ff @(posedge data_clk) begin
    negative <= y_reg[25];
    if (y_reg[25]) begin
      x_step <= ~(y_reg >>> cnt);
      y_step <= x_reg >>> cnt;
      z_step <= -step_angle;
    end else begin
      x_step <= y_reg >>> cnt;
      y_step <= ~(x_reg >>> cnt);
      z_step <= step_angle;
    end
  end

  // both components within [-2^22, 2^22)
  assign x_small = (x_reg[25:22] == {4{x_reg[25]}});
  assign y_small = (y_reg[25:22] == {4{y_reg[25]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      cnt <= 5'd0;
      apply <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      apply <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= NORMALIZE;
            cnt <= 5'd0;
          end
        end
        NORMALIZE: begin
          if ((x_small && y_small) && (cnt != 5'd31)) begin
            cnt <= cnt + 5'd1;
          end else begin
            phase <= ROTATE;
          end
        end
        ROTATE: begin
          phase <= ITERATE;
          cnt <= 5'd0;
        end
        default: begin
          apply <= !apply;
          if (apply) begin
            cnt <= cnt + 5'd1;
            if (cnt == 5'd15) begin
              phase <= IDLE;
              done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge data_clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          x_reg <= 26'($signed(x));
          y_reg <= 26'($signed(y));
        end
      end
      NORMALIZE: begin
        if ((x_small && y_small) && (cnt != 5'd31)) begin
          x_reg <= x_reg <<< 1;
          y_reg <= y_reg <<< 1;
        end
      end
      // quarter turn into the right half plane. The one's complement stands in for
      // the negation, which is safe because the vector is already normalized
      ROTATE: begin
        if (!y_reg[25]) begin
          x_reg <= y_reg;
          y_reg <= ~x_reg;
          z_reg <= 20'h40008;
        end else begin
          x_reg <= ~y_reg;
          y_reg <= x_reg;
          z_reg <= 20'hc0008;
        end
      end
      default: begin
        if (apply) begin
          x_reg <= x_reg + x_step + 26'(negative);
          y_reg <= y_reg + y_step + 26'(!negative);
          z_reg <= z_reg + z_step;
        end
      end
    endcase
  end

  // the 8 added at the quarter turn rounds the angle to 16 bits
  assign angle = z_reg[19:4];

endmodule
