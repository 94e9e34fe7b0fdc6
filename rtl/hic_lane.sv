// Equalizer lane: 16 complex taps, their delay-line entries, the filter pass and the tap update.
// A slot runs the filter pass in cycles 0 to 15 (tap k with x(n-k) in cycle k) and the update pass for the
// previous sample in cycles 16 to 31, where tap k is read, leaked, updated and written back in cycle 16 + k.
// The update term is computed from e(n-1) and x(n-1-k) over the three cycles before, and the anchor tap's term
// also carries the leak of the start-up spike. A restart clears every tap and the delay line in one cycle and
// writes the spike through the tap loop in the next.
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
  logic [15:0] write_select;
  logic [15:0] leak_select;

  // pass sequencing
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_select <= '0;
      filter_pass <= 1'b0;
      update_select <= '0;
      write_select <= '0;
      leak_select <= '0;
    end else begin
      if (slot_start) begin
        tap_select <= 16'h0001;
        filter_pass <= 1'b1;
        leak_select <= 16'h0001 << leak;
      end else begin
        tap_select <= {tap_select[14:0], tap_select[15] & filter_pass};
        if (tap_select[15]) begin
          filter_pass <= 1'b0;
        end
      end

      if (filter_pass && tap_select[12]) begin
        update_select <= 16'h0001;
      end else begin
        update_select <= {update_select[14:0], 1'b0};
      end

      if (restart_clear) begin
        write_select <= spike_select;
      end else if (filter_pass && tap_select[15]) begin
        write_select <= 16'h0001;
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

  // tap read, one-hot
  logic signed [15:0] read_re;
  logic signed [15:0] read_im;

  always_comb begin
    read_re = '0;
    read_im = '0;
    for (int k = 0; k < 16; k++) begin
      read_re = read_re | (tap_re[k] & {16{tap_select[k]}});
      read_im = read_im | (tap_im[k] & {16{tap_select[k]}});
    end
  end

  assign loop_tap = {read_im, read_re};

  // delay-line reads for the filter (x(n-k)) and the update (x(n-1-k))
  logic signed [11:0] filter_x_re;
  logic signed [11:0] filter_x_im;
  logic signed [11:0] update_x_re;
  logic signed [11:0] update_x_im;

  always_comb begin
    filter_x_re = '0;
    filter_x_im = '0;
    update_x_re = '0;
    update_x_im = '0;
    for (int k = 0; k < 16; k++) begin
      filter_x_re = filter_x_re | (line_re[k] & {12{tap_select[k] & line_valid[k]}});
      filter_x_im = filter_x_im | (line_im[k] & {12{tap_select[k] & line_valid[k]}});
      update_x_re = update_x_re | (line_re[k + 1] & {12{update_select[k] & line_valid[k + 1]}});
      update_x_im = update_x_im | (line_im[k + 1] & {12{update_select[k] & line_valid[k + 1]}});
    end
  end

  // Complex products use three real multipliers each: with w = a + jb and x = c + jd,
  // re = c(a + b) - b(c + d) and im = c(a + b) + a(d - c). The pre-adds are registered with the operands.

  // filter pass: operands, product, accumulate
  logic signed [15:0] operand_w_re;
  logic signed [15:0] operand_w_im;
  logic signed [16:0] operand_w_sum;
  logic signed [11:0] operand_x_re;
  logic signed [12:0] operand_x_sum;
  logic signed [12:0] operand_x_difference;
  logic               operand_valid;
  logic               operand_first;
  logic signed [29:0] filter_common;
  logic signed [29:0] filter_real_part;
  logic signed [29:0] filter_imaginary_part;
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  logic               product_valid;
  logic               product_first;

  always_comb begin
    filter_common = operand_x_re * operand_w_sum;
    filter_real_part = operand_w_im * operand_x_sum;
    filter_imaginary_part = operand_w_re * operand_x_difference;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_w_re <= '0;
      operand_w_im <= '0;
      operand_w_sum <= '0;
      operand_x_re <= '0;
      operand_x_sum <= '0;
      operand_x_difference <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      product_re <= '0;
      product_im <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      operand_valid <= filter_pass;
      operand_first <= filter_pass & tap_select[0];
      if (filter_pass) begin
        operand_w_re <= read_re;
        operand_w_im <= read_im;
        operand_w_sum <= 17'(read_re) + 17'(read_im);
        operand_x_re <= filter_x_re;
        operand_x_sum <= 13'(filter_x_re) + 13'(filter_x_im);
        operand_x_difference <= 13'(filter_x_im) - 13'(filter_x_re);
      end

      product_valid <= operand_valid;
      product_first <= operand_first;
      if (operand_valid) begin
        product_re <= 29'(filter_common - filter_real_part);
        product_im <= 29'(filter_common + filter_imaginary_part);
      end

      if (product_valid) begin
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

  assign filter_tap = {operand_w_im, operand_w_re};

  // update term: u = rnd(e * conj(x), 12 + STEP), registered the cycle before its tap loop
  // For e * conj(x) the same identity gives re = c(a + b) - b(c - d) and im = c(a + b) - a(c + d), with
  // error_sum = a + b registered once a slot.
  logic signed [11:0] update_operand_re;
  logic signed [12:0] update_operand_sum;
  logic signed [12:0] update_operand_difference;
  logic               update_operand_valid;
  logic               update_operand_anchor;
  logic signed [29:0] update_common;
  logic signed [29:0] update_real_part;
  logic signed [29:0] update_imaginary_part;
  logic signed [28:0] correlation_re;
  logic signed [28:0] correlation_im;
  logic               correlation_valid;
  logic               correlation_anchor;
  logic signed [17:0] update_re;
  logic signed [17:0] update_im;

  always_comb begin
    update_common = update_operand_re * error_sum;
    update_real_part = error_im * update_operand_difference;
    update_imaginary_part = error_re * update_operand_sum;
  end

  // rnd(a, 12 + STEP) is computed as ((a >>> (11 + STEP)) + 1) >>> 1, which gives the same result.
  // The anchor's leak term a enters that add as 2a + 1, so the anchor tap costs no adder of its own.
  logic signed [15:0] anchor_term;
  logic signed [16:0] rounding_re;
  logic signed [28:0] scaled_re;
  logic signed [28:0] scaled_im;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  always_comb begin
    anchor_term = anchor_value & {16{correlation_anchor}};
    rounding_re = {anchor_term, 1'b1};
    scaled_re = correlation_re >>> (5'd11 + 5'(step));
    scaled_im = correlation_im >>> (5'd11 + 5'(step));
    rounded_re = 18'((scaled_re + 29'(rounding_re)) >>> 1);
    rounded_im = 18'((scaled_im + 29'sd1) >>> 1);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_operand_re <= '0;
      update_operand_sum <= '0;
      update_operand_difference <= '0;
      update_operand_valid <= 1'b0;
      update_operand_anchor <= 1'b0;
      correlation_re <= '0;
      correlation_im <= '0;
      correlation_valid <= 1'b0;
      correlation_anchor <= 1'b0;
      update_re <= '0;
      update_im <= '0;
    end else begin
      update_operand_valid <= |update_select;
      update_operand_anchor <= |(update_select & anchor_select);
      if (|update_select) begin
        update_operand_re <= update_x_re;
        update_operand_sum <= 13'(update_x_re) + 13'(update_x_im);
        update_operand_difference <= 13'(update_x_re) - 13'(update_x_im);
      end

      correlation_valid <= update_operand_valid;
      correlation_anchor <= update_operand_anchor;
      if (update_operand_valid) begin
        correlation_re <= 29'(update_common - update_real_part);
        correlation_im <= 29'(update_common - update_imaginary_part);
      end

      // The update register holds zero outside the update pass, so that the loop result is zero for the
      // restart clear. It carries the spike value into the loop for the restart's second cycle.
      if (correlation_valid) begin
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
      shifted_re = read_re >>> s;
      shifted_im = read_im >>> s;
      leak_re = leak_re | (shifted_re & {16{leak_select[s]}});
      leak_im = leak_im | (shifted_im & {16{leak_select[s]}});
    end

    total_re = 19'(read_re) - 19'(leak_re) + 19'(update_re);
    total_im = 19'(read_im) - 19'(leak_im) + 19'(update_im);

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
