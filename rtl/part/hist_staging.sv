// ----------------------------------------------------------------------------
// hist_staging.sv : pending word updates of one bank
// ----------------------------------------------------------------------------
module hist_staging
  import hist_pkg::*;
#(
  parameter int STAGE_ENTRIES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Word updates of one slot
  input  logic [BANK_SLOTS-1:0] update_valid,
  input  addr_t                 update_addr   [BANK_SLOTS],
  input  logic [3:0]            update_inc_lo [BANK_SLOTS],
  input  logic [3:0]            update_inc_hi [BANK_SLOTS],
  input  logic [2:0]            update_mp     [BANK_SLOTS],

  // Issue and sweep
  input  logic                  issue_enable,
  input  logic                  sweep_valid,
  input  addr_t                 sweep_addr,

  // Bank op
  output logic                  op_valid,
  output addr_t                 op_addr,
  output logic [7:0]            op_inc_lo,
  output logic [7:0]            op_inc_hi,
  output logic                  op_clear,
  output logic                  issue_strobe,

  // Dropped events per macropixel
  output logic [3:0]            drop_events   [MACROPIXELS]
);

  localparam int INDEX_BITS = $clog2(STAGE_ENTRIES);
  localparam int USED_BITS = $clog2(STAGE_ENTRIES + 1);

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [USED_BITS-1:0] used_t;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [STAGE_ENTRIES-1:0] entry_valid;
  addr_t                    entry_addr   [STAGE_ENTRIES];
  logic [7:0]               entry_cnt_lo [STAGE_ENTRIES];
  logic [7:0]               entry_cnt_hi [STAGE_ENTRIES];

  index_t head;
  index_t tail;
  used_t used;

  // --------------------------------------------------------------------------
  // Balanced population count of one slot mask
  // --------------------------------------------------------------------------
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++)
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 2; i++)
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // --------------------------------------------------------------------------
  // Head, issue and sweep lookup
  // --------------------------------------------------------------------------
  logic                     head_valid;
  logic                     issue_go;
  logic                     pop;
  logic [STAGE_ENTRIES-1:0] sweep_hit;
  logic [STAGE_ENTRIES-1:0] leaving;

  assign head_valid = entry_valid[head];

  // A sweep op takes the issue register, so the head waits for that cycle.
  assign issue_go = issue_enable && !sweep_valid && head_valid;

  // Sweep invalidations leave holes between head and tail; the head steps
  // over a hole without an op, so the span is empty again after the sweep.
  assign pop = issue_go || (!head_valid && used != '0);

  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      sweep_hit[e] = sweep_valid && entry_valid[e] && entry_addr[e] == sweep_addr;
      leaving[e]   = sweep_hit[e] || (issue_go && index_t'(e) == head);
    end
  end

  // --------------------------------------------------------------------------
  // Match
  // --------------------------------------------------------------------------

  // The entry leaving at this edge takes no match, so its update allocates.
  logic [BANK_SLOTS-1:0] match    [STAGE_ENTRIES];
  logic [BANK_SLOTS-1:0] matched;
  logic [BANK_SLOTS-1:0] unmatched;

  always_comb begin
    matched = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      for (int k = 0; k < BANK_SLOTS; k++) begin
        match[e][k] = update_valid[k] && entry_valid[e] && !leaving[e] && entry_addr[e] == update_addr[k];
        matched[k]  = matched[k] || match[e][k];
      end
    end
    unmatched = update_valid & ~matched;
  end

  // --------------------------------------------------------------------------
  // Allocate
  // --------------------------------------------------------------------------
  logic [3:0]            rank  [BANK_SLOTS];
  logic [3:0]            waiting;
  used_t                free;
  used_t                allocated;
  logic [BANK_SLOTS-1:0] dropped;

  // Free counts entries valid before the edge, so a leaving entry is not free.
  assign free = used_t'(STAGE_ENTRIES) - used;

  always_comb begin
    for (int k = 0; k < BANK_SLOTS; k++) begin
      rank[k]    = count_ones(unmatched & ((8'd1 << k) - 8'd1));
      dropped[k] = unmatched[k] && 5'(rank[k]) >= 5'(free);
    end
    waiting = count_ones(unmatched);
    if (5'(waiting) < 5'(free))
      allocated = used_t'(waiting);
    else
      allocated = free;
  end

  // Offset of each entry from the tail; entries within `free` of it are empty
  index_t                   offset    [STAGE_ENTRIES];
  logic [STAGE_ENTRIES-1:0] open_slot;
  logic [BANK_SLOTS-1:0]    fill      [STAGE_ENTRIES];

  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      if (index_t'(e) >= tail)
        offset[e] = index_t'(e) - tail;
      else
        offset[e] = index_t'(5'(e + STAGE_ENTRIES) - 5'(tail));
      open_slot[e] = 5'(offset[e]) < 5'(free);
      for (int k = 0; k < BANK_SLOTS; k++)
        fill[e][k] = open_slot[e] && unmatched[k] && rank[k] == 4'(offset[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  // At most 8 events a cycle reach an entry, and an entry waits at most
  // STAGE_ENTRIES cycles while issue is enabled, so the 8-bit counts cannot
  // wrap and need no saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < STAGE_ENTRIES; e++) begin
        if (fill[e] != '0)
          entry_valid[e] <= 1'b1;
        else if (leaving[e])
          entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      if (fill[e] != '0) begin
        for (int k = 0; k < BANK_SLOTS; k++) begin
          if (fill[e][k]) begin
            entry_addr[e]   <= update_addr[k];
            entry_cnt_lo[e] <= 8'(update_inc_lo[k]);
            entry_cnt_hi[e] <= 8'(update_inc_hi[k]);
          end
        end
      end else begin
        for (int k = 0; k < BANK_SLOTS; k++) begin
          if (match[e][k]) begin
            entry_cnt_lo[e] <= entry_cnt_lo[e] + 8'(update_inc_lo[k]);
            entry_cnt_hi[e] <= entry_cnt_hi[e] + 8'(update_inc_hi[k]);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  index_t                  head_next;
  logic [INDEX_BITS:0]     tail_sum;

  assign head_next = (head == index_t'(STAGE_ENTRIES - 1)) ? '0 : head + 1'b1;
  assign tail_sum  = {1'b0, tail} + (INDEX_BITS+1)'(allocated);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (pop)
        head <= head_next;
      if (tail_sum >= (INDEX_BITS+1)'(STAGE_ENTRIES))
        tail <= index_t'(tail_sum - (INDEX_BITS+1)'(STAGE_ENTRIES));
      else
        tail <= index_t'(tail_sum);
      used <= used - used_t'(pop) + allocated;
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  logic [7:0] sweep_cnt_lo;
  logic [7:0] sweep_cnt_hi;

  always_comb begin
    sweep_cnt_lo = '0;
    sweep_cnt_hi = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      sweep_cnt_lo = sweep_cnt_lo | ({8{sweep_hit[e]}} & entry_cnt_lo[e]);
      sweep_cnt_hi = sweep_cnt_hi | ({8{sweep_hit[e]}} & entry_cnt_hi[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid     <= 1'b0;
      op_clear     <= 1'b0;
      issue_strobe <= 1'b0;
    end else begin
      op_valid     <= sweep_valid || issue_go;
      op_clear     <= sweep_valid;
      issue_strobe <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      op_addr   <= sweep_addr;
      op_inc_lo <= sweep_cnt_lo;
      op_inc_hi <= sweep_cnt_hi;
    end else begin
      op_addr   <= entry_addr[head];
      op_inc_lo <= entry_cnt_lo[head];
      op_inc_hi <= entry_cnt_hi[head];
    end
  end

  // --------------------------------------------------------------------------
  // Drop report
  // --------------------------------------------------------------------------

  // The word updates of one slot in one bank share mp[1:0] in every shape and
  // differ at most in mp[2], so two sums per cycle cover every macropixel.
  logic [3:0]            drop_size  [BANK_SLOTS];
  logic [BANK_SLOTS-1:0] drop_upper;
  logic [1:0]            drop_low;
  logic [1:0]            low_next;

  always_comb begin
    low_next = '0;
    for (int k = 0; k < BANK_SLOTS; k++)
      low_next = low_next | (update_valid[k] ? update_mp[k][1:0] : 2'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < BANK_SLOTS; k++)
        drop_size[k] <= '0;
      drop_upper <= '0;
      drop_low   <= '0;
    end else begin
      for (int k = 0; k < BANK_SLOTS; k++) begin
        drop_size[k]  <= dropped[k] ? update_inc_lo[k] + update_inc_hi[k] : 4'd0;
        drop_upper[k] <= update_mp[k][2];
      end
      drop_low <= low_next;
    end
  end

  // Sum per group, a balanced tree because the stage ends in a register
  logic [3:0] group_size [2][BANK_SLOTS];
  logic [3:0] pair_sum   [2][4];
  logic [3:0] quad_sum   [2][2];
  logic [3:0] report_sum [2];
  logic [1:0] report_low;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < BANK_SLOTS; k++)
        group_size[g][k] = (drop_upper[k] == 1'(g)) ? drop_size[k] : 4'd0;
      for (int i = 0; i < 4; i++)
        pair_sum[g][i] = group_size[g][2*i] + group_size[g][2*i+1];
      for (int i = 0; i < 2; i++)
        quad_sum[g][i] = pair_sum[g][2*i] + pair_sum[g][2*i+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_sum[0] <= '0;
      report_sum[1] <= '0;
      report_low    <= '0;
    end else begin
      report_sum[0] <= quad_sum[0][0] + quad_sum[0][1];
      report_sum[1] <= quad_sum[1][0] + quad_sum[1][1];
      report_low    <= drop_low;
    end
  end

  always_comb begin
    for (int m = 0; m < MACROPIXELS; m++) begin
      if (2'(m) == report_low)
        drop_events[m] = report_sum[m / 4];
      else
        drop_events[m] = '0;
    end
  end

endmodule
