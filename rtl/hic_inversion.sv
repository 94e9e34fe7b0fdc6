// Channel inversion over the 382 sideband bins of the tap job's transform
// Pass 1 reads V(k) from the engine, squares its magnitude by shift and add, parks P(k) in the bin's estimate
// word and keeps the largest P, whose bit length gives the exponent G. Pass 2 reads V(k) and P(k) back and
// runs a restoring divider for each component, which gives the clipped mantissas of 2^G conj(V) / P. Both
// passes share the two adders, and a bin takes 20 cycles in either pass.
module hic_inversion (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        run,
  input  logic [14:0] clip,

  output logic        point_read,
  output logic [10:0] point_bin,
  input  logic [31:0] point_data,

  output logic        spectrum_read,
  output logic        spectrum_write,
  output logic [9:0]  spectrum_address,
  output logic [31:0] spectrum_write_data,
  input  logic [31:0] spectrum_read_data,

  output logic [4:0]  gain,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    SQUARE,
    EXPONENT,
    DIVIDE,
    FINISHED
  } state_t;

  // steps of a bin
  localparam logic [4:0] MAGNITUDE_RE = 5'd0;
  localparam logic [4:0] MAGNITUDE_IM = 5'd1;
  localparam logic [4:0] FIRST_ROUND = 5'd2;
  localparam logic [4:0] LAST_ROUND = 5'd17;
  localparam logic [4:0] FETCH = 5'd16;
  localparam logic [4:0] MANTISSA_RE = 5'd18;
  localparam logic [4:0] STORE = 5'd19;

  state_t      state;
  logic [4:0]  step;
  logic [8:0]  current;
  logic        primed;
  logic [31:0] point;
  logic [31:0] power;
  logic [31:0] peak;
  logic [4:0]  gain_shift;
  logic [31:0] remainder_re;
  logic [31:0] remainder_im;
  logic [2:0]  numerator_re;
  logic [2:0]  numerator_im;
  logic [15:0] quotient_re;
  logic [14:0] quotient_im;
  logic        overflow_re;
  logic        overflow_im;

  logic        working;
  logic        dividing;
  logic        rounds;
  logic [8:0]  following;
  logic        fetch;
  logic        store;

  assign working = state == SQUARE || state == DIVIDE;
  assign dividing = state == DIVIDE;
  assign rounds = step >= FIRST_ROUND && step <= LAST_ROUND;
  assign following = current + 9'd1;
  assign fetch = working && step == FETCH && following < 9'd382;
  assign store = working && step == STORE && primed;

  // requests
  assign point_read = fetch;
  assign point_bin = following < 9'd191 ? 11'd356 + 11'(following) : 11'd1311 + 11'(following);
  assign spectrum_read = fetch && dividing;
  assign spectrum_write = store;
  assign spectrum_address = store ? {1'b1, current} : {1'b1, following};
  assign gain = gain_shift + 5'd12;
  assign done = state == FINISHED;

  // magnitude of one component, shifted left by G - 12 in pass 2
  logic signed [15:0] component;
  logic [15:0]        magnitude;
  logic [31:0]        scaled;

  assign component = step == MAGNITUDE_IM ? point[31:16] : point[15:0];
  assign magnitude = component[15] ? 16'(-component) : component;
  assign scaled = {16'd0, magnitude} << (dividing ? gain_shift : 5'd0);

  // shared adders
  // In pass 1 the two adders are chained for P = 2P + a[i] * |V.re| + b[i] * |V.im|, with the magnitudes held in
  // the low halves of the remainders. In pass 2 each subtracts P from its component's partial remainder, and
  // the first round only tests for a quotient of 2^15 or more, which is clipped.
  logic [3:0]  bit_select;
  logic [33:0] operand_re;
  logic [33:0] operand_im;
  logic [33:0] addend_re;
  logic [33:0] addend_im;
  logic [33:0] result_re;
  logic [33:0] result_im;

  assign bit_select = 4'(LAST_ROUND - step);

  always_comb begin
    if (dividing) begin
      if (step == FIRST_ROUND) begin
        operand_re = {2'b0, remainder_re};
        operand_im = {2'b0, remainder_im};
      end else begin
        operand_re = {1'b0, remainder_re, numerator_re[2]};
        operand_im = {1'b0, remainder_im, numerator_im[2]};
      end
      addend_re = ~{2'b0, power};
      addend_im = ~{2'b0, power};
    end else begin
      operand_re = step == FIRST_ROUND ? '0 : {1'b0, power, 1'b0};
      operand_im = result_re;
      addend_re = remainder_re[{1'b0, bit_select}] ? {18'd0, remainder_re[15:0]} : '0;
      addend_im = remainder_im[{1'b0, bit_select}] ? {18'd0, remainder_im[15:0]} : '0;
    end
  end

  assign result_re = operand_re + addend_re + 34'(dividing);
  assign result_im = operand_im + addend_im + 34'(dividing);

  // exponent G = 12 + (bit length of the peak + 1) / 2
  logic [5:0] peak_length;

  always_comb begin
    peak_length = '0;
    for (int index = 0; index < 32; index++) begin
      if (peak[index]) begin
        peak_length = 6'(index + 1);
      end
    end
  end

  // mantissas, re a step ahead of the store
  logic        mantissa_im_step;
  logic [14:0] quotient;
  logic        overflow;
  logic        negative;
  logic [14:0] limited;
  logic [15:0] mantissa;

  assign mantissa_im_step = step == STORE;
  assign quotient = mantissa_im_step ? quotient_im : quotient_re[14:0];
  assign overflow = mantissa_im_step ? overflow_im : overflow_re;
  // M.re takes the sign of V.re and M.im the opposite sign of V.im
  assign negative = mantissa_im_step ? !point[31] : point[15];
  assign limited = (overflow || quotient > clip) ? clip : quotient;

  always_comb begin
    if (power == '0) begin
      mantissa = mantissa_im_step ? '0 : {1'b0, clip};
    end else if (negative) begin
      mantissa = -{1'b0, limited};
    end else begin
      mantissa = {1'b0, limited};
    end
  end

  assign spectrum_write_data = dividing ? {mantissa, quotient_re} : power;

  // sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      step <= '0;
      current <= '0;
      primed <= 1'b0;
      peak <= '0;
      gain_shift <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= SQUARE;
            step <= FETCH;
            current <= '1;
            primed <= 1'b0;
            peak <= '0;
          end
        end

        SQUARE: begin
          if (step == STORE) begin
            step <= '0;
            current <= following;
            primed <= 1'b1;
            if (primed && power > peak) begin
              peak <= power;
            end
            if (following == 9'd382) begin
              state <= EXPONENT;
            end
          end else begin
            step <= step + 5'd1;
          end
        end

        EXPONENT: begin
          gain_shift <= 5'((peak_length + 6'd1) >> 1);
          state <= DIVIDE;
          step <= FETCH;
          current <= '1;
          primed <= 1'b0;
        end

        DIVIDE: begin
          if (step == STORE) begin
            step <= '0;
            current <= following;
            primed <= 1'b1;
            if (following == 9'd382) begin
              state <= FINISHED;
            end
          end else begin
            step <= step + 5'd1;
          end
        end

        FINISHED: begin
          if (!run) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (working && step == STORE) begin
      point <= point_data;
      if (dividing) begin
        power <= spectrum_read_data;
      end
    end

    if (working && step == MAGNITUDE_RE) begin
      remainder_re <= dividing ? {3'd0, scaled[31:3]} : scaled;
      numerator_re <= scaled[2:0];
    end
    if (working && step == MAGNITUDE_IM) begin
      remainder_im <= dividing ? {3'd0, scaled[31:3]} : scaled;
      numerator_im <= scaled[2:0];
    end

    if (state == SQUARE && rounds) begin
      power <= result_im[31:0];
    end

    if (dividing && step == FIRST_ROUND) begin
      overflow_re <= !result_re[33];
      overflow_im <= !result_im[33];
    end
    if (dividing && rounds && step != FIRST_ROUND) begin
      numerator_re <= {numerator_re[1:0], 1'b0};
      numerator_im <= {numerator_im[1:0], 1'b0};
      quotient_re <= {quotient_re[14:0], !result_re[33]};
      quotient_im <= {quotient_im[13:0], !result_im[33]};
      remainder_re <= result_re[33] ? operand_re[31:0] : result_re[31:0];
      remainder_im <= result_im[33] ? operand_im[31:0] : result_im[31:0];
    end
    if (dividing && step == MANTISSA_RE) begin
      quotient_re <= mantissa;
    end
  end

endmodule
