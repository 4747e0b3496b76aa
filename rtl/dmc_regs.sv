module dmc_regs (
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seq_apply_ok,
  input  logic        bist_active,
  input  logic        st_init_done,
  input  logic        st_bist_busy,
  input  logic        st_bist_done,
  input  logic        st_bist_refused,
  input  logic [14:0] st_bist_fail,
  input  logic [4:0]  wlast_error,

  output logic        cfg_enable,
  output logic [44:0] cfg_rate,
  output logic [19:0] cfg_burst,
  output logic [15:0] cfg_refresh_interval,
  output logic [15:0] cfg_init_wait,
  output logic        cmd_init,
  output logic        cmd_bist,
  output logic        cmd_clear
);

  // highest RATE the safety processor can use, one atom per buffer turnaround
  localparam int SAF_RATE_MAX = 46;

  logic         commit_req;
  logic [100:0] commit_set;
  logic         commit_ack;
  logic         status_req;
  logic [23:0]  status_set;
  logic         status_ack;

  dmc_regs_apb #(
    .SAF_RATE_MAX (SAF_RATE_MAX)
  ) u_apb (
    .clk         (clk_apb),
    .rst_n       (apb_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .commit_req  (commit_req),
    .commit_set  (commit_set),
    .commit_ack  (commit_ack),
    .status_req  (status_req),
    .status_set  (status_set),
    .status_ack  (status_ack)
  );

  dmc_regs_core u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .commit_req           (commit_req),
    .commit_set           (commit_set),
    .commit_ack           (commit_ack),
    .status_req           (status_req),
    .status_set           (status_set),
    .status_ack           (status_ack),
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

endmodule
