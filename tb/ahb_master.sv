// AHB-Lite master for the testbench
`timescale 1ns / 1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // response codes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int HUNG = 3;

  real period_ns = 20.0;
  int wait_limit = 64;

  // drive the next transfer at once instead of after the next edge
  bit start_now = 0;
  bit busy = 0;
  int errors = 0;
  longint transfers = 0;
  int last_wait_states = 0;

  // hclk edges, and the edge that ended the last address phase
  longint edges = 0;
  longint last_address_edge = 0;

  always @(posedge hclk) edges++;

  // sampled a little before each rising edge
  logic        ready_s;
  logic        resp_s;
  logic [31:0] rdata_s;
  logic        resetn_s;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Wait from just after an edge to just before the next, and sample
  task automatic sample_edge();
    #(period_ns - 2.0);
    ready_s = hreadyout;
    resp_s = hresp;
    rdata_s = hrdata;
    resetn_s = hresetn;
    @(posedge hclk);
    #1;
  endtask

  task automatic bus_idle();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
  endtask

  task automatic acquire();
    @(posedge hclk);
    #1;
  endtask

  // Pipelined transfers; burst selects SEQ after the first
  task automatic run(input int count, input logic [15:0] addr[], input bit write[],
                     input logic [31:0] wdata[], input logic [2:0] size[], input bit burst,
                     output logic [31:0] rdata[], output int resp[]);
    int a;
    int d;
    int waits;
    bit prev_error;
    rdata = new[count];
    resp = new[count];
    if (!start_now) acquire();
    start_now = 0;
    a = 0;
    d = -1;
    waits = 0;
    prev_error = 0;
    hsel = 1;
    htrans = NONSEQ;
    haddr = addr[0];
    hwrite = write[0];
    hsize = size[0];
    forever begin
      sample_edge();
      if (!resetn_s) begin
        if (d >= 0) resp[d] = ABORTED;
        for (int n = a; n < count; n++) resp[n] = ABORTED;
        bus_idle();
        break;
      end
      if (ready_s) begin
        if (d >= 0) begin
          rdata[d] = rdata_s;
          resp[d] = resp_s ? ERROR : OKAY;
          if (resp_s && !prev_error) begin
            $display("ERROR: %0t ahb: one-cycle ERROR response at 0x%04h", $time, addr[d]);
            errors++;
          end
          transfers++;
          last_wait_states = waits;
        end
        waits = 0;
        prev_error = 0;
        d = (a < count) ? a : -1;
        if (a < count) begin
          a++;
          last_address_edge = edges;
        end
        if (a < count) begin
          hsel = 1;
          htrans = burst ? SEQ : NONSEQ;
          haddr = addr[a];
          hwrite = write[a];
          hsize = size[a];
        end else begin
          bus_idle();
        end
        if (d >= 0 && write[d]) hwdata = wdata[d];
        if (d < 0) break;
      end else begin
        prev_error = resp_s;
        waits++;
        if (waits > wait_limit) begin
          $display("ERROR: %0t ahb: no response to 0x%04h after %0d cycles", $time, addr[d < 0 ? 0 : d], waits);
          errors++;
          if (d >= 0) resp[d] = HUNG;
          for (int n = a; n < count; n++) resp[n] = HUNG;
          bus_idle();
          break;
        end
      end
    end
  endtask

  // Transfers run in one process, so the callers stay small
  int request_count = 0;
  logic [15:0] request_addr[];
  bit request_write[];
  logic [31:0] request_wdata[];
  logic [2:0] request_size[];
  bit request_burst = 0;
  logic [31:0] reply_data[];
  int reply_resp[];
  bit request_valid = 0;

  initial begin
    forever begin
      wait (request_valid);
      run(request_count, request_addr, request_write, request_wdata, request_size, request_burst, reply_data, reply_resp);
      request_valid = 0;
    end
  end

  task automatic transfer(input int count, input logic [15:0] addr[], input bit write[],
                          input logic [31:0] wdata[], input logic [2:0] size[], input bit burst,
                          output logic [31:0] rdata[], output int resp[]);
    while (busy) @(posedge hclk);
    busy = 1;
    request_count = count;
    request_addr = addr;
    request_write = write;
    request_wdata = wdata;
    request_size = size;
    request_burst = burst;
    request_valid = 1;
    wait (!request_valid);
    rdata = reply_data;
    resp = reply_resp;
    busy = 0;
  endtask

  // Single transfers
  task automatic access(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output int resp);
    logic [15:0] a[] = new[1];
    bit w[] = new[1];
    logic [31:0] wd[] = new[1];
    logic [2:0] s[] = new[1];
    logic [31:0] rd[];
    int r[];
    a[0] = addr;
    w[0] = write;
    wd[0] = wdata;
    s[0] = size;
    transfer(1, a, w, wd, s, 0, rd, r);
    rdata = rd[0];
    resp = r[0];
  endtask

  // Protocol: ERROR takes two cycles, the first with hreadyout low
  logic resp_before = 0;
  logic ready_before = 1;
  always @(posedge hclk) begin
    if (hresetn) begin
      if (hresp && hreadyout && !(resp_before && !ready_before)) begin
        $display("ERROR: %0t ahb: ERROR response without its first cycle", $time);
        errors++;
      end
      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        $display("ERROR: %0t ahb: hreadyout or hresp unknown", $time);
        errors++;
      end
    end
    resp_before <= hresp;
    ready_before <= hreadyout;
  end

endmodule
