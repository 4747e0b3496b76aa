module dmc_write_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        intake_valid,
  input  logic [3:0]  intake_slot,
  input  logic [3:0]  intake_beat,
  input  logic [71:0] intake_data,
  output logic        atom_free,

  input  logic        fetch,
  input  logic [3:0]  fetch_beat,
  output logic [71:0] wbuf_data,

  input  logic        bist_active,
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

endmodule
