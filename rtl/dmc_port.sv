module dmc_port #(
  parameter int QUEUE_DEPTH = 8,
  parameter bit HAS_READ = 1'b1,
  parameter bit HAS_WRITE = 1'b1,
  parameter bit FLOP_BUFFER = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic        bist_active,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [19:0] req_addr,

  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,

  output logic        rdata_valid,
  input  logic        rdata_ready,
  output logic [63:0] rdata,
  output logic        rlast,

  output logic        head_valid,
  output logic        head_write,
  output logic [19:0] head_addr,
  input  logic        grant,

  output logic        wlast_error,
  output logic        port_idle,

  output logic        intake_valid,
  output logic [3:0]  intake_slot,
  output logic [3:0]  intake_beat,
  output logic [71:0] intake_data,
  input  logic        atom_free,

  output logic        deliver_read,
  output logic [3:0]  deliver_slot,
  output logic [3:0]  deliver_beat,
  input  logic        deliver_valid,
  input  logic [63:0] deliver_data,
  input  logic        fill_done,
  output logic        credit_return
);

  // buffer sizes
  localparam int SLOTS = FLOP_BUFFER ? 1 : 16;
  localparam int SLOT_BITS = FLOP_BUFFER ? 1 : 4;
  localparam int HELD_BITS = FLOP_BUFFER ? 1 : 5;
  localparam int AVAIL_BITS = 9;
  localparam int PREFETCH = FLOP_BUFFER ? 6 : 4;
  localparam int PREFETCH_BITS = FLOP_BUFFER ? 3 : 2;
  localparam int OCCUPANCY_BITS = 3;
  localparam int QUEUE_BITS = (QUEUE_DEPTH > 8) ? 4 : (QUEUE_DEPTH > 4) ? 3 : 2;
  localparam int COUNT_BITS = (QUEUE_DEPTH > 7) ? 4 : 3;
  localparam int ENTRY_BITS = (HAS_READ && HAS_WRITE) ? 21 : 20;

  logic open;

  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;
  logic [QUEUE_BITS-1:0] queue_write_ptr;
  logic [QUEUE_BITS-1:0] queue_read_ptr;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] queue_count_next;
  logic push;
  logic pop;
  logic head_entry_write;
  logic head_ready;

  logic write_ready;
  logic retire;
  logic write_idle;
  logic read_ready;
  logic read_idle;

  assign open = cfg_enable & ~bist_active;

  // request queue
  assign push = req_valid & req_ready;
  assign pop = grant | retire;
  assign queue_count_next = queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign head_entry = entry[queue_read_ptr];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] value;

    dmc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && queue_write_ptr == QUEUE_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (HAS_READ && HAS_WRITE) begin : g_both
      always_ff @(posedge entry_clk) begin
        value <= {req_write, req_addr};
      end
    end else begin : g_one
      always_ff @(posedge entry_clk) begin
        value <= req_addr;
      end
    end

    assign entry[i] = value;
  end

  if (HAS_READ && HAS_WRITE) begin : g_head_both
    assign head_entry_write = head_entry[20];
  end else begin : g_head_one
    assign head_entry_write = HAS_WRITE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
      req_ready <= 1'b0;
    end else begin
      if (push) begin
        queue_write_ptr <= (queue_write_ptr == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write_ptr + 1'b1;
      end
      if (pop) begin
        queue_read_ptr <= (queue_read_ptr == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read_ptr + 1'b1;
      end
      queue_count <= queue_count_next;
      req_ready <= open && queue_count_next != COUNT_BITS'(QUEUE_DEPTH);
    end
  end

  // head towards the arbiter
  assign head_ready = head_entry_write ? write_ready : read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_write <= 1'b0;
    end else begin
      head_valid <= open && queue_count != '0 && !grant && head_ready;
      head_write <= head_entry_write;
    end
  end

  always_ff @(posedge clk) begin
    head_addr <= head_entry[19:0];
  end

  // write intake
  if (HAS_WRITE) begin : g_write
    logic [3:0] beat_index;
    logic dropping;
    logic take;
    logic last_beat;
    logic atom_done;
    logic atom_bad;
    logic claim;
    logic free_seen;
    logic [HELD_BITS-1:0] held;
    logic [HELD_BITS-1:0] held_next;
    logic [SLOTS-1:0] result_bad;
    logic [SLOT_BITS-1:0] result_write_ptr;
    logic [SLOT_BITS-1:0] result_read_ptr;
    logic [HELD_BITS-1:0] result_count;
    logic result_head_bad;
    logic take_valid;
    logic [3:0] take_beat;
    logic [71:0] take_data;

    assign take = wdata_valid & wdata_ready;
    assign last_beat = (beat_index == 4'd15);
    assign atom_done = take & ~dropping & (wlast | last_beat);
    assign atom_bad = take & ~dropping & (wlast ^ last_beat);
    assign claim = grant & head_entry_write;

    // an atom holds its place from its first beat until fetched or retired
    assign held_next = held + HELD_BITS'(atom_done) - HELD_BITS'(retire) - HELD_BITS'(free_seen);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_index <= '0;
        dropping <= 1'b0;
        held <= '0;
        wdata_ready <= 1'b0;
        wlast_error <= 1'b0;
        take_valid <= 1'b0;
      end else begin
        if (take && !dropping) begin
          beat_index <= wlast ? 4'd0 : beat_index + 4'd1;
        end
        if (take) begin
          dropping <= ~wlast & (dropping | last_beat);
        end
        held <= held_next;
        wdata_ready <= open && held_next != HELD_BITS'(SLOTS);
        wlast_error <= atom_bad;
        take_valid <= take & ~dropping & ~(wlast ^ last_beat);
      end
    end

    always_ff @(posedge clk) begin
      take_beat <= beat_index;
      take_data <= {~wstrb, wdata};
    end

    // atom results in arrival order, paired with write requests at the head
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_bad <= '0;
        result_write_ptr <= '0;
        result_read_ptr <= '0;
        result_count <= '0;
      end else begin
        if (atom_done) begin
          result_bad[result_write_ptr] <= atom_bad;
          result_write_ptr <= (result_write_ptr == SLOT_BITS'(SLOTS - 1)) ? '0 : result_write_ptr + 1'b1;
        end
        if (claim || retire) begin
          result_read_ptr <= (result_read_ptr == SLOT_BITS'(SLOTS - 1)) ? '0 : result_read_ptr + 1'b1;
        end
        result_count <= result_count + HELD_BITS'(atom_done) - HELD_BITS'(claim) - HELD_BITS'(retire);
      end
    end

    assign result_head_bad = result_bad[result_read_ptr];
    assign write_ready = result_count != '0 && !result_head_bad;
    assign retire = queue_count != '0 && head_entry_write && result_count != '0 && result_head_bad;

    if (FLOP_BUFFER) begin : g_cross
      logic [1:0] valid_pipe;
      logic [1:0] free_pipe;
      logic [3:0] beat_pipe [2];
      logic [71:0] data_pipe [2];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_pipe <= '0;
          free_pipe <= '0;
        end else begin
          valid_pipe <= {valid_pipe[0], take_valid};
          free_pipe <= {free_pipe[0], atom_free};
        end
      end

      always_ff @(posedge clk) begin
        beat_pipe[0] <= take_beat;
        beat_pipe[1] <= beat_pipe[0];
        data_pipe[0] <= take_data;
        data_pipe[1] <= data_pipe[0];
      end

      assign intake_valid = valid_pipe[1];
      assign intake_slot = '0;
      assign intake_beat = beat_pipe[1];
      assign intake_data = data_pipe[1];
      assign free_seen = free_pipe[1];
      assign write_idle = held == '0 && beat_index == '0 && !dropping && !take_valid && valid_pipe == '0;
    end else begin : g_direct
      logic [3:0] fill_slot;
      logic [3:0] take_slot;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fill_slot <= '0;
        end else if (atom_done && !atom_bad) begin
          fill_slot <= fill_slot + 4'd1;
        end
      end

      always_ff @(posedge clk) begin
        take_slot <= fill_slot;
      end

      assign intake_valid = take_valid;
      assign intake_slot = take_slot;
      assign intake_beat = take_beat;
      assign intake_data = take_data;
      assign free_seen = atom_free;
      assign write_idle = held == '0 && beat_index == '0 && !dropping && !take_valid;
    end

    a_atom_room: assert property (@(posedge clk) disable iff (!rst_n)
      !atom_done || held != HELD_BITS'(SLOTS));

    a_claim_good_atom: assert property (@(posedge clk) disable iff (!rst_n)
      !claim || (result_count != '0 && !result_head_bad));

    a_free_claimed_atom: assert property (@(posedge clk) disable iff (!rst_n)
      !free_seen || held > result_count);

    a_no_grant_on_retire: assert property (@(posedge clk) disable iff (!rst_n)
      !(grant && retire));
  end else begin : g_no_write
    assign wdata_ready = 1'b0;
    assign wlast_error = 1'b0;
    assign intake_valid = 1'b0;
    assign intake_slot = '0;
    assign intake_beat = '0;
    assign intake_data = '0;
    assign write_ready = 1'b0;
    assign retire = 1'b0;
    assign write_idle = 1'b1;
  end

  // read delivery
  if (HAS_READ) begin : g_read
    logic reserve;
    logic [HELD_BITS-1:0] reserved;
    logic release_atom;
    logic return_valid;
    logic [63:0] return_data;
    logic [3:0] return_beat;
    logic out_load;
    logic out_clk;
    logic [64:0] out_next;
    logic [64:0] prefetch [PREFETCH];
    logic [PREFETCH_BITS-1:0] prefetch_write_ptr;
    logic [PREFETCH_BITS-1:0] prefetch_read_ptr;
    logic [OCCUPANCY_BITS-1:0] prefetch_count;
    logic prefetch_push;
    logic prefetch_pop;

    assign reserve = grant & ~head_entry_write;
    assign read_ready = reserved != HELD_BITS'(SLOTS);

    assign out_load = (!rdata_valid || rdata_ready) && (prefetch_count != '0 || return_valid);
    assign prefetch_push = return_valid & ~(out_load & (prefetch_count == '0));
    assign prefetch_pop = out_load & (prefetch_count != '0);
    assign out_next = (prefetch_count != '0) ? prefetch[prefetch_read_ptr] : {return_beat == 4'd15, return_data};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved <= '0;
        return_beat <= '0;
        prefetch_write_ptr <= '0;
        prefetch_read_ptr <= '0;
        prefetch_count <= '0;
        rdata_valid <= 1'b0;
        rlast <= 1'b0;
      end else begin
        reserved <= reserved + HELD_BITS'(reserve) - HELD_BITS'(release_atom);
        if (return_valid) begin
          return_beat <= return_beat + 4'd1;
        end
        if (prefetch_push) begin
          prefetch_write_ptr <= (prefetch_write_ptr == PREFETCH_BITS'(PREFETCH - 1)) ? '0 : prefetch_write_ptr + 1'b1;
        end
        if (prefetch_pop) begin
          prefetch_read_ptr <= (prefetch_read_ptr == PREFETCH_BITS'(PREFETCH - 1)) ? '0 : prefetch_read_ptr + 1'b1;
        end
        prefetch_count <= prefetch_count + OCCUPANCY_BITS'(prefetch_push) - OCCUPANCY_BITS'(prefetch_pop);
        rdata_valid <= out_load | (rdata_valid & ~rdata_ready);
        if (out_load) begin
          rlast <= out_next[64];
        end
      end
    end

    for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
      logic prefetch_clk;
      logic [64:0] value;

      dmc_clock_gate u_gate (
        .clk     (clk),
        .enable  (prefetch_push && prefetch_write_ptr == PREFETCH_BITS'(i)),
        .scan_en (scan_en),
        .gclk    (prefetch_clk)
      );

      always_ff @(posedge prefetch_clk) begin
        value <= {return_beat == 4'd15, return_data};
      end

      assign prefetch[i] = value;
    end

    dmc_clock_gate u_out_gate (
      .clk     (clk),
      .enable  (out_load),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      rdata <= out_next[63:0];
    end

    if (FLOP_BUFFER) begin : g_cross
      logic handshake;
      logic [2:0] return_pipe;
      logic [1:0] credit_pipe;
      logic [63:0] data_pipe [3];

      // the flop buffer sends a beat only into a free slot of the output stage,
      // and each handshake returns one. the atom is free once beat 15 is taken
      assign handshake = rdata_valid & rdata_ready;
      assign release_atom = handshake & rlast;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          return_pipe <= '0;
          credit_pipe <= '0;
        end else begin
          return_pipe <= {return_pipe[1:0], deliver_valid};
          credit_pipe <= {credit_pipe[0], handshake};
        end
      end

      // the first stage takes the beat from the flop buffer, the other two
      // cross the field
      always_ff @(posedge clk) begin
        data_pipe[0] <= deliver_data;
        data_pipe[1] <= data_pipe[0];
        data_pipe[2] <= data_pipe[1];
      end

      assign deliver_read = 1'b0;
      assign deliver_slot = '0;
      assign deliver_beat = '0;
      assign credit_return = credit_pipe[1];
      assign return_valid = return_pipe[2];
      assign return_data = data_pipe[2];
      assign read_idle = reserved == '0;

      a_return_reserved: assert property (@(posedge clk) disable iff (!rst_n)
        !return_valid || reserved != '0);
    end else begin : g_direct
      logic [AVAIL_BITS-1:0] avail;
      logic [OCCUPANCY_BITS-1:0] occupancy;
      logic issue_now;
      logic issue_read;
      logic [3:0] read_beat;
      logic [3:0] issue_beat;
      logic [3:0] read_slot;

      // read_beat steps a cycle after each issue, so the beat issued now is one further
      assign issue_beat = read_beat + 4'(issue_read);
      assign release_atom = issue_now & (issue_beat == 4'd15);

      // occupancy counts beats read from the buffer and not yet in the output register
      assign issue_now = avail != '0 && (occupancy != OCCUPANCY_BITS'(PREFETCH) || out_load);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          avail <= '0;
          occupancy <= '0;
          issue_read <= 1'b0;
          read_beat <= '0;
          read_slot <= '0;
        end else begin
          issue_read <= issue_now;
          avail <= avail + AVAIL_BITS'(fill_done) - AVAIL_BITS'(issue_now);
          occupancy <= occupancy + OCCUPANCY_BITS'(issue_now) - OCCUPANCY_BITS'(out_load);
          if (issue_read) begin
            read_beat <= read_beat + 4'd1;
          end
          if (issue_read && read_beat == 4'd15) begin
            read_slot <= read_slot + 4'd1;
          end
        end
      end

      assign deliver_read = issue_read;
      assign deliver_slot = read_slot;
      assign deliver_beat = read_beat;
      assign credit_return = 1'b0;
      assign return_valid = deliver_valid;
      assign return_data = deliver_data;
      assign read_idle = reserved == '0 && occupancy == '0 && !rdata_valid;

      a_fill_reserved_atom: assert property (@(posedge clk) disable iff (!rst_n)
        !fill_done || 32'(avail) + 32'(issue_beat) < 32'(reserved) * 16);

      a_read_reserved: assert property (@(posedge clk) disable iff (!rst_n)
        !issue_now || reserved != '0);
    end

    a_reserve_room: assert property (@(posedge clk) disable iff (!rst_n)
      !reserve || reserved != HELD_BITS'(SLOTS));

    a_prefetch_room: assert property (@(posedge clk) disable iff (!rst_n)
      !prefetch_push || prefetch_pop || prefetch_count != OCCUPANCY_BITS'(PREFETCH));
  end else begin : g_no_read
    assign rdata_valid = 1'b0;
    assign rdata = '0;
    assign rlast = 1'b0;
    assign deliver_read = 1'b0;
    assign deliver_slot = '0;
    assign deliver_beat = '0;
    assign credit_return = 1'b0;
    assign read_ready = 1'b0;
    assign read_idle = 1'b1;
  end

  // quiet check for bist
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_idle <= 1'b0;
    end else begin
      port_idle <= queue_count == '0 && write_idle && read_idle;
    end
  end

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    !push || queue_count != COUNT_BITS'(QUEUE_DEPTH));

  a_grant_valid_head: assert property (@(posedge clk) disable iff (!rst_n)
    !grant || ($past(head_valid, 2) && queue_count != '0));

  a_head_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(head_valid && !grant && open) || head_valid);

  a_depth_legal: assert property (@(posedge clk)
    QUEUE_DEPTH >= 4 && QUEUE_DEPTH <= 12);

endmodule
