// Equalizer: the lanes, the 32-cycle slot counter, the lane sum and y, and the snapshot words.
// A slot starts on slot_start. The lanes' sums are final in cycle 18, so y(n) is registered at the end of that
// cycle. The error e(n-1) and its component sum are copied at the slot start, because the error unit
// overwrites its result for sample n while the update pass of slot n still runs. The tap loops of a slot run in
// cycles 19 to 34, so the equalizer stays busy three cycles past the slot, and the step and the anchor are
// copied in cycle 15, since the next slot's set can arrive in cycle 31.
module hic_equalizer #(
  parameter int LANES = 1
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               slot_start,
  input  logic               restart_clear,
  input  logic               slot_opens,
  input  logic               symbol_open,
  input  logic               snapshot_half,
  input  logic signed [11:0] sample_re,
  input  logic signed [11:0] sample_im,
  input  logic         [3:0] step,
  input  logic         [3:0] leak,
  input  logic signed [15:0] spike_value,
  input  logic         [5:0] spike_index,
  input  logic signed [15:0] anchor_value,
  input  logic         [5:0] anchor_index,
  input  logic signed [15:0] error_re,
  input  logic signed [15:0] error_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im,
  output logic               y_valid,
  output logic               snapshot_write,
  output logic         [5:0] snapshot_address,
  output logic        [63:0] snapshot_data,
  output logic               slot_active,
  output logic               slot_free
);

  logic       slot_running;
  logic [4:0] slot_cycle;
  logic       loop_active;
  logic [3:0] loop_count;

  // slot counter, and the tap loops that run on into the next slot
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_running <= 1'b0;
      slot_cycle <= '0;
    end else if (slot_start) begin
      slot_running <= 1'b1;
      slot_cycle <= '0;
    end else if (slot_running) begin
      slot_cycle <= slot_cycle + 5'd1;
      if (slot_cycle == 5'd31) begin
        slot_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      loop_active <= 1'b0;
      loop_count <= '0;
    end else if (slot_running && (slot_cycle == 5'd18)) begin
      loop_active <= 1'b1;
      loop_count <= '0;
    end else if (loop_active) begin
      loop_count <= loop_count + 4'd1;
      if (loop_count == 4'd15) begin
        loop_active <= 1'b0;
      end
    end
  end

  // A sample taken in cycle 30 starts its slot right after cycle 31, so back-to-back slots are 32 cycles apart.
  // A restart and the root clock gate wait for the loops as well.
  assign slot_free = !slot_running || (slot_cycle >= 5'd30);
  assign slot_active = slot_running || loop_active;

  // per-slot copies of the error, the step and the anchor
  logic signed [15:0] slot_error_re;
  logic signed [15:0] slot_error_im;
  logic signed [16:0] slot_error_sum;
  logic         [3:0] slot_step;
  logic signed [15:0] slot_anchor_value;
  logic         [5:0] slot_anchor_index;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_error_re <= '0;
      slot_error_im <= '0;
      slot_error_sum <= '0;
      slot_step <= '0;
      slot_anchor_value <= '0;
      slot_anchor_index <= '0;
    end else begin
      if (slot_start) begin
        slot_error_re <= error_re;
        slot_error_im <= error_im;
        slot_error_sum <= 17'(error_re) + 17'(error_im);
      end
      if (slot_running && (slot_cycle == 5'd15)) begin
        slot_step <= step;
        slot_anchor_index <= anchor_index;
        if (leak == 4'd0) begin
          slot_anchor_value <= '0;
        end else begin
          slot_anchor_value <= anchor_value >>> leak;
        end
      end
    end
  end

  // lanes, chained through their delay lines
  logic signed [11:0] chain_re [LANES + 1];
  logic signed [11:0] chain_im [LANES + 1];
  logic               chain_valid [LANES + 1];
  logic signed [32:0] lane_sum_re [LANES];
  logic signed [32:0] lane_sum_im [LANES];
  logic        [31:0] lane_filter_tap [LANES];
  logic        [31:0] lane_loop_tap [LANES];

  assign chain_re[0] = sample_re;
  assign chain_im[0] = sample_im;
  assign chain_valid[0] = 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] spike_select;
    logic [15:0] anchor_select;

    assign spike_select = (spike_index[5:4] == 2'(lane)) ? (16'h0001 << spike_index[3:0]) : 16'h0000;
    assign anchor_select = (slot_anchor_index[5:4] == 2'(lane)) ? (16'h0001 << slot_anchor_index[3:0]) : 16'h0000;

    hic_lane u_lane (
      .clk             (clk),
      .reset_n         (reset_n),
      .slot_start      (slot_start),
      .restart_clear   (restart_clear),
      .spike_select    (spike_select),
      .spike_value     (spike_value),
      .leak            (leak),
      .step            (slot_step),
      .anchor_select   (anchor_select),
      .anchor_value    (slot_anchor_value),
      .error_re        (slot_error_re),
      .error_im        (slot_error_im),
      .error_sum       (slot_error_sum),
      .shift_in_re     (chain_re[lane]),
      .shift_in_im     (chain_im[lane]),
      .shift_in_valid  (chain_valid[lane]),
      .shift_out_re    (chain_re[lane + 1]),
      .shift_out_im    (chain_im[lane + 1]),
      .shift_out_valid (chain_valid[lane + 1]),
      .sum_re          (lane_sum_re[lane]),
      .sum_im          (lane_sum_im[lane]),
      .filter_tap      (lane_filter_tap[lane]),
      .loop_tap        (lane_loop_tap[lane])
    );
  end

  // y(n) = sat16(rnd(acc, 14)) in cycle 18
  logic signed [34:0] total_re;
  logic signed [34:0] total_im;
  logic signed [20:0] rounded_re;
  logic signed [20:0] rounded_im;

  always_comb begin
    total_re = 35'sd8192;
    total_im = 35'sd8192;
    for (int lane = 0; lane < LANES; lane++) begin
      total_re = total_re + 35'(lane_sum_re[lane]);
      total_im = total_im + 35'(lane_sum_im[lane]);
    end
    rounded_re = 21'(total_re >>> 14);
    rounded_im = 21'(total_im >>> 14);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      y_re <= '0;
      y_im <= '0;
      y_valid <= 1'b0;
    end else begin
      y_valid <= slot_running && (slot_cycle == 5'd18);
      if (slot_running && (slot_cycle == 5'd18)) begin
        if (rounded_re > 21'sd32767) begin
          y_re <= 16'sh7fff;
        end else if (rounded_re < -21'sd32768) begin
          y_re <= 16'sh8000;
        end else begin
          y_re <= rounded_re[15:0];
        end
        if (rounded_im > 21'sd32767) begin
          y_im <= 16'sh7fff;
        end else if (rounded_im < -21'sd32768) begin
          y_im <= 16'sh8000;
        end else begin
          y_im <= rounded_im[15:0];
        end
      end
    end
  end

  // Snapshot words 0 to 15 come from the filter operands of lanes 0 and 1 in cycles 1 to 16. At LANES = 3,
  // lane 2's taps are paired from the loop reads into words 16 to 23, and the last pair is written in cycle 34.
  // A filter-pass write of the next slot wins over it, since that slot can only take a snapshot when its strobe
  // has dropped the symbol.
  logic        snapshot_slot;
  logic        owned_half;
  logic        loop_snapshot;
  logic        loop_half;
  logic [31:0] lane_low;
  logic [31:0] lane_high;
  logic [31:0] pair_low;

  assign lane_low = lane_filter_tap[0];
  assign lane_high = (LANES > 1) ? lane_filter_tap[LANES > 1 ? 1 : 0] : 32'h0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_slot <= 1'b0;
      owned_half <= 1'b0;
      loop_snapshot <= 1'b0;
      loop_half <= 1'b0;
      pair_low <= '0;
      snapshot_write <= 1'b0;
      snapshot_address <= '0;
      snapshot_data <= '0;
    end else begin
      if (slot_start) begin
        snapshot_slot <= slot_opens;
      end
      if (symbol_open) begin
        owned_half <= snapshot_half;
      end
      if (slot_running && (slot_cycle == 5'd18)) begin
        loop_snapshot <= snapshot_slot;
        loop_half <= owned_half;
      end

      snapshot_write <= 1'b0;
      if (LANES > 2) begin
        if (loop_snapshot && loop_active && !loop_count[0]) begin
          pair_low <= lane_loop_tap[LANES - 1];
        end
        if (loop_snapshot && loop_active && loop_count[0]) begin
          snapshot_write <= 1'b1;
          snapshot_address <= {loop_half, 2'b10, loop_count[3:1]};
          snapshot_data <= {lane_loop_tap[LANES - 1], pair_low};
        end
      end

      if (snapshot_slot && slot_running && (slot_cycle >= 5'd1) && (slot_cycle <= 5'd16)) begin
        snapshot_write <= 1'b1;
        snapshot_address <= {owned_half, 5'(slot_cycle - 5'd1)};
        snapshot_data <= {lane_high, lane_low};
      end
    end
  end

endmodule
