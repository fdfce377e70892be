// Vectoring CORDIC
module cordic_vector #(
  parameter int W = 40,
  parameter bit FOLD = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic signed [W-1:0] in_x,
  input  logic signed [W-1:0] in_y,
  output logic                busy,
  output logic                done,
  output logic        [15:0]  angle
);

  // Start to done, two cycles per iteration
  localparam int LATENCY = 29;

  localparam int XW = W + 2;

  function automatic logic [15:0] angle_step(input logic [3:0] i);
    case (i)
      4'd0: angle_step = 16'd8192;
      4'd1: angle_step = 16'd4836;
      4'd2: angle_step = 16'd2555;
      4'd3: angle_step = 16'd1297;
      4'd4: angle_step = 16'd651;
      4'd5: angle_step = 16'd326;
      4'd6: angle_step = 16'd163;
      4'd7: angle_step = 16'd81;
      4'd8: angle_step = 16'd41;
      4'd9: angle_step = 16'd20;
      4'd10: angle_step = 16'd10;
      4'd11: angle_step = 16'd5;
      4'd12: angle_step = 16'd3;
      default: angle_step = 16'd1;
    endcase
  endfunction

  // Fold the left half plane
  // With FOLD off, the caller folds ahead of start and corrects the angle.
  logic signed [XW-1:0] wide_x;
  logic signed [XW-1:0] wide_y;

  assign wide_x = XW'(in_x);
  assign wide_y = XW'(in_y);

  // Iterate, shifting in one cycle and adding in the next
  logic signed [XW-1:0] x_q;
  logic signed [XW-1:0] y_q;
  logic        [15:0]   z_q;
  logic        [3:0]    step;
  logic                 add_phase;
  logic                 last;
  logic                 toward;
  logic signed [XW-1:0] x_operand;
  logic signed [XW-1:0] y_operand;
  logic signed [XW-1:0] x_shifted;
  logic signed [XW-1:0] y_shifted;
  logic        [15:0]   step_angle;

  assign last = (step == 4'd13);
  assign x_shifted = x_q >>> step;
  assign y_shifted = y_q >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
      add_phase <= 1'b0;
      angle <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        add_phase <= 1'b0;
      end else if (busy) begin
        add_phase <= !add_phase;
        if (add_phase) begin
          step <= step + 4'd1;
          if (last) begin
            busy <= 1'b0;
            done <= 1'b1;
            if (!toward) begin
              angle <= z_q + step_angle;
            end else begin
              angle <= z_q - step_angle;
            end
          end
        end
      end
    end
  end

  // Turn toward the x axis
  // The step's angle is looked up in the shift cycle, so that the add cycle starts
  // from flops.
  always_ff @(posedge clk) begin
    if (busy && !add_phase) begin
      step_angle <= angle_step(step);
      toward <= y_q[XW-1];
      x_operand <= x_shifted ^ {XW{!y_q[XW-1]}};
      y_operand <= y_shifted ^ {XW{y_q[XW-1]}};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (FOLD && in_x[W-1]) begin
        x_q <= -wide_x;
        y_q <= -wide_y;
        z_q <= 16'h8000;
      end else begin
        x_q <= wide_x;
        y_q <= wide_y;
        z_q <= 16'h0000;
      end
    end else if (busy && add_phase) begin
      x_q <= x_q + y_operand + XW'(toward);
      y_q <= y_q + x_operand + XW'(!toward);
      if (!toward) begin
        z_q <= z_q + step_angle;
      end else begin
        z_q <= z_q - step_angle;
      end
    end
  end

endmodule
