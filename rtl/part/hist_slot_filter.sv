// ----------------------------------------------------------------------------
// hist_slot_filter.sv : subframe tracking and slot acceptance
// ----------------------------------------------------------------------------
module hist_slot_filter (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       slot_valid,
  input  logic [2:0] slot_band,
  input  logic       slot_end,
  input  logic       open,
  input  logic       keep_band,

  output logic       accept,
  output logic       subframe_end,
  output logic [2:0] window_band
);

  logic       band_known;
  logic [2:0] expected_band;
  logic       in_subframe;
  logic       subframe_ok;
  logic [2:0] subframe_band;

  logic       band_known_next;
  logic [2:0] expected_band_next;
  logic       in_subframe_next;
  logic       subframe_ok_next;
  logic [2:0] subframe_band_next;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  always_comb begin
    accept             = 1'b0;
    subframe_end       = 1'b0;
    band_known_next    = band_known;
    expected_band_next = expected_band;
    in_subframe_next   = in_subframe;
    subframe_ok_next   = subframe_ok;
    subframe_band_next = subframe_band;

    if (slot_valid && open) begin
      subframe_end = slot_end;

      if (!in_subframe) begin
        subframe_band_next = slot_band;
        band_known_next    = 1'b1;
        in_subframe_next   = !slot_end;
        if (band_known && slot_band == expected_band) begin
          subframe_ok_next = 1'b1;
          accept           = 1'b1;
        end else begin
          subframe_ok_next = 1'b0;
        end
      end else begin
        if (subframe_ok && slot_band == subframe_band)
          accept = 1'b1;
        if (slot_end)
          in_subframe_next = 1'b0;
      end

      if (slot_end)
        expected_band_next = subframe_band_next + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Window band
  // --------------------------------------------------------------------------

  // The band of an accepted slot, known before the decision: a first slot
  // brings its own band, a later one has the subframe's. Open is left out
  // because it arrives late from the top and a slot it refuses has no
  // events. keep_band holds the subframe's band while a sweep result takes
  // its window.
  assign window_band = (slot_valid && !in_subframe && !keep_band) ? slot_band : subframe_band;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_known    <= 1'b0;
      expected_band <= 3'd0;
      in_subframe   <= 1'b0;
      subframe_ok   <= 1'b0;
      subframe_band <= 3'd0;
    end else begin
      band_known    <= band_known_next;
      expected_band <= expected_band_next;
      in_subframe   <= in_subframe_next;
      subframe_ok   <= subframe_ok_next;
      subframe_band <= subframe_band_next;
    end
  end

endmodule
