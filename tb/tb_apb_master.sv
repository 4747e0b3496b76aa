module tb_apb_master (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // wait states of the last transfer and the time of its completing edge
  int waits = 0;
  realtime done_time = 0.0;

  // setup phase in the cycle after the call's first edge, unless now is set. The bus changes 1 ns after an edge, since
  // in Verilator a gated register of the bank could otherwise take the next transfer's data at the edge that ends one.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                          output logic error, input bit now = 0);
    int cycles = 0;
    bit timed_out;
    if (!now) begin
      @(posedge pclk);
      #1.0;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles <= 64);
    timed_out = pready !== 1'b1;
    rdata = prdata;
    error = pslverr;
    waits = cycles - 1;
    done_time = $realtime;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    if (timed_out) begin
      $display("BENCH FAIL: apb: pready low for 64 wait states at address %h", addr);
      $error("apb: pready low for 64 wait states at address %h", addr);
    end
  endtask

endmodule
