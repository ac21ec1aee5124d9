// ----------------------------------------------------------------------------
// bank_path_tb.sv : unit testbench of merge, staging and bank
// ----------------------------------------------------------------------------
module bank_path_tb;
  import hist_pkg::*;

  parameter int STAGE_ENTRIES = 8;
  parameter int RANDOM_CYCLES = 20000;

  int seed = 1;

  // --------------------------------------------------------------------------
  // Clock and stimulus
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  slot_event_t slot_events [BANK_SLOTS];
  logic [2:0]  slot_mp     [BANK_SLOTS];
  logic        issue_enable;
  logic        sweep_valid;
  addr_t       sweep_addr;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic [BANK_SLOTS-1:0] update_valid;
  addr_t                 update_addr   [BANK_SLOTS];
  logic [3:0]            update_inc_lo [BANK_SLOTS];
  logic [3:0]            update_inc_hi [BANK_SLOTS];
  logic [2:0]            update_mp     [BANK_SLOTS];

  logic                  op_valid;
  addr_t                 op_addr;
  logic [7:0]            op_inc_lo;
  logic [7:0]            op_inc_hi;
  logic                  op_clear;
  logic                  issue_strobe;
  logic [3:0]            drop_events   [MACROPIXELS];

  logic                  result_valid;
  logic [31:0]           result_data;
  logic                  clearing;

  hist_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_events   (slot_events),
    .slot_mp       (slot_mp),
    .update_valid  (update_valid),
    .update_addr   (update_addr),
    .update_inc_lo (update_inc_lo),
    .update_inc_hi (update_inc_hi),
    .update_mp     (update_mp)
  );

  hist_staging #(
    .STAGE_ENTRIES (STAGE_ENTRIES)
  ) u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .update_valid  (update_valid),
    .update_addr   (update_addr),
    .update_inc_lo (update_inc_lo),
    .update_inc_hi (update_inc_hi),
    .update_mp     (update_mp),
    .issue_enable  (issue_enable),
    .sweep_valid   (sweep_valid),
    .sweep_addr    (sweep_addr),
    .op_valid      (op_valid),
    .op_addr       (op_addr),
    .op_inc_lo     (op_inc_lo),
    .op_inc_hi     (op_inc_hi),
    .op_clear      (op_clear),
    .issue_strobe  (issue_strobe),
    .drop_events   (drop_events)
  );

  hist_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_valid     (op_valid),
    .op_addr      (op_addr),
    .op_inc_lo    (op_inc_lo),
    .op_inc_hi    (op_inc_hi),
    .op_clear     (op_clear),
    .result_valid (result_valid),
    .result_data  (result_data),
    .clearing     (clearing)
  );

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------
  typedef struct {
    bit valid;
    int addr;
    int lo;
    int hi;
    int mp;
  } update_t;

  typedef struct {
    bit live;
    int id;
    int addr;
    int lo;
    int hi;
  } entry_t;

  typedef struct {
    bit valid;
    int addr;
    int lo;
    int hi;
    bit clear;
  } op_t;

  update_t     merged       [BANK_SLOTS];
  entry_t      queue        [$];
  int          hist_lo      [512];
  int          hist_hi      [512];
  logic [31:0] result_queue [$];
  longint      result_due   [$];
  int          drop_now     [MACROPIXELS];
  int          drop_report  [MACROPIXELS];
  op_t         op_expect;
  op_t         op_history   [$];
  bit          sweep_pending;
  int          sweep_pending_addr;
  int          sweep_pending_id;
  int          next_id;

  longint cycle;
  int     errors;
  longint events_sent;
  longint events_dropped;
  longint events_read;
  logic [31:0] last_result;

  // --------------------------------------------------------------------------
  // Reference model of one edge
  // --------------------------------------------------------------------------
  function automatic int saturate(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  task automatic merge_model(output update_t next [BANK_SLOTS]);
    for (int k = 0; k < BANK_SLOTS; k++) begin
      next[k].valid = slot_events[k].valid;
      next[k].addr  = int'(slot_events[k].addr);
      next[k].mp    = int'(slot_mp[k]);
      next[k].lo    = 0;
      next[k].hi    = 0;
      for (int j = 0; j < k; j++)
        if (slot_events[j].valid && slot_events[j].addr == slot_events[k].addr)
          next[k].valid = 1'b0;
      for (int j = 0; j < BANK_SLOTS; j++) begin
        if (slot_events[j].valid && slot_events[j].addr == slot_events[k].addr) begin
          if (slot_events[j].half)
            next[k].hi++;
          else
            next[k].lo++;
        end
      end
    end
  endtask

  task automatic staging_model(output op_t op, output int drops [MACROPIXELS]);
    int occupied;
    int allocated;
    bit found;

    op = '{valid: 1'b0, addr: 0, lo: 0, hi: 0, clear: 1'b0};
    for (int m = 0; m < MACROPIXELS; m++)
      drops[m] = 0;
    occupied = queue.size();

    // Sweep lookup on the state before the edge, taken at the next edge
    begin
      int found_id;
      bit head_hole;
      bit issue;
      found_id  = -1;
      head_hole = queue.size() > 0 && !queue[0].live;
      issue     = !head_hole && issue_enable && !sweep_pending && queue.size() > 0;
      if (sweep_valid)
        foreach (queue[i])
          if (queue[i].live && queue[i].addr == int'(sweep_addr))
            found_id = queue[i].id;

      if (sweep_pending) begin
        op = '{valid: 1'b1, addr: sweep_pending_addr, lo: 0, hi: 0, clear: 1'b1};
        foreach (queue[i]) begin
          if (queue[i].live && queue[i].id == sweep_pending_id) begin
            op.lo         = queue[i].lo;
            op.hi         = queue[i].hi;
            queue[i].live = 1'b0;
          end
        end
      end

      if (head_hole) begin
        void'(queue.pop_front());
      end else if (issue) begin
        op = '{valid: 1'b1, addr: queue[0].addr, lo: queue[0].lo, hi: queue[0].hi, clear: 1'b0};
        void'(queue.pop_front());
      end

      sweep_pending      = sweep_valid;
      sweep_pending_addr = int'(sweep_addr);
      sweep_pending_id   = found_id;
    end

    // Match, allocate, drop
    allocated = 0;
    for (int k = 0; k < BANK_SLOTS; k++) begin
      if (!merged[k].valid)
        continue;
      found = 1'b0;
      foreach (queue[i]) begin
        if (!found && queue[i].live && queue[i].addr == merged[k].addr) begin
          queue[i].lo += merged[k].lo;
          queue[i].hi += merged[k].hi;
          found = 1'b1;
          if (queue[i].lo > 255 || queue[i].hi > 255) begin
            $display("ERROR cycle %0d: stimulus overflows an entry count", cycle);
            errors++;
          end
        end
      end
      if (found)
        continue;
      if (allocated < STAGE_ENTRIES - occupied) begin
        queue.push_back('{live: 1'b1, id: next_id, addr: merged[k].addr, lo: merged[k].lo, hi: merged[k].hi});
        next_id++;
        allocated++;
      end else begin
        drops[merged[k].mp] += merged[k].lo + merged[k].hi;
        events_dropped      += merged[k].lo + merged[k].hi;
      end
    end
  endtask

  task automatic bank_model(input op_t op, input longint edge_number);
    int lo;
    int hi;
    if (!op.valid)
      return;
    lo = saturate(hist_lo[op.addr] + op.lo);
    hi = saturate(hist_hi[op.addr] + op.hi);
    if (op.clear) begin
      result_queue.push_back({16'(hi), 16'(lo)});
      result_due.push_back(edge_number + 5);
      hist_lo[op.addr] = 0;
      hist_hi[op.addr] = 0;
    end else begin
      hist_lo[op.addr] = lo;
      hist_hi[op.addr] = hi;
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks after each edge
  // --------------------------------------------------------------------------
  task automatic check();
    for (int k = 0; k < BANK_SLOTS; k++) begin
      if (update_valid[k] !== merged[k].valid) begin
        $display("ERROR cycle %0d: merge slot %0d valid %b, expected %b", cycle, k, update_valid[k], merged[k].valid);
        errors++;
      end else if (merged[k].valid) begin
        if (int'(update_addr[k]) != merged[k].addr || int'(update_inc_lo[k]) != merged[k].lo ||
            int'(update_inc_hi[k]) != merged[k].hi || int'(update_mp[k]) != merged[k].mp) begin
          $display("ERROR cycle %0d: merge slot %0d got %0d/%0d/%0d, expected %0d/%0d/%0d", cycle, k,
                   update_addr[k], update_inc_lo[k], update_inc_hi[k], merged[k].addr, merged[k].lo, merged[k].hi);
          errors++;
        end
      end
    end

    if (op_valid !== op_expect.valid) begin
      $display("ERROR cycle %0d: op valid %b, expected %b", cycle, op_valid, op_expect.valid);
      errors++;
    end else if (op_expect.valid) begin
      if (int'(op_addr) != op_expect.addr || int'(op_inc_lo) != op_expect.lo ||
          int'(op_inc_hi) != op_expect.hi || op_clear != op_expect.clear) begin
        $display("ERROR cycle %0d: op %0d +%0d/+%0d clear %b, expected %0d +%0d/+%0d clear %b", cycle,
                 op_addr, op_inc_lo, op_inc_hi, op_clear, op_expect.addr, op_expect.lo, op_expect.hi, op_expect.clear);
        errors++;
      end
    end

    if (issue_strobe !== (op_expect.valid && !op_expect.clear)) begin
      $display("ERROR cycle %0d: issue strobe %b", cycle, issue_strobe);
      errors++;
    end

    for (int m = 0; m < MACROPIXELS; m++) begin
      if (int'(drop_events[m]) != drop_report[m]) begin
        $display("ERROR cycle %0d: drop report of mp %0d is %0d, expected %0d", cycle, m, drop_events[m], drop_report[m]);
        errors++;
      end
    end

    if (result_due.size() > 0 && result_due[0] == cycle) begin
      if (result_valid !== 1'b1) begin
        $display("ERROR cycle %0d: sweep result missing", cycle);
        errors++;
      end else if (result_data !== result_queue[0]) begin
        $display("ERROR cycle %0d: sweep result %h, expected %h", cycle, result_data, result_queue[0]);
        errors++;
      end
      last_result  = result_data;
      events_read += longint'(result_data[15:0]) + longint'(result_data[31:16]);
      void'(result_queue.pop_front());
      void'(result_due.pop_front());
    end else if (result_valid !== 1'b0) begin
      $display("ERROR cycle %0d: unexpected sweep result %h", cycle, result_data);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // One cycle
  // --------------------------------------------------------------------------
  task automatic step();
    update_t next_merged [BANK_SLOTS];
    op_t     op;
    int      drops [MACROPIXELS];

    for (int k = 0; k < BANK_SLOTS; k++)
      if (slot_events[k].valid)
        events_sent++;
    merge_model(next_merged);
    staging_model(op, drops);
    bank_model(op, cycle + 1);

    @(posedge clk);
    cycle++;
    merged      = next_merged;
    drop_report = drop_now;
    drop_now    = drops;
    op_expect   = op;
    if (op.valid)
      op_history.push_back(op);

    @(negedge clk);
    check();
  endtask

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  // Macropixel of a bank address as for a 4-high shape in bank 1
  function automatic logic [2:0] mp_of(input int addr);
    return {addr[8], 2'd1};
  endfunction

  task automatic idle_inputs();
    for (int k = 0; k < BANK_SLOTS; k++) begin
      slot_events[k] = '{valid: 1'b0, addr: '0, half: 1'b0};
      slot_mp[k]     = 3'd1;
    end
    sweep_valid = 1'b0;
    sweep_addr  = '0;
  endtask

  task automatic put_event(input int slot, input int addr, input bit half);
    slot_events[slot] = '{valid: 1'b1, addr: addr_t'(addr), half: half};
    slot_mp[slot]     = mp_of(addr);
  endtask

  task automatic idle(input int cycles);
    idle_inputs();
    repeat (cycles)
      step();
  endtask

  // One sweep read of a word with issue off, waiting for its result
  task automatic sweep_check(input int addr, input logic [31:0] expected);
    logic save;
    save         = issue_enable;
    issue_enable = 1'b0;
    idle_inputs();
    sweep_valid  = 1'b1;
    sweep_addr   = addr_t'(addr);
    step();
    idle_inputs();
    repeat (7)
      step();
    if (last_result !== expected) begin
      $display("ERROR cycle %0d: word %0d swept %h, expected %h", cycle, addr, last_result, expected);
      errors++;
    end
    issue_enable = save;
  endtask

  // Sweep of every word, then the staging must be empty
  task automatic full_sweep();
    issue_enable = 1'b0;
    for (int a = 0; a < 512; a++) begin
      idle_inputs();
      sweep_valid = 1'b1;
      sweep_addr  = addr_t'(a);
      step();
    end
    idle(STAGE_ENTRIES + 8);
    if (u_staging.occupied != '0 || u_staging.entry_valid != '0 || queue.size() != 0) begin
      $display("ERROR cycle %0d: staging not empty after the sweep", cycle);
      errors++;
    end
    for (int a = 0; a < 512; a++) begin
      if (hist_lo[a] != 0 || hist_hi[a] != 0) begin
        $display("ERROR: model word %0d not cleared", a);
        errors++;
      end
    end
  endtask

  // Consecutive slots of one event each, issue on, starting from an empty staging
  task automatic pattern(input int words [$]);
    int start;
    issue_enable = 1'b1;
    start        = op_history.size();
    foreach (words[i]) begin
      idle_inputs();
      put_event(0, words[i], i[0]);
      step();
    end
    idle(12);
    for (int i = 0; i < words.size(); i++) begin
      if (op_history[start + i].addr != words[i]) begin
        $display("ERROR: pattern op %0d went to word %0d, expected %0d", i, op_history[start + i].addr, words[i]);
        errors++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  int     words [$];
  longint drops_before;
  int     mark;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    idle_inputs();
    issue_enable = 1'b0;
    cycle        = 0;
    errors       = 0;
    for (int a = 0; a < 512; a++) begin
      hist_lo[a] = 0;
      hist_hi[a] = 0;
    end
    for (int m = 0; m < MACROPIXELS; m++) begin
      drop_now[m]    = 0;
      drop_report[m] = 0;
    end
    for (int k = 0; k < BANK_SLOTS; k++)
      merged[k] = '{valid: 1'b0, addr: 0, lo: 0, hi: 0, mp: 0};
    op_expect = '{valid: 1'b0, addr: 0, lo: 0, hi: 0, clear: 1'b0};
    sweep_pending = 1'b0;
    next_id       = 0;

    // Reset clear: 512 writes from the first edge after release
    repeat (3)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int e = 1; e <= 512; e++) begin
      step();
      if (clearing !== (e < 512)) begin
        $display("ERROR edge %0d after release: clearing %b", e, clearing);
        errors++;
      end
    end
    full_sweep();
    $display("reset clear done, errors %0d", errors);

    // R1: words X, Y, X and X, Y, Z, X on consecutive ops
    issue_enable = 1'b1;
    idle_inputs();
    for (int k = 0; k < 5; k++)
      put_event(k, 100, k >= 3);
    step();
    idle_inputs();
    put_event(0, 101, 1'b0);
    step();
    idle(10);
    pattern('{100, 101, 100});
    pattern('{100, 101, 102, 100});
    pattern('{100, 100, 100, 100});
    pattern('{100, 101, 102, 103, 100});
    pattern('{100, 101, 100, 101, 100});
    pattern('{300, 101, 300, 102, 300, 300});
    sweep_check(100, {16'd5, 16'd13});
    sweep_check(101, {16'd6, 16'd1});
    sweep_check(102, {16'd1, 16'd2});
    sweep_check(103, {16'd1, 16'd0});
    sweep_check(300, {16'd1, 16'd3});
    $display("forwarding patterns done, errors %0d", errors);

    // R2: an update meets the entry that issues at the same edge
    issue_enable = 1'b0;
    idle_inputs();
    for (int k = 0; k < 3; k++)
      put_event(k, 200, 1'b0);
    step();
    idle(2);
    idle_inputs();
    put_event(0, 200, 1'b1);
    put_event(1, 200, 1'b1);
    step();
    issue_enable = 1'b1;
    mark         = op_history.size();
    idle(10);
    if (op_history.size() != mark + 2 || op_history[mark].hi != 0 || op_history[mark + 1].hi != 2) begin
      $display("ERROR: issuing entry took a match");
      errors++;
    end
    sweep_check(200, {16'd2, 16'd3});
    $display("issue-edge match done, errors %0d", errors);

    // Clear op followed at once by an update of the same word
    issue_enable = 1'b1;
    idle_inputs();
    for (int k = 0; k < 5; k++)
      put_event(k, 220, 1'b0);
    step();
    idle(10);
    idle_inputs();
    put_event(0, 220, 1'b0);
    step();
    idle_inputs();
    sweep_valid = 1'b1;
    sweep_addr  = addr_t'(220);
    step();
    idle(10);
    if (result_queue.size() != 0 || last_result != {16'd0, 16'd5}) begin
      $display("ERROR: sweep of word 220 returned %h", last_result);
      errors++;
    end
    sweep_check(220, {16'd0, 16'd1});

    // Clear op of a pending entry, then updates of the same word
    issue_enable = 1'b0;
    idle_inputs();
    put_event(0, 210, 1'b0);
    step();
    idle(2);
    idle_inputs();
    sweep_valid = 1'b1;
    sweep_addr  = addr_t'(210);
    put_event(0, 210, 1'b1);
    step();
    issue_enable = 1'b1;
    idle_inputs();
    put_event(0, 210, 1'b0);
    step();
    idle(10);
    sweep_check(210, {16'd1, 16'd1});
    $display("clear then update done, errors %0d", errors);

    // R3: read-through sum saturates per half
    issue_enable = 1'b1;
    for (int i = 0; i < 8192; i++) begin
      idle_inputs();
      for (int k = 0; k < 8; k++)
        put_event(k, 400, 1'b0);
      step();
    end
    for (int i = 0; i < 8192; i++) begin
      idle_inputs();
      for (int k = 0; k < ((i == 8191) ? 6 : 8); k++)
        put_event(k, 400, 1'b1);
      step();
    end
    idle(10);
    issue_enable = 1'b0;
    idle_inputs();
    put_event(0, 400, 1'b0);
    put_event(1, 400, 1'b0);
    put_event(2, 400, 1'b1);
    put_event(3, 400, 1'b1);
    step();
    idle(3);
    sweep_check(400, 32'hFFFF_FFFF);
    sweep_check(400, 32'h0000_0000);
    $display("saturation done, errors %0d", errors);

    // Full staging: drops per macropixel, and no match or room from the issuing entry
    issue_enable   = 1'b0;
    events_sent    = 0;
    events_read    = 0;
    events_dropped = 0;
    drops_before   = events_dropped;
    for (int s = 0; s < (STAGE_ENTRIES + 7) / 8 + 1; s++) begin
      idle_inputs();
      for (int k = 0; k < 8; k++) begin
        put_event(k, 16 + 8*s + k + ((k >= 4) ? 256 : 0), 1'b0);
        if (k == 7)
          put_event(k, 16 + 8*s + 3, 1'b1);
      end
      step();
    end
    issue_enable = 1'b1;
    idle_inputs();
    put_event(0, 16, 1'b1);
    put_event(1, 500, 1'b1);
    step();
    idle(STAGE_ENTRIES + 8);
    if (events_dropped == drops_before) begin
      $display("ERROR: full staging dropped nothing");
      errors++;
    end
    full_sweep();
    if (events_sent != events_read + events_dropped) begin
      $display("ERROR: %0d events sent, %0d read, %0d dropped", events_sent, events_read, events_dropped);
      errors++;
    end
    $display("full staging done: %0d events dropped, errors %0d", events_dropped - drops_before, errors);

    // Random traffic on few words, then the sweep
    begin
      int pool [$];
      int burst;
      events_sent    = 0;
      events_read    = 0;
      events_dropped = 0;
      pool = '{7, 8, 9, 263, 264, 40, 41, 300};
      burst = 0;
      for (int i = 0; i < RANDOM_CYCLES; i++) begin
        idle_inputs();
        for (int k = 0; k < 8; k++)
          if ($urandom_range(99) < 60)
            put_event(k, pool[$urandom_range(pool.size() - 1)], 1'($urandom_range(1)));
        if (burst > 0) begin
          burst--;
          issue_enable = 1'b0;
        end else begin
          issue_enable = 1'b1;
          if ($urandom_range(99) < 8)
            burst = $urandom_range(6);
        end
        if ($urandom_range(99) < 4) begin
          sweep_valid = 1'b1;
          sweep_addr  = addr_t'(pool[$urandom_range(pool.size() - 1)]);
        end
        step();
      end
      issue_enable = 1'b1;
      idle(STAGE_ENTRIES + 8);
      full_sweep();
      if (events_sent != events_read + events_dropped) begin
        $display("ERROR: %0d events sent, %0d read, %0d dropped", events_sent, events_read, events_dropped);
        errors++;
      end
      $display("random traffic done: %0d events sent, %0d read, %0d dropped, errors %0d",
               events_sent, events_read, events_dropped, errors);
    end

    // Random traffic on many words, staging often full
    begin
      int burst;
      events_sent    = 0;
      events_read    = 0;
      events_dropped = 0;
      burst = 0;
      for (int i = 0; i < RANDOM_CYCLES; i++) begin
        idle_inputs();
        for (int k = 0; k < 8; k++)
          if ($urandom_range(99) < 50)
            put_event(k, $urandom_range(24) + ((k >= 4) ? 256 : 0), 1'($urandom_range(1)));
        if (burst > 0) begin
          burst--;
          issue_enable = 1'b0;
        end else begin
          issue_enable = 1'b1;
          if ($urandom_range(99) < 10)
            burst = $urandom_range(4);
        end
        step();
      end
      issue_enable = 1'b1;
      idle(STAGE_ENTRIES + 8);
      full_sweep();
      if (events_sent != events_read + events_dropped) begin
        $display("ERROR: %0d events sent, %0d read, %0d dropped", events_sent, events_read, events_dropped);
        errors++;
      end
      $display("wide random traffic done: %0d events sent, %0d read, %0d dropped, errors %0d",
               events_sent, events_read, events_dropped, errors);
    end

    if (errors != 0)
      $fatal(1, "FAIL: %0d errors (STAGE_ENTRIES %0d, seed %0d)", errors, STAGE_ENTRIES, seed);
    $display("PASS (STAGE_ENTRIES %0d, seed %0d, %0d cycles)", STAGE_ENTRIES, seed, cycle);
    $finish;
  end

endmodule
