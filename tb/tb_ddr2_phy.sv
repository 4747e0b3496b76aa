module tb_ddr2_phy
  import tb_aisne_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] dfi_address_p0,
  input  logic [13:0] dfi_address_p1,
  input  logic [2:0]  dfi_bank_p0,
  input  logic [2:0]  dfi_bank_p1,
  input  logic        dfi_ras_n_p0,
  input  logic        dfi_ras_n_p1,
  input  logic        dfi_cas_n_p0,
  input  logic        dfi_cas_n_p1,
  input  logic        dfi_we_n_p0,
  input  logic        dfi_we_n_p1,
  input  logic        dfi_cs_n_p0,
  input  logic        dfi_cs_n_p1,
  input  logic        dfi_cke_p0,
  input  logic        dfi_cke_p1,
  input  logic        dfi_odt_p0,
  input  logic        dfi_odt_p1,
  input  logic        dfi_wrdata_en_p0,
  input  logic        dfi_wrdata_en_p1,
  input  logic [63:0] dfi_wrdata,
  input  logic [7:0]  dfi_wrdata_mask,
  input  logic        dfi_rddata_en_p0,
  input  logic        dfi_rddata_en_p1,
  output logic [63:0] dfi_rddata,
  output logic        dfi_rddata_valid,
  input  logic        dfi_init_start,
  output logic        dfi_init_complete
);

  // device timing in dram clocks
  localparam int T_RCD = 5;
  localparam int T_RP = 5;
  localparam int T_RPA = 6;
  localparam int T_RAS = 13;
  localparam int T_RC = 17;
  localparam int T_RRD = 3;
  localparam int T_FAW = 14;
  localparam int T_WR = 5;
  localparam int T_WTR = 3;
  localparam int T_RTP = 3;
  localparam int T_RFC = 36;
  localparam int T_REFI = 2184;
  localparam int T_MRD = 2;
  localparam int CL = 5;
  localparam int WL = 4;
  localparam int BL = 8;
  localparam int T_DLL = 200;

  // dfi parameters in dram clocks
  localparam int TPHY_WRLAT = 2;
  localparam int TRDDATA_EN = 3;

  localparam int CMD_NONE = 0;
  localparam int CMD_ACT = 1;
  localparam int CMD_RDA = 2;
  localparam int CMD_WRA = 3;
  localparam int CMD_REF = 4;
  localparam int CMD_PREA = 5;
  localparam int CMD_MRS = 6;
  localparam int CMD_BAD = 7;

  // bench controls
  bit armed = 0;
  // read return latency in core cycles, from a cycle with dfi_rddata_en to the cycle with its dfi_rddata_valid, set
  // by +read_return=N or by a test while no read is in flight
  int read_return = 4;
  int init_wait_expect = INIT_WAIT_DEFAULT;
  int refresh_expect = REFRESH_DEFAULT;
  int error_count = 0;
  string first_error = "";

  // observations for the tests
  pattern_t done_patterns[$];
  longint ref_edges[$];
  int ref_count = 0;
  longint busy_cycles = 0;
  longint dfi_cycles = 0;
  bit init_seen_done = 0;
  longint init_start_edge = 0;
  longint cke_rise_edge = 0;

  longint edge_count = 0;
  longint cyc = 0;
  int seed_word = 32'h1234_5678;

  typedef struct {
    int pattern;
    int bank;
    int key;
    int index;
  } burst_slot_t;

  typedef struct {
    bit write;
    logic [12:0] row;
    logic [9:0] column;
    longint start;
    int slots;
    logic [1023:0] data;
    logic [127:0] mask;
  } live_pattern_t;

  logic [127:0] mem[int];
  burst_slot_t wr_slots[longint];
  burst_slot_t rd_slots[longint];
  logic [127:0] rd_snapshot[longint];
  live_pattern_t live[int];
  int next_pattern_id = 0;
  int current_pattern = 0;
  longint last_start = 0;
  bit last_write = 0;
  bit have_last = 0;
  bit odt_history[longint];
  bit odt_valid[longint];
  longint write_windows_from[$];
  longint write_windows_to[$];

  // bank and bus state, times in dram clocks
  int bank_state[8];
  longint bank_act[8];
  longint bank_idle_at[8];
  logic [12:0] bank_row[8];
  longint last_act = 0;
  longint act_history[$];
  longint last_ref = 0;
  longint last_column = 0;
  longint last_wra = 0;
  longint last_rda = 0;
  longint last_cmd_tick = 0;
  int last_cmd_kind = 0;
  longint dll_reset_tick = 0;

  // initialization tracking
  int init_state = 0;
  int init_step = 0;
  longint init_complete_edge = 0;
  int init_kind[11];
  logic [2:0] init_bank[11];
  logic [13:0] init_addr[11];
  int init_wait_after[10];

  // read return pipeline
  longint return_edge[$];
  logic [63:0] return_data[$];

  initial begin
    init_kind = '{CMD_PREA, CMD_MRS, CMD_MRS, CMD_MRS, CMD_MRS, CMD_PREA, CMD_REF, CMD_REF, CMD_MRS, CMD_MRS, CMD_MRS};
    init_bank = '{3'd0, 3'd2, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1};
    init_addr = '{14'h0400, 14'h0000, 14'h0000, 14'h0004, 14'h0953, 14'h0400, 14'h0000, 14'h0000, 14'h0853, 14'h0384, 14'h0004};
    init_wait_after = '{4, 4, 4, 4, 4, 4, 19, 19, 4, 4};
    dfi_init_complete = 1'b0;
    dfi_rddata_valid = 1'b0;
    dfi_rddata = '0;
    void'($value$plusargs("read_return=%d", read_return));
    clear_state();
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("BENCH FAIL: ddr2 model at cycle %0d: %s", cyc, message);
    $error("ddr2 model at cycle %0d: %s", cyc, message);
  endfunction

  function automatic logic [127:0] initial_burst(int key);
    logic [127:0] value;
    for (int w = 0; w < 4; w++)
      value[32*w +: 32] = (key * 32'h9E37_79B1) ^ (w * 32'h0101_0101) ^ seed_word;
    return value;
  endfunction

  function automatic logic [127:0] read_burst(int key);
    if (mem.exists(key))
      return mem[key];
    return initial_burst(key);
  endfunction

  function automatic int burst_key(int bank, logic [12:0] row, logic [9:0] column);
    return {bank[2:0], row, column};
  endfunction

  // public: the atom as stored, for end checks
  function automatic logic [1023:0] peek_atom(logic [19:0] addr);
    logic [1023:0] atom;
    for (int b = 0; b < 8; b++) begin
      logic [127:0] burst;
      burst = read_burst(burst_key(b, addr[19:7], {addr[6:0], 3'b000}));
      atom[128*b +: 128] = burst;
    end
    return atom;
  endfunction

  function automatic void clear_state();
    for (int b = 0; b < 8; b++) begin
      bank_state[b] = 0;
      bank_act[b] = -1000;
      bank_idle_at[b] = -1000;
      bank_row[b] = '0;
    end
    last_act = -1000;
    act_history.delete();
    last_ref = -1000;
    last_column = -1000;
    last_wra = -1000;
    last_rda = -1000;
    last_cmd_tick = -1000;
    last_cmd_kind = CMD_NONE;
    dll_reset_tick = -1000;
    init_state = 0;
    init_step = 0;
    wr_slots.delete();
    rd_slots.delete();
    rd_snapshot.delete();
    live.delete();
    current_pattern = -1;
    have_last = 0;
    odt_history.delete();
    odt_valid.delete();
    write_windows_from.delete();
    write_windows_to.delete();
    init_seen_done = 0;
  endfunction

  // public: dram contents are lost at a core reset
  function automatic void lose_contents();
    mem.delete();
    seed_word = seed_word * 1103515245 + 12345;
  endfunction

  function automatic int decode(logic cs_n, logic ras_n, logic cas_n, logic we_n, logic [13:0] address);
    if (cs_n)
      return (ras_n && cas_n && we_n) ? CMD_NONE : CMD_BAD;
    case ({ras_n, cas_n, we_n})
      3'b011: return CMD_ACT;
      3'b101: return address[10] ? CMD_RDA : CMD_BAD;
      3'b100: return address[10] ? CMD_WRA : CMD_BAD;
      3'b001: return CMD_REF;
      3'b010: return address[10] ? CMD_PREA : CMD_BAD;
      3'b000: return CMD_MRS;
      3'b111: return CMD_NONE;
      default: return CMD_BAD;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      CMD_ACT: return "ACT";
      CMD_RDA: return "RDA";
      CMD_WRA: return "WRA";
      CMD_REF: return "REF";
      CMD_PREA: return "PREA";
      CMD_MRS: return "MRS";
      CMD_BAD: return "illegal command";
      default: return "deselect";
    endcase
  endfunction

  // initialization command sequence
  function automatic void init_command(longint tick, int kind, logic [2:0] bank, logic [13:0] address);
    longint gap;
    if (init_step >= 11) begin
      fail($sformatf("%s after the initialization sequence, before the first pattern", kind_name(kind)));
      return;
    end
    if (kind != init_kind[init_step] || bank != init_bank[init_step] || address != init_addr[init_step])
      fail($sformatf("init step %0d: got %s bank %0d address %h, expected %s bank %0d address %h", init_step,
                     kind_name(kind), bank, address, kind_name(init_kind[init_step]), init_bank[init_step],
                     init_addr[init_step]));
    if (init_step == 0) begin
      if (tick < 2 * (cke_rise_edge + 56))
        fail($sformatf("first PREA %0d dram clocks after CKE rise, expected at least 112", tick - 2 * cke_rise_edge));
    end else begin
      case (last_cmd_kind)
        CMD_PREA: gap = T_RPA;
        CMD_REF: gap = T_RFC;
        default: gap = T_MRD;
      endcase
      if (tick - last_cmd_tick < gap)
        fail($sformatf("init step %0d %0d dram clocks after %s, minimum %0d", init_step, tick - last_cmd_tick,
                       kind_name(last_cmd_kind), gap));
      // each wait is exact, in core cycles
      if (tick - last_cmd_tick != 2 * init_wait_after[init_step - 1])
        fail($sformatf("init step %0d %0d dram clocks after %s, the specification's wait is %0d", init_step,
                       tick - last_cmd_tick, kind_name(last_cmd_kind), 2 * init_wait_after[init_step - 1]));
    end
    if (kind == CMD_MRS && bank == 0 && address[8])
      dll_reset_tick = tick;
    if (kind == CMD_REF)
      last_ref = tick;
    init_step++;
    if (init_step == 11)
      init_state = 3;
  endfunction

  function automatic void check_refresh_gap(longint edge_now);
    longint gap;
    if (ref_edges.size() > 0) begin
      gap = edge_now - ref_edges[$];
      if (refresh_expect > 0 && (gap < refresh_expect - 32 || gap > refresh_expect + 48))
        fail($sformatf("refresh gap %0d cycles, programmed interval %0d", gap, refresh_expect));
    end
    ref_edges.push_back(edge_now);
  endfunction

  // public: a new interval was committed, the next gap is mixed
  function automatic void expect_refresh(int interval);
    refresh_expect = interval;
    ref_edges.delete();
  endfunction

  function automatic void start_pattern(longint c, logic [12:0] row);
    live_pattern_t p;
    p.write = 0;
    p.row = row;
    p.column = '0;
    p.start = c;
    p.slots = 0;
    p.data = '0;
    p.mask = '0;
    live[next_pattern_id] = p;
    current_pattern = next_pattern_id;
    next_pattern_id++;
  endfunction

  function automatic void finish_pattern(int id);
    pattern_t done;
    done.write = live[id].write;
    done.addr = {live[id].row, live[id].column[9:3]};
    done.start = live[id].start;
    done.data = live[id].data;
    done.mask = live[id].mask;
    done.client = -1;
    done.candidates = 0;
    done.consumed = 0;
    done_patterns.push_back(done);
    live.delete(id);
  endfunction

  function automatic void normal_command(longint c, int phase, int kind, logic [2:0] bank, logic [13:0] address);
    longint tick = 2 * c + phase;
    int b = bank;
    case (kind)
      CMD_ACT: begin
        if (init_state != 3)
          fail("ACT before the initialization sequence completed");
        if (bank_state[b] == 1)
          fail($sformatf("ACT to open bank %0d", b));
        else if (tick < bank_idle_at[b])
          fail($sformatf("ACT to bank %0d %0d dram clocks before its auto-precharge completes (tRP/tRAS/tWR/tRTP)", b,
                         bank_idle_at[b] - tick));
        if (tick - bank_act[b] < T_RC)
          fail($sformatf("tRC: ACT to bank %0d after %0d dram clocks", b, tick - bank_act[b]));
        if (tick - last_act < T_RRD)
          fail($sformatf("tRRD: ACT after %0d dram clocks", tick - last_act));
        if (act_history.size() >= 4 && tick - act_history[act_history.size() - 4] < T_FAW)
          fail($sformatf("tFAW: fifth ACT within %0d dram clocks", tick - act_history[act_history.size() - 4]));
        if (tick - last_ref < T_RFC)
          fail($sformatf("tRFC: ACT %0d dram clocks after REF", tick - last_ref));
        if (init_state == 3 && tick - dll_reset_tick < T_DLL)
          fail($sformatf("ACT %0d dram clocks after the DLL reset, minimum %0d", tick - dll_reset_tick, T_DLL));
        if (address[13])
          fail("ACT with address bit 13 set");
        act_history.push_back(tick);
        if (act_history.size() > 8)
          void'(act_history.pop_front());
        last_act = tick;
        bank_state[b] = 1;
        bank_act[b] = tick;
        bank_row[b] = address[12:0];

        // pattern structure
        if (b == 0) begin
          if (phase != 0)
            fail("ACT to bank 0 in phase p1");
          start_pattern(c, address[12:0]);
        end else if (current_pattern < 0 || !live.exists(current_pattern)) begin
          fail($sformatf("ACT to bank %0d outside a pattern", b));
        end else begin
          if (c != live[current_pattern].start + 2 * b || phase != 0)
            fail($sformatf("ACT to bank %0d at cycle %0d phase %0d, pattern start %0d", b, c, phase,
                           live[current_pattern].start));
          if (address[12:0] != live[current_pattern].row)
            fail($sformatf("ACT to bank %0d row %h, pattern row %h", b, address[12:0], live[current_pattern].row));
        end
      end

      CMD_RDA, CMD_WRA: begin
        bit write = (kind == CMD_WRA);
        int id = -1;
        longint begin_tick;
        longint expected_cycle;
        if (bank_state[b] != 1)
          fail($sformatf("%s to closed bank %0d", kind_name(kind), b));
        if (tick - bank_act[b] < T_RCD)
          fail($sformatf("tRCD: %s to bank %0d after %0d dram clocks", kind_name(kind), b, tick - bank_act[b]));
        if (tick - last_column < BL / 2)
          fail($sformatf("%s %0d dram clocks after the previous column command", kind_name(kind), tick - last_column));
        if (!write && tick - last_wra < WL + BL / 2 + T_WTR)
          fail($sformatf("tWTR: RDA %0d dram clocks after WRA", tick - last_wra));
        if (write && tick - last_rda < BL / 2 + 2)
          fail($sformatf("read to write: WRA %0d dram clocks after RDA", tick - last_rda));
        if (address[13:11] != 0 || address[2:0] != 0)
          fail($sformatf("%s address %h has bits set outside the column", kind_name(kind), address));
        last_column = tick;
        if (write) begin
          last_wra = tick;
          bank_idle_at[b] = (tick + WL + BL / 2 + T_WR > bank_act[b] + T_RAS ? tick + WL + BL / 2 + T_WR :
                             bank_act[b] + T_RAS) + T_RP;
        end else begin
          last_rda = tick;
          bank_idle_at[b] = (tick + BL / 2 - 2 + (T_RTP > 2 ? T_RTP : 2) > bank_act[b] + T_RAS ?
                             tick + BL / 2 - 2 + (T_RTP > 2 ? T_RTP : 2) : bank_act[b] + T_RAS) + T_RP;
        end
        bank_state[b] = 2;

        // find the pattern that opened this bank
        foreach (live[i])
          if (live[i].start + 2 * b == bank_act[b] / 2)
            id = i;
        if (id < 0) begin
          fail($sformatf("%s to bank %0d matches no pattern", kind_name(kind), b));
        end else begin
          expected_cycle = live[id].start + 2 * b + (write ? 3 : 2);
          if (b == 0) begin
            live[id].write = write;
            live[id].column = address[9:0];
            if (have_last) begin
              longint spacing = live[id].start - last_start;
              longint minimum = (last_write == write) ? 16 : (last_write ? 20 : 18);
              if (spacing < minimum)
                fail($sformatf("%s pattern at %0d only %0d cycles after the previous %s pattern, minimum %0d",
                               write ? "WRITE" : "READ", live[id].start, spacing, last_write ? "WRITE" : "READ",
                               minimum));
            end
            have_last = 1;
            last_start = live[id].start;
            last_write = write;
            if (write) begin
              write_windows_from.push_back(live[id].start + 2);
              write_windows_to.push_back(live[id].start + 21);
            end
          end else begin
            if (write != live[id].write)
              fail($sformatf("%s to bank %0d inside a %s pattern", kind_name(kind), b,
                             live[id].write ? "WRITE" : "READ"));
            if (address[9:0] != live[id].column)
              fail($sformatf("%s to bank %0d column %h, pattern column %h", kind_name(kind), b, address[9:0],
                             live[id].column));
          end
          if (c != expected_cycle || phase != (write ? 0 : 1))
            fail($sformatf("%s to bank %0d at cycle %0d phase %0d, expected cycle %0d phase %0d", kind_name(kind), b,
                           c, phase, expected_cycle, write ? 0 : 1));
          live[id].slots += 4;

          // data slots
          begin_tick = tick + (write ? TPHY_WRLAT : TRDDATA_EN);
          for (int i = 0; i < 4; i++) begin
            burst_slot_t slot;
            slot.pattern = id;
            slot.bank = b;
            slot.key = burst_key(b, bank_row[b], address[9:0]);
            slot.index = i;
            if (write) begin
              if (wr_slots.exists(begin_tick + i))
                fail("two write bursts claim one data phase");
              wr_slots[begin_tick + i] = slot;
            end else begin
              if (rd_slots.exists(begin_tick + i))
                fail("two read bursts claim one data phase");
              rd_slots[begin_tick + i] = slot;
            end
          end
          if (!write)
            rd_snapshot[begin_tick] = read_burst(burst_key(b, bank_row[b], address[9:0]));
        end
      end

      CMD_REF: begin
        for (int i = 0; i < 8; i++)
          if (bank_state[i] == 1 || (bank_state[i] == 2 && tick < bank_idle_at[i]))
            fail($sformatf("REF with bank %0d open or precharging", i));
        if (tick - last_ref < T_RFC)
          fail($sformatf("tRFC: REF %0d dram clocks after REF", tick - last_ref));
        if (bank != 0 || address != 0 || phase != 0)
          fail("REF not in p0 with bank 0 and address 0");
        last_ref = tick;
        ref_count++;
        check_refresh_gap(c);
      end

      CMD_PREA: begin
        for (int i = 0; i < 8; i++)
          if (bank_state[i] == 1 && tick - bank_act[i] < T_RAS)
            fail($sformatf("tRAS: PREA with bank %0d opened %0d dram clocks ago", i, tick - bank_act[i]));
        for (int i = 0; i < 8; i++)
          if (bank_state[i] == 1) begin
            bank_state[i] = 2;
            bank_idle_at[i] = tick + T_RPA;
          end
      end

      CMD_MRS: fail("mode register command after initialization");
      default: ;
    endcase
  endfunction

  function automatic void command(longint c, int phase, logic cs_n, logic ras_n, logic cas_n, logic we_n, logic cke,
                                  logic [2:0] bank, logic [13:0] address);
    longint tick = 2 * c + phase;
    int kind = decode(cs_n, ras_n, cas_n, we_n, address);
    if (kind == CMD_BAD)
      fail($sformatf("illegal command cs_n %b ras_n %b cas_n %b we_n %b address %h", cs_n, ras_n, cas_n, we_n,
                     address));
    if (init_state < 2) begin
      if (cke)
        fail("CKE high before the initialization wait has passed");
      if (kind != CMD_NONE)
        fail($sformatf("%s while CKE is low", kind_name(kind)));
      return;
    end
    if (!cke) begin
      fail("CKE low after initialization");
      return;
    end
    if (kind == CMD_NONE)
      return;
    if (init_state == 2)
      init_command(tick, kind, bank, address);
    else
      normal_command(c, phase, kind, bank, address);
    last_cmd_tick = tick;
    last_cmd_kind = kind;
  endfunction

  function automatic void write_phase(longint c, int phase, logic en, logic [31:0] data, logic [3:0] mask);
    longint tick = 2 * c + phase;
    if (en != wr_slots.exists(tick)) begin
      fail($sformatf("dfi_wrdata_en_p%0d is %b, expected %b (tphy_wrlat after WRA)", phase, en, !en));
      if (!en)
        wr_slots.delete(tick);
      return;
    end
    if (!en)
      return;
    begin
      burst_slot_t slot = wr_slots[tick];
      logic [127:0] burst = read_burst(slot.key);
      int beat = 2 * slot.bank + slot.index / 2;
      int byte_base = 4 * (slot.index % 2);
      for (int i = 0; i < 4; i++)
        if (!mask[i])
          burst[8 * (4 * slot.index + i) +: 8] = data[8 * i +: 8];
      mem[slot.key] = burst;
      wr_slots.delete(tick);
      if (live.exists(slot.pattern)) begin
        for (int i = 0; i < 4; i++) begin
          live[slot.pattern].data[64 * beat + 8 * (byte_base + i) +: 8] = data[8 * i +: 8];
          live[slot.pattern].mask[8 * beat + byte_base + i] = mask[i];
        end
        live[slot.pattern].slots++;
        if (live[slot.pattern].slots == 64)
          finish_pattern(slot.pattern);
      end
    end
  endfunction

  function automatic logic [31:0] read_phase(longint c, int phase, logic en);
    longint tick = 2 * c + phase;
    logic [31:0] data = $urandom;
    if (en != rd_slots.exists(tick)) begin
      fail($sformatf("dfi_rddata_en_p%0d is %b, expected %b (trddata_en after RDA)", phase, en, !en));
      if (!en)
        rd_slots.delete(tick);
      return data;
    end
    if (!en)
      return data;
    begin
      burst_slot_t slot = rd_slots[tick];
      longint first = tick - slot.index;
      logic [127:0] burst = rd_snapshot[first];
      int beat = 2 * slot.bank + slot.index / 2;
      int byte_base = 4 * (slot.index % 2);
      data = burst[32 * slot.index +: 32];
      rd_slots.delete(tick);
      if (slot.index == 3)
        rd_snapshot.delete(first);
      if (live.exists(slot.pattern)) begin
        live[slot.pattern].data[64 * beat + 8 * byte_base +: 32] = data;
        live[slot.pattern].slots++;
        if (live[slot.pattern].slots == 64)
          finish_pattern(slot.pattern);
      end
    end
    return data;
  endfunction

  function automatic bit in_write_window(longint c);
    for (int i = 0; i < write_windows_from.size(); i++)
      if (c >= write_windows_from[i] && c <= write_windows_to[i])
        return 1;
    return 0;
  endfunction

  // odt is judged eight cycles late, once the WRA that defines the window is known
  function automatic void check_odt(longint c);
    longint old = c - 8;
    if (odt_valid.exists(old)) begin
      bit expected = in_write_window(old);
      if (odt_history[old] != expected)
        fail($sformatf("dfi_odt %b in cycle %0d, expected %b", odt_history[old], old, expected));
      odt_valid.delete(old);
      odt_history.delete(old);
    end
    while (write_windows_to.size() > 0 && write_windows_to[0] < old - 4) begin
      void'(write_windows_from.pop_front());
      void'(write_windows_to.pop_front());
    end
  endfunction

  // a reset that falls on a rising edge is judged from the next edge on
  bit reset_held = 0;

  always @(negedge clk)
    reset_held = !rst_n;

  // sampling
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    cyc = edge_count - 2;
    if (!rst_n) begin
      if (armed && reset_held) begin
        if (dfi_cke_p0 !== 1'b0 || dfi_cke_p1 !== 1'b0)
          fail("CKE not low in core reset");
        if (dfi_cs_n_p0 !== 1'b1 || dfi_cs_n_p1 !== 1'b1)
          fail("command issued in core reset");
        if (dfi_wrdata_en_p0 !== 1'b0 || dfi_wrdata_en_p1 !== 1'b0 || dfi_rddata_en_p0 !== 1'b0 ||
            dfi_rddata_en_p1 !== 1'b0)
          fail("data enable in core reset");
      end
      if (init_state != 0 || live.size() != 0 || wr_slots.size() != 0) begin
        clear_state();
        lose_contents();
      end
    end else if (armed) begin
      logic [63:0] read_data;
      logic [31:0] low_half;
      logic [31:0] high_half;
      if ($isunknown({dfi_cs_n_p0, dfi_cs_n_p1, dfi_ras_n_p0, dfi_ras_n_p1, dfi_cas_n_p0, dfi_cas_n_p1, dfi_we_n_p0,
                      dfi_we_n_p1, dfi_cke_p0, dfi_cke_p1, dfi_odt_p0, dfi_odt_p1, dfi_wrdata_en_p0,
                      dfi_wrdata_en_p1, dfi_rddata_en_p0, dfi_rddata_en_p1, dfi_init_start}))
        fail("unknown value on a dfi control output");

      // initialization handshake
      if (init_state == 0 && dfi_init_start === 1'b1) begin
        init_state = 1;
        init_start_edge = cyc;
        init_complete_edge = cyc + 12;
      end
      if (init_state == 1 && dfi_cke_p0 === 1'b1) begin
        cke_rise_edge = cyc;
        if (cyc - init_start_edge < init_wait_expect - 2 || cyc - init_start_edge > init_wait_expect + 64)
          fail($sformatf("CKE low for %0d cycles after dfi_init_start, programmed wait %0d", cyc - init_start_edge,
                         init_wait_expect));
        if (dfi_cke_p1 !== 1'b1)
          fail("CKE rises in p0 but not in p1");
        init_state = 2;
      end
      if (dfi_init_complete && dfi_init_start === 1'b1 && cyc > init_complete_edge + 8 && init_state >= 1)
        fail("dfi_init_start still high 8 cycles after dfi_init_complete");

      command(cyc, 0, dfi_cs_n_p0, dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0, dfi_cke_p0, dfi_bank_p0, dfi_address_p0);
      command(cyc, 1, dfi_cs_n_p1, dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1, dfi_cke_p1, dfi_bank_p1, dfi_address_p1);
      if (init_state == 3 && !init_seen_done) begin
        init_seen_done = 1;
        ref_edges.delete();
      end

      // data phases
      write_phase(cyc, 0, dfi_wrdata_en_p0, dfi_wrdata[31:0], dfi_wrdata_mask[3:0]);
      write_phase(cyc, 1, dfi_wrdata_en_p1, dfi_wrdata[63:32], dfi_wrdata_mask[7:4]);
      low_half = read_phase(cyc, 0, dfi_rddata_en_p0);
      high_half = read_phase(cyc, 1, dfi_rddata_en_p1);
      if (dfi_rddata_en_p0 !== dfi_rddata_en_p1)
        fail("dfi_rddata_en differs between phases");
      if (dfi_wrdata_en_p0 !== dfi_wrdata_en_p1)
        fail("dfi_wrdata_en differs between phases");
      if (dfi_rddata_en_p0 && dfi_rddata_en_p1) begin
        if (read_return < 1)
          fail($sformatf("read return latency %0d, at least 1 cycle", read_return));
        return_edge.push_back(edge_count + read_return - 1);
        return_data.push_back({high_half, low_half});
      end
      if (dfi_wrdata_en_p0 || dfi_rddata_en_p0)
        busy_cycles++;
      dfi_cycles++;

      // odt
      if (dfi_odt_p0 !== dfi_odt_p1)
        fail("dfi_odt differs between phases");
      odt_history[cyc] = dfi_odt_p0;
      odt_valid[cyc] = 1;
      check_odt(cyc);

      // refresh interval against the device limit
      if (init_state == 3 && refresh_expect > 0 && refresh_expect <= T_REFI / 2 && ref_edges.size() > 0 &&
          cyc - ref_edges[$] > 9 * T_REFI / 2)
        fail($sformatf("no REF for %0d cycles, more than 9 x tREFI", cyc - ref_edges[$]));
    end

    // phy side: init complete and read return
    if (init_state >= 1 && cyc >= init_complete_edge)
      dfi_init_complete <= 1'b1;
    if (return_edge.size() > 0 && return_edge[0] == edge_count) begin
      dfi_rddata <= return_data[0];
      dfi_rddata_valid <= 1'b1;
      void'(return_edge.pop_front());
      void'(return_data.pop_front());
    end else begin
      dfi_rddata <= {$urandom, $urandom};
      dfi_rddata_valid <= 1'b0;
    end
  end

endmodule
