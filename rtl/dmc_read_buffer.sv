module dmc_read_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        fill,
  input  logic [63:0] fill_data,
  output logic        fill_done,

  input  logic        deliver_read,
  input  logic [3:0]  deliver_slot,
  input  logic [3:0]  deliver_beat,
  output logic        deliver_valid,
  output logic [63:0] deliver_data,

  input  logic        bist_active,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic [1:0]  bist_fail
);

  logic        a_write;
  logic [7:0]  fill_addr;
  logic [63:0] a_data;
  logic        b_read;
  logic [7:0]  b_addr;
  logic        b_reading;
  logic        bist_reading;
  logic        fill_clk;
  logic        capture_clk_a;
  logic        capture_clk_b;

  logic        bist_en_pin;
  logic        bist_men_pin;
  logic        bist_wen_pin;
  logic        bist_ren_pin;
  logic [7:0]  bist_addr_pin;
  logic        bist_wdata_pin;
  logic [3:0]  bist_cmp_pipe;
  logic [2:0]  bist_expect_pipe;

  logic [31:0] a_dout_lo;
  logic [31:0] a_dout_hi;
  logic [31:0] b_dout_lo;
  logic [31:0] b_dout_hi;
  logic [31:0] a_capture_lo;
  logic [31:0] a_capture_hi;
  logic [31:0] b_capture_lo;
  logic [31:0] b_capture_hi;
  logic [3:0]  slice_mismatch_lo;
  logic [3:0]  slice_mismatch_hi;
  logic [1:0]  mismatch;

  // port a pins, fill in arrival order; the address steps after each write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_write <= 1'b0;
      fill_addr <= '0;
    end else begin
      a_write <= fill;
      if (a_write) begin
        fill_addr <= fill_addr + 8'd1;
      end
    end
  end

  dmc_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (fill),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    a_data <= fill_data;
  end

  assign fill_done = a_write;

  // port b pins, delivery
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read <= 1'b0;
      b_reading <= 1'b0;
      deliver_valid <= 1'b0;
    end else begin
      b_read <= deliver_read;
      b_reading <= b_read;
      deliver_valid <= b_reading;
    end
  end

  always_ff @(posedge clk) begin
    b_addr <= {deliver_slot, deliver_beat};
  end

  // bist pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_pin <= 1'b0;
      bist_men_pin <= 1'b0;
      bist_wen_pin <= 1'b0;
      bist_ren_pin <= 1'b0;
      bist_cmp_pipe <= '0;
    end else begin
      bist_en_pin <= bist_en;
      bist_men_pin <= bist_men;
      bist_wen_pin <= bist_wen;
      bist_ren_pin <= bist_ren;
      bist_cmp_pipe <= {bist_cmp_pipe[2:0], bist_cmp};
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_pin <= bist_addr;
    bist_wdata_pin <= bist_wdata;
    bist_expect_pipe <= {bist_expect_pipe[1:0], bist_expect};
  end

  // macros
  dmc_sram_256x32 u_sram_lo (
    .clk         (clk),
    .test_mode   (test_mode),
    .a_men       (a_write),
    .a_wen       (a_write),
    .a_ren       (1'b0),
    .a_addr      (fill_addr),
    .a_din       (a_data[31:0]),
    .a_bm        ({32{1'b1}}),
    .a_dout      (a_dout_lo),
    .a_bist_en   (bist_en_pin),
    .a_bist_men  (bist_men_pin),
    .a_bist_wen  (bist_wen_pin),
    .a_bist_ren  (bist_ren_pin),
    .a_bist_addr (bist_addr_pin),
    .a_bist_din  ({32{bist_wdata_pin}}),
    .a_bist_bm   ({32{1'b1}}),
    .b_men       (b_read),
    .b_wen       (1'b0),
    .b_ren       (b_read),
    .b_addr      (b_addr),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (b_dout_lo),
    .b_bist_en   (bist_en_pin),
    .b_bist_men  (bist_men_pin),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (bist_ren_pin),
    .b_bist_addr (bist_addr_pin),
    .b_bist_din  ('0),
    .b_bist_bm   ('0)
  );

  dmc_sram_256x32 u_sram_hi (
    .clk         (clk),
    .test_mode   (test_mode),
    .a_men       (a_write),
    .a_wen       (a_write),
    .a_ren       (1'b0),
    .a_addr      (fill_addr),
    .a_din       (a_data[63:32]),
    .a_bm        ({32{1'b1}}),
    .a_dout      (a_dout_hi),
    .a_bist_en   (bist_en_pin),
    .a_bist_men  (bist_men_pin),
    .a_bist_wen  (bist_wen_pin),
    .a_bist_ren  (bist_ren_pin),
    .a_bist_addr (bist_addr_pin),
    .a_bist_din  ({32{bist_wdata_pin}}),
    .a_bist_bm   ({32{1'b1}}),
    .b_men       (b_read),
    .b_wen       (1'b0),
    .b_ren       (b_read),
    .b_addr      (b_addr),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (b_dout_hi),
    .b_bist_en   (bist_en_pin),
    .b_bist_men  (bist_men_pin),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (bist_ren_pin),
    .b_bist_addr (bist_addr_pin),
    .b_bist_din  ('0),
    .b_bist_bm   ('0)
  );

  // capture at every dout pin, nothing else in that cycle. DOUT changes only after a read of its
  // port, so each capture loads at the edge after one. bist_reading resets to 1, so that the
  // captures follow DOUT through a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_reading <= 1'b1;
    end else begin
      bist_reading <= bist_ren_pin;
    end
  end

  dmc_clock_gate u_capture_gate_a (
    .clk     (clk),
    .enable  (bist_reading),
    .scan_en (scan_en),
    .gclk    (capture_clk_a)
  );

  dmc_clock_gate u_capture_gate_b (
    .clk     (clk),
    .enable  (b_reading || bist_reading),
    .scan_en (scan_en),
    .gclk    (capture_clk_b)
  );

  always_ff @(posedge capture_clk_a) begin
    a_capture_lo <= a_dout_lo;
    a_capture_hi <= a_dout_hi;
  end

  always_ff @(posedge capture_clk_b) begin
    b_capture_lo <= b_dout_lo;
    b_capture_hi <= b_dout_hi;
  end

  assign deliver_data = {b_capture_hi, b_capture_lo};

  // bist compare per 16-bit slice of each port, one cycle before the sticky result
  always_ff @(posedge clk) begin
    slice_mismatch_lo[0] <= a_capture_lo[15:0] != {16{bist_expect_pipe[2]}};
    slice_mismatch_lo[1] <= a_capture_lo[31:16] != {16{bist_expect_pipe[2]}};
    slice_mismatch_lo[2] <= b_capture_lo[15:0] != {16{bist_expect_pipe[2]}};
    slice_mismatch_lo[3] <= b_capture_lo[31:16] != {16{bist_expect_pipe[2]}};
    slice_mismatch_hi[0] <= a_capture_hi[15:0] != {16{bist_expect_pipe[2]}};
    slice_mismatch_hi[1] <= a_capture_hi[31:16] != {16{bist_expect_pipe[2]}};
    slice_mismatch_hi[2] <= b_capture_hi[15:0] != {16{bist_expect_pipe[2]}};
    slice_mismatch_hi[3] <= b_capture_hi[31:16] != {16{bist_expect_pipe[2]}};
  end

  assign mismatch[0] = |slice_mismatch_lo;
  assign mismatch[1] = |slice_mismatch_hi;

  // sticky while bist is active
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (!bist_active) begin
      bist_fail <= '0;
    end else if (bist_cmp_pipe[3]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  a_traffic_outside_bist: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill || deliver_read) || !bist_en);

endmodule
