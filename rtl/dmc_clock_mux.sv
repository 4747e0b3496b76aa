module dmc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (select_scan),
    .X  (clk_out)
  );

endmodule
