module dmc_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cfg_refresh_interval,
  input  logic [15:0] cfg_init_wait,
  input  logic        cmd_init,
  output logic        st_init_done,
  output logic        seq_apply_ok,
  output logic        seq_idle,

  output logic        pick_req,
  input  logic [4:0]  grant,
  input  logic [2:0]  pick_client,
  input  logic        pick_write,
  input  logic [19:0] pick_addr,

  output logic [4:0]  fetch,
  output logic [3:0]  fetch_beat,
  output logic        tag_push,
  output logic [2:0]  tag_client,

  output logic [13:0] dfi_address_p0,
  output logic [2:0]  dfi_bank_p0,
  output logic        dfi_ras_n_p0,
  output logic        dfi_cas_n_p0,
  output logic        dfi_we_n_p0,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cke_p0,
  output logic        dfi_odt_p0,
  output logic [13:0] dfi_address_p1,
  output logic [2:0]  dfi_bank_p1,
  output logic        dfi_ras_n_p1,
  output logic        dfi_cas_n_p1,
  output logic        dfi_we_n_p1,
  output logic        dfi_cs_n_p1,
  output logic        dfi_cke_p1,
  output logic        dfi_odt_p1,
  output logic        dfi_wrdata_en_p0,
  output logic        dfi_wrdata_en_p1,
  output logic        dfi_rddata_en_p0,
  output logic        dfi_rddata_en_p1,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

  // {ras_n, cas_n, we_n}
  localparam logic [2:0] CMD_NOP  = 3'b111;
  localparam logic [2:0] CMD_ACT  = 3'b011;
  localparam logic [2:0] CMD_WRA  = 3'b100;
  localparam logic [2:0] CMD_REF  = 3'b001;
  localparam logic [2:0] CMD_PREA = 3'b010;
  localparam logic [2:0] CMD_MRS  = 3'b000;

  localparam logic [4:0] WRITE_CLIENTS = 5'b11101;

  // Thresholds on step, the offset from the last pattern's start that the
  // next edge registers. A READ decoded now starts at step + 1, a WRITE
  // launched now at step + 2, a refresh at step + 1. Slot 16, READ to
  // WRITE 18, WRITE to READ 20, REFRESH 28, pick 3 cycles ahead.
  localparam logic [4:0] READ_AFTER_READ       = 5'd15;
  localparam logic [4:0] READ_AFTER_WRITE      = 5'd19;
  localparam logic [4:0] READ_AFTER_REFRESH    = 5'd27;
  localparam logic [4:0] WRITE_AFTER_READ      = 5'd16;
  localparam logic [4:0] WRITE_AFTER_WRITE     = 5'd14;
  localparam logic [4:0] WRITE_AFTER_REFRESH   = 5'd26;
  localparam logic [4:0] REFRESH_AFTER_PATTERN = 5'd15;
  localparam logic [4:0] REFRESH_AFTER_REFRESH = 5'd27;
  localparam logic [4:0] PICK_AFTER_PATTERN    = 5'd12;
  localparam logic [4:0] PICK_AFTER_REFRESH    = 5'd24;
  localparam logic [4:0] REF_STEP              = 5'd10;
  localparam logic [4:0] STEP_IDLE             = 5'd31;

  localparam logic [15:0] CKE_HIGH_WAIT = 16'd56;
  localparam logic [3:0]  INIT_LAST     = 4'd11;

  typedef enum logic [1:0] {
    INIT_IDLE,
    INIT_PHY,
    INIT_CKE_LOW,
    INIT_RUN
  } init_state_t;

  logic [4:0]  step;
  logic        last_write;
  logic        last_refresh;
  logic        pending;
  logic        launched;
  logic [12:0] act_row;
  logic [6:0]  cas_column;
  logic [5:1]  echo_read;
  logic [7:1]  echo_write;
  logic [2:0]  echo_bank [1:3];

  logic [15:0] refresh_count;
  logic        refresh_due;

  init_state_t init_state;
  logic [3:0]  init_step;
  logic [15:0] init_wait;
  logic        init_complete;
  logic        cke;
  logic        odt;
  logic        wrdata_en;
  logic        rddata_en;
  logic        p1_cas_n;
  logic        p1_auto_precharge;
  logic [6:0]  p1_column;
  logic [2:0]  p1_bank;

  logic        picked;
  logic        read_ok;
  logic        write_ok;
  logic        refresh_ok;
  logic        pick_ok;
  logic        read_start;
  logic        write_launch;
  logic        refresh_start;
  logic        refresh_expire;
  logic        refresh_near;
  logic        act_window;
  logic        act_now;
  logic        wra_now;
  logic        ref_now;
  logic        init_now;
  logic        init_wait_done;
  logic        pick_req_next;
  logic        command_busy;
  logic [2:0]  init_command;
  logic [2:0]  init_bank;
  logic [13:0] init_address;
  logic [15:0] init_gap;
  logic [2:0]  p0_command;
  logic [2:0]  p0_bank;
  logic [13:0] p0_address;

  // start rules
  assign picked = pending || grant != 5'd0;

  always_comb begin
    if (last_refresh) begin
      read_ok = step >= READ_AFTER_REFRESH;
      write_ok = step >= WRITE_AFTER_REFRESH;
      refresh_ok = step >= REFRESH_AFTER_REFRESH;
      pick_ok = step >= PICK_AFTER_REFRESH;
    end else if (last_write) begin
      read_ok = step >= READ_AFTER_WRITE;
      // a WRITE 17 cycles after a WRITE would put its ACT on the last WRA
      write_ok = step == WRITE_AFTER_WRITE || step > WRITE_AFTER_WRITE + 5'd1;
      refresh_ok = step >= REFRESH_AFTER_PATTERN;
      pick_ok = step >= PICK_AFTER_PATTERN;
    end else begin
      read_ok = step >= READ_AFTER_READ;
      write_ok = step >= WRITE_AFTER_READ;
      refresh_ok = step >= REFRESH_AFTER_PATTERN;
      pick_ok = step >= PICK_AFTER_PATTERN;
    end
  end

  assign read_start = picked && !pick_write && read_ok;
  assign write_launch = picked && pick_write && write_ok;
  assign refresh_start = refresh_due && !picked && !launched && refresh_ok;

  // pattern step and kind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      last_write <= 1'b0;
      last_refresh <= 1'b1;
      pending <= 1'b0;
      launched <= 1'b0;
    end else begin
      if (read_start || launched || refresh_start) begin
        step <= 5'd0;
        last_write <= launched;
        last_refresh <= refresh_start;
      end else if (step != STEP_IDLE) begin
        step <= step + 5'd1;
      end
      pending <= picked && !read_start && !write_launch;
      launched <= write_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start || launched) begin
      act_row <= pick_addr[19:7];
    end
    if (!last_refresh && step == 5'd1) begin
      cas_column <= pick_addr[6:0];
    end
  end

  // activates and their echo
  assign act_window = !last_refresh && step < 5'd15;
  assign act_now = act_window && !step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_read <= '0;
      echo_write <= '0;
    end else begin
      echo_read <= {echo_read[4:1], act_now && !last_write};
      echo_write <= {echo_write[6:1], act_now && last_write};
    end
  end

  always_ff @(posedge clk) begin
    echo_bank[1] <= step[3:1];
    echo_bank[2] <= echo_bank[1];
    echo_bank[3] <= echo_bank[2];
  end

  assign wra_now = echo_write[3];
  assign ref_now = last_refresh && step == REF_STEP;

  // refresh timer
  // refresh_near rises four cycles before the due edge D, because the pick
  // request and the arbiter's pick are each registered: no pick is taken at
  // D - 2 or later, and the refresh starts three cycles after D at the earliest.
  assign refresh_expire = st_init_done && refresh_count <= 16'd1;
  assign refresh_near = st_init_done && refresh_count <= 16'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_count <= '0;
      refresh_due <= 1'b0;
    end else begin
      if (!st_init_done || refresh_expire) begin
        refresh_count <= cfg_refresh_interval;
      end else begin
        refresh_count <= refresh_count - 16'd1;
      end
      refresh_due <= refresh_expire || (refresh_due && !refresh_start);
    end
  end

  // initialization steps
  always_comb begin
    init_command = CMD_MRS;
    init_bank = 3'd0;
    init_address = 14'h0000;
    init_gap = 16'd4;
    case (init_step)
      4'd0: begin
        init_command = CMD_PREA;
        init_address = 14'h0400;
      end
      4'd1: begin
        init_bank = 3'd2;
      end
      4'd2: begin
        init_bank = 3'd3;
      end
      4'd3: begin
        init_bank = 3'd1;
        init_address = 14'h0004;
      end
      4'd4: begin
        init_address = 14'h0953;
      end
      4'd5: begin
        init_command = CMD_PREA;
        init_address = 14'h0400;
      end
      4'd6: begin
        init_command = CMD_REF;
        init_gap = 16'd19;
      end
      4'd7: begin
        init_command = CMD_REF;
        init_gap = 16'd19;
      end
      4'd8: begin
        init_address = 14'h0853;
      end
      4'd9: begin
        init_bank = 3'd1;
        init_address = 14'h0384;
      end
      // closes 100 cycles after the DLL reset of step 4
      default: begin
        init_bank = 3'd1;
        init_address = 14'h0004;
        init_gap = 16'd46;
      end
    endcase
  end

  assign init_wait_done = init_wait <= 16'd1;
  assign init_now = init_state == INIT_RUN && init_wait_done && init_step != INIT_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_complete <= 1'b0;
    end else begin
      init_complete <= dfi_init_complete;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= INIT_IDLE;
      init_step <= '0;
      init_wait <= '0;
      cke <= 1'b0;
      dfi_init_start <= 1'b0;
      st_init_done <= 1'b0;
    end else begin
      case (init_state)
        INIT_IDLE: begin
          if (cmd_init && !st_init_done) begin
            init_state <= INIT_PHY;
            dfi_init_start <= 1'b1;
          end
        end
        INIT_PHY: begin
          if (init_complete) begin
            init_state <= INIT_CKE_LOW;
            init_wait <= cfg_init_wait;
            dfi_init_start <= 1'b0;
          end
        end
        INIT_CKE_LOW: begin
          if (init_wait_done) begin
            init_state <= INIT_RUN;
            init_wait <= CKE_HIGH_WAIT;
            cke <= 1'b1;
          end else begin
            init_wait <= init_wait - 16'd1;
          end
        end
        INIT_RUN: begin
          if (!init_wait_done) begin
            init_wait <= init_wait - 16'd1;
          end else if (init_step == INIT_LAST) begin
            init_state <= INIT_IDLE;
            st_init_done <= 1'b1;
          end else begin
            init_wait <= init_gap;
            init_step <= init_step + 4'd1;
          end
        end
      endcase
    end
  end

  // phase p0 command
  always_comb begin
    p0_command = CMD_NOP;
    p0_bank = 3'd0;
    p0_address = 14'h0000;
    if (act_now) begin
      p0_command = CMD_ACT;
      p0_bank = step[3:1];
      p0_address = {1'b0, act_row};
    end else if (wra_now) begin
      p0_command = CMD_WRA;
      p0_bank = echo_bank[3];
      p0_address = {3'b000, 1'b1, cas_column, 3'b000};
    end else if (ref_now) begin
      p0_command = CMD_REF;
    end else if (init_now) begin
      p0_command = init_command;
      p0_bank = init_bank;
      p0_address = init_address;
    end
  end

  // dfi output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_cs_n_p0 <= 1'b1;
      dfi_ras_n_p0 <= 1'b1;
      dfi_cas_n_p0 <= 1'b1;
      dfi_we_n_p0 <= 1'b1;
      dfi_bank_p0 <= '0;
      dfi_address_p0 <= '0;
      p1_cas_n <= 1'b1;
      p1_auto_precharge <= 1'b0;
      p1_column <= '0;
      p1_bank <= '0;
      odt <= 1'b0;
      wrdata_en <= 1'b0;
      rddata_en <= 1'b0;
    end else begin
      dfi_cs_n_p0 <= p0_command == CMD_NOP;
      dfi_ras_n_p0 <= p0_command[2];
      dfi_cas_n_p0 <= p0_command[1];
      dfi_we_n_p0 <= p0_command[0];
      dfi_bank_p0 <= p0_bank;
      dfi_address_p0 <= p0_address;
      p1_cas_n <= !echo_read[2];
      p1_auto_precharge <= echo_read[2];
      p1_column <= echo_read[2] ? cas_column : 7'd0;
      p1_bank <= echo_read[2] ? echo_bank[2] : 3'd0;
      odt <= echo_write[7:2] != 6'd0;
      wrdata_en <= echo_write[4] || echo_write[5];
      rddata_en <= echo_read[4] || echo_read[5];
    end
  end

  assign dfi_address_p1 = {3'b000, p1_auto_precharge, p1_column, 3'b000};
  assign dfi_bank_p1 = p1_bank;
  assign dfi_ras_n_p1 = 1'b1;
  assign dfi_cas_n_p1 = p1_cas_n;
  assign dfi_we_n_p1 = 1'b1;
  assign dfi_cs_n_p1 = p1_cas_n;
  assign dfi_cke_p0 = cke;
  assign dfi_cke_p1 = cke;
  assign dfi_odt_p0 = odt;
  assign dfi_odt_p1 = odt;
  assign dfi_wrdata_en_p0 = wrdata_en;
  assign dfi_wrdata_en_p1 = wrdata_en;
  assign dfi_rddata_en_p0 = rddata_en;
  assign dfi_rddata_en_p1 = rddata_en;

  // write data fetch and read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
      fetch_beat <= '0;
      tag_push <= 1'b0;
      tag_client <= '0;
    end else begin
      if (write_launch) begin
        fetch <= 5'(1 << pick_client) & WRITE_CLIENTS;
      end else if (fetch_beat == 4'd15) begin
        fetch <= '0;
      end
      if (fetch != 5'd0) begin
        fetch_beat <= fetch_beat + 4'd1;
      end
      tag_push <= read_start;
      if (read_start) begin
        tag_client <= pick_client;
      end
    end
  end

  // pick request and status
  assign pick_req_next = st_init_done && !refresh_due && !refresh_near && !picked && !launched && pick_ok;

  assign command_busy = picked || launched || refresh_start || act_window || echo_read[1] || echo_write[2:1] != 2'd0
                        || (last_refresh && step <= REF_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_req <= 1'b0;
      seq_apply_ok <= 1'b1;
      seq_idle <= 1'b1;
    end else begin
      pick_req <= pick_req_next;
      seq_apply_ok <= pick_req_next || !command_busy;
      seq_idle <= !(picked || launched || act_window || echo_read != 5'd0 || echo_write != 7'd0
                    || init_state != INIT_IDLE);
    end
  end

  // invariants
  logic act_out;
  logic wra_out;
  logic ref_out;
  logic rda_out;

  assign act_out = !dfi_cs_n_p0 && {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} == CMD_ACT;
  assign wra_out = !dfi_cs_n_p0 && {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} == CMD_WRA;
  assign ref_out = !dfi_cs_n_p0 && {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} == CMD_REF;
  assign rda_out = !dfi_cs_n_p1;

  a_p0_single: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({act_now, wra_now, ref_now, init_now}));

  a_start_single: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({read_start, launched, refresh_start}));

  a_pick_clean: assert property (@(posedge clk) disable iff (!rst_n)
    pick_req |-> st_init_done && !refresh_due && !pending && !launched);

  a_fetch_free: assert property (@(posedge clk) disable iff (!rst_n)
    write_launch |-> fetch == 5'd0 || fetch_beat == 4'd15);

  a_fetch_beat_idle: assert property (@(posedge clk) disable iff (!rst_n)
    fetch == 5'd0 |-> fetch_beat == 4'd0);

  a_data_one_way: assert property (@(posedge clk) disable iff (!rst_n)
    !(wrdata_en && rddata_en));

  a_odt_covers_data: assert property (@(posedge clk) disable iff (!rst_n)
    wrdata_en |-> odt);

  a_act_spaced: assert property (@(posedge clk) disable iff (!rst_n)
    act_out |-> !$past(act_out));

  for (genvar d = 1; d <= 4; d++) begin : g_turnaround
    a_write_to_read: assert property (@(posedge clk) disable iff (!rst_n)
      rda_out |-> !$past(wra_out, d));

    a_read_to_write: assert property (@(posedge clk) disable iff (!rst_n)
      wra_out |-> !$past(rda_out, d));
  end

  for (genvar d = 1; d <= 8; d++) begin : g_row_cycle
    a_same_bank: assert property (@(posedge clk) disable iff (!rst_n)
      act_out |-> !($past(act_out, d) && $past(dfi_bank_p0, d) == dfi_bank_p0));
  end

  // no activate within 17 cycles after a refresh
  for (genvar d = 1; d <= 9; d++) begin : g_refresh
    a_refresh_gap: assert property (@(posedge clk) disable iff (!rst_n)
      act_out |-> !$past(ref_out, d) && !$past($past(ref_out, 8), d));
  end

endmodule
