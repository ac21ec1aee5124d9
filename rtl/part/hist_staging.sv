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

  typedef logic [STAGE_ENTRIES-1:0] entries_t;

  // Rotation of an entry vector by one place towards higher entries
  function automatic entries_t rotate(input entries_t bits);
    return {bits[STAGE_ENTRIES-2:0], bits[STAGE_ENTRIES-1]};
  endfunction

  // Sum of two one-hot counts, none set past STAGE_ENTRIES - 1
  function automatic entries_t count_add(input entries_t a, input entries_t b);
    entries_t sum;
    for (int o = 0; o < STAGE_ENTRIES; o++) begin
      sum[o] = 1'b0;
      for (int i = 0; i <= o; i++)
        sum[o] = sum[o] || (a[i] && b[o-i]);
    end
    return sum;
  endfunction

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

  entries_t   head_onehot;
  entries_t   tail_onehot;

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
  logic     head_hole;
  logic     issue_allowed;
  logic     issue_go;
  logic     pop;
  entries_t leaving;
  entries_t matchable;

  assign head_valid = |(head_onehot & entry_valid);
  assign head_hole  = |(head_onehot & occupied & ~entry_valid);

  // A sweep op takes the issue register, so the head waits for that cycle.
  assign issue_allowed = issue_enable && !sweep_taking;
  assign issue_go      = issue_allowed && head_valid;

  // The head steps over a hole without an op, with or without issue enable,
  // so the buffer is empty again shortly after a sweep.
  assign pop = issue_go || head_hole;

  // Validity of the head is left out here because matches need it anyway.
  assign leaving = sweep_take | (head_onehot & {STAGE_ENTRIES{issue_allowed}});

  // head_ready is the head while no sweep op is due, set up a cycle ahead so
  // that the match sees the leaving entries one gate after the flops.
  entries_t head_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_ready <= entries_t'(1);
    else
      head_ready <= (pop ? rotate(head_onehot) : head_onehot) & {STAGE_ENTRIES{!sweep_valid}};
  end

  assign matchable = entry_valid & ~sweep_found & ~(head_ready & {STAGE_ENTRIES{issue_enable}});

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
        match[e][k] = update_valid[k] && matchable[e] && entry_addr[e] == update_addr[k];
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
  //
  // Ranks are one-hot counts, summed in a prefix tree of log2(BANK_SLOTS)
  // levels. A count of STAGE_ENTRIES or more has no bit set and can never
  // fill. offset[e] marks the place of entry e past the tail if it is free.
  localparam int LEVELS = $clog2(BANK_SLOTS);

  entries_t              prefix    [LEVELS+1][BANK_SLOTS];
  entries_t              rank      [BANK_SLOTS];
  entries_t              offset    [STAGE_ENTRIES];
  entries_t              free_rank;
  logic [BANK_SLOTS-1:0] placed;
  logic [BANK_SLOTS-1:0] dropped;

  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++)
      for (int o = 0; o < STAGE_ENTRIES; o++)
        offset[e][o] = tail_onehot[(e - o + STAGE_ENTRIES) % STAGE_ENTRIES] && !occupied[e];

    free_rank = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++)
      free_rank = free_rank | offset[e];
  end

  always_comb begin
    for (int k = 0; k < BANK_SLOTS; k++)
      prefix[0][k] = unmatched[k] ? entries_t'(2) : entries_t'(1);

    for (int level = 0; level < LEVELS; level++) begin
      for (int k = 0; k < BANK_SLOTS; k++) begin
        if (k[level])
          prefix[level+1][k] = count_add(prefix[level][((k >> level) << level) - 1], prefix[level][k]);
        else
          prefix[level+1][k] = prefix[level][k];
      end
    end

    rank[0] = entries_t'(1);
    for (int k = 1; k < BANK_SLOTS; k++)
      rank[k] = prefix[LEVELS][k-1];

    for (int k = 0; k < BANK_SLOTS; k++)
      placed[k] = (rank[k] & free_rank) != '0;
    dropped = unmatched & ~placed;
  end

  // --------------------------------------------------------------------------
  // Compaction of the unmatched updates
  // --------------------------------------------------------------------------

  // The fill data does not wait for the ranks: a merge tree packs the
  // unmatched updates in order, so that packed_update[LEVELS][n] is the n-th
  // one. At each level a block takes its left half's packed updates and then
  // its right half's, chosen by the one-hot count of the left half. The top
  // bit of a packed update tells that it exists.
  localparam int UPDATE_BITS = 1 + ADDR_BITS + 8;

  typedef logic [UPDATE_BITS-1:0] update_t;
  typedef logic [BANK_SLOTS:0]    count_t;

  update_t packed_update [LEVELS+1][BANK_SLOTS];
  count_t  block_count   [LEVELS+1][BANK_SLOTS];

  always_comb begin
    for (int k = 0; k < BANK_SLOTS; k++) begin
      packed_update[0][k] = {unmatched[k], update_addr[k], update_inc_lo[k], update_inc_hi[k]};
      block_count[0][k]   = unmatched[k] ? count_t'(2) : count_t'(1);
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int base = 0; base < BANK_SLOTS; base += 2 << level) begin
        int size;
        size = 1 << level;

        block_count[level+1][base] = '0;
        for (int left = 0; left <= size; left++)
          for (int right = 0; right <= size; right++)
            block_count[level+1][base][left+right] = block_count[level+1][base][left+right] ||
              (block_count[level][base][left] && block_count[level][base+size][right]);

        for (int i = 0; i < 2*size; i++) begin
          packed_update[level+1][base+i] = '0;
          for (int left = 0; left <= size; left++) begin
            if (i < left)
              packed_update[level+1][base+i] = packed_update[level+1][base+i] |
                ({UPDATE_BITS{block_count[level][base][left]}} & packed_update[level][base+i]);
            else if (i - left < size)
              packed_update[level+1][base+i] = packed_update[level+1][base+i] |
                ({UPDATE_BITS{block_count[level][base][left]}} & packed_update[level][base+size+i-left]);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  // A free entry never matches and an occupied one is never filled, so the
  // entry registers choose by occupancy alone, which is known early. A free
  // entry loads the packed update of its place, and only entry_valid tells
  // whether it was filled.
  entries_t   filled;
  addr_t      fill_addr [STAGE_ENTRIES];
  logic [3:0] fill_lo   [STAGE_ENTRIES];
  logic [3:0] fill_hi   [STAGE_ENTRIES];
  logic [3:0] match_lo  [STAGE_ENTRIES];
  logic [3:0] match_hi  [STAGE_ENTRIES];

  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      update_t fill_update;
      fill_update = '0;
      for (int o = 0; o < STAGE_ENTRIES && o < BANK_SLOTS; o++)
        fill_update = fill_update | ({UPDATE_BITS{offset[e][o]}} & packed_update[LEVELS][o]);
      {filled[e], fill_addr[e], fill_lo[e], fill_hi[e]} = fill_update;

      match_lo[e] = '0;
      match_hi[e] = '0;
      for (int k = 0; k < BANK_SLOTS; k++) begin
        match_lo[e] = match_lo[e] | ({4{match[e][k]}} & update_inc_lo[k]);
        match_hi[e] = match_hi[e] | ({4{match[e][k]}} & update_inc_hi[k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= filled | (entry_valid & ~leaving);
  end

  // At most 8 events a cycle reach an entry, and an entry waits at most
  // STAGE_ENTRIES cycles while issue is enabled, so the 8-bit counts cannot
  // wrap and need no saturation.
  always_ff @(posedge clk) begin
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      if (occupied[e]) begin
        entry_cnt_lo[e] <= entry_cnt_lo[e] + 8'(match_lo[e]);
        entry_cnt_hi[e] <= entry_cnt_hi[e] + 8'(match_hi[e]);
      end else begin
        entry_addr[e]   <= fill_addr[e];
        entry_cnt_lo[e] <= 8'(fill_lo[e]);
        entry_cnt_hi[e] <= 8'(fill_hi[e]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head, tail and occupancy
  // --------------------------------------------------------------------------

  // Filled entries form one run from the tail, and the new tail is the entry
  // that ends the run. No run, or a run over every entry, leaves the tail in
  // place.
  entries_t run_end;
  entries_t tail_next;

  always_comb begin
    for (int e = 0; e < STAGE_ENTRIES; e++)
      run_end[e] = filled[(e + STAGE_ENTRIES - 1) % STAGE_ENTRIES] && !filled[e];
    tail_next = run_end | (tail_onehot & {STAGE_ENTRIES{run_end == '0}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_onehot <= entries_t'(1);
      tail_onehot <= entries_t'(1);
      occupied    <= '0;
    end else begin
      if (pop)
        head_onehot <= rotate(head_onehot);
      tail_onehot <= tail_next;
      occupied    <= filled | (occupied & ~(head_onehot & {STAGE_ENTRIES{pop}}));
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  logic [7:0] sweep_cnt_lo;
  logic [7:0] sweep_cnt_hi;
  addr_t      head_addr;
  logic [7:0] head_cnt_lo;
  logic [7:0] head_cnt_hi;

  always_comb begin
    sweep_cnt_lo = '0;
    sweep_cnt_hi = '0;
    head_addr    = '0;
    head_cnt_lo  = '0;
    head_cnt_hi  = '0;
    for (int e = 0; e < STAGE_ENTRIES; e++) begin
      sweep_cnt_lo = sweep_cnt_lo | ({8{sweep_take[e]}} & entry_cnt_lo[e]);
      sweep_cnt_hi = sweep_cnt_hi | ({8{sweep_take[e]}} & entry_cnt_hi[e]);
      head_addr    = head_addr | ({ADDR_BITS{head_onehot[e]}} & entry_addr[e]);
      head_cnt_lo  = head_cnt_lo | ({8{head_onehot[e]}} & entry_cnt_lo[e]);
      head_cnt_hi  = head_cnt_hi | ({8{head_onehot[e]}} & entry_cnt_hi[e]);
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
      op_addr   <= head_addr;
      op_inc_lo <= head_cnt_lo;
      op_inc_hi <= head_cnt_hi;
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
