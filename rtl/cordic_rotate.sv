// Rotation CORDIC
module cordic_rotate #(
  parameter int W = 16,
  parameter int STEPS_PER_STAGE = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic signed [W-1:0] in_x,
  input  logic signed [W-1:0] in_y,
  input  logic        [15:0]  in_angle,
  output logic                out_valid,
  output logic signed [W-1:0] out_x,
  output logic signed [W-1:0] out_y
);

  // Count the quadrant stage, the iteration stages and two gain stages
  localparam int STAGES = 14 / STEPS_PER_STAGE;
  localparam int LATENCY = STAGES + 3;

  localparam int XW = W + 6;
  localparam int PW = XW + 16;

  function automatic logic signed [15:0] angle_step(input int i);
    case (i)
      0: angle_step = 16'sd8192;
      1: angle_step = 16'sd4836;
      2: angle_step = 16'sd2555;
      3: angle_step = 16'sd1297;
      4: angle_step = 16'sd651;
      5: angle_step = 16'sd326;
      6: angle_step = 16'sd163;
      7: angle_step = 16'sd81;
      8: angle_step = 16'sd41;
      9: angle_step = 16'sd20;
      10: angle_step = 16'sd10;
      11: angle_step = 16'sd5;
      12: angle_step = 16'sd3;
      default: angle_step = 16'sd1;
    endcase
  endfunction

  function automatic logic signed [15:0] turned(input logic signed [15:0] z, input int i);
    turned = z[15] ? (z + angle_step(i)) : (z - angle_step(i));
  endfunction

  // Pick the quadrant
  logic        [1:0]  quadrant;
  logic signed [W:0]  wide_x;
  logic signed [W:0]  wide_y;
  logic signed [W:0]  turned_x;
  logic signed [W:0]  turned_y;

  assign quadrant = in_angle[15:14] + {1'b0, in_angle[13]};
  assign wide_x = (W+1)'(in_x);
  assign wide_y = (W+1)'(in_y);

  always_comb begin
    case (quadrant)
      2'd0: begin
        turned_x = wide_x;
        turned_y = wide_y;
      end
      2'd1: begin
        turned_x = -wide_y;
        turned_y = wide_x;
      end
      2'd2: begin
        turned_x = -wide_x;
        turned_y = -wide_y;
      end
      default: begin
        turned_x = wide_y;
        turned_y = -wide_x;
      end
    endcase
  end

  // Register the quadrant stage
  logic                 valid_q [STAGES+1];
  logic signed [XW-1:0] x_q [STAGES+1];
  logic signed [XW-1:0] y_q [STAGES+1];
  logic signed [15:0]   z_q [STAGES+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_q[0] <= XW'(turned_x) <<< 4;
    y_q[0] <= XW'(turned_y) <<< 4;
    z_q[0] <= 16'(signed'(in_angle[13:0]));
  end

  // Iterate, STEPS_PER_STAGE steps in each stage
  logic signed [XW-1:0] x_next [STAGES];
  logic signed [XW-1:0] y_next [STAGES];
  logic signed [15:0]   z_next [STAGES];

  if (STEPS_PER_STAGE == 2) begin : g_paired
    // Add both steps of a stage in one carry-save sum
    // The second step shifts the first step's sum, so y1 >>> k is split into
    // y0 >>> k, the first operand shifted by k and the carry out of their low k
    // bits. Every stage then ends in one carry-propagate add. The split is exact
    // because the guard bits keep every sum inside XW bits.
    // Find the directions of each stage's two steps a stage early
    // Each direction is registered twice, inverted for the y half, so that each
    // flop drives the operand masks of one half only.
    logic               first_negative_x_q [STAGES];
    logic               first_positive_y_q [STAGES];
    logic               second_negative_x_q [STAGES];
    logic               second_positive_y_q [STAGES];
    logic signed [15:0] quadrant_turned;

    assign quadrant_turned = turned(16'(signed'(in_angle[13:0])), 0);

    always_ff @(posedge clk) begin
      first_negative_x_q[0] <= in_angle[13];
      first_positive_y_q[0] <= !in_angle[13];
      second_negative_x_q[0] <= quadrant_turned[15];
      second_positive_y_q[0] <= !quadrant_turned[15];
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_pair
      localparam int I = 2 * s;
      localparam int K = I + 1;

      logic signed [XW-1:0] x_in;
      logic signed [XW-1:0] y_in;
      logic signed [15:0]   z_in;
      logic                 x_first_negative;
      logic                 x_second_negative;
      logic                 y_first_negative;
      logic                 y_second_negative;

      assign x_in = x_q[s];
      assign y_in = y_q[s];
      assign z_in = z_q[s];
      assign x_first_negative = first_negative_x_q[s];
      assign x_second_negative = second_negative_x_q[s];
      assign y_first_negative = !first_positive_y_q[s];
      assign y_second_negative = !second_positive_y_q[s];
      assign z_next[s] = turned(turned(z_in, I), K);

      if (s < STAGES - 1) begin : g_ahead
        logic signed [15:0] next_turned;

        assign next_turned = turned(z_next[s], K + 1);

        always_ff @(posedge clk) begin
          first_negative_x_q[s+1] <= z_next[s][15];
          first_positive_y_q[s+1] <= !z_next[s][15];
          second_negative_x_q[s+1] <= next_turned[15];
          second_positive_y_q[s+1] <= !next_turned[15];
        end
      end

      // Shift the stage inputs
      logic signed [XW-1:0] x_by_first;
      logic signed [XW-1:0] y_by_first;
      logic signed [XW-1:0] x_by_second;
      logic signed [XW-1:0] y_by_second;
      logic signed [XW-1:0] x_by_both;
      logic signed [XW-1:0] y_by_both;

      assign x_by_first = x_in >>> I;
      assign y_by_first = y_in >>> I;
      assign x_by_second = x_in >>> K;
      assign y_by_second = y_in >>> K;
      assign x_by_both = x_in >>> (I + K);
      assign y_by_both = y_in >>> (I + K);

      // Form the first step's operands, a subtraction as inverse and carry
      logic [XW-1:0] x_first;
      logic [XW-1:0] y_first;
      logic          x_first_carry;
      logic          y_first_carry;

      assign x_first = y_by_first ^ {XW{!x_first_negative}};
      assign y_first = x_by_first ^ {XW{y_first_negative}};
      assign x_first_carry = !x_first_negative;
      assign y_first_carry = y_first_negative;

      // Carry out of the low K bits of the first step
      logic [K:0] x_low;
      logic [K:0] y_low;
      logic       x_low_carry;
      logic       y_low_carry;

      assign x_low = {1'b0, x_in[K-1:0]} + {1'b0, x_first[K-1:0]} + (K+1)'(x_first_carry);
      assign y_low = {1'b0, y_in[K-1:0]} + {1'b0, y_first[K-1:0]} + (K+1)'(y_first_carry);
      assign x_low_carry = x_low[K];
      assign y_low_carry = y_low[K];

      // Form the second step's operands and the carries it adds
      logic [XW-1:0] x_second;
      logic [XW-1:0] x_second_first;
      logic [XW-1:0] y_second;
      logic [XW-1:0] y_second_first;
      logic          x_extra_low;
      logic          x_extra_high;
      logic          y_extra_low;
      logic          y_extra_high;

      assign x_second = y_by_second ^ {XW{!x_second_negative}};
      assign x_second_first = x_by_both ^ {XW{x_first_negative}} ^ {XW{!x_second_negative}};
      assign y_second = x_by_second ^ {XW{y_second_negative}};
      assign y_second_first = y_by_both ^ {XW{!y_first_negative}} ^ {XW{y_second_negative}};
      assign x_extra_low = !x_second_negative || y_low_carry;
      assign x_extra_high = !x_second_negative && !y_low_carry;
      assign y_extra_low = y_second_negative || x_low_carry;
      assign y_extra_high = y_second_negative && !x_low_carry;

      // Compress four operands and three carries to two words
      logic [XW-1:0] x_sum_a;
      logic [XW-1:0] x_carry_a;
      logic [XW-1:0] x_sum_b;
      logic [XW-1:0] x_carry_b;
      logic [XW-1:0] y_sum_a;
      logic [XW-1:0] y_carry_a;
      logic [XW-1:0] y_sum_b;
      logic [XW-1:0] y_carry_b;
      logic [XW-1:0] x_major_a;
      logic [XW-1:0] x_major_b;
      logic [XW-1:0] y_major_a;
      logic [XW-1:0] y_major_b;

      assign x_sum_a = x_in ^ x_first ^ x_second;
      assign x_major_a = (x_in & x_first) | (x_in & x_second) | (x_first & x_second);
      assign x_carry_a = {x_major_a[XW-2:0], x_first_carry};
      assign x_sum_b = x_sum_a ^ x_carry_a ^ x_second_first;
      assign x_major_b = (x_sum_a & x_carry_a) | (x_sum_a & x_second_first) | (x_carry_a & x_second_first);
      assign x_carry_b = {x_major_b[XW-2:0], x_extra_low};

      assign y_sum_a = y_in ^ y_first ^ y_second;
      assign y_major_a = (y_in & y_first) | (y_in & y_second) | (y_first & y_second);
      assign y_carry_a = {y_major_a[XW-2:0], y_first_carry};
      assign y_sum_b = y_sum_a ^ y_carry_a ^ y_second_first;
      assign y_major_b = (y_sum_a & y_carry_a) | (y_sum_a & y_second_first) | (y_carry_a & y_second_first);
      assign y_carry_b = {y_major_b[XW-2:0], y_extra_low};

      // Add the two words, the last carry entering below bit 0
      logic [XW:0] x_total;
      logic [XW:0] y_total;

      assign x_total = {x_sum_b, 1'b1} + {x_carry_b, x_extra_high};
      assign y_total = {y_sum_b, 1'b1} + {y_carry_b, y_extra_high};
      assign x_next[s] = x_total[XW:1];
      assign y_next[s] = y_total[XW:1];
    end
  end else begin : g_chained
    for (genvar i = 0; i < 14; i++) begin : g_iteration
      logic signed [XW-1:0] x_in;
      logic signed [XW-1:0] y_in;
      logic signed [15:0]   z_in;
      logic signed [XW-1:0] x_out;
      logic signed [XW-1:0] y_out;
      logic signed [15:0]   z_out;

      if (i % STEPS_PER_STAGE == 0) begin : g_from_register
        assign x_in = x_q[i / STEPS_PER_STAGE];
        assign y_in = y_q[i / STEPS_PER_STAGE];
        assign z_in = z_q[i / STEPS_PER_STAGE];
      end else begin : g_from_step
        assign x_in = g_iteration[i-1].x_out;
        assign y_in = g_iteration[i-1].y_out;
        assign z_in = g_iteration[i-1].z_out;
      end

      assign x_out = z_in[15] ? (x_in + (y_in >>> i)) : (x_in - (y_in >>> i));
      assign y_out = z_in[15] ? (y_in - (x_in >>> i)) : (y_in + (x_in >>> i));
      assign z_out = z_in[15] ? (z_in + angle_step(i)) : (z_in - angle_step(i));
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_last
      assign x_next[s] = g_iteration[(s+1)*STEPS_PER_STAGE-1].x_out;
      assign y_next[s] = g_iteration[(s+1)*STEPS_PER_STAGE-1].y_out;
      assign z_next[s] = g_iteration[(s+1)*STEPS_PER_STAGE-1].z_out;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[s+1] <= 1'b0;
      end else begin
        valid_q[s+1] <= valid_q[s];
      end
    end

    always_ff @(posedge clk) begin
      x_q[s+1] <= x_next[s];
      y_q[s+1] <= y_next[s];
      z_q[s+1] <= z_next[s];
    end
  end

  // Form the gain partial sums, 19898 = 2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1
  logic signed [XW-1:0] x_done;
  logic signed [XW-1:0] y_done;
  logic signed [PW-1:0] x_upper;
  logic signed [PW-1:0] x_lower;
  logic signed [PW-1:0] y_upper;
  logic signed [PW-1:0] y_lower;
  logic                 gain_valid;

  assign x_done = x_q[STAGES];
  assign y_done = y_q[STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= valid_q[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    x_upper <= (PW'(x_done) <<< 14) + (PW'(x_done) <<< 12) - (PW'(x_done) <<< 9);
    x_lower <= (PW'(x_done) <<< 1) - (PW'(x_done) <<< 6) - (PW'(x_done) <<< 3) + PW'(1 << 18);
    y_upper <= (PW'(y_done) <<< 14) + (PW'(y_done) <<< 12) - (PW'(y_done) <<< 9);
    y_lower <= (PW'(y_done) <<< 1) - (PW'(y_done) <<< 6) - (PW'(y_done) <<< 3) + PW'(1 << 18);
  end

  // Scale, round and saturate
  logic signed [PW-1:0]   x_product;
  logic signed [PW-1:0]   y_product;
  logic signed [PW-20:0]  x_scaled;
  logic signed [PW-20:0]  y_scaled;
  logic signed [W-1:0]    x_clipped;
  logic signed [W-1:0]    y_clipped;

  localparam logic signed [PW-20:0] LIMIT_HIGH = (PW-19)'((1 << (W - 1)) - 1);
  localparam logic signed [PW-20:0] LIMIT_LOW = (PW-19)'(-(1 << (W - 1)));

  assign x_product = x_upper + x_lower;
  assign y_product = y_upper + y_lower;
  assign x_scaled = x_product[PW-1:19];
  assign y_scaled = y_product[PW-1:19];

  always_comb begin
    if (x_scaled > LIMIT_HIGH) begin
      x_clipped = LIMIT_HIGH[W-1:0];
    end else if (x_scaled < LIMIT_LOW) begin
      x_clipped = LIMIT_LOW[W-1:0];
    end else begin
      x_clipped = x_scaled[W-1:0];
    end

    if (y_scaled > LIMIT_HIGH) begin
      y_clipped = LIMIT_HIGH[W-1:0];
    end else if (y_scaled < LIMIT_LOW) begin
      y_clipped = LIMIT_LOW[W-1:0];
    end else begin
      y_clipped = y_scaled[W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_x <= '0;
      out_y <= '0;
    end else begin
      out_valid <= gain_valid;
      if (gain_valid) begin
        out_x <= x_clipped;
        out_y <= y_clipped;
      end
    end
  end

endmodule
