module tb_client
  import tb_aisne_pkg::*;
#(
  parameter int INDEX = 0,
  parameter bit HAS_READ = 1,
  parameter bit HAS_WRITE = 1,
  parameter bit ONE_ATOM_READ_BUFFER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic        wdata_valid,
  input  logic        wdata_ready,
  output logic [63:0] wdata,
  output logic [7:0]  wstrb,
  output logic        wlast,
  input  logic        rdata_valid,
  output logic        rdata_ready,
  input  logic [63:0] rdata,
  input  logic        rlast
);

  typedef struct {
    logic [63:0] data;
    logic [7:0] strb;
    logic last;
    int atom;
    bit atom_end;
  } beat_t;

  // traffic knobs, in percent of cycles
  int req_idle_pct = 0;
  int wdata_idle_pct = 0;
  int rready_idle_pct = 0;
  int stall_pct = 0;
  int stall_max = 0;
  int auto_mode = 0;
  int auto_write_pct = 50;
  logic [19:0] auto_base;
  int auto_span = 4096;
  bit hold_requests = 0;
  bit hold_wdata = 0;

  // read pauses: once pause_after[0] beats have been taken in all, the next beat is left waiting with rdata_valid
  // for pause_cycles[0] cycles
  longint pause_after[$];
  int pause_cycles[$];
  int pause_waited = 0;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  request_t to_send[$];
  beat_t beats[$];
  request_t accepted[$];
  longint atom_done_edge[int];
  int atoms_made = 0;

  // read delivery
  logic [1023:0] read_atom;
  int read_beat = 0;
  logic [1023:0] delivered_data[$];
  longint delivered_edge[$];
  longint last_rdata_edge = 0;
  longint read_end_edges[$];
  longint atom_offer_cycles[$];
  bit atom_offered = 0;
  longint rdata_beats = 0;
  longint wdata_beats = 0;

  // errors
  int error_count = 0;

  int unsigned rng_state = 1;

  longint edge_count = 0;
  int req_stall = 0;
  int wdata_stall = 0;
  int rdata_stall = 0;

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    wdata_valid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    rdata_ready = 1'b0;
  end

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s client: %s", client_name(INDEX), message);
    $error("%s client: %s", client_name(INDEX), message);
  endfunction

  // own generator, so that +seed alone sets the traffic in every simulator
  function automatic int unsigned random_next();
    rng_state = rng_state * 32'd1664525 + 32'd1013904223;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'((random_next() >> 8) % limit);
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    word[63:32] = random_next();
    word[31:0] = random_next();
    return word;
  endfunction

  function automatic logic [7:0] random_strb();
    int roll = random_below(100);
    if (roll < 70)
      return 8'hFF;
    if (roll < 75)
      return 8'h00;
    return 8'(random_next() >> 12);
  endfunction

  // public: queue one request, with its data atom for a write
  function automatic void push(bit write, logic [19:0] addr, int kind = ATOM_GOOD, int bad_beat = 7, int extra = 3);
    request_t r;
    r.write = write;
    r.addr = addr;
    r.kind = write ? kind : ATOM_GOOD;
    r.atom = -1;
    r.accept_edge = -1;
    r.data_edge = -1;
    r.pattern = -1;
    r.start_edge = -1;
    r.delivered = 0;
    r.delivered_edge = -1;
    r.data = '0;
    r.strb = '0;
    if (write) begin
      int beats_sent;
      for (int k = 0; k < 16; k++) begin
        r.data[64 * k +: 64] = random_word();
        r.strb[8 * k +: 8] = random_strb();
      end
      r.strb[7:0] = r.strb[7:0] | 8'h01;
      r.data[31:0] = {INDEX[7:0], atoms_made[23:0]};
      beats_sent = (r.kind == ATOM_EARLY_LAST) ? bad_beat + 1 : (r.kind == ATOM_MISSING_LAST) ? 16 + extra : 16;
      for (int k = 0; k < beats_sent; k++) begin
        beat_t b;
        b.data = (k < 16) ? r.data[64 * k +: 64] : random_word();
        b.strb = (k < 16) ? r.strb[8 * k +: 8] : 8'hFF;
        b.last = (k == beats_sent - 1);
        b.atom = atoms_made;
        b.atom_end = (k == beats_sent - 1);
        beats.push_back(b);
      end
      r.atom = atoms_made;
      atoms_made++;
    end
    to_send.push_back(r);
  endfunction

  // public: forget everything in flight (the client is reset with the core)
  function automatic void flush();
    to_send.delete();
    beats.delete();
    accepted.delete();
    atom_done_edge.delete();
    delivered_data.delete();
    delivered_edge.delete();
    read_end_edges.delete();
    atom_offer_cycles.delete();
    atom_offered = 0;
    read_beat = 0;
    pause_after.delete();
    pause_cycles.delete();
    pause_waited = 0;
    auto_mode = 0;
    wdata_beats = 0;
    rdata_beats = 0;
  endfunction

  // public: every accepted request done (pattern seen, read delivered)
  function automatic int outstanding();
    int n = 0;
    foreach (accepted[i])
      if (accepted[i].kind == ATOM_GOOD && (accepted[i].pattern < 0 || (!accepted[i].write && !accepted[i].delivered)))
        n++;
    return n + to_send.size();
  endfunction

  function automatic int next_pending();
    foreach (accepted[i])
      if (accepted[i].kind == ATOM_GOOD && accepted[i].pattern < 0)
        return i;
    return -1;
  endfunction

  // A read handshake at edge n can be picked at n + 3 at the earliest. A one-atom read buffer is free again at the
  // handshake of the previous atom's beat 15, and a pick follows that by three edges too.
  function automatic longint earliest_read_pick(int i);
    int earlier_reads = 0;
    longint earliest = accepted[i].accept_edge + 3;
    if (!ONE_ATOM_READ_BUFFER)
      return earliest;
    for (int j = 0; j < i; j++)
      if (!accepted[j].write)
        earlier_reads++;
    if (earlier_reads == 0)
      return earliest;
    if (read_end_edges.size() < earlier_reads)
      return NEVER;
    return read_end_edges[earlier_reads - 1] + 3 > earliest ? read_end_edges[earlier_reads - 1] + 3 : earliest;
  endfunction

  // a write is picked three edges after the later of its handshake and its atom's last beat at the earliest
  function automatic longint earliest_pick(int i);
    if (!accepted[i].write)
      return earliest_read_pick(i);
    if (accepted[i].data_edge < 0)
      return NEVER;
    return (accepted[i].data_edge > accepted[i].accept_edge ? accepted[i].data_edge : accepted[i].accept_edge) + 3;
  endfunction

  // public: the earliest pick edge of the next request
  function automatic longint next_pick();
    int i = next_pending();
    return i < 0 ? NEVER : earliest_pick(i);
  endfunction

  // public: whether beat 0 of an atom was first offered on the read port in the given cycle
  function automatic bit atom_offered_in(longint cycle);
    for (int i = atom_offer_cycles.size() - 1; i >= 0; i--)
      if (atom_offer_cycles[i] <= cycle)
        return atom_offer_cycles[i] == cycle;
    return 0;
  endfunction

  // public: whether a pattern seen on the dfi is this client's next request
  function automatic bit can_take(bit write, logic [19:0] addr, longint start, logic [1023:0] data,
                                  logic [127:0] mask);
    int i = next_pending();
    if (i < 0)
      return 0;
    if (accepted[i].write != write || accepted[i].addr != addr)
      return 0;
    if (earliest_pick(i) > start - (write ? 3 : 2))
      return 0;
    if (!write)
      return 1;
    for (int k = 0; k < 128; k++) begin
      if (mask[k] != !accepted[i].strb[k])
        return 0;
      if (!mask[k] && data[8 * k +: 8] != accepted[i].data[8 * k +: 8])
        return 0;
    end
    return 1;
  endfunction

  // public: why a WRITE to the next request's address is not its atom
  function automatic string write_difference(logic [19:0] addr, logic [1023:0] data, logic [127:0] mask);
    int i = next_pending();
    if (i < 0 || !accepted[i].write || accepted[i].addr != addr)
      return "";
    for (int k = 0; k < 128; k++)
      if (mask[k] != !accepted[i].strb[k] || (!mask[k] && data[8 * k +: 8] != accepted[i].data[8 * k +: 8]))
        return $sformatf("; %s beat %0d byte %0d: dfi data %h mask %b, client data %h strobe %b", client_name(INDEX),
                         k / 8, k % 8, data[8 * k +: 8], mask[k], accepted[i].data[8 * k +: 8], accepted[i].strb[k]);
    return "";
  endfunction

  function automatic string describe_next();
    int i = next_pending();
    if (i < 0)
      return $sformatf("%s none pending", client_name(INDEX));
    return $sformatf("%s next %s %h", client_name(INDEX), accepted[i].write ? "W" : "R", accepted[i].addr);
  endfunction

  function automatic void take(int pattern, longint start, logic [1023:0] data);
    int i = next_pending();
    accepted[i].pattern = pattern;
    accepted[i].start_edge = start;
    if (!accepted[i].write)
      accepted[i].data = data;
  endfunction

  // public: undo the latest assignment if it was this read pattern, not yet delivered
  function automatic bit untake(int pattern);
    for (int i = accepted.size() - 1; i >= 0; i--)
      if (accepted[i].pattern >= 0) begin
        if (accepted[i].pattern != pattern || accepted[i].write || accepted[i].delivered)
          return 0;
        accepted[i].pattern = -1;
        accepted[i].start_edge = -1;
        return 1;
      end
    return 0;
  endfunction

  // public: the read that the next delivered atom belongs to, if it has no READ pattern yet
  function automatic bit waiting_read(output logic [19:0] addr);
    if (delivered_data.size() == 0)
      return 0;
    foreach (accepted[i])
      if (!accepted[i].write && !accepted[i].delivered) begin
        addr = accepted[i].addr;
        return accepted[i].pattern < 0;
      end
    return 0;
  endfunction

  // public: compare delivered read atoms with the data of their READ patterns
  function automatic void check_deliveries();
    while (delivered_data.size() > 0) begin
      logic [1023:0] atom = delivered_data.pop_front();
      longint at = delivered_edge.pop_front();
      int found = -1;
      foreach (accepted[i])
        if (found < 0 && !accepted[i].write && !accepted[i].delivered)
          found = i;
      if (found < 0) begin
        fail("read atom delivered with no read outstanding");
      end else begin
        accepted[found].delivered = 1;
        accepted[found].delivered_edge = at;
        if (accepted[found].pattern < 0)
          fail($sformatf("read of %h delivered before its READ pattern was seen", accepted[found].addr));
        else if (atom != accepted[found].data)
          for (int k = 0; k < 16; k++)
            if (atom[64 * k +: 64] != accepted[found].data[64 * k +: 64]) begin
              fail($sformatf("read of %h beat %0d: got %h, memory held %h", accepted[found].addr, k,
                             atom[64 * k +: 64], accepted[found].data[64 * k +: 64]));
              break;
            end
      end
    end
  endfunction

  function automatic void generate_auto();
    bit write;
    logic [19:0] addr;
    case (auto_mode)
      1: write = 0;
      2: write = 1;
      default: write = (random_below(100) < auto_write_pct);
    endcase
    if (!HAS_WRITE)
      write = 0;
    if (!HAS_READ)
      write = 1;
    addr = auto_base + 20'(random_below(auto_span));
    push(write, addr);
  endfunction

  function automatic bit stall_roll(ref int stall, input int idle_pct);
    if (stall > 0) begin
      stall--;
      return 1;
    end
    if (stall_pct > 0 && random_below(1000) < stall_pct) begin
      stall = 1 + random_below(stall_max > 1 ? stall_max : 1);
      return 1;
    end
    return random_below(100) < idle_pct;
  endfunction

  always @(posedge clk) begin
    longint now;
    edge_count = edge_count + 1;
    now = edge_count - 1;
    if (!rst_n) begin
      req_valid <= 1'b0;
      wdata_valid <= 1'b0;
      rdata_ready <= 1'b0;
    end else begin

      // handshakes at this edge
      if (req_valid && req_ready) begin
        request_t r;
        r = to_send.pop_front();
        r.accept_edge = now;
        if (r.write && atom_done_edge.exists(r.atom))
          r.data_edge = atom_done_edge[r.atom];
        accepted.push_back(r);
      end
      if (wdata_valid && wdata_ready) begin
        beat_t b;
        b = beats.pop_front();
        wdata_beats++;
        if (b.atom_end) begin
          atom_done_edge[b.atom] = now;
          foreach (accepted[i])
            if (accepted[i].write && accepted[i].atom == b.atom)
              accepted[i].data_edge = now;
        end
      end
      if (HAS_READ && rdata_valid && read_beat == 0 && !atom_offered) begin
        atom_offer_cycles.push_back(now - 1);
        atom_offered = 1;
      end
      if (HAS_READ && rdata_valid && rdata_ready) begin
        read_atom[64 * read_beat +: 64] = rdata;
        rdata_beats++;
        last_rdata_edge = now;
        if (rlast !== (read_beat == 15))
          fail($sformatf("P_rlast %b on beat %0d", rlast, read_beat));
        if (read_beat == 15) begin
          delivered_data.push_back(read_atom);
          delivered_edge.push_back(now);
          read_end_edges.push_back(now);
          atom_offered = 0;
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      if (auto_mode != 0 && to_send.size() < 2)
        generate_auto();

      // request channel
      if (!(req_valid && !req_ready)) begin
        if (to_send.size() > 0 && !hold_requests && !stall_roll(req_stall, req_idle_pct)) begin
          req_valid <= 1'b1;
          req_write <= to_send[0].write;
          req_addr <= to_send[0].addr;
        end else begin
          req_valid <= 1'b0;
        end
      end

      // write data channel
      if (HAS_WRITE && !(wdata_valid && !wdata_ready)) begin
        if (beats.size() > 0 && !hold_wdata && !stall_roll(wdata_stall, wdata_idle_pct)) begin
          wdata_valid <= 1'b1;
          wdata <= beats[0].data;
          wstrb <= beats[0].strb;
          wlast <= beats[0].last;
        end else begin
          wdata_valid <= 1'b0;
        end
      end

      // read data channel
      if (HAS_READ && pause_after.size() > 0 && rdata_beats > pause_after[0]) begin
        fail($sformatf("read pause after beat %0d missed, %0d beats taken", pause_after[0], rdata_beats));
        void'(pause_after.pop_front());
        void'(pause_cycles.pop_front());
        pause_waited = 0;
      end
      if (HAS_READ && pause_after.size() > 0 && rdata_beats == pause_after[0]) begin
        if (rdata_valid && !rdata_ready)
          pause_waited++;
        if (pause_waited >= pause_cycles[0]) begin
          void'(pause_after.pop_front());
          void'(pause_cycles.pop_front());
          pause_waited = 0;
          rdata_ready <= 1'b1;
        end else begin
          rdata_ready <= 1'b0;
        end
      end else if (HAS_READ) begin
        rdata_ready <= !stall_roll(rdata_stall, rready_idle_pct);
      end
    end
  end

endmodule
