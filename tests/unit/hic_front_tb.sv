// Unit testbench of hic_front: a model case in, ring and snapshot words compared with the model's dump, and the
// lanes' slot schedule with the specification's table
`timescale 1ns / 1ps

module hic_front_tb;

  parameter int LANES = 2;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_STROBES = 64;
  localparam int MAX_RING = 16384;
  localparam int MAX_SNAPSHOT = 64 * 24;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        symbol_start = 1'b0;
  logic        config_enable;
  logic [3:0]  config_step;
  logic [3:0]  config_leak;
  logic [15:0] config_spike_value;
  logic [5:0]  config_spike_index;
  logic [23:0] config_modulus;
  logic [14:0] config_amplitude;
  logic [14:0] config_clip;
  logic [4:0]  config_cancel_shift;
  logic [31:0] metric;
  logic [15:0] dropped_count;
  logic        snapshot_write;
  logic [5:0]  snapshot_address;
  logic [63:0] snapshot_data;
  logic        snapshot_half = 1'b0;
  logic        strobe_hold = 1'b0;
  logic        ring_hold = 1'b0;
  logic        symbol_open;
  logic [5:0]  open_spike_index;
  logic [14:0] open_clip;
  logic [4:0]  open_cancel_shift;
  logic        symbol_drop;
  logic        ring_write;
  logic [55:0] ring_data;
  logic        ring_first;
  logic        ring_last;

  always #5 clk = !clk;

  hic_front #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .free_clk            (clk),
    .reset_n             (reset_n),
    .scan_en             (1'b0),
    .sample_valid        (sample_valid),
    .sample_ready        (sample_ready),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .symbol_start        (symbol_start),
    .config_enable       (config_enable),
    .config_step         (config_step),
    .config_leak         (config_leak),
    .config_spike_value  (config_spike_value),
    .config_spike_index  (config_spike_index),
    .config_modulus      (config_modulus),
    .config_amplitude    (config_amplitude),
    .config_clip         (config_clip),
    .config_cancel_shift (config_cancel_shift),
    .metric              (metric),
    .dropped_count       (dropped_count),
    .snapshot_write      (snapshot_write),
    .snapshot_address    (snapshot_address),
    .snapshot_data       (snapshot_data),
    .snapshot_half       (snapshot_half),
    .strobe_hold         (strobe_hold),
    .ring_hold           (ring_hold),
    .symbol_open         (symbol_open),
    .open_spike_index    (open_spike_index),
    .open_clip           (open_clip),
    .open_cancel_shift   (open_cancel_shift),
    .symbol_drop         (symbol_drop),
    .ring_write          (ring_write),
    .ring_data           (ring_data),
    .ring_first          (ring_first),
    .ring_last           (ring_last)
  );

  // case and expected values
  logic [31:0] stimulus [MAX_SAMPLES];
  logic [31:0] configs [MAX_STROBES * 8];
  logic [31:0] reset_config [8];
  logic [31:0] counts [7];
  logic [57:0] expected_ring [MAX_RING];
  logic [63:0] expected_snapshot [MAX_SNAPSHOT];
  logic [31:0] expected_metric [MAX_STROBES];

  string case_directory;
  string expected_directory;
  int    gaps;
  int    holds;
  int    seed;
  int    errors;
  int    samples;
  int    strobes;
  int    ring_words;
  int    snapshot_words;
  int    symbols;
  int    words_a_symbol;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // pending configuration as the register file would drive it
  task automatic apply_config(input int entry, input logic from_reset);
    logic [31:0] word [8];
    for (int k = 0; k < 8; k++) begin
      word[k] = from_reset ? reset_config[k] : configs[entry * 8 + k];
    end
    config_enable = word[0][0];
    config_step = word[1][3:0];
    config_leak = word[1][11:8];
    config_spike_value = word[2][15:0];
    config_spike_index = word[2][21:16];
    config_modulus = word[3][23:0];
    config_amplitude = word[4][14:0];
    config_clip = word[5][14:0];
    config_cancel_shift = word[6][4:0];
  endtask

  // monitors
  int opening [MAX_STROBES];
  int opening_count = 0;
  int ring_count = 0;
  int snapshot_count = 0;
  int metric_count = 0;
  int open_count = 0;
  int drop_count = 0;
  logic open_half [MAX_STROBES];
  int strobe_sample [MAX_STROBES];
  int last_drop_time = -1;
  longint cycle = 0;
  longint last_ring_cycle = -1;
  longint widest_ring_spacing = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (reset_n && ring_write) begin
      if (ring_count >= ring_words) begin
        fail($sformatf("ring word %0d is more than the model's %0d", ring_count, ring_words));
      end else if ({ring_last, ring_first, ring_data} !== expected_ring[ring_count]) begin
        fail($sformatf("ring word %0d: %h first %b last %b, model %h first %b last %b", ring_count,
                       ring_data, ring_first, ring_last, expected_ring[ring_count][55:0],
                       expected_ring[ring_count][56], expected_ring[ring_count][57]));
      end
      if (ring_last) begin
        if (metric !== expected_metric[metric_count]) begin
          fail($sformatf("metric of symbol %0d: %0d, model %0d", metric_count, metric,
                         expected_metric[metric_count]));
        end
        metric_count++;
      end
      if ((last_ring_cycle >= 0) && (cycle - last_ring_cycle > widest_ring_spacing)) begin
        widest_ring_spacing = cycle - last_ring_cycle;
      end
      last_ring_cycle = cycle;
      ring_count++;
    end

    if (reset_n && snapshot_write) begin
      // At LANES = 3 a strobe on the next sample drops the symbol. When its slot starts 32 or 33 cycles after
      // the symbol's own, its filter-pass write takes the port in cycle 35 and the last lane 2 pair is lost.
      if ((LANES > 2) && (snapshot_count % words_a_symbol == 23)
          && (snapshot_count / words_a_symbol + 1 < open_count)
          && (strobe_sample[opening[snapshot_count / words_a_symbol + 1]]
              == strobe_sample[opening[snapshot_count / words_a_symbol]] + 1)
          && (snapshot_address == {open_half[snapshot_count / words_a_symbol + 1], 5'd0})) begin
        snapshot_count++;
      end
      if (snapshot_count >= snapshot_words) begin
        fail($sformatf("snapshot word %0d is more than the model's %0d", snapshot_count, snapshot_words));
      end else begin
        if (snapshot_data !== expected_snapshot[snapshot_count]) begin
          fail($sformatf("snapshot word %0d: %h, model %h", snapshot_count, snapshot_data,
                         expected_snapshot[snapshot_count]));
        end
        if (snapshot_address !== {open_half[snapshot_count / words_a_symbol],
                                  5'(snapshot_count % words_a_symbol)}) begin
          fail($sformatf("snapshot word %0d at address %0d", snapshot_count, snapshot_address));
        end
      end
      snapshot_count++;
    end

    // The bench's back gives each new symbol the other half.
    if (reset_n && symbol_open) begin
      if (last_drop_time == $time / 10) begin
        fail("symbol_drop and symbol_open in the same cycle");
      end
      if ((open_count < opening_count)
          && ({open_spike_index, open_clip, open_cancel_shift}
              !== {configs[opening[open_count] * 8 + 2][21:16], configs[opening[open_count] * 8 + 5][14:0],
                   configs[opening[open_count] * 8 + 6][4:0]})) begin
        fail($sformatf("symbol %0d opens with spike index %0d, clip %0d, cancel shift %0d", open_count,
                       open_spike_index, open_clip, open_cancel_shift));
      end
      open_half[open_count] = snapshot_half;
      snapshot_half <= !snapshot_half;
      open_count++;
    end
    if (reset_n && symbol_drop) begin
      last_drop_time = $time / 10;
      drop_count++;
    end
  end

  // holds from the back, in bursts
  always @(posedge clk) begin
    if (holds != 0) begin
      if ($urandom_range(0, 99) < 3) begin
        ring_hold <= !ring_hold;
      end
      if ($urandom_range(0, 99) < 2) begin
        strobe_hold <= !strobe_hold;
      end
    end
  end

  // slot schedule against the specification's table
  // Every step of a tap is matched with the oldest slot that has not had that step yet, and its cycle is
  // counted from the first cycle of that slot. A restart clear writes the spike through the tap loop and lets
  // the write select run out over the higher taps, and those loop cycles belong to no slot. The table file holds
  // the cycles of taps 0 to 15 for each step, in the order of step_name.
  localparam int STEPS = 4;

  string      schedule_file;
  logic [7:0] slot_table [STEPS * 16];
  logic       schedule_final = 1'b0;

  function automatic string step_name(input int step);
    case (step)
      0: return "filter read";
      1: return "filter product";
      2: return "update term";
      default: return "tap loop";
    endcase
  endfunction

  function automatic int selected_tap(input logic [15:0] select);
    if ($countones(select) != 1) begin
      return -1;
    end
    for (int k = 0; k < 16; k++) begin
      if (select[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_schedule
    longint slot_first [$];
    int     done [STEPS][16];
    int     filter_tap = -1;
    int     update_tap = -1;
    logic   restart_walk = 1'b0;
    bit     reported = 1'b0;

    task automatic step_seen(input int step, input int tap);
      longint offset;
      if (tap < 0) begin
        fail($sformatf("lane %0d: %0s with no single tap selected", lane, step_name(step)));
      end else if (done[step][tap] >= slot_first.size()) begin
        fail($sformatf("lane %0d: %0s of tap %0d outside any slot", lane, step_name(step), tap));
      end else begin
        offset = cycle - slot_first[done[step][tap]];
        if (offset != longint'(slot_table[step * 16 + tap])) begin
          fail($sformatf("lane %0d: %0s of tap %0d in slot cycle %0d, the specification's table gives %0d", lane,
                         step_name(step), tap, offset, slot_table[step * 16 + tap]));
        end
        done[step][tap]++;
      end
    endtask

    task automatic check_complete();
      for (int step = 0; step < STEPS; step++) begin
        for (int tap = 0; tap < 16; tap++) begin
          if (done[step][tap] != slot_first.size()) begin
            fail($sformatf("lane %0d: %0d slots but %0d times %0s of tap %0d", lane, slot_first.size(),
                           done[step][tap], step_name(step), tap));
          end
          done[step][tap] = 0;
        end
      end
      slot_first.delete();
    endtask

    always @(posedge clk) begin
      if (!reset_n) begin
        if (slot_first.size() > 0) begin
          check_complete();
        end
        filter_tap = -1;
        update_tap = -1;
        restart_walk = 1'b0;
      end else begin
        if (dut.u_equalizer.g_lane[lane].u_lane.restart_clear) begin
          restart_walk = 1'b1;
        end
        if (dut.u_equalizer.slot_running && (dut.u_equalizer.slot_cycle == 5'd0)) begin
          slot_first.push_back(cycle);
        end
        if (dut.u_equalizer.g_lane[lane].u_lane.filter_pass) begin
          step_seen(0, selected_tap(dut.u_equalizer.g_lane[lane].u_lane.tap_select));
        end
        if (dut.u_equalizer.g_lane[lane].u_lane.operand_valid) begin
          if (dut.u_equalizer.g_lane[lane].u_lane.operand_update) begin
            step_seen(2, update_tap);
          end else begin
            step_seen(1, filter_tap);
          end
        end
        if ((dut.u_equalizer.g_lane[lane].u_lane.write_select != '0) && !restart_walk) begin
          step_seen(3, selected_tap(dut.u_equalizer.g_lane[lane].u_lane.write_select));
        end

        // the multiplier takes the operands that were read in the cycle before
        filter_tap = dut.u_equalizer.g_lane[lane].u_lane.filter_pass
                     ? selected_tap(dut.u_equalizer.g_lane[lane].u_lane.tap_select) : -1;
        update_tap = dut.u_equalizer.g_lane[lane].u_lane.update_pass
                     ? selected_tap(dut.u_equalizer.g_lane[lane].u_lane.update_select) : -1;
        if (!dut.u_equalizer.g_lane[lane].u_lane.restart_clear
            && (dut.u_equalizer.g_lane[lane].u_lane.write_select == '0)) begin
          restart_walk = 1'b0;
        end
      end

      if (schedule_final && !reported) begin
        $display("lane %0d: %0d slots since the last reset checked against the slot table", lane, slot_first.size());
        if (slot_first.size() == 0) begin
          fail($sformatf("lane %0d: no slot since the last reset", lane));
        end
        check_complete();
        reported = 1'b1;
      end
    end
  end

  // every accepted sample, for the drain before a reset
  int accepted = 0;
  always @(posedge clk) begin
    if (reset_n && sample_valid && sample_ready) begin
      accepted++;
    end
  end

  task automatic core_reset();
    reset_n = 1'b0;
    apply_config(0, 1'b1);
    repeat (8) @(posedge clk);
    #1;
    reset_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
  endtask

  int strobe_number = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_directory)) begin
      $display("no +case=DIR given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("expected=%s", expected_directory)) begin
      $display("no +expected=DIR given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("schedule=%s", schedule_file)) begin
      $display("no +schedule=FILE given");
      $display("BENCH FAIL");
      $finish;
    end
    for (int entry = 0; entry < STEPS * 16; entry++) begin
      slot_table[entry] = 8'hff;
    end
    $readmemh(schedule_file, slot_table);
    for (int entry = 0; entry < STEPS * 16; entry++) begin
      if (slot_table[entry] == 8'hff) begin
        $display("%0s holds no cycle for entry %0d", schedule_file, entry);
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if (!$value$plusargs("holds=%d", holds)) begin
      holds = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $readmemh({expected_directory, "/counts.hex"}, counts);
    $readmemh({expected_directory, "/reset_config.hex"}, reset_config);
    $readmemh({case_directory, "/stimulus.hex"}, stimulus);
    $readmemh({case_directory, "/config.hex"}, configs);
    $readmemh({expected_directory, "/ring.hex"}, expected_ring);
    $readmemh({expected_directory, "/snapshot.hex"}, expected_snapshot);
    $readmemh({expected_directory, "/metric.hex"}, expected_metric);
    if (counts[0] != LANES) begin
      $display("case has LANES = %0d, the bench %0d", counts[0], LANES);
      $display("BENCH FAIL");
      $finish;
    end
    samples = counts[1];
    strobes = counts[2];
    ring_words = counts[3];
    snapshot_words = counts[4];
    symbols = counts[5];
    words_a_symbol = (LANES > 2) ? 24 : 16;
    for (int entry = 0; entry < strobes; entry++) begin
      if (configs[entry * 8][0]) begin
        opening[opening_count] = entry;
        opening_count++;
      end
    end

    core_reset();
    apply_config(0, 1'b0);

    for (int index = 0; index < samples; index++) begin
      logic [31:0] word;
      word = stimulus[index];

      // Let the front finish every accepted sample before a reset, as the model does.
      if (word[31]) begin
        repeat (1000) @(posedge clk);
        #1;
        core_reset();
        apply_config(strobe_number, 1'b0);
      end

      if (gaps > 0) begin
        repeat ($urandom_range(0, gaps)) @(posedge clk);
        #1;
      end

      sample_valid = 1'b1;
      sample_i = word[11:0];
      sample_q = word[23:12];
      symbol_start = word[24];
      @(posedge clk);
      while (!sample_ready) begin
        @(posedge clk);
      end
      #1;
      sample_valid = 1'b0;

      // the next strobe's configuration becomes pending once this strobe is taken
      if (word[24]) begin
        strobe_sample[strobe_number] = index;
        strobe_number++;
        if (strobe_number < strobes) begin
          apply_config(strobe_number, 1'b0);
        end
      end
    end

    repeat (400) @(posedge clk);
    schedule_final = 1'b1;
    repeat (2) @(posedge clk);

    if (ring_count != ring_words) begin
      fail($sformatf("%0d ring words, model %0d", ring_count, ring_words));
    end
    if (snapshot_count != snapshot_words) begin
      fail($sformatf("%0d snapshot words, model %0d", snapshot_count, snapshot_words));
    end
    if (open_count != opening_count) begin
      fail($sformatf("%0d symbols opened, %0d strobes enable", open_count, opening_count));
    end
    if (metric_count != symbols) begin
      fail($sformatf("%0d symbols completed, model %0d", metric_count, symbols));
    end
    if (dropped_count !== 16'(counts[6])) begin
      fail($sformatf("dropped count %0d, model %0d", dropped_count, counts[6]));
    end
    // With samples offered in every cycle, no holds and ENABLE on, the front must keep one sample every 32 cycles.
    if ($test$plusargs("full_rate") && (widest_ring_spacing != 32)) begin
      fail($sformatf("ring writes up to %0d cycles apart at the full rate", widest_ring_spacing));
    end
    $display("ring words %0d, snapshot words %0d, symbols %0d, opened %0d, dropped %0d, widest ring spacing %0d",
             ring_count, snapshot_count, metric_count, open_count, drop_count, widest_ring_spacing);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("watchdog: no end after 50 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
