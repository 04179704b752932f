// ----------------------------------------------------------------------------
// regen_timing_checks.sv
// Regenerator end-of-burst timing in the receiver
// ----------------------------------------------------------------------------

// The checks are bound into the units by module name, so they are absent
// where the design is read flattened, as in the mutant runs.

package regen_timing_pkg;

  logic wb_active;
  bit   write_back_bound;

endpackage

// ============================================================================
// Write-back mirror
// ============================================================================

module regen_write_back_mirror (
  input logic wb_active
);

  initial regen_timing_pkg::write_back_bound = 1'b1;

  always @* regen_timing_pkg::wb_active = wb_active;

endmodule

// ============================================================================
// Timing rows
// ============================================================================

module regen_timing_checks (
  input logic clk,
  input logic rst_n,
  input logic regen_start,
  input logic busy,
  input logic sub_done,
  input logic regen_done
);

  // Each row allows its cycle and the next, which depends on the writer's
  // slot. A +NAME=N plusarg moves a row to N or N+1.
  int write_back_cycle  = 359;
  int window_done_cycle = 360;
  int done_cycle        = 361;

  // Each plusarg is read into a scratch variable and copied only on a match,
  // because Verilator 5.046 also writes the target when none is given.
  initial begin
    int value;

    if ($value$plusargs("regen_last_write_back=%d", value)) write_back_cycle = value;
    if ($value$plusargs("regen_window_done=%d", value)) window_done_cycle = value;
    if ($value$plusargs("regen_done=%d", value)) done_cycle = value;
  end

  // Cycle 0 is the rising edge that samples regen_start with the
  // regenerator idle, and an event is in cycle n when its signal is high at
  // the n-th edge after that. The gate ahead of clk opens only for edge 0,
  // so the signals are read at rising edges, before they change.
  int cycle       = -1;
  int write_back  = -1;
  int window_done = -1;
  int regens      = 0;
  int seen_write_back [2];
  int seen_window_done [2];
  int seen_done [2];

  function automatic bit in_row(int measured, int expected);
    return measured == expected || measured == expected + 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle = -1;
    end else if (regen_start && !busy) begin
      cycle       = 0;
      write_back  = -1;
      window_done = -1;
    end else if (cycle >= 0) begin
      cycle++;
      if (regen_timing_pkg::wb_active) write_back = cycle;
      if (sub_done) window_done = cycle;

      if (regen_done) begin
        regens++;

        write_back_bound: assert (regen_timing_pkg::write_back_bound)
          else $error("no write-back mirror is bound into win_subtract");
        write_back_row: assert (in_row(write_back, write_back_cycle))
          else $error("regeneration %0d: last write-back in cycle %0d, expected %0d or %0d",
                      regens, write_back, write_back_cycle, write_back_cycle + 1);
        window_done_row: assert (in_row(window_done, window_done_cycle))
          else $error("regeneration %0d: sub_done in cycle %0d, expected %0d or %0d",
                      regens, window_done, window_done_cycle, window_done_cycle + 1);
        done_row: assert (in_row(cycle, done_cycle))
          else $error("regeneration %0d: regen_done in cycle %0d, expected %0d or %0d",
                      regens, cycle, done_cycle, done_cycle + 1);

        if (in_row(write_back, write_back_cycle)) seen_write_back[write_back - write_back_cycle]++;
        if (in_row(window_done, window_done_cycle)) seen_window_done[window_done - window_done_cycle]++;
        if (in_row(cycle, done_cycle)) seen_done[cycle - done_cycle]++;
        cycle = -1;
      end
    end
  end

  final begin
    $display("regenerator timing, %0d regenerations: last write-back %0d (%0d) or %0d (%0d), window done %0d (%0d) or %0d (%0d), done %0d (%0d) or %0d (%0d)",
             regens,
             write_back_cycle, seen_write_back[0], write_back_cycle + 1, seen_write_back[1],
             window_done_cycle, seen_window_done[0], window_done_cycle + 1, seen_window_done[1],
             done_cycle, seen_done[0], done_cycle + 1, seen_done[1]);
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind win_subtract regen_write_back_mirror regen_write_back (
  .wb_active (wb_active)
);

bind regenerator regen_timing_checks regen_timing (
  .clk         (clk),
  .rst_n       (rst_n),
  .regen_start (regen_start),
  .busy        (busy),
  .sub_done    (sub_done),
  .regen_done  (regen_done)
);
