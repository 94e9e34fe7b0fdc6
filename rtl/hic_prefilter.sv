// The prefilter is the fixed symmetric lowpass that keeps only the host band in front of the equalizer.
// Each raw sample shifts into a TAPS-deep delay line, and then one coefficient a cycle multiplies the sum of the
// two samples that share it (the centre tap has only one). The products are accumulated exactly, and the total
// is rounded, saturated to 12 bits and held until the next result.
module hic_prefilter #(
  parameter int TAPS = 47
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic               out_valid,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int PAIR_WIDTH = 13;
  // The largest coefficient is 4,906, so the table is carried in 14 bits from the ROM on. The generator
  // knows nothing of this width, so an assertion below checks every coefficient as it is read.
  localparam int COEFFICIENT_WIDTH = 14;
  localparam int PRODUCT_WIDTH = PAIR_WIDTH + COEFFICIENT_WIDTH;

  // Every one of the TAPS terms lies within 2**26 in magnitude, so with the rounding constant the total needs
  // 27 + clog2(TAPS) bits whatever the coefficients are.
  localparam int TOTAL_WIDTH = 27 + $clog2(TAPS);
  localparam int FILL_WIDTH = $clog2(TAPS + 1);
  localparam int SELECT_WIDTH = $clog2(CENTRE + 1);

  // The total starts at half an output LSB, so the final rounding is a plain shift.
  localparam logic signed [TOTAL_WIDTH-1:0] ROUNDING = TOTAL_WIDTH'(1) <<< 13;

  // delay line
  // Entry 0 holds x(n). The entries are not reset. fill counts the samples since the last reset or clear, and
  // an entry at or beyond it reads as zero.
  logic signed [11:0]     line_re [TAPS];
  logic signed [11:0]     line_im [TAPS];
  logic [FILL_WIDTH-1:0]  fill;
  logic                   clear_pending;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      line_re[0] <= in_re;
      line_im[0] <= in_im;
      for (int k = 1; k < TAPS; k++) begin
        line_re[k] <= line_re[k - 1];
        line_im[k] <= line_im[k - 1];
      end
    end
  end

  // A clear only marks the history as stale. fill changes with the next sample, so a sum still in progress
  // reads the history that its own sample saw.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill <= '0;
      clear_pending <= 1'b0;
    end else begin
      if (in_valid) begin
        clear_pending <= 1'b0;
        if (clear || clear_pending) begin
          fill <= FILL_WIDTH'(1);
        end else if (fill != FILL_WIDTH'(TAPS)) begin
          fill <= fill + FILL_WIDTH'(1);
        end
      end else if (clear) begin
        clear_pending <= 1'b1;
      end
    end
  end

  // read sequence
  logic                    running;
  logic [SELECT_WIDTH-1:0] index;
  logic                    index_last;

  assign index_last = (index == SELECT_WIDTH'(CENTRE));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      index <= '0;
    end else begin
      if (in_valid) begin
        running <= 1'b1;
        index <= '0;
      end else if (running) begin
        index <= index + SELECT_WIDTH'(1);
        if (index_last) begin
          running <= 1'b0;
        end
      end
    end
  end

  // pair read
  // A one-hot select walks from entry 0 to the centre along with index and picks early entry k and late entry
  // TAPS-1-k together. Each side is an AND-OR over its entries, which takes fewer cells than a mux tree on
  // the binary index and keeps the index bits off the wide fanout. The late side is zero at the centre tap.
  logic [CENTRE:0]         select;
  logic [FILL_WIDTH-1:0]   late_index;
  logic                    early_live;
  logic                    late_live;
  logic [CENTRE:0]         early_select;
  logic [CENTRE:0]         late_select;
  logic signed [11:0]      early_re;
  logic signed [11:0]      early_im;
  logic signed [11:0]      late_re;
  logic signed [11:0]      late_im;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select <= '0;
    end else begin
      if (in_valid) begin
        select <= (CENTRE + 1)'(1);
      end else if (running) begin
        select <= select << 1;
      end
    end
  end

  assign late_index = FILL_WIDTH'(TAPS - 1) - FILL_WIDTH'(index);
  assign early_live = (FILL_WIDTH'(index) < fill);
  assign late_live = !index_last && (late_index < fill);
  assign early_select = select & {(CENTRE + 1){early_live}};
  assign late_select = select & {(CENTRE + 1){late_live}};

  always_comb begin
    early_re = '0;
    early_im = '0;
    late_re = '0;
    late_im = '0;
    for (int k = 0; k <= CENTRE; k++) begin
      early_re = early_re | (line_re[k] & {12{early_select[k]}});
      early_im = early_im | (line_im[k] & {12{early_select[k]}});
      late_re = late_re | (line_re[TAPS - 1 - k] & {12{late_select[k]}});
      late_im = late_im | (line_im[TAPS - 1 - k] & {12{late_select[k]}});
    end
  end

  logic signed [15:0] coefficient_read;

  hic_prefilter_coefficients u_coefficients (
    .index       (6'(index)),
    .coefficient (coefficient_read)
  );

  // pair, product and total stages
  logic                                pair_valid;
  logic                                pair_first;
  logic                                pair_last;
  logic                                product_valid;
  logic                                product_first;
  logic                                product_last;
  logic                                total_done;
  logic signed [PAIR_WIDTH-1:0]        pair_re;
  logic signed [PAIR_WIDTH-1:0]        pair_im;
  logic signed [COEFFICIENT_WIDTH-1:0] coefficient;
  logic signed [PRODUCT_WIDTH-1:0]     product_re;
  logic signed [PRODUCT_WIDTH-1:0]     product_im;
  logic signed [TOTAL_WIDTH-1:0]       total_re;
  logic signed [TOTAL_WIDTH-1:0]       total_im;

  always_ff @(posedge clk) begin
    if (running) begin
      pair_re <= PAIR_WIDTH'(early_re) + PAIR_WIDTH'(late_re);
      pair_im <= PAIR_WIDTH'(early_im) + PAIR_WIDTH'(late_im);
      coefficient <= coefficient_read[COEFFICIENT_WIDTH-1:0];
    end

    if (pair_valid) begin
      product_re <= pair_re * coefficient;
      product_im <= pair_im * coefficient;
    end

    if (product_valid) begin
      if (product_first) begin
        total_re <= ROUNDING + TOTAL_WIDTH'(product_re);
        total_im <= ROUNDING + TOTAL_WIDTH'(product_im);
      end else begin
        total_re <= total_re + TOTAL_WIDTH'(product_re);
        total_im <= total_im + TOTAL_WIDTH'(product_im);
      end
    end
  end

  // stage flags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      total_done <= 1'b0;
    end else begin
      pair_valid <= running;
      pair_first <= running && (index == '0);
      pair_last <= running && index_last;
      product_valid <= pair_valid;
      product_first <= pair_first;
      product_last <= pair_last;
      total_done <= product_valid && product_last;
    end
  end

  // rounding and saturation
  // The rounding constant is already in the total, so bits 13 and below drop. The result fits 12 bits when
  // every bit from 25 up equals the sign.
  logic               fits_re;
  logic               fits_im;
  logic signed [11:0] result_re;
  logic signed [11:0] result_im;

  assign fits_re = (total_re[TOTAL_WIDTH-1:25] == {(TOTAL_WIDTH - 25){total_re[TOTAL_WIDTH-1]}});
  assign fits_im = (total_im[TOTAL_WIDTH-1:25] == {(TOTAL_WIDTH - 25){total_im[TOTAL_WIDTH-1]}});
  assign result_re = fits_re ? total_re[25:14] : (total_re[TOTAL_WIDTH-1] ? 12'sh800 : 12'sh7ff);
  assign result_im = fits_im ? total_im[25:14] : (total_im[TOTAL_WIDTH-1] ? 12'sh800 : 12'sh7ff);

  // output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_valid <= total_done;
      if (total_done) begin
        out_re <= result_re;
        out_im <= result_im;
      end
    end
  end

  // A new sample must not arrive before the last pair of the previous one has been read.
  always_ff @(posedge clk) begin
    if (reset_n && in_valid) begin
      assert (!running || index_last);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && running) begin
      assert (coefficient_read[15:COEFFICIENT_WIDTH-1] == {(17 - COEFFICIENT_WIDTH){coefficient_read[15]}});
    end
  end

endmodule
