`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 3.5714;
  localparam real RESET_NS = 65.0;
  localparam int RUN_CYCLES = 700;
  localparam logic [31:0] INIT_WAIT = 32'd40;

  // test ports in functional mode
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_clk0 = 1'b0;
  logic        scan_clk1 = 1'b0;
  logic        scan_clk2 = 1'b0;
  logic        scan_clk3 = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // idle clients, known from time 0
  logic        saf_req_valid = 1'b0, saf_req_write = 1'b0, saf_wdata_valid = 1'b0, saf_wlast = 1'b0;
  logic        saf_rdata_ready = 1'b1;
  logic [19:0] saf_req_addr = '0;
  logic [63:0] saf_wdata = '0;
  logic [7:0]  saf_wstrb = '0;
  logic        cam_req_valid = 1'b0, cam_wdata_valid = 1'b0, cam_wlast = 1'b0;
  logic [19:0] cam_req_addr = '0;
  logic [63:0] cam_wdata = '0;
  logic [7:0]  cam_wstrb = '0;
  logic        disp_req_valid = 1'b0, disp_rdata_ready = 1'b1;
  logic [19:0] disp_req_addr = '0;
  logic        adas_req_valid = 1'b0, adas_req_write = 1'b0, adas_wdata_valid = 1'b0, adas_wlast = 1'b0;
  logic        adas_rdata_ready = 1'b1;
  logic [19:0] adas_req_addr = '0;
  logic [63:0] adas_wdata = '0;
  logic [7:0]  adas_wstrb = '0;
  logic        cpu_req_valid = 1'b0, cpu_req_write = 1'b0, cpu_wdata_valid = 1'b0, cpu_wlast = 1'b0;
  logic        cpu_rdata_ready = 1'b1;
  logic [19:0] cpu_req_addr = '0;
  logic [63:0] cpu_wdata = '0;
  logic [7:0]  cpu_wstrb = '0;
  logic [63:0] dfi_rddata = '0;
  logic        dfi_rddata_valid = 1'b0;
  logic        dfi_init_complete = 1'b0;
  logic        apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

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

  always #CLK_HALF_NS clk = ~clk;
  always #10.0 apb_pclk = ~apb_pclk;

  // the phy completes its initialization 12 cycles after the request
  int init_cycles = 0;
  always @(posedge clk)
    if (dfi_init_start === 1'b1 && !dfi_init_complete) begin
      init_cycles++;
      if (init_cycles == 12)
        dfi_init_complete <= 1'b1;
    end

  // control outputs: all but the data buses and scan_out. dfi_address and dfi_bank are checked,
  // since the interface gives them a reset value of 0 and the DRAM decodes them with every command
  bit released = 0;
  string first_unknown = "";
  int unknown_count = 0;

  function automatic void check(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s = %b at %0.2f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk)
    if (released) begin
      check("saf_req_ready", saf_req_ready);
      check("saf_wdata_ready", saf_wdata_ready);
      check("saf_rdata_valid", saf_rdata_valid);
      check("saf_rlast", saf_rlast);
      check("cam_req_ready", cam_req_ready);
      check("cam_wdata_ready", cam_wdata_ready);
      check("disp_req_ready", disp_req_ready);
      check("disp_rdata_valid", disp_rdata_valid);
      check("disp_rlast", disp_rlast);
      check("adas_req_ready", adas_req_ready);
      check("adas_wdata_ready", adas_wdata_ready);
      check("adas_rdata_valid", adas_rdata_valid);
      check("adas_rlast", adas_rlast);
      check("cpu_req_ready", cpu_req_ready);
      check("cpu_wdata_ready", cpu_wdata_ready);
      check("cpu_rdata_valid", cpu_rdata_valid);
      check("cpu_rlast", cpu_rlast);
      check("dfi_address_p0", dfi_address_p0);
      check("dfi_address_p1", dfi_address_p1);
      check("dfi_bank_p0", dfi_bank_p0);
      check("dfi_bank_p1", dfi_bank_p1);
      check("dfi_ras_n_p0", dfi_ras_n_p0);
      check("dfi_ras_n_p1", dfi_ras_n_p1);
      check("dfi_cas_n_p0", dfi_cas_n_p0);
      check("dfi_cas_n_p1", dfi_cas_n_p1);
      check("dfi_we_n_p0", dfi_we_n_p0);
      check("dfi_we_n_p1", dfi_we_n_p1);
      check("dfi_cs_n_p0", dfi_cs_n_p0);
      check("dfi_cs_n_p1", dfi_cs_n_p1);
      check("dfi_cke_p0", dfi_cke_p0);
      check("dfi_cke_p1", dfi_cke_p1);
      check("dfi_odt_p0", dfi_odt_p0);
      check("dfi_odt_p1", dfi_odt_p1);
      check("dfi_wrdata_en_p0", dfi_wrdata_en_p0);
      check("dfi_wrdata_en_p1", dfi_wrdata_en_p1);
      check("dfi_rddata_en_p0", dfi_rddata_en_p0);
      check("dfi_rddata_en_p1", dfi_rddata_en_p1);
      check("dfi_init_start", dfi_init_start);
    end

  always @(negedge apb_pclk)
    if (released) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end

  // outputs seen to move, so that a stuck design cannot pass
  bit saw_init_start = 0;
  bit saw_cke = 0;
  bit saw_ready = 0;
  int commands = 0;
  always @(negedge clk)
    if (released) begin
      saw_init_start |= dfi_init_start === 1'b1;
      saw_cke |= dfi_cke_p0 === 1'b1;
      saw_ready |= cpu_req_ready === 1'b1;
      commands += (dfi_cs_n_p0 === 1'b0) + (dfi_cs_n_p1 === 1'b0);
    end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits = 0;
    @(posedge apb_pclk);
    #1.0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = {1'b1, 1'b0, write, address, data};
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    read_data = apb_prdata;
    #1.0;
    {apb_psel, apb_penable} = 2'b00;
  endtask

  logic [31:0] read_data;
  int polls = 0;
  string failure = "";

  initial begin
    // both resets for the minimum length with the clocks running, from an unknown state
    #RESET_NS;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1;

    // configuration: short initialization wait, every client one atom per 64 cycles, then ENABLE and INIT
    apb_transfer(1, 12'h00C, INIT_WAIT, read_data);
    for (int client = 0; client < 5; client++)
      apb_transfer(1, 12'h010 + 12'(4 * client), 32'h0002_0040, read_data);
    apb_transfer(1, 12'h000, 32'h0000_0003, read_data);
    apb_transfer(1, 12'h004, 32'h0000_0001, read_data);
    do begin
      apb_transfer(0, 12'h004, '0, read_data);
      polls++;
    end while (read_data[0] !== 1'b0 && polls < 40);
    if (read_data[0] !== 1'b0)
      failure = $sformatf("the commit was still pending after %0d reads of COMMIT", polls);
    apb_transfer(1, 12'h000, 32'h0000_0001, read_data);

    repeat (RUN_CYCLES) @(posedge clk);

    $display("%0d cycles of clk after release, %0d reads of COMMIT, %0d DRAM commands", RUN_CYCLES, polls, commands);
    if (failure == "" && !saw_init_start)
      failure = "dfi_init_start never rose";
    if (failure == "" && !saw_cke)
      failure = "dfi_cke_p0 never rose";
    if (failure == "" && !saw_ready)
      failure = "cpu_req_ready never rose";
    if (unknown_count > 0)
      $display("CHECK FAIL: %0d unknown control output samples after release, first %s", unknown_count, first_unknown);
    else if (failure != "")
      $display("CHECK FAIL: %s", failure);
    else
      $display("CHECK PASS");
    $finish;
  end

endmodule
