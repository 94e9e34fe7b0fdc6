// Transform engine: 2,048-point radix-2 decimation-in-frequency transform in place, one butterfly a cycle.
// Stage 1 takes its pairs from the load port, stages 2 to 11 read both points from the working set and
// write the results back, and every stage ends with a 16-cycle drain, so a stage never reads a point that
// the previous one has still to write. Point a lies in bank parity(a) at word a[10:1], so the two points of
// a butterfly always sit in different macros. The last stage also hands its bins to the back. While the
// canceller runs, the butterfly multiplies each host point that it reads by the canceller's estimate word.
module hic_engine #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        job_start,
  input  logic        job_tap,
  output logic        job_busy,
  output logic        job_done,
  input  logic        load_valid,
  input  logic [31:0] load_a,
  input  logic [31:0] load_b,
  output logic        bin_write_a,
  output logic [10:0] bin_number_a,
  output logic [31:0] bin_value_a,
  output logic        bin_write_b,
  output logic [10:0] bin_number_b,
  output logic [31:0] bin_value_b,
  input  logic        point_read,
  input  logic [10:0] point_bin,
  output logic [31:0] point_data,
  input  logic        product_mode,
  input  logic [31:0] product_factor,
  output logic [31:0] product_re,
  output logic [31:0] product_im
);

  localparam int TAPS = 16 * LANES;
  localparam logic [3:0] LAST_STAGE = 4'd11;
  localparam logic [3:0] LAST_DRAIN_COUNT = 4'd15;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ISSUE,
    DRAIN
  } phase_t;

  // point p of butterfly b in a stage of span m: a zero inserted into b at bit log2(m)
  function automatic logic [10:0] first_point(input logic [9:0] butterfly, input logic [10:0] span);
    logic [10:0] low_mask;
    low_mask = span - 11'd1;
    first_point = ({butterfly, 1'b0} & ~{low_mask[9:0], 1'b1}) | (11'(butterfly) & low_mask);
  endfunction

  function automatic logic [9:0] reverse10(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      reverse10[i] = value[9 - i];
    end
  endfunction

  // Root clock gate. Everything that must catch a request while the gate is still shut (job_start,
  // point_read and the read addresses) runs on the free clock, and the rest on engine_clock.
  logic engine_clock;
  logic gate_enable;
  logic [1:0] gate_hold;
  logic activity;

  hic_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clock)
  );

  // The butterfly pipeline must not stop under a product in flight, so the gate stays open through a cancel.
  assign activity = job_start || job_busy || point_read || product_mode;

  // The gate stays open during reset, so that the flops behind it also see the reset with a clock when
  // a simulation starts with reset_n already low and gives them no reset edge.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_hold <= 2'd2;
      gate_enable <= 1'b1;
    end else begin
      gate_hold <= activity ? 2'd2 : gate_hold - 2'(gate_hold != '0);
      gate_enable <= activity || gate_hold != '0;
    end
  end

  // job requests, free clock
  logic tap_job;
  logic start_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      job_busy <= 1'b0;
      tap_job <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      job_busy <= job_start || (job_busy && !job_done);
      start_pending <= job_start;
      if (job_start) begin
        tap_job <= job_tap;
      end
    end
  end

  // sequencer
  phase_t      phase;
  logic [3:0]  stage;
  logic [9:0]  issue_count;
  logic [3:0]  drain_count;
  logic [9:0]  front_count;
  logic        load_event;
  logic        front_event;
  logic        issue_valid;
  logic        issue_valid_delay;
  logic        issue_valid_front;
  logic        first_stage;
  logic [10:0] span;
  logic        halve;
  logic        exact;

  assign span = 11'b1 << (LAST_STAGE - stage);
  assign issue_valid = phase == ISSUE;
  assign load_event = load_valid && (phase == LOAD || start_pending);
  assign front_event = load_event || issue_valid_front;

  always_ff @(posedge engine_clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      stage <= 4'd1;
      issue_count <= '0;
      drain_count <= '0;
      job_done <= 1'b0;
    end else begin
      job_done <= phase == DRAIN && stage == LAST_STAGE && drain_count == LAST_DRAIN_COUNT - 4'd1;
      case (phase)
        IDLE: begin
          if (start_pending) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          if (load_event && front_count == 10'd1023) begin
            phase <= DRAIN;
          end
        end
        ISSUE: begin
          issue_count <= issue_count + 10'd1;
          if (issue_count == 10'd1023) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == LAST_DRAIN_COUNT && stage == LAST_STAGE) begin
            phase <= IDLE;
            stage <= 4'd1;
          end else if (drain_count == LAST_DRAIN_COUNT) begin
            phase <= ISSUE;
            stage <= stage + 4'd1;
          end
        end
      endcase
    end
  end

  // Stage flags for the datapath, from flops because they fan out to every operand and result bit.
  // They follow a new stage one cycle late, which is before its first butterfly reaches them. A cancel
  // starts after the host window's last write and ends before the next job's first load.
  always_ff @(posedge engine_clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      halve <= 1'b1;
      exact <= 1'b0;
    end else begin
      first_stage <= stage == 4'd1 || product_mode;
      halve <= (!tap_job || stage == 4'd1 || span < 11'(TAPS)) && !product_mode;
      exact <= product_mode;
    end
  end

  // read issue: both points of butterfly issue_count, sorted into their banks
  logic [10:0] read_point_p;
  logic [10:0] read_point_q;
  logic        read_swap;
  logic [9:0]  issue_address0;
  logic [9:0]  issue_address1;
  logic        point_bank;
  logic [9:0]  point_word;

  always_comb begin
    read_point_p = first_point(issue_count, span);
    read_point_q = read_point_p | span;
    read_swap = ^read_point_p;
    issue_address0 = read_swap ? read_point_q[10:1] : read_point_p[10:1];
    issue_address1 = read_swap ? read_point_p[10:1] : read_point_q[10:1];
    point_bank = ^point_bin;
    point_word = reverse10(point_bin[9:0]);
  end

  // port A inputs, free clock so that a point read reaches the macro on the first gated edge
  logic       read_enable0;
  logic       read_enable1;
  logic [9:0] read_address0;
  logic [9:0] read_address1;
  logic       point_bank_request;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable0 <= 1'b0;
      read_enable1 <= 1'b0;
    end else begin
      read_enable0 <= issue_valid || (point_read && !point_bank);
      read_enable1 <= issue_valid || (point_read && point_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_address0 <= issue_address0;
      read_address1 <= issue_address1;
    end else if (point_read) begin
      read_address0 <= point_word;
      read_address1 <= point_word;
      point_bank_request <= point_bank;
    end
  end

  // working set
  logic [31:0] read_data0;
  logic [31:0] read_data1;
  logic        write_enable;
  logic [9:0]  write_address0;
  logic [9:0]  write_address1;
  logic [31:0] write_data0;
  logic [31:0] write_data1;

  hic_ram_2p_1024x32 u_bank0 (
    .clk           (engine_clock),
    .read_enable   (read_enable0),
    .read_address  (read_address0),
    .read_data     (read_data0),
    .write_enable  (write_enable),
    .write_address (write_address0),
    .write_data    (write_data0)
  );

  hic_ram_2p_1024x32 u_bank1 (
    .clk           (engine_clock),
    .read_enable   (read_enable1),
    .read_address  (read_address1),
    .read_data     (read_data1),
    .write_enable  (write_enable),
    .write_address (write_address1),
    .write_data    (write_data1)
  );

  // read data straight into flops: the macro needs up to 7.71 ns of the cycle at the slow corner
  logic [31:0] capture0;
  logic [31:0] capture1;
  logic [31:0] load0;
  logic [31:0] load1;

  // a host point for the canceller enters as operand 0 against a zero operand 1
  always_ff @(posedge engine_clock) begin
    capture0 <= read_data0;
    capture1 <= read_data1;
    if (load_valid) begin
      load0 <= load_a;
      load1 <= load_b;
    end else if (exact) begin
      load0 <= point_data;
      load1 <= '0;
    end
  end

  // front of the pipeline: the data of a butterfly arrives two cycles after its read issue
  logic [9:0]  twiddle_index;
  logic        valid_stage1;
  logic        valid_stage2;
  logic        valid_stage3;
  logic        negate_stage1;

  assign twiddle_index = 10'(front_count << (stage - 4'd1));

  always_ff @(posedge engine_clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid_delay <= 1'b0;
      issue_valid_front <= 1'b0;
      front_count <= '0;
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      valid_stage3 <= 1'b0;
    end else begin
      issue_valid_delay <= issue_valid;
      issue_valid_front <= issue_valid_delay;
      front_count <= front_count + 10'(front_event);
      valid_stage1 <= front_event;
      valid_stage2 <= valid_stage1;
      valid_stage3 <= valid_stage2;
    end
  end

  always_ff @(posedge engine_clock) begin
    negate_stage1 <= (^front_count) && !first_stage;
  end

  logic [23:0] cosine_digits;
  logic [23:0] sine_digits;

  hic_twiddle u_twiddle (
    .clk           (engine_clock),
    .index         (twiddle_index),
    .product_mode  (exact),
    .factor        (product_factor),
    .cosine_digits (cosine_digits),
    .sine_digits   (sine_digits)
  );

  // butterfly, with the results registered as the port B data of both banks
  logic [9:0]  write_count;
  logic [10:0] write_point_p;
  logic [10:0] write_point_q;
  logic        write_swap;
  logic        bin_swap;

  always_comb begin
    write_point_p = first_point(write_count, span);
    write_point_q = write_point_p | span;
    write_swap = ^write_point_p;
  end

  hic_butterfly u_butterfly (
    .clk               (engine_clock),
    .halve             (halve),
    .exact             (exact),
    .operand0          (first_stage ? load0 : capture0),
    .operand1          (first_stage ? load1 : capture1),
    .negate_difference (negate_stage1),
    .cosine_digits     (cosine_digits),
    .sine_digits       (sine_digits),
    .swap_results      (write_swap),
    .bank0_result      (write_data0),
    .bank1_result      (write_data1)
  );

  // port B inputs
  always_ff @(posedge engine_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_count <= '0;
      write_enable <= 1'b0;
    end else begin
      write_count <= write_count + 10'(valid_stage3);
      write_enable <= valid_stage3;
    end
  end

  always_ff @(posedge engine_clock) begin
    write_address0 <= write_swap ? write_point_q[10:1] : write_point_p[10:1];
    write_address1 <= write_swap ? write_point_p[10:1] : write_point_q[10:1];
    bin_swap <= write_swap;
  end

  // last stage: butterfly b holds bins k = bitrev11(2b) and k + 1024, and both its words equal b
  assign bin_write_a = write_enable && stage == LAST_STAGE;
  assign bin_write_b = write_enable && stage == LAST_STAGE;
  assign bin_number_a = {1'b0, reverse10(write_address0)};
  assign bin_number_b = {1'b1, reverse10(write_address0)};
  assign bin_value_a = bin_swap ? write_data1 : write_data0;
  assign bin_value_b = bin_swap ? write_data0 : write_data1;

  // point read: bin k is point bitrev11(k), in bank parity(k) at word bitrev10(k[9:0])
  logic point_bank_read;
  logic point_bank_data;

  always_ff @(posedge engine_clock) begin
    point_bank_read <= point_bank_request;
    point_bank_data <= point_bank_read;
  end

  assign point_data = point_bank_data ? capture1 : capture0;
  assign product_re = write_data0;
  assign product_im = write_data1;

  // the two points of every read and every write lie in different banks
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      assert (^read_point_p != ^read_point_q);
    end
  end

  always_ff @(posedge engine_clock) begin
    if (valid_stage3) begin
      assert (^write_point_p != ^write_point_q);
    end
  end

  // request protocol
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(job_start && job_busy));
      assert (!(point_read && (job_busy || job_start)));
      assert (!(load_valid && !load_event));
    end
  end

endmodule
