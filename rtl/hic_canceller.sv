// Canceller, out = sat16(R - rnd(M * S, sh)) for the 382 sideband bins in increasing bin number
// A bin is issued every second cycle, with the estimate word and the host point read in the first cycle and the
// received word in the second. The re and im parts of M * S then pass one Booth tree a cycle apart. The pipeline
// never stalls. A bin that reaches the end while the output buffer is full is dropped together with every bin
// behind it, and issue starts again from that bin.
module hic_canceller #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        run,
  input  logic [4:0]  gain,
  input  logic [4:0]  cancel_shift,

  output logic        point_read,
  output logic [10:0] point_bin,
  input  logic [31:0] point_data,

  output logic        spectrum_read,
  output logic [9:0]  spectrum_address,
  input  logic [31:0] spectrum_read_data,

  input  logic        buffer_full,
  output logic        result_valid,
  output logic [15:0] result_i,
  output logic [15:0] result_q,
  output logic [10:0] result_index,
  output logic        done
);

  localparam int HALVING_STAGES = LANES + 3;

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    FINISHED
  } state_t;

  function automatic logic [10:0] bin_number(input logic [8:0] position);
    return position < 9'd191 ? 11'd356 + 11'(position) : 11'd1311 + 11'(position);
  endfunction

  state_t     state;
  logic       second;
  logic [8:0] issue_bin;
  logic [8:0] done_bin;
  logic [7:1] stage;
  logic       active;
  logic       kill;
  logic       issue;

  // issue
  // Nothing is issued while the buffer is full, so a long stall drops one bin and not one every eight cycles.
  assign active = state == ACTIVE;
  assign kill = active && stage[7] && buffer_full;
  assign result_valid = active && stage[7] && !buffer_full;
  assign issue = active && !kill && !second && issue_bin < 9'd382 && !buffer_full;

  assign point_read = issue;
  assign point_bin = bin_number(issue_bin);
  assign spectrum_read = issue || (active && !kill && second);
  assign spectrum_address = {!second, issue_bin};
  assign result_index = bin_number(done_bin);
  assign done = state == FINISHED;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      second <= 1'b0;
      issue_bin <= '0;
      done_bin <= '0;
      stage <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (run) begin
            state <= ACTIVE;
          end
          second <= 1'b0;
          issue_bin <= '0;
          done_bin <= '0;
          stage <= '0;
        end

        ACTIVE: begin
          if (kill) begin
            second <= 1'b0;
            issue_bin <= done_bin;
            stage <= '0;
          end else begin
            second <= issue;
            if (second) begin
              issue_bin <= issue_bin + 9'd1;
            end
            stage <= {stage[6:1], issue};
          end
          if (result_valid) begin
            done_bin <= done_bin + 9'd1;
            if (done_bin == 9'd381) begin
              state <= FINISHED;
            end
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

  // sh = max(0, G + n_h - CANCEL_SHIFT)
  logic signed [6:0] shift_sum;
  logic [5:0]        shift;

  assign shift_sum = 7'(gain) + 7'(HALVING_STAGES) - 7'(cancel_shift);

  always_ff @(posedge clk) begin
    shift <= shift_sum < 0 ? '0 : shift_sum[5:0];
  end

  // operands
  // The host word is loaded as {im, re} and swapped a cycle later, so each half of the tree keeps one input.
  logic [31:0] estimate;
  logic [31:0] host;
  logic [31:0] received;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      estimate <= spectrum_read_data;
      host <= point_data;
    end else if (stage[4]) begin
      host <= {host[15:0], host[31:16]};
    end
    if (stage[4]) begin
      received <= spectrum_read_data;
    end
  end

  // Booth tree
  // Q.re = M.re * S.re - M.im * S.im and Q.im = M.re * S.im + M.im * S.re are each one sum of 16 radix-4 Booth
  // rows, reduced to carry-save form. Every row has its sign bit inverted, which leaves it 2^17 short at its own
  // weight, and the constant row adds that back for all 16 rows modulo 2^33.
  localparam logic [32:0] ROW_CORRECTION = 33'h0_aaac_0000;

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    return {bits[2], two, one};
  endfunction

  function automatic logic [17:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit,
                                            input logic negate);
    logic [17:0] magnitude;
    if (digit[0]) begin
      magnitude = {{2{multiplicand[15]}}, multiplicand};
    end else if (digit[1]) begin
      magnitude = {multiplicand[15], multiplicand, 1'b0};
    end else begin
      magnitude = '0;
    end
    return magnitude ^ {18{digit[2] ^ negate}};
  endfunction

  function automatic logic [65:0] compress(input logic [32:0] left, input logic [32:0] middle,
                                          input logic [32:0] right);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = left ^ middle ^ right;
    carry = (left & middle) | (left & right) | (middle & right);
    return {carry[31:0], 1'b0, sum};
  endfunction

  logic        subtract;
  logic [16:0] multiplier_one;
  logic [16:0] multiplier_two;
  logic [32:0] rows [18];
  logic [32:0] level_one [12];
  logic [32:0] level_two [8];
  logic [32:0] level_three [6];
  logic [32:0] level_four [4];
  logic [32:0] level_five [3];
  logic [32:0] reduced_sum;
  logic [32:0] reduced_carry;

  assign subtract = stage[4];
  assign multiplier_one = {estimate[15:0], 1'b0};
  assign multiplier_two = {estimate[31:16], 1'b0};

  always_comb begin
    rows[16] = ROW_CORRECTION;
    rows[17] = '0;
    for (int index = 0; index < 8; index++) begin
      logic [2:0]  digit_one;
      logic [2:0]  digit_two;
      logic [17:0] row_one;
      logic [17:0] row_two;
      digit_one = booth_digit(multiplier_one[2 * index +: 3]);
      digit_two = booth_digit(multiplier_two[2 * index +: 3]);
      row_one = booth_row(host[15:0], digit_one, 1'b0);
      row_two = booth_row(host[31:16], digit_two, subtract);
      rows[index] = 33'({!row_one[17], row_one[16:0]}) << (2 * index);
      rows[8 + index] = 33'({!row_two[17], row_two[16:0]}) << (2 * index);
      rows[16][2 * index] = digit_one[2];
      rows[17][2 * index] = digit_two[2] ^ subtract;
    end
    for (int group = 0; group < 6; group++) begin
      {level_one[2 * group + 1], level_one[2 * group]} = compress(rows[3 * group], rows[3 * group + 1],
                                                                  rows[3 * group + 2]);
    end
    for (int group = 0; group < 4; group++) begin
      {level_two[2 * group + 1], level_two[2 * group]} = compress(level_one[3 * group], level_one[3 * group + 1],
                                                                  level_one[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level_three[2 * group + 1], level_three[2 * group]} = compress(level_two[3 * group],
                                                                      level_two[3 * group + 1],
                                                                      level_two[3 * group + 2]);
    end
    level_three[4] = level_two[6];
    level_three[5] = level_two[7];
    for (int group = 0; group < 2; group++) begin
      {level_four[2 * group + 1], level_four[2 * group]} = compress(level_three[3 * group],
                                                                    level_three[3 * group + 1],
                                                                    level_three[3 * group + 2]);
    end
    {level_five[1], level_five[0]} = compress(level_four[0], level_four[1], level_four[2]);
    level_five[2] = level_four[3];
    {reduced_carry, reduced_sum} = compress(level_five[0], level_five[1], level_five[2]);
  end

  logic [32:0] partial_sum;
  logic [32:0] partial_carry;

  always_ff @(posedge clk) begin
    if (stage[4] || stage[5]) begin
      partial_sum <= reduced_sum;
      partial_carry <= reduced_carry;
    end
  end

  // Q shifted by sh with one extra bit for the rounding
  // The clamp to 19 bits leaves sat16 of the result exact, since R has 16 bits.
  logic signed [32:0] combined;
  logic signed [33:0] doubled;
  logic signed [33:0] shifted;
  logic signed [18:0] clamped;
  logic signed [18:0] scaled;
  logic [15:0]        received_part;

  assign combined = partial_sum + partial_carry;
  assign doubled = {combined, 1'b0};
  assign shifted = doubled >>> shift;

  always_comb begin
    if (shifted > 34'sd262143) begin
      clamped = 19'sd262143;
    end else if (shifted < -34'sd262144) begin
      clamped = -19'sd262144;
    end else begin
      clamped = shifted[18:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[5] || stage[6]) begin
      scaled <= clamped;
      received_part <= stage[5] ? received[15:0] : received[31:16];
    end
  end

  // rounding and saturation
  logic signed [19:0] rounded;
  logic signed [19:0] difference;
  logic [15:0]        corrected;
  logic [15:0]        corrected_re;

  assign rounded = (20'(scaled) + 20'sd1) >>> 1;
  assign difference = 20'($signed(received_part)) - rounded;

  always_comb begin
    if (difference > 20'sd32767) begin
      corrected = 16'h7fff;
    end else if (difference < -20'sd32768) begin
      corrected = 16'h8000;
    end else begin
      corrected = difference[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      corrected_re <= corrected;
    end
  end

  assign result_i = corrected_re;
  assign result_q = corrected;

endmodule
