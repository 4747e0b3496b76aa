`timescale 1ns / 1ps

module scan_shift_tb;

  // test ports
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_clk0 = 1'b0;
  logic        scan_clk1 = 1'b0;
  logic        scan_clk2 = 1'b0;
  logic        scan_clk3 = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // clocks and resets
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  // functional inputs, driven at random
  logic        saf_req_valid, saf_req_write, saf_wdata_valid, saf_wlast, saf_rdata_ready;
  logic [19:0] saf_req_addr;
  logic [63:0] saf_wdata;
  logic [7:0]  saf_wstrb;
  logic        cam_req_valid, cam_wdata_valid, cam_wlast;
  logic [19:0] cam_req_addr;
  logic [63:0] cam_wdata;
  logic [7:0]  cam_wstrb;
  logic        disp_req_valid, disp_rdata_ready;
  logic [19:0] disp_req_addr;
  logic        adas_req_valid, adas_req_write, adas_wdata_valid, adas_wlast, adas_rdata_ready;
  logic [19:0] adas_req_addr;
  logic [63:0] adas_wdata;
  logic [7:0]  adas_wstrb;
  logic        cpu_req_valid, cpu_req_write, cpu_wdata_valid, cpu_wlast, cpu_rdata_ready;
  logic [19:0] cpu_req_addr;
  logic [63:0] cpu_wdata;
  logic [7:0]  cpu_wstrb;
  logic [63:0] dfi_rddata;
  logic        dfi_rddata_valid, dfi_init_complete;
  logic        apb_psel, apb_penable, apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  // outputs
  wire        saf_req_ready, saf_wdata_ready, saf_rdata_valid, saf_rlast;
  wire [63:0] saf_rdata;
  wire        cam_req_ready, cam_wdata_ready;
  wire        disp_req_ready, disp_rdata_valid, disp_rlast;
  wire [63:0] disp_rdata;
  wire        adas_req_ready, adas_wdata_ready, adas_rdata_valid, adas_rlast;
  wire [63:0] adas_rdata;
  wire        cpu_req_ready, cpu_wdata_ready, cpu_rdata_valid, cpu_rlast;
  wire [63:0] cpu_rdata;
  wire [13:0] dfi_address_p0, dfi_address_p1;
  wire [2:0]  dfi_bank_p0, dfi_bank_p1;
  wire        dfi_ras_n_p0, dfi_ras_n_p1, dfi_cas_n_p0, dfi_cas_n_p1, dfi_we_n_p0, dfi_we_n_p1;
  wire        dfi_cs_n_p0, dfi_cs_n_p1, dfi_cke_p0, dfi_cke_p1, dfi_odt_p0, dfi_odt_p1;
  wire        dfi_wrdata_en_p0, dfi_wrdata_en_p1, dfi_rddata_en_p0, dfi_rddata_en_p1, dfi_init_start;
  wire [63:0] dfi_wrdata;
  wire [7:0]  dfi_wrdata_mask;
  wire [31:0] apb_prdata;
  wire        apb_pready, apb_pslverr;

  aisne_dmc dut (.*);

  // functional clocks run too, and the muxes must keep them off the flops
  always #3.5714 clk = ~clk;
  always #10.0 apb_pclk = ~apb_pclk;

  always @(negedge clk) begin
    {saf_req_valid, saf_req_write, saf_wdata_valid, saf_wlast, saf_rdata_ready} = 5'($urandom);
    {cam_req_valid, cam_wdata_valid, cam_wlast, disp_req_valid, disp_rdata_ready} = 5'($urandom);
    {adas_req_valid, adas_req_write, adas_wdata_valid, adas_wlast, adas_rdata_ready} = 5'($urandom);
    {cpu_req_valid, cpu_req_write, cpu_wdata_valid, cpu_wlast, cpu_rdata_ready} = 5'($urandom);
    {dfi_rddata_valid, dfi_init_complete, apb_psel, apb_penable, apb_pwrite} = 5'($urandom);
    {saf_req_addr, cam_req_addr, disp_req_addr, adas_req_addr, cpu_req_addr} =
      {$urandom, $urandom, $urandom, $urandom};
    {saf_wstrb, cam_wstrb, adas_wstrb, cpu_wstrb} = $urandom;
    {saf_wdata, cam_wdata} = {$urandom, $urandom, $urandom, $urandom};
    {adas_wdata, cpu_wdata} = {$urandom, $urandom, $urandom, $urandom};
    dfi_rddata = {$urandom, $urandom};
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  end

  // pattern: one 16-bit word per shift cycle, first load then the load after capture
  int cycles;
  string pattern_file;
  string dump_file;
  string clocks;
  logic [15:0] pattern [0:8191];
  logic [15:0] response [0:8191];
  int chain_clock [16];

  task automatic pulse(input int group);
    case (group)
      0: scan_clk0 = 1'b1;
      1: scan_clk1 = 1'b1;
      2: scan_clk2 = 1'b1;
      default: scan_clk3 = 1'b1;
    endcase
    #10.0;
    case (group)
      0: scan_clk0 = 1'b0;
      1: scan_clk1 = 1'b0;
      2: scan_clk2 = 1'b0;
      default: scan_clk3 = 1'b0;
    endcase
  endtask

  // one load shifts cycles words from pattern[first]. its cycles begin 20 ns after the call, the edge of
  // group k comes 5k ns into each, and scan_in is driven 12 ns and scan_out strobed 8 ns ahead of it.
  // the call returns at the last edge of scan_clk3
  task automatic shift_group(input int group, input int first);
    #(5.0 * group);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #8.0;
      for (int chain = 0; chain < 16; chain++)
        if (chain_clock[chain] == group)
          scan_in[chain] = pattern[first + cycle][chain];
      #4.0;
      for (int chain = 0; chain < 16; chain++)
        if (chain_clock[chain] == group)
          response[first + cycle][chain] = scan_out[chain];
      #8.0;
      fork
        pulse(group);
      join_none
    end
  endtask

  task automatic load(input int first);
    fork
      shift_group(0, first);
      shift_group(1, first);
      shift_group(2, first);
      shift_group(3, first);
    join
  endtask

  initial begin
    int file;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("dump=%s", dump_file) || !$value$plusargs("clocks=%s", clocks) || clocks.len() != 16) begin
      $display("CHECK FAIL: bench needs +cycles, +pattern, +dump and +clocks (16 digits)");
      $finish;
    end
    for (int chain = 0; chain < 16; chain++)
      chain_clock[chain] = clocks[chain] - "0";
    if (cycles < 1 || cycles > 4096) begin
      $display("CHECK FAIL: %0d shift cycles do not fit the bench", cycles);
      $finish;
    end
    $readmemh(pattern_file, pattern);

    #8.0;
    load(0);

    // pause with no edge and scan_en falling 8 ns in, then the capture edge 20 ns after the pause began,
    // and scan_en rising 6 ns after it, inside the chain definition's 4 to 8 ns
    #13.0;
    scan_en = 1'b0;
    #12.0;
    fork
      pulse(0);
      pulse(1);
      pulse(2);
      pulse(3);
      #6.0 scan_en = 1'b1;
    join_none
    load(cycles);
    #30.0;

    file = $fopen(dump_file, "w");
    for (int index = 0; index < 2 * cycles; index++)
      $fdisplay(file, "%h %h", pattern[index], response[index]);
    $fclose(file);
    $display("shifted %0d cycles twice at %0t", cycles, $time);
    $finish;
  end

endmodule
