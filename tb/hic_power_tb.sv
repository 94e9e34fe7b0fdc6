`timescale 1ns/1ps

// Top-level testbench with the activity window of the power measurement
module hic_power_tb (
  output logic       window_open,
  output logic [7:0] segment
);

  hic_tb bench ();

  longint start_ns;
  longint end_ns;
  int start_sample;
  int period_cycles;
  int parts;

  initial begin
    window_open = 1'b0;
    segment = '0;
  end

  task automatic mark(input bit open, input string what);
    window_open = open;
    segment = segment + 8'd1;
    $display("WINDOW segment %0d %0s at %0d ns, clk cycle %0d", segment, what, longint'($realtime),
             longint'($floor($realtime / bench.clk_period)));
  endtask

  // by time, for the idle run
  initial begin : window_by_time
    if ($value$plusargs("window_start_ns=%d", start_ns)) begin
      if (!$value$plusargs("window_end_ns=%d", end_ns) || end_ns <= start_ns) begin
        $display("WINDOW ERROR window_end_ns missing or not after window_start_ns");
        $finish;
      end
      #(real'(start_ns));
      mark(1'b1, "opens");
      #(real'(end_ns - start_ns));
      mark(1'b0, "closes");
    end
  end

  // by accepted samples, for the workload: from the acceptance of one sample for a number of periods
  initial begin : window_by_sample
    if ($value$plusargs("window_start_sample=%d", start_sample)) begin
      if (!$value$plusargs("window_cycles=%d", period_cycles) || period_cycles <= 0 ||
          !$value$plusargs("window_parts=%d", parts) || parts <= 0) begin
        $display("WINDOW ERROR window_cycles or window_parts missing");
        $finish;
      end
      wait (bench.samples_accepted > start_sample);
      mark(1'b1, "opens");
      for (int part = 1; part <= parts; part++) begin
        #(real'(period_cycles) * bench.clk_period);
        mark(part < parts, part < parts ? "continues" : "closes");
      end
    end
  end

endmodule
