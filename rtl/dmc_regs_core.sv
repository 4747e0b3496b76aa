module dmc_regs_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         commit_req,
  input  logic [100:0] commit_set,
  output logic         commit_ack,

  output logic         status_req,
  output logic [23:0]  status_set,
  input  logic         status_ack,

  input  logic         seq_apply_ok,
  input  logic         bist_active,

  input  logic         st_init_done,
  input  logic         st_bist_busy,
  input  logic         st_bist_done,
  input  logic         st_bist_refused,
  input  logic [14:0]  st_bist_fail,
  input  logic [4:0]   wlast_error,

  output logic         cfg_enable,
  output logic [44:0]  cfg_rate,
  output logic [19:0]  cfg_burst,
  output logic [15:0]  cfg_refresh_interval,
  output logic [15:0]  cfg_init_wait,
  output logic         cmd_init,
  output logic         cmd_bist,
  output logic         cmd_clear
);

  localparam logic [15:0] REFRESH_DEFAULT = 16'd1092;
  localparam logic [15:0] INIT_WAIT_DEFAULT = 16'd28000;
  localparam logic [19:0] BURST_DEFAULT = {5{4'd1}};

  logic         commit_req_sync;
  logic         status_ack_sync;

  logic [1:0]   hold_count;
  logic         stage_load;
  logic         apply;
  logic         stage_clk;
  logic         apply_clk;
  logic         in_reset;
  logic [100:0] stage_set;
  logic [3:0]   stage_ctrl;

  logic [4:0]   wlast_sticky;
  logic         status_load;
  logic         status_clk;

  // crossings from the apb side
  dmc_sync #(.WIDTH(1)) u_commit_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  dmc_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // commit qualification
  // the set is staged on the first cycle the request is seen and applied no
  // earlier than three cycles later, so a request that an apb reset dropped
  // while it was being staged is gone from the synchronizer before the apply
  assign stage_load = commit_req_sync & ~commit_ack & (hold_count == 2'd0);
  assign apply = commit_req_sync & ~commit_ack & (hold_count == 2'd3) & seq_apply_ok & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
      commit_ack <= 1'b0;
    end else begin
      if (!commit_req_sync) begin
        hold_count <= 2'd0;
      end else if (!commit_ack && hold_count != 2'd3) begin
        hold_count <= hold_count + 2'd1;
      end
      if (apply) begin
        commit_ack <= 1'b1;
      end else if (!commit_req_sync) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // staging copy
  dmc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_set <= commit_set;
  end

  assign stage_ctrl = stage_set[100:97];

  // applied copy
  // the bank is also clocked in reset, so that a simulation that starts with
  // reset already low, and so sees no reset edge, still loads the defaults
  assign in_reset = ~rst_n;

  dmc_clock_gate u_apply_gate (
    .clk     (clk),
    .enable  (apply | in_reset),
    .scan_en (scan_en),
    .gclk    (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_refresh_interval <= REFRESH_DEFAULT;
      cfg_init_wait <= INIT_WAIT_DEFAULT;
      cfg_burst <= BURST_DEFAULT;
      cfg_rate <= '0;
    end else begin
      cfg_enable <= stage_ctrl[0];
      cfg_refresh_interval <= stage_set[96:81];
      cfg_init_wait <= stage_set[80:65];
      cfg_burst <= stage_set[64:45];
      cfg_rate <= stage_set[44:0];
    end
  end

  // one pulse per applied commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_init <= 1'b0;
      cmd_bist <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_init <= apply & stage_ctrl[1];
      cmd_bist <= apply & stage_ctrl[2];
      cmd_clear <= apply & stage_ctrl[3];
    end
  end

  // sticky write atom errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wlast_sticky <= '0;
    end else begin
      wlast_sticky <= (wlast_sticky & ~{5{cmd_clear}}) | wlast_error;
    end
  end

  // status snapshot
  assign status_load = ~status_req & ~status_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else begin
      if (status_load) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end
    end
  end

  // no snapshot in reset: the reset drops the request, and the apb side can
  // still capture for up to three apb_pclk edges, which a reset outlasts
  dmc_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_load & rst_n),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_set <= {st_bist_fail,
                   wlast_sticky,
                   st_bist_refused,
                   st_bist_done,
                   st_bist_busy,
                   st_init_done};
  end

  // handshake invariants
  a_apply_held: assert property (@(posedge clk) disable iff (!rst_n)
    apply |-> $past(commit_req_sync, 1) && $past(commit_req_sync, 2) && $past(commit_req_sync, 3));

  a_apply_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    apply |-> !bist_active && seq_apply_ok);

  a_stage_held: assert property (@(posedge clk) disable iff (!rst_n)
    hold_count != 2'd0 |=> $stable(stage_set));

  a_ack_follows_req: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(commit_ack) |-> $past(apply));

  a_status_held: assert property (@(posedge clk) disable iff (!rst_n)
    status_req && $past(status_req) |-> $stable(status_set));

  a_status_reset_held: assert property (@(posedge clk)
    !rst_n |=> $stable(status_set));

endmodule
