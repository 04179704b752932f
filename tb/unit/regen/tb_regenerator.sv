// ----------------------------------------------------------------------------
// tb_regenerator.sv
// Unit testbench of the regenerator against the model
// ----------------------------------------------------------------------------

module tb_regenerator;

  localparam int SAMPLES   = 264;
  localparam int MAX_CASES = 256;
  localparam int IDLE_GAP  = 40;
  localparam int LATENCY   = 7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         regen_start = 1'b0;
  logic [23:0]  t_floor = '0;
  logic [4:0]   frac = '0;
  logic [15:0]  dop = '0;
  logic [15:0]  amp_i = '0;
  logic [15:0]  amp_q = '0;
  logic [255:0] sig = '0;
  logic         strm_start;
  logic [23:0]  strm_base;
  logic [9:0]   strm_len;
  logic         strm_sub;
  logic         regen_valid;
  logic [31:0]  regen_data;
  logic         sub_done = 1'b0;
  logic         regen_done;
  logic         busy;
  logic         est_nco_load = 1'b0;
  logic [23:0]  est_nco_phase0 = '0;
  logic [23:0]  est_nco_inc = '0;
  logic         est_nco_step = 1'b0;
  logic [15:0]  nco_cos;
  logic [15:0]  nco_sin;
  logic         nco_valid;

  regenerator u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .regen_start    (regen_start),
    .t_floor        (t_floor),
    .frac           (frac),
    .dop            (dop),
    .amp_i          (amp_i),
    .amp_q          (amp_q),
    .sig            (sig),
    .strm_start     (strm_start),
    .strm_base      (strm_base),
    .strm_len       (strm_len),
    .strm_sub       (strm_sub),
    .regen_valid    (regen_valid),
    .regen_data     (regen_data),
    .sub_done       (sub_done),
    .regen_done     (regen_done),
    .busy           (busy),
    .est_nco_load   (est_nco_load),
    .est_nco_phase0 (est_nco_phase0),
    .est_nco_inc    (est_nco_inc),
    .est_nco_step   (est_nco_step),
    .nco_cos        (nco_cos),
    .nco_sin        (nco_sin),
    .nco_valid      (nco_valid)
  );

  always #6.0605 clk = ~clk;

  // --------------------------------------------------------------------------
  // Borrowed NCO
  // --------------------------------------------------------------------------

  // Random requests run on the borrow port at all times. A reference NCO takes
  // them only while the regenerator is idle. Requests are launched on the
  // falling edge, so the load is held high until the edge after busy falls,
  // and every idle run starts with a load, as the estimator's do.
  logic        reference_load;
  logic        reference_step;
  logic [15:0] reference_cos;
  logic [15:0] reference_sin;
  logic        reference_valid;
  logic        was_busy = 1'b1;
  int          idle_cycles = 0;
  int          borrowed = 0;

  assign reference_load = est_nco_load && !busy;
  assign reference_step = est_nco_step && !busy;

  nco u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (reference_load),
    .phase0    (est_nco_phase0),
    .inc       (est_nco_inc),
    .step      (reference_step),
    .cos_q     (reference_cos),
    .sin_q     (reference_sin),
    .out_valid (reference_valid)
  );

  always @(negedge clk) begin
    est_nco_load   <= busy || was_busy || $urandom_range(19) == 0;
    was_busy       <= busy;
    est_nco_step   <= $urandom_range(1);
    est_nco_phase0 <= 24'($urandom);
    est_nco_inc    <= 24'($urandom);
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  string        case_file;
  string        sig_file;
  string        expect_file;
  int           cases;
  logic [79:0]  parameters [MAX_CASES];
  logic [255:0] signatures [MAX_CASES];
  logic [31:0]  expected [MAX_CASES * SAMPLES];

  initial begin
    if (!$value$plusargs("cases=%s", case_file) || !$value$plusargs("sigs=%s", sig_file)
        || !$value$plusargs("expect=%s", expect_file) || !$value$plusargs("count=%d", cases)) begin
      $fatal(1, "usage: +cases=FILE +sigs=FILE +expect=FILE +count=N");
    end
    if (cases > MAX_CASES) begin
      $fatal(1, "more than %0d cases", MAX_CASES);
    end
    $readmemh(case_file, parameters);
    $readmemh(sig_file, signatures);
    $readmemh(expect_file, expected);
  end

  // --------------------------------------------------------------------------
  // Interface checks
  // --------------------------------------------------------------------------

  int errors = 0;
  int current = 0;
  int received = 0;
  int start_seen = 0;
  int since_start = 0;
  int done_seen = 0;
  int sub_sent = 0;
  int longest = 0;
  int elapsed = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR case %0d: %s", current, text);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      idle_cycles = busy ? 0 : idle_cycles + 1;
      if (reference_valid) begin
        borrowed++;
        if (!nco_valid || nco_cos !== reference_cos || nco_sin !== reference_sin) begin
          fail($sformatf("borrowed NCO %b %h %h, reference %h %h (busy %b idle %0d t %0t)", nco_valid, nco_cos, nco_sin,
                         reference_cos, reference_sin, busy, idle_cycles, $time));
        end
      end else if (nco_valid && idle_cycles > LATENCY) begin
        fail("borrowed NCO answer without a borrowed step");
      end
      elapsed++;
      since_start++;
      if (strm_start) begin
        start_seen++;
        since_start = 0;
        if (strm_base !== t_floor - 24'd4) fail($sformatf("strm_base %h", strm_base));
        if (strm_len !== 10'd264) fail($sformatf("strm_len %0d", strm_len));
        if (strm_sub !== 1'b1) fail("strm_sub low");
      end else if (strm_base !== '0 || strm_len !== '0 || strm_sub !== 1'b0) begin
        fail("stream request not zero while idle");
      end
      if (regen_valid) begin
        if (start_seen != 1) fail("regen word without a stream start");
        if (received == 0 && since_start > 4) fail($sformatf("first word %0d cycles after strm_start", since_start));
        if (regen_data !== expected[current * SAMPLES + received]) begin
          fail($sformatf("word %0d: %h, expected %h", received, regen_data,
                         expected[current * SAMPLES + received]));
        end
        received++;
      end else if (received > 0 && received < SAMPLES) begin
        fail($sformatf("gap after word %0d", received));
        received = SAMPLES;
      end
      if (regen_done) begin
        done_seen++;
        if (!sub_sent) fail("regen_done before sub_done");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Regeneration timing
  // --------------------------------------------------------------------------

  // Cycle 0 is the edge that samples regen_start while busy is low, and an
  // event is in cycle n when its signal is high at the n-th edge after that.
  // A +NAME=N plusarg replaces one expected cycle.
  localparam int EVENTS = 9;

  string event_name [EVENTS];
  int    expected_cycle [EVENTS];
  int    measured_cycle [EVENTS];
  int    cycle = -1;
  int    sub_done_cycle = -1;

  // Each plusarg is read into a scratch variable and copied only on a match,
  // because Verilator 5.046 also writes the target when none is given.
  initial begin
    int value;

    event_name = '{
      "cordic_first",
      "cordic_last",
      "cordic_done",
      "taps_first",
      "taps_last",
      "stream_request",
      "first_word",
      "last_word",
      "done_after_sub_done"
    };
    expected_cycle = '{1, 64, 66, 68, 80, 90, 92, 355, 1};
    for (int i = 0; i < EVENTS; i++) begin
      if ($value$plusargs({event_name[i], "=%d"}, value)) expected_cycle[i] = value;
    end
  end

  task automatic note_first(input int index, input logic level);
    if (level && measured_cycle[index] < 0) measured_cycle[index] = cycle;
  endtask

  task automatic note_last(input int index, input logic level);
    if (level) measured_cycle[index] = cycle;
  endtask

  always @(posedge clk) begin
    if (rst_n && regen_start && !busy) begin
      cycle          = 0;
      sub_done_cycle = -1;
      measured_cycle = '{default: -1};
    end else if (cycle >= 0) begin
      cycle++;
    end
    if (cycle >= 0) begin
      note_first(0, u_dut.u_cordic.running);
      note_last(1, u_dut.u_cordic.running);
      note_last(2, u_dut.u_cordic.done);
      note_first(3, u_dut.tap_issue_q[0]);
      note_last(4, u_dut.tap_issue_q[4]);
      note_last(5, strm_start);
      note_first(6, regen_valid);
      note_last(7, regen_valid);
      if (sub_done) sub_done_cycle = cycle;
      if (regen_done && sub_done_cycle >= 0) measured_cycle[8] = cycle - sub_done_cycle;
    end
  end

  task automatic check_timing();
    for (int i = 0; i < EVENTS; i++) begin
      if (measured_cycle[i] != expected_cycle[i]) begin
        fail($sformatf("timing %s %0d, expected %0d", event_name[i], measured_cycle[i], expected_cycle[i]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (current = 0; current < cases; current++) begin
      repeat (IDLE_GAP) @(negedge clk);
      received   = 0;
      start_seen = 0;
      done_seen  = 0;
      sub_sent   = 0;
      elapsed    = 0;
      @(negedge clk);
      {t_floor, frac, dop, amp_i, amp_q} = {parameters[current][78:55], parameters[current][52:48],
                                            parameters[current][47:32], parameters[current][31:16],
                                            parameters[current][15:0]};
      sig         = signatures[current];
      regen_start = 1'b1;
      @(negedge clk);
      regen_start = 1'b0;
      if (!busy) fail("busy low after regen_start");
      while (received < SAMPLES && elapsed < 2000) @(negedge clk);
      repeat (current % 9) @(negedge clk);
      if (regen_done || !busy) fail("done before sub_done");
      sub_done = 1'b1;
      sub_sent = 1;
      @(negedge clk);
      sub_done = 1'b0;
      repeat (2) @(negedge clk);
      if (done_seen != 1) fail($sformatf("regen_done seen %0d times", done_seen));
      if (busy) fail("busy after regen_done");
      if (received != SAMPLES) fail($sformatf("%0d words", received));
      check_timing();
      if (elapsed > longest) longest = elapsed;
    end
    if (errors == 0) begin
      $display("PASS regenerator: %0d bursts of %0d words match the model", cases, SAMPLES);
      $display("  longest burst %0d cycles", longest);
      for (int i = 0; i < EVENTS; i++) begin
        $display("  timing %-20s %0d", event_name[i], measured_cycle[i]);
      end
      $display("  borrowed NCO: %0d answers match the reference", borrowed);
    end else begin
      $display("FAIL regenerator: %0d errors", errors);
    end
    $finish;
  end

endmodule
