// ----------------------------------------------------------------------------
// hist_issue_ctrl.sv : staging issue window and issue flags
// ----------------------------------------------------------------------------
module hist_issue_ctrl
  import hist_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             open,
  input  logic             subframe_end,
  output logic             issue_enable,

  input  logic [BANKS-1:0] bank_issued,
  output logic [BANKS-1:0] pix_issue
);

  // --------------------------------------------------------------------------
  // Issue window
  // --------------------------------------------------------------------------

  // Open covers the edges up to sf+1; the tail adds edges sf+2 to sf+5, so the
  // last slot, which enters staging at sf+4, still issues while staging is full.
  localparam logic [2:0] TAIL_EDGES = 3'd4;

  logic [2:0] tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tail <= 3'd0;
    else if (subframe_end)
      tail <= TAIL_EDGES;
    else if (tail != 3'd0)
      tail <= tail - 3'd1;
  end

  assign issue_enable = open || tail != 3'd0;

  // --------------------------------------------------------------------------
  // Issue flags
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pix_issue <= '0;
    else
      pix_issue <= bank_issued;
  end

endmodule
