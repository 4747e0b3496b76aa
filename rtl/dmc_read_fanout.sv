module dmc_read_fanout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] dfi_rddata,
  input  logic        dfi_rddata_valid,

  input  logic        tag_push,
  input  logic [2:0]  tag_client,

  output logic [4:0]  fill,
  output logic [63:0] fill_data_saf,
  output logic [63:0] fill_data_disp,
  output logic [63:0] fill_data_adas,
  output logic [63:0] fill_data_cpu,
  output logic        fanout_idle
);

endmodule
