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

  // The enable is a flop because the staging issue path is deep. It follows
  // open a cycle late, which only delays the first issue after a gap while
  // staging is still empty. The tail keeps it set for the edges sf+2 to sf+5,
  // so a subframe of N slots gets N issue edges.
  localparam logic [1:0] TAIL_EDGES = 2'd3;

  logic [1:0] tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail         <= 2'd0;
      issue_enable <= 1'b0;
    end else begin
      if (subframe_end)
        tail <= TAIL_EDGES;
      else if (tail != 2'd0)
        tail <= tail - 2'd1;
      issue_enable <= open || tail != 2'd0;
    end
  end

endmodule
