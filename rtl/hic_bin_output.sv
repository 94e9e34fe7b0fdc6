// Two-entry bin buffer and the bin output register at the east edge
module hic_bin_output (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        result_valid,
  input  logic [15:0] result_i,
  input  logic [15:0] result_q,
  input  logic [10:0] result_index,
  output logic        buffer_full,

  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q,
  output logic [10:0] bin_index,
  output logic        last_taken
);

  localparam logic [10:0] LAST_BIN = 11'd1692;

  logic [42:0] entry [2];
  logic [1:0]  count;
  logic        write_pointer;
  logic        read_pointer;
  logic        load;
  logic        pop;

  // bin_ready enables the output register without a register of its own, so a bin leaves exactly once, in the
  // cycle where bin_valid and bin_ready are both high. An empty register loads too, so bin_valid never waits for
  // bin_ready.
  assign load = bin_ready || !bin_valid;
  assign pop = load && count != 2'd0;
  assign buffer_full = count == 2'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(result_valid) - 2'(pop);
      if (result_valid) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      entry[write_pointer] <= {result_index, result_q, result_i};
    end
  end

  // output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bin_valid <= 1'b0;
    end else if (load) begin
      bin_valid <= count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {bin_index, bin_q, bin_i} <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= bin_valid && bin_ready && bin_index == LAST_BIN;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(result_valid && buffer_full));
    end
  end

endmodule
