module dmc_read_fanout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] dfi_rddata,
  input  logic        dfi_rddata_valid,

  input  logic        tag_push,
  input  logic [2:0]  tag_client,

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
  logic        pop;
  logic [4:0]  fill_next;
  logic [2:0]  tag_write_next;
  logic [2:0]  tag_read_next;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= dfi_rddata;
  end

  // tag fifo
  // A beat that finds the fifo empty is dropped, as after a core reset.
  assign tag_empty = tag_write == tag_read;
  assign deliver = beat_valid && !tag_empty;
  assign pop = deliver && beat_count == 4'd15;
  assign fill_next = deliver ? 5'(1 << tag[tag_read[1:0]]) & READ_CLIENTS : 5'd0;
  assign tag_write_next = tag_push ? tag_write + 3'd1 : tag_write;
  assign tag_read_next = pop ? tag_read + 3'd1 : tag_read;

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

  always_ff @(posedge clk) begin
    if (fill_next[0]) begin
      fill_data_saf <= beat_data;
    end
    if (fill_next[1]) begin
      fill_data_disp <= beat_data;
    end
    if (fill_next[3]) begin
      fill_data_adas <= beat_data;
    end
    if (fill_next[4]) begin
      fill_data_cpu <= beat_data;
    end
  end

  // at most two reads are in flight
  a_tag_room: assert property (@(posedge clk) disable iff (!rst_n)
    tag_push |-> tag_write - tag_read != 3'd4);

  a_tag_reader: assert property (@(posedge clk) disable iff (!rst_n)
    tag_push |-> READ_CLIENTS[tag_client]);

  a_fill_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(fill));

endmodule
