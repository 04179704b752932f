// ----------------------------------------------------------------------------
// gate_reset_checks.sv
// Regional clock gates closed during core reset
// ----------------------------------------------------------------------------

// The check is bound into every clock gate by module name, so it is absent
// where the design is read flattened, as in the mutant runs.

module gate_reset_checks (
  input logic rst_n,
  input logic test_en,
  input logic gclk
);

  int resets      = 0;
  int reset_edges = 0;
  bit in_reset    = 1'b0;

  // Judged from the first falling edge of the reset, because a two-state
  // simulation starts the reset and the enable flop at zero before any reset
  // has acted
  always @(negedge rst_n) begin
    resets++;
    in_reset = 1'b1;
  end

  always @(posedge rst_n) in_reset = 1'b0;

  // The enable flop is reset, so the gate closes within half a cycle and its
  // clock may not rise again while the reset is asserted. In shift mode the
  // test enable keeps every gate open.
  always @(posedge gclk) begin
    if (in_reset && !test_en) begin
      reset_edges++;

      // One message per gate, the count follows at the end
      if (reset_edges == 1) $error("gated clock rises during core reset %0d at %0t", resets, $realtime);
    end
  end

  final begin
    $display("%m: %0d core resets, %0d rising edges of the gated clock during them", resets, reset_edges);
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind clock_gate gate_reset_checks gate_reset (
  .rst_n   (rst_n),
  .test_en (test_en),
  .gclk    (gclk)
);
