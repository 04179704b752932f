// ----------------------------------------------------------------------------
// round_phases.sv
// Round phase lengths of the workload run
// ----------------------------------------------------------------------------

// The sign-off testbench may not look inside the design, so this harness
// holds it as a submodule and watches the sequencer from outside. Every
// event is sampled on the sequencer's own clock.

module round_phases;

  localparam int OVERWRITE  = 49225;
  localparam int ROUNDS     = 4;
  localparam int MAX_ROUNDS = 8;

  bolan_rrx_tb bench ();

  // ==========================================================================
  // Events of each round
  // ==========================================================================

  longint cycle = 0;
  longint tick_cycle;
  bit     tick_seen = 1'b0;
  bit     in_epoch = 1'b0;
  bit     failed = 1'b0;
  int     epoch = 0;
  int     rounds;
  int     measured = 0;
  int     full_epoch;
  longint full_end;
  longint full_length [MAX_ROUNDS];

  longint round_start  [MAX_ROUNDS];
  longint pass_start   [MAX_ROUNDS];
  longint last_sample  [MAX_ROUNDS];
  longint pass_done    [MAX_ROUNDS];
  longint est_start    [MAX_ROUNDS];
  longint est_done     [MAX_ROUNDS];
  longint regen_start  [MAX_ROUNDS];
  longint regen_done   [MAX_ROUNDS];
  longint round_end    [MAX_ROUNDS];

  function automatic void fail(string why);
    if (failed) return;
    failed = 1'b1;
    $display("ROUNDS FAIL %s", why);
  endfunction

  function automatic void clear_rounds();
    rounds = 0;
    for (int r = 0; r < MAX_ROUNDS; r++) begin
      round_start[r] = -1;
      pass_start[r]  = -1;
      last_sample[r] = -1;
      pass_done[r]   = -1;
      est_start[r]   = -1;
      est_done[r]    = -1;
      regen_start[r] = -1;
      regen_done[r]  = -1;
      round_end[r]   = -1;
    end
  endfunction

  // A round is complete when every event of its pass, estimation and
  // regeneration was seen in order
  function automatic bit complete(int r);
    return round_start[r] >= 0 && pass_start[r] > round_start[r] && last_sample[r] > pass_start[r]
        && pass_done[r] > last_sample[r] && est_start[r] > pass_done[r] && est_done[r] > est_start[r]
        && regen_start[r] > est_done[r] && regen_done[r] > regen_start[r] && round_end[r] > regen_done[r];
  endfunction

  // ==========================================================================
  // Epoch table
  // ==========================================================================

  function automatic void report_epoch(longint end_cycle);
    int     pass;
    int     groups;
    int     tail;
    int     est;
    int     regen;
    int     length;
    int     overhead;
    bit     full;

    if (rounds != ROUNDS) begin
      $display("epoch %0d: %0d rounds, not measured", epoch, rounds);
      return;
    end
    full = 1'b1;
    for (int r = 0; r < rounds; r++) full = full && complete(r);
    if (!full) begin
      $display("epoch %0d: a round without its pass, estimation or regeneration, not measured", epoch);
      return;
    end

    $display("epoch %0d: tick at core cycle %0d", epoch, tick_cycle);
    $display("  round  start   pass  groups  tail  est  regen  overhead  length    end");
    for (int r = 0; r < rounds; r++) begin
      pass     = int'(pass_done[r] - pass_start[r]);
      groups   = int'(last_sample[r] - pass_start[r]);
      tail     = int'(pass_done[r] - last_sample[r]);
      est      = int'(est_done[r] - est_start[r]);
      regen    = int'(regen_done[r] - regen_start[r]);
      length   = int'(round_end[r] - round_start[r]);
      overhead = length - pass - est - regen;
      $display("  %5d  %5d  %5d  %6d  %4d  %3d  %5d  %8d  %6d  %5d", r, round_start[r] - tick_cycle,
               pass, groups, tail, est, regen, overhead, length, round_end[r] - tick_cycle);
      full_length[r] = length;
    end
    $display("  rounds end %0d cycles after the epoch start, %0d before the overwrite at %0d",
             end_cycle - tick_cycle, OVERWRITE - (end_cycle - tick_cycle), OVERWRITE);
    measured = measured + 1;
    full_epoch = epoch;
    full_end = end_cycle - tick_cycle;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge bench.dut.u_ctl.u_seq.clk) begin : monitor
    int r;

    if (!bench.dut.u_ctl.u_seq.rst_n) begin
      in_epoch = 1'b0;
      tick_seen = 1'b0;
    end else begin
      if (bench.dut.u_ctl.u_seq.epoch_tick) begin
        tick_cycle = cycle;
        tick_seen = 1'b1;
      end

      // A tick held behind the rounds still dates its epoch
      if (bench.dut.u_ctl.u_seq.epoch_go && tick_seen) begin
        epoch = epoch + 1;
        in_epoch = 1'b1;
        tick_seen = 1'b0;
        clear_rounds();
      end

      if (in_epoch) begin
        r = rounds - 1;
        if (bench.dut.u_ctl.u_seq.st_check) begin
          if (r >= 0) round_end[r] = cycle;
          if (bench.dut.u_ctl.u_seq.start_ok) begin
            if (rounds == MAX_ROUNDS) fail($sformatf("more than %0d rounds in epoch %0d", MAX_ROUNDS, epoch));
            else rounds = rounds + 1;
            r = rounds - 1;
            round_start[r] = cycle;
          end
        end
        if (r >= 0) begin
          if (bench.dut.u_ctl.u_seq.pass_start) pass_start[r] = cycle;
          if (bench.dut.u_ctl.u_seq.st_pass && bench.dut.u_corr.stream_end) last_sample[r] = cycle;
          if (bench.dut.u_ctl.u_seq.st_pass && bench.dut.u_ctl.u_seq.pass_done) pass_done[r] = cycle;
          if (bench.dut.u_ctl.u_seq.est_start) est_start[r] = cycle;
          if (bench.dut.u_ctl.u_seq.st_est && bench.dut.u_ctl.u_seq.est_done) est_done[r] = cycle;
          if (bench.dut.u_ctl.u_seq.regen_start) regen_start[r] = cycle;
          if (bench.dut.u_ctl.u_seq.st_regen && bench.dut.u_ctl.u_seq.regen_done) regen_done[r] = cycle;
        end
        if (bench.dut.u_ctl.u_seq.rounds_end) begin
          if (r >= 0 && round_end[r] < 0) round_end[r] = cycle;
          report_epoch(cycle);
          in_epoch = 1'b0;
        end
      end
    end
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    if (measured == 0) fail($sformatf("none of %0d epochs ran %0d complete rounds", epoch, ROUNDS));
    if (!failed) begin
      $display("last measured epoch %0d: rounds of %0d, %0d, %0d and %0d cycles end at %0d, margin %0d",
               full_epoch, full_length[0], full_length[1], full_length[2], full_length[3],
               full_end, OVERWRITE - full_end);
      $display("ROUNDS PASS %0d of %0d epochs measured", measured, epoch);
    end
  end

endmodule
