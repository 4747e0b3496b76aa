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

  input  logic        credit_return,
  output logic        deliver_valid,
  output logic [63:0] deliver_data
);

  // the port's six prefetch registers and its output register. they are all
  // free when an atom starts, so beats 0 to 6 leave in their fill cycle and
  // only beats 7 to 15 can wait here
  localparam logic [2:0] OUTPUT_SLOTS = 3'd7;
  localparam int KEPT_BEATS = 16 - OUTPUT_SLOTS;

  logic [71:0] write_atom [16];
  logic [63:0] read_atom [KEPT_BEATS];
  logic [3:0]  fetch_beat_pipe [2];
  logic [3:0]  fill_beat;
  logic [3:0]  send_beat;
  logic [3:0]  kept_beat;
  logic [2:0]  outstanding;
  logic        waiting;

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
    end else if (fill) begin
      fill_beat <= fill_beat + 4'd1;
    end
  end

  for (genvar k = 0; k < KEPT_BEATS; k++) begin : g_read_beat
    logic beat_clk;
    logic [63:0] value;

    dmc_clock_gate u_gate (
      .clk     (clk),
      .enable  (fill && fill_beat == 4'(k) + 4'(OUTPUT_SLOTS)),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      value <= fill_data;
    end

    assign read_atom[k] = value;
  end

  // delivery in arrival order while the port has a free output slot. a beat
  // goes out in its fill cycle, or waits here until the client takes one
  assign waiting = send_beat != fill_beat;
  assign deliver_valid = outstanding != OUTPUT_SLOTS && (waiting || fill);
  assign kept_beat = send_beat - 4'(OUTPUT_SLOTS);
  assign deliver_data = waiting ? read_atom[kept_beat] : fill_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_beat <= '0;
      outstanding <= '0;
    end else begin
      if (deliver_valid) begin
        send_beat <= send_beat + 4'd1;
      end
      outstanding <= outstanding + 3'(deliver_valid) - 3'(credit_return);
    end
  end

  a_fetch_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch || fetch_beat == 4'd0 || ($past(fetch) && fetch_beat == $past(fetch_beat) + 4'd1));

  a_fetch_whole_atom: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(fetch) || $past(fetch_beat) == 4'd15 || (fetch && fetch_beat == $past(fetch_beat) + 4'd1));

  a_intake_behind_fetch: assert property (@(posedge clk) disable iff (!rst_n)
    !intake_valid || !$past(fetch, 2) || $past(fetch_beat, 2) >= intake_beat);

  // sixteen beats waiting would read as none
  a_fill_behind_send: assert property (@(posedge clk) disable iff (!rst_n)
    !fill || deliver_valid || fill_beat + 4'd1 != send_beat);

  a_early_beat_sent: assert property (@(posedge clk) disable iff (!rst_n)
    !fill || fill_beat >= 4'(OUTPUT_SLOTS) || (deliver_valid && !waiting));

  a_credit_returned: assert property (@(posedge clk) disable iff (!rst_n)
    !credit_return || outstanding != '0);

endmodule
