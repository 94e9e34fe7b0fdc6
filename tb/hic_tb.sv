`timescale 1ns/1ps

// Self-checking top-level testbench of the host interference canceller
module hic_tb;

  localparam int BINS = 382;
  localparam int SYMBOL_SAMPLES = 2160;
  localparam real RESET_NS = 80.0;
  localparam longint SYMBOL_CYCLES_LIMIT = 69120;
  localparam longint LATENCY_CYCLES_LIMIT = 30000;
  localparam int APB_WAIT_LIMIT = 200;
  localparam int IDLE_CYCLES = 10000;
  localparam int STOP_POSITION = 1000;
  localparam longint DRAIN_CYCLES = 30000;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_ADAPT = 8'h04;
  localparam logic [7:0] ADDR_SPIKE = 8'h08;
  localparam logic [7:0] ADDR_MODULUS = 8'h0c;
  localparam logic [7:0] ADDR_CANCEL = 8'h18;
  localparam logic [7:0] ADDR_METRIC = 8'h20;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h24;
  localparam logic [7:0] ADDR_DROPPED = 8'h28;
  localparam logic [7:0] ADDR_ID = 8'h2c;
  localparam logic [7:0] ADDR_REVISION = 8'h30;
  localparam logic [23:0] ID_TAG = 24'h484943;

  localparam int PACE_FULL = 0;
  localparam int PACE_RATE = 1;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BACKPRESSURE = 2;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic sample_valid = 1'b0;
  wire sample_ready;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic symbol_start = 1'b0;
  wire bin_valid;
  logic bin_ready = 1'b0;
  wire [15:0] bin_i;
  wire [15:0] bin_q;
  wire [10:0] bin_index;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [7:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  hic dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .symbol_start(symbol_start),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .bin_index(bin_index),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  real clk_period = 10.0;
  longint pclk_offset_ps = 1;
  longint pclk_half_ps = 10000;
  bit clocks_running = 1'b0;
  bit checks_armed = 1'b0;
  bit input_noise = 1'b1;
  bit finished = 1'b0;
  real watchdog_ns = 1.0e6;

  // REVISION of the layout under test, from +revision_major, +revision_minor and +revision_metal
  int revision_major = -1;
  int revision_minor = -1;
  int revision_metal = -1;
  string revision_missing = "";

  // failure and pass
  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %0s: %0s", test_name, message);
      $error("%0s", message);
    end
    $finish;
  endfunction

  task automatic finish_pass();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // random numbers, one stream per purpose so that one process does not shift another
  int unsigned random_state [5];

  function automatic void seed_random(int unsigned value);
    for (int stream = 0; stream < 5; stream++) begin
      random_state[stream] = (value + 32'd1) * 32'h9e3779b9 ^ (32'h85ebca6b * (stream + 1));
      if (random_state[stream] == 0) random_state[stream] = 32'h1234567;
    end
  endfunction

  function automatic int unsigned random_word(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random_word(stream) % span);
  endfunction

  function automatic int unsigned text_hash(string text);
    int unsigned hash;
    hash = 32'h811c9dc5;
    for (int position = 0; position < text.len(); position++) hash = (hash ^ 32'(text[position])) * 32'h01000193;
    return hash;
  endfunction

  // time
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint now_cycles();
    real now;
    now = $realtime;
    return longint'($floor(now / clk_period));
  endfunction

  // Resets are placed on odd picoseconds and off every pclk edge. The clk edges are all on even
  // picoseconds and the pclk edges on odd ones, so an asynchronous edge never meets a clock edge.
  function automatic bit on_pclk_edge(longint time_ps);
    return time_ps > pclk_offset_ps && (time_ps - pclk_offset_ps) % pclk_half_ps == 0;
  endfunction

  function automatic longint async_time_ps(longint target_ps, longint hold_ps);
    longint result;
    result = target_ps | 64'd1;
    while (on_pclk_edge(result) || on_pclk_edge(result + hold_ps)) result += 2;
    return result;
  endfunction

  task automatic delay_until_ps(longint target_ps);
    longint wait_ps;
    wait_ps = target_ps - now_ps();
    if (wait_ps > 0) #(wait_ps / 1000.0);
  endtask

  // clocks
  initial begin : clock_core
    wait (clocks_running);
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : clock_apb
    wait (clocks_running);
    #(pclk_offset_ps / 1000.0);
    forever begin
      #(pclk_half_ps / 1000.0);
      pclk = 1'b1;
      #(pclk_half_ps / 1000.0);
      pclk = 1'b0;
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) fail($sformatf("watchdog expired at %0.0f ns", $realtime));
    end
  end

  function automatic void set_watchdog_cycles(longint cycles);
    watchdog_ns = $realtime + real'(cycles) * clk_period;
  endfunction

  // test cases
  logic [63:0] hex_words [$];
  int unsigned stimulus [$];
  int unsigned config_words [$];
  logic [42:0] expected [$];
  int symbol_strobe [$];
  int symbol_last [$];
  int unsigned symbol_metric [$];
  int strobe_at [$];
  int reset_at [$];
  int case_lanes = 0;
  int case_samples = 0;
  int case_symbols = 0;

  function automatic bit blank_or_comment(string line);
    byte character;
    for (int position = 0; position < line.len(); position++) begin
      character = line[position];
      if (character == " " || character == "\t" || character == "\n" || character == "\r") continue;
      return character == "/" && position + 1 < line.len() && line[position + 1] == "/";
    end
    return 1'b1;
  endfunction

  task automatic read_hex(input string path);
    int file;
    int count;
    string line;
    logic [63:0] value;
    hex_words.delete();
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot open ", path});
    while ($fgets(line, file) != 0) begin
      if (blank_or_comment(line)) continue;
      value = '0;
      count = $sscanf(line, "%h", value);
      if (count != 1) fail($sformatf("%0s: cannot read line '%0s'", path, line));
      hex_words.push_back(value);
    end
    $fclose(file);
  endtask

  task automatic read_case_text(input string path);
    int file;
    int value;
    string line;
    string key;
    case_lanes = 0;
    case_samples = -1;
    case_symbols = -1;
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot open ", path});
    while ($fgets(line, file) != 0) begin
      key = "";
      value = 0;
      if ($sscanf(line, "%s %d", key, value) != 2) continue;
      if (key == "lanes") case_lanes = value;
      else if (key == "samples") case_samples = value;
      else if (key == "symbols") case_symbols = value;
    end
    $fclose(file);
    if (case_lanes < 1 || case_lanes > 3 || case_samples < 0 || case_symbols < 0)
      fail({path, ": lanes, samples or symbols missing"});
  endtask

  function automatic logic [31:0] field_mask(int slot);
    case (slot)
      0: return 32'h0000_0001;
      1: return 32'h0000_0f0f;
      2: return 32'h003f_ffff;
      3: return 32'h00ff_ffff;
      4: return 32'h0000_7fff;
      5: return 32'h0000_7fff;
      6: return 32'h0000_001f;
      default: return 32'h0;
    endcase
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    read_case_text({folder, "case.txt"});

    read_hex({folder, "stimulus.hex"});
    stimulus.delete();
    strobe_at.delete();
    reset_at.delete();
    foreach (hex_words[index]) begin
      if (hex_words[index][63:32] != 0 || hex_words[index][30:25] != 0)
        fail($sformatf("%0s: stimulus word %0d has bits outside the format", name, index));
      stimulus.push_back(hex_words[index][31:0]);
      if (hex_words[index][24]) strobe_at.push_back(index);
      if (hex_words[index][31]) reset_at.push_back(index);
    end

    read_hex({folder, "config.hex"});
    config_words.delete();
    foreach (hex_words[index]) config_words.push_back(hex_words[index][31:0]);

    read_hex({folder, "expected.hex"});
    expected.delete();
    foreach (hex_words[index]) begin
      if (hex_words[index][63:43] != 0) fail($sformatf("%0s: expected word %0d is wider than a bin", name, index));
      expected.push_back(hex_words[index][42:0]);
    end

    read_hex({folder, "symbols.hex"});
    symbol_strobe.delete();
    symbol_last.delete();
    foreach (hex_words[index]) begin
      symbol_strobe.push_back(int'(hex_words[index][23:0]));
      symbol_last.push_back(int'(hex_words[index][55:32]));
    end

    read_hex({folder, "metrics.hex"});
    symbol_metric.delete();
    foreach (hex_words[index]) begin
      if (hex_words[index][63:32] != 0) fail($sformatf("%0s: metric word %0d is wider than 32 bits", name, index));
      symbol_metric.push_back(hex_words[index][31:0]);
    end

    // the case must agree with itself
    if (stimulus.size() != case_samples) fail($sformatf("%0s: %0d samples, case.txt says %0d", name, stimulus.size(), case_samples));
    if (symbol_strobe.size() != case_symbols) fail($sformatf("%0s: %0d symbols, case.txt says %0d", name, symbol_strobe.size(), case_symbols));
    if (symbol_metric.size() != case_symbols) fail($sformatf("%0s: %0d metric words for %0d symbols", name, symbol_metric.size(), case_symbols));
    if (expected.size() != BINS * case_symbols) fail($sformatf("%0s: %0d bins for %0d symbols", name, expected.size(), case_symbols));
    if (config_words.size() != 8 * strobe_at.size()) fail($sformatf("%0s: %0d configuration words for %0d strobes", name, config_words.size(), strobe_at.size()));
    for (int entry = 0; entry < strobe_at.size(); entry++) begin
      if (config_words[8 * entry + 7] != 0) fail($sformatf("%0s: configuration entry %0d has a nonzero last word", name, entry));
      for (int slot = 0; slot < 7; slot++)
        if ((config_words[8 * entry + slot] & ~field_mask(slot)) != 0)
          fail($sformatf("%0s: configuration entry %0d sets reserved bits at 0x%02h", name, entry, 4 * slot));
    end
    foreach (symbol_strobe[symbol]) begin
      if (symbol_strobe[symbol] >= stimulus.size() || !stimulus[symbol_strobe[symbol]][24])
        fail($sformatf("%0s: symbol %0d does not start on a strobe", name, symbol));
      if (symbol_last[symbol] != symbol_strobe[symbol] + SYMBOL_SAMPLES - 1 || symbol_last[symbol] >= stimulus.size())
        fail($sformatf("%0s: symbol %0d does not end at position 2159", name, symbol));
      if (symbol > 0 && symbol_strobe[symbol] <= symbol_strobe[symbol - 1])
        fail($sformatf("%0s: symbols out of order at %0d", name, symbol));
    end
  endtask

  // reset values; the cases are made for the design's LANES, and the workload runs at reset values
  int unsigned reset_value [7];
  int unsigned pending [7];
  int lanes = 0;

  task automatic load_reset_values();
    load_case("workload");
    lanes = case_lanes;
    reset_value[0] = 32'd1;
    reset_value[1] = 32'h906;
    reset_value[2] = 32'(8 * lanes) << 16 | 32'd30720;
    reset_value[3] = 32'h38_4000;
    reset_value[4] = 32'h48df;
    reset_value[5] = 32'h4000;
    reset_value[6] = 32'd13;
    if (strobe_at.size() == 0) fail("workload: no strobe");
    for (int slot = 0; slot < 7; slot++)
      if (config_words[slot] != reset_value[slot]) fail("workload: first configuration is not the reset configuration");
  endtask

  function automatic void pending_reset();
    for (int slot = 0; slot < 7; slot++) pending[slot] = reset_value[slot];
  endfunction

  // APB master; every transfer starts at the current time and ends at a falling pclk edge
  bit apb_busy = 1'b0;
  int apb_last_cycles = 0;
  real core_reset_fall;
  real core_reset_rise;
  real apb_reset_fall;
  real apb_reset_rise;

  task automatic apb_idle_inputs();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (input_noise) begin
      apb_write = random_word(2) % 2 == 1;
      apb_addr = 8'(random_word(2));
      apb_wdata = random_word(2);
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit completed);
    bit ready_seen;
    bit error_seen;
    logic [31:0] data_seen;
    int waits;
    real start;
    wait (!apb_busy);
    apb_busy = 1'b1;
    start = $realtime;
    completed = 1'b0;
    error = 1'b0;
    rdata = '0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    apb_last_cycles = 1;
    if (checks_armed && presetn && apb_ready === 1'b1) fail("apb_ready is high in a setup phase");

    // setup phase
    @(posedge pclk);
    if (presetn) begin
      @(negedge pclk);
      apb_enable = 1'b1;

      // access phase
      waits = 0;
      forever begin
        ready_seen = apb_ready;
        error_seen = apb_slverr;
        data_seen = apb_rdata;
        @(posedge pclk);
        apb_last_cycles++;
        if (!presetn) break;
        if (ready_seen) begin
          completed = 1'b1;
          error = error_seen;
          rdata = data_seen;
          if ((write || error) && data_seen !== '0) fail($sformatf("apb_rdata is 0x%08h at the end of a write or error", data_seen));
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) fail($sformatf("APB transfer to 0x%02h got no apb_ready in %0d cycles", address, APB_WAIT_LIMIT));
        @(negedge pclk);
      end
    end
    @(negedge pclk);
    apb_idle_inputs();
    apb_busy = 1'b0;
    if (completed && presetn && apb_ready === 1'b1) fail("apb_ready stays high after the end of a transfer");

    // With no reset near it, a transfer ends within 16 pclk cycles of its setup phase.
    if (completed && rst_n && presetn && core_reset_fall < start - 1000.0 && core_reset_rise < start - 1000.0 &&
        apb_reset_fall < start - 1000.0 && apb_reset_rise < start - 1000.0 && apb_last_cycles > 16)
      fail($sformatf("APB transfer to 0x%02h took %0d pclk cycles", address, apb_last_cycles));
  endtask

  task automatic apb_read_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_transfer(1'b0, address, '0, data, error, completed);
    if (!completed || error) fail($sformatf("%0s: read of 0x%02h ended with an error", what, address));
    if (data !== value) fail($sformatf("%0s: read 0x%08h from 0x%02h, expected 0x%08h", what, data, address, value));
  endtask

  task automatic apb_write_expect(input logic [7:0] address, input logic [31:0] value, input bit error_wanted, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    apb_transfer(1'b1, address, value, data, error, completed);
    if (!completed) fail($sformatf("%0s: write to 0x%02h was abandoned", what, address));
    if (error != error_wanted)
      fail($sformatf("%0s: write of 0x%08h to 0x%02h %0s apb_slverr", what, value, address, error ? "ended with" : "ended without"));
  endtask

  // A write straight after a core reset can meet the reset synchronizer and end in an error,
  // which loses its value, so it is repeated until it is taken.
  task automatic apb_write_retry(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit completed;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_transfer(1'b1, address, value, data, error, completed);
      if (completed && !error) return;
      repeat (2) @(negedge pclk);
    end
    fail($sformatf("write of 0x%08h to 0x%02h kept failing after a reset", value, address));
  endtask

  task automatic apb_read_retry(input logic [7:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_transfer(1'b0, address, '0, data, error, completed);
      if (completed && !error) return;
      repeat (2) @(negedge pclk);
    end
    fail($sformatf("read of 0x%02h kept failing after a reset", address));
  endtask

  // register model
  int symbols_expected_count = 0;
  int dropped_expected_count = 0;
  logic [31:0] metric_expected = '0;

  function automatic bit register_error(bit write, logic [7:0] address, logic [31:0] wdata);
    if (address[1:0] != 2'b00) return 1'b1;
    if (address <= ADDR_CANCEL) begin
      if (write && address == ADDR_SPIKE) return wdata[15:0] == 16'h0 || int'(wdata[21:16]) >= 16 * lanes;
      return 1'b0;
    end
    if (address >= ADDR_METRIC && address <= ADDR_REVISION) return write;
    return 1'b1;
  endfunction

  // A missing field is not given a value. The first REVISION check fails on it instead.
  task automatic read_revision_field(input string field, input string plusarg, output int value);
    value = -1;
    if (!$value$plusargs({plusarg, "=%d"}, value))
      revision_missing = {revision_missing, revision_missing == "" ? "" : " and ", field, " (+", plusarg, ")"};
    else if (value < 0 || value > 255)
      fail($sformatf("%0s %0d is not an 8-bit value", plusarg, value));
  endtask

  function automatic logic [31:0] revision_expected();
    return {8'h00, 8'(revision_major), 8'(revision_minor), 8'(revision_metal)};
  endfunction

  function automatic logic [31:0] register_value(logic [7:0] address);
    if (address <= ADDR_CANCEL) return pending[address[4:2]];
    case (address)
      ADDR_METRIC: return 32'h0;
      ADDR_SYMBOLS: return 32'(symbols_expected_count % 65536);
      ADDR_DROPPED: return 32'(dropped_expected_count % 65536);
      ADDR_REVISION: return revision_expected();
      default: return {ID_TAG, 8'(lanes)};
    endcase
  endfunction

  // REVISION field by field, so that a failure names the field
  task automatic check_revision(input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    logic [31:0] wanted;
    if (revision_missing != "") fail($sformatf("%0s: expected REVISION %0s not given", what, revision_missing));
    wanted = revision_expected();
    apb_transfer(1'b0, ADDR_REVISION, '0, data, error, completed);
    if (!completed || error) fail($sformatf("%0s: read of REVISION ended with an error", what));
    if (data[31:24] !== 8'h00) fail($sformatf("%0s: REVISION bits 31:24 read 0x%02h, not zero", what, data[31:24]));
    if (data[23:16] !== wanted[23:16]) fail($sformatf("%0s: REVISION MAJOR reads %0d, expected %0d", what, data[23:16], wanted[23:16]));
    if (data[15:8] !== wanted[15:8]) fail($sformatf("%0s: REVISION MINOR reads %0d, expected %0d", what, data[15:8], wanted[15:8]));
    if (data[7:0] !== wanted[7:0]) fail($sformatf("%0s: REVISION METAL reads %0d, expected %0d", what, data[7:0], wanted[7:0]));
  endtask

  task automatic check_registers(input string what);
    for (int slot = 0; slot < 7; slot++) apb_read_expect(8'(4 * slot), pending[slot], what);
    apb_read_expect(ADDR_ID, {ID_TAG, 8'(lanes)}, what);
    check_revision(what);
  endtask

  // configuration writes
  bit config_job_busy = 1'b0;
  int config_job_entry = 0;

  task automatic write_config_entry(input int entry, input bit retry);
    int slot;
    int unsigned value;
    for (int step = 0; step < 7; step++) begin
      slot = (entry + step) % 7;
      value = config_words[8 * entry + slot];
      if (value == pending[slot]) continue;
      if (retry) apb_write_retry(8'(4 * slot), value);
      else apb_write_expect(8'(4 * slot), value, 1'b0, $sformatf("configuration entry %0d", entry));
      pending[slot] = value;
    end
  endtask

  function automatic int config_changes(int entry);
    int count;
    count = 0;
    for (int slot = 0; slot < 7; slot++) if (config_words[8 * entry + slot] != pending[slot]) count++;
    return count;
  endfunction

  initial begin : config_jobs
    forever begin
      wait (config_job_busy);
      write_config_entry(config_job_entry, 1'b0);
      config_job_busy = 1'b0;
    end
  end

  // bins
  int expected_next = 0;
  int expected_end = 0;
  bit bin_checking = 1'b0;
  int bins_taken = 0;
  int bins_compared = 0;
  longint symbol_done_cycle [$];
  int symbols_since_reset = 0;

  function automatic void take_bin(logic [42:0] word);
    int symbol;
    logic [42:0] wanted;
    bins_taken++;
    if (!bin_checking) return;
    if (expected_next >= expected_end)
      fail($sformatf("unexpected bin %0d (i %0d, q %0d) after the last expected symbol",
                     word[42:32], $signed(word[15:0]), $signed(word[31:16])));
    symbol = expected_next / BINS;
    wanted = expected[expected_next];
    if (word !== wanted)
      fail($sformatf("symbol %0d (strobe at sample %0d) bin %0d: index %0d i %0d q %0d, expected index %0d i %0d q %0d",
                     symbol, symbol_strobe[symbol], expected_next % BINS,
                     word[42:32], $signed(word[15:0]), $signed(word[31:16]),
                     wanted[42:32], $signed(wanted[15:0]), $signed(wanted[31:16])));
    expected_next++;
    bins_compared++;
    if (expected_next % BINS == 0) begin
      symbol_done_cycle[symbol] = now_cycles();
      symbols_since_reset++;
    end
  endfunction

  // After a core reset at stimulus sample index, the rest of a symbol that was leaving and every
  // older symbol that had not begun to leave are dropped.
  function automatic void skip_expected_to(int index);
    int symbol;
    symbol = 0;
    while (symbol < symbol_strobe.size() && symbol_strobe[symbol] < index) symbol++;
    if (expected_next > symbol * BINS) fail($sformatf("bins of symbol %0d left before the reset that precedes it", symbol));
    expected_next = symbol * BINS;
    symbols_since_reset = 0;
  endfunction

  // bin_ready patterns
  int ready_mode = READY_HIGH;
  int stall_left = 0;
  int phase_left = 0;
  int phase_kind = 0;
  int long_stall_at [$];
  int long_stall_length [$];

  function automatic bit next_bin_ready();
    if (ready_mode == READY_HIGH) return 1'b1;
    if (ready_mode == READY_RANDOM) return random_word(1) % 2 == 1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (long_stall_at.size() > 0 && bins_taken >= long_stall_at[0]) begin
      stall_left = long_stall_length[0] - 1;
      void'(long_stall_at.pop_front());
      void'(long_stall_length.pop_front());
      return 1'b0;
    end
    if (phase_left == 0) begin
      phase_kind = random_range(1, 0, 3);
      phase_left = random_range(1, 20, 400);
    end
    phase_left--;
    case (phase_kind)
      0: return random_word(1) % 16 != 0;
      1: return random_word(1) % 2 == 1;
      2: return random_word(1) % 8 == 0;
      default: begin
        stall_left = random_range(1, 1, 300);
        phase_left = 0;
        return 1'b0;
      end
    endcase
  endfunction

  // East port: drives bin_ready on falling edges, takes bins on rising edges and checks that a
  // stalled bin holds still.
  bit bin_held = 1'b0;
  logic [42:0] bin_held_word = '0;

  initial begin : east_port
    bit valid_seen;
    bit ready_driven;
    logic [42:0] word_seen;
    wait (clocks_running);
    forever begin
      @(negedge clk);
      if (rst_n && bin_held && (bin_valid !== 1'b1 || {bin_index, bin_q, bin_i} !== bin_held_word))
        fail($sformatf("bin %0d changed or was withdrawn while bin_ready was low", bin_held_word[42:32]));
      ready_driven = next_bin_ready();
      bin_ready = ready_driven;
      valid_seen = bin_valid;
      word_seen = {bin_index, bin_q, bin_i};
      if (checks_armed && rst_n && valid_seen === 1'b1 && $isunknown(word_seen)) fail("unknown value on the bin outputs");
      @(posedge clk);
      bin_held = 1'b0;
      if (rst_n && valid_seen) begin
        if (ready_driven) take_bin(word_seen);
        else begin
          bin_held = 1'b1;
          bin_held_word = word_seen;
        end
      end
    end
  end

  // port rules
  always @(negedge rst_n) core_reset_fall = $realtime;
  always @(posedge rst_n) core_reset_rise = $realtime;
  always @(negedge presetn) apb_reset_fall = $realtime;
  always @(posedge presetn) apb_reset_rise = $realtime;

  always @(posedge clk) begin
    if (!rst_n && $realtime - core_reset_fall > 0.5 && (sample_ready !== 1'b0 || bin_valid !== 1'b0))
      fail("sample_ready or bin_valid is high while rst_n is low");
    if (checks_armed && rst_n && $isunknown({sample_ready, bin_valid})) fail("unknown value on sample_ready or bin_valid");
  end

  always @(posedge pclk) begin
    if (!presetn && $realtime - apb_reset_fall > 0.5 && (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0))
      fail("apb_ready, apb_slverr or apb_rdata is high while presetn is low");
    if (checks_armed && presetn && $isunknown({apb_ready, apb_slverr})) fail("unknown value on apb_ready or apb_slverr");
    if (checks_armed && presetn && apb_ready === 1'b1 && $isunknown(apb_rdata)) fail("unknown value on apb_rdata");
  end

  // apb_ready is high only in the last cycle of a transfer
  always @(negedge pclk) begin
    if (checks_armed && presetn && !apb_busy && apb_ready === 1'b1) fail("apb_ready is high with no transfer");
  end

  // West port
  longint accept_cycle [$];
  int samples_accepted = 0;
  longint symbol_cycles_max = 0;
  longint case_latency_max = 0;
  longint sample_wait_max = 0;
  int launch_at [int];

  task automatic sample_idle_inputs();
    sample_valid = 1'b0;
    if (input_noise) begin
      sample_i = 12'(random_word(3));
      sample_q = 12'(random_word(3));
      symbol_start = random_word(3) % 2 == 1;
    end
  endtask

  // Offered on a falling edge; returns on the falling edge after the rising edge that took it.
  task automatic offer_sample(input int unsigned word, output longint cycle);
    bit ready_seen;
    longint waits;
    sample_i = word[11:0];
    sample_q = word[23:12];
    symbol_start = word[24];
    sample_valid = 1'b1;
    waits = 0;
    forever begin
      ready_seen = sample_ready;
      @(posedge clk);
      if (ready_seen && rst_n) break;
      waits++;
      @(negedge clk);
    end
    if (waits > sample_wait_max) sample_wait_max = waits;
    cycle = now_cycles();
    @(negedge clk);
  endtask

  function automatic int first_entry_from(int index);
    for (int entry = 0; entry < strobe_at.size(); entry++) if (strobe_at[entry] >= index) return entry;
    return strobe_at.size();
  endfunction

  // Entries after the first go in odd-even turns inside the previous symbol and between symbols
  // (after the previous symbol's last sample). Entries behind a reset are written by the reset.
  task automatic plan_config_writes(input int sample_count);
    int previous;
    int span;
    bit reset_between;
    launch_at.delete();
    for (int entry = 1; entry < strobe_at.size() && strobe_at[entry] < sample_count; entry++) begin
      previous = strobe_at[entry - 1];
      reset_between = 1'b0;
      foreach (reset_at[position]) if (reset_at[position] > previous && reset_at[position] <= strobe_at[entry]) reset_between = 1'b1;
      if (reset_between) continue;
      span = strobe_at[entry] - previous - 1;
      if (entry % 2 == 1 && span > 0)
        launch_at[previous + 1 + random_range(0, 0, (span < 2000 ? span : 2000) - 1)] = entry;
      else if (previous + SYMBOL_SAMPLES < strobe_at[entry])
        launch_at[random_range(0, previous + SYMBOL_SAMPLES, strobe_at[entry])] = entry;
      else
        launch_at[strobe_at[entry]] = entry;
    end
  endtask

  task automatic wait_config_job();
    if (config_job_busy) begin
      sample_idle_inputs();
      wait (!config_job_busy);
      @(negedge clk);
    end
  endtask

  // Core reset flagged in the stimulus: rst_n alone at its minimum length, an APB access in the
  // first pclk cycle after it, then the next strobe's configuration again.
  task automatic core_reset_in_stream(input int index, input int sample_count);
    logic [31:0] data;
    bit error;
    bit completed;
    int entry;
    sample_idle_inputs();
    rst_n = 1'b0;
    skip_expected_to(index);
    pending_reset();
    #(RESET_NS);
    rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_MODULUS, '0, data, error, completed);
    if (!completed) fail("first access after the core reset was abandoned");
    if (!error && data !== reset_value[3]) fail($sformatf("first read after the core reset gave MODULUS 0x%08h", data));
    $display("core reset before sample %0d: first access after it %0s", index, error ? "ended with apb_slverr" : "read the reset value");
    entry = first_entry_from(index);
    if (entry < strobe_at.size() && strobe_at[entry] < sample_count) write_config_entry(entry, 1'b1);
    @(negedge clk);
  endtask

  task automatic run_stream(input int sample_count, input int pace);
    int unsigned word;
    longint cycle;
    longint due;
    longint first_due;
    longint previous_strobe_cycle;
    int rate_index;
    accept_cycle.delete();
    samples_accepted = 0;
    symbol_cycles_max = 0;
    previous_strobe_cycle = -1;
    plan_config_writes(sample_count);
    if (strobe_at.size() > 0 && strobe_at[0] < sample_count) write_config_entry(0, 1'b0);
    @(negedge clk);
    first_due = now_cycles() + 1;
    rate_index = 0;
    for (int index = 0; index < sample_count; index++) begin
      word = stimulus[index];
      if (word[31]) begin
        wait_config_job();
        core_reset_in_stream(index, sample_count);
        previous_strobe_cycle = -1;
      end
      if (launch_at.exists(index)) begin
        wait_config_job();
        config_job_entry = launch_at[index];
        if (config_changes(config_job_entry) > 0)
          $display("configuration entry %0d: %0d registers written from sample %0d, position %0d after the previous strobe",
                   config_job_entry, config_changes(config_job_entry), index, index - strobe_at[config_job_entry - 1]);
        config_job_busy = 1'b1;
      end
      if (word[24]) wait_config_job();

      // 744,187.5 samples/s against 100 MHz is 134.375 cycles a sample, with up to 6 cycles of jitter
      if (pace == PACE_RATE) begin
        due = first_due + longint'(rate_index) * 1075 / 8 + longint'(random_range(3, -6, 6));
        rate_index++;
        while (now_cycles() < due) begin
          sample_idle_inputs();
          @(negedge clk);
        end
      end

      offer_sample(word, cycle);
      accept_cycle.push_back(cycle);
      samples_accepted++;
      if (word[24]) begin
        if (previous_strobe_cycle >= 0 && cycle - previous_strobe_cycle > symbol_cycles_max)
          symbol_cycles_max = cycle - previous_strobe_cycle;
        previous_strobe_cycle = cycle;
      end
      if (pace == PACE_RATE) sample_idle_inputs();
    end
    sample_idle_inputs();
    wait_config_job();
  endtask

  // counters as the case predicts them, from the last core reset on
  function automatic void predict_counters(int sample_count);
    int start;
    int next_entry;
    bit is_symbol;
    start = 0;
    foreach (reset_at[position]) if (reset_at[position] < sample_count) start = reset_at[position];
    symbols_expected_count = 0;
    metric_expected = '0;
    foreach (symbol_strobe[symbol])
      if (symbol_strobe[symbol] >= start && symbol_last[symbol] < sample_count) begin
        symbols_expected_count++;
        metric_expected = symbol_metric[symbol];
      end
    dropped_expected_count = 0;
    for (int entry = 0; entry < strobe_at.size(); entry++) begin
      if (strobe_at[entry] < start || strobe_at[entry] >= sample_count) continue;
      if (config_words[8 * entry][0] == 1'b0) continue;
      is_symbol = 1'b0;
      foreach (symbol_strobe[symbol]) if (symbol_strobe[symbol] == strobe_at[entry]) is_symbol = 1'b1;
      next_entry = entry + 1;
      if (!is_symbol && next_entry < strobe_at.size() && strobe_at[next_entry] < sample_count &&
          strobe_at[next_entry] - strobe_at[entry] < SYMBOL_SAMPLES)
        dropped_expected_count++;
    end
  endfunction

  task automatic wait_for_bins(input longint limit_cycles, input string what);
    longint start;
    start = now_cycles();
    while (expected_next < expected_end) begin
      @(negedge clk);
      if (now_cycles() - start > limit_cycles)
        fail($sformatf("%0s: %0d of %0d bins after %0d cycles", what, expected_next, expected_end, limit_cycles));
    end
    repeat (3000) @(negedge clk);
  endtask

  task automatic check_counters(input int sample_count);
    predict_counters(sample_count);
    apb_read_expect(ADDR_SYMBOLS, 32'(symbols_expected_count % 65536), "SYMBOLS after the run");
    apb_read_expect(ADDR_DROPPED, 32'(dropped_expected_count % 65536), "DROPPED after the run");
    apb_read_expect(ADDR_METRIC, metric_expected, "METRIC after the run");
    $display("counters: SYMBOLS %0d DROPPED %0d METRIC %0d", symbols_expected_count, dropped_expected_count, metric_expected);
  endtask

  // METRIC of each symbol, read while the register must still hold it
  bit metric_reads = 1'b1;
  int metrics_compared = 0;

  // Stimulus index at which METRIC may next change: the next symbol's last sample or the next core
  // reset, else sample_count.
  function automatic int metric_hold_end(int symbol, int sample_count);
    int limit;
    limit = sample_count;
    if (symbol + 1 < symbol_last.size() && symbol_last[symbol + 1] < limit) limit = symbol_last[symbol + 1];
    foreach (reset_at[position]) if (reset_at[position] > symbol_last[symbol] && reset_at[position] < limit) limit = reset_at[position];
    return limit;
  endfunction

  // The read waits 1,000 to 30,000 cycles after the symbol's last sample, but starts at the latest 20
  // samples before the next change, since a held APB bus can delay it by a few hundred cycles.
  task automatic check_metrics(input int sample_count);
    int hold_end;
    int deadline;
    int delay;
    logic [31:0] data;
    bit error;
    bit completed;
    metrics_compared = 0;
    foreach (symbol_last[symbol]) begin
      if (symbol_last[symbol] >= sample_count) break;
      hold_end = metric_hold_end(symbol, sample_count);
      if (hold_end < sample_count && hold_end - symbol_last[symbol] < 100) continue;
      deadline = hold_end >= sample_count ? sample_count + 1 : hold_end - 20;
      delay = random_range(4, 1000, 30000);
      while (samples_accepted <= symbol_last[symbol]) @(samples_accepted);
      for (int cycle = 0; cycle < delay && samples_accepted < deadline; cycle++) @(negedge clk);
      apb_transfer(1'b0, ADDR_METRIC, '0, data, error, completed);
      if (!completed || error) fail($sformatf("read of METRIC for symbol %0d ended with an error", symbol));
      if (hold_end < sample_count && samples_accepted >= hold_end)
        fail($sformatf("read of METRIC for symbol %0d ended after sample %0d", symbol, hold_end));
      if (data !== symbol_metric[symbol])
        fail($sformatf("symbol %0d (strobe at sample %0d): METRIC 0x%08h, expected 0x%08h",
                       symbol, symbol_strobe[symbol], data, symbol_metric[symbol]));
      metrics_compared++;
    end
  endtask

  function automatic int case_sample_count(int symbol_count);
    if (symbol_count <= 0 || symbol_count >= symbol_strobe.size()) return stimulus.size();
    return symbol_last[symbol_count - 1] + 1;
  endfunction

  task automatic run_case(input string name, input int symbol_count, input int pace, input longint drain_cycles,
                          input int extra_samples = 0);
    int sample_count;
    int symbols;
    longint latency;
    longint latency_max;
    load_case(name);
    if (case_lanes != lanes) fail($sformatf("%0s: case is for %0d lanes, the design has %0d", name, case_lanes, lanes));
    sample_count = case_sample_count(symbol_count) + extra_samples;
    if (sample_count > stimulus.size()) fail($sformatf("%0s: %0d samples asked for, the case has %0d", name, sample_count, stimulus.size()));
    symbols = 0;
    foreach (symbol_last[symbol]) if (symbol_last[symbol] < sample_count) symbols++;
    symbol_done_cycle.delete();
    for (int symbol = 0; symbol < symbols; symbol++) symbol_done_cycle.push_back(-1);
    expected_next = 0;
    expected_end = symbols * BINS;
    symbols_since_reset = 0;
    bin_checking = 1'b1;
    $display("case %0s: %0d samples, %0d symbols", name, sample_count, symbols);

    fork
      begin
        run_stream(sample_count, pace);
        wait_for_bins(drain_cycles, name);
      end
      if (metric_reads) check_metrics(sample_count);
    join
    check_counters(sample_count);

    latency_max = 0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      if (symbol_done_cycle[symbol] < 0) continue;
      latency = symbol_done_cycle[symbol] - accept_cycle[symbol_last[symbol]];
      if (latency > latency_max) latency_max = latency;
    end
    case_latency_max = latency_max;
    $display("case %0s: %0d bins and %0d METRIC values compared, largest latency %0d cycles, longest wait for sample_ready %0d cycles",
             name, bins_compared, metrics_compared, latency_max, sample_wait_max);
  endtask

  // Both resets fall after time zero, so that their edges reach every flop of a netlist.
  task automatic start_resets();
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2.0 * RESET_NS);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checks_armed = 1'b1;
    pending_reset();
    @(negedge pclk);
    apb_read_expect(ADDR_ID, {ID_TAG, 8'(lanes)}, "ID");
    check_revision("REVISION after reset");
    @(negedge clk);
  endtask

  // rst_n alone at its minimum length from a falling clk edge, with an access while it is low
  task automatic core_reset_with_access(input bit write);
    logic [31:0] data;
    bit error;
    bit completed;
    @(negedge clk);
    rst_n = 1'b0;
    pending_reset();
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        apb_transfer(write, write ? ADDR_ADAPT : ADDR_CONTROL, 32'h7, data, error, completed);
      end
    join
    if (!completed || !error) fail($sformatf("%0s during rst_n did not end with apb_slverr", write ? "write" : "read"));
    repeat (10) @(negedge clk);
  endtask

  // tests

  task automatic test_workload();
    load_case("workload");
    set_watchdog_cycles(longint'(stimulus.size()) * 40 + 100000);
    ready_mode = READY_HIGH;
    run_case("workload", 0, PACE_FULL, 40000);
    $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
    $display("FIGURE latency_cycles %0d", case_latency_max);
    if (symbol_cycles_max == 0) fail("no two consecutive symbols to measure");
    if (symbol_cycles_max > SYMBOL_CYCLES_LIMIT) fail($sformatf("symbol_cycles %0d is over %0d", symbol_cycles_max, SYMBOL_CYCLES_LIMIT));
    if (case_latency_max > LATENCY_CYCLES_LIMIT) fail($sformatf("latency_cycles %0d is over %0d", case_latency_max, LATENCY_CYCLES_LIMIT));
  endtask

  task automatic test_idle();
    set_watchdog_cycles(longint'(IDLE_CYCLES) + 20000);
    ready_mode = READY_HIGH;
    bin_checking = 1'b1;
    expected_next = 0;
    expected_end = 0;
    for (int slot = 0; slot < 7; slot++) begin
      apb_write_expect(8'(4 * slot), reset_value[slot], 1'b0, "configuration");
      pending[slot] = reset_value[slot];
    end
    check_registers("before idle");
    repeat (100) @(negedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($floor(now_ps() / 1000.0)));
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (sample_ready !== 1'b1) fail("sample_ready is low while idle");
      if (bin_valid !== 1'b0) fail("bin_valid is high while idle");
    end
    $display("FIGURE idle_end_ns %0d", longint'($floor(now_ps() / 1000.0)));
    check_registers("after idle");
    symbols_expected_count = 0;
    dropped_expected_count = 0;
    apb_read_expect(ADDR_METRIC, 32'h0, "METRIC after idle");
    apb_read_expect(ADDR_SYMBOLS, 32'h0, "SYMBOLS after idle");
    apb_read_expect(ADDR_DROPPED, 32'h0, "DROPPED after idle");
  endtask

  // Samples stop inside symbol 2 while its tap job runs, as when a station loses its digital
  // sidebands and the tuner seeks. The drain allows for that tap job with its inversion (at most
  // 27,744 cycles from the last bin of symbol 1), after which the block must be idle.
  task automatic test_idle_after_traffic();
    int sample_count;
    longint drain_from;
    load_case("workload");
    if (symbol_strobe.size() < 3) fail("workload: fewer than three symbols");
    sample_count = symbol_strobe[2] + STOP_POSITION;
    set_watchdog_cycles(longint'(sample_count) * 40 + 100000 + DRAIN_CYCLES + longint'(IDLE_CYCLES));
    ready_mode = READY_HIGH;
    run_case("workload", 2, PACE_FULL, 40000, STOP_POSITION);
    if (symbols_since_reset != 2) fail($sformatf("%0d symbols left before the samples stopped, expected 2", symbols_since_reset));

    // quiet inputs from here on
    input_noise = 1'b0;
    sample_valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
    symbol_start = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;

    drain_from = symbol_done_cycle[1] > accept_cycle[sample_count - 1] ? symbol_done_cycle[1] : accept_cycle[sample_count - 1];
    while (now_cycles() < drain_from + DRAIN_CYCLES) begin
      @(negedge clk);
      if (sample_ready !== 1'b1) fail("sample_ready is low after the samples stopped");
      if (bin_valid !== 1'b0) fail("bin_valid is high after the last symbol's bins");
    end

    $display("FIGURE idle_start_ns %0d", longint'($floor(now_ps() / 1000.0)));
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (sample_ready !== 1'b1) fail("sample_ready is low while idle");
      if (bin_valid !== 1'b0) fail("bin_valid is high while idle");
    end
    $display("FIGURE idle_end_ns %0d", longint'($floor(now_ps() / 1000.0)));

    check_registers("after idle");
    check_counters(sample_count);
  endtask

  task automatic test_rate();
    load_case("workload");
    set_watchdog_cycles(longint'(case_sample_count(2)) * 140 + 100000);
    ready_mode = READY_HIGH;
    run_case("workload", 2, PACE_RATE, 40000);
  endtask

  task automatic test_backpressure();
    load_case("workload");
    ready_mode = READY_BACKPRESSURE;
    long_stall_at.delete();
    long_stall_length.delete();
    long_stall_at.push_back(random_range(0, 1, BINS - 2));
    long_stall_length.push_back(random_range(0, 90000, 120000));
    long_stall_at.push_back(BINS + random_range(0, 0, BINS - 1));
    long_stall_length.push_back(random_range(0, 20000, 60000));
    long_stall_at.push_back(2 * BINS);
    long_stall_length.push_back(random_range(0, 5000, 30000));
    set_watchdog_cycles(longint'(stimulus.size()) * 40 + 800000);
    run_case("workload", 0, PACE_FULL, 700000);
  endtask

  task automatic test_strobes();
    load_case("strobes");
    set_watchdog_cycles(longint'(stimulus.size()) * 40 + 100000);
    ready_mode = READY_HIGH;
    run_case("strobes", 0, PACE_FULL, 40000);
  endtask

  task automatic test_config();
    load_case("config");
    set_watchdog_cycles(longint'(stimulus.size()) * 40 + 100000);
    ready_mode = READY_HIGH;
    run_case("config", 0, PACE_FULL, 40000);
  endtask

  task automatic test_core_reset();
    load_case("reset");
    set_watchdog_cycles(longint'(stimulus.size()) * 40 + 100000);
    ready_mode = READY_HIGH;
    core_reset_with_access(1'b0);
    core_reset_with_access(1'b1);
    apb_read_expect(ADDR_ADAPT, reset_value[1], "ADAPT after a write during rst_n");
    run_case("reset", 0, PACE_FULL, 40000);
  endtask

  // presetn alone at its minimum length while a transfer is in its access phase, then an access
  // in the first pclk cycle after it
  task automatic apb_reset_in_access(input bit write, input logic [7:0] address);
    logic [31:0] data;
    bit error;
    bit completed;
    longint fall_ps;
    @(negedge pclk);
    fork
      apb_transfer(write, address, pending[address[4:2]], data, error, completed);
      begin
        @(posedge pclk);
        @(posedge pclk);
        fall_ps = async_time_ps(now_ps() + pclk_half_ps / 2, 80000);
        delay_until_ps(fall_ps);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join
    if (completed && (error || (!write && data !== pending[address[4:2]])))
      fail($sformatf("transfer to 0x%02h before presetn returned a wrong response", address));
    $display("presetn during a %0s: transfer %0s", write ? "write" : "read", completed ? "completed" : "abandoned");
    apb_read_expect(address, pending[address[4:2]], "first access after presetn");
  endtask

  // The METRIC reads stay out of this run, where a presetn pulse would meet them instead of the
  // transfer that it targets.
  task automatic test_apb_reset();
    load_case("workload");
    set_watchdog_cycles(longint'(case_sample_count(2)) * 40 + 100000);
    ready_mode = READY_HIGH;
    metric_reads = 1'b0;
    fork
      run_case("workload", 2, PACE_FULL, 40000);
      begin
        wait (samples_accepted > symbol_strobe[0] + 700);
        apb_reset_in_access(1'b0, ADDR_MODULUS);
        wait (samples_accepted > symbol_last[0] + 100);
        apb_reset_in_access(1'b1, ADDR_ADAPT);
        wait (expected_next > 100);
        apb_reset_in_access(1'b0, ADDR_SPIKE);
      end
    join
  endtask

  // random traffic and register writes until both resets have fallen
  bit random_phase = 1'b0;
  int random_processes = 0;

  task automatic random_samples();
    int position;
    int symbol_length;
    bit ready_seen;
    random_processes++;
    position = 0;
    symbol_length = SYMBOL_SAMPLES;
    @(negedge clk);
    while (random_phase) begin
      if (rst_n && random_word(3) % 4 != 0) begin
        sample_valid = 1'b1;
        sample_i = 12'(random_word(3));
        sample_q = 12'(random_word(3));
        symbol_start = position == 0;
        ready_seen = sample_ready;
        @(posedge clk);
        if (ready_seen && rst_n) begin
          position++;
          if (position >= symbol_length) begin
            position = 0;
            symbol_length = random_word(3) % 4 == 0 ? random_range(3, 200, SYMBOL_SAMPLES) : SYMBOL_SAMPLES + random_range(3, 0, 50);
          end
        end
        @(negedge clk);
      end
      else begin
        sample_idle_inputs();
        @(negedge clk);
      end
    end
    sample_idle_inputs();
    random_processes--;
  endtask

  task automatic random_registers();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit completed;
    int slot;
    random_processes++;
    @(negedge pclk);
    while (random_phase) begin
      repeat (random_range(2, 0, 30)) @(negedge pclk);
      if (!random_phase) break;
      if (!presetn) begin
        @(negedge pclk);
        continue;
      end
      slot = random_range(2, 0, 11);
      value = random_word(2);
      if (slot == 2) begin
        if (value[15:0] == 0) value[0] = 1'b1;
        value[21:16] = 6'(random_range(2, 0, 16 * lanes - 1));
      end
      apb_transfer(slot < 7 && random_word(2) % 2 == 1, 8'(4 * slot + (slot > 6 ? 4 : 0)), value, data, error, completed);
    end
    random_processes--;
  endtask

  task automatic test_both_resets();
    longint start_ps;
    longint core_fall_ps;
    longint apb_fall_ps;
    longint core_hold_ps;
    longint apb_hold_ps;
    int random_cycles;
    set_watchdog_cycles(300000);
    load_case("workload");
    ready_mode = READY_RANDOM;
    bin_checking = 1'b0;
    random_phase = 1'b1;
    fork
      random_samples();
      random_registers();
    join_none
    random_cycles = random_range(0, 2000, 110000);
    repeat (random_cycles) @(negedge clk);

    // both resets, overlapping, each at least the minimum length
    start_ps = now_ps() + longint'(random_range(0, 0, 20000));
    core_hold_ps = longint'(random_range(0, 80000, 200000));
    apb_hold_ps = longint'(random_range(0, 80000, 200000));
    core_fall_ps = async_time_ps(start_ps, core_hold_ps);
    apb_fall_ps = async_time_ps(start_ps + longint'(random_range(0, -60000, 60000)), apb_hold_ps);
    $display("random traffic for %0d cycles, rst_n low at %0d ps for %0d ps, presetn low at %0d ps for %0d ps",
             random_cycles, core_fall_ps, core_hold_ps, apb_fall_ps, apb_hold_ps);
    fork
      begin
        delay_until_ps(core_fall_ps);
        rst_n = 1'b0;
        random_phase = 1'b0;
        #(core_hold_ps / 1000.0);
        rst_n = 1'b1;
      end
      begin
        delay_until_ps(apb_fall_ps);
        presetn = 1'b0;
        random_phase = 1'b0;
        #(apb_hold_ps / 1000.0);
        presetn = 1'b1;
      end
    join
    wait (random_processes == 0);
    pending_reset();
    ready_mode = READY_HIGH;
    expected_next = 0;
    expected_end = 0;
    bin_checking = 1'b1;
    repeat (4) @(negedge clk);
    set_watchdog_cycles(longint'(case_sample_count(1)) * 40 + 100000);
    check_registers("after both resets");
    run_case("workload", 1, PACE_FULL, 40000);
  endtask

  // rst_n or presetn at its minimum length in every pclk cycle of a transfer, early and late in
  // the cycle
  int outcome_count [4][3];

  task automatic reset_during_transfer(input bit core, input bit write, input int cycle, input int phase,
                                       input logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit completed;
    longint start_ps;
    longint fall_ps;
    @(negedge pclk);
    start_ps = now_ps();
    fall_ps = async_time_ps(start_ps + longint'(cycle) * 2 * pclk_half_ps + (phase == 0 ? pclk_half_ps / 2 : 3 * pclk_half_ps / 2), 80000);
    fork
      apb_transfer(write, ADDR_MODULUS, value, data, error, completed);
      begin
        delay_until_ps(fall_ps);
        if (core) rst_n = 1'b0;
        else presetn = 1'b0;
        #(RESET_NS);
        if (core) rst_n = 1'b1;
        else presetn = 1'b1;
      end
    join
    outcome_count[2 * int'(core) + int'(write)][!completed ? 2 : error ? 1 : 0]++;
    if (core) begin
      if (!completed) fail($sformatf("transfer abandoned by rst_n in cycle %0d", cycle));
      if (cycle == 0 && !error) fail($sformatf("%0s with rst_n low from its setup phase ended without apb_slverr", write ? "write" : "read"));
      if (!write && !error && data !== value)
        fail($sformatf("read around rst_n in cycle %0d returned 0x%08h as OKAY, not the value 0x%08h from before it", cycle, data, value));
      pending_reset();
      apb_read_retry(ADDR_MODULUS, data);
      if (data !== reset_value[3])
        fail($sformatf("MODULUS reads 0x%08h after rst_n in cycle %0d of a %0s", data, cycle, write ? "write" : "read"));
      pending[3] = data;
    end
    else begin
      if (completed && (error || (!write && data !== pending[3])))
        fail($sformatf("transfer completed around presetn in cycle %0d with a wrong response", cycle));
      apb_read_retry(ADDR_MODULUS, data);
      if (write && completed && data !== value)
        fail($sformatf("write completed before presetn in cycle %0d but MODULUS reads 0x%08h", cycle, data));
      if (data !== pending[3] && !(write && data === value))
        fail($sformatf("MODULUS reads 0x%08h after presetn in cycle %0d, neither old nor new", data, cycle));
      pending[3] = data;
    end
  endtask

  task automatic test_reset_in_transfer();
    logic [31:0] data;
    logic [31:0] other;
    int transfer_cycles;
    set_watchdog_cycles(200000);
    other = reset_value[3] ^ 32'h00ff_ffff;
    for (int kind = 0; kind < 4; kind++) for (int outcome = 0; outcome < 3; outcome++) outcome_count[kind][outcome] = 0;

    // length of an undisturbed transfer
    apb_write_expect(ADDR_MODULUS, other, 1'b0, "MODULUS");
    pending[3] = other;
    apb_read_expect(ADDR_MODULUS, other, "MODULUS");
    transfer_cycles = apb_last_cycles;
    $display("an undisturbed read takes %0d pclk cycles", transfer_cycles);

    for (int core = 1; core >= 0; core--)
      for (int write = 0; write < 2; write++)
        for (int cycle = 0; cycle <= transfer_cycles; cycle++)
          for (int phase = 0; phase < 2; phase++) begin
            data = pending[3] == other ? reset_value[3] : other;
            if (write == 0 && pending[3] != other) begin
              apb_write_expect(ADDR_MODULUS, other, 1'b0, "MODULUS");
              pending[3] = other;
            end
            reset_during_transfer(core != 0, write != 0, cycle, phase, write != 0 ? data : pending[3]);
          end
    check_registers("after resets in transfers");
    for (int kind = 0; kind < 4; kind++)
      $display("%0s during a %0s: %0d OKAY, %0d apb_slverr, %0d abandoned", kind >= 2 ? "rst_n" : "presetn",
               kind % 2 == 1 ? "write" : "read", outcome_count[kind][0], outcome_count[kind][1], outcome_count[kind][2]);
  endtask

  task automatic apb_expect(input bit write, input logic [7:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] data;
    bit error;
    bit completed;
    bit error_wanted;
    error_wanted = register_error(write, address, wdata);
    apb_transfer(write, address, wdata, data, error, completed);
    if (!completed) fail($sformatf("%0s: transfer to 0x%02h abandoned", what, address));
    if (error != error_wanted)
      fail($sformatf("%0s: %0s of 0x%08h at 0x%02h %0s apb_slverr", what, write ? "write" : "read", wdata, address,
                     error ? "ended with" : "ended without"));
    if (!write && !error && data !== register_value(address))
      fail($sformatf("%0s: read 0x%08h at 0x%02h, expected 0x%08h", what, data, address, register_value(address)));
    if (write && !error && address <= ADDR_CANCEL) pending[address[4:2]] = wdata & field_mask(int'(address[4:2]));
  endtask

  function automatic logic [7:0] random_address();
    int kind;
    kind = random_range(2, 0, 9);
    if (kind < 7) return 8'(4 * random_range(2, 0, 12));
    if (kind < 9) return 8'(random_range(2, 0, 255)) | 8'(random_range(2, 1, 3));
    return 8'(4 * random_range(2, 13, 63));
  endfunction

  task automatic test_apb();
    logic [31:0] value;
    logic [7:0] address;
    set_watchdog_cycles(200000);
    symbols_expected_count = 0;
    dropped_expected_count = 0;

    // reset values
    for (int slot = 0; slot < 13; slot++) apb_expect(1'b0, 8'(4 * slot), '0, "reset value");
    check_revision("reset value");

    // unmapped and misaligned reads
    for (int word = 7; word < 64; word++) if (word < 8 || word > 12) apb_expect(1'b0, 8'(4 * word), '0, "unmapped read");
    for (int byte_address = 0; byte_address < 52; byte_address++)
      if (byte_address % 4 != 0) apb_expect(1'b0, 8'(byte_address), '0, "misaligned read");

    // every field, reserved bits and read-back of pending values
    for (int slot = 0; slot < 7; slot++) begin
      apb_expect(1'b1, 8'(4 * slot), slot == 2 ? 32'hffc0_ffff | 32'((16 * lanes - 1) << 16) : 32'hffff_ffff, "all ones");
      apb_expect(1'b0, 8'(4 * slot), '0, "all ones");
      apb_expect(1'b1, 8'(4 * slot), slot == 2 ? 32'h0000_8000 : 32'h0, "zero");
      apb_expect(1'b0, 8'(4 * slot), '0, "zero");
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        value = 32'h1 << bit_index;
        if (slot == 2 && bit_index >= 16) value |= 32'h1;
        apb_expect(1'b1, 8'(4 * slot), value, "walking one");
      end
      apb_expect(1'b0, 8'(4 * slot), '0, "walking one");
    end

    // SPIKE limits
    apb_expect(1'b1, ADDR_SPIKE, 32'h0000_0000, "SPIKE zero");
    apb_expect(1'b1, ADDR_SPIKE, 32'h0001_0000, "SPIKE zero value");
    apb_expect(1'b1, ADDR_SPIKE, 32'(16 * lanes) << 16 | 32'h1, "SPIKE index L");
    apb_expect(1'b1, ADDR_SPIKE, 32'h003f_8000, "SPIKE index 63");
    apb_expect(1'b1, ADDR_SPIKE, 32'(16 * lanes - 1) << 16 | 32'h8000, "SPIKE last index");
    apb_expect(1'b1, ADDR_SPIKE, 32'hffc0_0000 | 32'h7fff, "SPIKE reserved bits");
    apb_expect(1'b0, ADDR_SPIKE, '0, "SPIKE");

    // writes that must have no effect
    for (int slot = 8; slot < 13; slot++) apb_expect(1'b1, 8'(4 * slot), random_word(2), "read-only write");
    for (int word = 7; word < 64; word++) if (word < 8 || word > 12) apb_expect(1'b1, 8'(4 * word), random_word(2), "unmapped write");
    for (int byte_address = 0; byte_address < 52; byte_address++)
      if (byte_address % 4 != 0) apb_expect(1'b1, 8'(byte_address), random_word(2) | 32'h1, "misaligned write");
    for (int slot = 0; slot < 13; slot++) apb_expect(1'b0, 8'(4 * slot), '0, "after errors");

    // REVISION ignores every write, including one of its own complement
    apb_expect(1'b1, ADDR_REVISION, 32'hffff_ffff, "REVISION write");
    apb_expect(1'b1, ADDR_REVISION, 32'h0, "REVISION write");
    apb_expect(1'b1, ADDR_REVISION, ~revision_expected(), "REVISION write");
    for (int bit_index = 0; bit_index < 32; bit_index++) apb_expect(1'b1, ADDR_REVISION, 32'h1 << bit_index, "REVISION write");
    check_revision("REVISION after writes");

    // random transfers, back to back or with random gaps
    for (int transfer = 0; transfer < 600; transfer++) begin
      address = random_address();
      value = random_word(2);
      if (address == ADDR_SPIKE && random_word(2) % 4 != 0) begin
        if (value[15:0] == 0) value[15] = 1'b1;
        value[21:16] = 6'(random_range(2, 0, 16 * lanes - 1));
      end
      apb_expect(random_word(2) % 2 == 1, address, value, $sformatf("random transfer %0d", transfer));
      if (random_word(2) % 3 != 0) repeat (random_range(2, 1, 4)) @(negedge pclk);
    end
    for (int slot = 0; slot < 13; slot++) apb_expect(1'b0, 8'(4 * slot), '0, "final");
    check_revision("final");
  endtask

  // main
  initial begin : main
    core_reset_fall = 0.0;
    core_reset_rise = 0.0;
    apb_reset_fall = 0.0;
    apb_reset_rise = 0.0;
    void'($value$plusargs("test=%0s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 10.0;
    read_revision_field("MAJOR", "revision_major", revision_major);
    read_revision_field("MINOR", "revision_minor", revision_minor);
    read_revision_field("METAL", "revision_metal", revision_metal);
    seed_random(seed ^ text_hash(test_name));
    input_noise = test_name != "idle";
    pclk_offset_ps = 2 * longint'(random_range(0, 0, 9999)) + 1;
    pclk_half_ps = 10000 + 2 * longint'(random_range(0, 1, 20));
    $display("test %0s seed %0d: clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed, clk_period,
             2.0 * pclk_half_ps / 1000.0, pclk_offset_ps / 1000.0);
    clocks_running = 1'b1;

    load_reset_values();
    pending_reset();
    start_resets();

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "idle_after_traffic": test_idle_after_traffic();
      "rate": test_rate();
      "backpressure": test_backpressure();
      "strobes": test_strobes();
      "config": test_config();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "reset_in_transfer": test_reset_in_transfer();
      default: fail($sformatf("unknown test '%0s'", test_name));
    endcase
    finish_pass();
  end

endmodule
