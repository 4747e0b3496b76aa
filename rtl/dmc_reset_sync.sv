module dmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic scan_en,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  // test mode takes the raw port, and shift holds the reset off
  assign rst_n_out = test_mode ? (rst_n_in | scan_en) : sync_out;

endmodule
