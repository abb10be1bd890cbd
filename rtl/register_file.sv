// Main side of the register port, holding the ID register and running one access at a time.
module register_file
  import dsp_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                request_seq,       // fabric domain
  input  logic                fabric_reset_n,    // fabric domain
  input  logic                request_write,     // fabric domain, held while unserved
  input  logic [7:0]          request_addr,
  input  logic [31:0]         request_wdata,
  output logic                served,
  output logic [31:0]         served_rdata,
  output logic                abandon,
  output logic [TILES-1:0]    tile_write,
  output logic [3:0]          tile_offset,
  output logic [31:0]         tile_wdata,
  output logic [1:0]          tile_halves,
  input  logic [32*TILES-1:0] tile_rdata,
  input  logic [TILES-1:0]    tile_busy
);

  localparam logic [31:0] ID_VALUE = {16'h4453, 8'(TILES), 8'(SLICES_PER_TILE)};
  localparam logic [31:0] REVISION_VALUE = 32'd2;
  localparam int CTRL_OFFSET = 5;

  // CROSSING FROM THE FABRIC DOMAIN
  logic sequence_main;
  logic fabric_reset_main_n;

  bit_synchronizer u_sequence_sync (
    .clk      (clk),
    .data_in  (request_seq),
    .data_out (sequence_main)
  );

  bit_synchronizer u_fabric_reset_sync (
    .clk      (clk),
    .data_in  (fabric_reset_n),
    .data_out (fabric_reset_main_n)
  );

  assign abandon = !fabric_reset_main_n;

  // ACCESS CONTROL
  logic executing;
  logic waiting;
  logic capture;
  logic ctrl_access;
  logic complete;

  assign capture = reset_n & fabric_reset_main_n & !executing & !waiting & (sequence_main != served);
  assign complete = reset_n & fabric_reset_main_n & ((executing & !ctrl_access) | (waiting & !(|tile_busy)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      executing <= 1'b0;
      waiting <= 1'b0;
    end else begin
      executing <= capture;
      waiting <= fabric_reset_main_n & ((executing & ctrl_access) | (waiting & (|tile_busy)));
    end
  end

  // A fabric reset clears the record of served requests, because the front end
  // restarts its sequence bit at 0. The main reset leaves it alone so that an
  // acknowledged access is never performed twice.
  always_ff @(posedge clk) begin
    if (!fabric_reset_main_n | complete) begin
      served <= sequence_main;
    end
  end

  // REQUEST COPY
  // The feeder window halves are formed from the request's data as it is
  // copied, because the multiply and the wire to the farthest tile row do not
  // both fit in one cycle.
  logic command_clk;
  logic command_write;
  logic [7:0] command_addr;
  logic [31:0] command_wdata;
  logic [1:0] command_halves;
  logic [6:0] request_base;
  logic [6:0] request_stride;
  logic [6:0] request_last;
  logic [13:0] request_span;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // FEEDER WINDOW HALVES
  assign request_base = request_wdata[6:0];
  assign request_stride = request_wdata[14:8];
  assign request_last = request_wdata[22:16] - 7'd1;
  assign request_span = 14'(request_last) * 14'(request_stride) + 14'(request_base[5:0]);

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_addr <= request_addr;
    command_wdata <= request_wdata;
    command_halves[0] <= (request_span > 14'd63) | !request_base[6];
    command_halves[1] <= (request_span > 14'd63) | request_base[6];
  end

  // DECODE
  logic [TILES-1:0] tile_select;

  for (genvar t = 0; t < TILES; t++) begin : g_select
    assign tile_select[t] = command_addr[7:4] == 4'(t + 1);
  end

  assign tile_offset = command_addr[3:0];
  assign tile_wdata = command_wdata;
  assign tile_halves = command_halves;
  assign tile_write = {TILES{executing & fabric_reset_main_n & command_write}} & tile_select;
  assign ctrl_access = command_write & (|tile_select) & (tile_offset == 4'(CTRL_OFFSET));

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (command_addr == 8'h00) begin
      read_value = ID_VALUE;
    end
    if (command_addr == 8'h01) begin
      read_value = REVISION_VALUE;
    end
    for (int t = 0; t < TILES; t++) begin
      if (tile_select[t]) begin
        read_value = read_value | tile_rdata[32*t +: 32];
      end
    end
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (executing & !command_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    served_rdata <= read_value;
  end

endmodule
