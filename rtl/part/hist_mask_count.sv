// ----------------------------------------------------------------------------
// hist_mask_count.sv : pixel masks and event counters of the band
// ----------------------------------------------------------------------------
module hist_mask_count
  import hist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  open,
  input  logic                  accept,
  input  logic [1:0]            row_in_band,
  input  logic [1:0]            row_next,
  input  logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      unmasked,

  input  logic                  mask_valid,
  input  logic [5:0]            mask_addr,
  input  logic [1:0]            mask_data,

  input  logic                  flush_valid,
  input  logic [5:0]            flush_addr,
  input  logic                  flush_next,
  input  logic [1:0]            flush_row_next,
  output logic [2*COUNT_BITS-1:0] flush_data
);

  typedef logic [COUNT_BITS-1:0] count_t;

  logic [LANES-1:0] mask_next [ROWS_IN_BAND];
  logic [LANES-1:0] mask_cur  [ROWS_IN_BAND];
  count_t           count     [ROWS_IN_BAND][LANES];

  // --------------------------------------------------------------------------
  // Next mask set
  // --------------------------------------------------------------------------

  // Each pair of mask bits has its own clock gate, so a beat loads its pair
  // without a hold multiplexer on the other bits.
  for (genvar row = 0; row < ROWS_IN_BAND; row++) begin : g_mask_row
    for (genvar pair = 0; pair < LANES/2; pair++) begin : g_mask_pair
      logic       pair_clk;
      logic [1:0] pair_mask;

      hist_clock_gate u_gate (
        .clk         (clk),
        .enable      (mask_valid && mask_addr == 6'(row*16 + pair)),
        .test_enable (test_mode),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n)
          pair_mask <= 2'b00;
        else
          pair_mask <= mask_data;
      end

      assign mask_next[row][2*pair +: 2] = pair_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Current mask set
  // --------------------------------------------------------------------------

  // The copy runs on every edge while the partition is closed, so the last
  // copy lands on the edge where open rises and a slot sampled there is masked.
  logic cur_clk;

  hist_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (!open),
    .test_enable (test_mode),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < ROWS_IN_BAND; row++)
        mask_cur[row] <= '0;
    end else begin
      for (int row = 0; row < ROWS_IN_BAND; row++)
        mask_cur[row] <= mask_next[row];
    end
  end

  // The slot registers apply the accept decision, so that open, which
  // arrives late from the top, stays off the lane shift.
  assign unmasked = lane_valid & ~mask_cur[row_in_band];

  // --------------------------------------------------------------------------
  // Lane read and increment
  // --------------------------------------------------------------------------

  // The flush reads a row through the same lane multiplexers as the slots
  // and writes zero back through the same path. The row select is set up a
  // cycle ahead, from the pins and the flush's next beat, in flops with a
  // copy for each lane pair, so that it reaches the wide multiplexers
  // straight from flops.
  localparam int SELECT_COPIES = LANES / 2;

  // Saturating increment in two halves, the upper one picked incremented by
  // the carry of the lower, so no carry ripples through all 15 bits
  localparam int LOW_BITS = 8;

  function automatic count_t increment(input count_t value);
    logic [LOW_BITS:0]              low;
    logic [COUNT_BITS-LOW_BITS-1:0] high_up;
    logic [COUNT_BITS-LOW_BITS-1:0] high;
    low     = {1'b0, value[LOW_BITS-1:0]} + 1'b1;
    high_up = value[COUNT_BITS-1:LOW_BITS] + 1'b1;
    high    = low[LOW_BITS] ? high_up : value[COUNT_BITS-1:LOW_BITS];
    if (&value)
      return value;
    return {high, low[LOW_BITS-1:0]};
  endfunction

  logic [1:0] read_row  [SELECT_COPIES];
  count_t     current   [LANES];
  count_t     lane_next [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++)
        read_row[copy] <= '0;
    end else begin
      for (int copy = 0; copy < SELECT_COPIES; copy++)
        read_row[copy] <= flush_next ? flush_row_next : row_next;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      current[lane] = count[read_row[lane / 2]][lane];
      lane_next[lane] = flush_valid ? '0 : increment(current[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // One clock gate per counter replaces a hold multiplexer on each of its
  // 15 flops.
  for (genvar row = 0; row < ROWS_IN_BAND; row++) begin : g_count_row
    for (genvar lane = 0; lane < LANES; lane++) begin : g_count_lane
      logic   counter_clk;
      logic   write;
      count_t value;

      assign write = (accept && lane_valid[lane] && row_in_band == 2'(row)) ||
                     (flush_valid && flush_addr == 6'(row*16 + lane/2));

      hist_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_mode),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n)
          value <= '0;
        else
          value <= lane_next[lane];
      end

      assign count[row][lane] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Flush read
  // --------------------------------------------------------------------------
  assign flush_data = {current[{flush_addr[3:0], 1'b1}], current[{flush_addr[3:0], 1'b0}]};

endmodule
