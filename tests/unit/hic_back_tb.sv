// Unit testbench of hic_back with the front-to-back traffic of a model run, bins compared bit-exactly
module hic_back_tb #(
  parameter int LANES = 2
);

  localparam int TAPS = 16 * LANES;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_SYMBOLS = 64;
  localparam int BINS = 382;
  localparam int RING_DELAY = 60;
  localparam int PREFILTER_CYCLES = 32;
  localparam int SLOT = 32;
  localparam int RESET_CYCLES = 8;
  localparam longint CYCLE_LIMIT = 4_000_000;
  localparam longint QUIET_LIMIT = 400_000;

  logic        clk;
  logic        reset_n;
  logic        bin_valid;
  logic        bin_ready;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic [10:0] bin_index;
  logic [15:0] symbol_count;
  logic        snapshot_write;
  logic [5:0]  snapshot_address;
  logic [63:0] snapshot_data;
  logic        snapshot_half;
  logic        strobe_hold;
  logic        ring_hold;
  logic        symbol_open;
  logic [5:0]  open_spike_index;
  logic [14:0] open_clip;
  logic [4:0]  open_cancel_shift;
  logic        symbol_drop;
  logic        ring_write;
  logic [55:0] ring_data;
  logic        ring_first;
  logic        ring_last;

  hic_back #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .bin_valid         (bin_valid),
    .bin_ready         (bin_ready),
    .bin_i             (bin_i),
    .bin_q             (bin_q),
    .bin_index         (bin_index),
    .symbol_count      (symbol_count),
    .snapshot_write    (snapshot_write),
    .snapshot_address  (snapshot_address),
    .snapshot_data     (snapshot_data),
    .snapshot_half     (snapshot_half),
    .strobe_hold       (strobe_hold),
    .ring_hold         (ring_hold),
    .symbol_open       (symbol_open),
    .open_spike_index  (open_spike_index),
    .open_clip         (open_clip),
    .open_cancel_shift (open_cancel_shift),
    .symbol_drop       (symbol_drop),
    .ring_write        (ring_write),
    .ring_data         (ring_data),
    .ring_first        (ring_first),
    .ring_last         (ring_last)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // vectors
  logic [63:0] samples [MAX_SAMPLES];
  logic [31:0] opens [MAX_SYMBOLS];
  logic [31:0] taps [MAX_SYMBOLS * TAPS];
  logic [47:0] expected [MAX_SYMBOLS * BINS];
  logic [63:0] spans [MAX_SYMBOLS];
  logic [31:0] counts [4];
  int          sample_count;
  int          symbol_total;
  string       directory;
  string       ready_mode;
  string       rate_mode;
  int          seed;
  bit          open_late;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "BENCH FAIL: no +vectors=DIR");
    end
    if (!$value$plusargs("ready=%s", ready_mode)) begin
      ready_mode = "high";
    end
    if (!$value$plusargs("rate=%s", rate_mode)) begin
      rate_mode = "full";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    open_late = $test$plusargs("open_late");
    void'($urandom(seed));
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/opens.hex"}, opens);
    $readmemh({directory, "/taps.hex"}, taps);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/symbols.hex"}, spans);
    if (counts[0] != LANES) begin
      $fatal(1, "BENCH FAIL: vectors for LANES = %0d", counts[0]);
    end
    sample_count = counts[1];
    symbol_total = counts[3];
  end

  // front emulation
  // A slot starts every 32 cycles at the full rate and 32 cycles after the sample's acceptance, which stands
  // for the prefilter. Its ring write follows 60 cycles after the slot start and its snapshot words come in slot
  // cycles 0 to 15, into the half shown in the cycle of symbol_open. With +open_late, symbol_open follows
  // symbol_drop a cycle later, as the front sends them.
  longint      cycle;
  longint      next_slot;
  longint      write_due [$];
  logic [57:0] write_word [$];
  longint      snapshot_due [$];
  logic [69:0] snapshot_word [$];
  int          sample_next;
  int          open_next;
  int          last_count;
  longint      last_accepted [MAX_SYMBOLS];
  bit          reset_done [MAX_SAMPLES];
  int          reset_cycles;
  int          strobe_waits;
  int          ring_waits;
  bit          front_done;
  bit          dropped_early;

  function automatic longint slot_gap();
    if (rate_mode == "real") begin
      // 100 MHz over 744,187.5 samples/s is 134.375 cycles
      return (sample_next % 8 < 3) ? 135 : 134;
    end
    return SLOT;
  endfunction

  initial begin
    reset_n = 1'b0;
    cycle = 0;
    next_slot = 20;
    sample_next = 0;
    open_next = 0;
    last_count = 0;
    reset_cycles = RESET_CYCLES;
    strobe_waits = 0;
    ring_waits = 0;
    front_done = 1'b0;
    dropped_early = 1'b0;
    symbol_open = 1'b0;
    symbol_drop = 1'b0;
    snapshot_write = 1'b0;
    ring_write = 1'b0;
    ring_first = 1'b0;
    ring_last = 1'b0;
    snapshot_address = '0;
    snapshot_data = '0;
    ring_data = '0;
    open_spike_index = '0;
    open_clip = '0;
    open_cancel_shift = '0;
    forever begin
      @(negedge clk);
      cycle++;
      symbol_open = 1'b0;
      symbol_drop = 1'b0;
      snapshot_write = 1'b0;
      ring_write = 1'b0;
      ring_first = 1'b0;
      ring_last = 1'b0;

      if (reset_cycles > 0) begin
        reset_n = 1'b0;
        reset_cycles--;
        write_due.delete();
        write_word.delete();
        snapshot_due.delete();
        snapshot_word.delete();
        continue;
      end
      reset_n = 1'b1;

      if (write_due.size() > 0 && write_due[0] == cycle) begin
        void'(write_due.pop_front());
        {ring_last, ring_first, ring_data} = write_word.pop_front();
        ring_write = 1'b1;
      end
      if (snapshot_due.size() > 0 && snapshot_due[0] == cycle) begin
        void'(snapshot_due.pop_front());
        {snapshot_address, snapshot_data} = snapshot_word.pop_front();
        snapshot_write = 1'b1;
      end

      if (sample_next < sample_count && cycle >= next_slot) begin
        logic [63:0] flags;
        flags = samples[sample_next];
        if (flags[62] && !reset_done[sample_next]) begin
          reset_done[sample_next] = 1'b1;
          reset_cycles = RESET_CYCLES;
          resync(sample_next);
          continue;
        end
        if (flags[57] && strobe_hold) begin
          strobe_waits++;
          continue;
        end
        if ((flags[56] || flags[57]) && ring_hold) begin
          ring_waits++;
          continue;
        end
        if (flags[59] && !dropped_early) begin
          symbol_drop = 1'b1;
          if (open_late) begin
            dropped_early = 1'b1;
            continue;
          end
        end
        dropped_early = 1'b0;
        if (flags[58]) begin
          logic [31:0] fields;
          fields = opens[open_next];
          symbol_open = 1'b1;
          open_spike_index = fields[5:0];
          open_clip = fields[20:6];
          open_cancel_shift = fields[25:21];
          for (int word = 0; word < 16; word++) begin
            logic [31:0] lane_one;
            lane_one = LANES > 1 ? taps[open_next * TAPS + 16 + word] : '0;
            snapshot_due.push_back(cycle + word);
            snapshot_word.push_back({snapshot_half, 5'(word), lane_one, taps[open_next * TAPS + word]});
          end
          for (int word = 0; word < 8 && LANES > 2; word++) begin
            snapshot_due.push_back(cycle + 16 + word);
            snapshot_word.push_back({snapshot_half, 5'(16 + word), taps[open_next * TAPS + 33 + 2 * word],
                                     taps[open_next * TAPS + 32 + 2 * word]});
          end
          open_next++;
          if (snapshot_due[0] == cycle) begin
            void'(snapshot_due.pop_front());
            {snapshot_address, snapshot_data} = snapshot_word.pop_front();
            snapshot_write = 1'b1;
          end
        end
        if (flags[56]) begin
          write_due.push_back(cycle + RING_DELAY);
          write_word.push_back({flags[61], flags[60], flags[55:0]});
        end
        if (flags[61]) begin
          last_accepted[last_count] = cycle - PREFILTER_CYCLES;
          last_count++;
        end
        sample_next++;
        next_slot = cycle + slot_gap();
      end else if (sample_next >= sample_count && write_due.size() == 0) begin
        front_done = 1'b1;
      end
    end
  end

  // bin_ready
  longint stall_from;
  longint stall_to;

  initial begin
    stall_from = 40_000;
    stall_to = 500_000;
    bin_ready = 1'b0;
    forever begin
      @(negedge clk);
      if (ready_mode == "drop") begin
        bin_ready = ($urandom % 4) != 0;
      end else if (ready_mode == "single") begin
        bin_ready = (cycle % 3) != 0;
      end else if (ready_mode == "stall") begin
        bin_ready = cycle < stall_from || cycle >= stall_to || (cycle % 50_000) == 0;
      end else begin
        bin_ready = 1'b1;
      end
    end
  end

  // bin checker
  int      symbol_next;
  int      bin_next;
  int      bins_taken;
  int      errors;
  longint  latency_max;
  longint  quiet;
  bit      holding;
  logic [42:0] held;

  // After a core reset the bins of every symbol still in flight are dropped, and comparison resumes at the first
  // symbol that starts at or after the reset sample.
  task automatic resync(input int reset_sample);
    int first;
    first = symbol_next + (bin_next > 0 ? 1 : 0);
    while (first < symbol_total && spans[first][23:0] < 24'(reset_sample)) begin
      first++;
    end
    $display("core reset before sample %0d: comparison resumes at symbol %0d", reset_sample, first);
    symbol_next = first;
    bin_next = 0;
    last_count = first;
  endtask

  initial begin
    symbol_next = 0;
    bin_next = 0;
    bins_taken = 0;
    errors = 0;
    latency_max = 0;
    quiet = 0;
    holding = 1'b0;
    forever begin
      @(posedge clk);
      quiet++;
      if (!reset_n) begin
        holding = 1'b0;
        continue;
      end
      if (holding && (!bin_valid || {bin_index, bin_q, bin_i} != held)) begin
        $display("BENCH FAIL: bin changed while bin_ready was low");
        errors++;
      end
      holding = bin_valid && !bin_ready;
      held = {bin_index, bin_q, bin_i};
      if (bin_valid && bin_ready) begin
        logic [47:0] want;
        quiet = 0;
        bins_taken++;
        if (symbol_next >= symbol_total) begin
          $display("BENCH FAIL: bin %0d beyond the %0d expected symbols", bin_index, symbol_total);
          errors++;
        end else begin
          want = expected[symbol_next * BINS + bin_next];
          if ({5'd0, bin_index, bin_q, bin_i} != want) begin
            if (errors < 10) begin
              $display("BENCH FAIL: symbol %0d bin %0d: index %0d i %0d q %0d, expected index %0d i %0d q %0d",
                       symbol_next, bin_next, bin_index, $signed(bin_i), $signed(bin_q), want[42:32],
                       $signed(want[15:0]), $signed(want[31:16]));
            end
            errors++;
          end
          bin_next++;
          if (bin_next == BINS) begin
            if (ready_mode == "high" && cycle - last_accepted[symbol_next] > latency_max) begin
              latency_max = cycle - last_accepted[symbol_next];
            end
            $display("symbol %0d: 382 bins at cycle %0d, %0d cycles after its last sample", symbol_next, cycle,
                     cycle - last_accepted[symbol_next]);
            symbol_next++;
            bin_next = 0;
          end
        end
      end
    end
  end

  // end of run
  initial begin
    @(posedge reset_n);
    forever begin
      @(posedge clk);
      if (front_done && symbol_next == symbol_total && bin_next == 0) begin
        repeat (200) @(posedge clk);
        if (bin_valid) begin
          $display("BENCH FAIL: a bin after the last expected one");
          errors++;
        end
        if (symbol_count != 16'(symbol_total) && !has_reset()) begin
          $display("BENCH FAIL: symbol_count %0d, expected %0d", symbol_count, symbol_total);
          errors++;
        end
        if (ready_mode == "stall" && (strobe_waits == 0 || ring_waits == 0)) begin
          $display("BENCH FAIL: the stall did not reach strobe_hold (%0d) and ring_hold (%0d)", strobe_waits,
                   ring_waits);
          errors++;
        end
        $display("%0d bins in %0d symbols, %0d cycles; strobe_hold waits %0d, ring_hold waits %0d", bins_taken,
                 symbol_total, cycle, strobe_waits, ring_waits);
        if (ready_mode == "high" && rate_mode == "full") begin
          $display("FIGURE back_latency_cycles %0d", latency_max);
        end
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
      end
      if (cycle > CYCLE_LIMIT || quiet > QUIET_LIMIT) begin
        $display("BENCH FAIL: watchdog at cycle %0d, symbol %0d bin %0d, sample %0d of %0d", cycle, symbol_next,
                 bin_next, sample_next, sample_count);
        $finish;
      end
    end
  end

  function automatic bit has_reset();
    for (int index = 0; index < sample_count; index++) begin
      if (samples[index][62]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endmodule
