// ----------------------------------------------------------------------------
// hist_bank.sv : histogram bank read-modify-write pipeline
// ----------------------------------------------------------------------------
module hist_bank
  import hist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Bank op from staging
  input  logic        op_valid,
  input  addr_t       op_addr,
  input  logic [7:0]  op_inc_lo,
  input  logic [7:0]  op_inc_hi,
  input  logic        op_clear,

  // Sweep result, one per clear op
  output logic        result_valid,
  output logic [31:0] result_data,

  // Reset clear in progress
  output logic        clearing
);

  // --------------------------------------------------------------------------
  // Input register beside the SRAM
  // --------------------------------------------------------------------------
  logic       in_valid;
  addr_t      in_addr;
  logic [7:0] in_inc_lo;
  logic [7:0] in_inc_hi;
  logic       in_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= op_valid;
  end

  always_ff @(posedge clk) begin
    in_addr   <= op_addr;
    in_inc_lo <= op_inc_lo;
    in_inc_hi <= op_inc_hi;
    in_clear  <= op_clear;
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------
  logic [31:0] sram_rdata;
  logic        write_enable;
  addr_t       write_addr;
  logic [31:0] write_data;
  logic        write_zero;

  hist_sram_2p u_sram (
    .clk     (clk),
    .a_read  (in_valid),
    .a_addr  (in_addr),
    .a_rdata (sram_rdata),
    .b_write (write_enable),
    .b_addr  (write_addr),
    .b_wdata (write_zero ? 32'd0 : write_data),
    .b_mask  ({32{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read stage and forwarding compare
  // --------------------------------------------------------------------------

  // Three older ops can still be unwritten when this op reads: the one a cycle
  // ahead, the one two ahead, and the one whose port B write meets this read
  // on the same edge. Each is compared here, a cycle before the add, and the
  // youngest match wins. A matching clear op forwards zero.
  logic       read_valid;
  addr_t      read_addr;
  logic [7:0] read_inc_lo;
  logic [7:0] read_inc_hi;
  logic       read_clear;

  logic       sum_valid;
  addr_t      sum_addr;
  logic [7:0] sum_inc_lo;
  logic [7:0] sum_inc_hi;
  logic       sum_clear;

  logic       write_valid;
  logic       write_clear;

  logic       last_valid;
  addr_t      last_addr;
  logic       last_clear;

  logic       match_sum;
  logic       match_write;
  logic       match_last;

  assign match_sum   = sum_valid && sum_addr == read_addr;
  assign match_write = write_valid && write_addr == read_addr;
  assign match_last  = last_valid && last_addr == read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    read_addr   <= in_addr;
    read_inc_lo <= in_inc_lo;
    read_inc_hi <= in_inc_hi;
    read_clear  <= in_clear;
  end

  // --------------------------------------------------------------------------
  // Sum stage
  // --------------------------------------------------------------------------
  logic [31:0] read_data;
  logic        take_write;
  logic        take_last;
  logic        take_older;
  logic        take_sram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      take_write <= 1'b0;
      take_last  <= 1'b0;
      take_older <= 1'b0;
      take_sram  <= 1'b0;
    end else begin
      sum_valid  <= read_valid;
      take_write <= match_sum && !sum_clear;
      take_last  <= !match_sum && match_write && !write_clear;
      take_older <= !match_sum && !match_write && match_last && !last_clear;
      take_sram  <= !match_sum && !match_write && !match_last;
    end
  end

  always_ff @(posedge clk) begin
    read_data  <= sram_rdata;
    sum_addr   <= read_addr;
    sum_inc_lo <= read_inc_lo;
    sum_inc_hi <= read_inc_hi;
    sum_clear  <= read_clear;
  end

  // One-cycle loop: write data, forwarding select, saturating add, write data
  logic [31:0] last_data;
  logic [31:0] older_data;
  logic [31:0] base;
  logic [15:0] sum_lo;
  logic [15:0] sum_hi;

  assign base = ({32{take_write}} & write_data)
              | ({32{take_last}}  & last_data)
              | ({32{take_older}} & older_data)
              | ({32{take_sram}}  & read_data);

  // The upper byte of each half is incremented beside the lower byte's add
  // and picked by its carry, so no carry ripples through all 16 bits of the
  // loop.
  function automatic logic [15:0] add_saturate(input logic [15:0] value, input logic [7:0] inc);
    logic [8:0] low;
    logic [7:0] high_up;
    logic [7:0] high;
    low     = {1'b0, value[7:0]} + {1'b0, inc};
    high_up = value[15:8] + 8'd1;
    high    = ({8{low[8]}} & high_up) | ({8{!low[8]}} & value[15:8]);
    if (low[8] && (&value[15:8]))
      return 16'hFFFF;
    return {high, low[7:0]};
  endfunction

  assign sum_lo = add_saturate(base[15:0], sum_inc_lo);
  assign sum_hi = add_saturate(base[31:16], sum_inc_hi);

  // --------------------------------------------------------------------------
  // Write stage and reset clear
  // --------------------------------------------------------------------------

  // After reset the write address counts through all 512 words, one a cycle
  // from the first edge after release, with the write data forced to zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      write_valid <= 1'b0;
      write_clear <= 1'b0;
      write_addr  <= '0;
    end else begin
      if (write_addr == '1)
        clearing <= 1'b0;
      write_valid <= sum_valid;
      write_clear <= sum_clear;
      if (clearing)
        write_addr <= write_addr + 1'b1;
      else
        write_addr <= sum_addr;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {sum_hi, sum_lo};
  end

  assign write_enable = write_valid || clearing;
  assign write_zero   = write_clear || clearing;

  // --------------------------------------------------------------------------
  // Written ops kept for forwarding
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_clear <= 1'b0;
    end else begin
      last_valid <= write_valid;
      last_clear <= write_clear;
    end
  end

  always_ff @(posedge clk) begin
    last_addr  <= write_addr;
    last_data  <= write_data;
    older_data <= last_data;
  end

  // --------------------------------------------------------------------------
  // Sweep result
  // --------------------------------------------------------------------------
  assign result_valid = last_valid && last_clear;
  assign result_data  = last_data;

endmodule
