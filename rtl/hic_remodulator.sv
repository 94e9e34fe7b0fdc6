// Host remodulator: limits y(n) to a constant envelope and writes the ring word of the sample.
// A CORDIC runs one iteration a cycle for 14 cycles. It drives the vector y to the real axis (vectoring) and
// rotates (AMPLITUDE, 0) the opposite way, so that the second vector ends at the phase of y. One more cycle
// applies the half-plane flip and saturation and writes the ring word with the received sample.
module hic_remodulator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               y_valid,
  input  logic        [14:0] amplitude,
  input  logic signed [11:0] sample_re,
  input  logic signed [11:0] sample_im,
  input  logic               sample_first,
  input  logic               sample_last,
  output logic               ring_write,
  output logic        [55:0] ring_data,
  output logic               ring_first,
  output logic               ring_last,
  output logic               busy
);

  logic               rotating;
  logic               finishing;
  logic         [3:0] iteration;
  logic               flip;
  logic signed [19:0] vector_x;
  logic signed [19:0] vector_y;
  logic signed [19:0] host_x;
  logic signed [19:0] host_y;
  logic signed [11:0] received_re;
  logic signed [11:0] received_im;
  logic               first;
  logic               last;

  // start vector: y, or (1, 0) for a zero input, turned into the right half-plane
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic               start_flip;

  always_comb begin
    if ((y_re == 16'sd0) && (y_im == 16'sd0)) begin
      start_x = 20'sd1;
      start_y = 20'sd0;
    end else begin
      start_x = 20'(y_re);
      start_y = 20'(y_im);
    end
    start_flip = start_x[19];
    if (start_flip) begin
      start_x = -start_x;
      start_y = -start_y;
    end
  end

  // one iteration: the sign of vector_y picks the direction
  logic signed [19:0] shifted_vector_x;
  logic signed [19:0] shifted_vector_y;
  logic signed [19:0] shifted_host_x;
  logic signed [19:0] shifted_host_y;
  logic signed [19:0] next_vector_x;
  logic signed [19:0] next_vector_y;
  logic signed [19:0] next_host_x;
  logic signed [19:0] next_host_y;

  always_comb begin
    shifted_vector_x = vector_x >>> iteration;
    shifted_vector_y = vector_y >>> iteration;
    shifted_host_x = host_x >>> iteration;
    shifted_host_y = host_y >>> iteration;
    if (!vector_y[19]) begin
      next_vector_x = vector_x + shifted_vector_y;
      next_vector_y = vector_y - shifted_vector_x;
      next_host_x = host_x - shifted_host_y;
      next_host_y = host_y + shifted_host_x;
    end else begin
      next_vector_x = vector_x - shifted_vector_y;
      next_vector_y = vector_y + shifted_vector_x;
      next_host_x = host_x + shifted_host_y;
      next_host_y = host_y - shifted_host_x;
    end
  end

  // s(n) = sat16 of the host vector, negated for a flipped input
  logic signed [19:0] final_x;
  logic signed [19:0] final_y;
  logic signed [15:0] host_re;
  logic signed [15:0] host_im;

  always_comb begin
    final_x = flip ? -host_x : host_x;
    final_y = flip ? -host_y : host_y;
    if (final_x > 20'sd32767) begin
      host_re = 16'sh7fff;
    end else if (final_x < -20'sd32768) begin
      host_re = 16'sh8000;
    end else begin
      host_re = final_x[15:0];
    end
    if (final_y > 20'sd32767) begin
      host_im = 16'sh7fff;
    end else if (final_y < -20'sd32768) begin
      host_im = 16'sh8000;
    end else begin
      host_im = final_y[15:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rotating <= 1'b0;
      finishing <= 1'b0;
      iteration <= '0;
      flip <= 1'b0;
      vector_x <= '0;
      vector_y <= '0;
      host_x <= '0;
      host_y <= '0;
      received_re <= '0;
      received_im <= '0;
      first <= 1'b0;
      last <= 1'b0;
      ring_write <= 1'b0;
      ring_data <= '0;
      ring_first <= 1'b0;
      ring_last <= 1'b0;
    end else begin
      ring_write <= 1'b0;

      if (y_valid) begin
        rotating <= 1'b1;
        iteration <= '0;
        flip <= start_flip;
        vector_x <= start_x;
        vector_y <= start_y;
        host_x <= 20'(amplitude);
        host_y <= '0;
        received_re <= sample_re;
        received_im <= sample_im;
        first <= sample_first;
        last <= sample_last;
      end else if (rotating) begin
        vector_x <= next_vector_x;
        vector_y <= next_vector_y;
        host_x <= next_host_x;
        host_y <= next_host_y;
        iteration <= iteration + 4'd1;
        if (iteration == 4'd13) begin
          rotating <= 1'b0;
          finishing <= 1'b1;
        end
      end

      if (finishing) begin
        finishing <= 1'b0;
        ring_write <= 1'b1;
        ring_data <= {host_im, host_re, received_im, received_re};
        ring_first <= first;
        ring_last <= last;
      end
    end
  end

  assign busy = rotating || finishing;

endmodule
