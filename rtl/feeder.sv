// Feeder of one tile, reading the buffer SRAM and queueing each slice's B lane.
module feeder
  import dsp_pkg::*;
#(
  localparam int BANKS = (SLICES_PER_TILE + 1) / 2,
  localparam int DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          stop,
  input  logic                          start,
  input  logic [6:0]                    base,
  input  logic [6:0]                    stride,
  input  logic [6:0]                    count,       // 0 means 128
  input  logic [SLICES_PER_TILE-1:0]    op_valid,
  output logic                          ram_ren,
  output logic [6:0]                    ram_raddr,
  input  logic [64*BANKS-1:0]           ram_rdata,
  output logic [32*SLICES_PER_TILE-1:0] feed_b,
  output logic                          running,
  output logic                          overflow
);

  localparam int S = SLICES_PER_TILE;
  localparam int HELD_W = 8;
  localparam int POINTER_W = $clog2(DEPTH);

  logic clear;

  assign clear = !reset_n | stop;

  // WINDOW COPY
  logic window_clk;
  logic [6:0] window_base;
  logic [6:0] window_stride;
  logic [6:0] window_last;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_base <= base;
    window_stride <= stride;
    window_last <= count - 7'd1;
  end

  // READ ISSUE
  logic fetching;
  logic in_flight;
  logic issue;
  logic [6:0] remaining;
  logic [S-1:0] pop;
  logic [S-1:0] low;
  logic [S-1:0] primed;
  logic [S-1:0] holding;

  assign issue = fetching & (|low);

  // The SRAM reads the current address in every cycle of a run. The issue
  // decision depends on this edge's operations, so it only chooses whether the
  // word is kept at the next edge, which keeps the port inputs off the SRAM pins.
  assign ram_ren = fetching;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetching <= 1'b0;
      running <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (start) begin
        fetching <= 1'b1;
      end
      if (fetching & holding[0]) begin
        running <= 1'b1;
      end
      in_flight <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ram_raddr <= base;
      remaining <= count - 7'd1;
    end else if (issue) begin
      if (remaining == 7'd0) begin
        ram_raddr <= window_base;
        remaining <= window_last;
      end else begin
        ram_raddr <= ram_raddr + window_stride;
        remaining <= remaining - 7'd1;
      end
    end
  end

  // SLICE QUEUES
  logic [S-1:0] lost;

  for (genvar s = 0; s < S; s++) begin : g_slice
    logic [31:0] lane;
    logic [31:0] queue [DEPTH];
    logic [31:0] b_word;
    logic [HELD_W-1:0] held;
    logic [HELD_W-1:0] held_next;
    logic [HELD_W-1:0] held_without_pop;
    logic [HELD_W-1:0] held_with_pop;
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;
    logic lane_lost;
    logic full;
    logic to_b;
    logic from_queue;
    logic to_queue;
    logic b_load;
    logic b_clk;

    assign lane = ram_rdata[32*s +: 32];

    // An operation counts from the edge after the slice's first word reaches
    // B, also while the feeder is still prefetching, so that an operation
    // presented during a start takes the word that it sees and the next one
    // takes the following word.
    assign holding[s] = held != '0;
    assign pop[s] = op_valid[s] & holding[s];
    assign full = held == HELD_W'(DEPTH + 1);
    assign to_b = in_flight & ((held == '0) | ((held == HELD_W'(1)) & pop[s]));
    assign from_queue = pop[s] & primed[s];
    assign lost[s] = in_flight & !pop[s] & full & !lane_lost;
    assign to_queue = in_flight & !to_b & !lost[s];

    // The count goes on after the lane is lost, saturating, because the read
    // rule follows the slice with the most operations whether its lane is
    // intact or not. Both outcomes are formed from registers, so that the
    // late operation valid only selects between them.
    assign held_without_pop = held + HELD_W'(in_flight & (held != '1));
    assign held_with_pop = held + HELD_W'(in_flight) - HELD_W'(1);
    assign held_next = pop[s] ? held_with_pop : held_without_pop;
    assign low[s] = pop[s] ? (held_with_pop <= HELD_W'(1)) : (held_without_pop <= HELD_W'(1));
    assign primed[s] = held >= HELD_W'(2);

    always_ff @(posedge clk) begin
      if (clear) begin
        held <= '0;
        lane_lost <= 1'b0;
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        held <= held_next;
        if (lost[s]) begin
          lane_lost <= 1'b1;
        end
        if (from_queue) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (to_queue) begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
    end

    // QUEUE ENTRIES
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [31:0] word;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (to_queue & (write_pointer == POINTER_W'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= lane;
      end

      assign queue[e] = word;
    end

    // B REGISTER
    assign b_load = clear | to_b | from_queue;

    clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_load),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    always_ff @(posedge b_clk) begin
      if (clear) begin
        b_word <= '0;
      end else if (primed[s]) begin
        b_word <= queue[read_pointer];
      end else begin
        b_word <= lane;
      end
    end

    assign feed_b[32*s +: 32] = b_word;
  end

  assign overflow = |lost;

endmodule
