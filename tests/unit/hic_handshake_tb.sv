// Unit testbench of the APB slave and the register file across their clock crossing
`timescale 1ns / 100fs

module hic_handshake_tb;

  localparam int LANES = 2;
  localparam int TAPS = 16 * LANES;
  localparam realtime RESET_LENGTH = 80.0;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] ADAPT = 8'h04;
  localparam logic [7:0] SPIKE = 8'h08;
  localparam logic [7:0] MODULUS = 8'h0C;
  localparam logic [7:0] AMPLITUDE = 8'h10;
  localparam logic [7:0] CLIP = 8'h14;
  localparam logic [7:0] CANCEL = 8'h18;
  localparam logic [7:0] METRIC = 8'h20;
  localparam logic [7:0] SYMBOLS = 8'h24;
  localparam logic [7:0] DROPPED = 8'h28;
  localparam logic [7:0] ID = 8'h2C;
  localparam logic [7:0] REVISION = 8'h30;

  localparam logic [31:0] RESET_ADAPT = 32'h0000_0906;
  localparam logic [71:0] UNMAPPED = {8'h1C, 8'h34, 8'h40, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h0A, 8'h2F};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [7:0]  apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic [31:0] metric;
  logic [15:0] symbol_count;
  logic [15:0] dropped_count;

  int failures = 0;
  int seed = 1;
  int revision_major = -1;
  int revision_minor = -1;
  int revision_metal = -1;
  logic [31:0] revision_value;
  int generator;
  realtime clk_phase;
  realtime pclk_phase;
  realtime pclk_half;

  // clocks with a random phase, pclk drifting slowly against clk
  initial begin
    void'($value$plusargs("seed=%d", seed));
    // REVISION of the RTL under test, with no value of its own
    if (!$value$plusargs("revision_major=%d", revision_major)) $fatal(1, "UNIT FAIL +revision_major not given");
    if (!$value$plusargs("revision_minor=%d", revision_minor)) $fatal(1, "UNIT FAIL +revision_minor not given");
    if (!$value$plusargs("revision_metal=%d", revision_metal)) $fatal(1, "UNIT FAIL +revision_metal not given");
    revision_value = {8'h00, 8'(revision_major), 8'(revision_minor), 8'(revision_metal)};
    generator = seed;
    void'($urandom(generator));
    clk_phase = $urandom_range(0, 9999) / 1000.0;
    pclk_phase = $urandom_range(0, 19999) / 1000.0;
    pclk_half = 10.0 + $urandom_range(1, 20) / 1000.0;
    metric = $urandom;
    symbol_count = 16'($urandom);
    dropped_count = 16'($urandom);
  end

  initial begin
    #(clk_phase);
    forever #5.0 clk = !clk;
  end

  initial begin
    #(pclk_phase);
    forever #(pclk_half) pclk = !pclk;
  end

  // design under test, wired as in the top level
  logic        core_reset_n;
  logic        apb_reset_n;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        config_enable;
  logic [3:0]  config_step;
  logic [3:0]  config_leak;
  logic [15:0] config_spike_value;
  logic [5:0]  config_spike_index;
  logic [23:0] config_modulus;
  logic [14:0] config_amplitude;
  logic [14:0] config_clip;
  logic [4:0]  config_cancel_shift;

  hic_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  hic_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (1'b0),
    .reset_out_n (apb_reset_n)
  );

  hic_apb u_apb (
    .pclk            (pclk),
    .reset_n         (apb_reset_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  hic_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .presetn             (presetn),
    .scan_en             (1'b0),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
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
    .symbol_count        (symbol_count),
    .dropped_count       (dropped_count)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // monitors, in mid-cycle where nothing moves
  always @(negedge pclk) begin
    if (!presetn && (apb_ready || apb_slverr || apb_rdata != '0)) begin
      fail("APB outputs not low while presetn is low");
    end
    if (apb_ready && !(apb_sel && apb_enable)) begin
      fail("apb_ready outside an access phase");
    end
    if (apb_slverr && !apb_ready) begin
      fail("apb_slverr without apb_ready");
    end
  end

  always @(posedge rst_n) begin
    if ({config_enable, config_step, config_leak, config_spike_value, config_spike_index} != {1'b1, 4'd6, 4'd9, 16'd30720, 6'(TAPS / 2)}
        || config_modulus != 24'd3686400 || config_amplitude != 15'd18655 || config_clip != 15'd16384
        || config_cancel_shift != 5'd13) begin
      fail("configuration not at its reset values at the end of rst_n");
    end
  end

  // APB master, driving 1 ns after pclk rises and sampling in mid-cycle. Transfers run back to back, and
  // presetn abandons one.
  task automatic align();
    @(posedge pclk);
    #1.0;
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error, output logic done);
    done = 1'b0;
    error = 1'b0;
    rdata = 'x;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    align();
    apb_enable = presetn;
    apb_sel = presetn;
    for (int cycle = 0; cycle < 40 && presetn && !done; cycle++) begin
      @(negedge pclk);
      if (presetn && apb_ready) begin
        rdata = apb_rdata;
        error = apb_slverr;
        done = 1'b1;
      end
    end
    align();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (!done && presetn) begin
      fail($sformatf("transfer to %h never ended", address));
    end
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] rdata;
    logic error;
    logic done;
    transfer(1'b1, address, data, rdata, error, done);
    if (!done || error !== error_expected || rdata !== '0) begin
      fail($sformatf("write %h to %h: done %b error %b rdata %h", data, address, done, error, rdata));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] rdata;
    logic error;
    logic done;
    transfer(1'b0, address, 32'h0, rdata, error, done);
    if (!done || error !== error_expected || rdata !== (error_expected ? 32'h0 : expected)) begin
      fail($sformatf("read %h: done %b error %b rdata %h, expected %h", address, done, error, rdata, expected));
    end
  endtask

  // Reset edges fall half a picosecond off the clock grid, so that none meets a clock edge in the same step.
  function automatic realtime reset_start(input int cycle);
    return cycle * 20.0 + $urandom_range(0, 19999) / 1000.0 + 0.0005;
  endfunction

  task automatic pulse_core_reset(input realtime delay);
    #(delay);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input realtime delay);
    #(delay);
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
  endtask

  // register map, reset values and field checks
  task automatic check_map();
    read_expect(CONTROL, 32'h1, 1'b0);
    read_expect(ADAPT, RESET_ADAPT, 1'b0);
    read_expect(SPIKE, {10'd0, 6'(TAPS / 2), 16'd30720}, 1'b0);
    read_expect(MODULUS, 32'd3686400, 1'b0);
    read_expect(AMPLITUDE, 32'd18655, 1'b0);
    read_expect(CLIP, 32'd16384, 1'b0);
    read_expect(CANCEL, 32'd13, 1'b0);
    read_expect(METRIC, metric, 1'b0);
    read_expect(SYMBOLS, {16'd0, symbol_count}, 1'b0);
    read_expect(DROPPED, {16'd0, dropped_count}, 1'b0);
    read_expect(ID, {24'h484943, 8'(LANES)}, 1'b0);
    read_expect(REVISION, revision_value, 1'b0);

    // reserved bits
    write_expect(CONTROL, 32'hFFFF_FFFE, 1'b0);
    read_expect(CONTROL, 32'h0, 1'b0);
    write_expect(ADAPT, 32'hFFFF_FFFF, 1'b0);
    read_expect(ADAPT, 32'h0000_0F0F, 1'b0);
    write_expect(SPIKE, 32'hFFC0_8001 | (32'(TAPS - 1) << 16), 1'b0);
    read_expect(SPIKE, 32'h0000_8001 | (32'(TAPS - 1) << 16), 1'b0);
    write_expect(MODULUS, 32'hFFFF_FFFF, 1'b0);
    read_expect(MODULUS, 32'h00FF_FFFF, 1'b0);
    write_expect(AMPLITUDE, 32'hFFFF_FFFF, 1'b0);
    read_expect(AMPLITUDE, 32'h0000_7FFF, 1'b0);
    write_expect(CLIP, 32'hFFFF_0123, 1'b0);
    read_expect(CLIP, 32'h0000_0123, 1'b0);
    write_expect(CANCEL, 32'hFFFF_FFFF, 1'b0);
    read_expect(CANCEL, 32'h0000_001F, 1'b0);
    if ({config_enable, config_step, config_leak, config_spike_value, config_spike_index} !== {1'b0, 4'hF, 4'hF, 16'h8001, 6'(TAPS - 1)}
        || config_modulus !== 24'hFFFFFF || config_amplitude !== 15'h7FFF || config_clip !== 15'h0123
        || config_cancel_shift !== 5'h1F) begin
      fail("configuration outputs differ from the registers");
    end

    // errors, none of which may change a register
    for (int index = 0; index < 9; index++) begin
      read_expect(UNMAPPED[8 * index +: 8], 32'h0, 1'b1);
      write_expect(UNMAPPED[8 * index +: 8], 32'h0000_0001, 1'b1);
    end
    write_expect(METRIC, 32'h1, 1'b1);
    write_expect(SYMBOLS, 32'h1, 1'b1);
    write_expect(DROPPED, 32'h1, 1'b1);
    write_expect(ID, 32'h1, 1'b1);
    write_expect(REVISION, 32'hFFFF_FFFF, 1'b1);
    write_expect(REVISION, ~revision_value, 1'b1);
    write_expect(SPIKE, 32'h0005_0000, 1'b1);
    write_expect(SPIKE, 32'h0000_0100 | (32'(TAPS) << 16), 1'b1);
    write_expect(SPIKE, 32'h003F_0100, 1'b1);
    read_expect(SPIKE, 32'h0000_8001 | (32'(TAPS - 1) << 16), 1'b0);
    read_expect(CONTROL, 32'h0, 1'b0);
    read_expect(METRIC, metric, 1'b0);
    read_expect(ID, {24'h484943, 8'(LANES)}, 1'b0);
    read_expect(REVISION, revision_value, 1'b0);
    read_expect(CLIP, 32'h0000_0123, 1'b0);
  endtask

  // rst_n for the minimum length, from five pclk cycles ahead of a write or a read to its end
  task automatic core_reset_sweep(input logic write);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic error;
    logic done;
    for (int cycle = -5; cycle < 16; cycle++) begin
      old_value = 32'h0000_0300 | 32'(cycle & 15);
      new_value = 32'h0000_0C00 | 32'(cycle & 15);
      write_expect(ADAPT, old_value, 1'b0);
      fork
        pulse_core_reset(reset_start(cycle + 5));
      join_none
      repeat (5) align();
      transfer(write, ADAPT, new_value, rdata, error, done);
      expected = write ? 32'h0 : old_value;
      if (!done || (error && rdata !== '0) || (!error && rdata !== expected && !(cycle < 0 && rdata === RESET_ADAPT))
          || (cycle == -5 && error) || (cycle >= 0 && cycle < 3 && !error) || (cycle >= 12 && error)) begin
        fail($sformatf("rst_n in cycle %0d: done %b error %b rdata %h", cycle, done, error, rdata));
      end
      wait fork;
      align();
      transfer(1'b0, ADAPT, 32'h0, rdata, error, done);
      if (!done || error || {config_leak, 4'h0, config_step} !== rdata[11:0]
          || (rdata !== RESET_ADAPT && !(write && cycle < 0 && rdata === new_value))
          || (write && cycle == -5 && rdata !== new_value)) begin
        fail($sformatf("after rst_n in cycle %0d: done %b error %b ADAPT %h", cycle, done, error, rdata));
      end
    end
  endtask

  // presetn for the minimum length, starting in each pclk cycle of a write or a read
  task automatic apb_reset_sweep(input logic write);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic error;
    logic done;
    logic completed;
    for (int cycle = 0; cycle < 16; cycle++) begin
      old_value = 32'h0000_0100 | 32'(cycle % 16);
      new_value = 32'h0000_0E00 | 32'(cycle % 16);
      write_expect(ADAPT, old_value, 1'b0);
      fork
        pulse_apb_reset(reset_start(cycle));
      join_none
      transfer(write, ADAPT, new_value, rdata, error, done);
      if (done && (error || rdata !== (write ? 32'h0 : old_value))) begin
        fail($sformatf("presetn in cycle %0d: error %b rdata %h", cycle, error, rdata));
      end
      wait fork;
      align();
      completed = done;
      transfer(1'b0, ADAPT, 32'h0, rdata, error, done);
      if (!done || error || {config_leak, 4'h0, config_step} !== rdata[11:0]
          || (rdata !== old_value && !(write && rdata === new_value))
          || (write && completed && rdata !== new_value) || (cycle < 2 && rdata !== old_value)) begin
        fail($sformatf("after presetn in cycle %0d: done %b error %b ADAPT %h", cycle, done, error, rdata));
      end
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;
    logic done;

    #(RESET_LENGTH + 15.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    align();

    check_map();
    core_reset_sweep(1'b1);
    core_reset_sweep(1'b0);
    apb_reset_sweep(1'b1);
    apb_reset_sweep(1'b0);

    // both resets from a random state, then the first access
    write_expect(CONTROL, 32'h0, 1'b0);
    fork
      pulse_core_reset(reset_start($urandom_range(0, 4)));
      pulse_apb_reset(reset_start($urandom_range(0, 4)));
    join_none
    transfer(1'b1, AMPLITUDE, 32'h1234, rdata, error, done);
    wait fork;
    align();
    read_expect(CONTROL, 32'h1, 1'b0);
    read_expect(AMPLITUDE, 32'd18655, 1'b0);

    if (failures == 0) begin
      $display("UNIT PASS seed %0d", seed);
    end else begin
      $display("UNIT FAIL seed %0d: %0d failures", seed, failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("UNIT FAIL seed %0d: watchdog", seed);
    $finish;
  end

endmodule
