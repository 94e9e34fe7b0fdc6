// Unit testbench of the transform engine against vectors from tests/unit/engine_reference.py
`timescale 1ns / 1ps

module hic_engine_tb;

  parameter int LANES = 2;

  localparam int POINTS = 2048;
  localparam int TRANSFORM_CYCLES = 11440;
  localparam int POINT_LATENCY = 3;
  localparam int MAX_CASES = 16;

  // load gaps, as numbered by the vector writer
  localparam int BACK_TO_BACK = 0;
  localparam int RANDOM_GAPS = 1;
  localparam int RING_STALLS = 2;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  logic        job_start = 1'b0;
  logic        job_tap = 1'b0;
  logic        load_valid = 1'b0;
  logic [31:0] load_a = '0;
  logic [31:0] load_b = '0;
  logic        point_read = 1'b0;
  logic [10:0] point_bin = '0;
  logic        job_busy;
  logic        job_done;
  logic        bin_write_a;
  logic [10:0] bin_number_a;
  logic [31:0] bin_value_a;
  logic        bin_write_b;
  logic [10:0] bin_number_b;
  logic [31:0] bin_value_b;
  logic [31:0] point_data;

  hic_engine #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .job_start    (job_start),
    .job_tap      (job_tap),
    .job_busy     (job_busy),
    .job_done     (job_done),
    .load_valid   (load_valid),
    .load_a       (load_a),
    .load_b       (load_b),
    .bin_write_a  (bin_write_a),
    .bin_number_a (bin_number_a),
    .bin_value_a  (bin_value_a),
    .bin_write_b  (bin_write_b),
    .bin_number_b (bin_number_b),
    .bin_value_b  (bin_value_b),
    .point_read   (point_read),
    .point_bin    (point_bin),
    .point_data   (point_data)
  );

  always #5 clk = ~clk;

  // vectors
  string       vectors;
  logic [31:0] control [MAX_CASES + 1];
  logic [31:0] points [POINTS];
  logic [31:0] expected [POINTS];
  int          failures = 0;
  int          cycle = 0;
  string       fault;
  int          transform_cycles;
  int          point_latency;

  task automatic fail(input string message);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, message);
    if (failures > 20) begin
      $display("UNIT FAIL");
      $fatal(1, "too many failures");
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bins of the last stage
  bit          checking_bins = 1'b0;
  int          bins_seen = 0;
  bit          seen [POINTS];

  task automatic check_bin(input logic [10:0] number, input logic [31:0] value);
    if (seen[number]) begin
      fail($sformatf("bin %0d written twice", number));
    end
    seen[number] = 1'b1;
    bins_seen++;
    if (value !== expected[number]) begin
      fail($sformatf("bin %0d is %08x, expected %08x", number, value, expected[number]));
    end
  endtask

  always @(posedge clk) begin
    if (reset_n && (bin_write_a || bin_write_b)) begin
      if (!checking_bins) begin
        fail("bin written outside a job");
      end else if (!(bin_write_a && bin_write_b) || bin_number_b != bin_number_a + 11'd1024) begin
        fail("bin ports not paired");
      end else begin
        check_bin(bin_number_a, bin_value_a);
        check_bin(bin_number_b, bin_value_b);
      end
    end
  end

  // job_done is one cycle long and job_busy ends with it
  int done_cycle = -1;

  always @(posedge clk) begin
    if (reset_n && job_done) begin
      if (done_cycle == cycle - 1) begin
        fail("job_done longer than one cycle");
      end
      done_cycle = cycle;
      if (!job_busy) begin
        fail("job_done without job_busy");
      end
    end
  end

  // point reads: the answer is on point_data exactly three cycles after the request
  int          pending_bin [$];
  int          pending_due [$];

  always @(posedge clk) begin
    if (pending_due.size() != 0 && pending_due[0] == cycle) begin
      if (point_data !== expected[pending_bin[0]]) begin
        fail($sformatf("point read of bin %0d gave %08x, expected %08x", pending_bin[0], point_data,
                       expected[pending_bin[0]]));
      end
      void'(pending_bin.pop_front());
      void'(pending_due.pop_front());
    end
  end

  task automatic read_points(input int spacing);
    int order [POINTS];
    for (int k = 0; k < POINTS; k++) begin
      order[k] = k;
    end
    order.shuffle();
    for (int k = 0; k < POINTS; k++) begin
      point_read <= 1'b1;
      point_bin <= 11'(order[k]);
      pending_bin.push_back(order[k]);
      pending_due.push_back(cycle + point_latency);
      @(negedge clk);
      point_read <= 1'b0;
      repeat (spacing == 0 ? 0 : $urandom_range(spacing)) @(negedge clk);
    end
    repeat (point_latency + 2) @(negedge clk);
    if (pending_due.size() != 0) begin
      fail("point reads left unanswered");
    end
  endtask

  // One job: start, loads with the case's gaps, every bin checked, then every bin read back. Inputs
  // change at the falling edge.
  task automatic run_job(input int number, input logic tap, input int gaps, input int reset_at, input bit read_back);
    int start_cycle;
    int load_count;
    int load_cycle;

    $readmemh($sformatf("%s/input_%0d.hex", vectors, number), points);
    $readmemh($sformatf("%s/bins_%0d.hex", vectors, number), expected);
    if (fault == "expected") begin
      expected[5] = expected[5] ^ 32'h0001_0000;
    end
    for (int k = 0; k < POINTS; k++) begin
      seen[k] = 1'b0;
    end
    bins_seen = 0;
    checking_bins = 1'b1;

    job_start <= 1'b1;
    job_tap <= tap;
    start_cycle = cycle;
    @(negedge clk);
    job_start <= 1'b0;
    job_tap <= 1'b0;
    if (!job_busy) begin
      fail("job_busy low in the cycle after job_start");
    end

    load_count = 0;
    while (load_count < 1024) begin
      if (gaps == RANDOM_GAPS && $urandom_range(3) == 0 || gaps == RING_STALLS && (cycle % 32) == 7) begin
        load_valid <= 1'b0;
      end else begin
        load_valid <= 1'b1;
        load_a <= points[load_count];
        load_b <= points[load_count + 1024];
        load_count++;
      end
      @(negedge clk);
    end
    load_valid <= 1'b0;
    load_a <= 'x;
    load_b <= 'x;
    load_cycle = cycle;

    while (!job_done) begin
      if (reset_at > 0 && cycle - start_cycle == reset_at) begin
        reset_n <= 1'b0;
        repeat (3) @(negedge clk);
        reset_n <= 1'b1;
        checking_bins = 1'b0;
        @(negedge clk);
        if (job_busy || job_done) begin
          fail("engine busy after a reset");
        end
        $display("job of case %0d reset after %0d cycles", number, reset_at);
        return;
      end
      if (!job_busy) begin
        fail("job_busy low during a job");
      end
      if (cycle - start_cycle > 4 * TRANSFORM_CYCLES) begin
        fail("job_done never came");
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
    if (job_busy) begin
      fail("job_busy high after job_done");
    end
    checking_bins = 1'b0;

    if (bins_seen != POINTS) begin
      fail($sformatf("%0d bins written, expected %0d", bins_seen, POINTS));
    end
    if (gaps == BACK_TO_BACK && done_cycle - start_cycle != transform_cycles) begin
      fail($sformatf("transform took %0d cycles, expected %0d", done_cycle - start_cycle, transform_cycles));
    end
    $display("case %0d: %s job, job_start to job_done %0d cycles, last load %0d cycles after job_start",
             number, tap ? "tap" : "window", done_cycle - start_cycle, load_cycle - start_cycle);

    if (read_back) begin
      read_points(number % 3);
    end
  endtask

  // the engine clock stops a few cycles after the last request
  task automatic check_idle_clock();
    int edges;
    repeat (6) @(negedge clk);
    edges = engine_edges;
    repeat (100) @(negedge clk);
    if (engine_edges != edges) begin
      fail($sformatf("engine clock ran %0d times while idle", engine_edges - edges));
    end
  endtask

  int engine_edges = 0;

  always @(posedge dut.engine_clock) begin
    engine_edges <= engine_edges + 1;
  end

  int cases;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "give +vectors=DIR");
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    transform_cycles = TRANSFORM_CYCLES + (fault == "cycles" ? 1 : 0);
    point_latency = POINT_LATENCY - (fault == "latency" ? 1 : 0);
    $readmemh($sformatf("%s/control.hex", vectors), control);
    cases = int'(control[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "no cases in %s", vectors);
    end

    repeat (4) @(negedge clk);
    reset_n <= 1'b1;
    repeat (3) @(negedge clk);
    check_idle_clock();

    // a job cut short by a reset must leave the engine ready for the next one
    run_job(0, 1'b0, BACK_TO_BACK, 5000, 1'b0);
    check_idle_clock();

    for (int number = 0; number < cases; number++) begin
      if (number == 1) begin
        case (fault)
          "collision": force dut.write_address0 = dut.read_address0;
          "bank": force dut.read_point_q = dut.read_point_p;
          "clock": force dut.gate_enable = 1'b1;
          default: ;
        endcase
      end
      run_job(number, control[number + 1][0], int'(control[number + 1][7:4]), 0, 1'b1);
      check_idle_clock();
    end

    // the next job starts in the first cycle with job_busy low
    run_job(cases - 1, control[cases][0], BACK_TO_BACK, 0, 1'b0);
    run_job(0, control[1][0], BACK_TO_BACK, 0, 1'b1);

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20ms);
    $display("UNIT FAIL");
    $fatal(1, "watchdog");
  end

endmodule
