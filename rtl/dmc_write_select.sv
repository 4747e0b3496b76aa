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

  // bands in steer order: saf, cam, adas, cpu
  logic [3:0]  steer [1:4];
  logic [71:0] mouth_saf;
  logic [71:0] mouth_cam;
  logic [71:0] mouth_adas;
  logic [71:0] mouth_cpu;
  logic [71:0] selected;

  // fetch pipeline, aligned with the band mouth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        steer[i] <= '0;
      end
    end else begin
      steer[1] <= {fetch[4], fetch[3], fetch[2], fetch[0]};
      for (int i = 2; i <= 4; i++) begin
        steer[i] <= steer[i-1];
      end
    end
  end

  // band mouth
  always_ff @(posedge clk) begin
    mouth_saf <= wbuf_data_saf;
    mouth_cam <= wbuf_data_cam;
    mouth_adas <= wbuf_data_adas;
    mouth_cpu <= wbuf_data_cpu;
  end

  // select and output register
  always_ff @(posedge clk) begin
    selected <= ({72{steer[4][0]}} & mouth_saf)
              | ({72{steer[4][1]}} & mouth_cam)
              | ({72{steer[4][2]}} & mouth_adas)
              | ({72{steer[4][3]}} & mouth_cpu);
    dfi_wrdata_mask <= selected[71:64];
    dfi_wrdata <= selected[63:0];
  end

  // the display has no write buffer
  a_no_display_fetch: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch[1]);

  a_steer_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(steer[1]));

endmodule
