module proof_harness #(
  parameter int RESET_EDGES = 9
) (
  input logic assert_reset,
  input logic release_reset
);

  // one clock edge a step, so inputs and the reset also change between rising edges
  (* gclk *) logic global_clock;

  logic       clk = 1'b0;
  logic       reset_port_n = 1'b0;
  logic [4:0] reset_edges = '0;
  logic       rst_n;
  logic       trigger;

  // the reset port is held low over at least RESET_EDGES rising clock edges, then released at any step
  always_ff @(posedge global_clock) begin
    clk <= !clk;
    if (!reset_port_n) begin
      if (!clk && reset_edges != 5'(RESET_EDGES)) begin
        reset_edges <= reset_edges + 5'd1;
      end
      if (reset_edges == 5'(RESET_EDGES) && release_reset) begin
        reset_port_n <= 1'b1;
      end
    end else if (assert_reset) begin
      reset_port_n <= 1'b0;
      reset_edges <= '0;
    end
  end

  dmc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (reset_port_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .rst_n_out (rst_n)
  );

  // every other input of both designs is free in every step
  miter u_miter (
    .in_clk   (clk),
    .in_rst_n (rst_n),
    .trigger  (trigger)
  );

  always_comb begin
    assert (!trigger);
  end

endmodule
