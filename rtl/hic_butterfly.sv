// Radix-2 decimation-in-frequency butterfly with its complex twiddle multiply, in three register stages.
// Stage 1 forms the rounded sum and the 17-bit difference, stage 2 reduces the four Booth products to
// carry-save form, and stage 3 adds, rounds and saturates them and steers both results to their banks.
// The operands come in bank order, so the difference is negated whenever point p lies in bank 1; we fold
// that sign into the Booth digits of the twiddle instead of swapping the operands. While the canceller runs,
// exact drops the rounding half and both result registers take the whole 32-bit products M * S instead.
module hic_butterfly (
  input  logic        clk,
  input  logic        halve,
  input  logic        exact,
  input  logic [31:0] operand0,
  input  logic [31:0] operand1,
  input  logic        negate_difference,
  input  logic [23:0] cosine_digits,
  input  logic [23:0] sine_digits,
  input  logic        swap_results,
  output logic [31:0] bank0_result,
  output logic [31:0] bank1_result
);

  // Inverting the sign bit of Booth row i adds 2^(17 + 2i) to it. This constant takes that off again for
  // all sixteen rows (-2 * 0xAAAA0000 modulo 2^32).
  localparam logic [31:0] ROW_CORRECTION = 32'hAAAC_0000;

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      saturate = value[15:0];
    end else begin
      saturate = value[17] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  function automatic logic [17:0] booth_row(input logic [16:0] multiplicand, input logic [1:0] digit, input logic negative);
    logic [17:0] magnitude;
    magnitude = digit[0] ? {multiplicand[16], multiplicand} : (digit[1] ? {multiplicand, 1'b0} : '0);
    booth_row = magnitude ^ {18{negative}};
  endfunction

  // full adders across a whole row: {carry, sum}
  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    compress[31:0] = first ^ second ^ third;
    compress[63:32] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // stage 1: sum and difference
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic [15:0]        top_re;
  logic [15:0]        top_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  // adding halve before the shift rounds half up
  always_comb begin
    sum_re = 17'(signed'(operand0[15:0])) + 17'(signed'(operand1[15:0])) + 17'(halve);
    sum_im = 17'(signed'(operand0[31:16])) + 17'(signed'(operand1[31:16])) + 17'(halve);
    top_re = saturate(halve ? 18'(sum_re >>> 1) : 18'(sum_re));
    top_im = saturate(halve ? 18'(sum_im >>> 1) : 18'(sum_im));
    difference_re = 17'(signed'(operand0[15:0])) - 17'(signed'(operand1[15:0]));
    difference_im = 17'(signed'(operand0[31:16])) - 17'(signed'(operand1[31:16]));
  end

  logic [31:0]        top_stage1;
  logic signed [16:0] difference_re_stage1;
  logic signed [16:0] difference_im_stage1;
  logic               negate_stage1;

  always_ff @(posedge clk) begin
    top_stage1 <= {top_im, top_re};
    difference_re_stage1 <= difference_re;
    difference_im_stage1 <= difference_im;
    negate_stage1 <= negate_difference;
  end

  // stage 2: P.re = D.re * c - D.im * s and P.im = D.re * s + D.im * c, from the Booth digits of c and s
  logic [16:0] cosine_multiplicand [2];
  logic [16:0] sine_multiplicand [2];
  logic        cosine_flip [2];
  logic        sine_flip [2];

  // the real part subtracts D.im * s, and a negated difference flips every product
  always_comb begin
    cosine_multiplicand[0] = difference_re_stage1;
    sine_multiplicand[0] = difference_im_stage1;
    cosine_flip[0] = negate_stage1;
    sine_flip[0] = ~negate_stage1;
    cosine_multiplicand[1] = difference_im_stage1;
    sine_multiplicand[1] = difference_re_stage1;
    cosine_flip[1] = negate_stage1;
    sine_flip[1] = negate_stage1;
  end

  // partial products and their carry-save reduction, part 0 real and part 1 imaginary
  logic [31:0] product_sum [2];
  logic [31:0] product_carry [2];

  for (genvar part = 0; part < 2; part++) begin : g_product
    logic [17:0] cosine_row [8];
    logic [17:0] sine_row [8];
    logic        cosine_increment [8];
    logic        sine_increment [8];
    logic [31:0] rows [18];
    logic [31:0] level1 [12];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];

    // row i sits at bit 2i with its sign inverted, and the +1 of a negated row goes into the
    // free low bits of the next row
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        cosine_increment[i] = cosine_digits[3 * i + 2] ^ cosine_flip[part];
        sine_increment[i] = sine_digits[3 * i + 2] ^ sine_flip[part];
        cosine_row[i] = booth_row(cosine_multiplicand[part], cosine_digits[3 * i +: 2], cosine_increment[i]);
        sine_row[i] = booth_row(sine_multiplicand[part], sine_digits[3 * i +: 2], sine_increment[i]);
        rows[i] = 32'({~cosine_row[i][17], cosine_row[i][16:0]}) << (2 * i);
        rows[8 + i] = 32'({~sine_row[i][17], sine_row[i][16:0]}) << (2 * i);
      end
      for (int i = 1; i < 8; i++) begin
        rows[i][2 * i - 2] = cosine_increment[i - 1];
        rows[8 + i][2 * i - 2] = sine_increment[i - 1];
      end
      // rounding half for a shift by 14, and a second one for 15
      rows[16] = ROW_CORRECTION | (32'(!exact) << 13) | (32'(cosine_increment[7]) << 14);
      rows[17] = (32'(sine_increment[7]) << 14) | (32'(halve) << 13);
    end

    // 18 rows to 2 in six levels of full adders
    always_comb begin
      for (int g = 0; g < 6; g++) begin
        {level1[2 * g + 1], level1[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      end
      for (int g = 0; g < 4; g++) begin
        {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      end
      for (int g = 0; g < 2; g++) begin
        {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      end
      level3[4] = level2[6];
      level3[5] = level2[7];
      for (int g = 0; g < 2; g++) begin
        {level4[2 * g + 1], level4[2 * g]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
      end
      {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];
      {product_carry[part], product_sum[part]} = compress(level5[0], level5[1], level5[2]);
    end
  end

  logic [31:0] top_stage2;
  logic [31:0] product_sum_stage2 [2];
  logic [31:0] product_carry_stage2 [2];

  always_ff @(posedge clk) begin
    top_stage2 <= top_stage1;
    for (int part = 0; part < 2; part++) begin
      product_sum_stage2[part] <= product_sum[part];
      product_carry_stage2[part] <= product_carry[part];
    end
  end

  // stage 3: carry-propagate add, shift by 14 or 15, saturate, steer
  logic [31:0] product [2];
  logic [15:0] bottom [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      product[part] = product_sum_stage2[part] + product_carry_stage2[part];
      bottom[part] = saturate(halve ? {product[part][31], product[part][31:15]} : product[part][31:14]);
    end
  end

  always_ff @(posedge clk) begin
    if (exact) begin
      bank0_result <= product[0];
      bank1_result <= product[1];
    end else begin
      bank0_result <= swap_results ? {bottom[1], bottom[0]} : top_stage2;
      bank1_result <= swap_results ? top_stage2 : {bottom[1], bottom[0]};
    end
  end

endmodule
