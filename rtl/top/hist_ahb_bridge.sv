// ----------------------------------------------------------------------------
// hist_ahb_bridge.sv : AHB-Lite slave and handshake requester
// ----------------------------------------------------------------------------
module hist_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Crossing to the clk domain
  output logic        hs_req,
  output logic [9:0]  hs_addr,
  output logic        hs_write,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        clk_ready,
  input  logic        irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4849_5354;

  // --------------------------------------------------------------------------
  // Synchronisers
  // --------------------------------------------------------------------------
  logic       ack_sync;
  logic       ready_sync;
  logic [1:0] ready_settle;
  logic       ready_known;
  logic       ready_lost;

  // The acknowledge reads busy after reset until the clk side is seen idle
  hist_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (hs_ack),
    .q    (ack_sync)
  );

  hist_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_ready_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (clk_ready),
    .q    (ready_sync)
  );

  // The clk_ready synchroniser restarts at 0 with hresetn, so a transfer waits
  // for its first two edges instead of taking that 0 as the clk domain in reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ready_settle <= 2'd0;
    end else begin
      ready_settle <= {ready_settle[0], 1'b1};
    end
  end

  assign ready_known = ready_settle[1];
  assign ready_lost  = ready_known & ~ready_sync;

  hist_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (irq_level),
    .q    (irq)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic [9:0] word;
  logic       accept;
  logic       size_error;
  logic       clk_register;
  logic [31:0] local_data;

  assign word         = haddr[11:2];
  assign accept       = hsel & hready & htrans[1];
  assign size_error   = hsize != 3'b010;
  assign clk_register = ((word >= 10'h002) & (word <= 10'h00e)) | ((word >= 10'h010) & (word <= 10'h013));

  always_comb begin
    case (word)
      10'h000: local_data = ID_VALUE;
      10'h001: local_data = {31'd0, ready_sync};
      default: local_data = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    CAPTURE,
    WAIT_IDLE,
    WAIT_ACK
  } state_t;

  state_t state;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hs_req    <= 1'b0;
      hrdata    <= 32'd0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          state     <= IDLE;
          if (accept) begin
            if (size_error || (clk_register && ready_lost)) begin
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
              state     <= ERROR_FIRST;
            end else if (clk_register) begin
              hreadyout <= 1'b0;
              state     <= CAPTURE;
            end else begin
              hrdata <= local_data;
            end
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state     <= ERROR_LAST;
        end

        CAPTURE, WAIT_IDLE: begin
          if (ready_lost) begin
            hresp <= 1'b1;
            state <= ERROR_FIRST;
          end else if (ready_known && !ack_sync) begin
            hs_req <= 1'b1;
            state  <= WAIT_ACK;
          end else begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_ACK: begin
          if (ready_lost) begin
            hs_req <= 1'b0;
            hresp  <= 1'b1;
            state  <= ERROR_FIRST;
          end else if (ack_sync) begin
            hs_req    <= 1'b0;
            hrdata    <= hs_rdata;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Payload, no reset
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_LAST) && accept && clk_register && !size_error && !ready_lost) begin
      hs_addr  <= word;
      hs_write <= hwrite;
    end
    if (state == CAPTURE) begin
      hs_wdata <= hwdata;
    end
  end

endmodule
