module dmc_read_fanout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] dfi_rddata,
  input  logic        dfi_rddata_valid,

  input  logic        tag_push,
  input  logic [2:0]  tag_client,
  output logic        tag_pop,

  output logic [4:0]  fill,
  output logic [63:0] fill_data_saf,
  output logic [63:0] fill_data_disp,
  output logic [63:0] fill_data_adas,
  output logic [63:0] fill_data_cpu,
  output logic        fanout_idle
);

  localparam logic [4:0] READ_CLIENTS = 5'b11011;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  tag [4];
  logic [2:0]  tag_write;
  logic [2:0]  tag_read;
  logic [3:0]  beat_count;

  logic        tag_empty;
  logic        deliver;
  logic [4:0]  fill_next;
  logic [2:0]  tag_write_next;
  logic [2:0]  tag_read_next;
  logic        beat_clk;
  logic        mouth_clk_saf;
  logic        mouth_clk_disp;
  logic        mouth_clk_adas;
  logic        mouth_clk_cpu;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dfi_rddata_valid;
    end
  end

  // beat_data is read only under beat_valid
  dmc_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (dfi_rddata_valid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= dfi_rddata;
  end

  // tag fifo
  // A beat that finds the fifo empty is dropped, as after a core reset.
  assign tag_empty = tag_write == tag_read;
  assign deliver = beat_valid && !tag_empty;
  assign tag_pop = deliver && beat_count == 4'd15;
  assign fill_next = deliver ? 5'(1 << tag[tag_read[1:0]]) & READ_CLIENTS : 5'd0;
  assign tag_write_next = tag_push ? tag_write + 3'd1 : tag_write;
  assign tag_read_next = tag_pop ? tag_read + 3'd1 : tag_read;

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag[tag_write[1:0]] <= tag_client;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      beat_count <= '0;
      fanout_idle <= 1'b1;
    end else begin
      tag_write <= tag_write_next;
      tag_read <= tag_read_next;
      if (deliver) begin
        beat_count <= beat_count + 4'd1;
      end
      fanout_idle <= tag_write_next == tag_read_next && fill_next == 5'd0;
    end
  end

  // band mouth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill_next;
    end
  end

  dmc_clock_gate u_mouth_gate_saf (
    .clk     (clk),
    .enable  (fill_next[0]),
    .scan_en (scan_en),
    .gclk    (mouth_clk_saf)
  );

  dmc_clock_gate u_mouth_gate_disp (
    .clk     (clk),
    .enable  (fill_next[1]),
    .scan_en (scan_en),
    .gclk    (mouth_clk_disp)
  );

  dmc_clock_gate u_mouth_gate_adas (
    .clk     (clk),
    .enable  (fill_next[3]),
    .scan_en (scan_en),
    .gclk    (mouth_clk_adas)
  );

  dmc_clock_gate u_mouth_gate_cpu (
    .clk     (clk),
    .enable  (fill_next[4]),
    .scan_en (scan_en),
    .gclk    (mouth_clk_cpu)
  );

  always_ff @(posedge mouth_clk_saf) begin
    fill_data_saf <= beat_data;
  end

  always_ff @(posedge mouth_clk_disp) begin
    fill_data_disp <= beat_data;
  end

  always_ff @(posedge mouth_clk_adas) begin
    fill_data_adas <= beat_data;
  end

  always_ff @(posedge mouth_clk_cpu) begin
    fill_data_cpu <= beat_data;
  end

  // the arbiter picks no read while four are picked and not yet popped
  a_tag_room: assert property (@(posedge clk) disable iff (!rst_n)
    tag_push |-> tag_write - tag_read != 3'd4);

  a_tag_reader: assert property (@(posedge clk) disable iff (!rst_n)
    tag_push |-> READ_CLIENTS[tag_client]);

  a_fill_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(fill));

endmodule
