// ----------------------------------------------------------------------------
// hist_rebalance.sv : window update after each swept macropixel
// ----------------------------------------------------------------------------
module hist_rebalance (
  input  logic        clk,
  input  logic        rst_n,

  // Swept macropixel
  input  logic        result_valid,
  input  logic [1:0]  result_part,
  input  logic [2:0]  result_mp,
  input  logic        result_peak,
  input  logic [11:0] result_time,
  input  logic [11:0] result_window,
  input  logic [1:0]  bin_width,
  input  logic [11:0] lead,

  // Window write
  output logic        write_valid,
  output logic [1:0]  write_part,
  output logic [2:0]  write_mp,
  output logic [11:0] write_window,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Stage 1: candidates
  // --------------------------------------------------------------------------
  logic        stage_valid;
  logic [1:0]  stage_part;
  logic [2:0]  stage_mp;
  logic        stage_peak;
  logic [12:0] stage_early;
  logic [12:0] stage_step;
  logic [11:0] stage_limit;
  logic        stage_wrap;
  logic [12:0] span;
  logic [12:0] limit;
  logic [12:0] half_span;

  assign span      = 13'(13'd512 << bin_width);
  assign half_span = 13'(13'd256 << bin_width);
  assign limit     = 13'd4096 - span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      stage_part  <= result_part;
      stage_mp    <= result_mp;
      stage_peak  <= result_peak;
      stage_early <= {1'b0, result_time} - {1'b0, lead};
      stage_step  <= {1'b0, result_window} + half_span;
      stage_limit <= limit[11:0];
      stage_wrap  <= {1'b0, result_window} >= limit;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: clamp
  // --------------------------------------------------------------------------
  logic [11:0] clamped;

  // A window at or past the limit restarts the search from zero
  always_comb begin
    if (stage_peak) begin
      if (stage_early[12]) begin
        clamped = 12'd0;
      end else if (stage_early[11:0] > stage_limit) begin
        clamped = stage_limit;
      end else begin
        clamped = stage_early[11:0];
      end
    end else if (stage_wrap) begin
      clamped = 12'd0;
    end else if (stage_step > {1'b0, stage_limit}) begin
      clamped = stage_limit;
    end else begin
      clamped = stage_step[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      write_part   <= stage_part;
      write_mp     <= stage_mp;
      write_window <= clamped;
    end
  end

  assign busy = result_valid | stage_valid | write_valid;

endmodule
