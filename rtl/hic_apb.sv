// APB slave on pclk. A transfer is captured in its access phase and handed to the core clock domain as a
// four-phase request, with address, direction and write data held until the acknowledge comes back. The
// transfer then ends with apb_ready for one cycle, and the next one is taken only after the acknowledge has
// fallen again. Write data and the read data of an error are returned as zero on apb_rdata.
module hic_apb (
  input  logic        pclk,
  input  logic        reset_n,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [7:0]  apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_seen;
  logic releasing;
  logic taking;
  logic finishing;

  hic_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign taking = !request && !releasing && apb_sel && apb_enable;
  assign finishing = request && acknowledge_seen;

  // held transfer
  always_ff @(posedge pclk) begin
    if (taking) begin
      request_write <= apb_write;
      request_address <= apb_addr;
      request_wdata <= apb_wdata;
    end
  end

  // handshake and response
  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= finishing;
      apb_slverr <= finishing && response_error;

      if (finishing) begin
        request <= 1'b0;
        releasing <= 1'b1;
        apb_rdata <= (request_write || response_error) ? '0 : response_rdata;
      end else if (releasing && !acknowledge_seen) begin
        releasing <= 1'b0;
      end else if (taking) begin
        request <= 1'b1;
      end
    end
  end

endmodule
