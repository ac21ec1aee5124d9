// ----------------------------------------------------------------------------
// hist_perf.sv : bank update and accepted slot counters
// ----------------------------------------------------------------------------
module hist_perf (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][3:0] pix_issue,
  input  logic            accept_event,
  input  logic            gap_finish,
  input  logic            subframe_ok,
  output logic [31:0]     perf_updates,
  output logic [31:0]     perf_slots
);

  // --------------------------------------------------------------------------
  // Issue bits, registered beside each partition
  // --------------------------------------------------------------------------
  logic [15:0] issue_bits;
  logic [4:0]  issue_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bits <= 16'd0;
    end else begin
      issue_bits <= pix_issue;
    end
  end

  always_comb begin
    issue_sum = 5'd0;
    for (int i = 0; i < 16; i++) begin
      issue_sum = issue_sum + {4'd0, issue_bits[i]};
    end
  end

  // --------------------------------------------------------------------------
  // Running counts and snapshots
  // --------------------------------------------------------------------------
  logic [4:0]  issue_count;
  logic [31:0] update_total;
  logic [31:0] slot_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count  <= 5'd0;
      update_total <= 32'd0;
      slot_total   <= 32'd0;
      perf_updates <= 32'd0;
      perf_slots   <= 32'd0;
    end else begin
      issue_count <= issue_sum;
      if (gap_finish) begin
        update_total <= 32'd0;
        slot_total   <= 32'd0;
        if (subframe_ok) begin
          perf_updates <= update_total;
          perf_slots   <= slot_total;
        end
      end else begin
        update_total <= update_total + {27'd0, issue_count};
        slot_total   <= slot_total + {31'd0, accept_event};
      end
    end
  end

endmodule
