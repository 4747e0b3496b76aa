// two-port macro for the proofs: the kit model's pins, BIST multiplexer, masked write, write-through
// and DOUT held between reads. it stores only the last word written, reads another address as the
// address repeated, and takes one clock for both ports, as the wrappers give it
module proof_sram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [7:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  output logic [WIDTH-1:0] a_dout,
  input  logic [WIDTH-1:0] a_bm,
  input  logic             a_bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [7:0]       a_bist_addr,
  input  logic [WIDTH-1:0] a_bist_din,
  input  logic [WIDTH-1:0] a_bist_bm,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [7:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  output logic [WIDTH-1:0] b_dout,
  input  logic [WIDTH-1:0] b_bm,
  input  logic             b_bist_en,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [7:0]       b_bist_addr,
  input  logic [WIDTH-1:0] b_bist_din,
  input  logic [WIDTH-1:0] b_bist_bm
);

  logic [7:0]       stored_address;
  logic [WIDTH-1:0] stored_data;

  logic             a_enable;
  logic             a_write;
  logic             a_read;
  logic [7:0]       a_address;
  logic [WIDTH-1:0] a_data;
  logic [WIDTH-1:0] a_mask;
  logic [WIDTH-1:0] a_word;
  logic [WIDTH-1:0] a_written;

  logic             b_enable;
  logic             b_write;
  logic             b_read;
  logic [7:0]       b_address;
  logic [WIDTH-1:0] b_data;
  logic [WIDTH-1:0] b_mask;
  logic [WIDTH-1:0] b_word;
  logic [WIDTH-1:0] b_written;

  // bist mux
  assign a_enable = a_bist_en ? a_bist_men : a_men;
  assign a_write = a_bist_en ? a_bist_wen : a_wen;
  assign a_read = a_bist_en ? a_bist_ren : a_ren;
  assign a_address = a_bist_en ? a_bist_addr : a_addr;
  assign a_data = a_bist_en ? a_bist_din : a_din;
  assign a_mask = a_bist_en ? a_bist_bm : a_bm;

  assign b_enable = b_bist_en ? b_bist_men : b_men;
  assign b_write = b_bist_en ? b_bist_wen : b_wen;
  assign b_read = b_bist_en ? b_bist_ren : b_ren;
  assign b_address = b_bist_en ? b_bist_addr : b_addr;
  assign b_data = b_bist_en ? b_bist_din : b_din;
  assign b_mask = b_bist_en ? b_bist_bm : b_bm;

  // stored word or the address repeated
  assign a_word = a_address == stored_address ? stored_data : {(WIDTH / 8){a_address}};
  assign b_word = b_address == stored_address ? stored_data : {(WIDTH / 8){b_address}};
  assign a_written = (a_word & ~a_mask) | (a_data & a_mask);
  assign b_written = (b_word & ~b_mask) | (b_data & b_mask);

  // port b writes after port a in the same cycle
  always_ff @(posedge clk) begin
    if (b_enable && b_write) begin
      stored_address <= b_address;
      stored_data <= b_written;
    end else if (a_enable && a_write) begin
      stored_address <= a_address;
      stored_data <= a_written;
    end
  end

  always_ff @(posedge clk) begin
    if (a_enable && a_write && a_read) begin
      a_dout <= a_written;
    end else if (a_enable && a_read) begin
      a_dout <= a_word;
    end
    if (b_enable && b_write && b_read) begin
      b_dout <= b_written;
    end else if (b_enable && b_read) begin
      b_dout <= b_word;
    end
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  proof_sram #(.WIDTH(32)) u_core (
    .clk          (A_CLK),
    .a_men        (A_MEN),
    .a_wen        (A_WEN),
    .a_ren        (A_REN),
    .a_addr       (A_ADDR),
    .a_din        (A_DIN),
    .a_dout       (A_DOUT),
    .a_bm         (A_BM),
    .a_bist_en    (A_BIST_EN),
    .a_bist_men   (A_BIST_MEN),
    .a_bist_wen   (A_BIST_WEN),
    .a_bist_ren   (A_BIST_REN),
    .a_bist_addr  (A_BIST_ADDR),
    .a_bist_din   (A_BIST_DIN),
    .a_bist_bm    (A_BIST_BM),
    .b_men        (B_MEN),
    .b_wen        (B_WEN),
    .b_ren        (B_REN),
    .b_addr       (B_ADDR),
    .b_din        (B_DIN),
    .b_dout       (B_DOUT),
    .b_bm         (B_BM),
    .b_bist_en    (B_BIST_EN),
    .b_bist_men   (B_BIST_MEN),
    .b_bist_wen   (B_BIST_WEN),
    .b_bist_ren   (B_BIST_REN),
    .b_bist_addr  (B_BIST_ADDR),
    .b_bist_din   (B_BIST_DIN),
    .b_bist_bm    (B_BIST_BM)
  );

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  proof_sram #(.WIDTH(16)) u_core (
    .clk          (A_CLK),
    .a_men        (A_MEN),
    .a_wen        (A_WEN),
    .a_ren        (A_REN),
    .a_addr       (A_ADDR),
    .a_din        (A_DIN),
    .a_dout       (A_DOUT),
    .a_bm         (A_BM),
    .a_bist_en    (A_BIST_EN),
    .a_bist_men   (A_BIST_MEN),
    .a_bist_wen   (A_BIST_WEN),
    .a_bist_ren   (A_BIST_REN),
    .a_bist_addr  (A_BIST_ADDR),
    .a_bist_din   (A_BIST_DIN),
    .a_bist_bm    (A_BIST_BM),
    .b_men        (B_MEN),
    .b_wen        (B_WEN),
    .b_ren        (B_REN),
    .b_addr       (B_ADDR),
    .b_din        (B_DIN),
    .b_dout       (B_DOUT),
    .b_bm         (B_BM),
    .b_bist_en    (B_BIST_EN),
    .b_bist_men   (B_BIST_MEN),
    .b_bist_wen   (B_BIST_WEN),
    .b_bist_ren   (B_BIST_REN),
    .b_bist_addr  (B_BIST_ADDR),
    .b_bist_din   (B_BIST_DIN),
    .b_bist_bm    (B_BIST_BM)
  );

endmodule
