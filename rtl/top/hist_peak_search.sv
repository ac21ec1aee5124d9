// ----------------------------------------------------------------------------
// hist_peak_search.sv : histogram sweep, peak search and records
// ----------------------------------------------------------------------------
module hist_peak_search (
  input  logic             clk,
  input  logic             rst_n,

  // Gap
  input  logic             sweep_start,
  input  logic             gap_finish,
  input  logic             subframe_ok,
  input  logic [2:0]       subframe_band,
  input  logic [15:0]      frame_count,
  input  logic [1:0]       bin_width,
  input  logic [15:0]      peak_threshold,
  output logic             peak_done,
  output logic             drop_event,

  // Sweep port of every partition
  output logic [3:0]       pk_req,
  output logic [3:0][2:0]  pk_mp,
  output logic [3:0][7:0]  pk_word,
  input  logic [3:0]       pk_rvalid,
  input  logic [3:0][31:0] pk_rdata,
  input  logic [3:0][11:0] pk_window,
  input  logic [3:0][15:0] pk_drops,

  // Link FIFO
  input  logic [4:0]       fifo_level,
  output logic             record_valid,
  output logic [63:0]      record_data,

  // Rebalance
  output logic             result_valid,
  output logic [1:0]       result_part,
  output logic [2:0]       result_mp,
  output logic             result_peak,
  output logic [11:0]      result_time,
  output logic [11:0]      result_window
);

  // --------------------------------------------------------------------------
  // Sweep requests
  // --------------------------------------------------------------------------
  logic        sweep_run;
  logic        sweep_go;
  logic [12:0] sweep_index;
  logic        sweep_issue;
  logic        room_needed;
  logic        room_free;
  logic [4:0]  reserved;
  logic        emit_step;
  logic        request_valid;
  logic [1:0]  request_part;
  logic [2:0]  request_mp;
  logic [7:0]  request_word;

  // Three entries are held back for each macropixel in flight before its first word is read
  assign sweep_go    = sweep_start | sweep_run;
  assign room_needed = subframe_ok & (sweep_index[7:0] == 8'd0);
  assign room_free   = ({1'b0, fifo_level} + {1'b0, reserved}) <= 6'd13;
  assign sweep_issue = sweep_go & (~room_needed | room_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_run     <= 1'b0;
      sweep_index   <= 13'd0;
      request_valid <= 1'b0;
    end else begin
      sweep_run     <= sweep_go & ~(sweep_issue & (sweep_index == 13'h1fff));
      request_valid <= sweep_issue;
      if (sweep_issue) begin
        sweep_index <= sweep_index + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_issue) begin
      request_part <= sweep_index[12:11];
      request_mp   <= sweep_index[10:8];
      request_word <= sweep_index[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + ((sweep_issue && room_needed) ? 5'd3 : 5'd0) - ((emit_step && subframe_ok) ? 5'd1 : 5'd0);
    end
  end

  // Partition request registers, one set beside each partition
  for (genvar p = 0; p < 4; p++) begin : g_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pk_req[p] <= 1'b0;
      end else begin
        pk_req[p] <= request_valid & (request_part == p);
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid && (request_part == p)) begin
        pk_mp[p]   <= request_mp;
        pk_word[p] <= request_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic [3:0]       return_valid;
  logic [3:0][31:0] return_data;
  logic [3:0][11:0] return_window;
  logic [3:0][15:0] return_drops;
  logic [31:0]      merged_data;
  logic [11:0]      merged_window;
  logic [15:0]      merged_drops;
  logic [12:0]      result_count;

  for (genvar p = 0; p < 4; p++) begin : g_return
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid[p] <= 1'b0;
      end else begin
        return_valid[p] <= pk_rvalid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (pk_rvalid[p]) begin
        return_data[p]   <= pk_rdata[p];
        return_window[p] <= pk_window[p];
        return_drops[p]  <= pk_drops[p];
      end
    end
  end

  // Only the partition being swept returns data
  always_comb begin
    merged_data   = 32'd0;
    merged_window = 12'd0;
    merged_drops  = 16'd0;
    for (int p = 0; p < 4; p++) begin
      merged_data   = merged_data | (return_data[p] & {32{return_valid[p]}});
      merged_window = merged_window | (return_window[p] & {12{return_valid[p]}});
      merged_drops  = merged_drops | (return_drops[p] & {16{return_valid[p]}});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: sweep word
  // --------------------------------------------------------------------------
  logic        s1_valid;
  logic [1:0]  s1_part;
  logic [2:0]  s1_mp;
  logic [7:0]  s1_word;
  logic [15:0] s1_low;
  logic [15:0] s1_high;
  logic [11:0] s1_window;
  logic [15:0] s1_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      result_count <= 13'd0;
    end else begin
      s1_valid <= |return_valid;
      if (sweep_start) begin
        result_count <= 13'd0;
      end else if (|return_valid) begin
        result_count <= result_count + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|return_valid) begin
      s1_part   <= result_count[12:11];
      s1_mp     <= result_count[10:8];
      s1_word   <= result_count[7:0];
      s1_low    <= merged_data[15:0];
      s1_high   <= merged_data[31:16];
      s1_window <= merged_window;
      s1_drops  <= merged_drops;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= s1_valid & (s1_word == 8'd0) & subframe_ok & (s1_drops != 16'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: local maxima
  // --------------------------------------------------------------------------
  logic        s1_first;
  logic        s1_last;
  logic [15:0] prev_low;
  logic [15:0] prev_high;
  logic [15:0] left_low;
  logic        odd_peak;
  logic        even_peak;
  logic        tail_peak;

  assign s1_first = s1_word == 8'd0;
  assign s1_last  = s1_word == 8'hff;
  assign left_low = s1_first ? 16'd0 : prev_high;

  // Adjacent bins are never both maxima, so at most one of the odd and even candidates is set
  assign odd_peak  = ~s1_first & (prev_high >= peak_threshold) & (prev_high > prev_low) & (prev_high >= s1_low);
  assign even_peak = (s1_low >= peak_threshold) & (s1_low > left_low) & (s1_low >= s1_high);
  assign tail_peak = s1_last & (s1_high >= peak_threshold) & (s1_high > s1_low);

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      prev_low  <= s1_low;
      prev_high <= s1_high;
    end
  end

  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic [1:0]  s2_part;
  logic [2:0]  s2_mp;
  logic        s2_peak;
  logic [8:0]  s2_bin;
  logic [15:0] s2_count;
  logic        s2_tail;
  logic [15:0] s2_tail_count;
  logic [11:0] s2_window;
  logic [15:0] s2_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_first      <= s1_first;
      s2_last       <= s1_last;
      s2_part       <= s1_part;
      s2_mp         <= s1_mp;
      s2_peak       <= odd_peak | even_peak;
      s2_bin        <= odd_peak ? {s1_word, 1'b0} - 9'd1 : {s1_word, 1'b0};
      s2_count      <= odd_peak ? prev_high : s1_low;
      s2_tail       <= tail_peak;
      s2_tail_count <= s1_high;
      if (s1_first) begin
        s2_window <= s1_window;
        s2_drops  <= s1_drops;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: two largest maxima, ties to the lower bin
  // --------------------------------------------------------------------------
  logic        s3_valid;
  logic        s3_last;
  logic [1:0]  s3_part;
  logic [2:0]  s3_mp;
  logic        s3_tail;
  logic [15:0] s3_tail_count;
  logic [11:0] s3_window;
  logic [15:0] s3_drops;
  logic        rank0_valid;
  logic [8:0]  rank0_bin;
  logic [15:0] rank0_count;
  logic        rank1_valid;
  logic [8:0]  rank1_bin;
  logic [15:0] rank1_count;
  logic        base0_valid;
  logic        base1_valid;

  assign base0_valid = rank0_valid & ~s2_first;
  assign base1_valid = rank1_valid & ~s2_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid    <= 1'b0;
      rank0_valid <= 1'b0;
      rank1_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        rank0_valid <= base0_valid | s2_peak;
        rank1_valid <= base1_valid | (base0_valid & s2_peak);
      end
    end
  end

  // A later bin displaces a rank only with a strictly larger count
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_last       <= s2_last;
      s3_part       <= s2_part;
      s3_mp         <= s2_mp;
      s3_tail       <= s2_tail;
      s3_tail_count <= s2_tail_count;
      if (s2_first) begin
        s3_window <= s2_window;
        s3_drops  <= s2_drops;
      end
      if (s2_peak && (!base0_valid || (s2_count > rank0_count))) begin
        rank0_bin   <= s2_bin;
        rank0_count <= s2_count;
        rank1_bin   <= rank0_bin;
        rank1_count <= rank0_count;
      end else if (s2_peak && (!base1_valid || (s2_count > rank1_count))) begin
        rank1_bin   <= s2_bin;
        rank1_count <= s2_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: last bin of the macropixel
  // --------------------------------------------------------------------------
  logic        s4_valid;
  logic [1:0]  s4_part;
  logic [2:0]  s4_mp;
  logic [11:0] s4_window;
  logic [15:0] s4_drops;
  logic        peak0_valid;
  logic [8:0]  peak0_bin;
  logic [15:0] peak0_count;
  logic        peak1_valid;
  logic [8:0]  peak1_bin;
  logic [15:0] peak1_count;
  logic        s3_done;

  assign s3_done = s3_valid & s3_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_done;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_done) begin
      s4_part     <= s3_part;
      s4_mp       <= s3_mp;
      s4_window   <= s3_window;
      s4_drops    <= s3_drops;
      peak0_valid <= rank0_valid | s3_tail;
      peak1_valid <= rank1_valid | (rank0_valid & s3_tail);
      if (s3_tail && (!rank0_valid || (s3_tail_count > rank0_count))) begin
        peak0_bin   <= 9'h1ff;
        peak0_count <= s3_tail_count;
        peak1_bin   <= rank0_bin;
        peak1_count <= rank0_count;
      end else if (s3_tail && (!rank1_valid || (s3_tail_count > rank1_count))) begin
        peak0_bin   <= rank0_bin;
        peak0_count <= rank0_count;
        peak1_bin   <= 9'h1ff;
        peak1_count <= s3_tail_count;
      end else begin
        peak0_bin   <= rank0_bin;
        peak0_count <= rank0_count;
        peak1_bin   <= rank1_bin;
        peak1_count <= rank1_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: peak times and record emitter
  // --------------------------------------------------------------------------
  logic [11:0] offset0;
  logic [11:0] offset1;
  logic        emit_active;
  logic [1:0]  emit_index;
  logic [1:0]  emit_part;
  logic [2:0]  emit_mp;
  logic [1:0]  emit_peaks;
  logic [11:0] emit_time0;
  logic [15:0] emit_count0;
  logic [11:0] emit_time1;
  logic [15:0] emit_count1;
  logic [11:0] emit_window;
  logic [15:0] emit_drops;
  logic        emit_last;

  assign offset0 = 12'({3'd0, peak0_bin} << bin_width);
  assign offset1 = 12'({3'd0, peak1_bin} << bin_width);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_index  <= 2'd0;
    end else begin
      if (s4_valid) begin
        emit_active <= 1'b1;
        emit_index  <= 2'd0;
      end else if (emit_active) begin
        emit_index <= emit_index + 2'd1;
        if (emit_index == 2'd2) begin
          emit_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      emit_part   <= s4_part;
      emit_mp     <= s4_mp;
      emit_peaks  <= {peak1_valid, peak0_valid & ~peak1_valid};
      emit_time0  <= s4_window + offset0;
      emit_count0 <= peak0_count;
      emit_time1  <= s4_window + offset1;
      emit_count1 <= peak1_count;
      emit_window <= s4_window;
      emit_drops  <= s4_drops;
    end
  end

  // Each emitter step returns one reserved entry, whether or not its record exists
  assign emit_step   = emit_active;
  assign emit_last   = emit_active & (emit_index == 2'd2);

  always_comb begin
    record_valid = 1'b0;
    record_data  = 64'd0;
    if (emit_active && subframe_ok) begin
      case (emit_index)
        2'd0: begin
          record_valid = emit_peaks != 2'd0;
          record_data  = {2'b01, subframe_band, emit_part, emit_mp, 1'b0, 9'd0, frame_count, emit_time0, emit_count0};
        end
        2'd1: begin
          record_valid = emit_peaks == 2'd2;
          record_data  = {2'b01, subframe_band, emit_part, emit_mp, 1'b1, 9'd0, frame_count, emit_time1, emit_count1};
        end
        default: begin
          record_valid = 1'b1;
          record_data  = {2'b10, subframe_band, emit_part, emit_mp, emit_peaks, 8'd0, frame_count, emit_window, emit_drops};
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Rebalance input and completion
  // --------------------------------------------------------------------------
  logic emit_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_load <= 1'b0;
    end else begin
      emit_load <= s4_valid;
    end
  end

  assign result_valid  = emit_load & subframe_ok;
  assign result_part   = emit_part;
  assign result_mp     = emit_mp;
  assign result_peak   = emit_peaks != 2'd0;
  assign result_time   = emit_time0;
  assign result_window = emit_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
    end else begin
      if (emit_last && (emit_part == 2'd3) && (emit_mp == 3'd7)) begin
        peak_done <= 1'b1;
      end
      if (gap_finish) begin
        peak_done <= 1'b0;
      end
    end
  end

endmodule
