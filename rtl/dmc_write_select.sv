module dmc_write_select (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  fetch,
  input  logic [71:0] wbuf_data_saf,
  input  logic [71:0] wbuf_data_cam,
  input  logic [71:0] wbuf_data_adas,
  input  logic [71:0] wbuf_data_cpu,

  output logic [63:0] dfi_wrdata,
  output logic [7:0]  dfi_wrdata_mask
);

endmodule
