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
  logic [16:0] update_low;
  logic [15:0] update_high;
  logic [16:0] slot_low;
  logic [15:0] slot_high;

  // Each count is split into two 16-bit halves with the carry held for a cycle,
  // which settles thousands of cycles before the snapshot at the gap end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count  <= 5'd0;
      update_low   <= 17'd0;
      update_high  <= 16'd0;
      slot_low     <= 17'd0;
      slot_high    <= 16'd0;
      perf_updates <= 32'd0;
      perf_slots   <= 32'd0;
    end else begin
      issue_count <= issue_sum;
      if (gap_finish) begin
        update_low  <= 17'd0;
        update_high <= 16'd0;
        slot_low    <= 17'd0;
        slot_high   <= 16'd0;
        if (subframe_ok) begin
          perf_updates <= {update_high + {15'd0, update_low[16]}, update_low[15:0]};
          perf_slots   <= {slot_high + {15'd0, slot_low[16]}, slot_low[15:0]};
        end
      end else begin
        update_low  <= {1'b0, update_low[15:0]} + {12'd0, issue_count};
        update_high <= update_high + {15'd0, update_low[16]};
        slot_low    <= {1'b0, slot_low[15:0]} + {16'd0, accept_event};
        slot_high   <= slot_high + {15'd0, slot_low[16]};
      end
    end
  end

endmodule
