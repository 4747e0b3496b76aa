module aisne_dmc #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        saf_req_valid,
  output logic        saf_req_ready,
  input  logic        saf_req_write,
  input  logic [19:0] saf_req_addr,
  input  logic        saf_wdata_valid,
  output logic        saf_wdata_ready,
  input  logic [63:0] saf_wdata,
  input  logic [7:0]  saf_wstrb,
  input  logic        saf_wlast,
  output logic        saf_rdata_valid,
  input  logic        saf_rdata_ready,
  output logic [63:0] saf_rdata,
  output logic        saf_rlast,

  input  logic        disp_req_valid,
  output logic        disp_req_ready,
  input  logic [19:0] disp_req_addr,
  output logic        disp_rdata_valid,
  input  logic        disp_rdata_ready,
  output logic [63:0] disp_rdata,
  output logic        disp_rlast,

  input  logic        cam_req_valid,
  output logic        cam_req_ready,
  input  logic [19:0] cam_req_addr,
  input  logic        cam_wdata_valid,
  output logic        cam_wdata_ready,
  input  logic [63:0] cam_wdata,
  input  logic [7:0]  cam_wstrb,
  input  logic        cam_wlast,

  input  logic        adas_req_valid,
  output logic        adas_req_ready,
  input  logic        adas_req_write,
  input  logic [19:0] adas_req_addr,
  input  logic        adas_wdata_valid,
  output logic        adas_wdata_ready,
  input  logic [63:0] adas_wdata,
  input  logic [7:0]  adas_wstrb,
  input  logic        adas_wlast,
  output logic        adas_rdata_valid,
  input  logic        adas_rdata_ready,
  output logic [63:0] adas_rdata,
  output logic        adas_rlast,

  input  logic        cpu_req_valid,
  output logic        cpu_req_ready,
  input  logic        cpu_req_write,
  input  logic [19:0] cpu_req_addr,
  input  logic        cpu_wdata_valid,
  output logic        cpu_wdata_ready,
  input  logic [63:0] cpu_wdata,
  input  logic [7:0]  cpu_wstrb,
  input  logic        cpu_wlast,
  output logic        cpu_rdata_valid,
  input  logic        cpu_rdata_ready,
  output logic [63:0] cpu_rdata,
  output logic        cpu_rlast,

  output logic [13:0] dfi_address_p0,
  output logic [2:0]  dfi_bank_p0,
  output logic        dfi_ras_n_p0,
  output logic        dfi_cas_n_p0,
  output logic        dfi_we_n_p0,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cke_p0,
  output logic        dfi_odt_p0,
  output logic [13:0] dfi_address_p1,
  output logic [2:0]  dfi_bank_p1,
  output logic        dfi_ras_n_p1,
  output logic        dfi_cas_n_p1,
  output logic        dfi_we_n_p1,
  output logic        dfi_cs_n_p1,
  output logic        dfi_cke_p1,
  output logic        dfi_odt_p1,
  output logic        dfi_wrdata_en_p0,
  output logic        dfi_wrdata_en_p1,
  output logic [63:0] dfi_wrdata,
  output logic [7:0]  dfi_wrdata_mask,
  output logic        dfi_rddata_en_p0,
  output logic        dfi_rddata_en_p1,
  input  logic [63:0] dfi_rddata,
  input  logic        dfi_rddata_valid,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk0,
  input  logic        scan_clk1,
  input  logic        scan_clk2,
  input  logic        scan_clk3,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic        clk_g0;
  logic        clk_g1;
  logic        clk_g2;
  logic        clk_g3;
  logic        clk_apb;
  logic        core_rst_n;
  logic        apb_rst_n;

  // applied configuration
  logic        cfg_enable;
  logic [44:0] cfg_rate;
  logic [19:0] cfg_burst;
  logic [15:0] cfg_refresh_interval;
  logic [15:0] cfg_init_wait;
  logic        cmd_init;
  logic        cmd_bist;
  logic        cmd_clear;

  // status
  logic        st_init_done;
  logic        st_bist_busy;
  logic        st_bist_done;
  logic        st_bist_refused;
  logic [14:0] st_bist_fail;
  logic        seq_apply_ok;
  logic        seq_idle;
  logic        fanout_idle;
  logic [4:0]  port_idle;
  logic [4:0]  wlast_error;

  // arbitration
  logic [4:0]  head_valid;
  logic [4:0]  head_write;
  logic [99:0] head_addr;
  logic [4:0]  grant;
  logic        pick_req;
  logic [2:0]  pick_client;
  logic        pick_write;
  logic [19:0] pick_addr;

  // write data path
  logic [4:0]  fetch;
  logic [3:0]  fetch_beat;
  logic [71:0] wbuf_data_saf;
  logic [71:0] wbuf_data_cam;
  logic [71:0] wbuf_data_adas;
  logic [71:0] wbuf_data_cpu;

  // read data path
  logic        tag_push;
  logic [2:0]  tag_client;
  logic        tag_pop;
  logic [4:0]  fill;
  logic [63:0] fill_data_saf;
  logic [63:0] fill_data_disp;
  logic [63:0] fill_data_adas;
  logic [63:0] fill_data_cpu;

  // port and buffer links
  logic        intake_valid_saf;
  logic [3:0]  intake_beat_saf;
  logic [71:0] intake_data_saf;
  logic        atom_free_saf;
  logic        credit_return_saf;
  logic        deliver_valid_saf;
  logic [63:0] deliver_data_saf;

  logic        deliver_read_disp;
  logic [3:0]  deliver_slot_disp;
  logic [3:0]  deliver_beat_disp;
  logic        deliver_valid_disp;
  logic [63:0] deliver_data_disp;
  logic        fill_done_disp;

  logic        intake_valid_cam;
  logic [3:0]  intake_slot_cam;
  logic [3:0]  intake_beat_cam;
  logic [71:0] intake_data_cam;
  logic        atom_free_cam;

  logic        intake_valid_adas;
  logic [3:0]  intake_slot_adas;
  logic [3:0]  intake_beat_adas;
  logic [71:0] intake_data_adas;
  logic        atom_free_adas;
  logic        deliver_read_adas;
  logic [3:0]  deliver_slot_adas;
  logic [3:0]  deliver_beat_adas;
  logic        deliver_valid_adas;
  logic [63:0] deliver_data_adas;
  logic        fill_done_adas;

  logic        intake_valid_cpu;
  logic [3:0]  intake_slot_cpu;
  logic [3:0]  intake_beat_cpu;
  logic [71:0] intake_data_cpu;
  logic        atom_free_cpu;
  logic        deliver_read_cpu;
  logic [3:0]  deliver_slot_cpu;
  logic [3:0]  deliver_beat_cpu;
  logic        deliver_valid_cpu;
  logic [63:0] deliver_data_cpu;
  logic        fill_done_cpu;

  // memory bist
  logic        bist_active;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic        bist_wdata;
  logic        bist_cmp;
  logic        bist_expect;
  logic [14:0] bist_fail;

  // the flow stitches the chains
  assign scan_out = 16'b0;

  // group clocks
  dmc_clock_mux u_clk_mux_g0 (
    .clk_func    (clk),
    .clk_scan    (scan_clk0),
    .select_scan (test_mode),
    .clk_out     (clk_g0)
  );

  dmc_clock_mux u_clk_mux_g1 (
    .clk_func    (clk),
    .clk_scan    (scan_clk1),
    .select_scan (test_mode),
    .clk_out     (clk_g1)
  );

  dmc_clock_mux u_clk_mux_g2 (
    .clk_func    (clk),
    .clk_scan    (scan_clk2),
    .select_scan (test_mode),
    .clk_out     (clk_g2)
  );

  dmc_clock_mux u_clk_mux_g3 (
    .clk_func    (clk),
    .clk_scan    (scan_clk3),
    .select_scan (test_mode),
    .clk_out     (clk_g3)
  );

  dmc_clock_mux u_clk_mux_apb (
    .clk_func    (apb_pclk),
    .clk_scan    (scan_clk0),
    .select_scan (test_mode),
    .clk_out     (clk_apb)
  );

  // reset synchronizers
  dmc_reset_sync u_core_rst_sync (
    .clk       (clk_g0),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_n)
  );

  dmc_reset_sync u_apb_rst_sync (
    .clk       (clk_apb),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n_out (apb_rst_n)
  );

  // client ports
  dmc_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .HAS_READ    (1'b1),
    .HAS_WRITE   (1'b1),
    .FLOP_BUFFER (1'b1)
  ) u_port_saf (
    .clk           (clk_g1),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .bist_active   (bist_active),
    .req_valid     (saf_req_valid),
    .req_ready     (saf_req_ready),
    .req_write     (saf_req_write),
    .req_addr      (saf_req_addr),
    .wdata_valid   (saf_wdata_valid),
    .wdata_ready   (saf_wdata_ready),
    .wdata         (saf_wdata),
    .wstrb         (saf_wstrb),
    .wlast         (saf_wlast),
    .rdata_valid   (saf_rdata_valid),
    .rdata_ready   (saf_rdata_ready),
    .rdata         (saf_rdata),
    .rlast         (saf_rlast),
    .head_valid    (head_valid[0]),
    .head_write    (head_write[0]),
    .head_addr     (head_addr[19:0]),
    .grant         (grant[0]),
    .wlast_error   (wlast_error[0]),
    .port_idle     (port_idle[0]),
    .intake_valid  (intake_valid_saf),
    .intake_slot   (),
    .intake_beat   (intake_beat_saf),
    .intake_data   (intake_data_saf),
    .atom_free     (atom_free_saf),
    .deliver_read  (),
    .deliver_slot  (),
    .deliver_beat  (),
    .deliver_valid (deliver_valid_saf),
    .deliver_data  (deliver_data_saf),
    .fill_done     (1'b0),
    .credit_return (credit_return_saf)
  );

  dmc_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .HAS_READ    (1'b1),
    .HAS_WRITE   (1'b0),
    .FLOP_BUFFER (1'b0)
  ) u_port_disp (
    .clk           (clk_g3),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .bist_active   (bist_active),
    .req_valid     (disp_req_valid),
    .req_ready     (disp_req_ready),
    .req_write     (1'b0),
    .req_addr      (disp_req_addr),
    .wdata_valid   (1'b0),
    .wdata_ready   (),
    .wdata         (64'b0),
    .wstrb         (8'b0),
    .wlast         (1'b0),
    .rdata_valid   (disp_rdata_valid),
    .rdata_ready   (disp_rdata_ready),
    .rdata         (disp_rdata),
    .rlast         (disp_rlast),
    .head_valid    (head_valid[1]),
    .head_write    (head_write[1]),
    .head_addr     (head_addr[39:20]),
    .grant         (grant[1]),
    .wlast_error   (wlast_error[1]),
    .port_idle     (port_idle[1]),
    .intake_valid  (),
    .intake_slot   (),
    .intake_beat   (),
    .intake_data   (),
    .atom_free     (1'b0),
    .deliver_read  (deliver_read_disp),
    .deliver_slot  (deliver_slot_disp),
    .deliver_beat  (deliver_beat_disp),
    .deliver_valid (deliver_valid_disp),
    .deliver_data  (deliver_data_disp),
    .fill_done     (fill_done_disp),
    .credit_return ()
  );

  dmc_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .HAS_READ    (1'b0),
    .HAS_WRITE   (1'b1),
    .FLOP_BUFFER (1'b0)
  ) u_port_cam (
    .clk           (clk_g1),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .bist_active   (bist_active),
    .req_valid     (cam_req_valid),
    .req_ready     (cam_req_ready),
    .req_write     (1'b1),
    .req_addr      (cam_req_addr),
    .wdata_valid   (cam_wdata_valid),
    .wdata_ready   (cam_wdata_ready),
    .wdata         (cam_wdata),
    .wstrb         (cam_wstrb),
    .wlast         (cam_wlast),
    .rdata_valid   (),
    .rdata_ready   (1'b0),
    .rdata         (),
    .rlast         (),
    .head_valid    (head_valid[2]),
    .head_write    (head_write[2]),
    .head_addr     (head_addr[59:40]),
    .grant         (grant[2]),
    .wlast_error   (wlast_error[2]),
    .port_idle     (port_idle[2]),
    .intake_valid  (intake_valid_cam),
    .intake_slot   (intake_slot_cam),
    .intake_beat   (intake_beat_cam),
    .intake_data   (intake_data_cam),
    .atom_free     (atom_free_cam),
    .deliver_read  (),
    .deliver_slot  (),
    .deliver_beat  (),
    .deliver_valid (1'b0),
    .deliver_data  (64'b0),
    .fill_done     (1'b0),
    .credit_return ()
  );

  dmc_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .HAS_READ    (1'b1),
    .HAS_WRITE   (1'b1),
    .FLOP_BUFFER (1'b0)
  ) u_port_adas (
    .clk           (clk_g1),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .bist_active   (bist_active),
    .req_valid     (adas_req_valid),
    .req_ready     (adas_req_ready),
    .req_write     (adas_req_write),
    .req_addr      (adas_req_addr),
    .wdata_valid   (adas_wdata_valid),
    .wdata_ready   (adas_wdata_ready),
    .wdata         (adas_wdata),
    .wstrb         (adas_wstrb),
    .wlast         (adas_wlast),
    .rdata_valid   (adas_rdata_valid),
    .rdata_ready   (adas_rdata_ready),
    .rdata         (adas_rdata),
    .rlast         (adas_rlast),
    .head_valid    (head_valid[3]),
    .head_write    (head_write[3]),
    .head_addr     (head_addr[79:60]),
    .grant         (grant[3]),
    .wlast_error   (wlast_error[3]),
    .port_idle     (port_idle[3]),
    .intake_valid  (intake_valid_adas),
    .intake_slot   (intake_slot_adas),
    .intake_beat   (intake_beat_adas),
    .intake_data   (intake_data_adas),
    .atom_free     (atom_free_adas),
    .deliver_read  (deliver_read_adas),
    .deliver_slot  (deliver_slot_adas),
    .deliver_beat  (deliver_beat_adas),
    .deliver_valid (deliver_valid_adas),
    .deliver_data  (deliver_data_adas),
    .fill_done     (fill_done_adas),
    .credit_return ()
  );

  dmc_port #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .HAS_READ    (1'b1),
    .HAS_WRITE   (1'b1),
    .FLOP_BUFFER (1'b0)
  ) u_port_cpu (
    .clk           (clk_g0),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .bist_active   (bist_active),
    .req_valid     (cpu_req_valid),
    .req_ready     (cpu_req_ready),
    .req_write     (cpu_req_write),
    .req_addr      (cpu_req_addr),
    .wdata_valid   (cpu_wdata_valid),
    .wdata_ready   (cpu_wdata_ready),
    .wdata         (cpu_wdata),
    .wstrb         (cpu_wstrb),
    .wlast         (cpu_wlast),
    .rdata_valid   (cpu_rdata_valid),
    .rdata_ready   (cpu_rdata_ready),
    .rdata         (cpu_rdata),
    .rlast         (cpu_rlast),
    .head_valid    (head_valid[4]),
    .head_write    (head_write[4]),
    .head_addr     (head_addr[99:80]),
    .grant         (grant[4]),
    .wlast_error   (wlast_error[4]),
    .port_idle     (port_idle[4]),
    .intake_valid  (intake_valid_cpu),
    .intake_slot   (intake_slot_cpu),
    .intake_beat   (intake_beat_cpu),
    .intake_data   (intake_data_cpu),
    .atom_free     (atom_free_cpu),
    .deliver_read  (deliver_read_cpu),
    .deliver_slot  (deliver_slot_cpu),
    .deliver_beat  (deliver_beat_cpu),
    .deliver_valid (deliver_valid_cpu),
    .deliver_data  (deliver_data_cpu),
    .fill_done     (fill_done_cpu),
    .credit_return ()
  );

  // write buffers
  dmc_write_buffer u_wbuf_cam (
    .clk          (clk_g3),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .intake_valid (intake_valid_cam),
    .intake_slot  (intake_slot_cam),
    .intake_beat  (intake_beat_cam),
    .intake_data  (intake_data_cam),
    .atom_free    (atom_free_cam),
    .fetch        (fetch[2]),
    .fetch_beat   (fetch_beat),
    .wbuf_data    (wbuf_data_cam),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[8:6])
  );

  dmc_write_buffer u_wbuf_adas (
    .clk          (clk_g0),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .intake_valid (intake_valid_adas),
    .intake_slot  (intake_slot_adas),
    .intake_beat  (intake_beat_adas),
    .intake_data  (intake_data_adas),
    .atom_free    (atom_free_adas),
    .fetch        (fetch[3]),
    .fetch_beat   (fetch_beat),
    .wbuf_data    (wbuf_data_adas),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[5:3])
  );

  dmc_write_buffer u_wbuf_cpu (
    .clk          (clk_g0),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .intake_valid (intake_valid_cpu),
    .intake_slot  (intake_slot_cpu),
    .intake_beat  (intake_beat_cpu),
    .intake_data  (intake_data_cpu),
    .atom_free    (atom_free_cpu),
    .fetch        (fetch[4]),
    .fetch_beat   (fetch_beat),
    .wbuf_data    (wbuf_data_cpu),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2:0])
  );

  // read buffers
  dmc_read_buffer u_rbuf_disp (
    .clk           (clk_g3),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fill          (fill[1]),
    .fill_data     (fill_data_disp),
    .fill_done     (fill_done_disp),
    .deliver_read  (deliver_read_disp),
    .deliver_slot  (deliver_slot_disp),
    .deliver_beat  (deliver_beat_disp),
    .deliver_valid (deliver_valid_disp),
    .deliver_data  (deliver_data_disp),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[14:13])
  );

  dmc_read_buffer u_rbuf_adas (
    .clk           (clk_g0),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fill          (fill[3]),
    .fill_data     (fill_data_adas),
    .fill_done     (fill_done_adas),
    .deliver_read  (deliver_read_adas),
    .deliver_slot  (deliver_slot_adas),
    .deliver_beat  (deliver_beat_adas),
    .deliver_valid (deliver_valid_adas),
    .deliver_data  (deliver_data_adas),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[12:11])
  );

  dmc_read_buffer u_rbuf_cpu (
    .clk           (clk_g0),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fill          (fill[4]),
    .fill_data     (fill_data_cpu),
    .fill_done     (fill_done_cpu),
    .deliver_read  (deliver_read_cpu),
    .deliver_slot  (deliver_slot_cpu),
    .deliver_beat  (deliver_beat_cpu),
    .deliver_valid (deliver_valid_cpu),
    .deliver_data  (deliver_data_cpu),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[10:9])
  );

  // safety buffers
  dmc_flop_buffer u_flop_buffer (
    .clk           (clk_g2),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .intake_valid  (intake_valid_saf),
    .intake_beat   (intake_beat_saf),
    .intake_data   (intake_data_saf),
    .atom_free     (atom_free_saf),
    .fetch         (fetch[0]),
    .fetch_beat    (fetch_beat),
    .wbuf_data     (wbuf_data_saf),
    .fill          (fill[0]),
    .fill_data     (fill_data_saf),
    .credit_return (credit_return_saf),
    .deliver_valid (deliver_valid_saf),
    .deliver_data  (deliver_data_saf)
  );

  // east band
  dmc_arbiter u_arbiter (
    .clk         (clk_g2),
    .rst_n       (core_rst_n),
    .head_valid  (head_valid),
    .head_write  (head_write),
    .head_addr   (head_addr),
    .cfg_rate    (cfg_rate),
    .cfg_burst   (cfg_burst),
    .pick_req    (pick_req),
    .tag_pop     (tag_pop),
    .grant       (grant),
    .pick_client (pick_client),
    .pick_write  (pick_write),
    .pick_addr   (pick_addr)
  );

  dmc_sequencer u_sequencer (
    .clk                  (clk_g3),
    .rst_n                (core_rst_n),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_init_wait        (cfg_init_wait),
    .cmd_init             (cmd_init),
    .st_init_done         (st_init_done),
    .seq_apply_ok         (seq_apply_ok),
    .seq_idle             (seq_idle),
    .pick_req             (pick_req),
    .grant                (grant),
    .pick_client          (pick_client),
    .pick_write           (pick_write),
    .pick_addr            (pick_addr),
    .fetch                (fetch),
    .fetch_beat           (fetch_beat),
    .tag_push             (tag_push),
    .tag_client           (tag_client),
    .dfi_address_p0       (dfi_address_p0),
    .dfi_bank_p0          (dfi_bank_p0),
    .dfi_ras_n_p0         (dfi_ras_n_p0),
    .dfi_cas_n_p0         (dfi_cas_n_p0),
    .dfi_we_n_p0          (dfi_we_n_p0),
    .dfi_cs_n_p0          (dfi_cs_n_p0),
    .dfi_cke_p0           (dfi_cke_p0),
    .dfi_odt_p0           (dfi_odt_p0),
    .dfi_address_p1       (dfi_address_p1),
    .dfi_bank_p1          (dfi_bank_p1),
    .dfi_ras_n_p1         (dfi_ras_n_p1),
    .dfi_cas_n_p1         (dfi_cas_n_p1),
    .dfi_we_n_p1          (dfi_we_n_p1),
    .dfi_cs_n_p1          (dfi_cs_n_p1),
    .dfi_cke_p1           (dfi_cke_p1),
    .dfi_odt_p1           (dfi_odt_p1),
    .dfi_wrdata_en_p0     (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1     (dfi_wrdata_en_p1),
    .dfi_rddata_en_p0     (dfi_rddata_en_p0),
    .dfi_rddata_en_p1     (dfi_rddata_en_p1),
    .dfi_init_start       (dfi_init_start),
    .dfi_init_complete    (dfi_init_complete)
  );

  dmc_write_select u_write_select (
    .clk             (clk_g3),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fetch           (fetch),
    .wbuf_data_saf   (wbuf_data_saf),
    .wbuf_data_cam   (wbuf_data_cam),
    .wbuf_data_adas  (wbuf_data_adas),
    .wbuf_data_cpu   (wbuf_data_cpu),
    .dfi_wrdata      (dfi_wrdata),
    .dfi_wrdata_mask (dfi_wrdata_mask)
  );

  dmc_read_fanout u_read_fanout (
    .clk              (clk_g3),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .tag_push         (tag_push),
    .tag_client       (tag_client),
    .tag_pop          (tag_pop),
    .fill             (fill),
    .fill_data_saf    (fill_data_saf),
    .fill_data_disp   (fill_data_disp),
    .fill_data_adas   (fill_data_adas),
    .fill_data_cpu    (fill_data_cpu),
    .fanout_idle      (fanout_idle)
  );

  // control
  dmc_regs u_regs (
    .clk_apb              (clk_apb),
    .apb_rst_n            (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk_g0),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .seq_apply_ok         (seq_apply_ok),
    .bist_active          (bist_active),
    .st_init_done         (st_init_done),
    .st_bist_busy         (st_bist_busy),
    .st_bist_done         (st_bist_done),
    .st_bist_refused      (st_bist_refused),
    .st_bist_fail         (st_bist_fail),
    .wlast_error          (wlast_error),
    .cfg_enable           (cfg_enable),
    .cfg_rate             (cfg_rate),
    .cfg_burst            (cfg_burst),
    .cfg_refresh_interval (cfg_refresh_interval),
    .cfg_init_wait        (cfg_init_wait),
    .cmd_init             (cmd_init),
    .cmd_bist             (cmd_bist),
    .cmd_clear            (cmd_clear)
  );

  // on group 1's clock, which keeps the four scan groups within 10% of each other
  dmc_bist u_bist (
    .clk             (clk_g1),
    .rst_n           (core_rst_n),
    .cmd_bist        (cmd_bist),
    .cmd_clear       (cmd_clear),
    .cfg_enable      (cfg_enable),
    .port_idle       (port_idle),
    .fanout_idle     (fanout_idle),
    .seq_idle        (seq_idle),
    .bist_fail       (bist_fail),
    .bist_active     (bist_active),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_cmp        (bist_cmp),
    .bist_expect     (bist_expect),
    .st_bist_busy    (st_bist_busy),
    .st_bist_done    (st_bist_done),
    .st_bist_refused (st_bist_refused),
    .st_bist_fail    (st_bist_fail)
  );

endmodule
