// Error unit: the constant-modulus error e(n) and the convergence metric from y(n).
// One 16 by 16 multiplier is shared over seven steps: y.re squared, y.im squared, then d(n) from the power, then
// y.re * d and y.im * d. The error is written seven cycles after y(n), well before the next slot can start, and the
// metric register loads when the last sample of a symbol has its d.
module hic_error (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               restart_clear,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               y_valid,
  input  logic        [23:0] modulus,
  input  logic               sample_member,
  input  logic               sample_first,
  input  logic               sample_last,
  output logic signed [15:0] error_re,
  output logic signed [15:0] error_im,
  output logic        [31:0] metric,
  output logic               busy
);

  typedef enum logic [2:0] {
    IDLE,
    SQUARE_IM,
    SUM_POWER,
    DISTANCE,
    PRODUCT_RE,
    PRODUCT_IM,
    ROUND_IM
  } step_t;

  step_t step;

  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [31:0] product;
  logic        [31:0] power_re;
  logic signed [15:0] distance;
  logic               member;
  logic               first;
  logic               last;
  logic        [31:0] metric_sum;

  // d(n) = sat16(rnd(MODULUS - p, 10))
  logic signed [33:0] offset;
  logic signed [23:0] offset_rounded;
  logic signed [15:0] distance_next;

  always_comb begin
    offset = 34'(modulus) + 34'sd512 - 34'(power_re) - 34'($unsigned(product));
    offset_rounded = 24'(offset >>> 10);
    if (offset_rounded > 24'sd32767) begin
      distance_next = 16'sh7fff;
    end else if (offset_rounded < -24'sd32768) begin
      distance_next = 16'sh8000;
    end else begin
      distance_next = offset_rounded[15:0];
    end
  end

  // e = sat16(rnd(y * d, 8))
  logic signed [23:0] scaled;
  logic signed [15:0] scaled_saturated;

  always_comb begin
    scaled = 24'((product + 32'sd128) >>> 8);
    if (scaled > 24'sd32767) begin
      scaled_saturated = 16'sh7fff;
    end else if (scaled < -24'sd32768) begin
      scaled_saturated = 16'sh8000;
    end else begin
      scaled_saturated = scaled[15:0];
    end
  end

  logic [16:0] distance_magnitude;

  assign distance_magnitude = distance[15] ? 17'(-18'(distance)) : 17'(distance);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= IDLE;
      multiplicand <= '0;
      multiplier <= '0;
      product <= '0;
      power_re <= '0;
      distance <= '0;
      member <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      error_re <= '0;
      error_im <= '0;
      metric_sum <= '0;
      metric <= '0;
    end else begin
      product <= multiplicand * multiplier;

      case (step)
        IDLE: begin
          if (y_valid) begin
            multiplicand <= y_re;
            multiplier <= y_re;
            member <= sample_member;
            first <= sample_first;
            last <= sample_last;
            step <= SQUARE_IM;
          end
        end
        SQUARE_IM: begin
          multiplicand <= y_im;
          multiplier <= y_im;
          step <= SUM_POWER;
        end
        SUM_POWER: begin
          power_re <= product;
          step <= DISTANCE;
        end
        DISTANCE: begin
          distance <= distance_next;
          multiplicand <= y_re;
          multiplier <= distance_next;
          step <= PRODUCT_RE;
        end
        PRODUCT_RE: begin
          multiplicand <= y_im;
          if (member) begin
            if (first) begin
              metric_sum <= 32'(distance_magnitude);
            end else begin
              metric_sum <= metric_sum + 32'(distance_magnitude);
            end
            if (last) begin
              metric <= metric_sum + 32'(distance_magnitude);
            end
          end
          step <= PRODUCT_IM;
        end
        PRODUCT_IM: begin
          error_re <= scaled_saturated;
          step <= ROUND_IM;
        end
        ROUND_IM: begin
          error_im <= scaled_saturated;
          step <= IDLE;
        end
        default: begin
          step <= IDLE;
        end
      endcase

      if (restart_clear) begin
        error_re <= '0;
        error_im <= '0;
      end
    end
  end

  assign busy = (step != IDLE);

endmodule
