module dmc_read_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill,
  input  logic [63:0] fill_data,
  output logic        fill_done,

  input  logic        deliver_read,
  input  logic [3:0]  deliver_slot,
  input  logic [3:0]  deliver_beat,
  output logic        deliver_valid,
  output logic [63:0] deliver_data,

  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic [1:0]  bist_fail
);

endmodule
