// Canceller, out = sat16(R - rnd(M * S, sh)) for the 382 sideband bins in increasing bin number
// A bin is issued every second cycle, with the estimate word and the host point read in the first cycle and the
// received word in the second. The engine's butterfly forms M * S, which comes back whole four cycles after the
// estimate word, and its re and im parts then pass the scaling a cycle apart. The pipeline never stalls. A bin
// that reaches the end while the output buffer is full is dropped together with every bin behind it, and issue
// starts again from that bin.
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
  output logic [31:0] estimate,
  input  logic [31:0] product_re,
  input  logic [31:0] product_im,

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
  logic [9:1] stage;
  logic       active;
  logic       kill;
  logic       issue;

  // issue
  // Nothing is issued while the buffer is full, so a long stall drops one bin and not one every eight cycles.
  assign active = state == ACTIVE;
  assign kill = active && stage[9] && buffer_full;
  assign result_valid = active && stage[9] && !buffer_full;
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
            stage <= {stage[8:1], issue};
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
  // The received word waits in a second register, because the next bin's word arrives before the product.
  logic [31:0] received;
  logic [31:0] received_hold;
  logic [31:0] imaginary_hold;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      estimate <= spectrum_read_data;
    end
    if (stage[4]) begin
      received <= spectrum_read_data;
    end
    if (stage[6]) begin
      received_hold <= received;
    end
    if (stage[7]) begin
      imaginary_hold <= product_im;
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

  assign combined = 33'(signed'(stage[7] ? product_re : imaginary_hold));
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
    if (stage[7] || stage[8]) begin
      scaled <= clamped;
      received_part <= stage[7] ? received_hold[15:0] : received_hold[31:16];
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
    if (stage[8]) begin
      corrected_re <= corrected;
    end
  end

  assign result_i = corrected_re;
  assign result_q = corrected;

endmodule
