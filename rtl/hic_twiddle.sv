// Twiddle W(r) = (c, s) from the quarter-wave table, as radix-4 Booth digits, two cycles after the index, or
// the canceller's estimate word M while it uses the butterfly
module hic_twiddle (
  input  logic        clk,
  input  logic [9:0]  index,
  input  logic        product_mode,
  input  logic [31:0] factor,
  output logic [23:0] cosine_digits,
  output logic [23:0] sine_digits
);

  // eight digits {negative, two, one} of a 15-bit magnitude, negated when asked
  function automatic logic [23:0] booth_digits(input logic [14:0] magnitude, input logic negate);
    logic [16:0] bits;
    bits = {1'b0, magnitude, 1'b0};
    for (int i = 0; i < 8; i++) begin
      booth_digits[3 * i] = bits[2 * i + 1] ^ bits[2 * i];
      booth_digits[3 * i + 1] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i]) | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      booth_digits[3 * i + 2] = bits[2 * i + 2] ^ negate;
    end
  endfunction

  // eight digits of a two's complement word
  function automatic logic [23:0] signed_digits(input logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      signed_digits[3 * i] = bits[2 * i + 1] ^ bits[2 * i];
      signed_digits[3 * i + 1] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i]) | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      signed_digits[3 * i + 2] = bits[2 * i + 2];
    end
  endfunction

  // fold r into the first quarter
  logic        second_quarter;
  logic [9:0]  quarter_index;
  logic        upper_eighth;
  logic [8:0]  table_index;

  // s(r) is never positive, and c(r) is negative above r = 512, where T is read at 1024 - r
  always_comb begin
    second_quarter = index[9] && (index[8:0] != '0);
    quarter_index = second_quarter ? 10'(-index) : index;
    upper_eighth = quarter_index > 10'd256;
    table_index = upper_eighth ? 9'(10'd512 - quarter_index) : quarter_index[8:0];
  end

  logic [8:0]  table_index_reg;
  logic        upper_eighth_reg;
  logic        second_quarter_reg;

  always_ff @(posedge clk) begin
    table_index_reg <= table_index;
    upper_eighth_reg <= upper_eighth;
    second_quarter_reg <= second_quarter;
  end

  // table read
  logic [14:0] table_cosine;
  logic [14:0] table_sine;

  hic_twiddle_table u_table (
    .index  (table_index_reg),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // Above the eighth wave T[i] and T[512 - i] trade places. A zero digit may come out negated, which
  // the butterfly's +1 on a negated row cancels.
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;

  always_comb begin
    cosine_magnitude = upper_eighth_reg ? table_sine : table_cosine;
    sine_magnitude = upper_eighth_reg ? table_cosine : table_sine;
  end

  // The butterfly subtracts D.im * s in its real part, so M.im goes in as s unchanged.
  always_ff @(posedge clk) begin
    if (product_mode) begin
      cosine_digits <= signed_digits(factor[15:0]);
      sine_digits <= signed_digits(factor[31:16]);
    end else begin
      cosine_digits <= booth_digits(cosine_magnitude, second_quarter_reg);
      sine_digits <= booth_digits(sine_magnitude, 1'b1);
    end
  end

endmodule
