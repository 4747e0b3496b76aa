// the BIST controller with a write buffer and a read buffer on its broadcast, so that the read
// enable is judged at the buffers' outputs. bist_ren reaches nothing else, and every other output
// of the controller stays an output here. bist_fail is free, since it only comes back as an input
module proof_bist_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        cmd_bist,
  input  logic        cmd_clear,
  input  logic        cfg_enable,
  input  logic [4:0]  port_idle,
  input  logic        fanout_idle,
  input  logic        seq_idle,
  input  logic [14:0] bist_fail,

  output logic        bist_active,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_cmp,
  output logic        bist_expect,
  output logic        st_bist_busy,
  output logic        st_bist_done,
  output logic        st_bist_refused,
  output logic [14:0] st_bist_fail,

  input  logic        intake_valid,
  input  logic [3:0]  intake_slot,
  input  logic [3:0]  intake_beat,
  input  logic [71:0] intake_data,
  output logic        atom_free,
  input  logic        fetch,
  input  logic [3:0]  fetch_beat,
  output logic [71:0] wbuf_data,
  output logic [2:0]  wbuf_bist_fail,

  input  logic        fill,
  input  logic [63:0] fill_data,
  output logic        fill_done,
  input  logic        deliver_read,
  input  logic [3:0]  deliver_slot,
  input  logic [3:0]  deliver_beat,
  output logic        deliver_valid,
  output logic [63:0] deliver_data,
  output logic [1:0]  rbuf_bist_fail
);

  logic bist_ren;

  dmc_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .bist_fail    (wbuf_bist_fail)
  );

  dmc_read_buffer u_read_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fill          (fill),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .deliver_read  (deliver_read),
    .deliver_slot  (deliver_slot),
    .deliver_beat  (deliver_beat),
    .deliver_valid (deliver_valid),
    .deliver_data  (deliver_data),
    .bist_active   (bist_active),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_fail     (rbuf_bist_fail)
  );

endmodule
