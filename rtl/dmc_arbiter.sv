module dmc_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  head_valid,
  input  logic [4:0]  head_write,
  input  logic [99:0] head_addr,

  input  logic [44:0] cfg_rate,
  input  logic [19:0] cfg_burst,

  input  logic        pick_req,
  input  logic        tag_pop,
  output logic [4:0]  grant,
  output logic [2:0]  pick_client,
  output logic        pick_write,
  output logic [19:0] pick_addr
);

  localparam logic [15:0] ATOM = 16'd4096;

  logic [4:0]  mirror_valid;
  logic [4:0]  mirror_write;
  logic [19:0] mirror_addr [5];
  logic [15:0] credit [5];
  logic [2:0]  read_count;
  logic        read_full;

  logic [4:0]  eligible;
  logic [4:0]  winner;
  logic [2:0]  winner_index;
  logic [15:0] gained [5];
  logic [15:0] spent [5];
  logic [15:0] cap [5];
  logic [15:0] credit_next [5];
  logic        winner_write;
  logic [19:0] winner_addr;
  logic [2:0]  read_count_next;

  // head mirror
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_valid <= '0;
    end else begin
      mirror_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    mirror_write <= head_write;
    for (int c = 0; c < 5; c++) begin
      mirror_addr[c] <= head_addr[20*c +: 20];
    end
  end

  // reads picked and not yet popped at the fanout, which holds four tags. the
  // count takes the registered grant rather than the winner, to keep the pick
  // path short, which is exact since no pick follows its own grant
  assign read_count_next = read_count + 3'(grant != 5'd0 && !pick_write) - 3'(tag_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_full <= 1'b0;
    end else begin
      read_count <= read_count_next;
      read_full <= read_count_next == 3'd4;
    end
  end

  // eligibility and priority pick
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      eligible[c] = mirror_valid[c] && (mirror_write[c] || !read_full) && (credit[c][15:12] != 4'd0);
    end
  end

  always_comb begin
    winner = '0;
    winner_index = 3'd0;
    if (pick_req && grant == 5'd0) begin
      for (int c = 4; c >= 0; c--) begin
        if (eligible[c]) begin
          winner = 5'(1 << c);
          winner_index = 3'(c);
        end
      end
    end
  end

  always_comb begin
    winner_write = 1'b0;
    winner_addr = '0;
    for (int c = 0; c < 5; c++) begin
      winner_write = winner_write | (winner[c] & mirror_write[c]);
      winner_addr = winner_addr | ({20{winner[c]}} & mirror_addr[c]);
    end
  end

  // credit update
  // Both outcomes are formed from registered values, so the pick only
  // steers the final select.
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      gained[c] = credit[c] + {7'd0, cfg_rate[9*c +: 9]};
      spent[c] = gained[c] - ATOM;
      cap[c] = {cfg_burst[4*c +: 4], 12'd0};
      if (winner[c]) begin
        credit_next[c] = (spent[c] > cap[c]) ? cap[c] : spent[c];
      end else begin
        credit_next[c] = (gained[c] > cap[c]) ? cap[c] : gained[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 5; c++) begin
        credit[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 5; c++) begin
        credit[c] <= credit_next[c];
      end
    end
  end

  // grant and picked atom
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      pick_client <= '0;
      pick_write <= 1'b0;
    end else begin
      grant <= winner;
      if (winner != 5'd0) begin
        pick_client <= winner_index;
        pick_write <= winner_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (winner != 5'd0) begin
      pick_addr <= winner_addr;
    end
  end

  // invariants
  for (genvar c = 0; c < 5; c++) begin : g_check
    // the mirror shows a popped head two cycles late
    a_grant_spaced: assert property (@(posedge clk) disable iff (!rst_n)
      grant[c] |-> !$past(grant[c], 1) && !$past(grant[c], 2));

    // the sum with RATE never wraps
    a_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
      credit[c] <= 16'd61440);
  end

  a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(grant));

  a_read_count: assert property (@(posedge clk) disable iff (!rst_n)
    read_count <= 3'd4);

  a_pop_counted: assert property (@(posedge clk) disable iff (!rst_n)
    !tag_pop || read_count != '0);

endmodule
