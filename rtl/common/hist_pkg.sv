// ----------------------------------------------------------------------------
// hist_pkg.sv : shared sizes, typedefs and shape decode
// ----------------------------------------------------------------------------
package hist_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES        = 32;
  localparam int TIME_BITS    = 12;
  localparam int BANDS        = 8;
  localparam int ROWS_IN_BAND = 4;
  localparam int MACROPIXELS  = 8;
  localparam int BANKS        = 4;
  localparam int BANK_SLOTS   = 8;
  localparam int ADDR_BITS    = 9;
  localparam int WORD_BITS    = 8;
  localparam int BIN_BITS     = 9;
  localparam int COUNT_BITS   = 15;
  localparam int DROP_BITS    = 16;
  localparam int WINDOW_BITS  = 12;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef logic [TIME_BITS-1:0]   time_t;
  typedef logic [WINDOW_BITS-1:0] window_t;
  typedef logic [ADDR_BITS-1:0]   addr_t;

  // One event of a slot, bound for one bank
  typedef struct packed {
    logic  valid;
    addr_t addr;
    logic  half;
  } slot_event_t;

  // --------------------------------------------------------------------------
  // Shape decode
  // --------------------------------------------------------------------------

  // Shape code to log2 of the size: 0 -> 1, 1 -> 2, 2 and 3 -> 4
  function automatic logic [1:0] shape_log2(input logic [1:0] code);
    return (code == 2'd0) ? 2'd0 : ((code == 2'd1) ? 2'd1 : 2'd2);
  endfunction

  // Bank and bank address of word `word` of macropixel `mp`
  function automatic logic [ADDR_BITS+1:0] word_location(input logic [1:0] h_code,
                                                         input logic [2:0] mp,
                                                         input logic [7:0] word);
    if (h_code == 2'd0)
      return {mp[0], word[0], mp[2:1], word[7:1]};
    return {mp[1:0], mp[2], word};
  endfunction

  // Macropixel of a bank word, from the bank and the top address bits
  function automatic logic [2:0] location_macropixel(input logic [1:0] h_code,
                                                     input logic [1:0] bank,
                                                     input logic [1:0] addr_top);
    if (h_code == 2'd0)
      return {addr_top, bank[1]};
    return {addr_top[1], bank};
  endfunction

endpackage
