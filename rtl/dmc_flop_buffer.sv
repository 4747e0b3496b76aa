module dmc_flop_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        intake_valid,
  input  logic [3:0]  intake_beat,
  input  logic [71:0] intake_data,
  output logic        atom_free,

  input  logic        fetch,
  input  logic [3:0]  fetch_beat,
  output logic [71:0] wbuf_data,

  input  logic        fill,
  input  logic [63:0] fill_data,
  output logic        fill_done,

  input  logic        deliver_read,
  input  logic [3:0]  deliver_beat,
  output logic        deliver_valid,
  output logic [63:0] deliver_data
);

endmodule
