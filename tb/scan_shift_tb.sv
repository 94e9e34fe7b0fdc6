`timescale 1ns/1ps

// Scan shift of the final netlist through all eight chains at once
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int MARGIN = 16;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  hic dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_valid(1'b0),
    .sample_ready(),
    .sample_i(12'd0),
    .sample_q(12'd0),
    .symbol_start(1'b0),
    .bin_valid(),
    .bin_ready(1'b0),
    .bin_i(),
    .bin_q(),
    .bin_index(),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(8'd0),
    .apb_wdata(32'd0),
    .apb_rdata(),
    .apb_ready(),
    .apb_slverr()
  );

  // Both clocks shift in phase. No chain mixes them, so their relative phase does not matter.
  always #(SHIFT_PERIOD_NS / 2) clk = !clk;
  always #(SHIFT_PERIOD_NS / 2) pclk = !pclk;

  int expected_length [CHAINS];
  int measured [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  initial begin
    string name;
    int length;
    int longest;
    int flush_cycles;
    int pattern_bits;
    int total_cycles;
    int errors;
    logic observed;

    // chain lengths from the scan report
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length)) begin
        $display("SCAN FAIL no +length%0d given", c);
        $finish;
      end
      expected_length[c] = length;
      if (expected_length[c] > longest) begin
        longest = expected_length[c];
      end
    end

    // The pattern is as long as the longest chain, so that at one point every flop holds a pattern bit.
    flush_cycles = longest + MARGIN;
    pattern_bits = longest;
    total_cycles = flush_cycles + pattern_bits + longest + 2 * MARGIN;
    if (total_cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Stream: zeros to flush the unknown start state, a marker 1, a pseudo-random pattern, then zeros.
    // Each chain has its own LFSR seed, so two chains swapped at the pins are caught as well.
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hACE1 ^ (16'h1111 * (c + 1));
    end
    for (int n = 0; n < total_cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (n == flush_cycles) begin
          sent[n][c] = 1'b1;
        end else if (n > flush_cycles && n <= flush_cycles + pattern_bits) begin
          sent[n][c] = lfsr[c][0];
          lfsr[c] = {1'b0, lfsr[c][15:1]} ^ (lfsr[c][0] ? 16'hB400 : 16'h0000);
        end else begin
          sent[n][c] = 1'b0;
        end
      end
    end

    // In cycle n scan_out is sampled and scan_in set at the falling edge, and the rising edge shifts, so a
    // bit sent in cycle n is seen at scan_out in cycle n + length.
    for (int n = 0; n < total_cycles; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      scan_in = sent[n];
    end

    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin

      // Unknown after the flush. The bit is copied first, because Icarus gets $isunknown wrong on a bit of
      // an array word.
      for (int n = flush_cycles; n < total_cycles; n++) begin
        observed = seen[n][c];
        if ($isunknown(observed)) begin
          $display("SCAN FAIL chain %0d: scan_out[%0d] is %b in cycle %0d, after %0d flush cycles",
                   c, c, observed, n, flush_cycles);
          errors++;
          break;
        end
      end

      // length from the marker
      measured[c] = -1;
      for (int n = flush_cycles + 1; n < total_cycles; n++) begin
        if (seen[n][c] === 1'b1) begin
          measured[c] = n - flush_cycles;
          break;
        end
      end
      if (measured[c] < 0) begin
        $display("SCAN FAIL chain %0d: marker not seen at scan_out[%0d] within %0d cycles",
                 c, c, total_cycles - flush_cycles);
        errors++;
        continue;
      end
      if (measured[c] != expected_length[c]) begin
        $display("SCAN FAIL chain %0d: %0d flops shifted, scan report gives %0d",
                 c, measured[c], expected_length[c]);
        errors++;
      end

      // stream intact at the measured length
      for (int n = flush_cycles; n + measured[c] < total_cycles; n++) begin
        if (seen[n + measured[c]][c] !== sent[n][c]) begin
          $display("SCAN FAIL chain %0d: bit %0d after the flush was sent as %b and arrived as %b",
                   c, n - flush_cycles, sent[n][c], seen[n + measured[c]][c]);
          errors++;
          break;
        end
      end

      $display("SCAN chain %0d: %0d flops shifted, report %0d", c, measured[c], expected_length[c]);
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains, marker and %0d-bit pattern intact", CHAINS, pattern_bits);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
