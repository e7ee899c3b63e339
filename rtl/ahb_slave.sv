// AHB-Lite register slave
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready
);

  // The state bits are {hresp, hreadyout, req}, so the bus outputs and the
  // request come straight from flops.
  typedef enum logic [2:0] {
    IDLE   = 3'b010,
    DATA   = 3'b000,
    WAIT   = 3'b001,
    ERROR1 = 3'b100,
    ERROR2 = 3'b110
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic        refuse;
  logic        issue;
  logic        ready_last;
  logic [13:0] addr_word;

  // qualify the address phase
  assign accept = hsel & hready & htrans[1];
  assign refuse = (hsize != 3'd2) | (haddr[1:0] != 2'b00);

  // capture write data in every cycle that can send the request
  assign issue = (state == DATA) & ~ack;

  // core_ready falls between hclk edges, so the state bits that take it can each see it high or
  // low at the edge where it falls. Every state lets it reach one bit alone: hresp when an address
  // phase ends, req in DATA. The other moves wait for ready_last, which has held it for a cycle.
  always_ff @(posedge hclk) begin
    ready_last <= core_ready;
  end

  // step the transfer
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR2: begin
        if (accept && refuse) begin
          state_next = ERROR1;
        end else if (accept) begin
          state_next = core_ready ? DATA : ERROR1;
        end else begin
          state_next = IDLE;
        end
      end
      DATA: begin
        if (!ready_last) begin
          state_next = ERROR1;
        end else if (core_ready && !ack) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!ready_last) begin
          state_next = ERROR1;
        end else if (ack && ack_error) begin
          state_next = ERROR1;
        end else if (ack) begin
          state_next = IDLE;
        end
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // hold the state, reset directly by hresetn
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // capture the address phase
  always_ff @(posedge hclk) begin
    if (hreadyout && accept) begin
      addr_word <= haddr[15:2];
      req_write <= hwrite;
    end
  end

  // capture write data as the request goes out
  always_ff @(posedge hclk) begin
    if (issue && req_write) begin
      req_wdata <= hwdata;
    end
  end

  // drive the bus and the bridge
  assign hresp = state[2];
  assign hreadyout = state[1];
  assign req = state[0];
  assign req_addr = {addr_word, 2'b00};

  // The bridge holds the read data in an hclk register until the next
  // acknowledge, so it drives HRDATA directly.
  assign hrdata = ack_rdata;

endmodule
