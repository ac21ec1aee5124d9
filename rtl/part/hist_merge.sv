// ----------------------------------------------------------------------------
// hist_merge.sv : same-word merge of one slot's bank events
// ----------------------------------------------------------------------------
module hist_merge
  import hist_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  slot_event_t           slot_events   [BANK_SLOTS],
  input  logic [2:0]            slot_mp       [BANK_SLOTS],

  output logic [BANK_SLOTS-1:0] update_valid,
  output addr_t                 update_addr   [BANK_SLOTS],
  output logic [3:0]            update_inc_lo [BANK_SLOTS],
  output logic [3:0]            update_inc_hi [BANK_SLOTS],
  output logic [2:0]            update_mp     [BANK_SLOTS]
);

  // --------------------------------------------------------------------------
  // Same-word compare
  // --------------------------------------------------------------------------

  // same_word[k][j], j > k: events k and j are both valid and in one word
  logic [BANK_SLOTS-1:0] same_word [BANK_SLOTS];

  always_comb begin
    for (int k = 0; k < BANK_SLOTS; k++) begin
      for (int j = 0; j < BANK_SLOTS; j++) begin
        if (j > k)
          same_word[k][j] = slot_events[k].valid && slot_events[j].valid && slot_events[j].addr == slot_events[k].addr;
        else
          same_word[k][j] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word updates
  // --------------------------------------------------------------------------

  // An event opens a word update when no lower slot holds the same word; the
  // update keeps that slot position, so updates stay ordered by lowest slot.
  // Only the update of the lowest slot is used, so its count takes the
  // higher slots alone.
  logic [BANK_SLOTS-1:0] first;
  logic [BANK_SLOTS-1:0] members_lo [BANK_SLOTS];
  logic [BANK_SLOTS-1:0] members_hi [BANK_SLOTS];
  logic [BANK_SLOTS-1:0] halves;
  logic [BANK_SLOTS-1:0] own;

  always_comb begin
    for (int j = 0; j < BANK_SLOTS; j++)
      halves[j] = slot_events[j].half;

    for (int k = 0; k < BANK_SLOTS; k++) begin
      first[k] = slot_events[k].valid;
      for (int j = 0; j < k; j++)
        first[k] = first[k] && !same_word[j][k];
      own           = BANK_SLOTS'(1) << k;
      members_lo[k] = (same_word[k] | own) & ~halves;
      members_hi[k] = (same_word[k] | own) & halves;
    end
  end

  // Balanced population count of one slot mask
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
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_valid <= '0;
    else
      update_valid <= first;
  end

  // A slot's update loads only with its event (update_valid implies it);
  // the staging reads it under update_valid alone.
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANK_SLOTS; k++) begin
      if (slot_events[k].valid) begin
        update_addr[k]   <= slot_events[k].addr;
        update_inc_lo[k] <= count_ones(members_lo[k]);
        update_inc_hi[k] <= count_ones(members_hi[k]);
        update_mp[k]     <= slot_mp[k];
      end
    end
  end

endmodule
