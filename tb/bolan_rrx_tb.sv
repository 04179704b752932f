// ----------------------------------------------------------------------------
// bolan_rrx_tb.sv
// Self-checking top-level testbench of the receiver
// ----------------------------------------------------------------------------

module bolan_rrx_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FLAGS        = 12'h00C;
  localparam logic [11:0] ADDR_ROUND_LIMIT  = 12'h010;
  localparam logic [11:0] ADDR_THR_SCALE    = 12'h014;
  localparam logic [11:0] ADDR_THR_FLOOR    = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h01C;
  localparam logic [11:0] ADDR_SKIP_COUNT   = 12'h020;
  localparam logic [11:0] ADDR_PASS_CYCLES  = 12'h024;
  localparam logic [11:0] ADDR_EPOCH_CYCLES = 12'h028;
  localparam logic [11:0] ADDR_EPOCH_COUNT  = 12'h02C;
  localparam logic [11:0] ADDR_SIG0         = 12'h040;

  localparam logic [15:0] ID_CODE           = 16'h4252;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0000;
  localparam logic [31:0] ROUND_LIMIT_RESET = 32'h0000_0004;
  localparam logic [31:0] THR_SCALE_RESET   = 32'h0000_0040;
  localparam logic [31:0] THR_FLOOR_RESET   = 32'h0000_1000;

  localparam int FLAG_DROP     = 0;
  localparam int FLAG_SKIP     = 1;
  localparam int FLAG_DEADLINE = 2;

  // Registers whose value only APB writes change, in shadow order
  localparam int REG_ID          = 0;
  localparam int REG_CTRL        = 1;
  localparam int REG_ROUND_LIMIT = 2;
  localparam int REG_THR_SCALE   = 3;
  localparam int REG_THR_FLOOR   = 4;
  localparam int REG_SIG0        = 5;
  localparam int STATIC_COUNT    = 13;

  // ==========================================================================
  // Timing and sizes
  // ==========================================================================

  localparam int  EPOCH_SAMPLES     = 2048;
  localparam int  WINDOW_SAMPLES    = 4096;
  localparam int  RESIDUAL_END      = 260;
  localparam int  REPORTS_HELD      = 8;
  localparam int  STREAM_WAIT       = 6;
  localparam int  PASS_TAIL         = 63;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  APB_RESET_CYCLES  = 8;
  localparam real APB_PERIOD_NS     = 25.0;
  localparam int  APB_WAIT_LIMIT    = 400;
  localparam int  READY_AFTER_RESET = 4;
  localparam int  READY_LOW_LIMIT   = 8;
  localparam real CORE_SETTLE_NS    = 101.0;
  localparam int  DRAIN_CYCLES      = 4000;
  localparam int  RANGE_WAITS       = 16;
  localparam int  POWER_ON_RELEASE  = 4;
  localparam int  GROUP_GAP         = 16;
  localparam int  PAUSE_CYCLES      = 16000;
  localparam int  ERROR_LIMIT       = 6;

  // Core cycles from a report to the earliest first read of its subtract
  // stream, and to the latest done pulse of its regeneration
  localparam int  REPORT_TO_READ    = 92;
  localparam int  REPORT_TO_DONE    = 362;

  // Edges from the edge that takes sample 2047 to the end of the cycle of
  // the estimator's first stream request, less the pass; edges from the
  // edge that takes a round's report to the end of the cycle of its
  // subtract stream request (cycle 90 of the regeneration); the cycles on
  // either side of each that also get a core reset; and the bound on the
  // edges from sample 2047 to the workload case's first report, less the
  // pass
  localparam int  REQUEST_EST       = 7;
  localparam int  REQUEST_REGEN     = 89;
  localparam int  REQUEST_SPAN      = 1;
  localparam int  REQUEST_TO_REPORT = 2000;

  localparam int SMP_DEPTH = 32768;
  localparam int RES_DEPTH = 32768;
  localparam int RPT_DEPTH = 512;

  localparam int FEED_IDLE   = 0;
  localparam int FEED_CASE   = 1;
  localparam int FEED_RANDOM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_PACED  = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LAGGED = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        smp_valid;
  logic        smp_ready;
  logic [31:0] smp_data;
  logic        res_valid;
  logic        res_ready;
  logic [31:0] res_data;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [63:0] rpt_data;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bolan_rrx dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_data    (smp_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bolan_rrx_port_checks port_checks (
    .checks_on     (checks_on),
    .apb_checks_on (apb_checks_on),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       case_name;
  int          seed;
  int          error_count;
  bit          failed = 1'b0;
  bit          clocks_ready = 1'b0;
  real         core_period_ns;
  real         core_high_ns;
  real         core_low_ns;
  real         apb_period_ns;
  real         apb_phase_ns;
  realtime     apb_last_edge;
  longint      core_cycle;
  logic        checks_on;
  logic        apb_checks_on;
  int          core_releases;
  int          apb_releases;
  realtime     core_release_time;
  longint      watchdog_cycles;
  logic [31:0] random_state;
  int          lanes;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  // Other processes still run out the time step after $finish, so a failed
  // run also keeps every later message and the verdict from printing.
  function automatic void finish_fail(string why);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s", test_name, why);
    $finish;
  endfunction

  function automatic void report_error(string text);
    if (failed) return;
    error_count = error_count + 1;
    $display("ERROR %s core cycle %0d (%0t): %s", test_name, core_cycle, $realtime, text);
    if (error_count >= ERROR_LIMIT) finish_fail("stopped after the first errors");
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    core_clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // apb_clk starts at a random phase and runs slightly off its nominal
  // period, so that its edges walk across every core_clk cycle.
  initial begin : apb_clock
    apb_clk = 1'b0;
    wait (clocks_ready);
    #(apb_phase_ns);
    forever begin
      apb_clk = 1'b1;
      apb_last_edge = $realtime;
      #(apb_period_ns / 2.0) apb_clk = 1'b0;
      #(apb_period_ns / 2.0);
    end
  end

  always @(posedge apb_clk) apb_checks_on <= 1'b1;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    checks_on <= 1'b1;
    if (core_cycle > watchdog_cycles) finish_fail($sformatf("watchdog after %0d core cycles", core_cycle));
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] cfg_mem [16];
  logic [31:0] smp_mem [SMP_DEPTH];
  logic [31:0] res_mem [RES_DEPTH];
  logic [63:0] rpt_mem [RPT_DEPTH];
  int          cfg_samples;
  int          cfg_reports;
  int          cfg_residual;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_case(string name);
    string base;
    base = {"tests/cases/", name};
    if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".smp.hex"})
        || !file_exists({base, ".rpt.hex"}) || !file_exists({base, ".res.hex"}))
      finish_fail($sformatf("case %s is missing from tests/cases", name));
    case_name = name;
    for (int i = 0; i < 16; i++) cfg_mem[i] = '0;
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    cfg_samples  = int'(cfg_mem[0]);
    cfg_reports  = int'(cfg_mem[1]);
    cfg_residual = int'(cfg_mem[2]);
    if (cfg_samples > SMP_DEPTH || cfg_reports > RPT_DEPTH || cfg_residual > RES_DEPTH)
      finish_fail($sformatf("case %s is larger than the testbench holds", name));
    $readmemh({base, ".smp.hex"}, smp_mem, 0, cfg_samples - 1);
    if (cfg_residual > 0) $readmemh({base, ".res.hex"}, res_mem, 0, cfg_residual - 1);
    if (cfg_reports > 0) $readmemh({base, ".rpt.hex"}, rpt_mem, 0, cfg_reports - 1);
    $display("case %s: %0d samples, %0d reports, %0d residual words, LANES %0d",
             name, cfg_samples, cfg_reports, cfg_residual, cfg_mem[7]);
  endfunction

  // The quiet case with every sample zero and both thresholds at zero. Every
  // spread metric and window power is then zero, which the strict window
  // test refuses.
  function automatic void load_silence();
    load_case("quiet");
    case_name = "silence";
    cfg_mem[1] = 32'h0;
    cfg_mem[4] = 32'h0;
    cfg_mem[5] = 32'h0;
    cfg_reports = 0;
    for (int i = 0; i < cfg_samples; i++) smp_mem[i] = 32'h0;
    for (int i = 0; i < cfg_residual; i++) res_mem[i] = 32'h0;
  endfunction

  // Residual words of the epochs that a prefix of the input completes
  function automatic int residual_words(int samples);
    int epochs;
    epochs = samples / EPOCH_SAMPLES;
    if (epochs == 0) return 0;
    return epochs * EPOCH_SAMPLES - RESIDUAL_END + 1;
  endfunction

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  int     feed_mode;
  int     feed_next;
  int     feed_limit;
  int     feed_fast;
  int     fast_samples;
  int     fast_spacing;
  int     fast_timer;
  int     feed_percent;
  int     feed_slack;
  int     group_gap;
  int     pause_sample;
  int     pause_cycles;
  bit     feed_restart;
  bit     feed_strict;
  int     pace_timer;
  bit     pace_long;
  int     offer_wait;
  int     ready_wait;
  int     ready_low;
  int     accepted;
  longint accept_cycle [SMP_DEPTH];

  always @(posedge core_clk) begin : sample_driver
    bit taken;
    bit keep;
    bit offer;
    logic [31:0] word;

    taken = smp_valid === 1'b1 && smp_ready === 1'b1;
    keep = smp_valid === 1'b1 && !taken && !feed_restart;
    feed_restart = 1'b0;
    if (taken) begin
      if (accepted < SMP_DEPTH) accept_cycle[accepted] = core_cycle;
      accepted = accepted + 1;
      if (feed_mode == FEED_CASE) feed_next = feed_next + 1;
      offer_wait = 0;
    end else if (keep) begin
      offer_wait = offer_wait + 1;
    end
    if (pace_timer > 0) pace_timer = pace_timer - 1;
    if (fast_timer > 0) fast_timer = fast_timer - 1;

    // smp_ready after a reset and after each accept
    if (core_rst_n && ready_wait >= 0) begin
      if (smp_ready === 1'b1) begin
        ready_wait = -1;
        ready_low = 0;
      end else begin
        ready_wait = ready_wait + 1;
        if (ready_wait > READY_AFTER_RESET)
          report_error($sformatf("smp_ready still low %0d cycles after the core reset ended", ready_wait));
      end
    end else if (core_rst_n) begin
      ready_low = smp_ready === 1'b1 ? 0 : ready_low + 1;
      if (ready_low == READY_LOW_LIMIT + 1)
        report_error($sformatf("smp_ready low for more than %0d cycles", READY_LOW_LIMIT));
    end

    // At 3 Msps every sample is taken in the cycle it comes
    offer = keep;
    word = smp_data;
    if (keep && offer_wait == 1 && feed_mode == FEED_CASE && feed_strict && feed_next >= feed_fast)
      report_error($sformatf("sample %0d offered at 3 Msps found smp_ready low", feed_next));
    if (!keep) begin
      word = next_random();
      if (feed_mode == FEED_CASE && feed_next < feed_limit) begin
        if (feed_next < feed_fast) begin
          offer = fast_timer == 0;
          if (offer) begin
            fast_timer = fast_spacing;
            pace_timer = 27;

            // Groups of eight keep the samples in step with the write slots
            if (group_gap > 0 && feed_next >= EPOCH_SAMPLES && feed_next % 8 == 7)
              fast_timer = fast_spacing + group_gap;
          end
        end else if (pace_timer == 0) begin
          offer = 1'b1;
          pace_timer = pace_long ? 28 : 27;
          pace_long = !pace_long;
        end
        if (offer && feed_next == pause_sample - 1) pace_timer = pause_cycles;
        if (offer) word = smp_mem[feed_next];
      end else if (feed_mode == FEED_RANDOM) begin
        // Never faster than 3 Msps once the first epoch has started, so
        // that the rounds stay within their overwrite deadline
        if (accepted < EPOCH_SAMPLES) begin
          offer = random_range(0, 99) < feed_percent;
        end else if (pace_timer == 0) begin
          offer = 1'b1;
          pace_timer = (pace_long ? 28 : 27) + random_range(0, feed_slack);
          pace_long = !pace_long;
        end
      end
    end
    smp_valid <= offer;
    smp_data <= word;
  end

  // ==========================================================================
  // Residual monitor
  // ==========================================================================

  int res_mode;
  int res_lag;
  bit res_hold;
  int res_stop;
  int res_watch;
  int res_watch_gap;
  longint res_last_cycle;
  bit res_check;
  bit res_from_input;
  bit res_skip_allowed;
  int res_count;
  int res_expected;
  int res_skipped;
  int res_skip_runs;
  int res_last_skip;
  int res_zero_overwritten;
  int res_credit;
  int res_timer;
  bit res_long;
  longint res_range_cycle;
  int     res_range_first;
  bit     res_range_steady;
  int     res_range_excess;
  bit     res_join_check;
  int     res_joins;

  // With res_ready high the reader sends one word per cycle. It loses a
  // cycle when it meets a new stream's bank and up to three for a write-back
  // in flight, so a range may take RANGE_WAITS cycles and one in 64 words
  // more than its length.
  function automatic void range_words(int word, longint cycle);
    int     words;
    longint limit;
    if (word == 0 || (word + RESIDUAL_END - 1) % EPOCH_SAMPLES == 0) begin
      res_range_cycle = cycle;
      res_range_first = word;
      res_range_steady = 1'b1;
    end else if ((word + RESIDUAL_END) % EPOCH_SAMPLES == 0 && res_range_steady) begin
      words = word - res_range_first;
      limit = longint'(words + words / 64 + RANGE_WAITS);
      if (cycle - res_range_cycle - longint'(words) > longint'(res_range_excess))
        res_range_excess = int'(cycle - res_range_cycle - longint'(words));
      if (cycle - res_range_cycle > limit)
        report_error($sformatf("residual words %0d to %0d took %0d cycles with res_ready high, limit %0d",
                               res_range_first, word, cycle - res_range_cycle, limit));
      res_range_steady = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin : residual_monitor
    bit          next_ready;
    bit          overwritten;
    logic [31:0] expected;

    if (core_rst_n && res_valid === 1'b1 && res_ready) begin
      if (res_check) begin
        overwritten = res_count + WINDOW_SAMPLES < accepted;
        expected = res_from_input ? smp_mem[res_count] : res_mem[res_count];
        if (res_count >= res_expected) begin
          report_error($sformatf("residual word %0d (0x%08h) beyond the %0d expected", res_count, res_data, res_expected));
        end else if (res_data !== expected) begin
          if (res_skip_allowed && res_data == 32'h0 && overwritten) begin
            res_skipped = res_skipped + 1;
            if (res_last_skip != res_count - 1) res_skip_runs = res_skip_runs + 1;
            res_last_skip = res_count;
          end else begin
            report_error($sformatf("case %s residual word %0d mismatch: expected 0x%08h, got 0x%08h%s",
                                   case_name, res_count, expected, res_data,
                                   overwritten ? " (sample overwritten)" : ""));
          end
        end else if (res_data == 32'h0 && overwritten) begin
          res_zero_overwritten = res_zero_overwritten + 1;
        end
      end
      range_words(res_count, core_cycle);
      if (res_count == res_watch) res_watch_gap = int'(core_cycle - res_last_cycle) - 1;

      // First word of a range after a full one
      if (res_join_check && res_count > EPOCH_SAMPLES && (res_count + RESIDUAL_END - 1) % EPOCH_SAMPLES == 0) begin
        res_joins = res_joins + 1;
        if (core_cycle - res_last_cycle != 1)
          report_error($sformatf("residual word %0d, first of its range, left %0d idle cycles after the last word of the range before, which it was waiting behind",
                                 res_count, core_cycle - res_last_cycle - 1));
      end
      res_last_cycle = core_cycle;
      res_count = res_count + 1;
      if (res_credit > 0) res_credit = res_credit - 1;
    end
    if (res_ready !== 1'b1) res_range_steady = 1'b0;

    // The paced demodulator takes one word per sample interval and can bank
    // two, so it keeps up with the input but never runs ahead of it.
    if (res_timer > 0) begin
      res_timer = res_timer - 1;
    end else begin
      res_timer = res_long ? 27 : 26;
      res_long = !res_long;
      if (res_credit < 2) res_credit = res_credit + 1;
    end
    case (res_mode)
      READY_PACED:  next_ready = res_credit > 0;
      READY_RANDOM: next_ready = random_range(0, 3) != 0;
      READY_LAGGED: next_ready = accepted - res_count > res_lag;
      default:      next_ready = 1'b1;
    endcase
    res_ready <= next_ready && !res_hold && res_count < res_stop;
  end

  // ==========================================================================
  // Report monitor
  // ==========================================================================

  int          rpt_mode;
  bit          rpt_hold;
  bit          rpt_check;
  bit          rpt_drop_allowed;
  int          rpt_count;
  int          rpt_match;
  int          rpt_gaps;
  int          rpt_gap_start;
  int          rpt_gap_end;
  bit          rpt_steady;
  int          round_limit;
  logic [63:0] rpt_seen [RPT_DEPTH];
  longint      rpt_cycle [RPT_DEPTH];

  function automatic string report_fields(logic [63:0] word);
    return $sformatf("0x%016h (time %0d+%0d/32, doppler %0d, amplitude %0d,%0d, round %0d)",
                     word, word[18:0], word[23:19], $signed(word[39:24]),
                     $signed(word[50:40]), $signed(word[61:51]), word[63:62]);
  endfunction

  function automatic void check_report(logic [63:0] word);
    longint time32;
    longint other;
    int     found;

    // Rules that hold for any case
    time32 = longint'(word[18:0]) * 32 + longint'(word[23:19]);
    if (int'(word[63:62]) >= round_limit)
      report_error($sformatf("report round %0d at a round limit of %0d: %s", word[63:62], round_limit, report_fields(word)));
    if (int'(word[18:0]) >= accepted)
      report_error($sformatf("report time lies beyond the %0d samples accepted: %s", accepted, report_fields(word)));
    for (int i = 0; i < rpt_count && i < RPT_DEPTH; i++) begin
      other = longint'(rpt_seen[i][18:0]) * 32 + longint'(rpt_seen[i][23:19]);
      if (time32 - other < 32 && other - time32 < 32)
        report_error($sformatf("burst reported twice: %s after %s", report_fields(word), report_fields(rpt_seen[i])));
    end

    // Order and content against the model
    if (!rpt_drop_allowed) begin
      if (rpt_count >= cfg_reports)
        report_error($sformatf("report %0d beyond the %0d expected: %s", rpt_count, cfg_reports, report_fields(word)));
      else if (word !== rpt_mem[rpt_count])
        report_error($sformatf("case %s report %0d mismatch: expected %s, got %s", case_name, rpt_count,
                               report_fields(rpt_mem[rpt_count]), report_fields(word)));
      rpt_match = rpt_count + 1;
    end else begin
      found = -1;
      for (int i = rpt_match; i < cfg_reports && found < 0; i++)
        if (rpt_mem[i] === word) found = i;
      if (found < 0) begin
        report_error($sformatf("case %s report %0d matches no later expected report: %s", case_name, rpt_count, report_fields(word)));
      end else begin
        if (found != rpt_match) begin
          rpt_gaps = rpt_gaps + 1;
          rpt_gap_start = rpt_match;
          rpt_gap_end = found;
        end
        rpt_match = found + 1;
      end
    end
  endfunction

  always @(posedge core_clk) begin : report_monitor
    bit next_ready;

    if (core_rst_n && rpt_ready !== 1'b1) rpt_steady = 1'b0;
    if (core_rst_n && rpt_valid === 1'b1 && rpt_ready) begin
      if (rpt_check) check_report(rpt_data);

      // A handled burst pushes its report and starts the regenerator in the
      // same cycle, and a detect pass lies between two of them. With the
      // port ready since reset, reports closer than a pass would mean a
      // regeneration started while the previous one could still be running.
      if (rpt_steady && lanes > 0 && rpt_count > 0 && rpt_count <= RPT_DEPTH
          && core_cycle - rpt_cycle[rpt_count - 1] < longint'(pass_length()))
        report_error($sformatf("report %0d left %0d cycles after the one before it, less than a detect pass",
                               rpt_count, core_cycle - rpt_cycle[rpt_count - 1]));

      if (rpt_count < RPT_DEPTH) begin
        rpt_seen[rpt_count] = rpt_data;
        rpt_cycle[rpt_count] = core_cycle;
      end
      rpt_count = rpt_count + 1;
    end
    next_ready = rpt_mode == READY_RANDOM ? random_range(0, 2) != 0 : 1'b1;
    rpt_ready <= next_ready && !rpt_hold;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  longint apb_start_cycle;
  longint apb_end_cycle;
  int     apb_starts;
  bit     apb_busy;
  bit     apb_aborted;
  logic [31:0] shadow [STATIC_COUNT];
  logic [31:0] static_reset [STATIC_COUNT];
  logic [11:0] static_address [STATIC_COUNT];

  // One transfer. With at_once it starts without waiting for an edge, so
  // that a caller at a reset release puts the setup phase in the first cycle.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit at_once, output logic [31:0] rdata, output bit error);
    int waited;

    rdata = '0;
    error = 1'b0;
    apb_aborted = 1'b0;
    apb_busy = 1'b1;
    if (!at_once) @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : next_random();
    apb_start_cycle = core_cycle;
    apb_starts = apb_starts + 1;
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      apb_aborted = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          apb_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) break;
        waited = waited + 1;
        if (waited == APB_WAIT_LIMIT) begin
          report_error($sformatf("APB %s of 0x%03h not ready after %0d apb_clk cycles",
                                 write ? "write" : "read", address, waited));
          apb_aborted = 1'b1;
          break;
        end
      end
    end
    if (!apb_aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwdata <= next_random();
    apb_end_cycle = core_cycle;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, 1'b0, unused, error);
    if (error) report_error($sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, 1'b0, data, error);
    if (error) report_error($sformatf("read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit error;
    apb_transfer(write, address, data, 1'b0, unused, error);
    if (!error) report_error($sformatf("%s: %s of 0x%03h ended without PSLVERR", what, write ? "write" : "read", address));
    if (error && !write && unused !== 32'h0) report_error($sformatf("%s: refused read of 0x%03h returned 0x%08h", what, address, unused));
  endtask

  task automatic write_static(input int index, input logic [31:0] value);
    apb_write(static_address[index], value);
    shadow[index] = value;
  endtask

  // Every register that only APB writes change holds its shadow value
  task automatic check_static(input string what);
    logic [31:0] data;
    for (int i = 0; i < STATIC_COUNT; i++) begin
      apb_read(static_address[i], data);
      if (data !== shadow[i])
        report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, static_address[i], data, shadow[i]));
    end
  endtask

  function automatic void shadow_reset();
    for (int i = 1; i < STATIC_COUNT; i++) shadow[i] = static_reset[i];
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Bench state that follows the core domain back to its start
  function automatic void core_reset_state();
    accepted = 0;
    feed_next = 0;
    feed_restart = 1'b1;
    offer_wait = 0;
    ready_wait = 0;
    ready_low = 0;
    res_count = 0;
    res_skipped = 0;
    res_skip_runs = 0;
    res_last_skip = -2;
    res_zero_overwritten = 0;
    res_range_steady = 1'b0;
    rpt_count = 0;
    rpt_match = 0;
    rpt_gaps = 0;
    rpt_steady = 1'b1;
    shadow_reset();
    round_limit = int'(ROUND_LIMIT_RESET);
  endfunction

  // Reset start, clear of both clocks' edges
  task automatic align_reset_start();
    realtime since;
    @(posedge core_clk);
    #(0.5 + (core_period_ns - 1.0) * real'(random_range(0, 999)) / 1000.0);
    since = $realtime - apb_last_edge;
    if (since < 0.3 || since > apb_period_ns - 0.3) #(0.7);
  endtask

  // Processes wait for the release counters, never on a reset port. A fork
  // branch waiting on core_rst_n beside the branch that drives it made the
  // design miss the falling edge of its asynchronous reset in simulation.
  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    core_reset_state();
    #(CORE_RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
    core_releases = core_releases + 1;
    core_release_time = $realtime;
  endtask

  // An access that starts within 100 ns of a core reset release may still be
  // refused, so checks wait that long.
  task automatic settle_after_core_reset();
    while ($realtime < core_release_time + CORE_SETTLE_NS) @(posedge apb_clk);
  endtask

  task automatic apb_reset_pulse();
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(APB_RESET_CYCLES * apb_period_ns);
    apb_rst_n = 1'b1;
    apb_releases = apb_releases + 1;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse();
      apb_reset_pulse();
    join
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_accepted(input int count, input int limit);
    int waited;
    waited = 0;
    while (accepted < count) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > limit) finish_fail($sformatf("only %0d of %0d samples accepted after %0d cycles", accepted, count, waited));
    end
  endtask

  task automatic wait_outputs(input int residual, input int reports, input int limit);
    int waited;
    waited = 0;
    while (res_count < residual || rpt_count < reports) begin
      @(posedge core_clk);
      waited = waited + 1;
      if (waited > limit)
        finish_fail($sformatf("case %s: %0d of %0d residual words and %0d of %0d reports after %0d cycles",
                              case_name, res_count, residual, rpt_count, reports, waited));
    end
  endtask

  task automatic wait_rounds_idle(input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) break;
      wait_core(200);
      waited = waited + 200;
      if (waited > limit) finish_fail($sformatf("rounds still busy after %0d cycles", waited));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic program_case();
    logic [31:0] id;
    apb_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    shadow[REG_ID] = id;
    if (id[31:16] !== ID_CODE) report_error($sformatf("ID reads 0x%08h", id));
    if (lanes != int'(cfg_mem[7]))
      finish_fail($sformatf("case %s was made for LANES %0d but the design has LANES %0d", case_name, cfg_mem[7], lanes));
    write_static(REG_ROUND_LIMIT, cfg_mem[6]);
    write_static(REG_THR_SCALE, cfg_mem[4]);
    write_static(REG_THR_FLOOR, cfg_mem[5]);
    for (int i = 0; i < 8; i++) write_static(REG_SIG0 + i, cfg_mem[8 + i]);
    write_static(REG_CTRL, cfg_mem[3]);
    round_limit = int'(cfg_mem[6][2:0]);
    check_static("after programming the case");
  endtask

  // Case prefix from a fresh core reset, every output checked
  task automatic play_case(input int limit);
    int reports;
    res_expected = limit == cfg_samples ? cfg_residual : residual_words(limit);
    reports = limit == cfg_samples && !rpt_drop_allowed ? cfg_reports : 0;
    res_check = 1'b1;
    rpt_check = 1'b1;
    feed_fast = fast_samples;
    feed_limit = limit;
    feed_mode = FEED_CASE;
    wait_accepted(limit, limit * 40 + 40000);
    feed_mode = FEED_IDLE;
    if (res_mode == READY_PACED) res_mode = READY_ALWAYS;
    wait_outputs(res_expected, reports, 4 * EPOCH_SAMPLES * 28);
    wait_core(DRAIN_CYCLES);
    if (res_count != res_expected)
      report_error($sformatf("case %s: %0d residual words, expected %0d", case_name, res_count, res_expected));
    if (limit == cfg_samples && !rpt_drop_allowed && rpt_count != cfg_reports)
      report_error($sformatf("case %s: %0d reports, expected %0d", case_name, rpt_count, cfg_reports));
    $display("case %s: %0d samples in, %0d residual words and %0d reports checked by core cycle %0d",
             case_name, limit, res_count, rpt_count, core_cycle);
    $display("residual ranges so far took at most %0d cycles more than their length", res_range_excess);
  endtask

  // Detect pass from its start pulse to its done pulse
  function automatic int pass_length();
    return (EPOCH_SAMPLES + lanes - 1) / lanes * (lanes + 255 + STREAM_WAIT) + PASS_TAIL;
  endfunction

  // Counters and flags after a case with no drop and no skip
  task automatic check_clean_finish(input int samples);
    int cycles;
    cycles = shadow[REG_CTRL][0] && samples >= EPOCH_SAMPLES ? pass_length() : 0;
    apb_expect(ADDR_PASS_CYCLES, 32'hffff_ffff, 32'(cycles), "PASS_CYCLES after the case");
    apb_expect(ADDR_FLAGS, 32'hffff_ffff, 32'h0, "flags after the case");
    apb_expect(ADDR_DROP_COUNT, 32'h0000_ffff, 32'h0, "DROP_COUNT after the case");
    apb_expect(ADDR_SKIP_COUNT, 32'h0000_ffff, 32'h0, "SKIP_COUNT after the case");
    apb_expect(ADDR_EPOCH_COUNT, 32'h0000_ffff, 32'(samples / EPOCH_SAMPLES), "EPOCH_COUNT after the case");
    apb_expect(ADDR_STATUS, 32'h0000_00f7, 32'h0, "STATUS after the case");
    check_static("after the case");
  endtask

  // Core reset with sample 0 offered in its first cycle, then programming
  task automatic restart_case(input string name);
    if (name != case_name) load_case(name);
    feed_mode = FEED_IDLE;
    align_reset_start();
    feed_fast = EPOCH_SAMPLES;
    feed_limit = 1;
    core_rst_n = 1'b0;
    core_reset_state();
    feed_mode = FEED_CASE;
    #(CORE_RESET_CYCLES * core_period_ns);
    core_rst_n = 1'b1;
    core_releases = core_releases + 1;
    core_release_time = $realtime;
    first_access_after_core_reset();
    program_case();
  endtask

  // ==========================================================================
  // Random start
  // ==========================================================================

  // Random samples and readiness, thresholds low enough for noise
  task automatic random_traffic(input int cycles);
    res_check = 1'b0;
    rpt_check = 1'b0;
    res_mode = READY_RANDOM;
    rpt_mode = READY_RANDOM;
    feed_percent = random_range(20, 100);
    feed_slack = random_range(0, 12);
    feed_mode = FEED_RANDOM;
    if (shadow[REG_CTRL][0] == 1'b0) begin
      write_static(REG_THR_SCALE, 32'h0000_0001);
      write_static(REG_THR_FLOOR, 32'h0000_0000);
      write_static(REG_CTRL, 32'h0000_0001);
    end
    wait_core(cycles);
  endtask

  // Stops at an APB reset, so that the caller owns the bus after it
  task automatic random_reads(input int count);
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      apb_read(static_address[random_range(0, STATIC_COUNT - 1)], data);
      if (apb_aborted) break;
    end
  endtask

  // ==========================================================================
  // Reset in each cycle of a register write
  // ==========================================================================

  // Core cycles from PSEL to the end of a THR_FLOOR write, with no reset
  task automatic measure_write(output int cycles);
    logic [31:0] value;
    value = shadow[REG_THR_FLOOR];
    write_static(REG_THR_FLOOR, value ^ 32'h0000_5a00);
    cycles = int'(apb_end_cycle - apb_start_cycle);
    write_static(REG_THR_FLOOR, value);
    $display("a register write spans %0d core_clk cycles", cycles);
  endtask

  // which: 1 core reset, 2 APB reset, 3 both
  task automatic reset_in_write(input int which, input int delay, input logic [31:0] value,
                                output bit error, output bit aborted);
    logic [31:0] unused;
    int          starts;
    error = 1'b0;
    starts = apb_starts;
    fork
      begin
        apb_transfer(1'b1, ADDR_THR_FLOOR, value, 1'b0, unused, error);
        aborted = apb_aborted;
      end
      begin
        wait (apb_starts != starts);
        repeat (delay) @(posedge core_clk);
        #(0.5 + (core_period_ns - 1.0) * real'(random_range(0, 999)) / 1000.0);
        if (which == 1) begin
          core_reset_pulse();
        end else if (which == 2) begin
          apb_reset_pulse();
        end else begin
          both_reset_pulse();
        end
      end
    join
  endtask

  task automatic sweep_write(input int which, input int span);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    bit          aborted;
    for (int delay = 0; delay <= span + 2; delay++) begin
      previous = shadow[REG_THR_FLOOR];
      value = previous ^ (32'h0001_0000 << (delay % 15)) ^ 32'h0000_0100;
      if (which != 2) feed_mode = FEED_RANDOM;
      reset_in_write(which, delay, value, error, aborted);
      if (which == 1) begin
        settle_after_core_reset();
        apb_read(ADDR_THR_FLOOR, data);
      end else begin
        // Read in the first cycle after the APB reset ends. Just after both
        // resets the core side may still count as in reset.
        apb_transfer(1'b0, ADDR_THR_FLOOR, '0, 1'b1, data, error);
        if (error && which == 2)
          report_error($sformatf("read in the first cycle after an APB reset ended with PSLVERR (%0d cycles into a write)", delay));
        if (which == 3) settle_after_core_reset();
        if (error) apb_read(ADDR_THR_FLOOR, data);
      end
      if (which == 2) begin
        // A write caught by an APB reset lands whole or not at all
        if (data !== previous && data !== value)
          report_error($sformatf("APB reset %0d cycles into a write: THR_FLOOR 0x%08h, neither 0x%08h nor 0x%08h",
                                 delay, data, previous, value));
        shadow[REG_THR_FLOOR] = data;
      end else if (which == 1) begin
        if (aborted)
          report_error($sformatf("core reset %0d cycles into a write: transfer did not end", delay));
        // Refused, or acknowledged before the reset and then reset
        if (data !== static_reset[REG_THR_FLOOR])
          report_error($sformatf("core reset %0d cycles into a write: THR_FLOOR 0x%08h (PSLVERR %0d), expected the reset value 0x%08h",
                                 delay, data, error, static_reset[REG_THR_FLOOR]));
        shadow[REG_THR_FLOOR] = data;
      end else begin
        if (data !== static_reset[REG_THR_FLOOR])
          report_error($sformatf("both resets %0d cycles into a write: THR_FLOOR 0x%08h, expected the reset value 0x%08h",
                                 delay, data, static_reset[REG_THR_FLOOR]));
        shadow[REG_THR_FLOOR] = data;
      end
      check_static($sformatf("reset %0d cycles into a register write", delay));
      if (shadow[REG_THR_FLOOR] !== previous && which == 2) write_static(REG_THR_FLOOR, previous);
    end
  endtask

  // ==========================================================================
  // First cycle after a reset
  // ==========================================================================

  // A write in the first cycle after a core reset may still be refused, and
  // then changes nothing. The access after it must succeed.
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit          error;
    apb_transfer(1'b1, ADDR_THR_SCALE, 32'h0000_0123, 1'b1, data, error);
    settle_after_core_reset();
    apb_read(ADDR_THR_SCALE, data);
    if (error && data !== static_reset[REG_THR_SCALE])
      report_error($sformatf("write refused after core reset changed THR_SCALE to 0x%08h", data));
    if (!error && data !== 32'h0000_0123)
      report_error($sformatf("write right after core reset ended without PSLVERR but THR_SCALE reads 0x%08h", data));
    write_static(REG_THR_SCALE, static_reset[REG_THR_SCALE]);
  endtask

  // During core reset a core-side write ends with PSLVERR and changes nothing
  task automatic access_in_core_reset();
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, ADDR_THR_SCALE, 32'h0000_0777, 1'b0, unused, error);
    if (!error && !apb_aborted) report_error("write during core reset ended without PSLVERR");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_model_case(input string name);
    restart_case(name);
    play_case(cfg_samples);
    check_clean_finish(cfg_samples);
  endtask

  // A burst handled at the first offset of its epoch with its time rounded
  // up is regenerated from the last word of the previous residual range, a
  // word that the subtract stream reads but does not write back (it lies
  // below the floor). The reader is parked in front of that word with the
  // five words before it held, and released so that it asks for the word in
  // the stream's first read cycle or the one after, which depends on the
  // writer slot. It must wait for the stream's write-back cycle, so the word
  // leaves three or four cycles after the word before it.
  task automatic test_boundary();
    int     shared;
    int     report;
    longint release_cycle;

    restart_case("boundary");
    report = -1;
    for (int i = 0; i < cfg_reports && report < 0; i++)
      if (int'(rpt_mem[i][18:0]) % EPOCH_SAMPLES == EPOCH_SAMPLES - 256 && rpt_mem[i][23]) report = i;
    if (report < 0) finish_fail("the boundary case has no burst regenerated from the end of a residual range");
    shared = int'(rpt_mem[report][18:0]) - 4;
    res_stop = shared - 5;
    res_watch = shared;
    fork
      play_case(cfg_samples);
      begin
        while (rpt_count <= report) @(posedge core_clk);
        release_cycle = rpt_cycle[report] + longint'(REPORT_TO_READ - 1);
        do @(negedge core_clk); while (core_cycle < release_cycle);
        if (res_count != shared - 5)
          report_error($sformatf("reader not parked before word %0d: %0d words taken by core cycle %0d",
                                 shared, res_count, core_cycle));
        res_stop = RES_DEPTH;
        while (res_count <= shared) @(posedge core_clk);
        $display("residual word %0d, read first by a subtract stream, left %0d cycles after the word before it",
                 shared, res_watch_gap);
        if (res_watch_gap < 3 || res_watch_gap > 4)
          report_error($sformatf("residual word %0d left %0d cycles after the word before it, expected 3 or 4 behind the subtract stream's write-back",
                                 shared, res_watch_gap));
      end
    join
    res_watch = -1;
    check_clean_finish(cfg_samples);

    // Burst beyond the last offset, then the input stopped at a tick
    test_model_case("edge_twice");
    test_pause();
  endtask

  // The input stops at the first epoch's tick for longer than its first
  // round, whose burst at H-257 is regenerated up to H+2. The subtract
  // stream reads samples not yet taken, which are not valid, so they come
  // as zero and their write-backs are dropped.
  task automatic test_pause();
    longint resumed;
    restart_case("pause");
    pause_sample = EPOCH_SAMPLES;
    pause_cycles = PAUSE_CYCLES;
    play_case(cfg_samples);
    pause_sample = -1;
    resumed = accept_cycle[EPOCH_SAMPLES];
    $display("input stopped for %0d cycles after sample %0d, report at cycle %0d",
             resumed - accept_cycle[EPOCH_SAMPLES - 1], EPOCH_SAMPLES - 1, rpt_count > 0 ? rpt_cycle[0] : -1);
    if (rpt_count == 0 || rpt_cycle[0] + longint'(REPORT_TO_DONE) > resumed)
      report_error("the input resumed before the first round's subtraction had ended");
    check_clean_finish(cfg_samples);
  endtask

  // The strong case's first burst misses the window test by about one part
  // in a million, and its second has lag products beyond 2^32. The other
  // cases leave the code sidelobes of a burst that is deferred, beyond the
  // search range or below sample 0 in the window, and none may be reported.
  task automatic test_sidelobe();
    test_model_case("sidelobe");
    test_model_case("strong");
    test_model_case("boundary_sidelobe");
    test_model_case("beyond_range");
    test_model_case("unsubtracted");
  endtask

  // The residue case leaves strong bursts' residues in the window after
  // cancellation, which later rounds must not report
  task automatic test_doppler();
    test_model_case("doppler");
    test_model_case("residue");
  endtask

  // Weaker bursts beside a strong one beyond the last offset, code sidelobes
  // of a burst beyond the last offset or deferred, and overlapping bursts
  // whose residues stay after they are handled. The masked_pairs case finds
  // weaker bursts by the prefix test, and the prefix_refused case holds
  // offsets that pass the prefix's energy tests in a window that is not
  // quiet, or pass on their first two segments but not on the first. In
  // masked_half two weaker bursts lie half a chip from the offsets, and in
  // prefix_doppler the bursts found by the prefix test alone take their
  // Doppler from the samples in front of the stronger burst.
  task automatic test_detection();
    // The ten cases take about 2.07 million cycles
    watchdog_cycles = 2500000;
    test_model_case("masked_beyond");
    test_model_case("masked_first");
    test_model_case("masked_fourth");
    test_model_case("sidelobe_beyond");
    test_model_case("deferred_sidelobe");
    test_model_case("pair_residue");
    test_model_case("masked_pairs");
    test_model_case("prefix_refused");
    test_model_case("masked_half");
    test_model_case("prefix_doppler");
  endtask

  task automatic test_workload();
    logic [31:0] pass_cycles;
    logic [31:0] epoch_cycles;
    int          floor_cycles;
    int          expected_pass;
    restart_case("workload");
    fork
      play_case(cfg_samples);
      begin
        // EPOCH_CYCLES holds the last epoch's figure while the next one runs
        wait_accepted(3 * EPOCH_SAMPLES + 200, cfg_samples * 40);
        apb_read(ADDR_EPOCH_CYCLES, epoch_cycles);
        wait_core(1000);
        apb_expect(ADDR_EPOCH_CYCLES, 32'hffff_ffff, epoch_cycles, "EPOCH_CYCLES during the next epoch's rounds");
      end
    join
    check_clean_finish(cfg_samples);
    if (cfg_reports == 0 || rpt_mem[cfg_reports - 1][63:62] != 2'd3)
      report_error("the workload case does not end with four rounds, so epoch_cycles is not the four-round figure");
    apb_read(ADDR_PASS_CYCLES, pass_cycles);
    apb_read(ADDR_EPOCH_CYCLES, epoch_cycles);
    wait_core(1000);
    apb_expect(ADDR_PASS_CYCLES, 32'hffff_ffff, pass_cycles, "PASS_CYCLES once idle");
    apb_expect(ADDR_EPOCH_CYCLES, 32'hffff_ffff, epoch_cycles, "EPOCH_CYCLES once idle");
    floor_cycles = (EPOCH_SAMPLES + lanes - 1) / lanes * (lanes + 255);
    if (int'(pass_cycles[17:0]) < floor_cycles)
      report_error($sformatf("PASS_CYCLES %0d is below the %0d cycles that %0d lanes need", pass_cycles[17:0], floor_cycles, lanes));
    if (int'(epoch_cycles[17:0]) < 4 * int'(pass_cycles[17:0]))
      report_error($sformatf("EPOCH_CYCLES %0d is shorter than four passes of %0d", epoch_cycles[17:0], pass_cycles[17:0]));
    expected_pass = pass_length();
    if (int'(pass_cycles[17:0]) != expected_pass)
      report_error($sformatf("PASS_CYCLES %0d, expected %0d cycles for %0d lanes", pass_cycles[17:0], expected_pass, lanes));
    $display("FIGURE pass_cycles %0d", pass_cycles[17:0]);
    $display("FIGURE epoch_cycles %0d", epoch_cycles[17:0]);
  endtask

  task automatic test_residual_paced();
    restart_case("quiet");
    res_mode = READY_PACED;
    play_case(cfg_samples);
    check_clean_finish(cfg_samples);
    restart_case("workload");
    res_mode = READY_PACED;
    play_case(cfg_samples);
    check_clean_finish(cfg_samples);
    test_held_tick();
    test_residual_joins();
  endtask

  // The second epoch's samples come in groups of eight at one every three
  // cycles on average, so that the second tick falls in the first epoch's
  // detect pass and is held until its round ends. The burst that the round
  // reports must leave the residual.
  task automatic test_held_tick();
    longint tick_gap;
    restart_case("held_tick");
    fast_samples = 2 * EPOCH_SAMPLES;
    group_gap = GROUP_GAP;
    play_case(cfg_samples);
    fast_samples = EPOCH_SAMPLES;
    group_gap = 0;
    tick_gap = accept_cycle[2 * EPOCH_SAMPLES - 1] - accept_cycle[EPOCH_SAMPLES - 1];
    $display("the second tick came %0d cycles after the first", tick_gap);
    if (tick_gap >= longint'(pass_length()))
      report_error($sformatf("the second tick came %0d cycles after the first, beyond the first detect pass of %0d cycles",
                             tick_gap, pass_length()));
    check_clean_finish(cfg_samples);
  endtask

  // Rounds off, one sample a cycle and the demodulator always ready. Each
  // range is then given at least six cycles before the range ahead of it
  // ends, so from the third range on it must follow without an idle cycle.
  task automatic test_residual_joins();
    longint took;
    restart_case("workload");
    write_static(REG_CTRL, 32'h0000_0000);
    cfg_reports = 0;
    res_from_input = 1'b1;
    fast_samples = cfg_samples;
    res_joins = 0;
    res_join_check = 1'b1;
    play_case(cfg_samples);
    res_join_check = 1'b0;
    res_from_input = 1'b0;
    fast_samples = EPOCH_SAMPLES;
    for (int head = 2 * EPOCH_SAMPLES; head <= cfg_samples; head += EPOCH_SAMPLES) begin
      took = accept_cycle[head - 1] - accept_cycle[head - EPOCH_SAMPLES - 1];
      if (took != longint'(EPOCH_SAMPLES))
        report_error($sformatf("the epoch with head %0d took %0d cycles of input, not one sample a cycle", head, took));
    end
    $display("rounds off at one sample a cycle: %0d residual ranges checked against the range before", res_joins);
    if (res_joins != cfg_samples / EPOCH_SAMPLES - 2)
      report_error($sformatf("%0d residual ranges checked, expected %0d", res_joins, cfg_samples / EPOCH_SAMPLES - 2));
    check_clean_finish(cfg_samples);
    load_case("workload");
  endtask

  // Reports held off past the queue depth, and the residual held off past
  // the overwrite limit until the next epoch's range waits behind it.
  task automatic test_backpressure();
    int          epochs;
    int          hold_epoch;
    int          first;
    int          kept;
    int          resume;
    int          held;
    logic [31:0] flags;
    logic [31:0] skip_count;
    logic [31:0] drop_count;
    logic [31:0] status;

    restart_case("workload");
    epochs = cfg_samples / EPOCH_SAMPLES;
    if (epochs < 2 || cfg_reports <= REPORTS_HELD) finish_fail("the workload case is too short for the backpressure run");

    // Reports of the last epoch start where the last run of rounds begins
    resume = cfg_reports;
    for (int i = cfg_reports - 1; i >= 0; i--)
      if (rpt_mem[i][63:62] == 2'd0) begin
        resume = i;
        break;
      end
    if (resume <= REPORTS_HELD) resume = cfg_reports;
    rpt_drop_allowed = 1'b1;
    res_skip_allowed = 1'b1;
    rpt_hold = 1'b1;
    hold_epoch = epochs >= 3 ? epochs - 2 : 1;
    first = hold_epoch * EPOCH_SAMPLES - 2307;
    if (first < 0) first = 0;
    fork
      play_case(cfg_samples);
      begin
        // Residual hold-off, released just before the rounds of the next
        // epoch could end, so that its range is already waiting
        while (res_count < first + 16) @(posedge core_clk);
        res_hold = 1'b1;
        $display("residual held off at word %0d, core cycle %0d", res_count, core_cycle);
        while (accepted < (hold_epoch + 1) * EPOCH_SAMPLES + 1760 && accepted < cfg_samples) @(posedge core_clk);
        res_hold = 1'b0;
        $display("residual released at core cycle %0d with %0d samples accepted", core_cycle, accepted);
      end
      begin
        // Report hold-off, released before the last epoch's rounds if the
        // earlier ones already overflow the queue
        if (resume < cfg_reports) begin
          held = 0;
          while (accepted < epochs * EPOCH_SAMPLES) begin
            apb_read(ADDR_STATUS, status);
            if (int'(status[7:4]) < held || int'(status[7:4]) > REPORTS_HELD || status[2] !== (status[7:4] != 4'd0))
              report_error($sformatf("STATUS 0x%08h with the report port held off and %0d reports held before", status, held));
            held = int'(status[7:4]);
            wait_core(300);
          end
          apb_read(ADDR_STATUS, status);
          if (status[2] !== 1'b1 || int'(status[7:4]) != REPORTS_HELD)
            report_error($sformatf("STATUS 0x%08h with the report queue held full", status));
          rpt_hold = 1'b0;
          $display("reports released at core cycle %0d after %0d produced", core_cycle, resume);
        end
      end
    join
    if (rpt_hold) begin
      apb_read(ADDR_STATUS, status);
      if (status[2] !== 1'b1 || int'(status[7:4]) != REPORTS_HELD)
        report_error($sformatf("STATUS 0x%08h with the report queue held full", status));
      rpt_hold = 1'b0;
      wait_core(200);
      $display("reports released at core cycle %0d", core_cycle);
    end

    // Delivered: output register and queue, then the rest after release
    kept = resume < cfg_reports ? REPORTS_HELD + cfg_reports - resume : REPORTS_HELD;
    if (rpt_count != kept)
      report_error($sformatf("%0d reports delivered, expected %0d of %0d", rpt_count, kept, cfg_reports));
    if (resume < cfg_reports && (rpt_gaps != 1 || rpt_gap_start != REPORTS_HELD || rpt_gap_end != resume))
      report_error($sformatf("reports dropped at %0d gaps, the last from %0d to %0d; expected one gap from %0d to %0d",
                             rpt_gaps, rpt_gap_start, rpt_gap_end, REPORTS_HELD, resume));
    if (resume == cfg_reports && (rpt_gaps != 0 || rpt_match != REPORTS_HELD))
      report_error($sformatf("reports held to the end: delivered up to expected report %0d with %0d gaps, expected the first %0d",
                             rpt_match, rpt_gaps, REPORTS_HELD));
    apb_read(ADDR_FLAGS, flags);
    apb_read(ADDR_DROP_COUNT, drop_count);
    apb_read(ADDR_SKIP_COUNT, skip_count);
    $display("reports: %0d dropped, DROP_COUNT %0d; residual: %0d words sent as zero in %0d runs, SKIP_COUNT %0d, FLAGS 0x%0h",
             cfg_reports - rpt_count, drop_count[15:0], res_skipped, res_skip_runs, skip_count[15:0], flags);
    if (int'(drop_count[15:0]) != cfg_reports - rpt_count)
      report_error($sformatf("DROP_COUNT %0d, expected %0d", drop_count[15:0], cfg_reports - rpt_count));
    if (flags[FLAG_DROP] !== (cfg_reports > rpt_count))
      report_error($sformatf("FLAGS 0x%08h after %0d dropped reports", flags, cfg_reports - rpt_count));
    if (res_skipped == 0)
      report_error("the residual hold-off overwrote no sample");
    if (int'(skip_count[15:0]) < res_skipped || int'(skip_count[15:0]) > res_skipped + res_zero_overwritten)
      report_error($sformatf("SKIP_COUNT %0d, but %0d words came as zero for overwritten samples", skip_count[15:0], res_skipped));
    if (res_skip_runs > 1)
      report_error($sformatf("zero words in %0d separate runs after one hold-off", res_skip_runs));
    if (flags[FLAG_SKIP] !== (res_skipped > 0))
      report_error($sformatf("FLAGS 0x%08h after %0d skipped samples", flags, res_skipped));

    // Clearing, each write touching only its own register
    apb_write(ADDR_FLAGS, 32'h0000_0000);
    apb_expect(ADDR_FLAGS, 32'hffff_ffff, flags, "FLAGS after writing zeros");
    apb_write(ADDR_FLAGS, 32'h0000_0001 << FLAG_DROP);
    apb_expect(ADDR_FLAGS, 32'hffff_ffff, flags & ~(32'h1 << FLAG_DROP), "FLAGS after clearing the drop bit");
    apb_write(ADDR_FLAGS, 32'hffff_ffff);
    apb_expect(ADDR_FLAGS, 32'hffff_ffff, 32'h0, "FLAGS after clearing every bit");
    apb_expect(ADDR_DROP_COUNT, 32'hffff_ffff, drop_count, "DROP_COUNT after FLAGS writes");
    apb_write(ADDR_SKIP_COUNT, 32'h1234_5678);
    apb_expect(ADDR_SKIP_COUNT, 32'h0000_ffff, 32'h0, "SKIP_COUNT after a write");
    apb_expect(ADDR_DROP_COUNT, 32'hffff_ffff, drop_count, "DROP_COUNT after a SKIP_COUNT write");
    apb_write(ADDR_DROP_COUNT, 32'h0000_0000);
    apb_expect(ADDR_DROP_COUNT, 32'h0000_ffff, 32'h0, "DROP_COUNT after a write");
    apb_expect(ADDR_STATUS, 32'h0000_00f7, 32'h0, "STATUS after the case");
    rpt_drop_allowed = 1'b0;
    res_skip_allowed = 1'b0;

    // Rounds off and a sample every other cycle, with the demodulator kept
    // within a few samples of the overwrite limit. Words at the limit come
    // as data or as counted zero words, depending on the cycle of the read.
    restart_case("workload");
    write_static(REG_CTRL, 32'h0000_0000);
    cfg_reports = 0;
    res_from_input = 1'b1;
    res_skip_allowed = 1'b1;
    fast_samples = cfg_samples;
    fast_spacing = 2;
    res_mode = READY_LAGGED;
    fork
      play_case(cfg_samples);
      begin
        for (int i = 0; accepted < cfg_samples; i++) begin
          res_lag = WINDOW_SAMPLES - 2 + i % 12;
          wait_core(100);
        end
        res_mode = READY_ALWAYS;
      end
    join
    fast_samples = EPOCH_SAMPLES;
    fast_spacing = 1;
    res_from_input = 1'b0;
    res_skip_allowed = 1'b0;
    apb_read(ADDR_FLAGS, flags);
    apb_read(ADDR_SKIP_COUNT, skip_count);
    $display("rounds off: %0d words sent as zero in %0d runs, SKIP_COUNT %0d, FLAGS 0x%0h",
             res_skipped, res_skip_runs, skip_count[15:0], flags);
    if (res_skipped == 0)
      report_error("rounds off: no word sent as zero at the overwrite limit");
    if (int'(skip_count[15:0]) < res_skipped || int'(skip_count[15:0]) > res_skipped + res_zero_overwritten)
      report_error($sformatf("rounds off: SKIP_COUNT %0d, but %0d words came as zero for overwritten samples", skip_count[15:0], res_skipped));
    if (flags !== 32'h1 << FLAG_SKIP)
      report_error($sformatf("rounds off: FLAGS 0x%08h with the demodulator at the overwrite limit", flags));
  endtask

  // Refused accesses, and a signature write in each phase of a round
  task automatic test_apb_errors();
    logic [11:0] unmapped [8];
    logic [11:0] read_only [5];
    logic [31:0] data;
    logic [31:0] old_sig;
    logic [31:0] status;
    longint      start;
    longint      report_at;
    int          pass_length;
    int          report_offset;
    int          offset;

    restart_case("workload");
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h07C, 12'h400, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_PASS_CYCLES, ADDR_EPOCH_CYCLES, ADDR_EPOCH_COUNT};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], '0, "read of an unmapped address");
      apb_expect_error(1'b1, unmapped[i], 32'hffff_ffff, "write to an unmapped address");
    end
    foreach (read_only[i]) apb_expect_error(1'b1, read_only[i], 32'ha5a5_a5a5, "write to a read-only register");
    for (int limit = 0; limit < 8; limit++)
      if (limit == 0 || limit > 4) apb_expect_error(1'b1, ADDR_ROUND_LIMIT, 32'(limit), "round limit out of range");
    check_static("after refused accesses");

    // Disable and signature write in the detect pass, the estimation and
    // the regeneration of the first round. The report leaves between the
    // estimation and the regeneration, and the first pass of the sweep
    // measures when.
    pass_length = 0;
    report_offset = 0;
    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0) restart_case("workload");
      res_check = 1'b0;
      rpt_check = 1'b1;
      feed_fast = EPOCH_SAMPLES;
      feed_limit = cfg_samples;
      feed_mode = FEED_CASE;
      wait_accepted(EPOCH_SAMPLES, EPOCH_SAMPLES * 40);
      start = accept_cycle[EPOCH_SAMPLES - 1];
      case (phase)
        0: offset = 3000;
        1: offset = (pass_length + report_offset) / 2;
        default: offset = report_offset + 40;
      endcase
      while (core_cycle < start + longint'(offset)) @(posedge core_clk);
      apb_read(ADDR_STATUS, status);
      if (!status[0]) report_error($sformatf("rounds not busy %0d cycles into the epoch", offset));
      write_static(REG_CTRL, 32'h0000_0000);
      old_sig = shadow[REG_SIG0 + phase];
      apb_expect_error(1'b1, static_address[REG_SIG0 + phase], ~old_sig, "signature write while busy");
      apb_expect(static_address[REG_SIG0 + phase], 32'hffff_ffff, old_sig, "signature after a refused write");
      wait_rounds_idle(20000);
      if (rpt_count != 1)
        report_error($sformatf("%0d reports from a round disabled %0d cycles into the epoch, expected 1", rpt_count, offset));
      report_at = rpt_count > 0 ? rpt_cycle[0] : core_cycle;
      write_static(REG_SIG0 + phase, ~old_sig);
      check_static("signature written once idle");
      write_static(REG_SIG0 + phase, old_sig);
      if (phase == 0) begin
        apb_read(ADDR_PASS_CYCLES, data);
        pass_length = int'(data[17:0]);
        report_offset = int'(report_at - start);
      end
      $display("disabled %0d cycles into the epoch (pass %0d, report at %0d cycles): signature refused, then written",
               offset, pass_length, report_offset);
      wait_core(2000);
      if (rpt_count != 1) report_error($sformatf("%0d reports after the disabled round", rpt_count));
      feed_mode = FEED_IDLE;
    end
    rpt_check = 1'b0;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] patterns [6];
    logic [31:0] masks [STATIC_COUNT];
    bit          error;

    // Reset values
    check_static("reset values");
    apb_expect(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS reset value");
    apb_expect(ADDR_FLAGS, 32'hffff_ffff, 32'h0, "FLAGS reset value");
    apb_expect(ADDR_DROP_COUNT, 32'hffff_ffff, 32'h0, "DROP_COUNT reset value");
    apb_expect(ADDR_SKIP_COUNT, 32'hffff_ffff, 32'h0, "SKIP_COUNT reset value");
    apb_expect(ADDR_PASS_CYCLES, 32'hffff_ffff, 32'h0, "PASS_CYCLES reset value");
    apb_expect(ADDR_EPOCH_CYCLES, 32'hffff_ffff, 32'h0, "EPOCH_CYCLES reset value");
    apb_expect(ADDR_EPOCH_COUNT, 32'hffff_ffff, 32'h0, "EPOCH_COUNT reset value");

    // Fields of the writable registers
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h0f0f_f0f0, 32'h8000_0001};
    foreach (masks[i]) masks[i] = 32'hffff_ffff;
    masks[REG_CTRL] = 32'h0000_0001;
    masks[REG_THR_SCALE] = 32'h0000_ffff;
    for (int i = REG_CTRL; i < STATIC_COUNT; i++) begin
      if (i == REG_ROUND_LIMIT || i == REG_CTRL) continue;
      foreach (patterns[k]) write_static(i, patterns[k] & masks[i]);
      apb_transfer(1'b1, static_address[i], 32'hffff_ffff, 1'b0, data, error);
      if (error) report_error($sformatf("write of ones to 0x%03h ended with PSLVERR", static_address[i]));
      shadow[i] = masks[i];
      check_static($sformatf("fields of 0x%03h", static_address[i]));
      write_static(i, static_reset[i]);
    end
    for (int limit = 1; limit <= 4; limit++) write_static(REG_ROUND_LIMIT, 32'(limit));
    apb_write(ADDR_ROUND_LIMIT, 32'hffff_fff9);
    shadow[REG_ROUND_LIMIT] = 32'h0000_0001;
    check_static("ROUND_LIMIT with its upper bits set");
    write_static(REG_ROUND_LIMIT, ROUND_LIMIT_RESET);
    write_static(REG_CTRL, 32'h0000_0001);
    apb_transfer(1'b1, ADDR_CTRL, 32'hffff_fffe, 1'b0, data, error);
    shadow[REG_CTRL] = 32'h0;
    check_static("CTRL fields");

    // Byte offsets within a word are ignored
    apb_write(ADDR_THR_SCALE | 12'h003, 32'h0000_0321);
    shadow[REG_THR_SCALE] = 32'h0000_0321;
    apb_expect(ADDR_THR_FLOOR | 12'h001, 32'hffff_ffff, shadow[REG_THR_FLOOR], "THR_FLOOR at a byte offset");
    check_static("write at a byte offset");

    // Accesses during a detect pass and between passes
    restart_case("quiet");
    fork
      play_case(EPOCH_SAMPLES + 800);
      begin
        wait_accepted(EPOCH_SAMPLES, EPOCH_SAMPLES * 40);
        wait_core(1000);
        apb_expect(ADDR_STATUS, 32'h0000_0001, 32'h1, "STATUS during the detect pass");
        apb_expect(ADDR_EPOCH_COUNT, 32'h0000_ffff, 32'h1, "EPOCH_COUNT in the first epoch");
        write_static(REG_THR_SCALE, shadow[REG_THR_SCALE]);
        apb_expect_error(1'b1, static_address[REG_SIG0 + 7], ~shadow[REG_SIG0 + 7], "signature write during the pass");
        check_static("during the detect pass");
        wait_rounds_idle(30000);
        data = shadow[REG_SIG0 + 7];
        write_static(REG_SIG0 + 7, ~data);
        check_static("between passes");
        write_static(REG_SIG0 + 7, data);
        apb_read(ADDR_PASS_CYCLES, data);
        if (data[17:0] == 18'h0) report_error("PASS_CYCLES still zero after a pass");
      end
    join
    check_clean_finish(EPOCH_SAMPLES + 800);

    // With enable at 0 the residual is the input and nothing is reported
    restart_case("workload");
    write_static(REG_CTRL, 32'h0000_0000);
    res_from_input = 1'b1;
    play_case(EPOCH_SAMPLES + 800);
    res_from_input = 1'b0;
    if (rpt_count != 0) report_error($sformatf("%0d reports with CTRL.enable at 0", rpt_count));
    check_clean_finish(EPOCH_SAMPLES + 800);

    // Zero input and zero thresholds give no detection
    load_silence();
    restart_case("silence");
    play_case(EPOCH_SAMPLES + 800);
    if (rpt_count != 0) report_error($sformatf("%0d reports from an all-zero input", rpt_count));
    check_clean_finish(EPOCH_SAMPLES + 800);
  endtask

  // Core reset alone
  task automatic test_reset_core();
    int span;
    int releases;
    random_traffic(random_range(3000, 20000));
    random_reads(random_range(1, 6));
    measure_write(span);
    sweep_write(1, span);

    load_case("quiet");
    random_traffic(random_range(3000, 20000));
    feed_mode = FEED_IDLE;
    align_reset_start();
    feed_limit = 1;
    res_mode = READY_ALWAYS;
    rpt_mode = READY_ALWAYS;
    releases = core_releases;
    fork
      core_reset_pulse();
      begin
        feed_mode = FEED_CASE;
        wait_core(1);
        access_in_core_reset();
      end
      begin
        wait (core_releases != releases);
        if (apb_busy) begin
          $display("note: the write during core reset was still open when the reset ended");
          wait (!apb_busy);
        end
        first_access_after_core_reset();
      end
    join
    check_static("after a core reset with accesses");
    program_case();
    play_case(EPOCH_SAMPLES + 600);
    check_clean_finish(EPOCH_SAMPLES + 600);

    reset_in_stream_requests();
  endtask

  // ==========================================================================
  // Core reset at a stream request
  // ==========================================================================

  // A unit's stream request is a one-cycle pulse from a unit behind a
  // regional gate, and the gate closes as the core reset is asserted, so only
  // the reset itself can clear a pulse that it meets. A request left high
  // would be taken again in every cycle after the release, until the unit's
  // clock runs again.
  //
  // Each trial restarts the workload case, whose first pass detects a burst,
  // and asserts a core reset in the middle of one cycle near one of the
  // first round's stream requests:
  // - the estimator's first, P(L) + REQUEST_EST edges after the edge that
  //   takes sample 2047: the epoch start and the sequencer's cycle to
  //   pass_start (specification, section 5.3), the pass of P(L) cycles
  //   (section 5.2), two cycles from pass_done to est_start (section 5.3)
  //   and the request's register;
  // - the regenerator's subtract stream request, REQUEST_REGEN edges after
  //   the edge that takes the round's report, which is pushed in the cycle
  //   of regen_start (sections 4.3 and 5.3).
  // The cycle of each request and REQUEST_SPAN cycles on either side each
  // get a trial, estimator and regenerator in turn. A regenerator trial
  // checks its report against the model before its reset, and a last first
  // round follows the last trial, so every reset is followed by a first
  // round that must report in time and match the model.

  localparam int REQ_EST   = 0;
  localparam int REQ_REGEN = 1;

  string resets_unchecked;

  function automatic string request_name(int unit, int offset);
    return $sformatf("%s, offset %0d cycles",
                     unit == REQ_EST ? "the estimator's first stream request" : "the regenerator's subtract stream request",
                     offset);
  endfunction

  // The first epoch of the workload case from a core reset, with its first
  // report checked against the model or not checked, and the wait for that
  // report when it is checked
  task automatic first_round(input bit check);
    longint limit;
    restart_case("workload");
    res_check = 1'b0;
    rpt_check = check;
    res_mode = READY_ALWAYS;
    rpt_mode = READY_ALWAYS;
    feed_fast = EPOCH_SAMPLES;
    feed_limit = EPOCH_SAMPLES + 400;
    feed_mode = FEED_CASE;
    wait_accepted(EPOCH_SAMPLES, EPOCH_SAMPLES * 40);
    if (check) begin
      limit = accept_cycle[EPOCH_SAMPLES - 1] + longint'(pass_length() + REQUEST_TO_REPORT);
      while (rpt_count == 0 && core_cycle < limit) @(posedge core_clk);
      if (rpt_count == 0)
        report_error($sformatf("no report within %0d cycles of sample %0d after the core resets at: %s",
                               pass_length() + REQUEST_TO_REPORT, EPOCH_SAMPLES - 1, resets_unchecked));
      else
        resets_unchecked = "";
    end
  endtask

  task automatic reset_in_request(input int unit, input int offset);
    longint target;
    first_round(unit == REQ_REGEN);
    if (unit == REQ_REGEN) begin
      if (rpt_count == 0) return;
      target = rpt_cycle[0] + longint'(REQUEST_REGEN + offset);
    end else begin
      target = accept_cycle[EPOCH_SAMPLES - 1] + longint'(pass_length() + REQUEST_EST + offset);
    end
    do @(negedge core_clk); while (core_cycle < target);
    if (unit == REQ_EST && rpt_count != 0)
      report_error($sformatf("a report came before the core reset at %s", request_name(unit, offset)));
    feed_mode = FEED_IDLE;
    core_reset_pulse();
    settle_after_core_reset();
    if (resets_unchecked != "") resets_unchecked = {resets_unchecked, "; "};
    resets_unchecked = {resets_unchecked, request_name(unit, offset)};
  endtask

  task automatic reset_in_stream_requests();
    resets_unchecked = "";
    for (int offset = -REQUEST_SPAN; offset <= REQUEST_SPAN; offset++) begin
      reset_in_request(REQ_EST, offset);
      reset_in_request(REQ_REGEN, offset);
    end
    first_round(1'b1);
    feed_mode = FEED_IDLE;
    $display("core resets within %0d cycles of the estimator's and the regenerator's stream requests: %0d trials, each followed by a first round checked against the model",
             REQUEST_SPAN, 2 * (2 * REQUEST_SPAN + 1));
  endtask

  // APB reset alone, with the case checked throughout
  task automatic test_reset_apb();
    int          span;
    logic [31:0] data;
    bit          error;
    restart_case("quiet");
    fork
      play_case(2 * EPOCH_SAMPLES + 600);
      begin
        wait_accepted(EPOCH_SAMPLES + 40, EPOCH_SAMPLES * 40);
        random_reads(random_range(1, 8));
        wait_core(random_range(10, 400));
        fork
          random_reads(2);
          begin
            align_reset_start();
            apb_reset_pulse();
          end
        join
        apb_transfer(1'b0, ADDR_ID, '0, 1'b1, data, error);
        if (error || data !== shadow[REG_ID])
          report_error($sformatf("read in the first cycle after APB reset: 0x%08h, PSLVERR %0d", data, error));
        check_static("after an APB reset in mid-traffic");
        measure_write(span);
        sweep_write(2, span);
        if (accepted >= 2 * EPOCH_SAMPLES) report_error("register write sweep ran into the next epoch");
      end
    join
    check_clean_finish(2 * EPOCH_SAMPLES + 600);
  endtask

  // Both resets together
  task automatic test_reset_both();
    int          span;
    logic [31:0] data;
    bit          error;
    random_traffic(random_range(3000, 20000));
    measure_write(span);
    sweep_write(3, span);

    load_case("quiet");
    random_traffic(random_range(3000, 20000));
    res_mode = READY_ALWAYS;
    rpt_mode = READY_ALWAYS;
    fork
      random_reads(3);
      begin
        feed_mode = FEED_IDLE;
        align_reset_start();
        feed_limit = 1;
        fork
          begin
            feed_mode = FEED_CASE;
            core_reset_pulse();
          end
          begin
            apb_reset_pulse();
            apb_transfer(1'b0, ADDR_THR_FLOOR, '0, 1'b1, data, error);
            if (!error && data !== static_reset[REG_THR_FLOOR])
              report_error($sformatf("read in the first cycle after both resets: THR_FLOOR 0x%08h", data));
          end
        join
      end
    join
    settle_after_core_reset();
    check_static("after both resets");
    program_case();
    play_case(EPOCH_SAMPLES + 600);
    check_clean_finish(EPOCH_SAMPLES + 600);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int          hash;
    logic [31:0] identity;
    bit          identity_error;

    // Inputs idle, the APB domain in reset from time zero
    core_rst_n = 1'b1;
    apb_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    res_ready = 1'b0;
    rpt_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    checks_on = 1'b0;
    apb_checks_on = 1'b0;
    core_releases = 0;
    apb_releases = 0;
    core_release_time = 0.0;
    apb_starts = 0;
    apb_busy = 1'b0;
    apb_aborted = 1'b0;
    error_count = 0;
    failed = 1'b0;
    apb_last_edge = 0;
    case_name = "";
    feed_mode = FEED_IDLE;
    feed_limit = 0;
    feed_fast = EPOCH_SAMPLES;
    fast_samples = EPOCH_SAMPLES;
    fast_spacing = 1;
    fast_timer = 0;
    feed_percent = 50;
    feed_slack = 0;
    group_gap = 0;
    pause_sample = -1;
    pause_cycles = 0;
    feed_strict = 1'b1;
    pace_timer = 0;
    pace_long = 1'b0;
    res_mode = READY_ALWAYS;
    res_lag = 0;
    res_hold = 1'b0;
    res_stop = RES_DEPTH;
    res_watch = -1;
    res_watch_gap = 0;
    res_last_cycle = 0;
    res_check = 1'b0;
    res_from_input = 1'b0;
    res_skip_allowed = 1'b0;
    res_expected = 0;
    res_credit = 0;
    res_timer = 0;
    res_long = 1'b0;
    res_range_excess = 0;
    res_join_check = 1'b0;
    res_joins = 0;
    rpt_mode = READY_ALWAYS;
    rpt_hold = 1'b0;
    rpt_check = 1'b0;
    rpt_drop_allowed = 1'b0;
    rpt_gap_start = 0;
    rpt_gap_end = 0;
    cfg_samples = 0;
    cfg_reports = 0;
    cfg_residual = 0;
    lanes = 0;
    static_address = '{ADDR_ID, ADDR_CTRL, ADDR_ROUND_LIMIT, ADDR_THR_SCALE, ADDR_THR_FLOOR,
                       ADDR_SIG0, ADDR_SIG0 + 12'h4, ADDR_SIG0 + 12'h8, ADDR_SIG0 + 12'hC,
                       ADDR_SIG0 + 12'h10, ADDR_SIG0 + 12'h14, ADDR_SIG0 + 12'h18, ADDR_SIG0 + 12'h1C};
    static_reset = '{32'h0, CTRL_RESET, ROUND_LIMIT_RESET, THR_SCALE_RESET, THR_FLOOR_RESET,
                     32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    shadow[REG_ID] = 32'h0;
    core_reset_state();

    // Run options
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 12.121;
    hash = seed;
    for (int i = 0; i < test_name.len(); i++) hash = hash * 31 + int'(test_name[i]);
    random_state = 32'(hash) ^ 32'h9e37_79b9;
    if (random_state == 0) random_state = 32'h1;
    core_low_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    core_high_ns = core_period_ns - core_low_ns;
    apb_period_ns = APB_PERIOD_NS * (1.0 + real'(random_range(-200, 200)) * 1.0e-5);
    apb_phase_ns = real'(random_range(1, 24999)) / 1000.0;
    watchdog_cycles = 1200000;
    $display("run %s seed %0d: core_clk %0.3f ns, apb_clk %0.4f ns from %0.3f ns",
             test_name, seed, core_period_ns, apb_period_ns, apb_phase_ns);
    clocks_ready = 1'b1;

    // Power-on reset. A two-state simulation starts every register at zero,
    // and the registers behind the regional gates, which stay closed in
    // reset, take their reset values only at a falling edge of the core
    // reset. The core reset is therefore released for a few cycles first, so
    // that its synchronizer output rises and then falls with it.
    repeat (POWER_ON_RELEASE) @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b0;
    core_reset_state();
    #(CORE_RESET_CYCLES * core_period_ns + 0.5);
    core_rst_n = 1'b1;
    core_release_time = $realtime;

    // APB released once the core side answers
    #(CORE_SETTLE_NS);
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b1;

    // First access in the first cycle after the reset
    apb_transfer(1'b0, ADDR_ID, '0, 1'b1, identity, identity_error);
    shadow[REG_ID] = identity;
    lanes = int'(identity[7:0]);
    if (identity_error || identity[31:16] !== ID_CODE || identity[15:8] !== 8'h0 || lanes < 56 || lanes > 96)
      report_error($sformatf("ID reads 0x%08h (PSLVERR %0d) in the first cycle after reset", identity, identity_error));

    case (test_name)
      "workload":       test_workload();
      "timing_sweep":   test_model_case("timing_sweep");
      "doppler":        test_doppler();
      "boundary":       test_boundary();
      "sidelobe":       test_sidelobe();
      "detection":      test_detection();
      "residual_paced": test_residual_paced();
      "backpressure":   test_backpressure();
      "apb_errors":     test_apb_errors();
      "registers":      test_registers();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_both":     test_reset_both();
      default:          finish_fail($sformatf("no test named %s", test_name));
    endcase

    if (error_count != 0) finish_fail($sformatf("%0d errors", error_count));
    if (!failed) begin
      $display("run %s passed at core cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
