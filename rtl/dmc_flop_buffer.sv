module dmc_flop_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        intake_valid,
  input  logic [3:0]  intake_beat,
  input  logic [71:0] intake_data,
  output logic        atom_free,

  input  logic        fetch,
  input  logic [3:0]  fetch_beat,
  output logic [71:0] wbuf_data,

  input  logic        fill,
  input  logic [63:0] fill_data,
  output logic        fill_done,

  input  logic        deliver_read,
  input  logic [3:0]  deliver_beat,
  output logic        deliver_valid,
  output logic [63:0] deliver_data
);

  logic [71:0] write_atom [16];
  logic [63:0] read_atom [16];
  logic [3:0]  fetch_beat_pipe [2];
  logic [3:0]  fill_beat;

  // write atom, one gated bank per beat
  for (genvar k = 0; k < 16; k++) begin : g_write_beat
    logic beat_clk;
    logic [71:0] value;

    dmc_clock_gate u_gate (
      .clk     (clk),
      .enable  (intake_valid && intake_beat == 4'(k)),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      value <= intake_data;
    end

    assign write_atom[k] = value;
  end

  // fetch, presented three cycles after the strobe like a macro buffer
  always_ff @(posedge clk) begin
    fetch_beat_pipe[0] <= fetch_beat;
    fetch_beat_pipe[1] <= fetch_beat_pipe[0];
    wbuf_data <= write_atom[fetch_beat_pipe[1]];
  end

  // the slot is released at beat 0, not 15: fetches run one beat per cycle, so
  // the next atom's beat k reaches its bank at least five cycles after beat k was read
  // (a_intake_behind_fetch)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      atom_free <= 1'b0;
    end else begin
      atom_free <= fetch && fetch_beat == 4'd0;
    end
  end

  // read atom, filled in arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_beat <= '0;
      fill_done <= 1'b0;
    end else begin
      if (fill) begin
        fill_beat <= fill_beat + 4'd1;
      end
      fill_done <= fill;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_read_beat
    logic beat_clk;
    logic [63:0] value;

    dmc_clock_gate u_gate (
      .clk     (clk),
      .enable  (fill && fill_beat == 4'(k)),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      value <= fill_data;
    end

    assign read_atom[k] = value;
  end

  // delivery, same latency as a macro capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_valid <= 1'b0;
    end else begin
      deliver_valid <= deliver_read;
    end
  end

  always_ff @(posedge clk) begin
    deliver_data <= read_atom[deliver_beat];
  end

  a_fetch_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch || fetch_beat == 4'd0 || ($past(fetch) && fetch_beat == $past(fetch_beat) + 4'd1));

  a_fetch_whole_atom: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(fetch) || $past(fetch_beat) == 4'd15 || (fetch && fetch_beat == $past(fetch_beat) + 4'd1));

  a_intake_behind_fetch: assert property (@(posedge clk) disable iff (!rst_n)
    !intake_valid || !$past(fetch, 2) || $past(fetch_beat, 2) >= intake_beat);

endmodule
