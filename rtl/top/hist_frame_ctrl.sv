// ----------------------------------------------------------------------------
// hist_frame_ctrl.sv : slot filter, reset clear and gap sequencing
// ----------------------------------------------------------------------------
module hist_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Front end
  input  logic        pix_row_valid,
  input  logic [2:0]  pix_band,
  input  logic        pix_sf_end,
  output logic [3:0]  pix_open,
  output logic        pix_busy,

  // Gap work
  input  logic        gap_work_done,
  output logic        gap_start,
  output logic        sweep_start,
  output logic        gap_finish,

  // Reset clear
  output logic        clearing,
  output logic [8:0]  clear_addr,
  output logic        clear_finish,
  output logic        clk_ready,

  // Subframe state
  output logic [2:0]  subframe_band,
  output logic        subframe_ok,
  output logic [2:0]  expected_band,
  output logic        band_known,
  output logic [15:0] frame_count,

  // Events, one cycle after the slot decision
  output logic        accept_event,
  output logic        protocol_event,
  output logic        overrun_event
);

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------
  logic       slot_valid;
  logic [2:0] slot_band;
  logic       slot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_band  <= 3'd0;
      slot_end   <= 1'b0;
    end else begin
      slot_valid <= pix_row_valid;
      slot_band  <= pix_band;
      slot_end   <= pix_sf_end;
    end
  end

  // --------------------------------------------------------------------------
  // Slot filter
  // --------------------------------------------------------------------------
  logic open_q;
  logic in_subframe;
  logic slot_open;
  logic slot_first;
  logic slot_later;
  logic band_match;
  logic same_band;
  logic slot_accept;
  logic slot_protocol;
  logic slot_overrun;
  logic subframe_done;

  assign slot_open     = slot_valid & open_q;
  assign slot_first    = slot_open & ~in_subframe;
  assign slot_later    = slot_open & in_subframe;
  assign band_match   = band_known & (slot_band == expected_band);
  assign same_band   = subframe_ok & (slot_band == subframe_band);
  assign slot_accept   = (slot_first & band_match) | (slot_later & same_band);
  assign slot_protocol = (slot_first & band_known & ~band_match) | (slot_later & subframe_ok & ~same_band);
  assign slot_overrun  = slot_valid & ~open_q;
  assign subframe_done = slot_open & slot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_known    <= 1'b0;
      expected_band <= 3'd0;
      in_subframe   <= 1'b0;
      subframe_ok   <= 1'b0;
      subframe_band <= 3'd0;
    end else begin
      if (slot_first) begin
        subframe_band <= slot_band;
        band_known    <= 1'b1;
        in_subframe   <= ~slot_end;
        subframe_ok   <= band_match;
      end else if (slot_later && slot_end) begin
        in_subframe <= 1'b0;
      end

      if (subframe_done) begin
        expected_band <= (slot_first ? slot_band : subframe_band) + 3'd1;
      end
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_event   <= 1'b0;
      protocol_event <= 1'b0;
      overrun_event  <= 1'b0;
    end else begin
      accept_event   <= slot_accept;
      protocol_event <= slot_protocol;
      overrun_event  <= slot_overrun;
    end
  end

  // --------------------------------------------------------------------------
  // Reset clear
  // --------------------------------------------------------------------------
  logic [8:0] clear_count;

  assign clear_finish = clearing & (clear_count == 9'd511);
  assign clear_addr   = clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_count <= 9'd0;
      clk_ready   <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
      if (clear_finish) begin
        clearing  <= 1'b0;
        clk_ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gap
  // --------------------------------------------------------------------------
  logic       gap_active;
  logic [4:0] start_delay;

  assign gap_finish  = gap_active & gap_work_done;
  assign sweep_start = start_delay[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_active  <= 1'b0;
      gap_start   <= 1'b0;
      start_delay <= 5'd0;
    end else begin
      gap_start   <= subframe_done;
      start_delay <= {start_delay[3:0], gap_start};
      if (subframe_done) begin
        gap_active <= 1'b1;
      end else if (gap_finish) begin
        gap_active <= 1'b0;
      end
    end
  end

  // Partition copies are kept apart, because each one drives a partition 2 mm away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q   <= 1'b0;
      pix_open <= 4'd0;
      pix_busy <= 1'b1;
    end else if (subframe_done) begin
      open_q   <= 1'b0;
      pix_open <= 4'd0;
      pix_busy <= 1'b1;
    end else if (gap_finish || clear_finish) begin
      open_q   <= 1'b1;
      pix_open <= 4'hf;
      pix_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Frame counter
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else if (gap_finish && subframe_ok && (subframe_band == 3'd7)) begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
