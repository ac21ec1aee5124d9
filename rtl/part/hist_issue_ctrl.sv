// ----------------------------------------------------------------------------
// hist_issue_ctrl.sv : staging issue window after each subframe
// ----------------------------------------------------------------------------
module hist_issue_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic open,
  input  logic subframe_end,
  output logic issue_enable
);

  // --------------------------------------------------------------------------
  // Issue window
  // --------------------------------------------------------------------------

  // Open covers the issue edges up to sf+1 and the tail adds sf+2 to sf+5, so
  // a subframe of N slots gets N issue edges however late its events arrive.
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

endmodule
