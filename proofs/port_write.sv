// a port with its write buffer, wired as the ADAS and CPU clients are, so that the intake
// between them is judged where the buffer takes it
module proof_port_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic        bist_active,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [19:0] req_addr,

  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,

  output logic        rdata_valid,
  input  logic        rdata_ready,
  output logic [63:0] rdata,
  output logic        rlast,

  output logic        head_valid,
  output logic        head_write,
  output logic [19:0] head_addr,
  input  logic        grant,

  output logic        wlast_error,
  output logic        port_idle,

  output logic        deliver_read,
  output logic [3:0]  deliver_slot,
  output logic [3:0]  deliver_beat,
  input  logic        deliver_valid,
  input  logic [63:0] deliver_data,
  input  logic        fill_done,

  input  logic        fetch,
  input  logic [3:0]  fetch_beat,
  output logic [71:0] wbuf_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic [2:0]  bist_fail
);

  logic        intake_valid;
  logic [3:0]  intake_slot;
  logic [3:0]  intake_beat;
  logic [71:0] intake_data;
  logic        atom_free;

  dmc_port #(
    .QUEUE_DEPTH (8),
    .HAS_READ    (1'b1),
    .HAS_WRITE   (1'b1),
    .FLOP_BUFFER (1'b0)
  ) u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .bist_active   (bist_active),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .wdata_valid   (wdata_valid),
    .wdata_ready   (wdata_ready),
    .wdata         (wdata),
    .wstrb         (wstrb),
    .wlast         (wlast),
    .rdata_valid   (rdata_valid),
    .rdata_ready   (rdata_ready),
    .rdata         (rdata),
    .rlast         (rlast),
    .head_valid    (head_valid),
    .head_write    (head_write),
    .head_addr     (head_addr),
    .grant         (grant),
    .wlast_error   (wlast_error),
    .port_idle     (port_idle),
    .intake_valid  (intake_valid),
    .intake_slot   (intake_slot),
    .intake_beat   (intake_beat),
    .intake_data   (intake_data),
    .atom_free     (atom_free),
    .deliver_read  (deliver_read),
    .deliver_slot  (deliver_slot),
    .deliver_beat  (deliver_beat),
    .deliver_valid (deliver_valid),
    .deliver_data  (deliver_data),
    .fill_done     (fill_done)
  );

  dmc_write_buffer u_write_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .intake_valid (intake_valid),
    .intake_slot  (intake_slot),
    .intake_beat  (intake_beat),
    .intake_data  (intake_data),
    .atom_free    (atom_free),
    .fetch        (fetch),
    .fetch_beat   (fetch_beat),
    .wbuf_data    (wbuf_data),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_cmp     (bist_cmp),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

endmodule
