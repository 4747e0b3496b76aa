`timescale 1ns / 1ps

// the bench sets test_mode_level while it drives test_mode high, since a macro model sees only its own pins
package tb_sram_pkg;
  bit test_mode_level = 0;
  int pin_errors = 0;
  string first_pin_error = "";
endpackage

module tb_sram_2p #(
  parameter int WIDTH = 32
) (
  input  logic             a_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [7:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic [WIDTH-1:0] a_bm,
  output logic [WIDTH-1:0] a_dout,
  input  logic             a_bist_clk,
  input  logic             a_bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [7:0]       a_bist_addr,
  input  logic [WIDTH-1:0] a_bist_din,
  input  logic [WIDTH-1:0] a_bist_bm,
  input  logic             b_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [7:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] b_bm,
  output logic [WIDTH-1:0] b_dout,
  input  logic             b_bist_clk,
  input  logic             b_bist_en,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [7:0]       b_bist_addr,
  input  logic [WIDTH-1:0] b_bist_din,
  input  logic [WIDTH-1:0] b_bist_bm
);

  logic [WIDTH-1:0] memory [0:255];

  // bist mux
  wire             a_clock = a_bist_en ? a_bist_clk : a_clk;
  wire             a_enable = a_bist_en ? a_bist_men : a_men;
  wire             a_write = a_bist_en ? a_bist_wen : a_wen;
  wire             a_read = a_bist_en ? a_bist_ren : a_ren;
  wire [7:0]       a_address = a_bist_en ? a_bist_addr : a_addr;
  wire [WIDTH-1:0] a_data = a_bist_en ? a_bist_din : a_din;
  wire [WIDTH-1:0] a_mask = a_bist_en ? a_bist_bm : a_bm;

  wire             b_clock = b_bist_en ? b_bist_clk : b_clk;
  wire             b_enable = b_bist_en ? b_bist_men : b_men;
  wire             b_write = b_bist_en ? b_bist_wen : b_wen;
  wire             b_read = b_bist_en ? b_bist_ren : b_ren;
  wire [7:0]       b_address = b_bist_en ? b_bist_addr : b_addr;
  wire [WIDTH-1:0] b_data = b_bist_en ? b_bist_din : b_din;
  wire [WIDTH-1:0] b_mask = b_bist_en ? b_bist_bm : b_bm;

  // +sram_coupling=N (7 if not given, 0 for none) plants a coupling fault in every macro for the N-th BIST session:
  // a write that takes one bit of a lower aggressor address from 1 to 0 sets that bit at address ff. March C- reads
  // address ff before the aggressor's falling write in every element but the last, so only the final up r0 element
  // sees it, at the last read of the run
  int coupling_session = 7;
  bit coupled = 0;
  logic [7:0] aggressor_address;

  // fault place and sessions: +sram_fault=N plants one stuck-at bit in every macro for the N-th BIST session of a run
  // (2 if not given, 0 for none), at an address and bit taken from the instance path. In the four sessions after it
  // the macro of BIST_FAIL bit k fails when bit j of k + 1 is set in session N + 1 + j, which tells every macro's bit
  // apart. A session shorter than 256 cycles, such as a BIST enable left at random before reset, is not counted.
  string path;
  int fault_session = 2;
  int spec_bit = -1;
  int sessions = 0;
  int session_cycles = 0;
  bit faulty = 0;
  logic [7:0] fault_address;
  int fault_bit;
  logic fault_value;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic int bit_of_path(string text);
    string buffers[6] = '{"u_wbuf_cpu", "u_wbuf_adas", "u_wbuf_cam", "u_rbuf_cpu", "u_rbuf_adas", "u_rbuf_disp"};
    int first[6] = '{0, 3, 6, 9, 11, 13};
    foreach (buffers[i])
      if (contains(text, buffers[i])) begin
        if (contains(text, "u_sram_lo"))
          return first[i];
        if (contains(text, "u_sram_hi"))
          return first[i] + 1;
        if (contains(text, "u_sram_mask"))
          return first[i] + 2;
      end
    return -1;
  endfunction

  initial begin
    automatic int unsigned hash = 32'h811C_9DC5;
    path = $sformatf("%m");
    void'($value$plusargs("sram_fault=%d", fault_session));
    spec_bit = bit_of_path(path);
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ 32'(path[i])) * 32'h0100_0193;
    fault_address = hash[7:0];
    fault_bit = int'((hash >> 8) % WIDTH);
    fault_value = hash[16];
    void'($value$plusargs("sram_coupling=%d", coupling_session));
    aggressor_address = (hash[7:0] == 8'hff) ? 8'hfe : hash[7:0];
  end

  function automatic bit fails_in(int session);
    int step = session - fault_session - 1;
    if (fault_session <= 0 || session < fault_session || step > 3)
      return 0;
    if (session == fault_session || spec_bit < 0)
      return 1;
    return ((spec_bit + 1) >> step) & 1;
  endfunction

  always @(posedge a_bist_en) begin
    session_cycles = 0;
    faulty = fails_in(sessions + 1);
    coupled = coupling_session > 0 && sessions + 1 == coupling_session;
  end

  always @(negedge a_bist_en) begin
    if (session_cycles >= 256)
      sessions++;
    faulty = 0;
    coupled = 0;
  end

  always @(posedge a_bist_clk)
    if (a_bist_en)
      session_cycles++;

  function automatic logic [WIDTH-1:0] stored(logic [7:0] address, logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result = value;
    if (faulty && address == fault_address)
      result[fault_bit] = fault_value;
    return result;
  endfunction

  function automatic bit couples(logic [7:0] address, logic [WIDTH-1:0] value);
    return coupled && address == aggressor_address && memory[address][fault_bit] === 1'b1 && value[fault_bit] === 1'b0;
  endfunction

  // test mode: every control pin of both ports low at each clock edge, each edge counted, the first one printed
  string instance_path;
  bit pins_reported = 0;

  initial
    instance_path = $sformatf("%m");

  function automatic void check_test_mode(string port, logic [6:0] pins);
    string message;
    if (!tb_sram_pkg::test_mode_level || pins === 7'b0)
      return;
    message = $sformatf("%s port %s: MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN %b at a clock edge in test mode",
                        instance_path, port, pins);
    tb_sram_pkg::pin_errors++;
    if (tb_sram_pkg::first_pin_error == "")
      tb_sram_pkg::first_pin_error = message;
    if (!pins_reported) begin
      $display("BENCH FAIL: %s", message);
      $error("%s", message);
    end
    pins_reported = 1;
  endfunction

  always @(a_clk or a_bist_clk)
    check_test_mode("A", {a_men, a_wen, a_ren, a_bist_en, a_bist_men, a_bist_wen, a_bist_ren});

  always @(b_clk or b_bist_clk)
    check_test_mode("B", {b_men, b_wen, b_ren, b_bist_en, b_bist_men, b_bist_wen, b_bist_ren});

  // one-cycle read, masked write, write-through
  always @(posedge a_clock)
    if (a_enable === 1'b1 && a_write === 1'b1) begin
      if (couples(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask)))
        memory[8'hff][fault_bit] <= 1'b1;
      memory[a_address] <= stored(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
      if (a_read === 1'b1)
        a_dout <= stored(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
    end else if (a_enable === 1'b1 && a_read === 1'b1) begin
      a_dout <= stored(a_address, memory[a_address]);
    end

  always @(posedge b_clock)
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      if (couples(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask)))
        memory[8'hff][fault_bit] <= 1'b1;
      memory[b_address] <= stored(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      if (b_read === 1'b1)
        b_dout <= stored(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
    end else if (b_enable === 1'b1 && b_read === 1'b1) begin
      b_dout <= stored(b_address, memory[b_address]);
    end

endmodule
