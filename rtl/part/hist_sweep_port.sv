// ----------------------------------------------------------------------------
// hist_sweep_port.sv : sweep read-and-clear requests and results
// ----------------------------------------------------------------------------
module hist_sweep_port
  import hist_pkg::*;
#(
  parameter int BANK_LATENCY = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           shape_h,

  input  logic                 pk_req,
  input  logic [2:0]           pk_mp,
  input  logic [WORD_BITS-1:0] pk_word,

  output logic [BANKS-1:0]     sweep_valid,
  output addr_t                sweep_addr,
  input  logic [BANKS-1:0]     result_valid,
  input  logic [31:0]          result_data [BANKS],

  input  window_t              band_windows [MACROPIXELS],
  input  logic [DROP_BITS-1:0] drop_count   [MACROPIXELS],
  output logic                 drop_clear,
  output logic [2:0]           drop_clear_mp,

  output logic                 pk_rvalid,
  output logic [31:0]          pk_rdata,
  output window_t              pk_window,
  output logic [DROP_BITS-1:0] pk_drops
);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // The bank and address are decoded ahead of the register so that staging
  // sees the sweep straight from flops.
  logic [1:0] pk_bank;
  addr_t      pk_addr;
  logic       request_first;
  logic [2:0] request_mp;

  assign {pk_bank, pk_addr} = word_location(shape_h, pk_mp, pk_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_first <= 1'b0;
      sweep_valid   <= '0;
    end else begin
      request_first <= pk_req && pk_word == '0;
      for (int bank = 0; bank < BANKS; bank++)
        sweep_valid[bank] <= pk_req && pk_bank == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    request_mp <= pk_mp;
    sweep_addr <= pk_addr;
  end

  // --------------------------------------------------------------------------
  // Request tags in flight
  // --------------------------------------------------------------------------

  // Only the first word of a macropixel needs its tag, and the banks return
  // results in request order at a fixed latency, so a delay line is enough.
  // BANK_LATENCY counts the edges from this register to the bank result flops
  // (staging lookup, issue register and the bank pipeline).
  logic       tag_first [BANK_LATENCY];
  logic [2:0] tag_mp    [BANK_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < BANK_LATENCY; stage++)
        tag_first[stage] <= 1'b0;
    end else begin
      tag_first[0] <= request_first;
      for (int stage = 1; stage < BANK_LATENCY; stage++)
        tag_first[stage] <= tag_first[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_mp[0] <= request_mp;
    for (int stage = 1; stage < BANK_LATENCY; stage++)
      tag_mp[stage] <= tag_mp[stage-1];
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  logic [31:0] result_any;
  logic        result_first;
  logic [2:0]  result_mp;

  always_comb begin
    result_any = '0;
    for (int bank = 0; bank < BANKS; bank++)
      result_any = result_any | ({32{result_valid[bank]}} & result_data[bank]);
  end

  assign result_first  = tag_first[BANK_LATENCY-1];
  assign result_mp     = tag_mp[BANK_LATENCY-1];
  assign drop_clear    = result_first;
  assign drop_clear_mp = result_mp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pk_rvalid <= 1'b0;
    else
      pk_rvalid <= |result_valid;
  end

  always_ff @(posedge clk) begin
    pk_rdata  <= result_any;
    pk_window <= band_windows[result_mp];
    pk_drops  <= drop_count[result_mp];
  end

endmodule
