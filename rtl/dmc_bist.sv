module dmc_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_bist,
  input  logic        cmd_clear,
  input  logic        cfg_enable,
  input  logic [4:0]  port_idle,
  input  logic        fanout_idle,
  input  logic        seq_idle,
  input  logic [14:0] bist_fail,

  output logic        bist_active,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_wdata,
  output logic        bist_cmp,
  output logic        bist_expect,

  output logic        st_bist_busy,
  output logic        st_bist_done,
  output logic        st_bist_refused,
  output logic [14:0] st_bist_fail
);

  // a start needs the core closed and idle for this many cycles in a row, so
  // that a handshake taken in the cycle cfg_enable fell has reached port_idle
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  // cycles with BIST_EN still high after the last read, so that every
  // buffer's compare has reached its bist_fail before the result is taken.
  // the buffers compare in two steps and set bist_fail at the end of the fifth
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  localparam logic [3:0] LEAVE_CYCLES = 4'd2;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  state_t      state;
  logic [2:0]  quiet_count;
  logic        quiet;
  logic        core_idle;
  logic [3:0]  wait_count;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic        has_write;
  logic        write_value;
  logic        read_value;
  logic        down;
  logic        next_down;
  logic        last_address;

  // quiet core check
  assign core_idle = (&port_idle) & fanout_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else begin
      if (cfg_enable || !core_idle || !seq_idle) begin
        quiet_count <= '0;
      end else if (quiet_count != QUIET_CYCLES) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  assign quiet = (quiet_count == QUIET_CYCLES) & ~cfg_enable & core_idle & seq_idle;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign has_write = (element != 3'd5);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign last_address = down ? (address == 8'd0) : (address == 8'hff);

  // sequence and broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      bist_active <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_cmp <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_bist && quiet) begin
            state <= SETUP;
            bist_active <= 1'b1;
          end
        end

        SETUP: begin
          state <= RUN;
          bist_en <= 1'b1;
          element <= 3'd0;
          address <= 8'd0;
          write_phase <= 1'b1;
        end

        RUN: begin
          bist_men <= 1'b1;
          bist_wen <= write_phase;
          bist_ren <= ~write_phase;
          bist_addr <= address;
          bist_wdata <= write_value;
          bist_cmp <= ~write_phase;
          bist_expect <= read_value;
          if (!write_phase && has_write) begin
            write_phase <= 1'b1;
          end else if (!last_address) begin
            address <= down ? address - 8'd1 : address + 8'd1;
            write_phase <= (element == 3'd0);
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            address <= next_down ? 8'hff : 8'h00;
            write_phase <= 1'b0;
          end else begin
            state <= DRAIN;
            wait_count <= '0;
          end
        end

        DRAIN: begin
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
          bist_cmp <= 1'b0;
          wait_count <= wait_count + 4'd1;
          if (wait_count == DRAIN_CYCLES - 4'd1) begin
            state <= LEAVE;
            bist_en <= 1'b0;
            wait_count <= '0;
          end
        end

        LEAVE: begin
          if (wait_count != LEAVE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else if (core_idle) begin
            state <= IDLE;
            bist_active <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_bist_done <= 1'b0;
      st_bist_refused <= 1'b0;
      st_bist_fail <= '0;
    end else begin
      if (state == LEAVE && wait_count == LEAVE_CYCLES && core_idle) begin
        st_bist_done <= 1'b1;
        st_bist_fail <= bist_fail;
      end else if (cmd_clear || (state == IDLE && cmd_bist && quiet)) begin
        st_bist_done <= 1'b0;
        st_bist_fail <= '0;
      end
      if (state == IDLE && cmd_bist && !quiet) begin
        st_bist_refused <= 1'b1;
      end else if (cmd_clear) begin
        st_bist_refused <= 1'b0;
      end
    end
  end

  assign st_bist_busy = bist_active;

  // sequencing invariants
  a_men_around_en: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_en) |-> !bist_men && !$past(bist_men));

  a_men_inside_en: assert property (@(posedge clk) disable iff (!rst_n)
    bist_men |-> bist_en);

  a_start_from_idle: assert property (@(posedge clk) disable iff (!rst_n)
    cmd_bist |-> state == IDLE);

  a_active_covers_en: assert property (@(posedge clk) disable iff (!rst_n)
    bist_en |-> bist_active);

endmodule
