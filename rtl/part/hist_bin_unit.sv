// ----------------------------------------------------------------------------
// hist_bin_unit.sv : bin and bank address of one slot event
// ----------------------------------------------------------------------------
module hist_bin_unit
  import hist_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  shape_h,
  input  logic [1:0]  bin_width,
  input  logic        valid,
  input  time_t       event_time,
  input  window_t     window,
  input  logic [2:0]  mp,

  output slot_event_t slot_event
);

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  // Each unit registers the applied bin width and height from the ports, so
  // that their selects have a small fan-out. The slot sampled at the gap-end
  // edge e reaches this stage after edge e+1, when the copy already holds
  // the new values.
  logic [1:0] width_code;
  logic [1:0] height_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_code  <= 2'd0;
      height_code <= 2'd2;
    end else begin
      width_code  <= bin_width;
      height_code <= shape_h;
    end
  end

  // --------------------------------------------------------------------------
  // Difference and range
  // --------------------------------------------------------------------------
  logic [TIME_BITS:0] diff;
  logic               in_range;
  logic [BIN_BITS-1:0] bin;

  assign diff = {1'b0, event_time} - {1'b0, window};

  always_comb begin
    case (width_code)
      2'd0:    in_range = !diff[12] && diff[11:9] == 3'd0;
      2'd1:    in_range = !diff[12] && diff[11:10] == 2'd0;
      2'd2:    in_range = !diff[12] && !diff[11];
      default: in_range = !diff[12];
    endcase
  end

  assign bin = BIN_BITS'(diff[11:0] >> width_code);

  // --------------------------------------------------------------------------
  // Bank address
  // --------------------------------------------------------------------------
  logic [1:0] bank;
  addr_t      addr;
  logic       bank_ok;

  assign {bank, addr} = word_location(height_code, mp, bin[8:1]);
  assign bank_ok      = bank == 2'(BANK);

  // --------------------------------------------------------------------------
  // Slot event register
  // --------------------------------------------------------------------------
  logic  event_valid;
  addr_t event_addr;
  logic  event_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= valid && in_range && bank_ok;
  end

  // The address loads only with a valid slot; the merge reads it under
  // event_valid alone.
  always_ff @(posedge clk) begin
    if (valid) begin
      event_addr <= addr;
      event_half <= bin[0];
    end
  end

  assign slot_event = '{valid: event_valid, addr: event_addr, half: event_half};

endmodule
