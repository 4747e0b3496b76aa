`timescale 1ns / 1ps

module tb_aisne_dmc;
  import tb_aisne_pkg::*;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.1428;
  longint watchdog_cycles = 400000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_clk0 = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // the bench follows the scan clocks in test mode, which changes only while every clock is low
  bit functional_clocks = 1;
  bit scan_clocks = 0;
  bit shift_clocks = 0;
  wire clk = test_mode ? scan_clk0 : core_clk;
  wire apb_bench_clk = test_mode ? scan_clk0 : apb_pclk;

  // client ports
  logic saf_req_valid, saf_req_ready, saf_req_write;
  logic [19:0] saf_req_addr;
  logic saf_wdata_valid, saf_wdata_ready, saf_wlast;
  logic [63:0] saf_wdata;
  logic [7:0] saf_wstrb;
  logic saf_rdata_valid, saf_rdata_ready, saf_rlast;
  logic [63:0] saf_rdata;

  logic disp_req_valid, disp_req_ready;
  logic [19:0] disp_req_addr;
  logic disp_rdata_valid, disp_rdata_ready, disp_rlast;
  logic [63:0] disp_rdata;

  logic cam_req_valid, cam_req_ready;
  logic [19:0] cam_req_addr;
  logic cam_wdata_valid, cam_wdata_ready, cam_wlast;
  logic [63:0] cam_wdata;
  logic [7:0] cam_wstrb;

  logic adas_req_valid, adas_req_ready, adas_req_write;
  logic [19:0] adas_req_addr;
  logic adas_wdata_valid, adas_wdata_ready, adas_wlast;
  logic [63:0] adas_wdata;
  logic [7:0] adas_wstrb;
  logic adas_rdata_valid, adas_rdata_ready, adas_rlast;
  logic [63:0] adas_rdata;

  logic cpu_req_valid, cpu_req_ready, cpu_req_write;
  logic [19:0] cpu_req_addr;
  logic cpu_wdata_valid, cpu_wdata_ready, cpu_wlast;
  logic [63:0] cpu_wdata;
  logic [7:0] cpu_wstrb;
  logic cpu_rdata_valid, cpu_rdata_ready, cpu_rlast;
  logic [63:0] cpu_rdata;

  // dfi
  logic [13:0] dfi_address_p0, dfi_address_p1;
  logic [2:0] dfi_bank_p0, dfi_bank_p1;
  logic dfi_ras_n_p0, dfi_ras_n_p1, dfi_cas_n_p0, dfi_cas_n_p1, dfi_we_n_p0, dfi_we_n_p1;
  logic dfi_cs_n_p0, dfi_cs_n_p1, dfi_cke_p0, dfi_cke_p1, dfi_odt_p0, dfi_odt_p1;
  logic dfi_wrdata_en_p0, dfi_wrdata_en_p1, dfi_rddata_en_p0, dfi_rddata_en_p1;
  logic [63:0] dfi_wrdata, dfi_rddata;
  logic [7:0] dfi_wrdata_mask;
  logic dfi_rddata_valid, dfi_init_start, dfi_init_complete;

  // apb
  logic apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata, apb_prdata;

  // unused client channels
  logic unused_req_write_disp, unused_wdata_valid_disp, unused_wlast_disp, unused_rdata_ready_cam;
  logic [63:0] unused_wdata_disp;
  logic [7:0] unused_wstrb_disp;

  aisne_dmc dut (
    .clk(core_clk),
    .rst_n(rst_n),
    .saf_req_valid(saf_req_valid),
    .saf_req_ready(saf_req_ready),
    .saf_req_write(saf_req_write),
    .saf_req_addr(saf_req_addr),
    .saf_wdata_valid(saf_wdata_valid),
    .saf_wdata_ready(saf_wdata_ready),
    .saf_wdata(saf_wdata),
    .saf_wstrb(saf_wstrb),
    .saf_wlast(saf_wlast),
    .saf_rdata_valid(saf_rdata_valid),
    .saf_rdata_ready(saf_rdata_ready),
    .saf_rdata(saf_rdata),
    .saf_rlast(saf_rlast),
    .disp_req_valid(disp_req_valid),
    .disp_req_ready(disp_req_ready),
    .disp_req_addr(disp_req_addr),
    .disp_rdata_valid(disp_rdata_valid),
    .disp_rdata_ready(disp_rdata_ready),
    .disp_rdata(disp_rdata),
    .disp_rlast(disp_rlast),
    .cam_req_valid(cam_req_valid),
    .cam_req_ready(cam_req_ready),
    .cam_req_addr(cam_req_addr),
    .cam_wdata_valid(cam_wdata_valid),
    .cam_wdata_ready(cam_wdata_ready),
    .cam_wdata(cam_wdata),
    .cam_wstrb(cam_wstrb),
    .cam_wlast(cam_wlast),
    .adas_req_valid(adas_req_valid),
    .adas_req_ready(adas_req_ready),
    .adas_req_write(adas_req_write),
    .adas_req_addr(adas_req_addr),
    .adas_wdata_valid(adas_wdata_valid),
    .adas_wdata_ready(adas_wdata_ready),
    .adas_wdata(adas_wdata),
    .adas_wstrb(adas_wstrb),
    .adas_wlast(adas_wlast),
    .adas_rdata_valid(adas_rdata_valid),
    .adas_rdata_ready(adas_rdata_ready),
    .adas_rdata(adas_rdata),
    .adas_rlast(adas_rlast),
    .cpu_req_valid(cpu_req_valid),
    .cpu_req_ready(cpu_req_ready),
    .cpu_req_write(cpu_req_write),
    .cpu_req_addr(cpu_req_addr),
    .cpu_wdata_valid(cpu_wdata_valid),
    .cpu_wdata_ready(cpu_wdata_ready),
    .cpu_wdata(cpu_wdata),
    .cpu_wstrb(cpu_wstrb),
    .cpu_wlast(cpu_wlast),
    .cpu_rdata_valid(cpu_rdata_valid),
    .cpu_rdata_ready(cpu_rdata_ready),
    .cpu_rdata(cpu_rdata),
    .cpu_rlast(cpu_rlast),
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_bank_p0(dfi_bank_p0),
    .dfi_bank_p1(dfi_bank_p1),
    .dfi_ras_n_p0(dfi_ras_n_p0),
    .dfi_ras_n_p1(dfi_ras_n_p1),
    .dfi_cas_n_p0(dfi_cas_n_p0),
    .dfi_cas_n_p1(dfi_cas_n_p1),
    .dfi_we_n_p0(dfi_we_n_p0),
    .dfi_we_n_p1(dfi_we_n_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .dfi_cke_p0(dfi_cke_p0),
    .dfi_cke_p1(dfi_cke_p1),
    .dfi_odt_p0(dfi_odt_p0),
    .dfi_odt_p1(dfi_odt_p1),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tb_client #(.INDEX(SAF), .HAS_READ(1), .HAS_WRITE(1), .ONE_ATOM_READ_BUFFER(1)) u_saf (
    .clk(clk), .rst_n(rst_n),
    .req_valid(saf_req_valid), .req_ready(saf_req_ready), .req_write(saf_req_write), .req_addr(saf_req_addr),
    .wdata_valid(saf_wdata_valid), .wdata_ready(saf_wdata_ready), .wdata(saf_wdata), .wstrb(saf_wstrb),
    .wlast(saf_wlast),
    .rdata_valid(saf_rdata_valid), .rdata_ready(saf_rdata_ready), .rdata(saf_rdata), .rlast(saf_rlast)
  );

  tb_client #(.INDEX(DISP), .HAS_READ(1), .HAS_WRITE(0)) u_disp (
    .clk(clk), .rst_n(rst_n),
    .req_valid(disp_req_valid), .req_ready(disp_req_ready), .req_write(unused_req_write_disp),
    .req_addr(disp_req_addr),
    .wdata_valid(unused_wdata_valid_disp), .wdata_ready(1'b0), .wdata(unused_wdata_disp), .wstrb(unused_wstrb_disp),
    .wlast(unused_wlast_disp),
    .rdata_valid(disp_rdata_valid), .rdata_ready(disp_rdata_ready), .rdata(disp_rdata), .rlast(disp_rlast)
  );

  tb_client #(.INDEX(CAM), .HAS_READ(0), .HAS_WRITE(1)) u_cam (
    .clk(clk), .rst_n(rst_n),
    .req_valid(cam_req_valid), .req_ready(cam_req_ready), .req_write(), .req_addr(cam_req_addr),
    .wdata_valid(cam_wdata_valid), .wdata_ready(cam_wdata_ready), .wdata(cam_wdata), .wstrb(cam_wstrb),
    .wlast(cam_wlast),
    .rdata_valid(1'b0), .rdata_ready(unused_rdata_ready_cam), .rdata(64'h0), .rlast(1'b0)
  );

  tb_client #(.INDEX(ADAS), .HAS_READ(1), .HAS_WRITE(1)) u_adas (
    .clk(clk), .rst_n(rst_n),
    .req_valid(adas_req_valid), .req_ready(adas_req_ready), .req_write(adas_req_write), .req_addr(adas_req_addr),
    .wdata_valid(adas_wdata_valid), .wdata_ready(adas_wdata_ready), .wdata(adas_wdata), .wstrb(adas_wstrb),
    .wlast(adas_wlast),
    .rdata_valid(adas_rdata_valid), .rdata_ready(adas_rdata_ready), .rdata(adas_rdata), .rlast(adas_rlast)
  );

  tb_client #(.INDEX(CPU), .HAS_READ(1), .HAS_WRITE(1)) u_cpu (
    .clk(clk), .rst_n(rst_n),
    .req_valid(cpu_req_valid), .req_ready(cpu_req_ready), .req_write(cpu_req_write), .req_addr(cpu_req_addr),
    .wdata_valid(cpu_wdata_valid), .wdata_ready(cpu_wdata_ready), .wdata(cpu_wdata), .wstrb(cpu_wstrb),
    .wlast(cpu_wlast),
    .rdata_valid(cpu_rdata_valid), .rdata_ready(cpu_rdata_ready), .rdata(cpu_rdata), .rlast(cpu_rlast)
  );

  tb_ddr2_phy u_phy (
    .clk(clk),
    .rst_n(rst_n),
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_bank_p0(dfi_bank_p0),
    .dfi_bank_p1(dfi_bank_p1),
    .dfi_ras_n_p0(dfi_ras_n_p0),
    .dfi_ras_n_p1(dfi_ras_n_p1),
    .dfi_cas_n_p0(dfi_cas_n_p0),
    .dfi_cas_n_p1(dfi_cas_n_p1),
    .dfi_we_n_p0(dfi_we_n_p0),
    .dfi_we_n_p1(dfi_we_n_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .dfi_cke_p0(dfi_cke_p0),
    .dfi_cke_p1(dfi_cke_p1),
    .dfi_odt_p0(dfi_odt_p0),
    .dfi_odt_p1(dfi_odt_p1),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete)
  );

  tb_apb_master u_apb (
    .pclk(apb_bench_clk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // bench state
  int error_count = 0;
  string first_error = "";
  longint edge_count = 0;
  bit checks_armed = 0;
  bit scoreboard_on = 0;
  bit expect_closed = 0;
  pattern_t seen[$];
  logic [1023:0] reference[logic [19:0]];
  bit bus_busy[longint];
  bit log_bus = 0;
  logic [31:0] committed_ctrl;
  int unsigned random_state = 1;
  longint commit_edge = 0;
  longint applied_edge = 0;

  // pick order check of the ordering run
  bit priority_armed = 0;
  longint credit_origin = 0;
  int saf_rate = 0;
  int saf_burst = 0;

  function automatic int random_below(int limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'((random_state >> 8) % limit);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("BENCH FAIL: %s (cycle %0d)", message, edge_count);
    $error("%s (cycle %0d)", message, edge_count);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (functional_clocks || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #10.0;
      if (functional_clocks || apb_pclk)
        apb_pclk = ~apb_pclk;
    end
  end

  // capture: the four scan clocks aligned, 20 ns
  initial
    forever begin
      wait (scan_clocks);
      {scan_clk0, scan_clk1, scan_clk2, scan_clk3} = 4'hF;
      #10.0;
      {scan_clk0, scan_clk1, scan_clk2, scan_clk3} = 4'h0;
      #10.0;
    end

  // shift: 20 ns, scan_clk{k} rising at 5k ns; scan_clk2 and scan_clk3 fall in the next cycle or after the last
  initial
    forever begin
      wait (shift_clocks);
      scan_clk0 = 1'b1;
      scan_clk2 = 1'b0;
      #5.0;
      scan_clk1 = 1'b1;
      scan_clk3 = 1'b0;
      #5.0;
      scan_clk2 = 1'b1;
      scan_clk0 = 1'b0;
      #5.0;
      scan_clk3 = 1'b1;
      scan_clk1 = 1'b0;
      #5.0;
      if (!shift_clocks) begin
        scan_clk2 = 1'b0;
        #5.0;
        scan_clk3 = 1'b0;
      end
    end

  // the macro models check their control pins against this
  always @(test_mode)
    tb_sram_pkg::test_mode_level = test_mode;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // per-client access, since the client instances differ in parameters
  function automatic bit client_can_take(int c, pattern_t p);
    case (c)
      SAF: return u_saf.can_take(p.write, p.addr, p.start, p.data, p.mask);
      DISP: return u_disp.can_take(p.write, p.addr, p.start, p.data, p.mask);
      CAM: return u_cam.can_take(p.write, p.addr, p.start, p.data, p.mask);
      ADAS: return u_adas.can_take(p.write, p.addr, p.start, p.data, p.mask);
      default: return u_cpu.can_take(p.write, p.addr, p.start, p.data, p.mask);
    endcase
  endfunction

  function automatic void client_take(int c, int id, pattern_t p);
    case (c)
      SAF: u_saf.take(id, p.start, p.data);
      DISP: u_disp.take(id, p.start, p.data);
      CAM: u_cam.take(id, p.start, p.data);
      ADAS: u_adas.take(id, p.start, p.data);
      default: u_cpu.take(id, p.start, p.data);
    endcase
  endfunction

  function automatic bit client_untake(int c, int id);
    case (c)
      SAF: return u_saf.untake(id);
      DISP: return u_disp.untake(id);
      CAM: return u_cam.untake(id);
      ADAS: return u_adas.untake(id);
      default: return u_cpu.untake(id);
    endcase
  endfunction

  function automatic int client_outstanding(int c);
    case (c)
      SAF: return u_saf.outstanding();
      DISP: return u_disp.outstanding();
      CAM: return u_cam.outstanding();
      ADAS: return u_adas.outstanding();
      default: return u_cpu.outstanding();
    endcase
  endfunction

  function automatic int client_errors();
    return u_saf.error_count + u_disp.error_count + u_cam.error_count + u_adas.error_count + u_cpu.error_count;
  endfunction

  function automatic void client_requests(int c, ref request_t list[$]);
    case (c)
      SAF: list = u_saf.accepted;
      DISP: list = u_disp.accepted;
      CAM: list = u_cam.accepted;
      ADAS: list = u_adas.accepted;
      default: list = u_cpu.accepted;
    endcase
  endfunction

  function automatic void set_auto(int c, int mode, logic [19:0] base, int span);
    case (c)
      SAF: begin u_saf.auto_mode = mode; u_saf.auto_base = base; u_saf.auto_span = span; end
      DISP: begin u_disp.auto_mode = mode; u_disp.auto_base = base; u_disp.auto_span = span; end
      CAM: begin u_cam.auto_mode = mode; u_cam.auto_base = base; u_cam.auto_span = span; end
      ADAS: begin u_adas.auto_mode = mode; u_adas.auto_base = base; u_adas.auto_span = span; end
      default: begin u_cpu.auto_mode = mode; u_cpu.auto_base = base; u_cpu.auto_span = span; end
    endcase
  endfunction

  function automatic void set_backpressure(int c, int req_idle, int wdata_idle, int rready_idle, int stall_pct,
                                           int stall_max);
    case (c)
      SAF: begin
        u_saf.req_idle_pct = req_idle; u_saf.wdata_idle_pct = wdata_idle; u_saf.rready_idle_pct = rready_idle;
        u_saf.stall_pct = stall_pct; u_saf.stall_max = stall_max;
      end
      DISP: begin
        u_disp.req_idle_pct = req_idle; u_disp.wdata_idle_pct = wdata_idle; u_disp.rready_idle_pct = rready_idle;
        u_disp.stall_pct = stall_pct; u_disp.stall_max = stall_max;
      end
      CAM: begin
        u_cam.req_idle_pct = req_idle; u_cam.wdata_idle_pct = wdata_idle; u_cam.rready_idle_pct = rready_idle;
        u_cam.stall_pct = stall_pct; u_cam.stall_max = stall_max;
      end
      ADAS: begin
        u_adas.req_idle_pct = req_idle; u_adas.wdata_idle_pct = wdata_idle; u_adas.rready_idle_pct = rready_idle;
        u_adas.stall_pct = stall_pct; u_adas.stall_max = stall_max;
      end
      default: begin
        u_cpu.req_idle_pct = req_idle; u_cpu.wdata_idle_pct = wdata_idle; u_cpu.rready_idle_pct = rready_idle;
        u_cpu.stall_pct = stall_pct; u_cpu.stall_max = stall_max;
      end
    endcase
  endfunction

  function automatic void push_request(int c, bit write, logic [19:0] addr, int kind = ATOM_GOOD);
    case (c)
      SAF: u_saf.push(write, addr, kind);
      DISP: u_disp.push(write, addr, kind);
      CAM: u_cam.push(write, addr, kind);
      ADAS: u_adas.push(write, addr, kind);
      default: u_cpu.push(write, addr, kind);
    endcase
  endfunction

  function automatic void stop_auto();
    for (int c = 0; c < CLIENTS; c++)
      set_auto(c, 0, 20'h0, 1);
  endfunction

  // scoreboard: reference memory
  function automatic logic [1023:0] reference_atom(logic [19:0] addr);
    if (!reference.exists(addr))
      reference[addr] = u_phy.peek_atom(addr);
    return reference[addr];
  endfunction

  // Beat 0 of a safety READ at S reaches saf_rdata six cycles after its dfi_rddata_valid, since the port's output
  // stage is empty whenever an atom starts. Beat 0 of any other READ cannot appear there in that cycle.
  function automatic longint safety_offer_cycle(pattern_t p);
    return p.start + 4 + u_phy.read_return + 6;
  endfunction

  function automatic bit safety_took(pattern_t p);
    return !p.write && u_saf.atom_offered_in(safety_offer_cycle(p));
  endfunction

  // a READ waits until the safety port has shown whether its data went there
  function automatic bit pattern_settled(pattern_t p);
    return p.write || edge_count >= safety_offer_cycle(p) + 2;
  endfunction

  function automatic bit try_assign(int id);
    pattern_t p = seen[id];
    int candidates = 0;
    int chosen = -1;
    for (int c = 0; c < CLIENTS; c++)
      if (client_can_take(c, p))
        candidates |= 1 << c;
    if (!p.write)
      candidates &= safety_took(p) ? 1 << SAF : ~(1 << SAF);
    for (int c = CLIENTS - 1; c >= 0; c--)
      if (candidates[c])
        chosen = c;
    if (chosen < 0)
      return 0;
    client_take(chosen, id, p);
    seen[id].client = chosen;
    seen[id].candidates = candidates;
    return 1;
  endfunction

  // a READ that two clients could own went to the wrong one: move it and retry
  function automatic bit repair_and_assign(int id);
    for (int j = id - 1; j >= 0 && j >= id - 64; j--) begin
      int owner = seen[j].client;
      if (!seen[j].write && owner >= 0 && $countones(seen[j].candidates) > 1) begin
        for (int other = 0; other < CLIENTS; other++) begin
          if (other == owner || !seen[j].candidates[other])
            continue;
          if (!client_can_take(other, seen[j]))
            continue;
          if (!client_untake(owner, j))
            continue;
          client_take(other, j, seen[j]);
          seen[j].client = other;
          if (try_assign(id))
            return 1;
          void'(client_untake(other, j));
          client_take(owner, j, seen[j]);
          seen[j].client = owner;
        end
      end
    end
    return 0;
  endfunction

  // Safety credit at an edge, counted from 0 at the end of the commit, since nothing is picked before the
  // initialization that follows it, and with each safety pattern picked at its latest edge. The arbiter's credit
  // can only be higher, and it is at least RATE after a pick.
  function automatic longint safety_credit_floor(longint at_edge);
    longint credit = 0;
    longint last_pick = credit_origin;
    longint cap = 4096 * saf_burst;
    foreach (seen[i]) begin
      longint pick = seen[i].start - (seen[i].write ? 3 : 2);
      if (seen[i].client != SAF || pick <= credit_origin || pick > at_edge)
        continue;
      credit += saf_rate * (pick - 1 - last_pick);
      credit = (credit > cap ? cap : credit) + saf_rate - 4096;
      if (credit < saf_rate)
        credit = saf_rate;
      last_pick = pick;
    end
    credit += saf_rate * (at_edge - last_pick);
    return credit > cap ? cap : credit;
  endfunction

  // The pick of a pattern at S comes 13 edges after the start of the pattern before it at the earliest, and at S - 2
  // (READ) or S - 3 (WRITE) at the latest. It is the latest one when S is past the slot and turnaround after the
  // pattern before it and no refresh came between them, since the pattern would otherwise have started earlier. A
  // safety request that could be picked from the first edge of that span, with an atom of credit, has the lowest
  // index and must win.
  function automatic void check_pick_order(int id);
    pattern_t p = seen[id];
    int previous = -1;
    longint latest = p.start - (p.write ? 3 : 2);
    longint first;
    longint gap;
    for (int j = id - 1; j >= 0 && j >= id - 8; j--)
      if (seen[j].start < p.start && (previous < 0 || seen[j].start > seen[previous].start))
        previous = j;
    if (previous < 0)
      return;
    gap = seen[previous].write == p.write ? (p.write ? 18 : 16) : (p.write ? 18 : 20);
    first = p.start - seen[previous].start > gap ? latest : seen[previous].start + 13;
    foreach (u_phy.ref_edges[k])
      if (u_phy.ref_edges[k] > seen[previous].start && u_phy.ref_edges[k] < p.start)
        first = seen[previous].start + 13;
    if (u_saf.next_pick() <= first && safety_credit_floor(first - 1) >= 4096)
      fail($sformatf("%s at cycle %0d address %h went to %s, but %s could be picked from edge %0d with %0d of credit",
                     p.write ? "WRITE" : "READ", p.start, p.addr, client_name(p.client), u_saf.describe_next(), first,
                     safety_credit_floor(first - 1)));
  endfunction

  function automatic void process_pattern(pattern_t p);
    int id = seen.size();
    logic [1023:0] expected;
    string reached = "";
    seen.push_back(p);
    if (!try_assign(id) && !repair_and_assign(id)) begin
      if (safety_took(p))
        reached = "; its data reached the safety client";
      fail($sformatf("%s pattern at cycle %0d address %h is no client's next request (%s, %s, %s, %s, %s)%s%s%s%s%s",
                     p.write ? "WRITE" : "READ", p.start, p.addr, u_saf.describe_next(), u_disp.describe_next(),
                     u_cam.describe_next(), u_adas.describe_next(), u_cpu.describe_next(),
                     reached,
                     u_saf.write_difference(p.addr, p.data, p.mask), u_cam.write_difference(p.addr, p.data, p.mask),
                     u_adas.write_difference(p.addr, p.data, p.mask), u_cpu.write_difference(p.addr, p.data, p.mask)));
      return;
    end
    if (priority_armed && seen[id].client != SAF)
      check_pick_order(id);
    expected = reference_atom(p.addr);
    if (p.write) begin
      for (int k = 0; k < 128; k++)
        if (!p.mask[k])
          expected[8 * k +: 8] = p.data[8 * k +: 8];
      reference[p.addr] = expected;
    end else if (p.data != expected) begin
      fail($sformatf("READ at cycle %0d address %h returned data that differs from the reference memory", p.start,
                     p.addr));
    end
  endfunction

  function automatic bit client_waiting_read(int c, output logic [19:0] addr);
    case (c)
      SAF: return u_saf.waiting_read(addr);
      DISP: return u_disp.waiting_read(addr);
      ADAS: return u_adas.waiting_read(addr);
      CPU: return u_cpu.waiting_read(addr);
      default: return 0;
    endcase
  endfunction

  // read data reached a client whose READ went to another client that could own it: move it over
  function automatic void repair_delivery(int c);
    logic [19:0] addr;
    if (!client_waiting_read(c, addr))
      return;
    for (int j = seen.size() - 1; j >= 0 && j >= seen.size() - 64; j--) begin
      int owner = seen[j].client;
      if (seen[j].write || seen[j].addr != addr || owner == c || owner < 0 || !seen[j].candidates[c])
        continue;
      if (!client_can_take(c, seen[j]))
        continue;
      if (!client_untake(owner, j))
        continue;
      client_take(c, j, seen[j]);
      seen[j].client = c;
      return;
    end
  endfunction

  always @(negedge clk) begin
    if (scoreboard_on) begin
      while (u_phy.done_patterns.size() > 0 && pattern_settled(u_phy.done_patterns[0]))
        process_pattern(u_phy.done_patterns.pop_front());
      for (int c = 0; c < CLIENTS; c++)
        repair_delivery(c);
      u_saf.check_deliveries();
      u_disp.check_deliveries();
      u_adas.check_deliveries();
      u_cpu.check_deliveries();
    end else begin
      u_phy.done_patterns.delete();
    end
  end

  // data bus log and busy counter
  always @(posedge clk)
    if (log_bus)
      bus_busy[edge_count - 1] = dfi_wrdata_en_p0 | dfi_rddata_en_p0;

  // REF commands at the dfi
  longint refresh_edges[$];

  always @(posedge clk)
    if (dfi_cs_n_p0 === 1'b0 && dfi_ras_n_p0 === 1'b0 && dfi_cas_n_p0 === 1'b0 && dfi_we_n_p0 === 1'b1)
      refresh_edges.push_back(edge_count);

  // patterns at the dfi in start order, while a test logs them. An ACT to bank 0 in p0 starts a pattern and the
  // data enable four cycles later gives its direction. Beats return in READ order, so every sixteenth
  // dfi_rddata_valid is beat 15 of the oldest READ in flight.
  typedef struct {
    longint start;
    bit write;
    longint last_beat;
  } dfi_pattern_t;

  bit dfi_log_on = 0;
  dfi_pattern_t dfi_log[$];
  longint act_cycles[$];
  int reads_in_flight[$];
  int beats_returned = 0;

  // A READ at S was picked at S-2 at the latest. That pick still counts every earlier READ whose beat 15 was not on
  // dfi_rddata_valid by cycle S-5, and the tag FIFO holds four.
  function automatic void check_read_room(int index);
    longint start = dfi_log[index].start;
    int outstanding = 0;
    for (int i = 0; i < index; i++)
      if (!dfi_log[i].write && (dfi_log[i].last_beat < 0 || dfi_log[i].last_beat > start - 5))
        outstanding++;
    if (outstanding >= 4)
      fail($sformatf("READ at cycle %0d: %0d earlier READs outstanding at its pick, the tag FIFO holds 4", start,
                     outstanding));
  endfunction

  always @(posedge clk)
    if (dfi_log_on) begin
      longint cycle;
      cycle = edge_count - 1;
      if (dfi_cs_n_p0 === 1'b0 && dfi_ras_n_p0 === 1'b0 && dfi_cas_n_p0 === 1'b1 && dfi_we_n_p0 === 1'b1 &&
          dfi_bank_p0 === 3'd0)
        act_cycles.push_back(cycle);
      if (act_cycles.size() > 0 && act_cycles[0] + 4 == cycle) begin
        dfi_pattern_t p;
        p.start = act_cycles.pop_front();
        p.write = dfi_wrdata_en_p0 === 1'b1;
        p.last_beat = -1;
        dfi_log.push_back(p);
        if (!p.write) begin
          reads_in_flight.push_back(dfi_log.size() - 1);
          check_read_room(dfi_log.size() - 1);
        end
      end
      if (dfi_rddata_valid === 1'b1) begin
        beats_returned++;
        if (beats_returned == 16) begin
          beats_returned = 0;
          if (reads_in_flight.size() > 0)
            dfi_log[reads_in_flight.pop_front()].last_beat = cycle;
        end
      end
    end

  // saf_rdata in every cycle with saf_rdata_valid, while a test logs it
  bit saf_log = 0;
  longint saf_cycles[$];
  bit saf_taken[$];
  logic [63:0] saf_data[$];
  bit saf_last[$];

  always @(posedge clk)
    if (saf_log && saf_rdata_valid === 1'b1) begin
      saf_cycles.push_back(edge_count - 1);
      saf_taken.push_back(saf_rdata_ready === 1'b1);
      saf_data.push_back(saf_rdata);
      saf_last.push_back(saf_rlast === 1'b1);
    end

  // no transfer while the core is in reset or the ports are closed; a reset or a close that starts on a rising
  // edge is judged from the next edge on
  bit reset_held = 0;
  bit closed_held = 0;

  always @(negedge clk) begin
    reset_held = !rst_n;
    closed_held = expect_closed;
  end

  always @(posedge clk) begin
    if (checks_armed && ((!rst_n && reset_held) || (expect_closed && closed_held))) begin
      if ({saf_req_ready, disp_req_ready, cam_req_ready, adas_req_ready, cpu_req_ready} !== 5'b0)
        fail($sformatf("request ready %b while %s", {cpu_req_ready, adas_req_ready, cam_req_ready, disp_req_ready,
                                                    saf_req_ready}, rst_n ? "the ports are closed" : "in reset"));
      if ({saf_wdata_ready, cam_wdata_ready, adas_wdata_ready, cpu_wdata_ready} !== 4'b0)
        fail($sformatf("write data ready %b while %s", {cpu_wdata_ready, adas_wdata_ready, cam_wdata_ready,
                                                       saf_wdata_ready}, rst_n ? "the ports are closed" : "in reset"));
    end
    if (checks_armed && !rst_n && reset_held)
      if ({saf_rdata_valid, disp_rdata_valid, adas_rdata_valid, cpu_rdata_valid} !== 4'b0)
        fail("read data valid in reset");
  end

  // apb_pready is 0 from the assertion of apb_presetn until the edge after the release edge, and 1 otherwise; in
  // test mode the raw reset acts without its synchronizer, so the first edge after the release raises it. It is
  // judged at the falling edge, and a reset change within 0.5 ns of a rising edge leaves the next edges unjudged.
  int apb_edges_released = 0;
  int apb_unsure_edges = 4;
  realtime apb_reset_changed = 0.0;
  realtime apb_edge_time = 0.0;
  longint apb_edge_count = 0;

  always @(apb_presetn) begin
    apb_edges_released = 0;
    apb_reset_changed = $realtime;
    if ($realtime - apb_edge_time < 0.5)
      apb_unsure_edges = 4;
  end

  always @(posedge apb_bench_clk) begin
    apb_edge_time = $realtime;
    apb_edge_count++;
    if ($realtime - apb_reset_changed < 0.5)
      apb_unsure_edges = 4;
    else if (apb_unsure_edges > 0)
      apb_unsure_edges--;
    if (apb_presetn === 1'b1)
      apb_edges_released++;
  end

  always @(negedge apb_bench_clk)
    if (checks_armed && apb_unsure_edges == 0) begin
      logic expected;
      expected = apb_presetn === 1'b1 && apb_edges_released >= (test_mode ? 1 : 3);
      if (apb_pready !== expected)
        fail($sformatf("apb_pready %b, expected %b (%0d edges since the release of apb_presetn)", apb_pready,
                       expected, apb_presetn === 1'b1 ? apb_edges_released : 0));
    end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (edge_count >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // apb helpers
  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    logic error;
    u_apb.transfer(1, addr, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("apb write %h to %h: pslverr %b, expected %b", data, addr, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    u_apb.transfer(0, addr, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("apb read of %h: pslverr %b", addr, error));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic commit(int timeout = 4000);
    logic [31:0] data;
    longint start = edge_count;
    apb_write(REG_COMMIT, 32'h1);
    commit_edge = edge_count;
    do begin
      apb_read(REG_COMMIT, data);
      if (edge_count - start > timeout) begin
        fail("commit still pending after the timeout");
        return;
      end
    end while (data[0]);
    applied_edge = edge_count;
  endtask

  task automatic wait_status(int bit_index, bit value, int timeout, string what);
    logic [31:0] data;
    longint start = edge_count;
    do begin
      apb_read(REG_STATUS, data);
      if (edge_count - start > timeout) begin
        fail($sformatf("%s: STATUS bit %0d not %b after %0d cycles", what, bit_index, value, timeout));
        return;
      end
    end while (data[bit_index] !== value);
  endtask

  // program the set, commit it, and optionally initialise the dram
  task automatic configure(int rate[5], int burst[5], int refresh, bit init, int init_wait = 200,
                           bit enable = 1, logic [31:0] extra_ctrl = 0);
    for (int c = 0; c < CLIENTS; c++)
      apb_write(REG_CLIENT0 + 12'(4 * c), {12'h0, 4'(burst[c]), 7'h0, 9'(rate[c])});
    apb_write(REG_REFRESH, 32'(refresh));
    apb_write(REG_INIT_WAIT, 32'(init_wait));
    committed_ctrl = (enable ? CTRL_ENABLE : 0) | (init ? CTRL_INIT : 0) | extra_ctrl;
    apb_write(REG_CTRL, committed_ctrl);
    u_phy.init_wait_expect = init_wait;
    expect_closed = 0;
    commit();
    u_phy.expect_refresh(refresh);
    if (init)
      wait_status(STATUS_INIT_DONE, 1, init_wait + 3000, "initialisation");
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // On an idle bus each REF follows the one before by exactly the applied interval. The first two REFs after a
  // commit are skipped, since a new interval takes effect only at the next due edge.
  task automatic check_refresh_spacing(int interval);
    int first = refresh_edges.size();
    longint last = edge_count;
    longint gap;
    while (refresh_edges.size() < first + 4) begin
      @(posedge clk);
      if (refresh_edges.size() > first)
        last = refresh_edges[$];
      if (edge_count - last > REFRESH_DEFAULT + 64) begin
        fail($sformatf("refresh interval %0d: no REF at the dfi for %0d cycles", interval, edge_count - last));
        return;
      end
    end
    for (int i = first + 2; i < first + 4; i++) begin
      gap = refresh_edges[i] - refresh_edges[i - 1];
      note($sformatf("refresh interval %0d: REF %0d cycles after the one before", interval, gap));
      if (gap != interval)
        fail($sformatf("refresh interval %0d: REF at the dfi %0d cycles after the one before", interval, gap));
    end
  endtask

  // A read handshake at edge n on an idle bus is picked at n + 3 and starts at n + 5, unless that pick would fall at
  // D - 2 or later, where D is the edge at which a refresh falls due. The refresh then starts at D + 3 with its REF
  // at D + 13, and the read starts at D + 31. A read picked in time delays the refresh to the end of its slot.
  // Handshakes at D - 7 and D - 6 are picked in time, with REF at D + 24 and D + 25, and those from D - 5 to D wait.
  task automatic check_refresh_meets_read(int interval);
    int offsets[8] = '{7, 6, 5, 4, 3, 2, 1, 0};
    int refs;
    longint due;
    longint handshake;
    longint start;
    longint ref_cycle;
    longint expected_start;
    longint expected_ref;
    request_t list[$];
    apb_write(REG_REFRESH, 32'(interval));
    commit();
    u_phy.expect_refresh(interval);
    set_backpressure(CPU, 0, 0, 0, 0, 1);

    // the new interval holds from the second REF after the commit, and the last REF sets the due edges
    refs = u_phy.ref_count;
    wait (u_phy.ref_count >= refs + 3);
    if (u_phy.ref_edges[$] - u_phy.ref_edges[$ - 1] != interval) begin
      fail($sformatf("refresh meets read: REFs %0d cycles apart, interval %0d", u_phy.ref_edges[$] -
                     u_phy.ref_edges[$ - 1], interval));
      return;
    end
    due = u_phy.ref_edges[$] - 13 + interval;
    foreach (offsets[i]) begin
      // the client raises valid at the first edge after the push, and the handshake is at the next one
      while (edge_count + 1 < due - offsets[i]) begin
        @(posedge clk);
        #1;
      end
      u_cpu.push(0, 20'h4_0500 + 20'(i));
      wait_served(CPU, 500);
      client_requests(CPU, list);
      handshake = list[$].accept_edge;
      start = list[$].start_edge;
      ref_cycle = -1;
      foreach (u_phy.ref_edges[j])
        if (u_phy.ref_edges[j] >= due && u_phy.ref_edges[j] < due + 60)
          ref_cycle = u_phy.ref_edges[j];
      if (handshake + 3 <= due - 3) begin
        expected_start = handshake + 5;
        expected_ref = (expected_start + 16 > due + 3 ? expected_start + 16 : due + 3) + 10;
      end else begin
        expected_start = due + 31;
        expected_ref = due + 13;
      end
      note($sformatf("refresh meets read: handshake at D - %0d, ACT at D + %0d, REF at D + %0d", due - handshake,
                     start - due, ref_cycle - due));
      if (handshake != due - offsets[i])
        fail($sformatf("refresh meets read: handshake at D - %0d, D - %0d intended", due - handshake, offsets[i]));
      if (start != expected_start || ref_cycle != expected_ref)
        fail($sformatf("refresh meets read: handshake at D - %0d, ACT at D + %0d and REF at D + %0d, expected D + %0d and D + %0d",
                       due - handshake, start - due, ref_cycle - due, expected_start - due, expected_ref - due));
      due += interval;
    end
  endtask

  // all accepted work done, then every pattern owned and the memory as the picks left it
  task automatic drain(int timeout = 20000);
    longint start = edge_count;
    int left;
    stop_auto();
    do begin
      @(posedge clk);
      left = 0;
      for (int c = 0; c < CLIENTS; c++)
        left += client_outstanding(c);
      if (edge_count - start > timeout) begin
        for (int c = 0; c < CLIENTS; c++)
          if (client_outstanding(c) > 0)
            fail($sformatf("drain: %s has %0d requests not served after %0d cycles", client_name(c),
                           client_outstanding(c), timeout));
        return;
      end
    end while (left > 0);
    wait_cycles(40);
    foreach (reference[addr])
      if (reference[addr] != u_phy.peek_atom(addr))
        fail($sformatf("memory at %h differs from the writes in pick order", addr));
  endtask

  // core reset of the given length; clients are reset with the core
  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    scoreboard_on = 0;
    u_saf.flush();
    u_disp.flush();
    u_cam.flush();
    u_adas.flush();
    u_cpu.flush();
    reference.delete();
    expect_closed = 1;
    #(length_ns);
    rst_n = 1'b1;
    scoreboard_on = 1;
  endtask

  task automatic apb_reset(real length_ns);
    apb_presetn = 1'b0;
    #(length_ns);
    apb_presetn = 1'b1;
  endtask

  // clock edges at which a macro model saw a control pin high in test mode
  int pin_errors_seen = 0;

  function automatic void check_macro_pins(string phase);
    if (tb_sram_pkg::pin_errors == pin_errors_seen)
      return;
    fail($sformatf("%0d macro clock edges with a control pin high in %s, first: %s",
                   tb_sram_pkg::pin_errors - pin_errors_seen, phase, tb_sram_pkg::first_pin_error));
    pin_errors_seen = tb_sram_pkg::pin_errors;
  endfunction

  // results
  task automatic finish_run();
    int total;
    check_macro_pins("test mode");
    total = error_count + u_phy.error_count + client_errors();
    $display("FIGURE cycles %0d", edge_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      string reason = first_error != "" ? first_error : u_phy.first_error;
      $display("BENCH FAIL: %0d errors, first: %s", total, reason);
    end
    $finish;
  endtask

  // tests

  function automatic int count_client_patterns(int c, bit write, longint from, longint to);
    int n = 0;
    foreach (seen[i])
      if (seen[i].client == c && seen[i].write == write && seen[i].start >= from && seen[i].start < to)
        n++;
    return n;
  endfunction

  task automatic start_mixed_traffic();
    set_auto(SAF, 3, 20'h0_0000, 4096);
    set_auto(DISP, 1, 20'h1_0000, 4096);
    set_auto(CAM, 2, 20'h2_0000, 4096);
    set_auto(ADAS, 3, 20'h3_0000, 4096);
    set_auto(CPU, 3, 20'h4_0000, 4096);
  endtask

  task automatic wait_served(int c, int timeout);
    longint start = edge_count;
    while (client_outstanding(c) > 0) begin
      @(posedge clk);
      if (edge_count - start > timeout) begin
        fail($sformatf("%s requests not served within %0d cycles", client_name(c), timeout));
        return;
      end
    end
  endtask

  // sustained mixed load
  task automatic test_workload();
    int rate[5] = BENCH_RATE;
    int burst[5] = BENCH_BURST;
    request_t list[$];
    longint busy_start;
    longint cycles_start;
    longint busy;
    longint cycles;
    int latency;
    int permille;
    configure(rate, burst, REFRESH_DEFAULT, 1);

    // idle read
    wait_cycles(200);
    u_cpu.push(0, 20'h4_0123);
    wait_served(CPU, 500);
    client_requests(CPU, list);
    latency = int'(list[0].start_edge - list[0].accept_edge);
    $display("FIGURE read_latency_cycles %0d", latency);
    if (latency > 6)
      fail($sformatf("idle read latency %0d cycles, limit 6", latency));

    // all five clients saturate their ports
    for (int c = 0; c < CLIENTS; c++)
      set_backpressure(c, 0, 0, 5, 0, 1);
    start_mixed_traffic();
    wait_cycles(500);
    busy_start = u_phy.busy_cycles;
    cycles_start = u_phy.dfi_cycles;
    wait_cycles(20000);
    busy = u_phy.busy_cycles - busy_start;
    cycles = u_phy.dfi_cycles - cycles_start;
    permille = int'(busy * 1000 / cycles);
    $display("FIGURE dfi_busy_pct %0d.%0d", permille / 10, permille % 10);
    $display("FIGURE load_cycles %0d", cycles);
    for (int c = 0; c < CLIENTS; c++)
      $display("FIGURE atoms_%s %0d", client_name(c),
               count_client_patterns(c, 0, 0, edge_count) + count_client_patterns(c, 1, 0, edge_count));
    if (permille < 750)
      fail($sformatf("data bus busy %0d.%0d%%, target 75%%", permille / 10, permille % 10));
    drain();
  endtask

  // head-of-queue wait against the specification's bound for the bench settings, all in one place
  function automatic int head_wait_bound(int c);
    return BENCH_LATENCY[c];
  endfunction

  task automatic test_latency();
    int rate[5] = BENCH_RATE;
    int burst[5] = BENCH_BURST;
    longint config_edge;
    longint end_edge;
    request_t list[$];
    configure(rate, burst, REFRESH_DEFAULT, 1);
    config_edge = commit_edge;
    for (int c = 0; c < CLIENTS; c++)
      set_backpressure(c, 0, 0, 0, 0, 1);
    start_mixed_traffic();
    wait_cycles(6000);
    drain();
    end_edge = edge_count;

    for (int c = 0; c < CLIENTS; c++) begin
      int credit[];
      bit picked[];
      int span = int'(end_edge - config_edge) + 1;
      int worst = 0;
      int judged = 0;
      client_requests(c, list);
      credit = new[span];
      picked = new[span];
      // a READ starts two or three cycles after its pick and a WRITE three; taking the latest pick edge keeps the
      // credit exact up to the pick, and the next head is judged only after it
      foreach (list[i])
        if (list[i].pattern >= 0 && list[i].start_edge - 3 > config_edge) begin
          int index;
          index = int'(list[i].start_edge - (list[i].write ? 3 : 2) - config_edge);
          picked[index] = 1;
        end
      for (int t = 0; t < span; t++) begin
        int value = (t == 0 ? 0 : credit[t - 1]) + rate[c] - (picked[t] ? 4096 : 0);
        credit[t] = value > burst[c] * 4096 ? burst[c] * 4096 : value;
      end
      foreach (list[i]) begin
        longint ready_edge;
        longint eligible;
        int wait_cycles_head;
        if (list[i].pattern < 0 || list[i].kind != ATOM_GOOD)
          continue;
        ready_edge = list[i].accept_edge;
        // the previous head pops the edge after its pick, which is S - 2 for a WRITE and S - 1 or S - 2 for a READ
        if (i > 0 && list[i - 1].start_edge - (list[i - 1].write ? 2 : 1) > ready_edge)
          ready_edge = list[i - 1].start_edge - (list[i - 1].write ? 2 : 1);
        if (list[i].write && list[i].data_edge > ready_edge)
          ready_edge = list[i].data_edge;
        // the safety buffers take one atom: the next of a kind waits for the previous one to leave
        if (c == SAF)
          for (int j = i - 1; j >= 0; j--)
            if (list[j].write == list[i].write && list[j].pattern >= 0) begin
              longint free_edge = list[j].start_edge + (list[i].write ? 33 : 30);
              if (!list[i].write && list[j].delivered_edge > free_edge)
                free_edge = list[j].delivered_edge;
              if (free_edge > ready_edge)
                ready_edge = free_edge;
              break;
            end
        eligible = ready_edge;
        while (eligible < end_edge) begin
          int index;
          index = int'(eligible - config_edge);
          if (index >= 0 && credit[index] >= 4096)
            break;
          eligible++;
        end
        wait_cycles_head = int'(list[i].start_edge - eligible);
        judged++;
        if (wait_cycles_head > worst)
          worst = wait_cycles_head;
        if (wait_cycles_head > head_wait_bound(c))
          fail($sformatf("%s %s of %h: head of queue eligible at %0d, ACT at %0d, wait %0d over the bound %0d",
                         client_name(c), list[i].write ? "write" : "read", list[i].addr, eligible,
                         list[i].start_edge, wait_cycles_head, head_wait_bound(c)));
      end
      $display("FIGURE head_wait_max_%s %0d", client_name(c), worst);
      if (judged < 10)
        fail($sformatf("only %0d requests of %s judged", judged, client_name(c)));
    end
    check_first_picks();
  endtask

  // BURST 0 holds every credit at 0 while one request of each client waits. A commit of BURST 1 lets every credit
  // grow by its RATE from the same edge, and a client whose credit first holds 4096 in cycle t is picked at edge
  // t + 1, so its READ starts at t + 3 and its WRITE at t + 4. The rates are 2 mod 4, so that the low bits of every
  // credit count, the picks lie far apart, and the commit follows a refresh, so that none falls among them.
  task automatic check_first_picks();
    int rate[5] = '{46, 10, 6, 14, 22};
    int no_burst[5] = '{0, 0, 0, 0, 0};
    int refs;
    longint apply_edge[5];
    request_t list[$];
    configure(rate, no_burst, REFRESH_DEFAULT, 0);
    for (int c = 0; c < CLIENTS; c++)
      set_backpressure(c, 0, 0, 0, 0, 1);
    u_saf.push(0, 20'h0_0700);
    u_disp.push(0, 20'h1_0700);
    u_cam.push(1, 20'h2_0700);
    u_adas.push(1, 20'h3_0700);
    u_cpu.push(0, 20'h4_0700);
    wait_cycles(100);
    for (int c = 0; c < CLIENTS; c++)
      apb_write(REG_CLIENT0 + 12'(4 * c), {12'h0, 4'd1, 7'h0, 9'(rate[c])});
    refs = u_phy.ref_count;
    wait (u_phy.ref_count > refs);
    commit();
    for (int c = 0; c < CLIENTS; c++)
      wait_served(c, 1500);
    for (int c = 0; c < CLIENTS; c++) begin
      int cycles = (4096 + rate[c] - 1) / rate[c];
      client_requests(c, list);
      apply_edge[c] = list[$].start_edge - cycles - (list[$].write ? 4 : 3);
      note($sformatf("first pick: %s at RATE %0d starts %0d cycles after the commit, credit from edge %0d",
                     client_name(c), rate[c], list[$].start_edge - commit_edge, apply_edge[c] - commit_edge));
    end
    for (int c = 0; c < CLIENTS; c++)
      if (apply_edge[c] != apply_edge[CPU] || apply_edge[c] < commit_edge || apply_edge[c] > commit_edge + 16)
        fail($sformatf("first pick: %s at RATE %0d implies credit from edge %0d after the commit, cpu from edge %0d",
                       client_name(c), rate[c], apply_edge[c] - commit_edge, apply_edge[CPU] - commit_edge));
  endtask

  // every cycle from the first to the last data beat of a chain carries data
  task automatic check_chain(int c, bit write, longint from, int atoms, string what);
    longint starts[$];
    foreach (seen[i])
      if (seen[i].client == c && seen[i].write == write && seen[i].start >= from)
        starts.push_back(seen[i].start);
    if (starts.size() != atoms) begin
      fail($sformatf("%s: %0d patterns seen, expected %0d", what, starts.size(), atoms));
      return;
    end
    for (int i = 1; i < atoms; i++)
      if (starts[i] - starts[i - 1] != 16)
        fail($sformatf("%s: pattern %0d starts %0d cycles after the previous one", what, i, starts[i] - starts[i - 1]));
    for (longint t = starts[0] + 4; t <= starts[atoms - 1] + 19; t++)
      if (!bus_busy.exists(t) || !bus_busy[t]) begin
        fail($sformatf("%s: idle data cycle at %0d", what, t));
        break;
      end
    $display("FIGURE %s_atoms %0d", what, atoms);
  endtask

  task automatic saf_turnaround(longint from, output int worst, output int total, output int count);
    longint previous = -1;
    worst = 0;
    total = 0;
    count = 0;
    foreach (seen[i])
      if (seen[i].client == SAF && !seen[i].write && seen[i].start >= from) begin
        if (previous >= 0) begin
          int interval = int'(seen[i].start - previous);
          total += interval;
          count++;
          if (interval > worst)
            worst = interval;
        end
        previous = seen[i].start;
      end
  endtask

  // the requests wait at the client, and a camera's atoms in its buffer, until the credit is full
  task automatic credit_chain(int c, bit write, logic [19:0] base);
    int rate[5] = '{0, 0, 0, 0, 0};
    int burst[5] = '{1, 1, 1, 1, 1};
    longint from;
    longint starts[$];
    int chained = 1;
    int refs;
    rate[c] = 128;
    burst[c] = 15;
    configure(rate, burst, REFRESH_DEFAULT, 0);
    set_backpressure(c, 0, 0, 0, 0, 1);
    u_cam.hold_requests = 1;
    u_cpu.hold_requests = 1;
    for (int i = 0; i < 36; i++)
      push_request(c, write, base + 20'(i));
    refs = u_phy.ref_count;
    wait (u_phy.ref_count > refs);
    wait_cycles(500);
    from = edge_count;
    u_cam.hold_requests = 0;
    u_cpu.hold_requests = 0;
    wait_served(c, 3000);
    foreach (seen[i])
      if (seen[i].client == c && seen[i].write == write && seen[i].start >= from)
        starts.push_back(seen[i].start);
    while (chained < starts.size() && starts[chained] - starts[chained - 1] == 16)
      chained++;
    $display("FIGURE %s_credit_chain_atoms %0d", client_name(c), chained);
    if (chained != 29)
      fail($sformatf("%s credit at BURST 15 carried %0d chained patterns, 29 expected", client_name(c), chained));
    drain();
  endtask

  // Each pattern of a backlogged sequence from dfi_log[first] on starts at the slot or turnaround after the one
  // before, and a READ no earlier than five cycles after beat 15 of the fourth READ before it returned (its pick
  // three cycles after that dfi_rddata_valid, its ACT two after the pick).
  function automatic void check_earliest_starts(int first, string what);
    int reads[$];
    longint origin = dfi_log[first].start;
    for (int i = first; i < dfi_log.size(); i++) begin
      if (i > first) begin
        longint earliest;
        earliest = dfi_log[i - 1].start + (dfi_log[i].write == dfi_log[i - 1].write ? 16 : dfi_log[i].write ? 18 : 20);
        if (!dfi_log[i].write && reads.size() >= 4 && dfi_log[reads[reads.size() - 4]].last_beat + 5 > earliest)
          earliest = dfi_log[reads[reads.size() - 4]].last_beat + 5;
        if (dfi_log[i].start != earliest) begin
          string kind = "READ";
          if (dfi_log[i].write)
            kind = "WRITE";
          fail($sformatf("%s: pattern %0d (%s) at S0+%0d, earliest S0+%0d", what, i - first, kind,
                         dfi_log[i].start - origin, earliest - origin));
        end
      end
      if (!dfi_log[i].write)
        reads.push_back(i);
    end
  endfunction

  // Eight cpu reads after a refresh. The first four chain, and beat 15 of the first returns in S0+19+latency, so the
  // fifth is picked at S0+22+latency at the earliest and starts at the later of S0+24+latency and its slot S0+64.
  task automatic read_room_chain(int latency, logic [19:0] base);
    string what = $sformatf("cpu reads at return latency %0d", latency);
    int first;
    int refs;
    int reads = 0;
    int fifth = latency + 24 > 64 ? latency + 24 : 64;
    u_phy.read_return = latency;
    refs = u_phy.ref_count;
    wait (u_phy.ref_count > refs);
    wait_cycles(20);
    first = dfi_log.size();
    for (int j = 0; j < 8; j++)
      u_cpu.push(0, base + 20'(j));
    wait_served(CPU, 3000);
    drain();
    for (int i = first; i < dfi_log.size(); i++)
      if (!dfi_log[i].write)
        reads++;
    if (reads != 8 || dfi_log.size() - first != 8) begin
      fail($sformatf("%s: %0d patterns, %0d of them READs, expected 8 READs", what, dfi_log.size() - first, reads));
      return;
    end
    check_earliest_starts(first, what);
    $display("FIGURE read_latency_%0d_fifth_start %0d", latency, dfi_log[first + 4].start - dfi_log[first].start);
    if (dfi_log[first + 4].start - dfi_log[first].start != fifth)
      fail($sformatf("%s: fifth READ at S0+%0d, S0+%0d expected", what,
                     dfi_log[first + 4].start - dfi_log[first].start, fifth));
  endtask

  // Display reads with a camera write waiting behind them. The write, of lower priority, takes the slot after the
  // fourth READ at S0+66 (R2W) while the fifth is held, and the fifth follows it at S0+86 (W2R).
  task automatic write_in_read_hold(int latency);
    string what = $sformatf("display reads and a camera write at return latency %0d", latency);
    int rate[5] = '{0, 300, 64, 0, 0};
    int burst[5] = '{1, 15, 2, 1, 1};
    int first;
    int refs;
    int reads_before = -1;
    longint write_start = -1;
    configure(rate, burst, REFRESH_DEFAULT, 0);
    u_phy.read_return = latency;

    // two atoms of camera credit, then a refresh
    wait_cycles(150);
    refs = u_phy.ref_count;
    wait (u_phy.ref_count > refs);
    wait_cycles(20);
    first = dfi_log.size();
    for (int j = 0; j < 6; j++)
      u_disp.push(0, 20'h1_0900 + 20'(j));
    wait (dfi_log.size() > first);
    u_cam.push(1, 20'h2_0900);
    wait_served(DISP, 3000);
    wait_served(CAM, 3000);
    drain();

    for (int i = first; i < dfi_log.size(); i++)
      if (dfi_log[i].write) begin
        reads_before = i - first;
        write_start = dfi_log[i].start - dfi_log[first].start;
      end
    $display("FIGURE read_hold_write_start %0d", write_start);
    if (reads_before != 4 || write_start != 3 * 16 + 18)
      fail($sformatf("%s: WRITE at S0+%0d after %0d READs, expected at S0+66 after 4, ahead of the held fifth READ",
                     what, write_start, reads_before));
    if (dfi_log.size() - first != 7) begin
      fail($sformatf("%s: %0d patterns, expected 7", what, dfi_log.size() - first));
      return;
    end
    check_earliest_starts(first, what);
  endtask

  // Read chains at PHY read return latencies from 43 to 100 cycles: twenty cpu reads presented back to back chain
  // their READs, and adas reads among them are picked first whenever adas holds credit, so a beat given to the wrong
  // client or dropped fails its read. +read_return=N takes the one latency N. Every READ from here on is checked
  // for tag room at its pick.
  task automatic read_latency_chains();
    int rate[5] = '{0, 0, 0, 64, 300};
    int burst[5] = '{1, 1, 1, 2, 15};
    int latencies[$] = '{48, 43, 64, 100};
    int given;
    if ($value$plusargs("read_return=%d", given))
      latencies = '{given};
    dfi_log_on = 1;
    configure(rate, burst, REFRESH_DEFAULT, 0);
    apb_expect(REG_CLIENT0 + 12'h10, 32'h000F_012C);
    apb_expect(REG_CLIENT0 + 12'h0C, 32'h0002_0040);
    for (int c = 0; c < CLIENTS; c++)
      set_backpressure(c, 0, 0, 0, 0, 1);
    foreach (latencies[i]) begin
      longint from;
      longint previous = -1;
      int cpu_reads = 0;
      int adas_reads = 0;
      int chained = 0;
      u_phy.read_return = latencies[i];

      // BURST 15 at RATE 300 fills in 205 cycles
      wait_cycles(300);
      from = edge_count;
      for (int j = 0; j < 20; j++) begin
        u_cpu.push(0, 20'h4_0800 + 20'(32 * i + j));
        if (j % 3 == 0)
          u_adas.push(0, 20'h3_0800 + 20'(32 * i + j));
      end
      wait_served(CPU, 5000);
      wait_served(ADAS, 5000);
      if (client_outstanding(CPU) + client_outstanding(ADAS) > 0)
        return;
      drain();
      foreach (seen[k])
        if (!seen[k].write && seen[k].start >= from) begin
          if (seen[k].client == CPU)
            cpu_reads++;
          else if (seen[k].client == ADAS)
            adas_reads++;
          if (previous >= 0 && seen[k].start - previous == 16)
            chained++;
          previous = seen[k].start;
        end
      note($sformatf("read return latency %0d: %0d cpu and %0d adas reads delivered, %0d READs chained to the one before",
                     latencies[i], cpu_reads, adas_reads, chained));
      $display("FIGURE read_latency_%0d_chained %0d", latencies[i], chained);
      if (cpu_reads != 20 || adas_reads != 7)
        fail($sformatf("read return latency %0d: %0d cpu and %0d adas READs, 20 and 7 expected", latencies[i],
                       cpu_reads, adas_reads));
    end

    // 48 holds the fifth READ of a chain and 40 is the longest latency that holds none
    read_room_chain(48, 20'h4_0900);
    read_room_chain(40, 20'h4_0980);
    write_in_read_hold(48);
    u_phy.read_return = 4;
  endtask

  task automatic test_chains();
    int rate[5] = '{SAF_RATE_MAX, 0, 0, 0, 511};
    int burst[5] = '{15, 1, 1, 1, 15};
    longint from;
    int worst;
    int total;
    int count;
    int refs;
    configure(rate, burst, REFRESH_DEFAULT, 1);
    log_bus = 1;
    for (int c = 0; c < CLIENTS; c++)
      set_backpressure(c, 0, 0, 0, 0, 1);

    // write chain, data ahead of the requests
    u_cpu.hold_requests = 1;
    for (int i = 0; i < 8; i++)
      u_cpu.push(1, 20'h4_0100 + 20'(i));
    wait (u_cpu.beats.size() == 0);

    // start right after a refresh, so that none falls inside the chains
    refs = u_phy.ref_count;
    wait (u_phy.ref_count > refs);
    wait_cycles(20);
    from = edge_count;
    u_cpu.hold_requests = 0;
    wait_served(CPU, 2000);
    check_chain(CPU, 1, from, 8, "cpu_write_chain");

    // read chain
    wait_cycles(50);
    from = edge_count;
    for (int i = 0; i < 8; i++)
      u_cpu.push(0, 20'h4_0100 + 20'(i));
    wait_served(CPU, 2000);
    check_chain(CPU, 0, from, 8, "cpu_read_chain");

    // safety turnaround on an idle bus
    wait_cycles(1000);
    from = edge_count;
    for (int i = 0; i < 6; i++)
      u_saf.push(0, 20'h0_0200 + 20'(i));
    wait_served(SAF, 3000);
    saf_turnaround(from, worst, total, count);
    $display("FIGURE saf_read_turnaround_idle %0d", worst);
    if (count != 5)
      fail($sformatf("saf idle turnaround: %0d intervals seen", count));
    if (worst > SAF_TURNAROUND_IDLE)
      fail($sformatf("saf idle turnaround %0d cycles, the specification gives %0d", worst, SAF_TURNAROUND_IDLE));

    // and with the camera saturating writes
    rate[CAM] = 448;
    burst[CAM] = 15;
    rate[CPU] = 0;
    configure(rate, burst, REFRESH_DEFAULT, 0);
    wait_cycles(1000);
    set_auto(CAM, 2, 20'h2_0000, 4096);
    wait_cycles(300);
    from = edge_count;
    for (int i = 0; i < 6; i++)
      u_saf.push(0, 20'h0_0300 + 20'(i));
    wait_served(SAF, 3000);
    saf_turnaround(from, worst, total, count);
    $display("FIGURE saf_read_turnaround_loaded %0d", worst);
    if (count != 5)
      fail($sformatf("saf loaded turnaround: %0d intervals seen", count));
    if (worst > SAF_TURNAROUND_LOADED)
      fail($sformatf("saf loaded turnaround %0d cycles, the specification gives %0d", worst, SAF_TURNAROUND_LOADED));
    drain();

    // credit cap: after 500 idle cycles at RATE 128 and BURST 15 a client holds 15 atoms of credit, and each chained
    // atom costs a net 2048, so 29 chain before the credit falls short (the last meets exactly 4096)
    credit_chain(CPU, 0, 20'h4_0200);
    credit_chain(CAM, 1, 20'h2_0200);
    drain();
    read_latency_chains();
  endtask

  // ordering, shared addresses and backpressure on every channel
  task automatic test_ordering();
    int rate[5] = '{64, 64, 64, 64, 64};
    int burst[5] = '{4, 4, 4, 4, 4};
    int shared_writes[2];
    configure(rate, burst, REFRESH_DEFAULT, 1);
    credit_origin = applied_edge;
    saf_rate = rate[SAF] < SAF_RATE_MAX ? rate[SAF] : SAF_RATE_MAX;
    saf_burst = burst[SAF];
    // at a longer read return a safety READ can wait for a tag, which the pick order check does not count
    priority_armed = u_phy.read_return == 4;
    if (!priority_armed)
      note($sformatf("pick order check off at read return latency %0d", u_phy.read_return));
    for (int c = 0; c < CLIENTS; c++)
      set_backpressure(c, 30, 30, 40, 5, 300);
    set_auto(SAF, 3, 20'h5_5550, 2);
    set_auto(DISP, 1, 20'h1_0000, 64);
    set_auto(CAM, 2, 20'h2_0000, 64);
    set_auto(ADAS, 3, 20'h3_0000, 8);
    set_auto(CPU, 3, 20'h5_5550, 2);
    wait_cycles(6000);
    drain(40000);
    priority_armed = 0;
    foreach (seen[i])
      if (seen[i].write && seen[i].addr[19:1] == 19'h2_AAA8)
        shared_writes[seen[i].client == SAF ? 0 : 1]++;
    $display("FIGURE shared_writes_saf %0d", shared_writes[0]);
    $display("FIGURE shared_writes_cpu %0d", shared_writes[1]);
    if (shared_writes[0] == 0 || shared_writes[1] == 0)
      fail("the shared addresses did not see writes from both clients");
  endtask

  // malformed atoms on adas
  task automatic test_malformed();
    int rate[5] = '{64, 64, 64, 128, 64};
    int burst[5] = '{4, 4, 4, 4, 4};
    configure(rate, burst, REFRESH_DEFAULT, 1);
    set_backpressure(ADAS, 10, 20, 10, 0, 1);

    // early P_wlast on the first atom
    for (int i = 0; i < 3; i++)
      u_adas.push(0, 20'h3_0010 + 20'(i));
    drain();
    u_adas.push(1, 20'h3_0010, ATOM_EARLY_LAST);
    u_adas.push(1, 20'h3_0011);
    u_adas.push(1, 20'h3_0012);
    for (int i = 0; i < 3; i++)
      u_adas.push(0, 20'h3_0010 + 20'(i));
    drain();
    apb_expect(REG_ERROR, 32'h0000_0008);

    // missing P_wlast on the first atom
    u_adas.push(1, 20'h3_0020, ATOM_MISSING_LAST);
    u_adas.push(1, 20'h3_0021);
    u_adas.push(1, 20'h3_0022);
    for (int i = 0; i < 3; i++)
      u_adas.push(0, 20'h3_0020 + 20'(i));
    drain();
    apb_expect(REG_ERROR, 32'h0000_0008);
    if (count_client_patterns(ADAS, 1, 0, edge_count) != 4)
      fail($sformatf("adas: %0d WRITE patterns, expected 4", count_client_patterns(ADAS, 1, 0, edge_count)));

    // clear on commit
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    commit();
    wait_cycles(20);
    apb_expect(REG_ERROR, 32'h0);
    apb_write(REG_CTRL, CTRL_ENABLE);
    commit();
    u_adas.push(1, 20'h3_0030);
    u_adas.push(0, 20'h3_0030);
    drain();
    apb_expect(REG_ERROR, 32'h0);

    // full write buffers: sixteen atoms ahead of their requests are taken and the seventeenth waits; the slot of the
    // first atom is free only once the fetch of its beat 15 has been registered, at S + 13 of its WRITE
    begin
      int writers[3] = '{CAM, ADAS, CPU};
      longint release_edge;
      longint free_cycle[3] = '{-1, -1, -1};
      u_cam.hold_requests = 1;
      u_adas.hold_requests = 1;
      u_cpu.hold_requests = 1;
      for (int i = 0; i < 17; i++) begin
        u_cam.push(1, 20'h2_0040 + 20'(i));
        u_adas.push(1, 20'h3_0040 + 20'(i));
        u_cpu.push(1, 20'h4_0040 + 20'(i));
      end
      set_backpressure(ADAS, 0, 0, 0, 0, 1);
      wait_cycles(400);
      if (u_cam.beats.size() != 16 || u_adas.beats.size() != 16 || u_cpu.beats.size() != 16 ||
          {cam_wdata_ready, adas_wdata_ready, cpu_wdata_ready} !== 3'b000)
        fail($sformatf("full write buffers: beats left cam %0d adas %0d cpu %0d (16 each), ready %b",
                       u_cam.beats.size(), u_adas.beats.size(), u_cpu.beats.size(),
                       {cam_wdata_ready, adas_wdata_ready, cpu_wdata_ready}));
      release_edge = edge_count;
      u_cam.hold_requests = 0;
      u_adas.hold_requests = 0;
      u_cpu.hold_requests = 0;
      while (edge_count < release_edge + 2000 && (free_cycle[0] < 0 || free_cycle[1] < 0 || free_cycle[2] < 0)) begin
        @(posedge clk);
        foreach (writers[i])
          if (free_cycle[i] < 0 && (writers[i] == CAM ? cam_wdata_ready : writers[i] == ADAS ? adas_wdata_ready :
                                    cpu_wdata_ready))
            free_cycle[i] = edge_count - 1;
      end
      drain();
      foreach (writers[i]) begin
        longint first_write = -1;
        foreach (seen[j])
          if (first_write < 0 && seen[j].client == writers[i] && seen[j].write && seen[j].start >= release_edge)
            first_write = seen[j].start;
        note($sformatf("%s write buffer: first WRITE at %0d, write data ready again in cycle %0d",
                       client_name(writers[i]), first_write, free_cycle[i]));
        if (first_write < 0 || free_cycle[i] < 0)
          fail($sformatf("%s write buffer never freed a slot", client_name(writers[i])));
        else if (free_cycle[i] < first_write + 13)
          fail($sformatf("%s write data ready in cycle S + %0d of the first WRITE, before the fetch of its beat 15",
                         client_name(writers[i]), free_cycle[i] - first_write));
      end
    end

    // malformed atoms of the other writers: each sets its own bit, which stays until a clear
    u_saf.push(1, 20'h0_0060, ATOM_EARLY_LAST);
    u_saf.push(0, 20'h0_0060);
    u_cam.push(1, 20'h2_0060, ATOM_MISSING_LAST);
    u_cam.push(1, 20'h2_0061);
    u_cpu.push(1, 20'h4_0060, ATOM_EARLY_LAST);
    u_cpu.push(0, 20'h4_0060);
    drain();
    apb_expect(REG_ERROR, 32'h0000_0015);
    wait_cycles(500);
    apb_expect(REG_ERROR, 32'h0000_0015);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    commit();
    wait_cycles(20);
    apb_expect(REG_ERROR, 32'h0);
  endtask

  // core reset alone, mid-atom and mid-traffic
  task automatic test_core_reset();
    int rate[5] = '{64, 64, 64, 64, 64};
    int burst[5] = '{4, 4, 4, 4, 4};
    logic [31:0] data;
    logic error;
    int in_flight = 0;
    configure(rate, burst, REFRESH_DEFAULT, 1);
    for (int iteration = 0; iteration < 4; iteration++) begin
      longint limit;
      for (int c = 0; c < CLIENTS; c++)
        set_backpressure(c, 10, 10, 10, 0, 1);
      start_mixed_traffic();
      wait_cycles(300 + random_below(900));
      limit = edge_count + 500;

      // mid-atom on the cpu write port, inside a READ's data, inside a WRITE's data, anywhere
      case (iteration)
        0: begin
          u_cpu.push(1, 20'h4_0999);
          while (edge_count < limit && !(u_cpu.wdata_valid && u_cpu.wdata_beats % 16 >= 3 &&
                                         u_cpu.wdata_beats % 16 <= 12))
            @(posedge clk);
        end
        1: while (edge_count < limit && !dfi_rddata_en_p0)
             @(posedge clk);
        2: while (edge_count < limit && !dfi_wrdata_en_p0)
             @(posedge clk);
        default: ;
      endcase
      if (iteration == 1 || iteration == 2)
        wait_cycles(random_below(12));
      #(real'(random_below(7000)) / 1000.0);
      in_flight += u_phy.return_edge.size();
      note($sformatf("core reset %0d, cpu at beat %0d of an atom, %0d read beats in flight", iteration,
                     u_cpu.wdata_beats % 16, u_phy.return_edge.size()));
      fork
        core_reset(RESET_MIN_NS);
        begin
          #1;
          u_cpu.push(0, 20'h4_0777);
          u_cam.push(1, 20'h2_0777);
        end
      join

      // apb access in the first cycle after the release
      u_apb.transfer(0, REG_STATUS, 32'h0, data, error, 1);
      if (error)
        fail("STATUS read after core reset gave pslverr");
      wait_cycles(30);
      apb_expect(REG_STATUS, 32'h0, 32'h1);
      if (u_cpu.accepted.size() != 0 || u_cam.accepted.size() != 0)
        fail("request accepted before the configuration was committed again");
      configure(rate, burst, REFRESH_DEFAULT, 1);
      wait_served(CPU, 2000);
      wait_served(CAM, 2000);
      start_mixed_traffic();
      wait_cycles(800);
      drain();
    end
    $display("FIGURE core_reset_read_beats_in_flight %0d", in_flight);
    if (in_flight == 0)
      fail("no core reset met read data in flight");
    check_status_across_reset();
  endtask

  // A core reset at the given offset after apb_pclk edge reference, with STATUS, ERROR and BIST_FAIL read over and
  // over from its start until the copy is cleared. Each read shows its part of the old snapshot or the cleared value.
  // One capture replaces the whole copy, so once a read has shown a cleared value that differs from the old one, no
  // later read may show an old value. The release's apb_pclk edge count is returned.
  task automatic status_reset(longint reference, real offset, logic [3:0] old_status, logic [4:0] old_error,
                              logic [14:0] old_fail, output longint released);
    logic [11:0] registers[3] = '{REG_STATUS, REG_ERROR, REG_BIST_FAIL};
    logic [31:0] masks[3] = '{32'hF, 32'h1F, 32'h7FFF};
    string names[3] = '{"STATUS", "ERROR", "BIST_FAIL"};
    logic [31:0] old[3];
    bit cleared_seen = 0;
    int cleared = 0;
    int rounds = 0;
    longint release_edge = -1;
    old = '{32'(old_status), 32'(old_error), 32'(old_fail)};
    if (apb_edge_count >= reference)
      fail($sformatf("status snapshot before a core reset ready only at apb_pclk edge %0d, the reset is timed from edge %0d",
                     apb_edge_count, reference));
    wait (apb_edge_count >= reference);
    #(offset);
    note($sformatf("core reset %.1f ns after apb_pclk edge %0d, STATUS %h ERROR %h BIST_FAIL %h", offset, reference,
                   old_status, old_error, old_fail));
    fork
      begin
        core_reset(RESET_MIN_NS);
        release_edge = apb_edge_count;
      end
      while (cleared < 3 && rounds < 8) begin
        cleared = 0;
        rounds++;
        foreach (registers[k]) begin
          logic [31:0] data;
          apb_read(registers[k], data);
          data &= masks[k];
          if (data != old[k] && data != 32'h0)
            fail($sformatf("%s reads %h across a core reset, the old snapshot's %h or a cleared one expected", names[k],
                           data, old[k]));
          else if (data == old[k] && data != 32'h0 && cleared_seen)
            fail($sformatf("%s reads the old snapshot's %h across a core reset after a cleared value was read",
                           names[k], data));
          if (data == 32'h0)
            cleared++;
          if (data == 32'h0 && old[k] != 32'h0)
            cleared_seen = 1;
        end
      end
    join
    if (cleared < 3)
      fail($sformatf("status copy not cleared %0d reads after a core reset", 3 * rounds));
    released = release_edge;
  endtask

  // Core resets against the status transfer. The core reloads its snapshot and hands it over a four-phase handshake
  // again and again, some 120 to 160 ns a transfer at the bench's clocks. The first seven resets carry INIT_DONE,
  // BIST_DONE, ERROR bits and, from the second BIST run on, the models' planted faults, at offsets spread over a
  // transfer. The sweep that follows times a reset from the 70th apb_pclk edge after the release of the one before,
  // 1 ns later each time over 260 ns, so that resets fall while the APB side captures. Its snapshot is BIST_REFUSED,
  // from a commit that opens the ports and asks for a BIST, and the ERROR bits of malformed saf and cpu atoms, which
  // need no initialization.
  task automatic check_status_across_reset();
    int rate[5] = '{64, 64, 64, 64, 64};
    int burst[5] = '{4, 4, 4, 4, 4};
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] fail_bits;
    longint released;
    for (int i = 0; i < 7; i++) begin
      configure(rate, burst, REFRESH_DEFAULT, 0, 200, 0);
      apb_write(REG_CTRL, CTRL_BIST);
      commit();
      wait_status(STATUS_BIST_BUSY, 1, 500, "bist start before a core reset");
      begin
        longint start = edge_count;
        do begin
          apb_read(REG_STATUS, status);
          if (edge_count - start > 6000) begin
            fail("bist run before a core reset did not finish");
            break;
          end
        end while (!status[STATUS_BIST_DONE] || status[STATUS_BIST_BUSY]);
      end
      configure(rate, burst, REFRESH_DEFAULT, 1);
      u_saf.push(1, 20'h0_0070, ATOM_EARLY_LAST);
      u_saf.push(0, 20'h0_0070);
      u_cpu.push(1, 20'h4_0070, ATOM_MISSING_LAST);
      u_cpu.push(1, 20'h4_0071);
      drain();
      wait_cycles(40);
      apb_read(REG_STATUS, status);
      apb_read(REG_ERROR, error);
      apb_read(REG_BIST_FAIL, fail_bits);
      if (status[3:0] != 4'b0101 || error[4:0] != 5'b10001)
        fail($sformatf("snapshot before a core reset: STATUS %h and ERROR %h, expected INIT_DONE, BIST_DONE and 11",
                       status, error));
      status_reset(apb_edge_count + 10, 0.5 + 37.0 * i, status[3:0], error[4:0], fail_bits[14:0], released);
    end

    // the sweep
    committed_ctrl = CTRL_ENABLE | CTRL_BIST;
    apb_write(REG_CTRL, committed_ctrl);
    for (int i = 0; i < 260; i++) begin
      longint start = edge_count;
      expect_closed = 0;
      commit();
      u_saf.push(1, 20'h0_0080 + 20'(i), ATOM_EARLY_LAST);
      u_cpu.push(1, 20'h4_0080 + 20'(i), ATOM_MISSING_LAST);
      do begin
        apb_read(REG_STATUS, status);
        apb_read(REG_ERROR, error);
        if (edge_count - start > 500) begin
          fail($sformatf("snapshot before a core reset: STATUS %h and ERROR %h, expected BIST_REFUSED and 11", status,
                         error));
          break;
        end
      end while (status[3:0] != 4'b1000 || error[4:0] != 5'b10001);
      status_reset(released + 70, 0.5 + 1.0 * i, 4'b1000, 5'b10001, 15'h0, released);
    end
  endtask

  // classify the applied set from the cpu pick spacing and the refresh gaps
  task automatic observe_set(int offset, ref int outcome[3]);
    longint from = edge_count;
    longint starts[$];
    longint gaps[$];
    longint spacing;
    int refs_before = u_phy.ref_edges.size();
    bit old_refresh;
    bit new_refresh;
    bit old_rate;
    bit new_rate;
    wait_cycles(750);
    foreach (seen[i])
      if (seen[i].client == CPU && seen[i].start >= from + 100)
        starts.push_back(seen[i].start);
    for (int i = 1; i < u_phy.ref_edges.size(); i++)
      if (u_phy.ref_edges[i - 1] >= from + 100)
        gaps.push_back(u_phy.ref_edges[i] - u_phy.ref_edges[i - 1]);
    spacing = starts.size() >= 2 ? (starts[$] - starts[0]) / (starts.size() - 1) : 0;
    old_refresh = gaps.size() > 0 && gaps[$] >= 150 - 30 && gaps[$] <= 150 + 40;
    new_refresh = gaps.size() > 0 && gaps[$] >= 300 - 30 && gaps[$] <= 300 + 40;
    old_rate = spacing >= 28 && spacing <= 45;
    new_rate = spacing >= 75 && spacing <= 100;
    if (old_refresh && old_rate)
      outcome[0]++;
    else if (new_refresh && new_rate)
      outcome[1]++;
    else
      fail($sformatf("apb reset at offset %0d: applied set neither wholly old nor wholly new (refresh gap %0d, cpu pick spacing %0d)",
                     offset, gaps.size() > 0 ? gaps[$] : -1, spacing));
  endtask

  task automatic test_apb_reset();
    int rate[5] = '{0, 0, 0, 0, 128};
    int burst[5] = '{1, 1, 1, 1, 1};
    int outcome[3] = '{0, 0, 0};
    logic [31:0] data;
    logic error;
    configure(rate, burst, 150, 1);
    u_phy.expect_refresh(0);
    set_backpressure(CPU, 0, 0, 0, 0, 1);
    set_auto(CPU, 1, 20'h4_0000, 256);
    wait_cycles(300);
    for (int offset = 0; offset < 48; offset++) begin
      bit across = offset % 4 < 2;
      bit write = offset % 2 == 0;
      realtime released = 0.0;
      apb_write(REG_REFRESH, 32'd300);
      apb_write(REG_CLIENT0 + 12'h10, {12'h0, 4'd1, 7'h0, 9'd48});
      apb_write(REG_COMMIT, 32'h1);
      wait_cycles(offset);
      #(real'(random_below(5000)) / 1000.0);

      // a transfer that overlaps the reset, from a setup phase before the assertion or one that starts inside the
      // reset or between the release and the release edge, waits and is then served against the reset values
      fork
        begin
          if (across) begin
            @(posedge apb_bench_clk);
            #(21.0 + real'(random_below(16000)) / 1000.0);
          end
          apb_reset(RESET_MIN_NS);
          released = $realtime;
        end
        begin
          if (!across)
            #(1.0 + real'(random_below(74000)) / 1000.0);
          u_apb.transfer(write, REG_REFRESH, 32'd777, data, error, !across);
        end
      join
      if (error)
        fail($sformatf("apb %s across the reset gave pslverr", write ? "write" : "read"));
      if (u_apb.done_time < released || u_apb.waits == 0)
        fail($sformatf("apb %s across the reset completed at %.1f ns after %0d wait states, release at %.1f ns",
                       write ? "write" : "read", u_apb.done_time, u_apb.waits, released));
      if (!write && data !== 32'(REFRESH_DEFAULT))
        fail($sformatf("apb read across the reset returned %h, expected the reset value %h", data,
                       32'(REFRESH_DEFAULT)));

      // the next transfer, in the cycle after, has no wait state
      u_apb.transfer(1, REG_INIT_WAIT, 32'd200, data, error, 1);
      if (error || u_apb.waits != 0)
        fail($sformatf("apb write after the reset: pslverr %b, %0d wait states", error, u_apb.waits));
      apb_expect(REG_INIT_WAIT, 32'd200);
      apb_expect(REG_REFRESH, write ? 32'd777 : 32'(REFRESH_DEFAULT));
      apb_expect(REG_COMMIT, 32'h0, 32'h1);
      observe_set(offset, outcome);

      // back to the old set
      apb_write(REG_REFRESH, 32'd150);
      apb_write(REG_INIT_WAIT, 32'd200);
      apb_write(REG_CLIENT0 + 12'h10, {12'h0, 4'd1, 7'h0, 9'd128});
      apb_write(REG_CTRL, CTRL_ENABLE);
      commit();
      wait_cycles(350);
    end
    $display("FIGURE apb_reset_old_sets %0d", outcome[0]);
    $display("FIGURE apb_reset_new_sets %0d", outcome[1]);

    // a commit pending across a core reset completes after the release
    rst_n = 1'b0;
    scoreboard_on = 0;
    u_saf.flush();
    u_disp.flush();
    u_cam.flush();
    u_adas.flush();
    u_cpu.flush();
    reference.delete();
    expect_closed = 1;
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_INIT);
    apb_write(REG_COMMIT, 32'h1);
    apb_expect(REG_COMMIT, 32'h1, 32'h1);
    apb_expect(REG_STATUS, 32'h10, 32'h10);
    apb_write(REG_REFRESH, 32'd500, 1);
    apb_write(REG_CTRL, CTRL_ENABLE, 1);
    apb_write(REG_INIT_WAIT, 32'd999, 1);
    apb_write(REG_CLIENT0 + 12'h8, 32'h0003_0011, 1);
    apb_write(REG_COMMIT, 32'h1, 1);
    apb_write(12'h100, 32'hFFFF_FFFF, 0);
    apb_expect(REG_REFRESH, 32'd150);
    apb_expect(REG_CTRL, CTRL_ENABLE | CTRL_INIT);
    apb_expect(REG_INIT_WAIT, 32'd200);
    rst_n = 1'b1;
    scoreboard_on = 1;
    u_phy.init_wait_expect = 200;
    expect_closed = 0;
    begin
      longint start = edge_count;
      do begin
        apb_read(REG_COMMIT, data);
        if (edge_count - start > 2000) begin
          fail("commit pending across a core reset did not complete");
          break;
        end
      end while (data[0]);
    end
    wait_status(STATUS_INIT_DONE, 1, 3000, "initialisation after a pending commit");
    u_phy.expect_refresh(150);
    set_auto(CPU, 3, 20'h4_0000, 256);
    wait_cycles(500);
    drain();

    // status copy after an apb reset alone
    // The core's status request is already waiting at the release, so the APB side takes the copy in the first cycle
    // in which it sees the request through its two synchronizer flops, at the third edge after the release edge. A
    // read that starts in the first cycle with apb_pready high still returns 0, and the read that follows it returns
    // the core's state.
    wait_cycles(100);
    @(posedge apb_bench_clk);
    #5.0;
    apb_reset(RESET_MIN_NS);
    repeat (3) @(posedge apb_bench_clk);
    #1.0;
    u_apb.transfer(0, REG_STATUS, 32'h0, data, error, 1);
    if (error || data !== 32'h0)
      fail($sformatf("STATUS read as apb_pready rises after an apb reset: %h, pslverr %b, expected 0", data, error));
    u_apb.transfer(0, REG_STATUS, 32'h0, data, error, 1);
    if (error || data !== 32'h1)
      fail($sformatf("STATUS read after the first status transfer following an apb reset: %h, pslverr %b, expected 1",
                     data, error));
  endtask

  // both resets at the minimum length, several offsets
  task automatic test_both_resets();
    int rate[5] = '{64, 64, 64, 64, 64};
    int burst[5] = '{4, 4, 4, 4, 4};
    real offsets[4] = '{0.0, 3.1, 9.7, 17.3};
    configure(rate, burst, REFRESH_DEFAULT, 1);
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < CLIENTS; c++)
        set_backpressure(c, 10, 10, 10, 0, 1);
      start_mixed_traffic();
      wait_cycles(300 + random_below(500));
      #(real'(random_below(7000)) / 1000.0);
      note($sformatf("both resets, apb %s core by %.1f ns", k % 2 ? "after" : "before", offsets[k]));
      fork
        begin
          if (k % 2)
            #(offsets[k]);
          core_reset(RESET_MIN_NS);
        end
        begin
          if (!(k % 2))
            #(offsets[k]);
          apb_reset(RESET_MIN_NS);
        end
      join
      wait_cycles(10);
      apb_expect(REG_REFRESH, 32'(REFRESH_DEFAULT));
      apb_expect(REG_CTRL, 32'h0);
      configure(rate, burst, REFRESH_DEFAULT, 1);
      start_mixed_traffic();
      wait_cycles(600);
      drain();
    end
  endtask

  // register bank
  // core reset with an ENABLE commit pending: rising edges from the release of rst_n, made between edges, to the
  // first edge after which cpu_req_ready is 1
  task automatic release_to_ready(output int edges);
    rst_n = 1'b0;
    scoreboard_on = 0;
    u_saf.flush();
    u_disp.flush();
    u_cam.flush();
    u_adas.flush();
    u_cpu.flush();
    reference.delete();
    expect_closed = 1;
    wait_cycles(3);
    apb_write(REG_CTRL, CTRL_ENABLE);
    apb_write(REG_COMMIT, 32'h1);
    wait_cycles(12);
    @(negedge clk);
    rst_n = 1'b1;
    expect_closed = 0;
    scoreboard_on = 1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      @(negedge clk);
    end while (cpu_req_ready !== 1'b1 && edges < 200);
    if (edges >= 200)
      fail("cpu_req_ready not raised by the commit held across a core reset");
    begin
      logic [31:0] data;
      longint start = edge_count;
      do begin
        apb_read(REG_COMMIT, data);
        if (edge_count - start > 1000) begin
          fail("commit held by a core reset did not complete after the release");
          break;
        end
      end while (data[0]);
    end
  endtask

  task automatic test_registers();
    int rate[5] = '{0, 0, 0, 0, 128};
    int burst[5] = '{1, 1, 1, 1, 4};
    logic [31:0] data;
    logic error;
    int functional_edges;
    int capture_edges;
    int traffic_rate[5] = BENCH_RATE;
    int traffic_burst[5] = BENCH_BURST;
    int write_data_cycles = 0;
    logic [11:0] unmapped[9] = '{12'h024, 12'h03C, 12'h04C, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h00A, 12'h013};
    logic [31:0] refresh_written[5] = '{32'd1091, 32'd1092, 32'd1093, 32'h0000_7FFF, 32'h0000_FFFF};
    logic [31:0] refresh_stored[5] = '{32'd1091, 32'd1092, 32'd1092, 32'd1092, 32'd1092};

    // reset values
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_COMMIT, 32'h0);
    apb_expect(REG_REFRESH, 32'd1092);
    apb_expect(REG_INIT_WAIT, 32'd28000);
    for (int c = 0; c < CLIENTS; c++)
      apb_expect(REG_CLIENT0 + 12'(4 * c), 32'h0001_0000);
    apb_expect(REG_STATUS, 32'h0, 32'h1F);
    apb_expect(REG_ERROR, 32'h0);
    apb_expect(REG_BIST_FAIL, 32'h0);

    // refresh interval clamp, each write after a smaller interval so that a dropped write shows
    foreach (refresh_written[i]) begin
      apb_write(REG_REFRESH, 32'd100);
      apb_write(REG_REFRESH, refresh_written[i]);
      apb_expect(REG_REFRESH, refresh_stored[i]);
    end

    // read and write, read-only bits
    apb_write(REG_REFRESH, 32'hFFFF_FFFF);
    apb_expect(REG_REFRESH, 32'd1092);
    apb_write(REG_REFRESH, 32'h0000_0434);
    apb_expect(REG_REFRESH, 32'h0000_0434);
    apb_write(REG_INIT_WAIT, 32'hFFFF_FFFF);
    apb_expect(REG_INIT_WAIT, 32'h0000_FFFF);
    apb_write(REG_INIT_WAIT, 32'h0000_A5C3);
    apb_expect(REG_INIT_WAIT, 32'h0000_A5C3);
    apb_write(REG_CTRL, 32'hFFFF_FFF0);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_CTRL, 32'h0000_0005);
    apb_expect(REG_CTRL, 32'h0000_0005);
    apb_write(REG_CTRL, 32'h0);
    for (int c = 1; c < CLIENTS; c++) begin
      apb_write(REG_CLIENT0 + 12'(4 * c), 32'hFFFF_FFFF);
      apb_expect(REG_CLIENT0 + 12'(4 * c), 32'h000F_01FF);
      apb_write(REG_CLIENT0 + 12'(4 * c), 32'h0005_00A0 + 32'(c));
      apb_expect(REG_CLIENT0 + 12'(4 * c), 32'h0005_00A0 + 32'(c));
    end

    // safety rate clamp
    apb_write(REG_CLIENT0, 32'hFFFF_FFFF);
    apb_expect(REG_CLIENT0, {12'h0, 4'hF, 7'h0, 9'(SAF_RATE_MAX)});
    apb_write(REG_CLIENT0, 32'h0002_0000 + 32'(SAF_RATE_MAX + 1));
    apb_expect(REG_CLIENT0, 32'h0002_0000 + 32'(SAF_RATE_MAX));
    apb_write(REG_CLIENT0, 32'h0002_0000 + 32'(SAF_RATE_MAX));
    apb_expect(REG_CLIENT0, 32'h0002_0000 + 32'(SAF_RATE_MAX));
    apb_write(REG_CLIENT0, 32'h0003_0000 + 32'(SAF_RATE_MAX / 2 + 1));
    apb_expect(REG_CLIENT0, 32'h0003_0000 + 32'(SAF_RATE_MAX / 2 + 1));

    // unmapped and unaligned addresses and the status registers take no writes, without an error
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 0);
      apb_expect(unmapped[i], 32'h0);
    end
    apb_expect(REG_REFRESH, 32'h0000_0434);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 0);
    apb_write(REG_ERROR, 32'hFFFF_FFFF, 0);
    apb_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_ERROR, 32'h0);
    apb_expect(REG_BIST_FAIL, 32'h0);

    // commit: a zero write starts nothing, a one completes
    apb_write(REG_COMMIT, 32'h0);
    apb_expect(REG_COMMIT, 32'h0, 32'h1);
    commit();
    apb_expect(REG_STATUS, 32'h0, 32'h10);

    // writes refused while a commit is pending, held by a core reset
    rst_n = 1'b0;
    expect_closed = 1;
    wait_cycles(3);
    apb_write(REG_COMMIT, 32'h1);
    apb_expect(REG_COMMIT, 32'h1, 32'h1);
    apb_expect(REG_STATUS, 32'h10, 32'h10);
    apb_write(REG_CTRL, 32'h1, 1);
    apb_write(REG_COMMIT, 32'h1, 1);
    apb_write(REG_REFRESH, 32'h77, 1);
    apb_write(REG_INIT_WAIT, 32'h77, 1);
    for (int c = 0; c < CLIENTS; c++)
      apb_write(REG_CLIENT0 + 12'(4 * c), 32'h0007_0007, 1);
    apb_write(12'h100, 32'h1, 0);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_REFRESH, 32'h0000_0434);
    apb_expect(REG_INIT_WAIT, 32'h0000_A5C3);
    apb_expect(REG_CLIENT0 + 12'h4, 32'h0005_00A1);
    wait_cycles(9);
    rst_n = 1'b1;
    begin
      longint start = edge_count;
      do begin
        apb_read(REG_COMMIT, data);
        if (edge_count - start > 1000) begin
          fail("commit held by a core reset did not complete after the release");
          break;
        end
      end while (data[0]);
    end
    apb_write(REG_REFRESH, 32'h0000_0400);
    apb_expect(REG_REFRESH, 32'h0000_0400);

    // apb reset restores the defaults
    apb_reset(RESET_MIN_NS);
    wait_cycles(8);
    apb_expect(REG_REFRESH, 32'd1092);
    apb_expect(REG_INIT_WAIT, 32'd28000);
    apb_expect(REG_CLIENT0 + 12'h4, 32'h0001_0000);
    apb_expect(REG_CLIENT0, 32'h0001_0000);
    apb_expect(REG_CTRL, 32'h0);
    release_to_ready(functional_edges);
    note($sformatf("functional mode: cpu_req_ready %0d edges after the core reset release", functional_edges));

    // refresh intervals at the dfi, one below the clamp and one clamped, then a core reset before the next INIT
    configure(rate, burst, REFRESH_DEFAULT, 1);
    apb_write(REG_REFRESH, 32'd1091);
    apb_expect(REG_REFRESH, 32'd1091);
    commit();
    u_phy.expect_refresh(1091);
    check_refresh_spacing(1091);
    apb_write(REG_REFRESH, 32'h0000_FFFF);
    apb_expect(REG_REFRESH, 32'd1092);
    commit();
    u_phy.expect_refresh(1092);
    check_refresh_spacing(1092);
    check_refresh_meets_read(300);
    core_reset(RESET_MIN_NS);

    // capture mode: with clk and apb_pclk stopped, the four aligned scan clocks run every group and the APB side
    configure(rate, burst, REFRESH_DEFAULT, 1);
    functional_clocks = 0;
    #40.0;
    test_mode = 1'b1;
    #5.0;
    scan_clocks = 1;
    note("capture mode");
    wait_cycles(4);
    apb_expect(REG_STATUS, 32'h1, 32'h1F);
    apb_write(REG_CLIENT0, 32'h0004_0000 + 32'(SAF_RATE_MAX));
    apb_expect(REG_CLIENT0, 32'h0004_0000 + 32'(SAF_RATE_MAX));
    commit();
    // test mode holds the buffer macros off, so traffic in capture goes through the safety client's flop buffers
    u_saf.push(1, 20'h4_0321);
    u_saf.push(0, 20'h4_0321);
    u_saf.push(0, 20'h4_0123);
    wait_served(SAF, 1000);

    // the raw APB reset acts without its synchronizer; a read inside it waits and returns the reset value
    fork
      apb_reset(RESET_MIN_NS);
      begin
        #(5.0 + real'(random_below(50000)) / 1000.0);
        u_apb.transfer(0, REG_INIT_WAIT, 32'h0, data, error, 1);
      end
    join
    if (error || data !== 32'(INIT_WAIT_DEFAULT))
      fail($sformatf("INIT_WAIT read across the APB reset in capture mode: %h, pslverr %b", data, error));
    apb_expect(REG_CLIENT0, 32'h0001_0000);
    apb_expect(REG_STATUS, 32'h1, 32'h1F);

    // the raw core reset acts without its synchronizer, so the ports open two edges earlier than in functional mode
    release_to_ready(capture_edges);
    note($sformatf("capture mode: cpu_req_ready %0d edges after the core reset release", capture_edges));
    if (functional_edges - capture_edges != 2)
      fail($sformatf("core reset release in capture mode: ports open after %0d edges, %0d in functional mode",
                     capture_edges, functional_edges));
    drain();

    // buffer macros in capture: a write and a read through every buffer of the other four ports, whose data is
    // not defined with the macros held off, so patterns and deliveries go unjudged
    scoreboard_on = 0;
    configure(traffic_rate, traffic_burst, REFRESH_DEFAULT, 1);
    u_disp.push(0, 20'h1_0100);
    u_cam.push(1, 20'h2_0100);
    u_adas.push(1, 20'h3_0100);
    u_adas.push(0, 20'h3_0200);
    u_cpu.push(1, 20'h4_0100);
    u_cpu.push(0, 20'h4_0200);
    begin
      longint start = edge_count;
      while (write_data_cycles < 48 || u_disp.rdata_beats < 16 || u_adas.rdata_beats < 16 ||
             u_cpu.rdata_beats < 16) begin
        @(posedge clk);
        if (dfi_wrdata_en_p0 === 1'b1)
          write_data_cycles++;
        if (edge_count - start > 3000) begin
          fail($sformatf("capture traffic: %0d dfi write data cycles of 48, read beats %0d %0d %0d of 16 each",
                         write_data_cycles, u_disp.rdata_beats, u_adas.rdata_beats, u_cpu.rdata_beats));
          break;
        end
      end
    end
    note($sformatf("capture traffic: %0d dfi write data cycles, read beats %0d %0d %0d", write_data_cycles,
                   u_disp.rdata_beats, u_adas.rdata_beats, u_cpu.rdata_beats));
    core_reset(RESET_MIN_NS);

    // a BIST run started in capture drives the BIST pins of every macro
    apb_write(REG_CTRL, CTRL_BIST);
    commit();
    wait_status(STATUS_BIST_BUSY, 1, 200, "bist start in capture mode");
    wait_cycles(300);
    apb_expect(REG_STATUS, 32'h2, 32'h2);
    check_macro_pins("capture");

    // shift: scan_en holds both resets off, so the run goes on while the bench's clients and DRAM model stay in
    // reset and unjudged, since a netlist shifts its chains here
    scan_clocks = 0;
    #40.0;
    scan_en = 1'b1;
    checks_armed = 0;
    u_phy.armed = 0;
    #5.0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    u_saf.flush();
    u_disp.flush();
    u_cam.flush();
    u_adas.flush();
    u_cpu.flush();
    reference.delete();
    shift_clocks = 1;
    note("shift mode");
    wait_cycles(400);
    shift_clocks = 0;
    #40.0;
    check_macro_pins("shift");

    // pause, then capture cycles with both resets low end the run
    scan_en = 1'b0;
    #20.0;
    scan_clocks = 1;
    wait_cycles(4);
    scan_clocks = 0;
    #40.0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #5.0;
    scan_clocks = 1;
    wait_cycles(4);
    checks_armed = 1;
    u_phy.armed = 1;
    apb_expect(REG_STATUS, 32'h0, 32'h1F);
  endtask

  // memory bist
  task automatic test_bist();
    int rate[5] = '{64, 64, 64, 64, 128};
    int burst[5] = '{4, 4, 4, 4, 4};
    logic [31:0] data;
    longint first_busy;
    longint last_busy;
    longint ready_edges[$];
    bit watching;

    // refused while the initialization runs, with the ports closed
    apb_write(REG_INIT_WAIT, 32'd2000);
    u_phy.init_wait_expect = 2000;
    apb_write(REG_CTRL, CTRL_INIT);
    commit();
    apb_write(REG_CTRL, CTRL_BIST);
    commit();
    wait_status(STATUS_BIST_REFUSED, 1, 500, "bist refused during the initialization");
    apb_expect(REG_STATUS, 32'h0, 32'h7);
    wait_status(STATUS_INIT_DONE, 1, 5000, "initialisation");
    apb_write(REG_CTRL, CTRL_CLEAR);
    commit();
    wait_status(STATUS_BIST_REFUSED, 0, 500, "clear of BIST_REFUSED");
    configure(rate, burst, 200, 0);

    // refused while the ports are open
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_BIST);
    commit();
    wait_status(STATUS_BIST_REFUSED, 1, 500, "bist refused with the ports open");
    apb_expect(REG_STATUS, 32'h0, 32'h6);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    commit();
    wait_status(STATUS_BIST_REFUSED, 0, 500, "clear of BIST_REFUSED");

    // refused with traffic pending behind closed ports
    u_cpu.hold_wdata = 1;
    u_cpu.push(1, 20'h4_0400);
    wait (u_cpu.accepted.size() == 1);
    apb_write(REG_CTRL, 32'h0);
    commit();
    apb_write(REG_CTRL, CTRL_BIST);
    commit();
    wait_status(STATUS_BIST_REFUSED, 1, 500, "bist refused with a request queued");
    apb_expect(REG_STATUS, 32'h0, 32'h6);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    commit();
    u_cpu.hold_wdata = 0;
    drain();

    // refused with safety write data ahead of its request
    u_saf.hold_requests = 1;
    u_saf.push(1, 20'h0_0400);
    wait (u_saf.beats.size() == 0);
    apb_write(REG_CTRL, 32'h0);
    commit();
    apb_write(REG_CTRL, CTRL_BIST);
    commit();
    wait_status(STATUS_BIST_REFUSED, 1, 500, "bist refused with safety write data held");
    apb_expect(REG_STATUS, 32'h0, 32'h6);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    commit();
    u_saf.hold_requests = 0;
    drain();

    // clean run, with a commit deferred until it ends
    apb_write(REG_CTRL, CTRL_CLEAR);
    commit();
    wait_cycles(50);
    apb_write(REG_CTRL, CTRL_BIST);
    commit();
    apb_write(REG_CTRL, CTRL_ENABLE);
    apb_write(REG_REFRESH, 32'd400);
    apb_write(REG_COMMIT, 32'h1);
    u_cpu.push(0, 20'h4_0400);
    first_busy = -1;
    last_busy = -1;
    fork
      begin
        longint start = edge_count;
        do begin
          apb_read(REG_STATUS, data);
          if (data[STATUS_BIST_BUSY]) begin
            if (first_busy < 0)
              first_busy = edge_count;
            last_busy = edge_count;
          end
          if (edge_count - start > 60000) begin
            fail("bist did not finish within 60000 cycles");
            break;
          end
        end while (!data[STATUS_BIST_DONE] || data[STATUS_BIST_BUSY]);
        watching = 0;
      end
      begin
        watching = 1;
        while (watching) begin
          @(posedge clk);
          if ({saf_req_ready, disp_req_ready, cam_req_ready, adas_req_ready, cpu_req_ready, saf_wdata_ready,
               cam_wdata_ready, adas_wdata_ready, cpu_wdata_ready} != 0)
            ready_edges.push_back(edge_count);
        end
      end
    join
    if (first_busy < 0)
      fail("BIST_BUSY never seen");
    foreach (ready_edges[i])
      if (ready_edges[i] >= first_busy && ready_edges[i] <= last_busy - 16) begin
        fail($sformatf("a ready output high at %0d while BIST was running", ready_edges[i]));
        break;
      end
    $display("FIGURE bist_cycles_seen %0d", last_busy - first_busy);

    // a run lasts at least 2,572 cycles, and the status polling moves either end by much less than 100
    if (last_busy - first_busy < 2472 || last_busy - first_busy > 2672)
      fail($sformatf("BIST_BUSY seen for %0d cycles, a March C- run takes about 2572", last_busy - first_busy));
    apb_expect(REG_BIST_FAIL, 32'h0);
    apb_expect(REG_STATUS, 32'h4, 32'hE);
    begin
      longint start = edge_count;
      do begin
        apb_read(REG_COMMIT, data);
        if (edge_count - start > 2000) begin
          fail("commit deferred by bist did not complete");
          break;
        end
      end while (data[0]);
    end
    u_phy.expect_refresh(400);

    // traffic after bist
    for (int c = 0; c < CLIENTS; c++)
      set_backpressure(c, 10, 10, 10, 0, 1);
    start_mixed_traffic();
    wait_cycles(1500);
    drain();

    // refused with camera write data ahead of its request
    u_cam.hold_requests = 1;
    u_cam.push(1, 20'h2_0400);
    wait (u_cam.beats.size() == 0);
    apb_write(REG_CTRL, 32'h0);
    commit();
    apb_write(REG_CTRL, CTRL_BIST);
    commit();
    wait_status(STATUS_BIST_REFUSED, 1, 500, "bist refused with camera write data held");
    apb_expect(REG_STATUS, 32'h4, 32'h6);
    apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    commit();
    u_cam.hold_requests = 0;
    drain();

    // The fanout keeps four read tags on pointers that count to eight. Reads up to a count of 4 mod 8 since the
    // reset leave the pointers half way round, and every start below must still be accepted.
    begin
      int reads = 0;
      foreach (seen[i])
        if (!seen[i].write)
          reads++;
      for (int i = 0; i < (12 - reads % 8) % 8; i++)
        u_cpu.push(0, 20'h4_0410 + 20'(i));
      drain();
    end

    // the macro models plant a stuck-at bit in every macro in the second run, then in the macros of BIST_FAIL bits
    // whose index plus one has bit j set in run 3 + j. run 7 has a coupling fault in every macro that only the last
    // read element sees, at the last read of the run, so its result must wait for the last compare
    apb_write(REG_CTRL, 32'h0);
    commit();
    for (int session = 2; session <= 7; session++) begin
      logic [31:0] expected = '0;
      for (int k = 0; k < 15; k++)
        expected[k] = session == 2 || session == 7 || ((k + 1) >> (session - 3)) % 2 == 1;
      apb_write(REG_CTRL, CTRL_BIST);
      commit();
      wait_status(STATUS_BIST_BUSY, 1, 500, $sformatf("bist run %0d start", session));
      apb_expect(REG_BIST_FAIL, 32'h0);
      begin
        longint start = edge_count;
        do begin
          apb_read(REG_STATUS, data);
          if (edge_count - start > 6000) begin
            fail($sformatf("bist run %0d did not finish", session));
            break;
          end
        end while (!data[STATUS_BIST_DONE] || data[STATUS_BIST_BUSY]);
      end
      apb_expect(REG_BIST_FAIL, expected);
      apb_write(REG_CTRL, CTRL_CLEAR);
      commit();
      wait_status(STATUS_BIST_DONE, 0, 500, "clear of BIST_DONE");
      apb_expect(REG_BIST_FAIL, 32'h0);
    end
  endtask

  // wait until no refresh can fall due within the next span cycles
  task automatic clear_of_refresh(int span);
    int refs = refresh_edges.size();
    if (refs > 0 && edge_count + span < refresh_edges[$] + REFRESH_DEFAULT - 40)
      return;
    wait (refresh_edges.size() > refs);
    wait_cycles(30);
  endtask

  // Two safety reads presented together at an idle port, the client pausing before the beats given, counted over both
  // atoms. Every beat reaches saf_rdata once, in order and with its READ's data, and the second READ starts 5 cycles
  // after the handshake of the first atom's beat 15, which frees the buffer. With no pause, beat k of a READ at S is on
  // saf_rdata in cycle S + 14 + k and the second READ starts at S + 35.
  task automatic safety_read_pair(logic [19:0] addr, int pause_beat[$], int pause_length[$]);
    string what = "safety read pair";
    longint from;
    longint first;
    longint next;
    int reads[$];
    longint taken_edge[$];
    int beats = 0;
    foreach (pause_beat[i])
      if (i == 0)
        what = $sformatf("%s, pause %0d cycles before beat %0d", what, pause_length[i], pause_beat[i]);
      else
        what = $sformatf("%s and %0d cycles before beat %0d", what, pause_length[i], pause_beat[i]);
    clear_of_refresh(400);
    foreach (pause_beat[i]) begin
      u_saf.pause_after.push_back(u_saf.rdata_beats + pause_beat[i]);
      u_saf.pause_cycles.push_back(pause_length[i]);
    end
    saf_cycles.delete();
    saf_taken.delete();
    saf_data.delete();
    saf_last.delete();
    from = edge_count;
    saf_log = 1;
    u_saf.push(0, addr);
    u_saf.push(0, addr + 20'h1);
    wait_served(SAF, 1500);
    wait_cycles(8);
    saf_log = 0;
    foreach (seen[i])
      if (seen[i].client == SAF && !seen[i].write && seen[i].start >= from)
        reads.push_back(i);
    if (reads.size() != 2) begin
      fail($sformatf("%s: %0d safety READs seen, 2 expected", what, reads.size()));
      return;
    end

    // each beat once, in order
    foreach (saf_cycles[i]) begin
      int atom;
      int k;
      if (!saf_taken[i])
        continue;
      if (beats == 32) begin
        fail($sformatf("%s: a beat taken in cycle %0d after both atoms", what, saf_cycles[i]));
        break;
      end
      atom = beats / 16;
      k = beats % 16;
      if (saf_data[i] !== seen[reads[atom]].data[64 * k +: 64])
        fail($sformatf("%s: atom %0d beat %0d on saf_rdata is %h, its READ returned %h", what, atom, k, saf_data[i],
                       seen[reads[atom]].data[64 * k +: 64]));
      if (saf_last[i] != (k == 15))
        fail($sformatf("%s: saf_rlast %b on atom %0d beat %0d", what, saf_last[i], atom, k));
      taken_edge.push_back(saf_cycles[i] + 1);
      beats++;
    end
    if (beats != 32) begin
      fail($sformatf("%s: %0d beats taken, 32 expected", what, beats));
      return;
    end

    first = seen[reads[0]].start;
    next = seen[reads[1]].start;
    note($sformatf("%s: beat 0 on saf_rdata in cycle S + %0d, beat 15 taken at S + %0d, next READ at S + %0d", what,
                   taken_edge[0] - 1 - first, taken_edge[15] - first, next - first));

    // timing with the client always ready
    if (pause_beat.size() == 0) begin
      for (int atom = 0; atom < 2; atom++)
        for (int k = 0; k < 16; k++)
          if (taken_edge[16 * atom + k] - 1 != seen[reads[atom]].start + 14 + k) begin
            fail($sformatf("%s: atom %0d beat %0d on saf_rdata in cycle S + %0d of its READ, the specification's table gives S + %0d",
                           what, atom, k, taken_edge[16 * atom + k] - 1 - seen[reads[atom]].start, 14 + k));
            break;
          end
      if (saf_cycles.size() != 32)
        fail($sformatf("%s: saf_rdata_valid in %0d cycles, 32 expected", what, saf_cycles.size()));
      if (next != first + 35)
        fail($sformatf("%s: next READ at S + %0d, the specification's table gives S + 35", what, next - first));
    end

    // the buffer frees at the handshake of beat 15
    if (next != taken_edge[15] + 5)
      fail($sformatf("%s: handshake of beat 15 at S + %0d and next READ at S + %0d, which must follow it by 5 cycles",
                     what, taken_edge[15] - first, next - first));
  endtask

  // the pair above at an idle port, without pauses, then with a pause before every beat of the first atom at four
  // lengths, and a few pauses in the second atom or two in one pair; -1 marks no second pause
  task automatic check_safety_reads();
    int rate[5] = '{SAF_RATE_MAX, 0, 0, 0, 0};
    int burst[5] = '{15, 1, 1, 1, 1};
    int lengths[4] = '{1, 4, 12, 35};
    int pauses[$][4];
    int more[8][4] = '{'{16, 6, -1, 0}, '{21, 20, -1, 0}, '{31, 3, -1, 0}, '{3, 4, 12, 10}, '{15, 20, 16, 20},
                       '{9, 50, 30, 8}, '{2, 1, 3, 1}, '{14, 2, 15, 2}};
    int pause_beat[$];
    int pause_length[$];
    configure(rate, burst, REFRESH_DEFAULT, 0);
    apb_expect(REG_CLIENT0, {12'h0, 4'd15, 7'h0, 9'(SAF_RATE_MAX)});
    set_backpressure(SAF, 0, 0, 0, 0, 1);
    for (int k = 0; k < 16; k++)
      foreach (lengths[j])
        pauses.push_back('{k, lengths[j], -1, 0});
    foreach (more[i])
      pauses.push_back(more[i]);

    // two atoms of credit take 179 cycles at RATE 46, and a pair with the wait before it takes more
    wait_cycles(200);
    safety_read_pair(20'h0_0900, pause_beat, pause_length);
    foreach (pauses[i]) begin
      pause_beat.delete();
      pause_length.delete();
      pause_beat.push_back(pauses[i][0]);
      pause_length.push_back(pauses[i][1]);
      if (pauses[i][2] >= 0) begin
        pause_beat.push_back(pauses[i][2]);
        pause_length.push_back(pauses[i][3]);
      end
      wait_cycles(150);
      safety_read_pair(20'h0_0a00 + 20'(2 * i), pause_beat, pause_length);
    end
    drain();
  endtask

  // safety rate at the clamp against the saturated camera
  task automatic test_safety();
    int rate[5] = '{511, 0, 448, 0, 0};
    int burst[5] = '{2, 1, 15, 1, 1};
    longint from;
    int atoms;
    int expected;
    int window = 8000;
    configure(rate, burst, REFRESH_DEFAULT, 1);
    apb_expect(REG_CLIENT0, {12'h0, 4'd2, 7'h0, 9'(SAF_RATE_MAX)});
    set_backpressure(SAF, 0, 0, 0, 0, 1);
    set_backpressure(CAM, 0, 0, 0, 0, 1);
    set_auto(CAM, 2, 20'h2_0000, 4096);
    set_auto(SAF, 1, 20'h0_0000, 4096);
    wait_cycles(500);
    from = edge_count;
    wait_cycles(window);
    atoms = count_client_patterns(SAF, 0, from, from + window);
    expected = window * SAF_RATE_MAX / 4096;
    $display("FIGURE saf_atoms_per_4096_cycles %0d", atoms * 4096 / window);
    $display("FIGURE saf_rate_setting %0d", SAF_RATE_MAX);
    $display("FIGURE cam_atoms_in_window %0d", count_client_patterns(CAM, 1, from, from + window));
    if (atoms < expected - 1)
      fail($sformatf("safety reads got %0d atoms in %0d cycles, its rate guarantees %0d", atoms, window, expected));
    if (atoms > expected + 2)
      fail($sformatf("safety reads got %0d atoms in %0d cycles, more than its clamped rate allows (%0d)", atoms,
                     window, expected));
    drain();
    check_safety_reads();
  endtask

  // comparison with the reference model's pattern sequence
  function automatic int parse_client(string word);
    int value;
    for (int c = 0; c < CLIENTS; c++)
      if (word == client_name(c))
        return c;
    if ($sscanf(word, "%d", value) == 1 && value >= 0 && value < CLIENTS)
      return value;
    return -1;
  endfunction

  task automatic test_model();
    string case_path = "tests/cases/model_case.txt";
    string expect_path = "tests/cases/model_expect.txt";
    int case_file;
    int expect_file;
    int rate[5] = '{0, 0, 0, 0, 0};
    int no_rate[5] = '{0, 0, 0, 0, 0};
    int burst[5] = '{1, 1, 1, 1, 1};
    int refresh = REFRESH_DEFAULT;
    int line_number = 0;
    int request_client[$];
    bit request_write[$];
    logic [19:0] request_addr[$];
    longint from;
    longint first_start;
    int expected_start[$];
    bit expected_write[$];
    int expected_client[$];
    logic [19:0] expected_addr[$];
    int mismatches = 0;
    int observed = 0;
    string line;
    string word;
    string client_word;
    string kind_word;
    int number;
    int value;
    logic [19:0] addr;
    int c;
    int refs;

    case_file = $fopen(case_path, "r");
    expect_file = $fopen(expect_path, "r");
    if (case_file == 0 || expect_file == 0) begin
      fail($sformatf("reference model files missing: %s %s, %s %s", case_path, case_file ? "found" : "not found",
                     expect_path, expect_file ? "found" : "not found"));
      return;
    end

    // case: rates, bursts, refresh, then requests per client in order
    while ($fgets(line, case_file)) begin
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#")
        continue;
      if (word == "rate" || word == "burst") begin
        if ($sscanf(line, "%s %s %d", word, client_word, value) != 3 || parse_client(client_word) < 0) begin
          fail($sformatf("%s line %0d not understood: %s", case_path, line_number, line));
          continue;
        end
        if (word == "rate")
          rate[parse_client(client_word)] = value;
        else
          burst[parse_client(client_word)] = value;
      end else if (word == "refresh") begin
        if ($sscanf(line, "%s %d", word, refresh) != 2)
          fail($sformatf("%s line %0d not understood: %s", case_path, line_number, line));
      end else if (word == "req") begin
        if ($sscanf(line, "%s %s %s %h", word, client_word, kind_word, addr) != 4 || parse_client(client_word) < 0 ||
            (kind_word != "R" && kind_word != "W")) begin
          fail($sformatf("%s line %0d not understood: %s", case_path, line_number, line));
          continue;
        end
        request_client.push_back(parse_client(client_word));
        request_write.push_back(kind_word == "W");
        request_addr.push_back(addr);
      end else begin
        fail($sformatf("%s line %0d not understood: %s", case_path, line_number, line));
      end
    end
    $fclose(case_file);

    line_number = 0;
    while ($fgets(line, expect_file)) begin
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#")
        continue;
      if ($sscanf(line, "%d %s %s %h", number, kind_word, client_word, addr) != 4 || parse_client(client_word) < 0 ||
          (kind_word != "R" && kind_word != "W")) begin
        fail($sformatf("%s line %0d not understood: %s", expect_path, line_number, line));
        continue;
      end
      expected_start.push_back(number);
      expected_write.push_back(kind_word == "W");
      expected_client.push_back(parse_client(client_word));
      expected_addr.push_back(addr);
    end
    $fclose(expect_file);
    if (error_count > 0)
      return;

    // replay: requests queued and write atoms in their buffers under RATE 0, then the case's rates committed
    configure(no_rate, burst, refresh, 1);
    for (c = 0; c < CLIENTS; c++)
      set_backpressure(c, 0, 0, 0, 0, 1);
    foreach (request_client[i])
      push_request(request_client[i], request_write[i], request_addr[i]);
    wait_cycles(400);

    // the register keeps the interval at 1092 or less, so the replay starts right after a refresh
    refs = u_phy.ref_count;
    wait (u_phy.ref_count > refs);
    from = edge_count;
    for (c = 0; c < CLIENTS; c++)
      apb_write(REG_CLIENT0 + 12'(4 * c), {12'h0, 4'(burst[c]), 7'h0, 9'(rate[c])});
    apb_write(REG_CTRL, CTRL_ENABLE);
    commit();
    drain(100000);

    first_start = -1;
    foreach (seen[i])
      if (seen[i].start >= from) begin
        if (first_start < 0)
          first_start = seen[i].start;
        if (observed < expected_start.size()) begin
          if (seen[i].start - first_start != expected_start[observed] || seen[i].write != expected_write[observed] ||
              seen[i].client != expected_client[observed] || seen[i].addr != expected_addr[observed]) begin
            mismatches++;
            if (mismatches <= 8)
              $display("model mismatch %0d: seen %0d %s %s %h, expected %0d %s %s %h", observed,
                       seen[i].start - first_start, seen[i].write ? "W" : "R", client_name(seen[i].client),
                       seen[i].addr, expected_start[observed], expected_write[observed] ? "W" : "R",
                       client_name(expected_client[observed]), expected_addr[observed]);
          end
        end
        observed++;
      end
    $display("FIGURE model_patterns %0d", observed);
    $display("FIGURE model_mismatches %0d", mismatches);
    if (observed != expected_start.size())
      fail($sformatf("model comparison: %0d patterns seen, %0d expected", observed, expected_start.size()));
    if (mismatches > 0)
      fail($sformatf("model comparison: %0d patterns differ from the reference model", mismatches));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    u_saf.rng_state = 32'(seed) * 32'd7919 + 1;
    u_disp.rng_state = 32'(seed) * 32'd7919 + 2;
    u_cam.rng_state = 32'(seed) * 32'd7919 + 3;
    u_adas.rng_state = 32'(seed) * 32'd7919 + 4;
    u_cpu.rng_state = 32'(seed) * 32'd7919 + 5;
    random_state = 32'(seed) * 32'd104729 + 17;
    expect_closed = 1;

    // both resets from time zero, released away from either clock edge
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #50;
    checks_armed = 1;
    u_phy.armed = 1;
    #51.3;
    rst_n = 1'b1;
    #12.9;
    apb_presetn = 1'b1;
    wait_cycles(4);
    scoreboard_on = 1;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "chains": test_chains();
      "ordering": test_ordering();
      "malformed": test_malformed();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "bist": test_bist();
      "safety": test_safety();
      "model": test_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
