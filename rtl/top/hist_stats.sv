// ----------------------------------------------------------------------------
// hist_stats.sv : frame statistics of one partition
// ----------------------------------------------------------------------------
module hist_stats (
  input  logic        clk,
  input  logic        rst_n,

  // Frame control
  input  logic        clearing,
  input  logic [8:0]  clear_addr,
  input  logic        gap_start,
  input  logic        gap_finish,
  input  logic [2:0]  subframe_band,
  input  logic        subframe_ok,
  input  logic [2:0]  next_band,
  input  logic [14:0] hot_limit,
  input  logic [14:0] sat_limit,
  output logic        work_done,

  // Count flush from the partition
  input  logic        st_cnt_valid,
  input  logic [5:0]  st_cnt_addr,
  input  logic [29:0] st_cnt_data,

  // Mask load to the partition
  output logic        st_mask_valid,
  output logic [5:0]  st_mask_addr,
  output logic [1:0]  st_mask_data,

  // Indirect access
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // SRAM ports, registered beside the macro
  // --------------------------------------------------------------------------
  logic        read_enable;
  logic [8:0]  read_addr;
  logic [31:0] read_port;
  logic        write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] write_mask;

  hist_sram_2p u_sram (
    .clk     (clk),
    .a_read  (read_enable),
    .a_addr  (read_addr),
    .a_rdata (read_port),
    .b_write (write_enable),
    .b_addr  (write_addr),
    .b_wdata (write_data),
    .b_mask  (write_mask)
  );

  // --------------------------------------------------------------------------
  // Count flush
  // --------------------------------------------------------------------------
  logic        flush_valid;
  logic [5:0]  flush_addr;
  logic [14:0] flush_even;
  logic [14:0] flush_odd;
  logic        flush_active;
  logic        flush_done;
  logic [5:0]  flush_beats;
  logic        hot_even;
  logic        hot_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= st_cnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (st_cnt_valid) begin
      flush_addr <= st_cnt_addr;
      flush_even <= st_cnt_data[14:0];
      flush_odd  <= st_cnt_data[29:15];
    end
  end

  assign hot_even = flush_even >= hot_limit;
  assign hot_odd  = flush_odd >= hot_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_done   <= 1'b0;
      flush_beats  <= 6'd0;
    end else begin
      if (gap_start) begin
        flush_active <= 1'b1;
        flush_beats  <= 6'd0;
      end else if (flush_valid) begin
        flush_beats <= flush_beats + 6'd1;
        if (flush_beats == 6'd63) begin
          flush_active <= 1'b0;
          flush_done   <= 1'b1;
        end
      end
      if (gap_finish) begin
        flush_done <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mask load of the next band
  // --------------------------------------------------------------------------
  logic       mask_active;
  logic       mask_issue;
  logic [5:0] mask_index;
  logic       mask_done;
  logic [2:0] mask_read;
  logic [5:0] mask_read_index [3];
  logic       mask_even;
  logic       mask_odd;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_active <= 1'b0;
      mask_issue  <= 1'b0;
      mask_index  <= 6'd0;
      mask_done   <= 1'b0;
    end else begin
      if (gap_start) begin
        mask_active <= 1'b1;
        mask_issue  <= 1'b1;
        mask_index  <= 6'd0;
      end else if (mask_issue) begin
        mask_index <= mask_index + 6'd1;
        if (mask_index == 6'd63) begin
          mask_issue <= 1'b0;
        end
      end
      if (st_mask_valid && (st_mask_addr == 6'd63)) begin
        mask_active <= 1'b0;
        mask_done   <= 1'b1;
      end
      if (gap_finish) begin
        mask_done <= 1'b0;
      end
    end
  end

  // Read valid follows the macro: address register, array, data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_read <= 3'd0;
    end else begin
      mask_read <= {mask_read[1:0], mask_issue};
    end
  end

  always_ff @(posedge clk) begin
    mask_read_index[0] <= mask_index;
    mask_read_index[1] <= mask_read_index[0];
    mask_read_index[2] <= mask_read_index[1];
  end

  assign mask_even = read_data[15] | (read_data[14:0] >= sat_limit);
  assign mask_odd  = read_data[31] | (read_data[30:16] >= sat_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_mask_valid <= 1'b0;
    end else begin
      st_mask_valid <= mask_read[2];
    end
  end

  always_ff @(posedge clk) begin
    if (mask_read[2]) begin
      st_mask_addr <= mask_read_index[2];
      st_mask_data <= {mask_odd, mask_even};
    end
  end

  assign work_done = flush_done & mask_done;

  // --------------------------------------------------------------------------
  // Indirect access
  // --------------------------------------------------------------------------
  logic       access_busy;
  logic       access_grant;
  logic [1:0] access_read;
  logic       access_wait;

  // A grant never meets the first mask read, because gap_start is part of busy
  assign access_busy  = clearing | gap_start | flush_active | mask_active;
  assign access_wait  = access_read[0] | access_read[1] | access_done;
  assign access_grant = access_request & ~access_busy & ~access_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 2'd0;
      access_done <= 1'b0;
    end else begin
      access_read <= {access_read[0], access_grant & ~access_write};
      access_done <= (access_grant & access_write) | access_read[1];
    end
  end

  assign access_rdata = read_data;

  // --------------------------------------------------------------------------
  // Port A: mask load and indirect read
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr   <= 9'd0;
    end else begin
      read_enable <= mask_issue | (access_grant & ~access_write);
      if (mask_issue) begin
        read_addr <= {next_band, mask_index};
      end else if (access_grant) begin
        read_addr <= access_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_read[1] || access_read[1]) begin
      read_data <= read_port;
    end
  end

  // --------------------------------------------------------------------------
  // Port B: reset clear, flush and indirect write
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr   <= 9'd0;
      write_data   <= 32'd0;
      write_mask   <= 32'd0;
    end else begin
      write_enable <= clearing | (flush_valid & subframe_ok) | (access_grant & access_write);
      if (clearing) begin
        write_addr <= clear_addr;
        write_data <= 32'd0;
        write_mask <= 32'hffff_ffff;
      end else if (flush_valid) begin
        write_addr <= {subframe_band, flush_addr};
        write_data <= {1'b1, flush_odd, 1'b1, flush_even};
        write_mask <= {hot_odd, 15'h7fff, hot_even, 15'h7fff};
      end else if (access_grant) begin
        write_addr <= access_addr;
        write_data <= access_wdata;
        write_mask <= 32'hffff_ffff;
      end
    end
  end

endmodule
