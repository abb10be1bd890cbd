// Fabric side of the register port, passing one request at a time to the main domain.
module register_frontend
  import dsp_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             request_seq,
  output logic             request_write,
  output logic [7:0]       request_addr,
  output logic [31:0]      request_wdata,
  input  logic             served,          // main domain
  input  logic [31:0]      served_rdata,    // main domain, stable once served
  input  logic [TILES-1:0] wr_error,
  output logic [TILES-1:0] error_clear
);

  localparam int STATUS_OFFSET = 6;
  localparam int WR_ERROR_BIT = 2;

  // ECHO OF THE MAIN SIDE
  logic echo;

  bit_synchronizer u_echo_sync (
    .clk      (clk),
    .data_in  (served),
    .data_out (echo)
  );

  // HANDSHAKE
  logic busy;
  logic armed;
  logic resetting;
  logic start;
  logic finish;

  assign start = !busy & armed & reg_req & (echo == request_seq);
  assign finish = busy & (echo == request_seq);

  // A low sample of reg_req at any edge of a fabric reset arms the front end,
  // so that a request raised as the reset ends is served. The first edge of
  // the reset drops an arming from before it, so that a request held high
  // through the whole reset still waits for reg_req to fall.
  always_ff @(posedge clk) begin
    resetting <= !reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      reg_ack <= 1'b0;
      armed <= !reg_req | (armed & resetting);
      request_seq <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        request_seq <= !request_seq;
      end
      if (finish) begin
        busy <= 1'b0;
        reg_ack <= 1'b1;
      end
      if (reg_ack & !reg_req) begin
        reg_ack <= 1'b0;
      end
      if (finish) begin
        armed <= 1'b0;
      end else if (!reg_req) begin
        armed <= 1'b1;
      end
    end
  end

  // REQUEST CAPTURE
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // WRITE ERROR BITS OF STATUS
  logic [TILES-1:0] status_hit;
  logic error_bit;

  for (genvar t = 0; t < TILES; t++) begin : g_status
    assign status_hit[t] = request_addr == 8'(16 * (t + 1) + STATUS_OFFSET);
    assign error_clear[t] = finish & status_hit[t] & request_write & request_wdata[WR_ERROR_BIT];
  end

  assign error_bit = |(status_hit & wr_error);

  // READ DATA CAPTURE
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= served_rdata | (32'(error_bit) << WR_ERROR_BIT);
  end

endmodule
