// ----------------------------------------------------------------------------
// hist_link_fifo.sv : record FIFO of the depth link
// ----------------------------------------------------------------------------
module hist_link_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Records
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [4:0]  level,

  // Depth link
  output logic        dl_valid,
  output logic [63:0] dl_data,
  input  logic        dl_ready
);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [3:0] read_next;
  logic       pop;

  assign pop       = dl_valid & dl_ready;
  assign read_next = read_ptr + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      level     <= 5'd0;
      dl_valid  <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_next;
      end
      level    <= level + {4'd0, push} - {4'd0, pop};
      dl_valid <= (level + {4'd0, push} - {4'd0, pop}) != 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Entries, one clock gate each
  // --------------------------------------------------------------------------
  logic [63:0] entry [16];

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;

    hist_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (write_ptr == 4'(i))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[i] = entry_data;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  logic head_from_push;

  // The head is a copy of entry read_ptr, so dl_data leaves a flop
  assign head_from_push = push & ((level == 5'd0) | (pop & (level == 5'd1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_data <= 64'd0;
    end else if (head_from_push) begin
      dl_data <= push_data;
    end else if (pop) begin
      dl_data <= entry[read_next];
    end
  end

endmodule
