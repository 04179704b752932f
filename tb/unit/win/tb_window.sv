// ----------------------------------------------------------------------------
// tb_window.sv
// Window unit bench with the SRAM model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_window;

  localparam real HALF_PERIOD = 6.0605;
  localparam int  DEPTH       = 1 << 16;
  localparam int  WATCHDOG    = 400000;

  // ==========================================================================
  // Clocks and the window
  // ==========================================================================

  logic        clk_root = 1'b0;
  logic        rst_n = 1'b1;
  logic        win_clk;
  logic        clk_req;
  logic        other_req = 1'b0;

  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] smp_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [31:0] res_data;
  logic        strm_start = 1'b0;
  logic [23:0] strm_base = '0;
  logic [9:0]  strm_len = '0;
  logic        strm_sub = 1'b0;
  logic        strm_valid;
  logic [31:0] strm_data;
  logic        strm_last;
  logic        strm_busy;
  logic        regen_valid = 1'b0;
  logic [31:0] regen_data = '0;
  logic        sub_done;
  logic [23:0] head;
  logic        epoch_tick;
  logic        epoch_start = 1'b0;
  logic        res_start = 1'b0;
  logic [23:0] res_base = '0;
  logic [11:0] res_len = '0;
  logic        res_sent;
  logic        res_busy;
  logic        res_skip;

  always #(HALF_PERIOD) clk_root = ~clk_root;

  // A random request stands in for the sequencer's own window request
  clock_gate u_gate (
    .clk     (clk_root),
    .rst_n   (rst_n),
    .en_next (clk_req | other_req),
    .test_en (1'b0),
    .gclk    (win_clk)
  );

  window dut (
    .clk_root    (clk_root),
    .clk         (win_clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .strm_start  (strm_start),
    .strm_base   (strm_base),
    .strm_len    (strm_len),
    .strm_sub    (strm_sub),
    .strm_valid  (strm_valid),
    .strm_data   (strm_data),
    .strm_last   (strm_last),
    .strm_busy   (strm_busy),
    .regen_valid (regen_valid),
    .regen_data  (regen_data),
    .sub_done    (sub_done),
    .head        (head),
    .epoch_tick  (epoch_tick),
    .epoch_start (epoch_start),
    .res_start   (res_start),
    .res_base    (res_base),
    .res_len     (res_len),
    .res_sent    (res_sent),
    .res_skip    (res_skip),
    .clk_req     (clk_req)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;

  logic [31:0] shadow [DEPTH];
  logic [31:0] before_sub [DEPTH];
  bit          in_sub [DEPTH];
  longint      accept_cycle [DEPTH];
  int          accepted = 0;
  int          ticks = 0;
  int          starts = 0;
  int          epoch_floor = -2307;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0d: %s", cycle, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok)
      fail(what);
  endtask

  function automatic logic [15:0] sat16(input int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [31:0] subtract(input logic [31:0] x, input logic [31:0] r);
    int di;
    int dq;
    di = int'(signed'(x[15:0])) - int'(signed'(r[15:0]));
    dq = int'(signed'(x[31:16])) - int'(signed'(r[31:16]));
    return {sat16(dq), sat16(di)};
  endfunction

  always @(posedge clk_root) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("FAIL watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Sample source
  // ==========================================================================

  // 0 idle, 1 as fast as smp_ready allows with random gaps, 2 paced at 3 Msps
  int          feed_mode = 0;
  int          feed_gap = 0;
  int          feed_pace = 27;
  int          feed_count = 0;
  int          ready_wait = 0;
  int          worst_wait = 0;
  bit          smp_taken = 1'b0;

  always @(posedge clk_root) begin
    if (smp_valid && smp_ready) begin
      shadow[accepted]       <= smp_data;
      accept_cycle[accepted] <= cycle;
      accepted               <= accepted + 1;
      feed_count             <= feed_count - 1;
      smp_taken              <= 1'b1;
    end else begin
      smp_taken              <= 1'b0;
    end
    if (smp_valid && !smp_ready && rst_n)
      ready_wait <= ready_wait + 1;
    else
      ready_wait <= 0;
    if (ready_wait > worst_wait)
      worst_wait <= ready_wait;
    if (epoch_tick)
      ticks <= ticks + 1;
  end

  // A sample stays offered until it is taken
  always @(negedge clk_root) begin
    if (smp_valid && !smp_taken) begin
      smp_valid = 1'b1;
    end else if (feed_count <= 0 || feed_mode == 0) begin
      smp_valid = 1'b0;
    end else if (feed_mode == 1) begin
      smp_valid = ($urandom_range(0, 9) != 0);
      smp_data  = $urandom;
    end else if (feed_gap == 0) begin
      smp_valid = 1'b1;
      smp_data  = $urandom;
      feed_pace = (feed_pace == 27) ? 28 : 27;
      feed_gap  = feed_pace - 1;
    end else begin
      smp_valid = 1'b0;
      feed_gap  = feed_gap - 1;
    end
  end

  // ==========================================================================
  // Epoch starts
  // ==========================================================================

  // As the sequencer does, an epoch starts the cycle after its tick, or once
  // the bench stops holding it as if the previous epoch's rounds still ran.
  bit          start_hold = 1'b0;
  bit          start_owed = 1'b0;

  always @(posedge clk_root) begin
    epoch_start <= (epoch_tick || start_owed) && !start_hold;
    if (epoch_tick || start_owed)
      start_owed <= start_hold;
    if (epoch_start) begin
      starts      <= starts + 1;
      epoch_floor <= int'(head / 2048) * 2048 - 2307;
    end
  end

  task automatic feed(input int mode, input int count);
    feed_mode  = mode;
    feed_count = count;
    wait (feed_count == 0);
    @(negedge clk_root);
    feed_mode = 0;
  endtask

  // ==========================================================================
  // Stream checker
  // ==========================================================================

  int          stream_index = 0;
  int          stream_words = 0;
  int          stream_expect = 0;
  longint      stream_start_cycle = 0;
  longint      stream_first_cycle = 0;
  longint      stream_last_cycle = 0;
  bit          stream_ambiguous = 1'b0;

  always @(posedge clk_root) begin
    if (strm_valid) begin
      logic [31:0] expected;
      if (stream_words == 0)
        stream_first_cycle = cycle;
      if (stream_index < 0 || stream_index >= accepted)
        expected = 32'h0;
      else
        expected = shadow[stream_index];
      check(strm_data == expected,
            $sformatf("stream sample %0d is %h, expected %h", stream_index, strm_data, expected));
      check(strm_last == (stream_words == stream_expect - 1), "strm_last position");
      check(stream_words == 0 || cycle == stream_last_cycle + 1,
            $sformatf("stream sample %0d came %0d cycles after the one before it", stream_words, cycle - stream_last_cycle));
      stream_last_cycle = cycle;
      stream_index++;
      stream_words++;
    end
  end

  task automatic read_stream(input int base, input int len);
    @(negedge clk_root);
    stream_index  = base;
    stream_words  = 0;
    stream_expect = len;
    strm_start    = 1'b1;
    strm_base     = 24'(base);
    strm_len      = 10'(len);
    strm_sub      = 1'b0;
    @(posedge clk_root);
    stream_start_cycle = cycle;
    @(negedge clk_root);
    strm_start = 1'b0;
    strm_base  = '0;
    strm_len   = '0;
    wait (!strm_busy);
    @(negedge clk_root);
    check(stream_words == len, $sformatf("stream gave %0d of %0d samples", stream_words, len));
    check(stream_first_cycle - stream_start_cycle == 6,
          $sformatf("first stream sample %0d cycles after strm_start", stream_first_cycle - stream_start_cycle));
  endtask

  // ==========================================================================
  // Subtract stream and write-back latency
  // ==========================================================================

  longint      sub_reads [$];
  int          sub_read_addr [$];
  int          writebacks = 0;
  longint      sub_done_cycle = 0;

  always @(posedge win_clk) begin
    if (dut.u_stream.read_q && dut.u_stream.sub_q && dut.u_stream.drop_q == 0) begin
      sub_reads.push_back(cycle);
      sub_read_addr.push_back(int'(dut.u_stream.index_q));
    end
    for (int b = 0; b < 8; b++) begin
      if (dut.bank_wr_en[b] && !dut.slot_hot[b]) begin
        int     addr;
        longint read_cycle;
        addr = int'({dut.bank_wr_addr[b], 3'(b)});
        if (sub_reads.size() == 0) begin
          fail("write-back without a subtract read");
        end else begin
          read_cycle = sub_reads.pop_front();
          check(sub_read_addr.pop_front() == addr, "write-back address");
          check(cycle - read_cycle == 3,
                $sformatf("write-back %0d cycles after its read", cycle - read_cycle));
          writebacks++;
        end
      end
    end
    if (sub_done)
      sub_done_cycle = cycle;
  end

  // Samples below H-2307 of the running epoch, and samples not yet taken,
  // keep their value
  task automatic subtract_stream(input int base, input int len, input int delay);
    logic [31:0] words [$];
    int          dropped;
    int          taken;
    dropped = epoch_floor - base;
    if (dropped < 0)
      dropped = 0;
    taken = accepted - base;
    if (taken > len)
      taken = len;
    for (int i = 0; i < len; i++)
      words.push_back({16'($urandom_range(0, 65535)), 16'($urandom_range(0, 65535))});
    for (int i = dropped; i < taken; i++) begin
      before_sub[base + i] = shadow[base + i];
      in_sub[base + i]     = 1'b1;
      shadow[base + i]     = subtract(shadow[base + i], words[i]);
    end
    @(negedge clk_root);
    writebacks = 0;
    sub_reads.delete();
    sub_read_addr.delete();
    strm_start = 1'b1;
    strm_base  = 24'(base);
    strm_len   = 10'(len);
    strm_sub   = 1'b1;
    @(negedge clk_root);
    strm_start = 1'b0;
    strm_base  = '0;
    strm_len   = '0;
    strm_sub   = 1'b0;
    repeat (delay - 1)
      @(negedge clk_root);
    for (int i = 0; i < len; i++) begin
      regen_valid = 1'b1;
      regen_data  = words[i];
      @(negedge clk_root);
    end
    regen_valid = 1'b0;
    regen_data  = '0;
    wait (!strm_busy);
    @(negedge clk_root);
    check(writebacks == taken - dropped, $sformatf("%0d write-backs for %0d samples", writebacks, taken - dropped));
  endtask

  // ==========================================================================
  // Residual checker
  // ==========================================================================

  // 0 always ready, 1 random, 2 held off
  int          res_mode = 0;
  int          res_index = 0;
  int          res_words = 0;
  int          res_zero = 0;
  int          res_skips = 0;
  int          res_runs = 0;
  int          res_sents = 0;
  longint      res_last_cycle = 0;
  int          res_mark = -1;
  longint      res_mark_cycle = 0;
  bit          res_in_run = 1'b0;

  assign res_busy = dut.u_residual.busy || res_valid;

  always @(negedge clk_root) begin
    case (res_mode)
      0:       res_ready = 1'b1;
      1:       res_ready = ($urandom_range(0, 3) == 0);
      default: res_ready = 1'b0;
    endcase
  end

  always @(posedge clk_root) begin
    if (res_skip && rst_n)
      res_skips++;
    if (res_sent && rst_n)
      res_sents++;
    if (res_valid && res_ready) begin
      if (res_data == 32'h0 && shadow[res_index] != 32'h0) begin
        res_zero++;
        if (!res_in_run)
          res_runs++;
        res_in_run = 1'b1;
        check(res_index + 4096 < accepted && accept_cycle[res_index + 4096] < cycle,
              $sformatf("residual sample %0d sent as zero but not overwritten", res_index));
      end else begin
        res_in_run = 1'b0;
        check(res_data == shadow[res_index] || (in_sub[res_index] && res_data == before_sub[res_index]),
              $sformatf("residual sample %0d is %h, expected %h", res_index, res_data, shadow[res_index]));
      end
      if (res_index == res_mark)
        res_mark_cycle = cycle;
      res_index++;
      res_words++;
      res_last_cycle = cycle;
    end
  end

  task automatic residual(input int base, input int len);
    @(negedge clk_root);
    res_start = 1'b1;
    res_base  = 24'(base);
    res_len   = 12'(len);
    @(negedge clk_root);
    res_start = 1'b0;
    res_base  = '0;
    res_len   = '0;
  endtask

  // ==========================================================================
  // Gate activity and port sharing
  // ==========================================================================

  longint      gated_edges = 0;
  int          bank_waits = 0;
  int          flight_waits = 0;

  always @(posedge win_clk) begin
    gated_edges++;
    if (dut.u_residual.active_q && dut.u_residual.room && dut.u_residual.valid) begin
      if (dut.u_residual.conflict)
        bank_waits++;
      else if (dut.u_residual.in_flight)
        flight_waits++;
    end
  end

  always @(negedge clk_root)
    other_req = ($urandom_range(0, 15) == 0);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint edges_before;
    longint cycles_before;

    // Reset, with a falling edge for the flops behind the closed gate
    #1 rst_n = 1'b0;
    repeat (16) @(negedge clk_root);
    check(!smp_ready && !res_valid && !strm_valid, "ports quiet in reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk_root);
    check(smp_ready, "smp_ready after reset");

    // Fill at full rate
    feed(1, 3000);
    check(worst_wait <= 8, $sformatf("sample waited %0d cycles for smp_ready", worst_wait));
    check(dut.head == 24'(accepted), "head");
    check(ticks == 1, $sformatf("%0d epoch ticks after 3000 samples", ticks));

    // Streams, one below position 0, and subtracts while a slow residual read runs
    res_mode = 1;
    residual(0, 2000);
    read_stream(-5, 300);
    read_stream(1500, 1023);
    subtract_stream(1800, 264, 2);
    subtract_stream(1000, 264, 4);
    subtract_stream(2200, 264, 3);
    read_stream(990, 290);
    read_stream(2190, 290);

    // Short subtracts requested in each slot phase
    for (int phase = 0; phase < 8; phase++) begin
      while (dut.slot != 3'(phase))
        @(negedge clk_root);
      subtract_stream(2500 + 50 * phase + phase % 3, 40, 2 + phase % 3);
    end
    read_stream(2490, 420);
    wait (!res_busy);
    @(negedge clk_root);
    check(res_words == 2000, $sformatf("%0d residual words of 2000", res_words));

    // Residual reader one cycle behind a subtract on the same samples
    res_mode = 0;
    fork
      subtract_stream(2000, 264, 2);
      begin
        @(negedge clk_root);
        residual(2000, 300);
      end
    join
    wait (!res_busy);
    @(negedge clk_root);
    check(res_words == 2300, $sformatf("%0d residual words of 2300", res_words));
    check(bank_waits > 0 && flight_waits > 0, "residual reader met the stream and a write-back");
    $display("residual reader waited %0d cycles on a bank, %0d on a write-back", bank_waits, flight_waits);
    check(res_zero == 0 && res_skips == 0, "no zero words without hold-off");

    // Paced input with an idle window, the gate must close
    edges_before  = gated_edges;
    cycles_before = cycle;
    worst_wait    = 0;
    feed(2, 200);
    check(worst_wait <= 8, $sformatf("paced sample waited %0d cycles", worst_wait));
    $display("window clock ran %0d of %0d cycles with paced input",
             gated_edges - edges_before, cycle - cycles_before);
    check((gated_edges - edges_before) * 2 < cycle - cycles_before, "window gate closes while idle");

    // Hold-off past the overwrite, continued by a second request
    res_mode = 2;
    residual(2300, 1500);
    residual(3800, 500);
    feed(1, 3300);
    check(res_busy && res_valid, "residual reader waits while res_ready is low");
    res_mode = 0;
    wait (!res_busy);
    @(negedge clk_root);
    check(res_words == 4300, $sformatf("%0d residual words of 4300", res_words));
    check(res_zero > 0, "hold-off produced zero words");
    check(res_zero == res_skips, $sformatf("%0d zero words, %0d res_skip pulses", res_zero, res_skips));
    check(res_runs == 1, $sformatf("zero words in %0d runs", res_runs));
    $display("hold-off sent %0d zero words", res_zero);

    // A range given while the one before it is still being sent continues
    // the run, so with res_ready high its first word follows at once
    res_mark = 4300;
    residual(4300, 300);
    repeat (150) @(negedge clk_root);
    residual(4600, 200);
    wait (!res_busy);
    @(negedge clk_root);
    check(res_words == 4800, $sformatf("%0d residual words of 4800", res_words));
    check(res_last_cycle - res_mark_cycle == 499,
          $sformatf("500 words of two ranges took %0d cycles", res_last_cycle - res_mark_cycle + 1));

    // Subtract across the floor of the last epoch
    check(ticks == 3 && starts == 3, "three epoch starts before the floor test");
    subtract_stream(3830, 40, 3);
    read_stream(3800, 100);

    // A held start keeps the floor of the running epoch, 3837, after the tick
    // of head 8192 has come
    start_hold = 1'b1;
    feed(1, 8192 + 20 - accepted);
    check(ticks == 4 && starts == 3, "tick of head 8192 held");
    subtract_stream(5000, 264, 3);
    read_stream(4990, 290);
    start_hold = 1'b0;
    repeat (2) @(negedge clk_root);
    check(starts == 4 && epoch_floor == 5885, $sformatf("floor %0d after the held start", epoch_floor));
    subtract_stream(5850, 100, 2);
    read_stream(5840, 120);

    // With the input stopped, a stream and a subtract reach past the head.
    // Samples not yet taken read as zero, their write-backs are dropped, and
    // they do not count as overwritten.
    read_stream(accepted - 30, 100);
    subtract_stream(accepted - 20, 40, 2);
    feed(1, 60);
    read_stream(accepted - 100, 100);

    // Stream over the oldest stored samples
    read_stream(accepted - 4096, 1000);
    check(ticks == accepted / 2048, $sformatf("%0d epoch ticks for %0d samples", ticks, accepted));

    repeat (20) @(negedge clk_root);
    check(res_sents == res_words, $sformatf("%0d res_sent pulses for %0d words", res_sents, res_words));
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
