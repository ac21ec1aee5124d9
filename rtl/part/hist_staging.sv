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

  typedef logic [INDEX_BITS-1:0]    index_t;
  typedef logic [STAGE_ENTRIES-1:0] entries_t;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Occupied entries run from the head to the tail in arrival order. Each is
  // valid, or a hole left by a sweep until the head passes it.
  entries_t   entry_valid;
  entries_t   occupied;
  addr_t      entry_addr   [STAGE_ENTRIES];
  logic [7:0] entry_cnt_lo [STAGE_ENTRIES];
  logic [7:0] entry_cnt_hi [STAGE_ENTRIES];

  index_t     head;
  entries_t   head_onehot;
  entries_t   tail_onehot;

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
  // Sweep lookup
  // --------------------------------------------------------------------------

  // The lookup is registered and the hit entry is taken one edge later, which
  // keeps the sweep compare off the match path. An entry that left in between
  // is not valid any more and gives nothing.
  logic     sweep_taking;
  addr_t    sweep_taking_addr;
  entries_t sweep_found;
  entries_t sweep_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_taking <= 1'b0;
      sweep_found  <= '0;
    end else begin
      sweep_taking <= sweep_valid;
      for (int e = 0; e < STAGE_ENTRIES; e++)
        sweep_found[e] <= sweep_valid && entry_valid[e] && entry_addr[e] == sweep_addr;
    end
  end

  always_ff @(posedge clk) begin
    sweep_taking_addr <= sweep_addr;
  end

  assign sweep_take = sweep_found & entry_valid;

  // --------------------------------------------------------------------------
  // Head and issue
  // --------------------------------------------------------------------------
  logic     head_valid;
  logic     issue_allowed;
  logic     issue_go;
  logic     pop;
  entries_t leaving;

  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++)
      head_onehot[e] = head == index_t'(e);
  end

  assign head_valid = entry_valid[head];

  // A sweep op takes the issue register, so the head waits for that cycle.
  assign issue_allowed = issue_enable && !sweep_taking;
  assign issue_go      = issue_allowed && head_valid;

  // The head steps over a hole without an op, with or without issue enable,
  // so the buffer is empty again shortly after a sweep.
  assign pop = issue_go || (occupied[head] && !head_valid);

  // Validity of the head is left out here because matches need it anyway.
  assign leaving = sweep_take | (head_onehot & {STAGE_ENTRIES{issue_allowed}});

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

  // The n-th unmatched update goes to the entry n places past the tail if
  // that entry is free. Free entries are those not occupied before the edge,
  // so the entry issued at this edge is not free yet. Updates that reach no
  // free entry are dropped.
  logic [3:0]            rank      [BANK_SLOTS];
  index_t                offset    [STAGE_ENTRIES];
  logic [BANK_SLOTS-1:0] fill      [STAGE_ENTRIES];
  logic [BANK_SLOTS-1:0] placed;
  logic [BANK_SLOTS-1:0] dropped;
  entries_t              filled;

  always_comb begin
    for (int k = 0; k < BANK_SLOTS; k++)
      rank[k] = count_ones(unmatched & ((8'd1 << k) - 8'd1));

    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      offset[e] = '0;
      for (int o = 0; o < STAGE_ENTRIES; o++)
        if (tail_onehot[(e - o + STAGE_ENTRIES) % STAGE_ENTRIES])
          offset[e] = offset[e] | index_t'(o);
    end

    placed = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      for (int k = 0; k < BANK_SLOTS; k++) begin
        fill[e][k] = !occupied[e] && unmatched[k] && rank[k] == 4'(offset[e]);
        placed[k]  = placed[k] || fill[e][k];
      end
      filled[e] = fill[e] != '0;
    end
    dropped = unmatched & ~placed;
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  // At most 8 events a cycle reach an entry, and an entry waits at most
  // STAGE_ENTRIES cycles while issue is enabled, so the 8-bit counts cannot
  // wrap and need no saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= filled | (entry_valid & ~leaving);
  end

  // At most one update fills or matches an entry, so one AND-OR select takes
  // its counts either way. A count adds zero when nothing matches.
  logic [BANK_SLOTS-1:0] take     [STAGE_ENTRIES];
  addr_t                 take_addr [STAGE_ENTRIES];
  logic [3:0]            take_lo   [STAGE_ENTRIES];
  logic [3:0]            take_hi   [STAGE_ENTRIES];

  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      take[e]      = fill[e] | match[e];
      take_addr[e] = '0;
      take_lo[e]   = '0;
      take_hi[e]   = '0;
      for (int k = 0; k < BANK_SLOTS; k++) begin
        take_addr[e] = take_addr[e] | ({ADDR_BITS{take[e][k]}} & update_addr[k]);
        take_lo[e]   = take_lo[e] | ({4{take[e][k]}} & update_inc_lo[k]);
        take_hi[e]   = take_hi[e] | ({4{take[e][k]}} & update_inc_hi[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      if (filled[e]) begin
        entry_addr[e]   <= take_addr[e];
        entry_cnt_lo[e] <= 8'(take_lo[e]);
        entry_cnt_hi[e] <= 8'(take_hi[e]);
      end else begin
        entry_cnt_lo[e] <= entry_cnt_lo[e] + 8'(take_lo[e]);
        entry_cnt_hi[e] <= entry_cnt_hi[e] + 8'(take_hi[e]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head, tail and occupancy
  // --------------------------------------------------------------------------

  // Filled entries form one run from the tail, and the new tail is the entry
  // that ends the run. A run over every entry leaves the tail in place.
  entries_t tail_next;

  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      if (filled == '0 || filled == '1)
        tail_next[e] = tail_onehot[e];
      else
        tail_next[e] = filled[(e + STAGE_ENTRIES - 1) % STAGE_ENTRIES] && !filled[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail_onehot <= entries_t'(1);
      occupied    <= '0;
    end else begin
      if (pop)
        head <= (head == index_t'(STAGE_ENTRIES - 1)) ? '0 : head + 1'b1;
      tail_onehot <= tail_next;
      occupied    <= filled | (occupied & ~(head_onehot & {STAGE_ENTRIES{pop}}));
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
      sweep_cnt_lo = sweep_cnt_lo | ({8{sweep_take[e]}} & entry_cnt_lo[e]);
      sweep_cnt_hi = sweep_cnt_hi | ({8{sweep_take[e]}} & entry_cnt_hi[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid     <= 1'b0;
      op_clear     <= 1'b0;
      issue_strobe <= 1'b0;
    end else begin
      op_valid     <= sweep_taking || issue_go;
      op_clear     <= sweep_taking;
      issue_strobe <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_taking) begin
      op_addr   <= sweep_taking_addr;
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
