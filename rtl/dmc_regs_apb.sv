module dmc_regs_apb #(
  parameter int SAF_RATE_MAX = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         commit_req,
  output logic [100:0] commit_set,
  input  logic         commit_ack,

  input  logic         status_req,
  input  logic [23:0]  status_set,
  output logic         status_ack
);

  localparam logic [15:0] REFRESH_DEFAULT = 16'd1092;
  localparam logic [15:0] INIT_WAIT_DEFAULT = 16'd28000;
  localparam logic [8:0] SAF_RATE_LIMIT = SAF_RATE_MAX[8:0];

  logic        commit_ack_sync;
  logic        status_req_sync;
  logic        pending;

  logic        waiting;
  logic        access;
  logic        aligned;
  logic [9:0]  word;
  logic        sel_ctrl;
  logic        sel_commit;
  logic        sel_refresh;
  logic        sel_init_wait;
  logic [4:0]  sel_client;
  logic        sel_status;
  logic        sel_error;
  logic        sel_bist_fail;
  logic        sel_committed;
  logic        refuse;
  logic        write_now;
  logic [31:0] read_data;

  logic [3:0]  ctrl;
  logic [15:0] refresh_interval;
  logic [15:0] init_wait;
  logic [8:0]  rate [5];
  logic [3:0]  burst [5];
  logic [8:0]  saf_rate_write;
  logic [15:0] refresh_write;

  logic        refresh_clk;
  logic        init_wait_clk;
  logic [4:0]  client_clk;
  logic        in_reset;
  logic        status_clk;
  logic        status_load;
  logic [23:0] status_copy;

  // crossings from the core
  dmc_sync #(.WIDTH(1)) u_commit_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  dmc_sync #(.WIDTH(1)) u_status_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  // the set stays frozen until the core has dropped its acknowledge
  assign pending = commit_req | commit_ack_sync;

  // address decode
  assign access = apb_psel & apb_penable;
  assign aligned = (apb_paddr[1:0] == 2'b00);
  assign word = apb_paddr[11:2];
  assign sel_ctrl = aligned & (word == 10'h000);
  assign sel_commit = aligned & (word == 10'h001);
  assign sel_refresh = aligned & (word == 10'h002);
  assign sel_init_wait = aligned & (word == 10'h003);
  assign sel_status = aligned & (word == 10'h010);
  assign sel_error = aligned & (word == 10'h011);
  assign sel_bist_fail = aligned & (word == 10'h012);

  for (genvar c = 0; c < 5; c++) begin : g_sel_client
    assign sel_client[c] = aligned & (word == 10'(4 + c));
  end

  assign sel_committed = sel_ctrl | sel_commit | sel_refresh | sel_init_wait | (|sel_client);
  assign refuse = apb_pwrite & pending & sel_committed;

  // the refusal is decided in the last cycle before the access completes
  assign waiting = apb_psel & ~(apb_penable & apb_pready);
  assign write_now = access & apb_pready & apb_pwrite & ~apb_pslverr & ~pending;

  // read mux
  always_comb begin
    read_data = '0;
    if (sel_ctrl) begin
      read_data[3:0] = ctrl;
    end
    if (sel_commit) begin
      read_data[0] = pending;
    end
    if (sel_refresh) begin
      read_data[15:0] = refresh_interval;
    end
    if (sel_init_wait) begin
      read_data[15:0] = init_wait;
    end
    for (int c = 0; c < 5; c++) begin
      if (sel_client[c]) begin
        read_data[8:0] = rate[c];
        read_data[19:16] = burst[c];
      end
    end
    if (sel_status) begin
      read_data[3:0] = status_copy[3:0];
      read_data[4] = pending;
    end
    if (sel_error) begin
      read_data[4:0] = status_copy[8:4];
    end
    if (sel_bist_fail) begin
      read_data[14:0] = status_copy[23:9];
    end
  end

  // apb response
  // pready is low in reset, so an access waits for the release instead of
  // completing against registers that cannot take it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b1;
      if (waiting) begin
        apb_pslverr <= refuse;
      end else begin
        apb_pslverr <= 1'b0;
      end
      if (waiting & ~apb_pwrite) begin
        apb_prdata <= read_data;
      end
    end
  end

  // control and commit request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      commit_req <= 1'b0;
    end else begin
      if (write_now & sel_ctrl) begin
        ctrl <= apb_pwdata[3:0];
      end
      if (write_now & sel_commit & apb_pwdata[0]) begin
        commit_req <= 1'b1;
      end else if (commit_ack_sync) begin
        commit_req <= 1'b0;
      end
    end
  end

  // gated banks are also clocked in reset, so that a simulation that starts
  // with reset already low, and so sees no reset edge, still resets them
  assign in_reset = ~rst_n;

  // refresh interval clamp
  assign refresh_write = (apb_pwdata[15:0] > REFRESH_DEFAULT) ? REFRESH_DEFAULT : apb_pwdata[15:0];

  // wide configuration registers
  dmc_clock_gate u_refresh_gate (
    .clk     (clk),
    .enable  ((write_now & sel_refresh) | in_reset),
    .scan_en (scan_en),
    .gclk    (refresh_clk)
  );

  always_ff @(posedge refresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_interval <= REFRESH_DEFAULT;
    end else begin
      refresh_interval <= refresh_write;
    end
  end

  dmc_clock_gate u_init_wait_gate (
    .clk     (clk),
    .enable  ((write_now & sel_init_wait) | in_reset),
    .scan_en (scan_en),
    .gclk    (init_wait_clk)
  );

  always_ff @(posedge init_wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_wait <= INIT_WAIT_DEFAULT;
    end else begin
      init_wait <= apb_pwdata[15:0];
    end
  end

  // safety rate clamp
  assign saf_rate_write = (apb_pwdata[8:0] > SAF_RATE_LIMIT) ? SAF_RATE_LIMIT : apb_pwdata[8:0];

  for (genvar c = 0; c < 5; c++) begin : g_client
    dmc_clock_gate u_client_gate (
      .clk     (clk),
      .enable  ((write_now & sel_client[c]) | in_reset),
      .scan_en (scan_en),
      .gclk    (client_clk[c])
    );

    logic [8:0] rate_value;
    logic [3:0] burst_value;

    always_ff @(posedge client_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        rate_value <= '0;
        burst_value <= 4'd1;
      end else begin
        rate_value <= (c == 0) ? saf_rate_write : apb_pwdata[8:0];
        burst_value <= apb_pwdata[19:16];
      end
    end

    assign rate[c] = rate_value;
    assign burst[c] = burst_value;
  end

  assign commit_set = {ctrl,
                       refresh_interval,
                       init_wait,
                       burst[4], burst[3], burst[2], burst[1], burst[0],
                       rate[4], rate[3], rate[2], rate[1], rate[0]};

  // status copy from the core
  assign status_load = status_req_sync & ~status_ack;

  dmc_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_load | in_reset),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  // handshake invariants
  a_set_frozen: assert property (@(posedge clk) disable iff (!rst_n)
    pending |=> $stable(commit_set));

  a_req_rises_idle: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(commit_req) |-> !$past(commit_ack_sync));

  // the core's set is stable for an apb_pclk cycle either side of a capture,
  // a core reset included
  a_status_set_held: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    status_load |-> $stable(status_set));

  a_status_set_kept: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    status_load |=> $stable(status_set));

  a_refused_no_write: assert property (@(posedge clk) disable iff (!rst_n)
    access & apb_pslverr |-> !write_now);

endmodule
