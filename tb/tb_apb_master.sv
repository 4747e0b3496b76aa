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

  // setup phase in the cycle after the call's first edge, unless now is set
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                          output logic error, input bit now = 0);
    int waits = 0;
    if (!now)
      @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 16);
    rdata = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    if (pready !== 1'b1) begin
      $display("BENCH FAIL: apb: pready low for 16 cycles at address %h", addr);
      $error("apb: pready low for 16 cycles at address %h", addr);
    end else if (waits != 1) begin
      $display("BENCH FAIL: apb: %0d wait states at address %h, pready must be always 1", waits - 1, addr);
      $error("apb: %0d wait states at address %h", waits - 1, addr);
    end
  endtask

endmodule
