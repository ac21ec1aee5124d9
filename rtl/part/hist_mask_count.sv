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
  input  logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      events,

  input  logic                  mask_valid,
  input  logic [5:0]            mask_addr,
  input  logic [1:0]            mask_data,

  input  logic                  flush_valid,
  input  logic [5:0]            flush_addr,
  output logic [2*COUNT_BITS-1:0] flush_data
);

  typedef logic [COUNT_BITS-1:0] count_t;

  logic [LANES-1:0] mask_next [ROWS_IN_BAND];
  logic [LANES-1:0] mask_cur  [ROWS_IN_BAND];
  count_t           count     [ROWS_IN_BAND][LANES];

  // --------------------------------------------------------------------------
  // Next mask set
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < ROWS_IN_BAND; row++) begin : g_mask_next
    logic             row_clk;
    logic [LANES-1:0] row_mask;

    hist_clock_gate u_gate (
      .clk         (clk),
      .enable      (mask_valid && mask_addr[5:4] == row),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_mask <= '0;
      end else begin
        for (int pair = 0; pair < LANES/2; pair++) begin
          if (mask_addr[3:0] == 4'(pair))
            row_mask[2*pair +: 2] <= mask_data;
        end
      end
    end

    assign mask_next[row] = row_mask;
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

  assign events = accept ? (lane_valid & ~mask_cur[row_in_band]) : '0;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  count_t           lane_next [LANES];
  logic [LANES-1:0] count_we  [ROWS_IN_BAND];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      count_t current;
      current = count[row_in_band][lane];
      if (flush_valid)
        lane_next[lane] = '0;
      else if (&current)
        lane_next[lane] = current;
      else
        lane_next[lane] = current + count_t'(1);
    end

    for (int row = 0; row < ROWS_IN_BAND; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        count_we[row][lane] = (accept && lane_valid[lane] && row_in_band == 2'(row)) ||
                              (flush_valid && flush_addr[5:4] == 2'(row) && flush_addr[3:0] == 4'(lane/2));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < ROWS_IN_BAND; row++)
        for (int lane = 0; lane < LANES; lane++)
          count[row][lane] <= '0;
    end else begin
      for (int row = 0; row < ROWS_IN_BAND; row++)
        for (int lane = 0; lane < LANES; lane++)
          if (count_we[row][lane])
            count[row][lane] <= lane_next[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Flush read
  // --------------------------------------------------------------------------
  assign flush_data = {count[flush_addr[5:4]][{flush_addr[3:0], 1'b1}],
                       count[flush_addr[5:4]][{flush_addr[3:0], 1'b0}]};

endmodule
