module dmc_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  head_valid,
  input  logic [4:0]  head_write,
  input  logic [99:0] head_addr,

  input  logic [44:0] cfg_rate,
  input  logic [19:0] cfg_burst,

  input  logic        pick_req,
  output logic [4:0]  grant,
  output logic [2:0]  pick_client,
  output logic        pick_write,
  output logic [19:0] pick_addr
);

endmodule
