// hic_prefilter unit testbench: model vectors with clears, resets and gaps of 32 to 200 cycles
module hic_prefilter_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // 0 keeps the RTL's own TAPS
  parameter int TAPS = 0;
  localparam int MAX_SAMPLES = 20000;
  localparam int MAX_LATENCY = 40;

  logic               clk = 1'b0;
  logic               reset_n = 1'b0;
  logic               clear = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [11:0] in_re = '0;
  logic signed [11:0] in_im = '0;
  logic               out_valid;
  logic signed [11:0] out_re;
  logic signed [11:0] out_im;

  always #5 clk = !clk;

  if (TAPS == 0) begin : g_default
    hic_prefilter dut (
      .clk       (clk),
      .reset_n   (reset_n),
      .clear     (clear),
      .in_valid  (in_valid),
      .in_re     (in_re),
      .in_im     (in_im),
      .out_valid (out_valid),
      .out_re    (out_re),
      .out_im    (out_im)
    );
  end else begin : g_taps
    hic_prefilter #(
      .TAPS (TAPS)
    ) dut (
      .clk       (clk),
      .reset_n   (reset_n),
      .clear     (clear),
      .in_valid  (in_valid),
      .in_re     (in_re),
      .in_im     (in_im),
      .out_valid (out_valid),
      .out_re    (out_re),
      .out_im    (out_im)
    );
  end

  logic [63:0] stimulus [MAX_SAMPLES];
  logic [23:0] expected [MAX_SAMPLES];
  int          samples;
  int          errors;
  longint      cycle;

  // vectors
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL: no +vectors folder");
      $finish;
    end
    // Bits 63:51 of a stimulus word are zero, so all ones marks the end.
    for (int k = 0; k < MAX_SAMPLES; k++) begin
      stimulus[k] = '1;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    samples = 0;
    while ((samples < MAX_SAMPLES) && (stimulus[samples][63:51] == '0)) begin
      samples++;
    end
    if (samples == 0) begin
      $display("BENCH FAIL: no stimulus in %s", folder);
      $finish;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs owed, by sample number and the cycle of its in_valid. A reset drops them.
  int     pending_sample [$];
  longint pending_cycle [$];
  int     checked;
  int     dropped;
  int     latency = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // drive
  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    dropped = 0;
    #1;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int number = 0; number < samples; number++) begin
      logic [63:0] word;
      int          gap;
      int          clear_at;
      int          reset_at;
      int          reset_length;
      word = stimulus[number];
      gap = int'(word[31:24]);
      clear_at = int'(word[39:32]);
      reset_at = int'(word[47:40]);
      reset_length = int'(word[50:48]);
      if (number > 0) begin
        for (int offset = 1; offset < gap; offset++) begin
          @(negedge clk);
          clear = (offset == clear_at);
          if (offset == reset_at) begin
            reset_n = 1'b0;
          end
          if (offset == reset_at + reset_length) begin
            reset_n = 1'b1;
          end
        end
      end
      @(negedge clk);
      clear = 1'b0;
      reset_n = 1'b1;
      in_valid = 1'b1;
      in_re = word[11:0];
      in_im = word[23:12];
      pending_sample.push_back(number);
      pending_cycle.push_back(cycle);
      @(negedge clk);
      in_valid = 1'b0;
      in_re = 'x;
      in_im = 'x;
    end
    repeat (MAX_LATENCY + 10) @(negedge clk);

    if (pending_sample.size() != 0) begin
      fail($sformatf("%0d outputs never came", pending_sample.size()));
    end
    $display("checked %0d outputs of %0d samples, %0d dropped by resets", checked, samples, dropped);
    $display("FIGURE latency %0d", latency);
    if ((errors == 0) && (checked + dropped == samples) && (latency > 0)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // check
  logic signed [11:0] last_re;
  logic signed [11:0] last_im;
  logic               last_reset_n;

  always @(posedge clk) begin
    #1;
    if (!reset_n) begin
      dropped += pending_sample.size();
      pending_sample.delete();
      pending_cycle.delete();
      if (out_valid || (out_re != 0) || (out_im != 0)) begin
        fail("outputs not clear during reset");
      end
    end else if (out_valid) begin
      if (pending_sample.size() == 0) begin
        fail("out_valid with no sample owed");
      end else begin
        int     number;
        longint started;
        int     taken;
        number = pending_sample.pop_front();
        started = pending_cycle.pop_front();
        taken = int'(cycle - started);
        if (latency < 0) begin
          latency = taken;
        end
        if ((taken != latency) || (taken > MAX_LATENCY)) begin
          fail($sformatf("sample %0d: latency %0d, first was %0d", number, taken, latency));
        end
        if ((out_re !== $signed(expected[number][11:0])) || (out_im !== $signed(expected[number][23:12]))) begin
          fail($sformatf("sample %0d: xf (%0d, %0d), expected (%0d, %0d)", number, out_re, out_im,
                         $signed(expected[number][11:0]), $signed(expected[number][23:12])));
        end
        checked++;
      end
    end else if (last_reset_n && ((out_re !== last_re) || (out_im !== last_im))) begin
      fail("output changed without out_valid");
    end
    last_re = out_re;
    last_im = out_im;
    last_reset_n = reset_n;
  end

  // watchdog
  initial begin
    wait (samples > 0);
    repeat ((samples + 4) * 256) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
