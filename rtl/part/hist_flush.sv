// ----------------------------------------------------------------------------
// hist_flush.sv : count flush of the band after each subframe
// ----------------------------------------------------------------------------
module hist_flush
  import hist_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  output logic                      read_valid,
  output logic [5:0]                read_addr,
  output logic                      read_next,
  output logic [1:0]                read_row_next,
  input  logic [2*COUNT_BITS-1:0]   read_data,

  output logic                      st_cnt_valid,
  output logic [5:0]                st_cnt_addr,
  output logic [2*COUNT_BITS-1:0]   st_cnt_data
);

  // --------------------------------------------------------------------------
  // Beat counter
  // --------------------------------------------------------------------------
  logic       active;
  logic [5:0] beat;
  logic       active_next;
  logic [5:0] beat_next;

  always_comb begin
    active_next = active;
    beat_next   = beat;
    if (active) begin
      beat_next = beat + 6'd1;
      if (&beat)
        active_next = 1'b0;
    end else if (start) begin
      active_next = 1'b1;
      beat_next   = 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat   <= 6'd0;
    end else begin
      active <= active_next;
      beat   <= beat_next;
    end
  end

  assign read_valid    = active;
  assign read_addr     = beat;
  assign read_next     = active_next;
  assign read_row_next = beat_next[5:4];

  // --------------------------------------------------------------------------
  // Output beat
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      st_cnt_valid <= 1'b0;
    else
      st_cnt_valid <= active;
  end

  always_ff @(posedge clk) begin
    st_cnt_addr <= beat;
    st_cnt_data <= read_data;
  end

endmodule
