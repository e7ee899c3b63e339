// Register request crossing between hclk and core_clk
module ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_arst_n,
  input  logic        scan_mode,
  input  logic        h_req,
  input  logic        h_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] h_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] h_wdata,
  output logic        h_ack,
  output logic        h_error,
  output logic [31:0] h_rdata,
  output logic        h_core_ready,
  output logic        c_req,
  output logic        c_write,
  output logic [15:0] c_addr,
  output logic [31:0] c_wdata,
  input  logic        c_done,
  input  logic        c_error,
  input  logic [31:0] c_rdata,
  input  logic        c_irq,
  output logic        h_irq
);

  // core side states, encoded so that the acknowledge is a flop
  typedef enum logic [1:0] {
    IDLE = 2'b00,
    BUSY = 2'b10,
    ACK  = 2'b01
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        start;
  logic        dropped;
  logic        ack_sync;
  logic        ack_seen;
  logic        req_last;
  logic        tag;
  logic        request_tag;
  logic        tag_hold;
  logic        tag_echo;
  logic [13:0] addr_word;
  logic        error_hold;
  logic [31:0] rdata_hold;
  logic        core_seen_ready;
  logic        core_async_ready;

  // An AHB reset can withdraw a request after the core has finished it, and
  // its late acknowledge could then complete the next request. Tag each
  // request with a bit that flips whenever the request drops, and take only
  // an acknowledge that echoes the current tag. The tag is not reset by
  // hresetn and clears while the core is in reset, when no acknowledge is
  // in flight.
  always_ff @(posedge hclk) begin
    req_last <= h_req;
  end

  always_ff @(posedge hclk) begin
    if (!core_seen_ready) begin
      tag <= 1'b0;
    end else if (req_last && !h_req) begin
      tag <= ~tag;
    end
  end

  // Synchronize the request without reset. The slave keeps the request low
  // while it sees the core in reset, so the core sees it low on release.
  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (h_req),
    .q     (req_sync)
  );

  assign start = (state == IDLE) & req_sync;

  // run the core side of the handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      c_req <= 1'b0;
      dropped <= 1'b0;
    end else begin
      c_req <= start;
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (req_sync) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!req_sync) begin
            dropped <= 1'b1;
          end
          // Leave out the acknowledge of a request that was withdrawn while
          // the core worked on it, because the hclk side was reset and may
          // already be raising a new request.
          if (c_done && (dropped || !req_sync)) begin
            state <= IDLE;
          end else if (c_done) begin
            state <= ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // capture the request under the synchronized request
  always_ff @(posedge core_clk) begin
    if (start) begin
      c_write <= h_write;
      addr_word <= h_addr[15:2];
      c_wdata <= h_wdata;
      request_tag <= tag;
    end
  end

  assign c_addr = {addr_word, 2'b00};

  // Hold the response without reset, so that a core reset cannot change it
  // while the hclk side captures it.
  always_ff @(posedge core_clk) begin
    if (c_done) begin
      error_hold <= c_error;
      rdata_hold <= c_rdata;
      tag_hold <= request_tag;
    end
  end

  // The acknowledge and core-ready synchronizers are not reset by hresetn.
  // After an AHB reset they must show the core's true state at once, or the
  // first transfer would take a stale acknowledge or a false ERROR.
  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (state[0]),
    .q     (ack_sync)
  );

  // delay the acknowledge one cycle to capture the response
  always_ff @(posedge hclk) begin
    ack_seen <= ack_sync;
  end

  // capture the response under the synchronized acknowledge
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      h_error <= 1'b0;
      h_rdata <= '0;
    end else if (ack_sync && !ack_seen) begin
      h_error <= error_hold;
      h_rdata <= rdata_hold;
    end
  end

  always_ff @(posedge hclk) begin
    if (ack_sync && !ack_seen) begin
      tag_echo <= tag_hold;
    end
  end

  // While no request is out, pass the plain acknowledge so that the slave
  // waits for it to drop before it sends the next request.
  assign h_ack = ack_seen & (~h_req | (tag_echo == tag));

  // see the core's clocked reset from hclk
  sync_2ff u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_seen_ready)
  );

  // See the core's asynchronous reset from hclk. It falls as core_rst_n falls, whether or not
  // core_clk runs, and rises only once the core has been reset, also after a reset that no core_clk
  // edge saw.
  reset_sync u_arst_sync (
    .clk       (hclk),
    .rst_in_n  (core_arst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_async_ready)
  );

  // The asynchronous term falls between hclk edges. The slave lets it reach one state bit at a
  // time, and the tag above takes only the clocked term, which changes on hclk edges.
  assign h_core_ready = core_async_ready & core_seen_ready;

  // synchronize the interrupt, which only a core reset clears
  sync_2ff u_irq_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (c_irq),
    .q     (h_irq)
  );

endmodule
