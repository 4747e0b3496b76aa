module dmc_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cfg_refresh_interval,
  input  logic [15:0] cfg_init_wait,
  input  logic        cmd_init,
  output logic        st_init_done,
  output logic        seq_apply_ok,
  output logic        seq_idle,

  output logic        pick_req,
  input  logic [4:0]  grant,
  input  logic [2:0]  pick_client,
  input  logic        pick_write,
  input  logic [19:0] pick_addr,

  output logic [4:0]  fetch,
  output logic [3:0]  fetch_beat,
  output logic        tag_push,
  output logic [2:0]  tag_client,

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
  output logic        dfi_rddata_en_p0,
  output logic        dfi_rddata_en_p1,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

endmodule
