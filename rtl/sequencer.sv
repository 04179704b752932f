// ----------------------------------------------------------------------------
// sequencer.sv
// Epoch and round sequencer on the ungated clock
// ----------------------------------------------------------------------------

module sequencer #(
  parameter int LANES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // Window
  input  logic        epoch_tick,
  output logic        res_start,
  output logic [23:0] res_base,
  output logic [11:0] res_len,
  input  logic        res_sent,
  output logic        res_end,
  output logic        reader_busy,

  // Correlator, estimator and regenerator
  output logic        pass_start,
  input  logic        pass_done,
  input  logic        det,
  input  logic        corr_busy,
  output logic        est_start,
  input  logic        est_done,
  input  logic        est_busy,
  output logic        regen_start,
  input  logic        regen_done,
  input  logic        regen_busy,

  // Settings of the running epoch
  input  logic        ctrl_enable,
  input  logic        epoch_enable,
  input  logic [2:0]  epoch_limit,
  input  logic        handled,

  // Steps for the gated epoch state
  output logic        epoch_go,
  output logic        step_setup,
  output logic        step_pass_end,
  output logic        step_decide1,
  output logic        step_decide2,
  output logic        step_decide3,
  output logic        step_commit,
  output logic [1:0]  round,
  output logic        deadline_miss,
  output logic        rounds_busy,
  output logic [2:0]  reads_authorized,
  output logic [2:0]  reads_done,

  // Regional clock requests
  output logic        corr_clk_req,
  output logic        win_clk_req,
  output logic        est_clk_req,
  output logic        ctl_clk_req
);

  // ==========================================================================
  // Round budget
  // ==========================================================================

  // The oldest sample of an epoch (H-2307) is overwritten when sample H+1789
  // is accepted, 49,225 cycles after the epoch starts at 27.5 cycles a
  // sample. Rounds end by DEADLINE, which leaves the residual reader 73 cycles
  // to take that sample. A group of the pass takes L+255 cycles and 6 of
  // window delay. The allowance covers the correlator pipeline (63), the
  // estimation (789), the regeneration with its subtraction (362) and the
  // sequencer's states (9), with 77 cycles to spare (specification 5.3).
  localparam int GROUPS      = (2048 + LANES - 1) / LANES;
  localparam int PASS        = GROUPS * (LANES + 261);
  localparam int ALLOWANCE   = 1300;
  localparam int BUDGET      = PASS + ALLOWANCE;
  localparam int DEADLINE    = 49152;
  localparam int START_LIMIT = DEADLINE - BUDGET;
  localparam int MAX_ROUNDS  = START_LIMIT / BUDGET + 1;

  // ==========================================================================
  // State
  // ==========================================================================

  // One-hot, one register per state
  logic st_idle;
  logic st_setup;
  logic st_check;
  logic st_pass;
  logic st_pass_end;
  logic st_est;
  logic st_decide1;
  logic st_decide2;
  logic st_decide3;
  logic st_commit;
  logic st_regen;

  logic        tick_pending;
  logic [2:0]  round_count;
  logic        limit_left;
  logic        may_run;
  logic        in_time;
  logic        start_ok;
  logic        rounds_end;
  logic        rounds_q;
  logic [15:0] elapsed;
  logic        late;

  assign epoch_go = st_idle & (epoch_tick | tick_pending);

  // A round starts only if every round so far could have taken its full
  // budget and it would still end in time. The elapsed count only trips
  // when a round overruns its budget.
  assign limit_left = round_count < epoch_limit;
  assign may_run = epoch_enable & ctrl_enable & limit_left;
  assign in_time = (round_count < 3'(MAX_ROUNDS)) & ~late;
  assign start_ok = may_run & in_time;
  assign rounds_end = (st_check & ~start_ok) | (st_pass_end & ~det);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_idle     <= 1'b1;
      st_setup    <= 1'b0;
      st_check    <= 1'b0;
      st_pass     <= 1'b0;
      st_pass_end <= 1'b0;
      st_est      <= 1'b0;
      st_decide1  <= 1'b0;
      st_decide2  <= 1'b0;
      st_decide3  <= 1'b0;
      st_commit   <= 1'b0;
      st_regen    <= 1'b0;
    end else begin
      st_idle     <= (st_idle & ~epoch_go) | rounds_end;
      st_setup    <= epoch_go;
      st_check    <= st_setup | (st_commit & ~handled) | (st_regen & regen_done);
      st_pass     <= (st_check & start_ok) | (st_pass & ~pass_done);
      st_pass_end <= st_pass & pass_done;
      st_est      <= (st_pass_end & det) | (st_est & ~est_done);
      st_decide1  <= st_est & est_done;
      st_decide2  <= st_decide1;
      st_decide3  <= st_decide2;
      st_commit   <= st_decide3;
      st_regen    <= (st_commit & handled) | (st_regen & ~regen_done);
    end
  end

  // Pending tick, round count and start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
      round_count  <= '0;
      pass_start   <= 1'b0;
      est_start    <= 1'b0;
      regen_start  <= 1'b0;
      rounds_q     <= 1'b0;
    end else begin
      if (epoch_go) begin
        tick_pending <= 1'b0;
      end else if (epoch_tick) begin
        tick_pending <= 1'b1;
      end
      if (st_setup) begin
        round_count <= '0;
      end else if (st_commit) begin
        round_count <= round_count + 3'd1;
      end
      pass_start  <= st_check & start_ok;
      est_start   <= st_pass_end & det;
      regen_start <= st_commit & handled;
      rounds_q    <= ~rounds_end & (~st_idle | epoch_go);
    end
  end

  assign round = round_count[1:0];

  // ==========================================================================
  // Deadline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
      late    <= 1'b0;
    end else begin
      if (epoch_tick) begin
        elapsed <= '0;
      end else if (elapsed != 16'hFFFF) begin
        elapsed <= elapsed + 16'd1;
      end
      late <= elapsed > 16'(START_LIMIT);
    end
  end

  // ==========================================================================
  // Residual reads
  // ==========================================================================

  // Reads are counted modulo 8: authorized when an epoch's rounds end,
  // started, and done. Range j covers samples j*2048-259 to j*2048+1788.
  // The next range is given while the one before it is still being sent,
  // which makes the reader continue its run without the request latency.
  // At most two ranges are in the reader, and each ends when the port has
  // taken its last word.
  logic [2:0]  reads_started;
  logic [2:0]  reads_open;
  logic        res_pending;
  logic        res_room;
  logic        res_first;
  logic        sent_first;
  logic [10:0] sent_count;
  logic        sent_last;
  logic [12:0] res_block;

  assign res_pending = reads_authorized != reads_started;
  assign reads_open  = reads_started - reads_done;
  assign res_room    = (reads_open[2:1] == 2'b00);
  assign sent_last   = (sent_count == (sent_first ? 11'd1788 : 11'd2047));
  assign res_end     = res_sent & sent_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_authorized <= '0;
      reads_started    <= '0;
      reads_done       <= '0;
      res_start        <= 1'b0;
      res_first        <= 1'b1;
      sent_first       <= 1'b1;
      sent_count       <= '0;
      res_block        <= '0;
    end else begin
      if (rounds_end) begin
        reads_authorized <= reads_authorized + 3'd1;
      end
      res_start <= res_pending & res_room & ~res_start;
      if (res_start) begin
        reads_started <= reads_started + 3'd1;
        res_first     <= 1'b0;
        if (!res_first) begin
          res_block <= res_block + 13'd1;
        end
      end
      if (res_sent) begin
        sent_count <= sent_last ? '0 : sent_count + 11'd1;
      end
      if (res_end) begin
        reads_done <= reads_done + 3'd1;
        sent_first <= 1'b0;
      end
    end
  end

  assign res_base = res_first ? 24'd0 : {res_block, 11'd1789};
  assign res_len  = res_first ? 12'd1789 : 12'd2048;

  // ==========================================================================
  // Steps and status
  // ==========================================================================

  assign step_setup    = st_setup;
  assign step_pass_end = st_pass_end;
  assign step_decide1  = st_decide1;
  assign step_decide2  = st_decide2;
  assign step_decide3  = st_decide3;
  assign step_commit   = st_commit;
  assign deadline_miss = st_check & may_run & ~in_time;
  assign rounds_busy   = ~st_idle;
  assign reader_busy   = res_pending | res_start | (reads_open != 3'd0);

  // ==========================================================================
  // Clock requests
  // ==========================================================================

  // Each request opens its gate for the edge after next, so it is raised in
  // the cycle before the state that needs the edge. Requests may stay up one
  // cycle longer than needed, which costs an edge and keeps them shallow.
  assign corr_clk_req = st_check | st_pass | corr_busy;
  assign est_clk_req  = st_pass_end | st_est | st_commit | st_regen | est_busy | regen_busy;
  assign win_clk_req  = rounds_q | res_pending;
  assign ctl_clk_req  = epoch_go | st_setup | (st_pass & pass_done) | (st_est & est_done)
                      | st_decide1 | st_decide2 | st_decide3 | st_commit | (st_regen & regen_done);

endmodule
