// Equalizer lane: 16 complex taps, their delay-line entries, the filter pass and the tap update.
// A slot runs the filter pass in cycles 0 to 15 (tap k with x(n-k) in cycle k), and from cycle 16 the same
// complex multiplier takes the update terms for the previous sample, one tap a cycle. Tap k is then read,
// leaked, updated and written back in cycle 19 + k, so the last three loops run in the first cycles of the next
// slot, whose filter pass reads the low taps through a read mux of its own. A restart clears every tap and the
// delay line in one cycle and writes the spike through the tap loop in the next.
module hic_lane (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               slot_start,
  input  logic               restart_clear,
  input  logic        [15:0] spike_select,
  input  logic signed [15:0] spike_value,
  input  logic         [3:0] leak,
  input  logic         [3:0] step,
  input  logic        [15:0] anchor_select,
  input  logic signed [15:0] anchor_value,
  input  logic signed [15:0] error_re,
  input  logic signed [15:0] error_im,
  input  logic signed [16:0] error_sum,
  input  logic signed [11:0] shift_in_re,
  input  logic signed [11:0] shift_in_im,
  input  logic               shift_in_valid,
  output logic signed [11:0] shift_out_re,
  output logic signed [11:0] shift_out_im,
  output logic               shift_out_valid,
  output logic signed [32:0] sum_re,
  output logic signed [32:0] sum_im,
  output logic        [31:0] filter_tap,
  output logic        [31:0] loop_tap
);

  logic signed [15:0] tap_re [16];
  logic signed [15:0] tap_im [16];
  logic signed [11:0] line_re [17];
  logic signed [11:0] line_im [17];
  logic        [16:0] line_valid;

  logic [15:0] tap_select;
  logic        filter_pass;
  logic [15:0] update_select;
  logic        update_pass;
  logic [15:0] write_select;
  logic [15:0] leak_select;
  logic        product_valid;
  logic        product_update;
  logic        product_first;

  // pass sequencing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_select <= '0;
      filter_pass <= 1'b0;
      update_select <= '0;
      update_pass <= 1'b0;
      write_select <= '0;
      leak_select <= '0;
    end else begin
      if (slot_start) begin
        tap_select <= 16'h0001;
        filter_pass <= 1'b1;
      end else begin
        tap_select <= {tap_select[14:0], 1'b0};
        if (tap_select[15]) begin
          filter_pass <= 1'b0;
        end
      end

      if (filter_pass && tap_select[15]) begin
        update_select <= 16'h0001;
        update_pass <= 1'b1;
      end else begin
        update_select <= {update_select[14:0], 1'b0};
        if (update_select[15]) begin
          update_pass <= 1'b0;
        end
      end

      // The loops of taps 13 to 15 fall into the next slot, which may carry a new LEAK, so the leak select
      // is taken when the first update term leaves the multiplier.
      if (restart_clear) begin
        write_select <= spike_select;
      end else if (product_valid && product_update && product_first) begin
        write_select <= 16'h0001;
        leak_select <= 16'h0001 << leak;
      end else begin
        write_select <= {write_select[14:0], 1'b0};
      end
    end
  end

  // delay line
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 17; k++) begin
        line_re[k] <= '0;
        line_im[k] <= '0;
      end
      line_valid <= '0;
    end else if (restart_clear) begin
      line_valid <= '0;
    end else if (slot_start) begin
      line_re[0] <= shift_in_re;
      line_im[0] <= shift_in_im;
      for (int k = 1; k < 17; k++) begin
        line_re[k] <= line_re[k - 1];
        line_im[k] <= line_im[k - 1];
      end
      line_valid <= {line_valid[15:0], shift_in_valid};
    end
  end

  assign shift_out_re = line_re[15];
  assign shift_out_im = line_im[15];
  assign shift_out_valid = line_valid[15];

  // tap reads, one-hot: the filter read and the loop read
  logic signed [15:0] read_re;
  logic signed [15:0] read_im;
  logic signed [15:0] loop_read_re;
  logic signed [15:0] loop_read_im;

  always_comb begin
    read_re = '0;
    read_im = '0;
    loop_read_re = '0;
    loop_read_im = '0;
    for (int k = 0; k < 16; k++) begin
      read_re = read_re | (tap_re[k] & {16{tap_select[k]}});
      read_im = read_im | (tap_im[k] & {16{tap_select[k]}});
      loop_read_re = loop_read_re | (tap_re[k] & {16{write_select[k]}});
      loop_read_im = loop_read_im | (tap_im[k] & {16{write_select[k]}});
    end
  end

  assign loop_tap = {loop_read_im, loop_read_re};

  // delay-line read: x(n-k) in the filter pass, x(n-1-k) in the update pass
  logic signed [11:0] x_re;
  logic signed [11:0] x_im;

  always_comb begin
    x_re = '0;
    x_im = '0;
    for (int k = 0; k < 16; k++) begin
      x_re = x_re | (line_re[k] & {12{tap_select[k] & line_valid[k]}})
                  | (line_re[k + 1] & {12{update_select[k] & line_valid[k + 1]}});
      x_im = x_im | (line_im[k] & {12{tap_select[k] & line_valid[k]}})
                  | (line_im[k + 1] & {12{update_select[k] & line_valid[k + 1]}});
    end
  end

  // One complex multiplier serves both passes with three real products. With p + jq the tap or the error and
  // c + jd the sample, common = c(p + q), re = common - q(c + d) and im = common - p(c - d) for the filter
  // product, and re = common - q(c - d), im = common - p(c + d) for e * conj(x), so only the sample's sum and
  // difference trade places between the passes.
  logic signed [12:0] x_sum;
  logic signed [12:0] x_difference;
  logic signed [11:0] operand_x;
  logic signed [16:0] operand_pair;
  logic signed [15:0] operand_q;
  logic signed [12:0] operand_q_factor;
  logic signed [15:0] operand_p;
  logic signed [12:0] operand_p_factor;
  logic               operand_valid;
  logic               operand_update;
  logic               operand_first;
  logic               operand_anchor;
  logic signed [29:0] common;
  logic signed [29:0] real_part;
  logic signed [29:0] imaginary_part;
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  logic               product_anchor;

  assign x_sum = 13'(x_re) + 13'(x_im);
  assign x_difference = 13'(x_re) - 13'(x_im);

  always_comb begin
    common = operand_x * operand_pair;
    real_part = operand_q * operand_q_factor;
    imaginary_part = operand_p * operand_p_factor;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_x <= '0;
      operand_pair <= '0;
      operand_q <= '0;
      operand_q_factor <= '0;
      operand_p <= '0;
      operand_p_factor <= '0;
      operand_valid <= 1'b0;
      operand_update <= 1'b0;
      operand_first <= 1'b0;
      operand_anchor <= 1'b0;
      product_re <= '0;
      product_im <= '0;
      product_valid <= 1'b0;
      product_update <= 1'b0;
      product_first <= 1'b0;
      product_anchor <= 1'b0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      operand_valid <= filter_pass || update_pass;
      operand_update <= update_pass;
      operand_first <= (filter_pass && tap_select[0]) || update_select[0];
      operand_anchor <= |(update_select & anchor_select);
      if (filter_pass) begin
        operand_x <= x_re;
        operand_pair <= 17'(read_re) + 17'(read_im);
        operand_q <= read_im;
        operand_q_factor <= x_sum;
        operand_p <= read_re;
        operand_p_factor <= x_difference;
      end else if (update_pass) begin
        operand_x <= x_re;
        operand_pair <= error_sum;
        operand_q <= error_im;
        operand_q_factor <= x_difference;
        operand_p <= error_re;
        operand_p_factor <= x_sum;
      end

      product_valid <= operand_valid;
      product_update <= operand_update;
      product_first <= operand_first;
      product_anchor <= operand_anchor;
      if (operand_valid) begin
        product_re <= 29'(common - real_part);
        product_im <= 29'(common - imaginary_part);
      end

      if (product_valid && !product_update) begin
        if (product_first) begin
          sum_re <= 33'(product_re);
          sum_im <= 33'(product_im);
        end else begin
          sum_re <= sum_re + 33'(product_re);
          sum_im <= sum_im + 33'(product_im);
        end
      end
    end
  end

  assign filter_tap = {operand_q, operand_p};

  // update term: u = rnd(e * conj(x), 12 + STEP), registered the cycle before its tap loop
  // rnd(a, 12 + STEP) is computed as ((a >>> (11 + STEP)) + 1) >>> 1, which gives the same result.
  // The anchor's leak term a enters that add as 2a + 1, so the anchor tap costs no adder of its own.
  logic signed [15:0] anchor_term;
  logic signed [16:0] rounding_re;
  logic signed [28:0] scaled_re;
  logic signed [28:0] scaled_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;
  logic signed [17:0] update_re;
  logic signed [17:0] update_im;

  always_comb begin
    anchor_term = anchor_value & {16{product_anchor}};
    rounding_re = {anchor_term, 1'b1};
    scaled_re = product_re >>> (5'd11 + 5'(step));
    scaled_im = product_im >>> (5'd11 + 5'(step));
    rounded_re = 18'((scaled_re + 29'(rounding_re)) >>> 1);
    rounded_im = 18'((scaled_im + 29'sd1) >>> 1);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_re <= '0;
      update_im <= '0;
    end else begin
      // The update register holds zero outside the update pass, so that the loop result is zero for the
      // restart clear. It carries the spike value into the loop for the restart's second cycle.
      if (product_valid && product_update) begin
        update_re <= rounded_re;
        update_im <= rounded_im;
      end else if (restart_clear && (|spike_select)) begin
        update_re <= 18'(spike_value);
        update_im <= '0;
      end else begin
        update_re <= '0;
        update_im <= '0;
      end
    end
  end

  // tap loop: read, leak, three-input add, saturation and write-back in one cycle
  logic signed [15:0] leak_re;
  logic signed [15:0] leak_im;
  logic signed [18:0] total_re;
  logic signed [18:0] total_im;
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  always_comb begin
    logic signed [15:0] shifted_re;
    logic signed [15:0] shifted_im;
    leak_re = '0;
    leak_im = '0;
    for (int s = 1; s < 16; s++) begin
      shifted_re = loop_read_re >>> s;
      shifted_im = loop_read_im >>> s;
      leak_re = leak_re | (shifted_re & {16{leak_select[s]}});
      leak_im = leak_im | (shifted_im & {16{leak_select[s]}});
    end

    total_re = 19'(loop_read_re) - 19'(leak_re) + 19'(update_re);
    total_im = 19'(loop_read_im) - 19'(leak_im) + 19'(update_im);

    if (total_re > 19'sd32767) begin
      result_re = 16'sh7fff;
    end else if (total_re < -19'sd32768) begin
      result_re = 16'sh8000;
    end else begin
      result_re = total_re[15:0];
    end

    if (total_im > 19'sd32767) begin
      result_im = 16'sh7fff;
    end else if (total_im < -19'sd32768) begin
      result_im = 16'sh8000;
    end else begin
      result_im = total_im[15:0];
    end
  end

  // Each tap register loads only under its own write enable, so that synthesis can gate its clock instead
  // of placing a hold mux in the loop.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 16; k++) begin
        tap_re[k] <= '0;
        tap_im[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (write_select[k] || restart_clear) begin
          tap_re[k] <= result_re;
          tap_im[k] <= result_im;
        end
      end
    end
  end

endmodule
