module dmc_port #(
  parameter int QUEUE_DEPTH = 8,
  parameter bit HAS_READ = 1'b1,
  parameter bit HAS_WRITE = 1'b1,
  parameter bit FLOP_BUFFER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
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

  output logic        intake_valid,
  output logic [3:0]  intake_slot,
  output logic [3:0]  intake_beat,
  output logic [71:0] intake_data,
  input  logic        atom_free,

  output logic        deliver_read,
  output logic [3:0]  deliver_slot,
  output logic [3:0]  deliver_beat,
  input  logic        deliver_valid,
  input  logic [63:0] deliver_data,
  input  logic        fill_done
);

endmodule
