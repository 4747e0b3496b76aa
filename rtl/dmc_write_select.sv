module dmc_write_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  logic        selected_valid;
  logic        output_valid;
  logic        mouth_clk_saf;
  logic        mouth_clk_cam;
  logic        mouth_clk_adas;
  logic        mouth_clk_cpu;
  logic        select_clk;
  logic        output_clk;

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

  // band mouths, each loaded for a beat of its own band
  dmc_clock_gate u_mouth_gate_saf (
    .clk     (clk),
    .enable  (steer[3][0]),
    .scan_en (scan_en),
    .gclk    (mouth_clk_saf)
  );

  dmc_clock_gate u_mouth_gate_cam (
    .clk     (clk),
    .enable  (steer[3][1]),
    .scan_en (scan_en),
    .gclk    (mouth_clk_cam)
  );

  dmc_clock_gate u_mouth_gate_adas (
    .clk     (clk),
    .enable  (steer[3][2]),
    .scan_en (scan_en),
    .gclk    (mouth_clk_adas)
  );

  dmc_clock_gate u_mouth_gate_cpu (
    .clk     (clk),
    .enable  (steer[3][3]),
    .scan_en (scan_en),
    .gclk    (mouth_clk_cpu)
  );

  always_ff @(posedge mouth_clk_saf) begin
    mouth_saf <= wbuf_data_saf;
  end

  always_ff @(posedge mouth_clk_cam) begin
    mouth_cam <= wbuf_data_cam;
  end

  always_ff @(posedge mouth_clk_adas) begin
    mouth_adas <= wbuf_data_adas;
  end

  always_ff @(posedge mouth_clk_cpu) begin
    mouth_cpu <= wbuf_data_cpu;
  end

  // The select and output registers go to 0 after the last beat of a write. Each valid bit is 0 only
  // while its register holds 0, and both reset to 1 so that the registers load through a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= 1'b1;
      output_valid <= 1'b1;
    end else begin
      selected_valid <= steer[4] != 4'd0;
      output_valid <= selected_valid;
    end
  end

  // select and output register
  dmc_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (steer[4] != 4'd0 || selected_valid),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  dmc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (selected_valid || output_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge select_clk) begin
    selected <= ({72{steer[4][0]}} & mouth_saf)
              | ({72{steer[4][1]}} & mouth_cam)
              | ({72{steer[4][2]}} & mouth_adas)
              | ({72{steer[4][3]}} & mouth_cpu);
  end

  always_ff @(posedge output_clk) begin
    dfi_wrdata_mask <= selected[71:64];
    dfi_wrdata <= selected[63:0];
  end

  // the display has no write buffer
  a_no_display_fetch: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch[1]);

  a_steer_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(steer[1]));

endmodule
