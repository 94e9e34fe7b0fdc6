`timescale 1ns/1ps

// Four-state reset of the final netlist from an unknown start, with idle inputs
module four_state_tb;

  localparam real CLK_PERIOD_NS = 10.0;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.7;
  localparam real RESET_NS = 80.0;
  localparam int CYCLES_BEFORE_RESET = 8;
  localparam int IDLE_CYCLES = 256;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  wire        sample_ready;
  wire        bin_valid;
  wire [15:0] bin_i;
  wire [15:0] bin_q;
  wire [10:0] bin_index;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire [7:0]  scan_out;

  hic dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .sample_valid(1'b0),
    .sample_ready(sample_ready),
    .sample_i(12'd0),
    .sample_q(12'd0),
    .symbol_start(1'b0),
    .bin_valid(bin_valid),
    .bin_ready(1'b0),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .bin_index(bin_index),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(8'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  // clocks, asynchronous to each other
  always #(CLK_PERIOD_NS / 2) clk = !clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = !pclk;
  end

  // Outputs that must be known in every cycle after the reset: the handshakes, scan_out, and apb_rdata, which
  // presetn clears. bin_i, bin_q and bin_index are left out, because they carry no value while bin_valid is low.
  wire [43:0] control = {sample_ready, bin_valid, apb_ready, apb_slverr, scan_out, apb_rdata};

  function automatic string control_name(int bit_index);
    case (bit_index)
      43: return "sample_ready";
      42: return "bin_valid";
      41: return "apb_ready";
      40: return "apb_slverr";
      default:
        if (bit_index >= 32) begin
          return $sformatf("scan_out[%0d]", bit_index - 32);
        end else begin
          return $sformatf("apb_rdata[%0d]", bit_index);
        end
    endcase
  endfunction

  int errors = 0;

  task automatic expect_value(string name, logic [31:0] actual, logic [31:0] expected, string when);
    if (actual !== expected) begin
      $display("FOUR_STATE FAIL %s is %0b %s, expected %0b", name, actual, when, expected);
      errors++;
    end
  endtask

  initial begin
    logic [43:0] unknown_seen;
    real released;

    // unknown start, clocks running
    repeat (CYCLES_BEFORE_RESET) @(posedge clk);

    // Both resets are asserted between clock edges and held for the specification's minimum length.
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS - 0.5);
    expect_value("sample_ready", 32'(sample_ready), 32'd0, "in reset");
    expect_value("bin_valid", 32'(bin_valid), 32'd0, "in reset");
    expect_value("apb_ready", 32'(apb_ready), 32'd0, "in reset");
    expect_value("apb_slverr", 32'(apb_slverr), 32'd0, "in reset");
    expect_value("apb_rdata", apb_rdata, 32'd0, "in reset");
    #0.5;
    rst_n = 1'b1;
    presetn = 1'b1;
    released = $realtime;

    // idle cycles after the release
    unknown_seen = '0;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      for (int b = 0; b < 44; b++) begin
        if ($isunknown(control[b]) && !unknown_seen[b]) begin
          unknown_seen[b] = 1'b1;
          $display("FOUR_STATE FAIL %s is %b at %0.1f ns after the release", control_name(b), control[b],
                   $realtime - released);
          errors++;
        end
      end
    end

    for (int b = 0; b < 44; b++) begin
      if (unknown_seen[b] && $isunknown(control[b])) begin
        $display("FOUR_STATE %s is still %b after %0d idle cycles", control_name(b), control[b], IDLE_CYCLES);
      end
    end

    // the core has left its reset
    expect_value("sample_ready", 32'(sample_ready), 32'd1, "after the idle cycles");
    expect_value("bin_valid", 32'(bin_valid), 32'd0, "after the idle cycles");

    if (errors == 0) begin
      $display("FOUR_STATE PASS sample_ready, bin_valid, apb_ready, apb_slverr, apb_rdata and scan_out known %s",
               $sformatf("in %0d idle cycles after a %0.0f ns reset", IDLE_CYCLES, RESET_NS));
    end else begin
      $display("FOUR_STATE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
